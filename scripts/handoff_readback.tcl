# READ BACK
# The hand-off netlist, SPEF and SDC of one mode, or the Liberty models, in a
# plain timer session without the sign-off helper. Exits 1 after any fault.
set views $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)
set mode $::env(HANDOFF_MODE)
set faults 0

proc fault {text} {
  global faults
  puts "readback: $text"
  incr faults
}

# The reports print names plainly. Brackets in an instance name must be escaped
# for the lookup, while a bus index of a pin or port must not.
proc find_object {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [get_ports -quiet $name]
  }
  set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
  return [get_pins -quiet $instance/[string range $name [expr {$slash + 1}] end]]
}

suppress_msg 1140 1212

# TIMING MODELS
if {$mode eq "model"} {
  foreach corner $corners {
    read_liberty $views/xent_shard_$corner.lib
    set pins 0
    foreach pin [get_lib_pins -quiet xent_shard_$corner/xent_shard/*] {
      if {![$pin is_bus]} {
        incr pins
      }
    }
    if {$pins != $::env(HANDOFF_PORTS)} {
      fault "xent_shard_$corner.lib has $pins pins, the RTL $::env(HANDOFF_PORTS) ports"
    }
    puts "readback: xent_shard_$corner.lib loaded, $pins pins"
  }
  exit [expr {$faults > 0}]
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}

# NETLIST
read_verilog $views/xent_shard.v
link_design xent_shard
set instances [llength [get_cells *]]
set ports [llength [get_ports *]]
puts "readback: netlist linked, $instances instances, $ports ports"
if {$ports != $::env(HANDOFF_PORTS)} {
  fault "$ports ports, the RTL has $::env(HANDOFF_PORTS)"
}

# PARASITICS
foreach corner $corners {
  read_spef -corner $corner $views/xent_shard_$corner.spef
}
# A driver without a net or without a load has no wire, so it needs no parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $text -> whole names part]} {
  fault "no annotation report"
} else {
  set open 0
  set loaded {}
  foreach name $names {
    set driver [find_object $name]
    if {$driver eq ""} {
      fault "unannotated driver $name not found in the netlist"
      continue
    }
    # A port's net carries the port's name in the written netlist.
    if {[string first / $name] < 0} {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        fault "no net named after port $name"
        continue
      }
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "" || $net eq "NULL"} {
      set loads 0
    } else {
      set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads == 0} {
      incr open
    } else {
      lappend loaded $name
    }
  }
  puts "readback: $whole drivers without parasitics, $open of them without a load, $part in part"
  if {[llength $loaded] + $part > 0} {
    fault "[llength $loaded] loaded drivers without parasitics: [lrange $loaded 0 9]"
  }
}

# CONSTRAINTS
read_sdc $views/xent_shard_$mode.sdc
with_output_to_variable text { check_setup -verbose }
set inputs {}
set endpoints {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
    if {[regexp {^input ports? missing set_input_delay$} $what]} {
      set section inputs
    } elseif {[regexp {^unconstrained endpoints?$} $what]} {
      set section endpoints
    } else {
      set section other
      fault "check_setup: $line"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    if {$section ne "other"} {
      lappend $section $name
    }
  } elseif {[string trim $line] ne ""} {
    set section ""
    fault "check_setup: unparsed line: $line"
  }
}

# INPUTS WITHOUT AN INPUT DELAY
# Such an input is accepted when set_max_delay bounds every path from it (the
# resets), or when the mode holds every pin that it reaches through buffers and
# inverters, clock gates aside (scan_en in shift). The pins that either kind
# reaches may be unconstrained endpoints.
set accepted {}
set reached {}
foreach name [lsort $inputs] {
  set port [find_object $name]
  if {$port eq ""} {
    fault "input $name not found in the netlist"
    continue
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000000]
  set bounded [llength $ends]
  foreach end $ends {
    if {![$end is_path_delay]} {
      set bounded 0
    }
  }
  if {$bounded} {
    dict set accepted $name "bounded by set_max_delay"
    foreach pin [get_fanout -from $port -flat -endpoints_only] {
      dict set reached [get_full_name $pin] 1
    }
    puts "readback: $mode input $name has no input delay, bounded by set_max_delay"
    continue
  }

  set held {}
  set free {}
  set loose {}
  set nets [list [get_nets -quiet $name]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend held $pin
      } elseif {[get_property $cell is_clock_gate]} {
        lappend free $pin
      } else {
        lappend loose $pin
      }
    }
  }
  if {[llength $held] && ![llength $loose]} {
    dict set accepted $name "held by the mode"
    puts "readback: $mode input $name has no input delay, held at [llength $held] pins, free at [llength $free] clock-gate pins"
    foreach pin $free {
      dict set reached [get_full_name $pin] 1
    }
  }
}
set refused [lmap name $inputs { if {[dict exists $accepted $name]} continue; set name }]
if {[llength $refused]} {
  fault "$mode inputs without an input delay, neither bounded nor held: [join [lrange $refused 0 19] {, }]"
}

# UNCONSTRAINED ENDPOINTS
# An endpoint is accepted when every path to it starts at an accepted input.
# The rest are counted by kind of cell, pin and clock.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set groups {}
foreach name $endpoints {
  set object [find_object $name]
  if {$object eq ""} {
    fault "endpoint $name not found in the netlist"
    continue
  }
  if {[string first / $name] < 0} {
    set kind "output port [regsub {\[\d+\]$} $name {}]"
  } else {
    set cell [get_cells -of_objects $object]
    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
    if {[get_property $cell is_clock_gate]} {
      set cell_kind "clock gate"
    } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set cell_kind memory
    } elseif {[dict exists $registers [get_full_name $cell]]} {
      set cell_kind flop
    } else {
      set cell_kind logic
    }
    set pin_name [regsub {\[\d+\]$} [get_property $object lib_pin_name] {}]
    set kind "$cell_kind $pin_name ([join [lsort -unique $clocks] {, }])"
  }
  set reason ""
  if {[dict exists $reached $name]} {
    set starts [lsort -unique [lmap pin [get_fanin -to $object -flat -startpoints_only] { get_full_name $pin }]]
    set reasons [lsort -unique [lmap start $starts { expr {[dict exists $accepted $start] ? [dict get $accepted $start] : "?"} }]]
    if {[llength $reasons] == 1 && $reasons ne "?"} {
      set reason "from [join $starts {, }], [lindex $reasons 0]"
    }
  }
  dict lappend groups [list $reason $kind] $name
}
dict for {key names} $groups {
  lassign $key reason kind
  if {$reason eq ""} {
    fault "$mode unconstrained endpoints, from no accepted input: [llength $names] $kind, e.g. [join [lrange $names 0 2] {, }]"
  } else {
    puts "readback: $mode untimed endpoints, $reason: [llength $names] $kind"
  }
}
puts "readback: $mode check_setup: [llength $inputs] inputs without an input delay, [llength $endpoints] unconstrained endpoints"
foreach corner $corners {
  set setup [format %.1f [worst_slack -max -scene $corner]]
  set hold [format %.1f [worst_slack -min -scene $corner]]
  puts "readback: $mode at $corner, worst setup slack $setup ps, hold $hold ps"
}

if {$faults} {
  exit 1
}
