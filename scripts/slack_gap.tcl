# Run: LAYOUT_DEF=... CORNER=FF|SS PARASITICS=flow|via|<spef> ENDPOINTS=<list> GAP_OUT=<tsv> openroad -exit scripts/slack_gap.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set corner $::env(CORNER)
set check [dict get {FF min SS max} $corner]
set parasitics $::env(PARASITICS)

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_${corner}_nldm_2*.lib*]] { read_liberty $file }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_def $::env(LAYOUT_DEF)

# PARASITICS
# The flow's own extraction, optionally with the cut resistances that the
# tech LEF leaves at zero.
if {$parasitics in {flow via}} {
  if {$parasitics eq "via"} {
    set tech [ord::get_db_tech]
    foreach {layers ohms} {{V1 V2 V3} 17.2 {V4 V5} 11.8 {V6 V7} 8.2 {V8 V9} 6.3} {
      foreach layer $layers { [$tech findLayer $layer] setResistance $ohms }
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(GAP_OUT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
  read_spef $parasitics
  sta::set_path_divider /
}

# CONSTRAINTS
# Port budgets count from a reference register picked on the clock arrivals
# at the time the SDC is read, so the parasitics come first.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "slack gap: port budgets of clk count from [get_full_name [lindex [at_mean_arrival clk] end]]"

# SLACK WITH AND WITHOUT THE SDC DERATES
set names {}
set file [open $::env(ENDPOINTS)]
while {[gets $file line] >= 0} {
  if {$line ne ""} { lappend names $line }
}
close $file
if {![llength $names]} { error "no endpoints in $::env(ENDPOINTS)" }

# Brackets in an instance name are literal, in a pin or port name a bus index.
proc endpoint {name} {
  set at [string last / $name]
  if {$at < 0} { return [get_ports $name] }
  return [get_pins "[string map {[ \\[ ] \\]} [string range $name 0 $at-1]]/[string range $name $at+1 end]"]
}

proc slacks {names check} {
  set found {}
  foreach name $names {
    set slack [get_property [endpoint $name] slack_$check]
    if {$slack eq "" || abs($slack) > 1e6} { set slack "" }
    dict set found $name $slack
  }
  return $found
}

set derated [slacks $names $check]
set worst_derated [get_property [lindex [find_timing_paths -path_delay $check] 0] slack]
unset_timing_derate
set plain [slacks $names $check]
set worst_plain [get_property [lindex [find_timing_paths -path_delay $check] 0] slack]

set out [open $::env(GAP_OUT) w]
puts $out "# worst\t$worst_derated\t$worst_plain"
foreach name $names {
  puts $out [join [list $name [dict get $derated $name] [dict get $plain $name]] \t]
}
close $out
puts "slack gap: $corner $parasitics done"
