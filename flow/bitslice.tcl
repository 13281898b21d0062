# DATAPATH REGISTERS
# Pipeline order of each lane's word registers; each is placed as one column
# of bits. A vector of W bits puts bit i at the height (i + 0.5) / W of the
# lane band, so words of equal width keep every bit on one row from the
# broadcast bus through the stages, in every lane.
set slice_vectors {
  data_q hidden_delay_q hidden_q fill_data_q weight_q
  u_multiply.product_q u_multiply.shift_q
  u_align_sum.aligned_q u_align_sum.sum_q u_align_sum.magnitude_q u_align_sum.normal_q
  u_accumulate.big_q u_accumulate.small_q u_accumulate.add_q u_accumulate.round_q
  u_accumulate.acc_q u_accumulate.prefetch_q u_accumulate.result_q
}
set slice_pitch 1.62

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
set row_h 0.27
set site_w 0.054

# LANE COLUMNS
# A lane's column starts at its pin channel, west of its weight banks, and
# reaches the next lane's channel; its band ends below the banks.
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_lane\[([0-9]+)\].*u_bank0} [string map {\\ {}} [$inst getName]] -> lane]} continue
  set box [$inst getBBox]
  dict set columns $lane [list [expr {[ord::dbu_to_microns [$box xMin]] - 4.0}] [ord::dbu_to_microns [$box yMin]]]
}
set lanes [dict size $columns]
set lane_w [expr {[lindex [dict get $columns 1] 0] - [lindex [dict get $columns 0] 0]}]
set band_top [expr {[lindex [dict get $columns 0] 1] - 1.0}]
set rows [expr {int(($band_top - $core_y) / $row_h)}]
set slots [expr {int($lane_w / $slice_pitch)}]

# Row orientation comes from the rows themselves.
set orient_of_row {}
foreach row [$block getRows] {
  dict set orient_of_row [expr {round(([ord::dbu_to_microns [lindex [$row getOrigin] 1]] - $core_y) / $row_h)}] [$row getOrient]
}

# REGISTER BITS BY LANE AND VECTOR
set bits {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {^g_lane\[([0-9]+)\]\.u_lane\.(.+)\[([0-9]+)\]\$} [string map {\\ {}} [$inst getName]] -> lane vector bit]} continue
  if {[lsearch -exact $slice_vectors $vector] < 0} continue
  dict lappend bits $lane [list $vector $bit $inst]
}

# SITES
# Vectors go to slots across the column in pipeline order, and the accumulator's
# vectors, which do not fit, fold back from the east end. Folding them onto the
# west slots instead put the logit buffer's read and write buses and the
# broadcast bus into the same west half of each lane, where global routing
# overflowed. Two vectors that share a slot take the next free row of the slot.
set sites [open $::env(RESULTS_DIR)/bitslice_sites.tsv w]
puts $sites "lane\tinstance\tx_um\ty_um"
set placed 0
dict for {lane entries} $bits {
  set column_x [lindex [dict get $columns $lane] 0]
  set taken {}
  set widths {}
  foreach entry $entries {
    lassign $entry vector bit
    dict set widths $vector [expr {max([dict exists $widths $vector] ? [dict get $widths $vector] : 0, $bit + 1)}]
  }
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry vector bit inst
    set index [lsearch -exact $slice_vectors $vector]
    if {$index >= 2 * $slots} { error "bitslice: $vector needs a slot beyond the fold" }
    set slot [expr {$index < $slots ? $index : 2 * $slots - 1 - $index}]
    set width [dict get $widths $vector]
    set row [expr {int(($bit + 0.5) * $rows / $width)}]
    for {set step 0} {$step < $rows} {incr step} {
      set try [expr {$row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      if {$try >= 0 && $try < $rows && ![dict exists $taken $slot,$try]} break
    }
    dict set taken $slot,$try 1
    set x [expr {round(($column_x + 0.5 + $slot * $slice_pitch) / $site_w) * $site_w}]
    set y [expr {$core_y + $try * $row_h}]
    $inst setOrient [dict get $orient_of_row $try]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts $sites [format "%s\t%s\t%.3f\t%.3f" $lane [$inst getName] $x $y]
    incr placed
  }
}
close $sites
puts "bitslice: $placed registers in $lanes lane columns of $slots slots, $rows rows"
