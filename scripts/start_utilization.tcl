# Holds the frozen core outline (CORE_AREA in flow/config.mk, or in the file that FLOW_CONFIG names) to the starting
# utilization target: the synthesized netlist's standard cells and macros, before
# scan flops replace the plain ones, over the core, 63% with 1.5% either way.
# Run: NETLIST=build/flow/synth.v openroad -exit scripts/start_utilization.tcl
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef
foreach memory {fakeram_256x64 fakeram_256x128 fakeram7_256x256} { read_lef $platform/$memory.lef }
read_verilog $::env(NETLIST)
link_design xent_shard

set core {}
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set config [open $config_file]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+CORE_AREA\s*=\s*(.*)$} $line -> value]} { set core [string trim $value] }
}
close $config
if {[llength $core] != 4} {
  puts "start        FAIL  no CORE_AREA of four figures in $config_file"
  exit 1
}
lassign $core x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]

set cells 0.0
set macros 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
  incr count
}
if {$count == 0} {
  puts "start        FAIL  the netlist holds no instances"
  exit 1
}
set start [expr {100.0 * ($cells + $macros) / $core_area}]
set ok [expr {abs($start - 63.0) <= 1.5}]
puts [format "start        %s  %d instances, cells %.0f um2 and macros %.0f um2 over the core's %.0f um2: %.1f%% (target 63%%)" \
  [expr {$ok ? "pass" : "FAIL"}] $count $cells $macros $core_area $start]
exit [expr {$ok ? 0 : 1}]
