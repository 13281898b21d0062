# Run: CORNER=slow LAYOUT_DEF=build/flow/final.def openroad -exit scripts/clock_tree_report.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set memories {fakeram_256x64 fakeram_256x128 fakeram7_256x256}

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_${tag}_nldm_2*.lib*]] { read_liberty $file }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_def $::env(LAYOUT_DEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join $::env(CLOCK_TREE_OUT) $corner.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  estimate_parasitics -placement
}

# BRANCH OF EACH CLOCK PIN
# A pin belongs to the clock gate that its tree hangs from, or to the free
# branch of its clock.
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} { return $branch_cache($name) }
  set branch free
  foreach bterm [$net getBTerms] { set branch "free [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [string map {\\ {}} [$inst getName]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set branch [branch_of [$input getNet]]
        }
      }
    }
  }
  set branch_cache($name) $branch
  return $branch
}

# LATENCY BY BRANCH
# Late arrival of the rising edge at each register and memory clock pin, so
# that insertion and skew both hold the late derate and nothing else.
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend pins [list $inst $iterm]
}

set stats {}
set failures 0
foreach entry $pins {
  lassign $entry inst iterm
  set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e10} {
    puts "unclocked  $name"
    incr failures
    continue
  }
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
  set branch [lindex [branch_of [$iterm getNet]] 0]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  foreach key [list "$clock all" "$clock $branch"] {
    if {![dict exists $stats $key]} { dict set stats $key [list 0 1e9 "" -1e9 ""] }
    lassign [dict get $stats $key] count low low_pin high high_pin
    incr count
    if {$late < $low} { set low $late; set low_pin $name }
    if {$late > $high} { set high $late; set high_pin $name }
    dict set stats $key [list $count $low $low_pin $high $high_pin]
  }
}

# REPORT
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 380.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60.0}]
puts [format "corner %s, %s parasitics, %d clock pins" $corner [expr {$routed ? "extracted" : "placement"}] [llength $pins]]
puts [format "%-10s %-36s %6s %8s %8s %8s" clock branch pins earliest latest spread]
foreach key [lsort [dict keys $stats]] {
  lassign $key clock branch
  lassign [dict get $stats $key] count low low_pin high high_pin
  puts [format "%-10s %-36s %6d %8.1f %8.1f %8.1f" $clock $branch $count $low $high [expr {$high - $low}]]
}
foreach key [lsort [dict keys $stats]] {
  lassign $key clock branch
  if {$branch ne "all"} continue
  lassign [dict get $stats $key] count low low_pin high high_pin
  set skew [expr {$high - $low}]
  set ok [expr {$high <= $insertion_limit && $skew <= $skew_limit}]
  if {!$ok} { incr failures }
  puts [format "%-10s insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f)  %s" $clock $high $insertion_limit $skew $skew_limit [expr {$ok ? "pass" : "FAIL"}]]
  puts "           earliest $low_pin"
  puts "           latest   $high_pin"
}
if {$failures} {
  puts "clock tree report: FAIL at $corner"
  exit 1
}
puts "clock tree report: pass at $corner"
