# MEASURED AREAS
# Regions follow the synthesized area of the units that sit in them, at the
# local density below.
set block [ord::get_db_block]
set density 0.65
set channel 4.0
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]

proc unit_area {pattern} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Macros are placed on a 2.16 um grid, where rows (0.27) and the M4 tracks of
# their pins (0.048) meet, and at x on the site grid.
proc snap {value step} { expr {round($value / $step) * $step} }
proc put_macro {inst x y {orient R0}} {
  set x [snap $x 0.054]
  set y [expr {floor($y / 2.16) * 2.16}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  lappend ::placed_macros $inst
  puts "floorplan: [$inst getName] at $x $y $orient"
}

# MACROS BY ROLE
set ::placed_macros {}
set weight_banks {}
set statistics_banks {}
set logit_bank {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_lane\[([0-9]+)\].*u_bank([01])} [string map {\\ {}} [$inst getName]] -> lane bank]} {
    dict set weight_banks $lane $bank $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend statistics_banks $inst
  } elseif {$master eq "fakeram7_256x256"} {
    set logit_bank $inst
  }
}
set lanes [dict size $weight_banks]
set statistics_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $statistics_banks]

# WEST STRIP
# Ingress and broadcast drivers, weight loader, sequencer, register file, ring
# node and the synchronizers share the strip along the west edge.
set west_area [expr {[unit_area u_hidden_ingress.*] + [unit_area u_weight_loader.*] + [unit_area u_sequencer.*] + [unit_area u_register_file.*] + [unit_area u_ring_node.*]}]
set west_w [expr {max(8.0, $west_area / $density / $core_h)}]

# LANE BAND
# Each lane column holds its two weight banks at the top, with the pin channel
# on their west side, and its datapath below and beside them.
set stack_h 84.0
set band_h [expr {$core_h - $stack_h}]
set lane_area [unit_area {g_lane\[0\].*}]
set lane_w [expr {max(16.72 + $channel, ($lane_area / $density + 16.72 * $stack_h) / $core_h)}]
set lane_w [snap $lane_w 0.054]
set lanes_x [expr {$core_x + $west_w}]
# Each bank is snapped down on its own, upper first, so that snapping never
# pushes the upper bank into the lower one.
set upper_y [expr {floor(($core_y + $core_h - 42.0) / 2.16) * 2.16}]
set stack_y [expr {floor(($upper_y - 42.0) / 2.16) * 2.16}]
dict for {lane banks} $weight_banks {
  set x [expr {$lanes_x + $lane * $lane_w + $channel}]
  put_macro [dict get $banks 0] $x $stack_y
  put_macro [dict get $banks 1] $x $upper_y
}

# EAST SIDE
# The statistics banks stand east of the lane band under the north edge, each
# with its channel; the merge unit fills the north-east corner; the logit
# buffer takes the south-east corner with its pins toward the lanes.
# A statistics bank has 384 data pins on its west edge, twice as many as a
# lane's bank on the same height, so its channel is twice as wide.
set east_x [expr {$lanes_x + $lanes * $lane_w}]
set statistics_channel [expr {2 * $channel}]
set x $east_x
set statistics_channels {}
foreach inst $statistics_banks {
  lappend statistics_channels [list $x [expr {$x + $statistics_channel}]]
  set x [expr {$x + $statistics_channel}]
  put_macro $inst $x $stack_y
  set x [expr {$x + 16.72}]
}
put_macro $logit_bank [expr {$core_x + $core_w - 33.25}] $core_y

set merge_w [expr {$core_x + $core_w - $x}]
set east_area [expr {[unit_area u_statistics_unit.*] + [unit_area u_gradient_unit.*] + [unit_area u_merge_unit.*] + [unit_area u_logit_buffer.*]}]
set east_room [expr {($core_x + $core_w - $east_x) * $core_h - [llength $statistics_banks] * ($statistics_channel + 16.72) * $stack_h - ($channel + 33.25) * 84.0}]
puts [format "floorplan: core %.2f x %.2f um, west strip %.2f, lane column %.2f, merge region %.2f wide" $core_w $core_h $west_w $lane_w $merge_w]
puts [format "floorplan: east logic %.0f um2 in %.0f um2 of room (%.0f%%)" $east_area $east_room [expr {100.0 * $east_area / $east_room}]]
if {$merge_w < 10.0 || $east_area > $density * $east_room} {
  utl::warn FLW 903 "the east side is denser than [expr {int($density * 100)}]%: widen the core or narrow the lanes"
}

# KEEP-OUTS
# A hard blockage of one micron around each macro keeps cells off its edges;
# the pin channels west of the macros stay open for their registers.
foreach inst $::placed_macros {
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 1.0]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# The placer packs the statistics channels as densely as the rest, and the
# routes to the banks' pins then overflow there. Cells may fill at most 40%
# of each channel beside a bank. The placement step removes these blockages
# after global placement, because they cover fixed tap cells, which fails the
# legality check, and a partial blockage cannot be soft in DEF.
foreach channel_span $statistics_channels {
  lassign $channel_span low high
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $low] [ord::microns_to_dbu $stack_y] [ord::microns_to_dbu [expr {$high - 1.0}]] [ord::microns_to_dbu [expr {$stack_y + $stack_h}]]]
  $blockage setMaxDensity 40
}

# SCAN FLOPS
source $::env(FLOW_ROOT)/flow/scan.tcl
swap_scan_flops

source $::env(FLOW_ROOT)/flow/cut_resistance.tcl
