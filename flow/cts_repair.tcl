# MEMORY CLOCK PINS
# Each memory joins the register tree of its own clock at the leaf whose
# driver stands nearest its clock pin.
set block [ord::get_db_block]

# Leaf nets below a root: nets driven by a tree buffer that reach flop clock
# pins. The walk stops at clock gates, whose branches belong to their own units.
proc leaves_below {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        incr sinks
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
    if {$sinks == 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}

# A buffer stands in the memory's pin channel, fed from the input of the
# nearest leaf buffer, so the memory is clocked like the leaf's registers and no
# long leaf wire adds to its latency. A memory's clock pin loads 25 fF, as much
# as a whole leaf, so the buffer is a BUFx12 like the leaf drivers. With a
# BUFx4 the memories were the latest clock pins of the block.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::memory_clock_pins {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach leaf [leaves_below [$block findNet $root]] {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $net; set best_distance $distance }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # The buffer stands 3 um out from the pin's edge of the memory, west or east.
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set buffer_x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set buffer_x [expr {[$box xMax] + [ord::microns_to_dbu 3.0]}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked from %s by its own buffer" $name [$feed getName]]
}

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again now that it
# stands, and repair runs after that.
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# CLOCK BALANCE
source $::env(FLOW_ROOT)/flow/clock_balance.tcl
clock_balance clk
global_connect

# SCAN ORDER
source $::env(FLOW_ROOT)/flow/scan.tcl
reorder_scan_chains

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# PORT AND MEMORY HOLD MARGIN
source $::env(FLOW_ROOT)/flow/hold_margin.tcl
pad_port_and_memory_hold
estimate_parasitics -placement

detailed_placement
check_placement -verbose
report_clock_skew
report_clock_latency
