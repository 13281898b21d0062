# MEMORY STRAPS
# The grid builder cuts the core's M8 straps at every memory, so the cells between
# and beside the memory columns could only be fed down the M9 straps from below
# the memories. Each memory supply pin row on M4 gets an M8 strap of its own net
# right above it, across the memory, which joins the M4-to-M9 stacks on that row
# and carries current sideways over the memory. Each spans the memory's outline,
# so that the stacks' landing pads at its edges lie inside it (a pad left
# sticking out by less than 40 nm breaks the M8 minimum step), and stays clear of
# the core straps that end at the halo.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set half_width [ord::microns_to_dbu 0.1]
set straps 0
set ground_rows {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set outline [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { error "memory [$inst getName] in orientation $orient" }

  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    set mterm [$master findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set y [expr {[$outline yMin] + ([$box yMin] + [$box yMax]) / 2}]
        odb::dbSBox_create $wire $m8 [$outline xMin] [expr {$y - $half_width}] [$outline xMax] [expr {$y + $half_width}] STRIPE
        if {$net_name eq "VSS"} { dict lappend ground_rows $inst $y }
        incr straps
      }
    }
  }
}
puts "memory straps: $straps M8 straps"

# HALO BRIDGES
# The memory straps still stopped at the halo, 1 um short of the core straps,
# so the cells beside the memory rows drew VSS down the M9 straps from below
# the memories (the worst static drop on VSS was a clock buffer west of lane
# 0's upper bank). A vertical VSS bar in the halo on each side of a memory now
# joins the VSS straps of both. Only one net can cross a halo on M8, and VSS
# is the one far from its bumps on the west side. The bar keeps 0.08 um from
# the last VDD shape in the halo and 0.1 um from the memory's VDD straps, and
# stays below the 0.5 um width at which M8 needs wide spacing.
set ground [$block findNet VSS]
set ground_wire [lindex [$ground getSWires] 0]
set reach [ord::microns_to_dbu 1.1]
set clearance [ord::microns_to_dbu 0.08]
set inner [ord::microns_to_dbu 0.1]
set narrowest [ord::microns_to_dbu 0.1]
set widest [ord::microns_to_dbu 0.4]

proc m8_boxes {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {"M8" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} { lappend boxes $box }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}
set power_boxes [m8_boxes VDD]
set ground_boxes [m8_boxes VSS]

set bridges 0
set skipped {}
dict for {inst rows} $ground_rows {
  set outline [$inst getBBox]
  set low_y [$outline yMin]
  set high_y [$outline yMax]
  foreach side {west east} {
    if {$side eq "west"} {
      set band_low [expr {[$outline xMin] - $reach}]
      set band_high [$outline xMin]
    } else {
      set band_low [$outline xMax]
      set band_high [expr {[$outline xMax] + $reach}]
    }

    # bar between the last VDD shape of the core grid and the memory
    set bar_low [expr {$side eq "west" ? $band_low : $band_low + $inner}]
    set bar_high [expr {$side eq "west" ? $band_high - $inner : $band_high}]
    foreach box $power_boxes {
      if {[$box yMax] < $low_y || [$box yMin] > $high_y} continue
      if {[$box xMax] <= $band_low || [$box xMin] >= $band_high} continue
      if {$side eq "west"} {
        set bar_low [expr {max($bar_low, [$box xMax] + $clearance)}]
      } else {
        set bar_high [expr {min($bar_high, [$box xMin] - $clearance)}]
      }
    }
    if {$side eq "west"} {
      set bar_low [expr {max($bar_low, $bar_high - $widest)}]
    } else {
      set bar_high [expr {min($bar_high, $bar_low + $widest)}]
    }
    if {$bar_high - $bar_low < $narrowest} { lappend skipped "[$inst getName] $side"; continue }

    set joined 0
    foreach box $ground_boxes {
      if {[$box isVia] || [$box yMin] < $low_y || [$box yMax] > $high_y} continue
      if {$side eq "west" && [$box xMax] > $band_low && [$box xMax] < $bar_low} {
        odb::dbSBox_create $ground_wire $m8 [$box xMax] [$box yMin] $bar_high [$box yMax] STRIPE
        incr joined
      } elseif {$side eq "east" && [$box xMin] < $band_high && [$box xMin] > $bar_high} {
        odb::dbSBox_create $ground_wire $m8 $bar_low [$box yMin] [$box xMin] [$box yMax] STRIPE
        incr joined
      }
    }
    if {$joined == 0} continue
    odb::dbSBox_create $ground_wire $m8 $bar_low $low_y $bar_high $high_y STRIPE
    foreach y $rows {
      if {$side eq "west"} {
        odb::dbSBox_create $ground_wire $m8 $bar_low [expr {$y - $half_width}] [$outline xMin] [expr {$y + $half_width}] STRIPE
      } else {
        odb::dbSBox_create $ground_wire $m8 [$outline xMax] [expr {$y - $half_width}] $bar_high [expr {$y + $half_width}] STRIPE
      }
    }
    incr bridges
  }
}
puts "memory straps: $bridges VSS bridges across memory halos, none at: $skipped"
if {$bridges == 0} { error "memory straps: no VSS bridge was built" }
