Eight-lane derivative: accumulator slot swap
============================================

The third attempt at the derivative's overflow, on top of run 034's strip and read bus
rows. The layout was built at 7 threads through global route and judged there. A change
counts only beyond the scatter of about 30 tracks, so the bar was 109 tracks. The attempt
gave 114, and its placed WNS was worse than run 034's, so it was not routed, and run
034's placement stays.

Cause
-----

We rebuilt run 034's placement first and got its figures again: 139 tracks on 138 gcell
edges, placed WNS -48.1 ps. In its congestion report, 34 of the lanes' 55 tracks lie in
a single gcell column in each lane, 11.5 to 12.1 um into the lane's column (x 105.45 to
106.02 um in lane 4, 147.06 to 147.63 um in lane 6). They are horizontal edges (M2, M4,
M6, since the report names no layer), and 49 of the 55 lie between y 40 and 80 um.

That column is slot 7 of the bit slices. The fold puts the accumulator's 128-bit prefetch
register there with the align-and-sum's 132-bit aligned register, so the slot holds 260
registers in 348 rows. The next fullest slot holds 163 (``acc_q`` with ``sum_q``), and the
other folded slots hold 56 to 74. The scan flop is 1.674 um wide, wider than the 1.62 um
slot pitch, and its SE pin is a 1 um bar on M2. A column this full is therefore likely to
leave few M2 tracks for the align-and-sum and accumulator nets that cross it.

Change
------

``flow/lanes8/bitslice.tcl`` runs the shared slice placement and then swaps the slots of
``u_accumulate.prefetch_q`` and ``u_accumulate.round_q`` in every lane. Each moved bit
gets the nearest free row to its usual row, and the sites file is written again.
After the swap, no slot holds more than 163 registers (158 on slot 7, 162 on slot 9).
``flow/lanes8/config.mk`` named the new script as the hook before global placement
(``PRE_GLOBAL_PLACE_TCL``). The script is not kept in the flow and is listed at the end
of this record, so that the run can be built again.

.. code-block:: text

   bitslice: u_accumulate.prefetch_q and u_accumulate.round_q trade slots, 1232 registers moved
   [INFO GRT-9038] Overflow: 114 tracks on 112 gcell edges, 0 edges short of tracks.

A second build from the same files gave the same placed DEF and 114 tracks again. Because
114 lies near the bar of 109, we rebuilt once with the read bus rows ending 0.12 um
lower (41.04 um), the same shift that moved run 034 from 139 to 172 tracks. That build
gave 124 tracks on 124 edges.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Run 034
     - Swap
     - Run 034, rows to 41.04 um
     - Swap, rows to 41.04 um
   * - global-route overflow, tracks (edges in the report)
     - 139 (125)
     - 114 (110)
     - 172 (154)
     - 124 (123)
   * - on lane nets
     - 55
     - 25
     - 89
     - 36
   * - on top-level nets
     - 28
     - 31
     - 24
     - 44
   * - on the merge unit's nets
     - 30
     - 40
     - 43
     - 28
   * - on the statistics unit's nets
     - 25
     - 18
     - 16
     - 15
   * - lane tracks on slot 7's column
     - 34
     - 0
     -
     - 2
   * - placed WNS at SS (flow's figure)
     - -48.1 ps
     - -71.5 ps
     - -1.1 ps
     - -5.7 ps
   * - placed TNS at SS (flow's figure)
     - -392.3 ps
     - -679.4 ps
     -
     - -8.6 ps
   * - WNS at global route
     - +43.4 ps
     - +35.5 ps
     -
     - +40.9 ps

With both placements the swap cuts the lanes' own overflow (55 to 25, and 89 to 36), and
slot 7's column is clear. The total, though, stays above 109 in both builds. The merge
unit's and the top level's shares move by 10 to 20 tracks between the two, as they did in
run 034. The placed WNS of -71.5 ps lies on the merge unit's log2 pipeline (``vector_pipe``
7 to 8), as run 034's did (1 to 2), and not on a lane path. With the rows shifted, the
worst placed path is lane 7's ``prefetch_q[119]`` to ``small_q[0]`` at -5.7 ps.

Not checked
-----------

The swap was not routed. Its DRC, clock tree, SLVT share and final DEF were not measured.
The bit-slice share was checked on the placed DEF only (100% in every lane against the
rewritten sites file). The same sites file fails on run 034's placement (85.6% a lane),
so the check does see the moved registers. The M2 mechanism above was inferred from the
cell's LEF and from where the overflow lies. The router's per-layer use over slot 7 was
not read.

Hook
----

``flow/lanes8/bitslice.tcl`` as it was run:

.. code-block:: tcl

   source $::env(FLOW_ROOT)/flow/bitslice.tcl

   # ACCUMULATOR FOLD
   # The fold puts the accumulator's 128-bit prefetch register on the slot of the
   # 132-bit aligned sum, so that column holds 260 registers in 348 rows, and
   # global routing overflowed along it in every lane. The prefetch register
   # trades slots with the 26-bit round register, which leaves no slot above 163
   # registers and puts the prefetch words one slot nearer the word select.
   set traded {u_accumulate.prefetch_q u_accumulate.round_q}
   set moved 0
   dict for {lane entries} $bits {
     set taken {}
     set slot_x {}
     set widths {}
     foreach entry $entries {
       lassign $entry vector bit inst
       set x [lindex [$inst getLocation] 0]
       set row [expr {round(([ord::dbu_to_microns [lindex [$inst getLocation] 1]] - $core_y) / $row_h)}]
       dict set slot_x $vector $x
       dict set widths $vector [expr {max([dict exists $widths $vector] ? [dict get $widths $vector] : 0, $bit + 1)}]
       if {[lsearch -exact $traded $vector] < 0} {
         dict set taken $x,$row 1
       }
     }
     lassign $traded first second
     set target [dict create $first [dict get $slot_x $second] $second [dict get $slot_x $first]]

     foreach entry [lsort -integer -index 1 $entries] {
       lassign $entry vector bit inst
       if {![dict exists $target $vector]} continue
       set x [dict get $target $vector]
       set row [expr {int(($bit + 0.5) * $rows / [dict get $widths $vector])}]
       for {set step 0} {$step < $rows} {incr step} {
         set try [expr {$row + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
         if {$try >= 0 && $try < $rows && ![dict exists $taken $x,$try]} break
       }
       dict set taken $x,$try 1
       $inst setPlacementStatus PLACED
       $inst setOrient [dict get $orient_of_row $try]
       $inst setLocation $x [ord::microns_to_dbu [expr {$core_y + $try * $row_h}]]
       $inst setPlacementStatus FIRM
       incr moved
     }
   }

   # The sites file is written again from the registers' final sites.
   set sites [open $::env(RESULTS_DIR)/bitslice_sites.tsv w]
   puts $sites "lane\tinstance\tx_um\ty_um"
   dict for {lane entries} $bits {
     foreach entry $entries {
       set inst [lindex $entry 2]
       lassign [$inst getLocation] x y
       puts $sites [format "%s\t%s\t%.3f\t%.3f" $lane [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
     }
   }
   close $sites
   puts "bitslice: [join $traded { and }] trade slots, $moved registers moved"
