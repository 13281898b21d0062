# SLVT TO LVT SWAP ON THE ROUTED DESIGN
# Every SLVT cell with setup slack to spare takes its LVT twin. The twins share
# the footprint and every pin and blockage shape, so the wires stay as routed
# and no cell moves. Slack is read on sign-off's extraction, as the route ECO
# reads it (specification, Leakage recovery).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set keep_ps $::env(LEAKAGE_SETUP_KEEP)
set tiers_ps $::env(LEAKAGE_SLACK_TIERS)
set report [open $::env(REPORTS_DIR)/5_4_leakage.rpt w]

# EXTRACT
set def $::env(RESULTS_DIR)/5_4_leakage_in.def
set spef $::env(RESULTS_DIR)/5_4_leakage.spef
write_def $def
exec env LAYOUT_DEF=$def SPEF_OUT=$spef \
  openroad -exit -no_init $::env(FLOW_ROOT)/flow/extract_rc.tcl >& $::env(LOG_DIR)/5_4_leakage_extract.log
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
file delete $def

# TWINS
proc lvt_twin {master} {
  set name [regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L}]
  return [$::db findMaster $name]
}

proc same_pins {slvt lvt} {
  foreach mterm [$slvt getMTerms] {
    set twin [$lvt findMTerm [$mterm getName]]
    if {$twin eq "NULL"} { return 0 }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set twin_shapes {}
    foreach mpin [$twin getMPins] {
      foreach box [$mpin getGeometry] {
        lappend twin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $twin_shapes]} { return 0 }
  }
  return [expr {[$slvt getWidth] == [$lvt getWidth] && [$slvt getHeight] == [$lvt getHeight]}]
}

# CLOCK TRIM
# A gated sub-branch whose every sink comes later than the trim point takes
# SLVT twins on the buffers that feed it, from the leaf buffer up to the last
# one whose sinks all lie within the window below the trim point, so that the
# latest sinks come earlier and the rest of the tree stays as routed.
set trim_ps $::env(CLOCK_TRIM_LATEST)
set trim_window_ps $::env(CLOCK_TRIM_WINDOW)

proc slvt_twin {master} {
  set name [regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL}]
  return [$::db findMaster $name]
}

proc clock_loads {cell} {
  set loads {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      lappend loads $load
    }
  }
  return $loads
}

# Earliest sink arrival below a clock buffer or gate
proc earliest_below {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::earliest $name]} { return [dict get $::earliest $name] }
  set low 1e9
  foreach load [clock_loads $cell] {
    set load_cell [get_cells -of_objects $load]
    if {[regexp {^(BUF|ICG)} [get_property $load_cell ref_name]]} {
      set arrival [earliest_below $load_cell]
    } else {
      set arrival [get_property $load arrival_max_rise]
    }
    if {$arrival ne "" && $arrival < $low} { set low $arrival }
  }
  dict set ::earliest $name $low
  return $low
}

set clock_sinks [get_pins -quiet [all_registers -clock_pins]]
proc latest_sink {} {
  set high 0
  foreach pin $::clock_sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10 && $arrival > $high} { set high $arrival }
  }
  return $high
}

set latest_before [latest_sink]
set whs_trim_before [sta::worst_slack -min]
set wns_trim_before [sta::worst_slack -max]
set ::earliest {}
set trimmed {}
foreach sink $clock_sinks {
  set arrival [get_property $sink arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e10 || $arrival <= $trim_ps} continue
  set pin $sink
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match BUF*_ASAP7_75t_L [get_property $cell ref_name]]} break
    if {[earliest_below $cell] < $trim_ps - $trim_window_ps} break
    lappend trimmed [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set trimmed [lsort -unique $trimmed]
foreach name $trimmed {
  set cell [get_cells $name]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  set slvt [slvt_twin $master]
  if {$slvt eq "NULL" || ![same_pins $master $slvt]} {
    error "clock trim: [$master getName] has no SLVT twin of the same footprint and pins"
  }
  replace_cell $cell [$slvt getName]
  puts $report "trim $name [$master getName]"
}
set latest_after [latest_sink]
set whs_trim_after [sta::worst_slack -min]
puts $report [format "clock trim: %d buffers to SLVT, latest sink %.1f to %.1f ps (trim point %.1f ps),\
 setup WNS %.1f to %.1f ps, hold WHS %.1f to %.1f ps" [llength $trimmed] $latest_before $latest_after $trim_ps \
  $wns_trim_before [sta::worst_slack -max] $whs_trim_before $whs_trim_after]
if {$latest_after > $trim_ps || $whs_trim_after < $whs_trim_before - 0.5} {
  error [format "clock trim: latest sink %.1f ps against %.1f, hold WHS %.1f ps against %.1f" \
    $latest_after $trim_ps $whs_trim_after $whs_trim_before]
}

# CANDIDATES
# Cells with a pin in a clock network stay, so that the tree's insertion and
# skew stay as the trim left them.
set candidates {}
set clock_cells 0
set cells 0
set slvt_cells 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} continue
  if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
  incr cells
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  incr slvt_cells
  set on_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set on_clock 1 }
  }
  if {$on_clock} {
    incr clock_cells
    continue
  }
  set lvt [lvt_twin $master]
  if {$lvt eq "NULL" || ![same_pins $master $lvt]} {
    error "leakage recovery: [$master getName] has no LVT twin of the same footprint and pins"
  }
  set name [get_full_name $cell]
  lappend candidates $name
  dict set ::cell_of $name $cell
}
puts $report [format "cells %d, SLVT %d (%.1f%%), in clock networks %d, candidates %d" \
  $cells $slvt_cells [expr {100.0 * $slvt_cells / $cells}] $clock_cells [llength $candidates]]

proc cell_slack {name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [dict get $::cell_of $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return [lsort -unique $names]
}

# Cells that load a path's nets from the side, whose input pins can slow it
proc side_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
    }
  }
  return [lsort -unique $names]
}

proc take_back {names tier} {
  set back 0
  foreach name $names {
    if {[dict exists $::swapped $name] && ($tier eq "" || [dict get $::swapped $name] == $tier)} {
      replace_cell [dict get $::cell_of $name] [dict get $::masters $name]
      dict unset ::swapped $name
      incr back
    }
  }
  return $back
}

# SETUP BEFORE
set origin {}
set ::masters {}
foreach name $candidates {
  set inst [sta::sta_to_db_inst [dict get $::cell_of $name]]
  dict set origin $name [list [$inst getLocation] [$inst getOrient]]
  dict set ::masters $name [[$inst getMaster] getName]
}
set wns_before [sta::worst_slack -max]
set whs_before [sta::worst_slack -min]
set limits_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts $report [format "before: setup WNS %.1f ps, hold WHS %.1f ps, %d slew and load violations" \
  $wns_before $whs_before $limits_before]
if {$wns_before < $keep_ps} {
  error [format "leakage recovery: setup WNS %.1f ps is already below the %.1f ps to keep" $wns_before $keep_ps]
}

# SWAP BY TIERS
# Cells with the most slack go first, and each tier's slack is read after the
# tier before it. A path that falls under the margin takes back this tier's
# cells on it, else any swapped cell on it, else those that load its nets. A
# cell taken back is tried again in the next tier, since the take-back is
# coarse.
set ::swapped {}
foreach tier $tiers_ps {
  set tier_cells {}
  foreach name $candidates {
    if {[dict exists $swapped $name]} continue
    if {[cell_slack $name] >= $tier} { lappend tier_cells $name }
  }
  foreach name $tier_cells {
    set cell [dict get $::cell_of $name]
    replace_cell $cell [[lvt_twin [[sta::sta_to_db_inst $cell] getMaster]] getName]
    dict set swapped $name $tier
  }
  set restored 0
  for {set round 1} {$round <= 20} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $keep_ps -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set back [take_back [path_cells $paths] $tier]
    if {!$back} { set back [take_back [path_cells $paths] {}] }
    if {!$back} { set back [take_back [side_cells $paths] {}] }
    incr restored $back
    if {!$back} {
      report_checks -path_delay max -slack_max $keep_ps -group_path_count 5 -fields {cap slew fanout}
      error "leakage recovery: [llength $paths] paths under $keep_ps ps hold no swapped cell"
    }
  }
  if {[llength $paths]} {
    error "leakage recovery: paths under $keep_ps ps remain after 20 rounds in the $tier ps tier"
  }
  puts $report [format "tier %s ps: %d swapped, %d taken back, WNS %.1f ps" \
    $tier [llength $tier_cells] $restored [sta::worst_slack -max]]
}

# SLEW AND LOAD
# An LVT cell drives more slowly, so a slew or load violation that was not
# there before takes its driver back.
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc limit_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match *VIOLATED* $line]} { lappend pins [lindex $line 0] }
  }
  return $pins
}

for {set round 1} {$round <= 10 && [limit_violations] > $limits_before} {incr round} {
  set back 0
  foreach pin [limit_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      incr back [take_back [list $name] {}]
    }
  }
  puts $report "slew and load: $back drivers taken back"
  if {!$back} break
}

# CHECKS
set moved 0
foreach name [dict keys $swapped] {
  set inst [sta::sta_to_db_inst [dict get $::cell_of $name]]
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $origin $name]} { incr moved }
}
set wns_after [sta::worst_slack -max]
set whs_after [sta::worst_slack -min]
set limits_after [limit_violations]
set latest_final [latest_sink]
puts $report [format "after: setup WNS %.1f ps, hold WHS %.1f ps, %d slew and load violations, latest sink %.1f ps" \
  $wns_after $whs_after $limits_after $latest_final]
puts $report [format "swapped %d of %d SLVT cells, SLVT %d (%.1f%%), moved %d" \
  [dict size $swapped] $slvt_cells [expr {$slvt_cells - [dict size $swapped]}] \
  [expr {100.0 * ($slvt_cells - [dict size $swapped]) / $cells}] $moved]
foreach name [lsort [dict keys $swapped]] {
  puts $report "swap $name [dict get $masters $name]"
}
close $report
# Hold can only read a little worse, where an LVT input loads its driver less.
if {$moved || $wns_after < $keep_ps || $whs_after < $whs_before - 0.5 || $limits_after > $limits_before
    || $latest_final > $trim_ps} {
  error "leakage recovery: moved $moved, setup WNS $wns_after ps, hold WHS $whs_after ps against $whs_before,\
    $limits_after slew and load violations against $limits_before, latest sink $latest_final ps"
}

file delete $spef
write_db $::env(RESULTS_DIR)/5_4_leakage.odb
