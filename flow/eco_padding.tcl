# PADDING TOKEN ECO ON THE BASE LAYOUT'S ROUTED DATABASE
# The gradient unit's label flops give the padding detect, which forces the top
# bit of the shard offset and masks each rounded gradient on its way to the beat
# and FIFO registers (doc/specification.rst, Padding tokens). No cell is removed
# and no start cell moves: the new cells are legalized around locked cells, and
# only the nets that they join are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_base.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no cell $name" }
  return $master
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  return $net
}

# $pins is a list of pin and net pairs; the output pin comes last.
proc eco_cell {master name x y pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} { error "eco: cell $name exists" }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
    $iterm connect $net
  }
  puts [format "eco: adds %-16s %-22s at %7.2f %7.2f" $name $master $x $y]
  return $inst
}

proc eco_flops {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName] -> index] && [[$inst getMaster] isSequential]} {
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != $count} { error "eco: $pattern matches [llength $found] flops, not $count" }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc eco_centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + [ord::dbu_to_microns $ix]}]
    set y [expr {$y + [ord::dbu_to_microns $iy]}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A load that reaches only scan inputs, directly or through buffers, stays on
# the flop's own net, so that shift mode still passes the flop's value.
proc eco_scan_only {iterm} {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} continue
    set net [$out getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![eco_scan_only $load]} { return 0 }
    }
  }
  return 1
}

proc eco_reaches_scan {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [eco_reaches_scan $load]} { return 1 }
    }
  }
  return 0
}

# FLOPS
# The database keeps the brackets of a flat name escaped.
set label_flops [eco_flops {^u_gradient_unit\.label\\?\[(\d+)\\?\]\$} 17]
set gradient_flops [eco_flops {^u_gradient_unit\.u_round\.out_gradient\\?\[(\d+)\\?\]\$} 16]
set offset_flop [lindex [eco_flops {^u_gradient_unit\.shard_offset\\?\[(18)\\?\]\$} 1] 0]
set label_nets [lmap inst $label_flops { [$inst findITerm QN] getNet }]
lassign [eco_centre $label_flops] west_x west_y
lassign [eco_centre $gradient_flops] east_x east_y
set changed_nets $label_nets

global_route -start_incremental

# PADDING DETECT
# The scan flops give QN only, so padding is the NOR of the 17 QN nets.
set detect {}
foreach {group first last master} {0 0 4 OR5x1 1 5 9 OR5x1 2 10 14 OR5x1 3 15 16 OR2x2} {
  set net [eco_net eco_padding_any_$group]
  set pins {}
  foreach pin {A B C D E} bit [lrange $label_nets $first $last] {
    if {$bit ne ""} { lappend pins $pin $bit }
  }
  lappend pins Y $net
  eco_cell ${master}_ASAP7_75t_L eco_padding_or_$group $west_x $west_y $pins
  lappend detect $net
  lappend changed_nets $net
}
set padding_low [eco_net eco_padding_low]
eco_cell OR4x2_ASAP7_75t_L eco_padding_any $west_x $west_y \
  [list A [lindex $detect 0] B [lindex $detect 1] C [lindex $detect 2] D [lindex $detect 3] Y $padding_low]
set padding [eco_net eco_padding_0]
eco_cell INVx3_ASAP7_75t_L eco_padding_inv $west_x $west_y [list A $padding_low Y $padding]
lappend changed_nets $padding_low $padding

# SHARD OFFSET TOP BIT
set offset_pin [$offset_flop findITerm D]
set offset_net [$offset_pin getNet]
set offset_top [eco_net eco_shard_offset_top]
$offset_pin disconnect
$offset_pin connect $offset_top
lassign [eco_location $offset_flop] x y
eco_cell OR2x2_ASAP7_75t_L eco_shard_offset_or $x $y [list A $offset_net B $padding Y $offset_top]
lappend changed_nets $offset_net $offset_top

# REPEATERS
# Four BUFx4 at even steps carry padding over the 255 um to the east.
set repeaters 4
for {set step 1} {$step <= $repeaters} {incr step} {
  set fraction [expr {double($step) / $repeaters}]
  set x [expr {$west_x + ($east_x - $west_x) * $fraction}]
  set y [expr {$west_y + ($east_y - $west_y) * $fraction}]
  set next [eco_net eco_padding_$step]
  eco_cell BUFx4_ASAP7_75t_L eco_padding_buffer_$step $x $y [list A $padding Y $next]
  set padding $next
  lappend changed_nets $next
}

# GRADIENT MASK
foreach inst $gradient_flops {
  regexp {out_gradient\\?\[(\d+)\\?\]} [$inst getName] -> bit
  set flop_net [[$inst findITerm QN] getNet]
  set masked [eco_net eco_gradient_masked_$bit]
  set moved {}
  foreach load [$flop_net getITerms] {
    if {[$load getInst] eq $inst || ![$load isInputSignal] || [eco_scan_only $load]} continue
    if {[eco_reaches_scan $load]} { error "eco: [[$load getInst] getName] feeds logic and a scan input" }
    lappend moved $load
  }
  if {![llength $moved]} { error "eco: [$inst getName] has no functional load" }
  foreach load $moved {
    $load disconnect
    $load connect $masked
  }
  lassign [eco_location $inst] x y
  eco_cell OR2x2_ASAP7_75t_L eco_gradient_or_$bit $x $y [list A $flop_net B $padding Y $masked]
  puts "eco: [$inst getName] gives [llength $moved] loads to [$masked getName]: [lmap load $moved { concat [[$load getInst] getName]/[[$load getMTerm] getName] }]"
  lappend changed_nets $flop_net $masked
}
puts "eco: removes no cell"

global_connect

# LEGALIZE THE NEW CELLS ONLY
set new_cells [lmap inst [$block getInsts] { expr {[string match eco_* [$inst getName]] ? $inst : [continue]} }]
set status {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [$inst isFixed]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
}
foreach inst $new_cells {
  lassign [eco_location $inst] x y
  puts [format "eco: %-22s placed at %7.2f %7.2f" [$inst getName] $x $y]
}

# ROUTE THE CHANGED NETS
set changed_nets [lsort -unique $changed_nets]
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: routes [llength $changed_nets] nets again"
global_route -end_incremental

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$::all_args

# SIGN-OFF EXTRACTION, HOLD MARGINS
source $::env(FLOW_ROOT)/flow/route_eco.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco: done"
