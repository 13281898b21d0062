# Run: LAYOUT_DEF=... SPEF=<FF spef> CTS_DEF=... HOLD_OUT=<dir> openroad -exit scripts/hold_buffers.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram_256x128 fakeram7_256x256}
set out $::env(HOLD_OUT)
file mkdir $out

# LIBRARIES, LAYOUT AND FAST CORNER PARASITICS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory $memories { read_lef $platform/lef/$memory.lef }
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_FF_nldm_2*.lib*]] { read_liberty $file }
foreach memory $memories { read_liberty $platform/lib/NLDM/$memory.lib }
read_def $::env(LAYOUT_DEF)

# The SPEF names its own hierarchy divider, and instance names hold dots.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# Port budgets count from a reference register picked on the clock arrivals
# at the time the SDC is read, so the parasitics come first.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# HOLD BUFFERS OF THE TREE STAGE
set tree_stage {}
set inside 0
set file [open $::env(CTS_DEF)]
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {$inside && [regexp {^\s*-\s+((?:port_|memory_|register_)?hold\d+)\s} $line -> name]} {
    dict set tree_stage $name 1
  }
}
close $file
if {![dict size $tree_stage]} { error "no hold buffers in $::env(CTS_DEF)" }

proc is_hold_buffer {inst} {
  regexp {^((port|memory|register)_)?hold\d+$} [$inst getName]
}

proc stage_of {name} {
  set early [dict exists $::tree_stage $name]
  if {[regexp {^(port|memory|register)_} $name]} {
    return [expr {$early ? "margin, tree stage" : "margin, route ECO"}]
  }
  return [expr {$early ? "tree repair" : "global route repair"}]
}

# BRANCH OF A CLOCK NET
# Nearest clock gate above the net, or the free branch of its clock.
proc branch_of {net} {
  global branch_cache
  set name [$net getName]
  if {[info exists branch_cache($name)]} { return $branch_cache($name) }
  set branch free
  foreach bterm [$net getBTerms] { set branch "free [$bterm getName]" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [string map {\\ {}} [$inst getName]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
          set branch [branch_of [$input getNet]]
        }
      }
    }
  }
  set branch_cache($name) $branch
  return $branch
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in {CLK clk} || [[$iterm getNet] getSigType] eq "CLOCK"} { return $iterm }
  }
  error "no clock pin on [$inst getName]"
}

# The database keeps the DEF escapes in front of brackets, the timer's names
# do not, and its patterns need them again.
proc sta_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Brackets in an instance name are literal, in a pin or port name a bus index.
proc pin_pattern {name} {
  set at [string last / $name]
  return "[escaped [string range $name 0 $at-1]]/[string range $name $at+1 end]"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

# CHAIN ENDS
# Backward to the first driver that is no hold buffer, forward to every load
# that is none.
proc real_driver {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [string map {\\ {}} [$bterm getName]]] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {![is_hold_buffer $inst]} { return [list cell [sta_name $driver]] }
    set net [[$inst findITerm A] getNet]
  }
}

proc real_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [string map {\\ {}} [$bterm getName]]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      lappend loads {*}[real_loads [[$inst findITerm Y] getNet]]
      continue
    }
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend loads [list memory [sta_name $iterm]]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
      lappend loads [list scan [sta_name $iterm]]
    } elseif {[string match SDFH* [$master getName]] && $pin eq "D"} {
      lappend loads [list register [sta_name $iterm]]
    } else {
      lappend loads [list logic [sta_name $iterm]]
    }
  }
  return $loads
}

# WORST HOLD PATH OF AN ENDPOINT
# Launch is the early arrival at the launching clock pin (the reference
# register of an input port budget, whose minimum delay is zero), capture the
# late arrival that the check uses.
proc endpoint_facts {pin} {
  global endpoint_cache block
  if {[info exists endpoint_cache($pin)]} { return $endpoint_cache($pin) }
  set paths [find_timing_paths -to [get_pins_or_ports $pin] -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    set endpoint_cache($pin) {}
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set start_name [get_full_name $start]
  set launch_branch port
  if {[$start is_top_level_port]} {
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    set launch_kind port
  } else {
    set inst [find_inst [get_full_name [$start instance]]]
    set clock [clock_iterm $inst]
    set launch [get_property [get_pins [pin_pattern [sta_name $clock]]] arrival_min_rise]
    set launch_branch [lindex [branch_of [$clock getNet]] 0]
    set launch_kind [expr {[[$inst getMaster] isBlock] ? "memory" : "register"}]
  }
  set capture_branch port
  if {![string match */* $pin]} {
    set capture_kind port
  } else {
    set inst [find_inst [file dirname $pin]]
    set capture_branch [lindex [branch_of [[clock_iterm $inst] getNet]] 0]
    set capture_kind [expr {[[$inst getMaster] isBlock] ? "memory" : "register"}]
  }
  set facts [dict create slack $slack start $start_name launch_kind $launch_kind \
    launch_branch $launch_branch capture_kind $capture_kind capture_branch $capture_branch \
    skew [expr {$capture - $launch}]]
  set endpoint_cache($pin) $facts
  return $facts
}

proc get_pins_or_ports {name} {
  if {[string match */* $name]} { return [get_pins [pin_pattern $name]] }
  return [get_ports $name]
}

# Loads inside logic stand for the endpoint of their worst hold path.
proc endpoint_of_logic {pin} {
  global logic_cache
  if {[info exists logic_cache($pin)]} { return $logic_cache($pin) }
  set paths [find_timing_paths -through [get_pins [pin_pattern $pin]] -path_delay min -group_path_count 1]
  set end ""
  if {[llength $paths]} { set end [get_full_name [get_property [lindex $paths 0] endpoint]] }
  set logic_cache($pin) $end
  return $end
}

proc endpoint_kind {pin} {
  global block
  if {![string match */* $pin]} { return "output port" }
  set inst [find_inst [file dirname $pin]]
  if {[[$inst getMaster] isBlock]} { return "memory input" }
  if {[file tail $pin] eq "SI"} { return "scan link" }
  if {[file tail $pin] eq "D"} { return register }
  return other
}

# KIND OF EACH BUFFER
set kinds {"input port" "memory input" "scan link" "output port" "register, one branch" "register, across branches" other}
set stages {"tree repair" "global route repair" "margin, tree stage" "margin, route ECO"}
set rows [open $out/hold_buffers.tsv w]
puts $rows [join {buffer stage kind driver endpoint launch_branch capture_branch skew_ps slack_ps note} \t]
set count {}
set kind_endpoints {}
set buffers 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr buffers
  set name [$inst getName]
  set stage [stage_of $name]
  lassign [real_driver [[$inst findITerm A] getNet]] driver_kind driver
  set endpoints {}
  set note ""
  foreach load [real_loads [[$inst findITerm Y] getNet]] {
    lassign $load load_kind pin
    if {$load_kind eq "logic"} {
      set end [endpoint_of_logic $pin]
      if {$end eq ""} { set note "untimed [file tail $pin] of [[[find_inst [file dirname $pin]] getMaster] getName]"; continue }
      set note "through logic"
      lappend endpoints $end
    } else {
      lappend endpoints $pin
    }
  }
  set endpoints [lsort -unique $endpoints]

  # Rank the endpoints so that one buffer gets one kind.
  set best ""
  set best_rank 99
  foreach end $endpoints {
    set facts [endpoint_facts $end]
    if {![dict size $facts]} continue
    set kind [endpoint_kind $end]
    if {$driver_kind eq "port"} {
      set kind "input port"
    } elseif {[dict get $facts launch_kind] eq "port"} {
      set kind "input port"
      set note "port through logic"
    } elseif {$kind eq "register"} {
      if {[dict get $facts launch_kind] ne "register"} {
        set kind other
        set note "launched by [dict get $facts launch_kind]"
      } elseif {[dict get $facts launch_branch] eq [dict get $facts capture_branch]} {
        set kind "register, one branch"
      } else {
        set kind "register, across branches"
      }
    }
    set rank [lsearch -exact $kinds $kind]
    if {$rank < $best_rank || ($rank == $best_rank && [dict get $facts slack] < [dict get $best slack])} {
      set best_rank $rank
      set best [dict merge $facts [dict create end $end kind $kind]]
    }
  }
  if {$best eq ""} {
    set kind other
    if {$driver_kind eq "port"} { set kind "input port" }
    if {$note eq ""} { set note "no timed endpoint" }
    set best [dict create end "" kind $kind launch_branch "" capture_branch "" skew "" slack ""]
  }
  set kind [dict get $best kind]
  dict incr count [list $kind $stage]
  dict incr count [list $kind all]
  if {[dict get $best end] ne ""} { dict set kind_endpoints $kind [dict get $best end] 1 }
  set skew [dict get $best skew]
  set slack [dict get $best slack]
  puts $rows [join [list $name $stage $kind $driver [dict get $best end] \
    [dict get $best launch_branch] [dict get $best capture_branch] \
    [expr {$skew eq "" ? "" : [format %.2f $skew]}] [expr {$slack eq "" ? "" : [format %.2f $slack]}] $note] \t]
}
close $rows
if {!$buffers} { error "no hold buffers in $::env(LAYOUT_DEF)" }

# SUMMARY BY KIND
proc stats {values} {
  if {![llength $values]} { return [list 0 - - -] }
  set sorted [lsort -real $values]
  set n [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $n}]
  set middle [expr {$n / 2}]
  set median [expr {$n % 2 ? [lindex $sorted $middle] : ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
  return [list $n [format %.1f $mean] [format %.1f $median] [format %.1f [lindex $sorted end]]]
}

# Skew again without the SDC derates, which part each clock path by 5% and
# are only partly given back by the common path credit.
set derated_skew {}
foreach kind $kinds {
  if {![dict exists $kind_endpoints $kind]} continue
  foreach end [dict keys [dict get $kind_endpoints $kind]] { dict set derated_skew $end [dict get [endpoint_facts $end] skew] }
}
unset_timing_derate
array unset endpoint_cache
set plain_skew {}
dict for {end skew} $derated_skew { dict set plain_skew $end [dict get [endpoint_facts $end] skew] }

set report [open $out/hold_buffers.txt w]
puts $report "hold buffers: $buffers in $::env(LAYOUT_DEF)"
puts $report "skew: capture minus launch clock arrival on each endpoint's worst hold path, FF, $::env(SPEF)"
puts $report ""
puts $report "pad T and pad R: margin pads of the tree stage and of the route ECO; skew derated, then plain"
puts $report [format "%-26s %6s %6s %6s %6s %6s  %9s  %6s %6s %6s  %6s %6s %6s" kind tree route "pad T" "pad R" all endpoints mean median max mean median max]
set totals {}
foreach kind $kinds {
  set line [format "%-26s" $kind]
  foreach stage [concat $stages all] {
    set n [expr {[dict exists $count [list $kind $stage]] ? [dict get $count [list $kind $stage]] : 0}]
    dict incr totals $stage $n
    append line [format " %6d" $n]
  }
  set skews {}
  set plain {}
  set ends [expr {[dict exists $kind_endpoints $kind] ? [dict keys [dict get $kind_endpoints $kind]] : {}}]
  foreach end $ends {
    lappend skews [dict get $derated_skew $end]
    lappend plain [dict get $plain_skew $end]
  }
  lassign [stats $skews] n mean median max
  lassign [stats $plain] - plain_mean plain_median plain_max
  puts $report "$line  [format %9d $n]  [format "%6s %6s %6s  %6s %6s %6s" $mean $median $max $plain_mean $plain_median $plain_max]"
}
set line [format "%-26s" total]
foreach stage [concat $stages all] { append line [format " %6d" [dict get $totals $stage]] }
puts $report $line

# BRANCH PAIRS
foreach kind {"register, across branches" "scan link"} {
  set pairs {}
  set file [open $out/hold_buffers.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 2] ne $kind || [lindex $fields 7] eq ""} continue
    set key [list [lindex $fields 5] [lindex $fields 6]]
    dict lappend pairs $key [lindex $fields 7]
  }
  close $file
  set ranked [lsort -integer -decreasing -index 1 [lmap {key skews} $pairs { list $key [llength $skews] [lindex [stats $skews] 1] }]]
  puts $report ""
  puts $report "$kind: top branch pairs by buffer count ([dict size $pairs] pairs)"
  puts $report [format "%-50s %-50s %7s %9s" launch capture buffers "mean skew"]
  foreach entry [lrange $ranked 0 14] {
    lassign $entry key buffers mean
    puts $report [format "%-50s %-50s %7d %9s" {*}$key $buffers $mean]
  }
}
close $report
puts "hold buffers: done"
