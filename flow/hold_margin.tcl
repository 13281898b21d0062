# HOLD MARGIN AT PORTS AND MEMORIES
# The margins cover what the block's own timing cannot see, and part of the
# gap between the flow's extraction and sign-off's (specification, Hold
# repair). A path from an input port is timed again at the top against the
# neighbour's launch, where hold reads a few ps worse than in the block alone.
# A path into a memory is timed against a typical view only, so its hold at
# the fast corner is an estimate. Each such path with less hold slack than its
# margin, and setup slack to spare, gets a buffer by its driver, out of the
# registers' bit-sliced columns.
set ::port_hold_margin_ps 6.0
set ::memory_hold_margin_ps 12.0
set ::hold_margin_setup_ps 100.0
set ::register_hold_margin_ps 6.0
set ::hold_margin_nets {}

proc memory_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Pads each path and returns how many; the nets it touched go to
# ::hold_margin_nets.
proc pad_hold_paths {paths name} {
  set block [ord::get_db_block]
  set padded 0
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set setup [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
    if {$setup < $::hold_margin_setup_ps} continue
    set load [get_full_name $endpoint]
    set net [get_nets -of_objects [get_pins $load]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      lassign [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation] x y
    } else {
      set box [[$block findBTerm [get_full_name [get_ports -of_objects $net]]] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    lappend ::hold_margin_nets [get_full_name $net]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $load] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name $name
    lappend ::hold_margin_nets [get_full_name [get_nets -of_objects [get_pins $load]]]
    incr padded
  }
  return $padded
}

proc pad_port_and_memory_hold {} {
  set ports [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $::port_hold_margin_ps]
  puts "hold margin: [pad_hold_paths $ports port_hold] input port paths padded"
  set memories [find_timing_paths -to [memory_input_pins] -path_delay min \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $::memory_hold_margin_ps]
  puts "hold margin: [pad_hold_paths $memories memory_hold] memory input paths padded"
}

# After routing, every other path keeps 6 ps as well. Flat timing of a block
# inside a chip has read hold 4 to 6 ps worse than the block alone, and the
# tree stage's 5 ps margin rests on global route parasitics.
proc pad_register_hold {} {
  set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $::register_hold_margin_ps]
  puts "hold margin: [pad_hold_paths $paths register_hold] register paths padded"
}
