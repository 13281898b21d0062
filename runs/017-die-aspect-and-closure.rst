Die aspect, overflow and VSS drop
=================================

The layout of run 016 signed off with one open row (35 tracks of global route overflow)
and three points that this run takes up: the die was 1.488:1 although its core was
1.5:1, the static drop on VSS was 1.80% against 2%, and hold at FF had only 5.5 ps.
Every change below went into one layout, built with 8 threads from the stage it touched,
and judged at global route and then by sign-off's timing, drop and DRC checks before the
whole run.

Die
---

The die is the block's outline for the chip. The west and east margins grew from 2 to
about 3 um around the frozen core, so the die is 246.74 x 164.49 um, 1.5000:1 and
40,587 um2 (the specification's goal is at most 40,600 um2). The core moved east by
0.972 um, a multiple of 0.108 um, so that sites and the M1 and M3 tracks keep their
alignment, and every region moved with it. The floorplan check now holds the die to
1.5:1 within 0.2%, and failed on the layout of run 016:

.. code-block:: text

   die          FAIL  die 244.728 x 164.493 um, 1.4878:1, 40256 um2
   die          pass  die 246.740 x 164.493 um, 1.5000:1, 40587 um2

Global route overflow
---------------------

The 35 edges of run 016 lay in the lower half of the lane band, 29 of them inside lane
columns, most on the horizontal layers M6 and M4. Their nets were a lane's accumulator,
the logit buffer's read data (each bit from the memory in the south-east corner to four
gates of one lane's accumulator) and write data, and the broadcast bus's rows. The
slice script placed 18 register vectors in 12 slots and wrapped the accumulator's six
onto slots 0 to 5, the west half of the column, next to the ingress registers that the
broadcast bus feeds. The logit buffer's buses therefore crossed the whole lane to reach
its west half, over the rows that the broadcast bus already filled, and the pipeline
ran back west from the align and sum stage. The accumulator's vectors now fold back from
the east end (slots 11 to 6), after the align and sum stage, and the buses end in the
middle of the lane.

This is the third attempt, beside the two that run 015 and run 016 recorded:

.. list-table::
   :header-rows: 1
   :widths: 36 14 10 10 30

   * - Attempt
     - Overflow (tracks)
     - M6
     - M4
     - Where
   * - rail-to-M8 stacks every 2.88 um (run 015, not kept)
     - 122, from 103
     - 93
     -
     - lane band
   * - placement target density 56% (run 016)
     - 35, from 103
     - 16
     - 11
     - 29 in lane columns, 6 beside the merge unit and logit buffer
   * - accumulator folded from the east end, on the 1.5:1 die (this run)
     - 27, from 35
     - 18
     - 2
     - 13 in lane columns (7 horizontal), 14 over and beside the statistics banks

The figures are the first global route's; after hold repair the router reports 22. The
lane band lost most of its edges, and the tightest area is at 101% of what detailed
routing can fill. Twelve of the new edges lie over statistics bank 1 at y = 85 to 96 um,
where the bank's obstruction leaves only M5 to M7 and the memory supply stacks take
part of them, so a gcell has 3 or 4 horizontal tracks; the core's move shifted the gcell
grid against the bank's edge. Detailed routing ends with no violation and sign-off's
routing and DRC checks pass. The row stays open in ``signoff/pending`` at 27 tracks.

Static drop on VSS
------------------

The worst VSS point of run 016 was a clock buffer at (12.47, 131.76) um in lane 0's pin
channel, 23 um west of the nearest VSS bump column. A map of the drop in 8 um bins
showed 10 to 13 mV over the whole west strip above y = 80 um, rising towards the top,
and 2 to 3 mV just east of lane 0's banks. The core's M8 straps and the memory straps
both stopped at the 1 um halo around each memory, so no M8 joined the rows beside the
memories to the memory straps, and those rows drew VSS down the M9 straps to below the
memories and back. VDD showed no such rise, since the bump array's west column is VDD.

The grid script now adds a vertical VSS bar in each memory halo (25 of 26 sides; the
logit buffer's east side is the core edge) and joins the VSS straps of the core and of
the memory to it. Only one net can cross a halo on M8, because the straps of both nets
end there every 0.27 um. The bar is at most 0.4 um wide, below the 0.5 um at which M8
needs wide spacing, 0.08 um from the last VDD shape and 0.1 um from the memory's VDD
straps. A first build with bars up to 0.86 um wide was rebuilt before any sign-off run
on it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Static drop
     - run 016 (``full8``)
     - run 017, before the hold ECO (``--only ir``)
     - run 017 (``full9``)
   * - VDD
     - 1.25%
     - 1.45%
     - 1.45%
   * - VSS
     - 1.80%
     - 0.78%
     - 0.78%

VDD rose because the array, centred on the wider die, moved its columns 1 um east. Its
worst point is a clock buffer in lane 4's pin channel, at (95.5, 128.3) um.

Hold
----

On the new layout sign-off read +2.6 ps of hold at FF, on a scan link into lane 0 that
kept only the tree stage's 5 ps margin, taken on global route parasitics. The routed
ECO now pads every path under 8 ps on its own extraction as well, not only port and
memory paths (9 register paths, with 16 input port paths and 1 memory path in the same
round). Hold at FF rose to +7.7 ps, and setup stayed at +34.8 ps at SS.

Whole sign-off
--------------

The layout built from commit ``70112d1`` (the files that build it are unchanged since)
was read by the whole run ``signoff run signoff/xent_shard.toml -j 8 --record``
(``full9``, 31 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.034817 ns, g_lane[4].u_lane.u_accumulate.acc_q[23] to
                          g_lane[4].u_lane.u_accumulate.small_q[1]/D
           hold/func/FF: 0.007668 ns, u_weight_loader.fill_address[4] to
                         g_lane[0].u_lane.u_align_sum.aligned_tag_q[1]/SI
           setup/shift/SS: 0.48254 ns
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.014398 ns (at most 0.0476), 0 of 579 port registers over
   PASS  power        4 of 4 items passed
           total: 57.9 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.4467 % (at most 2), 10.1 mV at clkbuf_5_2__f_clk (95.526, 128.25)
           drop/VSS: 0.78443 % (at most 2), 5.49 mV at clkbuf_leaf_99_clk (48.654, 74.52)
   PASS  goals        3 of 3 items passed
           die_area_um2: 40587 (at most 40600)
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
           deck: ran 258 rules
   SIGNOFF PASS xent_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well, among them bench (12 runs), coverage (99.3% of
lines, 99.2% of branches), gatesim, equiv, crossings, routing, lvs and goals (4.00
MACs a cycle, merge latency 37 cycles). ``runs/signoff.csv`` was written by this run.

The project's own scripts on the same build (``make step-floorplan-final
step-layout-checks step-scan-shift step-xprop``) all passed:

.. code-block:: text

   die          pass  die 246.740 x 164.493 um, 1.5000:1, 40587 um2
   floorplan check: 0 failed
   slvt share: 3.7% (limit 32%) pass
   bitslice share: pass (within 2.0 um, at least 95% a lane)      100.0% in every lane
   clk        insertion 174.7 ps (limit 380), skew 34.1 ps (limit 60)  pass     slow
   clk        insertion 127.2 ps (limit 380), skew 23.4 ps (limit 60)  pass     typical
   clk        insertion 100.6 ps (limit 380), skew 17.9 ps (limit 60)  pass     fast
   SCAN SHIFT PASS
   rtl: XPROP PASS
   synth: XPROP PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``full8`` (run 016)
     - ``full9`` (this run)
   * - die
     - 244.73 x 164.49 um, 1.488:1
     - 246.74 x 164.49 um, 1.500:1
   * - setup at SS
     - +35.3 ps
     - +34.8 ps
   * - hold at FF
     - +5.5 ps
     - +7.7 ps
   * - port skew at SS
     - 8.8 ps
     - 14.4 ps
   * - static drop VDD / VSS
     - 1.25% / 1.80%
     - 1.45% / 0.78%
   * - power at TT
     - 57.8 mW
     - 57.9 mW
   * - global route overflow
     - 35 tracks
     - 27 tracks
   * - SLVT share
     - 2.1%
     - 3.7%

Not checked here: the overflow row stays open, and the memory paths rest on typical
views only, as before.
