# LAYOUT
# HANDOFF_STEP is layout (abstract and netlist), corner (timing model at
# HANDOFF_CORNER, on its SPEF) or mode (constraints of HANDOFF_MODE).
set step $::env(HANDOFF_STEP)
set out $::env(HANDOFF_OUT)
set corners $::env(HANDOFF_CORNERS)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

if {$step eq "mode"} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBERTY_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} elseif {$step eq "corner"} {
  foreach lib $::env(HANDOFF_LIBERTY_$::env(HANDOFF_CORNER)) {
    read_liberty $lib
  }
}

read_def $::env(HANDOFF_DEF)

# ABSTRACT AND NETLIST
# Fill, tap and decap cells carry no logic, so the netlist leaves them out.
if {$step eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $out/xent_shard.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/xent_shard.v
  exit
}

# PARASITICS
# The port budgets take their reference register from the clock arrivals, so
# the wires are read before the constraints, and again after their set_load.
# The SPEF of each corner is sign-off's extraction, written before this step.
if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  set spef_files [list $corner $out/xent_shard_$corner.spef]
} else {
  set spef_files {}
  foreach corner $corners {
    lappend spef_files $corner $out/xent_shard_$corner.spef
  }
}
proc read_wires {spef_files} {
  foreach {corner file} $spef_files {
    if {[llength $spef_files] > 2} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
read_wires $spef_files

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_wires $spef_files

# TIMING MODEL
if {$step eq "corner"} {
  write_timing_model -library_name xent_shard_$corner -cell_name xent_shard $out/xent_shard_$corner.lib
  exit
}

# CONSTRAINTS BY MODE
# The kit's clock gate has a falling-only clock arc whose condition holds once SE
# is 1, and OpenSTA then disables the gate's default arc, so no rising edge would
# pass a gate with SE held. In shift, scan_en is therefore held at the pins that
# its buffer tree reaches rather than at the port, and the gates' SE pins are left free.
set mode $::env(HANDOFF_MODE)
if {$mode eq "shift"} {
  set held {0 {} 1 {}}
  set nets [list [get_nets scan_en] 1]
  while {[llength $nets]} {
    set nets [lassign $nets net value]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set driven [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        lappend nets $driven [expr {[get_property $cell is_inverter] ? !$value : $value}]
      } elseif {![get_property $cell is_clock_gate]} {
        dict lappend held $value $pin
      }
    }
  }
  if {![llength [dict get $held 1]]} {
    error "scan_en reaches no pin to hold"
  }
  unset_case_analysis [get_ports scan_en]
  dict for {value pins} $held {
    if {[llength $pins]} {
      set_case_analysis $value $pins
    }
  }
  puts "handoff: scan_en held at 1 on [llength [dict get $held 1]] pins, at 0 on [llength [dict get $held 0]]"
}

write_sdc -digits 4 $out/xent_shard_$mode.sdc
