Eight-lane derivative: floorplan and placement trials
=====================================================

The derivative was placed and routed globally four times at 1.05 GHz, with scan flops,
clock gates, 5% OCV and the setup uncertainty in every run, to judge its floorplan
before the first full pass. Each trial's cells were drawn by unit from its placed DEF,
and its congestion report was read by unit with ``scripts/overflow_edges.py``. The
trials ran at 8 threads (A to C) and 4 threads (D), so only run 031's figures, at the
derivative's own 7 threads, are recorded.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Trial
     - placed WNS
     - WNS after the tree
     - overflow (tracks, edges)
     - merge unit's overflow
   * - A: 5-lane scripts unchanged, first outline (671 rows)
     - -57.8 ps
     - +33.4 ps
     - 378, 359
     - 105
   * - B: A, link pins east of the band, merge unit held in a region east of the band
     -
     -
     - 4,440, 3,738
     - 10
   * - C: B on the corrected outline (675 rows), region only above the logit buffer
     - -307.4 ps
     -
     - 1,679, 1,611
     - 64
   * - D: link pins east of the band, no region, corrected outline
     - -51.2 ps
     - +48.4 ps
     - 357, 351
     - 9

The WNS after the tree is the flow's own figure after its repair, which aims at 30 ps of
margin. Trials B and C were stopped at global route, and a blank was not read. Trial A's
detailed route ended with no violation.

Trial A, with the 5-lane block's scripts unchanged, put the merge unit's port registers
into the weight stacks' pin channels, under the link pins, which ran along the whole
north edge, and spread a CORDIC unit of the merge unit along the south edge of the lane
band. Of the 378 tracks of overflow, 105 lay on merge unit nets between x 19 and 185 um
and 76 on top-level nets, the rest in the lanes' accumulators and align-and-sum stages.
The link pins were then kept to the north edge east of the last weight bank
(``flow/lanes8/pins.tcl``).

Trials B and C held the merge unit in a region. The placer then kept every other cell
out of it: in B the merge unit filled the whole east side at low density and pushed the
statistics and gradient units into the lane band, and in C the merge unit's CORDIC
stages, packed above the logit buffer, lost 307 ps. Both raised the overflow on
top-level and statistics unit nets, so the region was dropped.

Trial D is the derivative's floorplan. Its placed WNS of -51.2 ps, on a path inside the
merge unit's adder (``s1_subtract`` to ``s2_exp``), is 5.4% of the period, and the repair
after the tree met it. The merge unit's log2 still lies along the south edge of the lane
band (6,627 cells below y = 25 um), with nearly all of its nets inside the merge unit.
The overflow left, 357 tracks, lies on top-level nets (121, horizontal, between x 43 and
201 um, where the lanes' result and start-value buses cross to the logit buffer) and in
the lanes' accumulators (lanes 5 and 6 most). It is open in ``signoff/pending``.

Not done: a place for the merge unit's log2 east of the band that does not push another
unit into it, and a shorter path for the logit buffer's buses, for example the buffer
beside the lane band's east end. Each needs a floorplan change that these trials did not
reach.
