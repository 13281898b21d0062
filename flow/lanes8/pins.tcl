# PIN EDGES
# West: hidden stream (south half, beside the ingress) and weight port (north
# half, beside the loader). East: gradient port. North: exchange link, east of
# the lane band. South: ring, scan, resets, and clk at the middle of the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return [lsort -dictionary $names]
}

set half [expr {$die_h / 2}]
set_io_pin_constraint -pin_names [ports_matching {hid_*}] -region left:0-$half
set_io_pin_constraint -pin_names [ports_matching {wgt_*}] -region left:$half-$die_h
set_io_pin_constraint -pin_names [ports_matching {grad_*}] -region right:*
# At eight lanes the weight stacks take the north edge as far as the lane
# band's east end, and link pins above them pulled the merge unit's port
# registers into the stacks' pin channels. The link keeps to the north edge
# over the statistics banks and the merge unit.
set band_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set band_east [expr {max($band_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
set_io_pin_constraint -pin_names [ports_matching {link_*}] -region top:[expr {$band_east + 1.0}]-$die_w
set_io_pin_constraint -pin_names [ports_matching {ring_* scan_* rst_n}] -region bottom:*

# Buses keep their bit order along the edge.
foreach bus {hid_data* hid_label* hid_pass* wgt_data* wgt_pass* grad_data* link_tx_data* link_rx_data*
             link_lse_token* ring_in_data* ring_out_data* scan_in* scan_out*} {
  set_io_pin_constraint -group -order -pin_names [ports_matching $bus]
}

# CLOCK PIN
# The pin stands on the M5 track nearest the middle of the south edge (tracks
# at 0.012 + k * 0.048 um) and wholly inside the die, or the router flags it.
set clock_x [expr {0.012 + round(($die_w / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.25] -pin_size {0.024 0.5}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
