# SLICE REGISTERS
# Placement left every slice register on its site. They stay there from now on,
# so the legalization after hold repair moves the buffers around them instead.
set block [ord::get_db_block]
set sites [open $::env(RESULTS_DIR)/bitslice_sites.tsv]
gets $sites
set held 0
while {[gets $sites line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 1]]
  if {$inst eq "NULL"} { error "cts: slice register [lindex [split $line \t] 1] not found" }
  $inst setPlacementStatus FIRM
  incr held
}
close $sites
puts "cts: $held slice registers held on their sites"

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net now and rejoin the
# register tree's nearest leaf once it stands.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::memory_clock_pins] memory clock pins held back from the tree"
