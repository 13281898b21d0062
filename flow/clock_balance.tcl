# CLOCK BALANCE
# The tree builder balances gated branches on its own wire model, and on
# extracted wires release 1.1's memories and lane registers came up to 63 ps
# after the unit gates' registers. Global routes priced by the extraction rules
# come within a few ps of extraction, so the branches are evened out on them
# here, before any hold repair. Each memory is first fed one level higher up
# the tree; then every clock gate or leaf driver whose sinks all come early gets
# a delay buffer, a round at a time, until every sink lies in a window below the
# latest one.
set ::balance_window_ps 24.0
set ::balance_rounds 6
set ::balance_lead_ps 8.0
set ::balance_delay_ps 24.0
# A gated branch's delay buffer goes in front of its gate's clock input, or,
# with CLOCK_BALANCE_GATE_DELAY = behind and a gate on the free clock, between
# the gate and its branch, where it stops with the branch whenever the gate is
# closed. Below another gate it stops with that gate anyway.
set ::balance_gate_delay [expr {[info exists ::env(CLOCK_BALANCE_GATE_DELAY)] ? $::env(CLOCK_BALANCE_GATE_DELAY) : "front"}]
if {$::balance_gate_delay ni {front behind}} {
  error "clock balance: CLOCK_BALANCE_GATE_DELAY is $::balance_gate_delay, not front or behind"
}

proc balance_is_sink {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return [expr {$pin eq "clk"}] }
  expr {[regexp {^(SDFH|DFF)} [$master getName]] && $pin eq "CLK"}
}

# The clock network of one clock: each buffer or gate with its parent, depth,
# input pin and sinks, from the clock port down.
proc balance_walk {clock} {
  global balance_parent balance_depth balance_input balance_sinks balance_nodes
  array unset balance_parent
  array unset balance_depth
  array unset balance_input
  array unset balance_sinks
  set balance_nodes {}
  set block [ord::get_db_block]
  set pending [list [list [[$block findBTerm $clock] getNet] "" 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[balance_is_sink $iterm]} {
        lappend balance_sinks($parent) "$name/[[$iterm getMTerm] getName]"
        continue
      }
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      set balance_parent($name) $parent
      set balance_depth($name) $depth
      set balance_input($name) [[$iterm getMTerm] getName]
      set balance_sinks($name) {}
      lappend balance_nodes $name
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $name [expr {$depth + 1}]]
        }
      }
    }
  }
}

proc balance_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq "" || $arrival > 1e10} { error "clock balance: $pin is not clocked" }
  return $arrival
}

# Earliest and latest arrival of all sinks below each node.
proc balance_spans {} {
  global balance_parent balance_sinks balance_nodes balance_low balance_high balance_arrivals
  array unset balance_low
  array unset balance_high
  set balance_arrivals {}
  foreach node [lreverse $balance_nodes] {
    foreach pin $balance_sinks($node) {
      set arrival [balance_arrival $pin]
      dict set balance_arrivals $pin $arrival
      set chain $node
      while {$chain ne ""} {
        if {![info exists balance_low($chain)] || $arrival < $balance_low($chain)} { set balance_low($chain) $arrival }
        if {![info exists balance_high($chain)] || $arrival > $balance_high($chain)} { set balance_high($chain) $arrival }
        set chain $balance_parent($chain)
      }
    }
  }
}

# A clock gate on the free clock: no gate above it in the tree.
proc balance_free_gate {node} {
  global balance_parent
  set block [ord::get_db_block]
  if {![string match ICG* [[[$block findInst $node] getMaster] getName]]} { return 0 }
  set ancestor $balance_parent($node)
  while {$ancestor ne ""} {
    if {[string match ICG* [[[$block findInst $ancestor] getMaster] getName]]} { return 0 }
    set ancestor $balance_parent($ancestor)
  }
  return 1
}

proc balance_new_clock_net {inst pin} {
  set net [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
  $net setSigType CLOCK
}

proc clock_balance {clock} {
  global balance_parent balance_depth balance_input balance_sinks balance_nodes balance_low balance_high balance_arrivals
  set block [ord::get_db_block]

  global_route -allow_congestion
  estimate_parasitics -global_routing

  # EARLY MEMORIES
  # A memory's inputs need about 50 ps of hold at every corner, so it should
  # take its clock at the window's early edge. Unless it already leads the
  # registers' median by a few ps, it is fed from the net above its leaf, and the delay
  # rounds then bring it up to the window.
  balance_walk $clock
  balance_spans
  set registers [lsort -real [lmap {pin arrival} $balance_arrivals { if {[string match */CLK $pin]} { set arrival } else continue }]]
  set median [lindex $registers [expr {[llength $registers] / 2}]]
  global_route -start_incremental
  foreach node $balance_nodes {
    if {![string match *_clock_buffer $node] || $balance_low($node) <= $median - $::balance_window_ps / 6} continue
    set leaf $balance_parent($node)
    if {$leaf eq "" || $balance_parent($leaf) eq ""} continue
    set input [[$block findInst $node] findITerm A]
    set upper [[[$block findInst $leaf] findITerm $balance_input($leaf)] getNet]
    $input disconnect
    $input connect $upper
    puts [format "clock balance: %s at %.1f ps, fed from %s" $node $balance_low($node) [$upper getName]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # DELAY ROUNDS
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    balance_walk $clock
    balance_spans
    set all [dict values $balance_arrivals]
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set floor [expr {$latest - $::balance_window_ps}]
    puts [format "clock balance: round %d, %s from %.1f to %.1f ps (%.1f)" $round $clock $earliest $latest [expr {$latest - $earliest}]]
    if {[info exists before]} {
      set shifts {}
      dict for {node low} $before { if {[info exists balance_low($node)]} { lappend shifts [expr {$balance_low($node) - $low}] } }
      if {[llength $shifts]} {
        set mean [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
        puts [format "clock balance: a delay buffer moved its sinks by %.1f ps (from %.1f to %.1f)" $mean [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
      }
    }
    set bins {}
    foreach arrival $all { dict incr bins [expr {int($arrival / 5) * 5}] }
    puts "clock balance: sinks by 5 ps: [lsort -integer -stride 2 -index 0 $bins]"
    set chosen {}
    foreach node [lsort -command {apply {{a b} { expr {$::balance_depth($a) - $::balance_depth($b)} }}} $balance_nodes] {
      if {![info exists balance_low($node)]} continue
      set ancestor $balance_parent($node)
      set taken 0
      while {$ancestor ne ""} {
        if {$ancestor in $chosen} { set taken 1; break }
        set ancestor $balance_parent($ancestor)
      }
      if {$taken} continue
      # A node is delayed when its earliest sink is early enough and its latest
      # can take the most that one buffer adds.
      set want [expr {$floor - $balance_low($node)}]
      set room [expr {$latest - $balance_high($node)}]
      if {$want < $::balance_lead_ps || $room < $::balance_delay_ps} continue
      set inst [$block findInst $node]
      if {![string match ICG* [[$inst getMaster] getName]] && ![llength $balance_sinks($node)]} continue
      lappend chosen $node
    }
    if {![llength $chosen]} break
    set before {}
    foreach node $chosen { dict set before $node $balance_low($node) }
    global_route -start_incremental
    foreach node $chosen {
      set inst [$block findInst $node]
      lassign [$inst getLocation] x y
      if {$::balance_gate_delay eq "behind" && [balance_free_gate $node]} {
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins $node/GCLK]] -filter "direction == input"]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay -net_name clock_delay
        # The gate's net now feeds the delay buffer alone, and the buffer the branch.
        set gate_net [[$inst findITerm GCLK] getNet]
        $gate_net setSigType CLOCK
        set fed [lmap iterm [$gate_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $fed] != 1} { error "clock balance: $node feeds [llength $fed] pins after its delay buffer went in" }
        [[[[lindex $fed 0] getInst] findITerm Y] getNet] setSigType CLOCK
      } else {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $node/$balance_input($node)] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_delay -net_name clock_delay
        balance_new_clock_net $node $balance_input($node)
      }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "clock balance: round $round, [llength $chosen] delay buffers"
  }
}
