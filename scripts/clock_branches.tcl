# Run: CORNER=slow LAYOUT_DEF=final.def SPEF=SS.spef BRANCHES_TSV=slow.tsv openroad -exit scripts/clock_branches.tcl
# or:  CORNER=slow LAYOUT_DEF=4_cts.def ESTIMATE=1 BRANCHES_TSV=slow.tsv openroad -exit scripts/clock_branches.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set memories {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$estimate == ($spef ne "")} { error "clock branches: set either SPEF or ESTIMATE=1" }
set table $::env(BRANCHES_TSV)
set net_table [file rootname $table]_nets.tsv

# LIBRARIES AND LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_${tag}_nldm_2*.lib*]] { read_liberty $file }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_def $::env(LAYOUT_DEF)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The estimate is the one the tree stage times with: the platform's layer
# values, and M5 for every clock wire.
if {$estimate} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # A file whose name is not of this corner is refused, since the files
  # themselves carry no corner.
  if {![string match "${tag}*" [file tail $spef]]} { error "clock branches: $spef is not the $tag parasitics" }
  read_spef $spef
  report_parasitic_annotation
}

# CLOCK SINKS
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set iterm [$inst findITerm clk]
  } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend sinks $iterm
}

# ROUTING OF A NET
# Lengths by routing layer (um) and via counts by cut layer, from the
# layout's own wires.
set layer_names {}
set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  lappend layer_names [$layer getName]
  if {[regexp {^M\d$} [$layer getName]]} { lappend routing_layers [$layer getName] }
  if {[regexp {^V[1-9]$} [$layer getName]]} { lappend cut_layers [$layer getName] }
}
set dbu [$block getDbUnitsPerMicron]

proc routing_of {net} {
  global layer_names routing_layers cut_layers dbu
  set wire [$net getWire]
  set found {}
  if {$wire eq "NULL"} { return $found }
  foreach amount [drt::route_layer_lengths $wire] name $layer_names {
    if {$name in $routing_layers} {
      dict set found $name [expr {double($amount) / $dbu}]
    } elseif {$name in $cut_layers} {
      dict set found $name $amount
    }
  }
  return $found
}

# PATH FROM THE CLOCK PORT
# Each pin's path is kept as {cell wire port stages nets gates}, so that a
# trunk is walked once for all the sinks below it. Gates is the part of the
# cell delay spent in clock gates.
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || $value > 1e10} { error "clock branches: no arrival at [get_full_name $pin]" }
  return $value
}

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] { return $bterm }
  error "clock branches: net [$net getName] has no driver"
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { error "clock branches: unexpected cell $master ([$inst getName]) in the clock tree" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  error "clock branches: [$inst getName] has no connected input"
}

proc path_to {iterm edge} {
  global path_cache net_delays
  set key "[$iterm getId] $edge"
  if {[info exists path_cache($key)]} { return $path_cache($key) }
  set pin [sta_pin $iterm]
  set at [arrival $pin $edge]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {[string match *dbBTerm $driver]} {
    set port_at [arrival [sta::find_pin [$driver getName]] $edge]
    set path [list 0.0 [expr {$at - $port_at}] $port_at 0 [list $net] 0.0]
    dict lappend net_delays $net [list [expr {$at - $port_at}] 0.0]
  } else {
    set driver_at [arrival [sta_pin $driver] $edge]
    set inst [$driver getInst]
    set input [clock_input $inst]
    set input_edge $edge
    if {[string match *INV* [[$inst getMaster] getName]]} {
      set input_edge [dict get {rise fall fall rise} $edge]
    }
    lassign [path_to $input $input_edge] cell wire port stages nets gates
    set delay [expr {$driver_at - [arrival [sta_pin $input] $input_edge]}]
    if {[string match ICG* [[$inst getMaster] getName]]} { set gates [expr {$gates + $delay}] }
    set cell [expr {$cell + $delay}]
    set wire [expr {$wire + $at - $driver_at}]
    set path [list $cell $wire $port [expr {$stages + 1}] [concat $nets [list $net]] $gates]
    dict lappend net_delays $net [list [expr {$at - $driver_at}] $delay]
  }
  set path_cache($key) $path
  return $path
}

# BRANCH OF A SINK
# The nearest clock gate above the sink, or free.
proc gate_of {net} {
  set driver [driver_of $net]
  if {[string match *dbBTerm $driver]} { return free }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { return [string map {\\ {}} [$inst getName]] }
  return [gate_of [[clock_input $inst] getNet]]
}

proc gate_class {gate} {
  if {[regexp {^g_lane\[\d+\]\.u_clock_gate\.} $gate]} { return "lane gates" }
  if {[regexp {^g_lane\[\d+\]\.u_lane\.} $gate]} { return "lane second level" }
  if {[regexp {^u_\w+\.u_(clock|command)_gate\.} $gate]} { return "unit gates" }
  error "clock branches: clock gate $gate fits no class"
}

# SINKS BY GROUP
proc add_sink {key late slew path} {
  global groups
  lassign $path cell wire port stages nets gates
  if {![dict exists $groups $key]} {
    dict set groups $key [dict create pins 0 low 1e9 high -1e9 sum 0.0 cell 0.0 gates 0.0 wire 0.0 port 0.0 stages 0 slew 0.0 nets {}]
  }
  set group [dict get $groups $key]
  dict incr group pins
  dict set group low [expr {min([dict get $group low], $late)}]
  dict set group high [expr {max([dict get $group high], $late)}]
  foreach {field value} [list sum $late cell $cell gates $gates wire $wire port $port stages $stages slew $slew] {
    dict set group $field [expr {[dict get $group $field] + $value}]
  }
  foreach net $nets { dict set group nets $net 1 }
  dict set groups $key $group
}

set groups {}
set clock_nets {}
set net_delays {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin [sta_pin $iterm]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { error "clock branches: [get_full_name $pin] is not clocked" }
  set clock [get_name [lindex $clocks 0]]
  set late [arrival $pin rise]
  set path [path_to $iterm rise]
  set total [expr {[lindex $path 0] + [lindex $path 1] + [lindex $path 2]}]
  if {abs($total - $late) > 0.01} { error "clock branches: the path to [get_full_name $pin] adds up to $total, not $late" }
  foreach net [lindex $path 4] { dict set clock_nets $net $clock }

  if {[[$inst getMaster] isBlock]} {
    set keys [list [list class memories] [list memory [string map {\\ {}} [$inst getName]]]]
  } elseif {$clock ne "clk"} {
    set keys [list [list class $clock]]
  } else {
    set gate [gate_of [$iterm getNet]]
    if {$gate eq "free"} {
      set keys [list [list class free]]
    } else {
      set keys [list [list class [gate_class $gate]] [list gate $gate]]
    }
  }
  if {$clock eq "clk"} { lappend keys [list all clk] }
  foreach key $keys { add_sink $key $late [get_property $pin slew_max_rise] $path }
}

# CLOCK NETS
# A trunk net drives at least one buffer, inverter or clock gate, and a leaf
# net drives sinks alone. The estimate keeps no resistor network to add up,
# so its length is the one its wire capacitance implies at M5's value, and
# its resistance follows from that length.
set m5_cap_per_um 0.171593
set m5_res_per_um 19.3005
set scene [sta::cmd_scene]
set net_data {}
set stream [open $net_table w]
puts $stream [join [concat {net clock role driver loads driver_delay wire_mean wire_max length_um res_ohm cap_ff} \
  $routing_layers $cut_layers] \t]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $clock_nets]] {
  set role leaf
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} { set role trunk }
  }
  set driver [driver_of $net]
  set driver_cell [expr {[string match *dbBTerm $driver] ? "port" : [[[$driver getInst] getMaster] getName]}]
  set sta_net [get_nets [$net getName]]
  set cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set routing [routing_of $net]
  if {$estimate} {
    set length [expr {$cap / $m5_cap_per_um}]
    set res [expr {$length * $m5_res_per_um}]
  } else {
    set res [rsz::sum_parasitic_network_resist $sta_net]
    if {![dict size $routing]} { error "clock branches: clock net [$net getName] is not routed" }
    if {$res <= 0.0} { error "clock branches: clock net [$net getName] has no parasitics from $spef" }
    set length 0.0
    foreach layer $routing_layers { set length [expr {$length + [dict get $routing $layer]}] }
  }
  dict set net_data $net [list $length $res $cap $routing]
  set wires [lmap entry [dict get $net_delays $net] { lindex $entry 0 }]
  set row [list [string map {\\ {}} [$net getName]] [dict get $clock_nets $net] $role $driver_cell $loads \
    [format %.2f [lindex [dict get $net_delays $net] 0 1]] [format %.2f [expr {[tcl::mathop::+ {*}$wires] / [llength $wires]}]] \
    [format %.2f [tcl::mathfunc::max {*}$wires]] [format %.2f $length] [format %.1f $res] [format %.3f $cap]]
  foreach layer [concat $routing_layers $cut_layers] {
    lappend row [expr {[dict exists $routing $layer] ? [dict get $routing $layer] : "-"}]
  }
  puts $stream [join $row \t]
}
close $stream

# REPORT
set order [list {all clk}]
foreach name {"unit gates" "lane gates" "lane second level" free memories} { lappend order [list class $name] }
foreach key [lsort [dict keys $groups]] {
  if {$key ni $order && [lindex $key 0] eq "class"} { lappend order $key }
}
foreach kind {gate memory} {
  foreach key [lsort [dict keys $groups]] {
    if {[lindex $key 0] eq $kind} { lappend order $key }
  }
}

set stream [open $table w]
puts $stream [join [concat {kind group pins earliest mean latest cell gate_cell wire port stages sink_slew nets length_um res_ohm cap_ff} \
  $routing_layers $cut_layers] \t]
puts [format "corner %s, %s parasitics, %d clock pins, %d clock nets" $corner \
  [expr {$estimate ? "estimated" : "extracted"}] [llength $sinks] [dict size $clock_nets]]
puts [format "%-56s %6s %8s %8s %8s %7s %7s %6s %6s %9s" group pins earliest mean latest cell wire stages slew length]
foreach key $order {
  set group [dict get $groups $key]
  set pins [dict get $group pins]
  set length 0.0
  set res 0.0
  set cap 0.0
  set layers {}
  foreach net [dict keys [dict get $group nets]] {
    lassign [dict get $net_data $net] net_length net_res net_cap routing
    set length [expr {$length + $net_length}]
    set res [expr {$res + $net_res}]
    set cap [expr {$cap + $net_cap}]
    dict for {layer amount} $routing {
      dict set layers $layer [expr {([dict exists $layers $layer] ? [dict get $layers $layer] : 0) + $amount}]
    }
  }
  set means {}
  foreach field {sum cell gates wire port stages slew} { dict set means $field [expr {double([dict get $group $field]) / $pins}] }

  set row [list {*}$key $pins [format %.2f [dict get $group low]] [format %.2f [dict get $means sum]] \
    [format %.2f [dict get $group high]]]
  foreach field {cell gates wire port stages slew} { lappend row [format %.2f [dict get $means $field]] }
  lappend row [dict size [dict get $group nets]] [format %.1f $length] [format %.1f $res] [format %.2f $cap]
  foreach layer $routing_layers {
    lappend row [expr {$estimate ? "-" : [format %.1f [dict get $layers $layer]]}]
  }
  foreach layer $cut_layers {
    lappend row [expr {$estimate ? "-" : [dict get $layers $layer]}]
  }
  puts $stream [join $row \t]
  puts [format "%-56s %6d %8.1f %8.1f %8.1f %7.1f %7.1f %6.2f %6.1f %9.0f" [lindex $key 1] $pins [dict get $group low] \
    [dict get $means sum] [dict get $group high] [dict get $means cell] [dict get $means wire] [dict get $means stages] \
    [dict get $means slew] $length]
}
close $stream
puts "clock branches: done at $corner"
