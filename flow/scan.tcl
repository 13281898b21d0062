# SCAN FLOPS
# Mux-D scan twin of each plain flop, always LVT: the floorplan's first repair
# may already have swapped some flops to SLVT. SDFH has only QN, so every chain
# inverts at each stage, which the shift test accounts for.
set ::scan_chain_count 20
set ::scan_ring_chain 19
set ::scan_chain_limit 1000

proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_S?L$} $plain -> drive]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
}

# CLOCK DOMAINS
# Walk each clock from its port through buffers, inverters and clock gates, and
# name the domain of every scan flop behind it.
proc scan_domain_of_flops {} {
  set block [ord::get_db_block]
  set domains {}
  foreach clock {clk ring_clk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          dict set domains [$inst getName] $clock
        } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# STITCHING
# Chains are split by clock domain: chain 19 is the ring domain, 0 to 18 share
# the core flops. Each chain is ordered by location in a serpentine over
# horizontal bands, so that its links stay short. A synchronizer's first stage
# never ends a chain: it would feed a scan output straight from a metastable flop.
proc scan_first_stage {name} {
  regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} [string map {\\ {}} $name]
}

proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Every scan port gets a buffer of its own beside the port, which sign-off
# asks for at each port that switches; the repairs buffer only some of them.
proc port_buffer {port input output} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${name}_port_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [ord::microns_to_dbu 1.0])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [ord::microns_to_dbu 1.0])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $in $port_net $previous
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tie [$out getNet]
  if {$tie ne "NULL"} {
    foreach iterm [$tie getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    }
    $out disconnect
    if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} { odb::dbNet_destroy $tie }
  }
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $out connect $port_net
  port_buffer $out $previous $port_net
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains [scan_domain_of_flops]
  set core {}
  set ring {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![dict exists $domains $name]} {
      utl::error FLW 901 "scan flop $name is on no clock of the design"
    }
    if {[dict get $domains $name] eq "ring_clk"} { lappend ring $inst } else { lappend core $inst }
  }
  set core_chains [expr {$::scan_chain_count - 1}]
  set per_chain [expr {([llength $core] + $core_chains - 1) / $core_chains}]
  if {$per_chain > $::scan_chain_limit || [llength $ring] > $::scan_chain_limit} {
    utl::warn FLW 902 "scan chains of $per_chain core flops exceed $::scan_chain_limit"
  }

  # Bands a little taller than a chain's share of the core keep each chain compact.
  set height [expr {[[$block getCoreArea] dy]}]
  set band [expr {max(1, int($height / 24))}]
  set ordered [scan_order $core $band]
  for {set index 0} {$index < $core_chains} {incr index} {
    set chain [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    if {[scan_first_stage [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }
    stitch_chain $index $chain
    puts "scan: chain $index, [llength $chain] flops of clk"
  }
  set chain [scan_order $ring $band]
  if {[scan_first_stage [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  stitch_chain $::scan_ring_chain $chain
  puts "scan: chain $::scan_ring_chain, [llength $chain] flops of ring_clk"
}

# REORDER BY CLOCK LEAF
# Once the tree stands, each chain keeps its flops but takes them leaf by leaf,
# so that nearly every link joins two flops on one leaf net. A link between
# leaves sees their whole skew with the timing derates on top, and such short
# paths took most of the hold buffers of the first gated layouts.
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set port_load [lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0]
  set net [[[$port_load getInst] findITerm Y] getNet]
  set flops {}
  while {1} {
    set next ""
    set pending [list $net]
    while {[llength $pending] && $next eq ""} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} { set next $inst; break }
        if {[string match BUF* $master] && ![string match *_port_buffer [$inst getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set band [expr {max(1, int([[$block getCoreArea] dy] / 24))}]
  set before 0
  set after 0
  set removed 0
  for {set index 0} {$index < $::scan_chain_count} {incr index} {
    set flops [scan_chain_flops $index]
    set leaves {}
    set previous ""
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} { incr before }
      set previous $leaf
      dict lappend leaves $leaf $inst
    }

    # Leaves in the chain's serpentine order of their first flop, flops by location within.
    set ordered {}
    dict for {leaf insts} $leaves { lappend ordered {*}[scan_order $insts $band] }
    if {[scan_first_stage [[lindex $ordered end] getName]]} {
      set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
    }

    # Rewire SI pins, and the scan output's buffer, to the new order.
    set port_load [lindex [[[$block findBTerm "scan_in\[$index\]"] getNet] getITerms] 0]
    set source [[[$port_load getInst] findITerm Y] getNet]
    set old_nets {}
    set previous ""
    foreach inst $ordered {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $source
      set source [[$inst findITerm QN] getNet]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous ne "" && $leaf ne $previous} { incr after }
      set previous $leaf
    }
    set out_buffer [$block findInst [string map {[ _ ] {}} "scan_out\[$index\]_port_buffer"]]
    set out_input [$out_buffer findITerm A]
    lappend old_nets [$out_input getNet]
    $out_input disconnect
    $out_input connect $source

    # Buffers that carried only the old links now drive nothing.
    foreach net $old_nets {
      while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || [string match *_port_buffer [$driver getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
    }
  }
  puts "scan: links between clock leaves $before before reordering, $after after; $removed link buffers removed"
}
