# HOLD ECO ON THE ROUTED DESIGN
# Routed wires differ from the global routes by up to 10 ps of hold at the
# memories' inputs, so the port and memory margins of the tree stage are taken
# again on extracted parasitics, with a margin for every other path too. New buffers are legalized around the placed
# cells, and only the nets that they cut are routed again. A buffer in front of
# one memory pin unloads the driver of the other bank's pin, which then gets
# faster, so the round repeats until no path is left under the margin.
source $::env(FLOW_ROOT)/flow/hold_margin.tcl
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set def $::env(RESULTS_DIR)/5_2_route_eco.def
set log_dir $::env(LOG_DIR)

for {set round 1} {$round <= 4} {incr round} {
  # EXTRACT
  # The place-and-route tool's own extractor read hold at FF up to 8.2 ps better
  # than sign-off's on run 023's layout, more than the margins, so the routed
  # layout goes out as DEF and the open extractor that sign-off runs writes its
  # parasitics, with the same rules and cut resistances.
  write_def $def
  exec env LAYOUT_DEF=$def SPEF_OUT=$spef \
    openroad -exit -no_init $::env(FLOW_ROOT)/flow/extract_rc.tcl >& $log_dir/5_2_route_eco_extract_$round.log
  # Read for each corner, or the fast corner keeps the global route estimate.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  # PAD
  set status {}
  foreach inst [$block getInsts] { dict set status [$inst getName] [$inst getPlacementStatus] }
  set ::hold_margin_nets {}
  global_route -start_incremental
  pad_port_and_memory_hold
  pad_register_hold
  if {![llength $::hold_margin_nets]} {
    global_route -end_incremental
    puts "route eco: round $round found no path under the margin"
    break
  }

  # LEGALIZE THE NEW BUFFERS ONLY
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} { $inst setPlacementStatus [dict get $status [$inst getName]] }
  }

  # ROUTE THE CUT NETS
  set nets 0
  foreach name [lsort -unique $::hold_margin_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr nets
  }
  puts "route eco: round $round routes $nets nets again"
  global_route -end_incremental
  detailed_route {*}$::all_args
}
file delete $spef $def
