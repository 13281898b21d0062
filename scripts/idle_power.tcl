# Run: IDLE_POWER_DEF=build/flow/final.def IDLE_POWER_SPEF=... IDLE_POWER_GATES=... IDLE_POWER_REPORT=...
#      FLOW_HOME=/opt/orfs/flow openroad -exit scripts/idle_power.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set clocks_running [expr {[info exists ::env(IDLE_POWER_CLOCKS)] ? $::env(IDLE_POWER_CLOCKS) : "idle"}]
if {$clocks_running ni {idle all}} { error "IDLE_POWER_CLOCKS is $clocks_running, not idle or all" }
proc plain {name} { string map {\\ {}} $name }

# GATE LIST
# Each line gives a clock_gate instance of the RTL and its enable in the idle window.
set list_file [open $::env(IDLE_POWER_GATES)]
set enables {}
foreach line [split [read $list_file] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\S+) ([01])$} $line -> gate value]} { error "unparsed gate list line: $line" }
  dict set enables $gate.u_cell $value
}
close $list_file
if {![dict size $enables]} { error "the gate list $::env(IDLE_POWER_GATES) is empty" }

# LIBRARIES
suppress_message STA 1212
set libraries [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_TT_nldm_2*.lib*]]
if {[llength $libraries] != 10} { error "expected the 10 LVT and SLVT TT libraries, found [llength $libraries]" }
foreach file $libraries { read_liberty $file }
foreach memory $memories { read_liberty build/views/$memory.lib }

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
read_def $::env(IDLE_POWER_DEF)

set physical {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set master [get_property $inst ref_name]
  if {![regexp {^(DECAP|FILLER|TAPCELL)} $master]} { error "[get_full_name $inst] ($master) has no Liberty model" }
  dict incr physical $master
}

set layout_gates {}
foreach inst [sta::network_leaf_instances] {
  if {[string match ICGx*_ASAP7* [get_property $inst ref_name]]} { dict set layout_gates [plain [get_full_name $inst]] $inst }
}
dict for {gate value} $enables {
  if {![dict exists $layout_gates $gate]} { error "listed clock gate $gate is not in the layout" }
}
dict for {gate inst} $layout_gates {
  if {![dict exists $enables $gate]} { error "clock gate $gate of the layout is not in the gate list" }
}

# PARASITICS
# Drivers without a load (unused half adder carries, memory outputs and ports)
# have no parasitics, and every other driver must have them.
read_spef $::env(IDLE_POWER_SPEF)
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
if {![string match "*Found*unannotated drivers*" $unannotated]} { error "no parasitic annotation report: $unannotated" }
set missing {}
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { set pin [sta::find_pin [plain $name]] }
  if {$pin eq "NULL"} { error "unannotated driver $name not found" }
  set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
  if {$net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads]} { lappend missing $name }
}
if {[llength $missing]} { error "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]" }

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach name {clk ring_clk} {
  if {[llength [get_clocks -quiet $name]] != 1} { error "func.sdc defines no clock $name" }
}

# CLOCK NETWORK
# From each clock port through buffers, inverters and the open gates. A pin
# behind a closed gate holds low and gets no activity.
set registers {}
foreach inst [all_registers -cells] { dict set registers $inst 1 }
set clock_pins {}
set clock_buffers {}
set running {}
set stopped {}
set other_sinks {}
set buffer_master {}
proc output_pin {inst} {
  set pins [$inst pin_iterator]
  set found NULL
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output"} { set found $pin }
  }
  $pins finish
  return $found
}
proc is_buffer {master} {
  global buffer_master
  if {![dict exists $buffer_master $master]} {
    set cell [get_lib_cells */$master]
    dict set buffer_master $master [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
  }
  dict get $buffer_master $master
}
proc follow {net density duty branch} {
  global clock_pins clock_buffers running stopped other_sinks enables clocks_running layout_gates registers
  set pins [$net pin_iterator]
  set loads {}
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ![$pin is_top_level_port]} { lappend loads $pin }
  }
  $pins finish
  foreach pin $loads {
    dict set clock_pins $pin [list $density $duty]
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set name [plain [get_full_name $inst]]
    if {[string match ICGx*_ASAP7* $master]} {
      if {[get_property $pin lib_pin_name] ne "CLK"} { error "clock reaches $name on [get_full_name $pin]" }
      set open [expr {$clocks_running eq "all" || [dict get $enables $name]}]
      dict set layout_gates $name reached
      set out [output_pin $inst]
      set gated_density [expr {$open ? $density : 0.0}]
      set gated_duty [expr {$open ? $duty : 0.0}]
      dict set clock_pins $out [list $gated_density $gated_duty]
      follow [$out net] $gated_density $gated_duty $name
    } elseif {[is_buffer $master]} {
      set out [output_pin $inst]
      set cell [get_lib_cells */$master]
      set out_duty [expr {[get_property $cell is_inverter] ? 1.0 - $duty : $duty}]
      dict set clock_pins $out [list $density $out_duty]
      dict set clock_buffers $inst 1
      follow [$out net] $density $out_duty $branch
    } else {
      if {$density > 0} { dict incr running $branch } else { dict incr stopped $branch }
      set sink [expr {[dict exists $registers $inst] || [get_property [$inst liberty_cell] is_memory]}]
      if {!$sink || [get_property $pin lib_pin_name] ni {CLK clk}} { lappend other_sinks [get_full_name $pin] }
    }
  }
}

set clock_density {}
foreach name {clk ring_clk} {
  set clock [get_clocks $name]
  set density [expr {2.0 / [$clock period]}]
  dict set clock_density $name $density
  set port [sta::find_pin $name]
  follow [[$port term] net] $density 0.5 $name
}
dict for {gate inst} $layout_gates {
  if {$inst ne "reached"} { error "clock gate $gate is on no clock's tree" }
}
if {[llength $other_sinks]} {
  error "the clock reaches [llength $other_sinks] pins that no activity here models, first [lrange $other_sinks 0 4]"
}

# ACTIVITY
# Data pins hold, so only the running clock pins toggle. A gate's enable pin
# keeps its idle level, because the gate's internal power depends on it.
set scene [sta::cmd_scene]
set pin_count 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set gate [expr {[string match ICGx*_ASAP7* [get_property $inst ref_name]] ? [plain [get_full_name $inst]] : ""}]
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd]} continue
    incr pin_count
    if {[dict exists $clock_pins $pin]} {
      lassign [dict get $clock_pins $pin] density duty
    } elseif {$gate ne "" && [get_property $pin lib_pin_name] eq "ENA"} {
      set density 0.0
      set duty [expr {$clocks_running eq "all" ? 1.0 : double([dict get $enables $gate])}]
    } else {
      set density 0.0
      set duty 0.5
    }
    sta::set_power_pin_activity $pin $density $duty
  }
  $pins finish
}

# Read back the activity that the power will be computed with. Pins set by the
# case analysis (scan_en) are constant, and the timer keeps its own origin on
# the loads of the memories' outputs, so only the density is held to the set value.
set origins {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    set expected [expr {[dict exists $clock_pins $pin] ? [lindex [dict get $clock_pins $pin] 0] : 0.0}]
    if {abs($density - $expected) > 1e-6 * $expected + 1.0} {
      error "[get_full_name $pin] has activity $density ($origin), not $expected"
    }
  }
  $pins finish
}

# POWER
with_output_to_variable report_text { report_power -digits 4 }
set design [sta::design_power $scene]
if {[llength $design] != 24 || [lindex $design 3] <= 0} { error "report_power gave no power: $design" }

set groups {}
set units {}
set unit_groups {}
set cell_total 0.0
proc add {table key values} {
  upvar $table sums
  if {![dict exists $sums $key]} { dict set sums $key {0 0.0 0.0 0.0 0.0} }
  set old [dict get $sums $key]
  set new [list [expr {[lindex $old 0] + 1}]]
  foreach a [lrange $old 1 end] b $values { lappend new [expr {$a + $b}] }
  dict set sums $key $new
}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} continue
  set power [sta::instance_power $inst $scene]
  set cell_total [expr {$cell_total + [lindex $power 3]}]
  set master [get_property $inst ref_name]
  if {[get_property $cell is_memory]} {
    add groups memories $power
    continue
  }
  if {[string match ICGx*_ASAP7* $master]} {
    set group "clock gates"
  } elseif {[dict exists $clock_buffers $inst]} {
    set group "clock tree buffers"
  } elseif {[dict exists $registers $inst]} {
    set group registers
  } else {
    set group combinational
  }
  add groups $group $power
  set name [plain [get_full_name $inst]]
  set unit [expr {[string first . $name] > 0 ? [string range $name 0 [expr {[string first . $name] - 1}]] : "top level"}]
  add units $unit $power
  add unit_groups [list $unit $group] $power
}
if {abs($cell_total - [lindex $design 3]) > 1e-4 * [lindex $design 3]} {
  error "instances sum to $cell_total W, report_power to [lindex $design 3] W"
}

# REPORT
set out [open $::env(IDLE_POWER_REPORT) w]
proc line {args} {
  global out
  puts $out [join $args]
  puts [join $args]
}
proc row {label values} {
  lassign $values cells internal switching leakage total
  line [format "%-22s %7d %10.1f %10.1f %9.1f %10.1f" $label $cells [expr {$internal * 1e6}] \
    [expr {$switching * 1e6}] [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
line "Idle power at TT, clocks $clocks_running"
line "layout      $::env(IDLE_POWER_DEF)"
line "parasitics  $::env(IDLE_POWER_SPEF)"
line "gate list   $::env(IDLE_POWER_GATES)"
line ""
line "CLOCK SINKS"
line [format "%-36s %6s %8s %8s" branch enable running stopped]
foreach branch [concat {clk ring_clk} [lsort -dictionary [dict keys $enables]]] {
  set enable [expr {[dict exists $enables $branch] ? [dict get $enables $branch] : "-"}]
  set on [expr {[dict exists $running $branch] ? [dict get $running $branch] : 0}]
  set off [expr {[dict exists $stopped $branch] ? [dict get $stopped $branch] : 0}]
  line [format "%-36s %6s %8d %8d" [regsub {\.u_cell$} $branch {}] $enable $on $off]
}
line "clock tree buffers and inverters: [dict size $clock_buffers]"
dict for {name density} $clock_density { line [format "%s toggles at %.4g per ns where it runs" $name [expr {$density * 1e-9}]] }
line "pins set: $pin_count, connected ones by origin: $origins"
line "physical cells without power: [dict size $physical] masters, [tcl::mathop::+ {*}[dict values $physical]] cells"
line ""
line "REPORT_POWER"
line [string trimright $report_text]
line ""
line "BY GROUP (uW)"
line [format "%-22s %7s %10s %10s %9s %10s" group cells internal switching leakage total]
set logic {0 0.0 0.0 0.0 0.0}
foreach group {registers "clock gates" "clock tree buffers" combinational} {
  if {![dict exists $groups $group]} { dict set groups $group {0 0.0 0.0 0.0 0.0} }
  row $group [dict get $groups $group]
  set logic [lmap a $logic b [dict get $groups $group] { expr {$a + $b} }]
}
row "logic" $logic
# The memories' views carry no power, because sign-off adds each memory's
# specified power, so their row holds only what the views still model.
if {[dict exists $groups memories]} { row "memories" [dict get $groups memories] }
line ""
line "BY UNIT (uW, dynamic by group, then leakage and total)"
line [format "%-22s %7s %10s %10s %10s %10s %9s %10s" unit cells registers gates "clock tree" combin. leakage total]
foreach unit [lsort -dictionary [dict keys $units]] {
  lassign [dict get $units $unit] cells internal switching leakage total
  set dynamic {}
  foreach group {registers "clock gates" "clock tree buffers" combinational} {
    set key [list $unit $group]
    lappend dynamic [expr {[dict exists $unit_groups $key] ? 1e6 * ([lindex [dict get $unit_groups $key] 1] + [lindex [dict get $unit_groups $key] 2]) : 0.0}]
  }
  line [format "%-22s %7d %10.1f %10.1f %10.1f %10.1f %9.1f %10.1f" $unit $cells {*}$dynamic [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
line ""
line [format "IDLE LOGIC POWER %.4f mW (dynamic %.4f mW, leakage %.4f mW), clocks %s" [expr {[lindex $logic 4] * 1e3}] \
  [expr {([lindex $logic 1] + [lindex $logic 2]) * 1e3}] [expr {[lindex $logic 3] * 1e3}] $clocks_running]
close $out
