Clock tree balanced on global routes
====================================

Run 022 found release 1.1's clock 63 ps wide at SS on extracted wires, with the
memories and the lanes' second-level registers last, and 8,482 hold buffers, most of
them on scan links and memory inputs. The tree builder had balanced the branches on a
clock wire estimate whose capacitance was 16% high, and the branches differed by up to
25 ps in how far that put them off. This run fixes the estimate, evens the tree out
where the estimate is close to extraction, reorders the scan chains by clock leaf, and
sizes the hold margins from run 022's comparison. The RTL and the outline are those of
release 1.1.

The layout was built from commit ``58de5cc`` with 8 threads in 2 minutes 28 seconds, and
signed off as ``full12`` with ``--record``: SIGNOFF PASS, 28 passed. A trial built the
same files in another folder and gave a byte-identical final DEF.

What changed
------------

* Every stage forecasts wires from the extraction rules that sign-off extracts with, and
  the cut resistances are set in the database at the floorplan. The clock wire setting
  of M5 is gone.
* The tree stage routes the tree globally and measures each sink there. Each memory is
  fed from the net above its leaf, and clock gates and leaf drivers whose sinks come
  early get a BUFx2 in front of them, up to six rounds (specification, Clock tree).
* Each scan chain keeps its flops and takes them leaf by leaf. Links between clock
  leaves fell from 6,702 to 1,460.
* Hold margins of 6 ps for input ports and, after routing, for register paths, from
  run 022's gap of 0 ps plus the top's flat timing. Memory inputs keep 12 ps. Setup is
  repaired to 30 ps.

Trials
------

All trials ran the whole flow (about 2.5 minutes) and were judged by the clock tree
report on extracted wires and the hold buffer count.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - skew SS
     - skew on global routes
     - hold buffers
   * - release 1.1 (run 020)
     - 62.9 ps
     -
     - 8,482
   * - forecast from the rules, cut resistances
     - 47.5 ps
     - 44.5 ps
     - 6,607
   * - the same, tree builder at ``-max_skew 20 -no_timing``
     - not read
     -
     - 7,894
   * - the same, tree builder at ``-max_skew 20``
     - not read
     -
     - 8,161
   * - forecast, balance with a 30 ps window
     - 41.9 ps
     - 37.9 ps
     - 5,962
   * - and scan chains by leaf
     - 43.7 ps
     - 37.9 ps
     - 3,281
   * - window 24 ps, setup to 30 ps (this run)
     - 34.2 ps
     - 32.0 ps
     - 3,398

The two trials of the tree builder's own settings were read with the clock tree report
before it was mended, so their skew is not known; both added hold buffers, and the
builder put their latency 20 to 90 ps higher, so they were dropped. The placement
estimate of the forecast still put the clock 20 to 27 ps early against
extraction and misjudged the lanes' spread, so the balance works on global routes,
where every branch's earliest and latest register came within 5 ps of extraction. The
builder's own ``repair_clock_tree`` on the tree stage's estimate took the skew from 56.6
to only 51.9 ps. Feeding late gates and leaves from the net above, as the memories are,
loaded those upper nets so much that the latest sink moved from 311 to 356 ps, and it
was dropped. A delay buffer moved its sinks by 11 to 28 ps, so a node is delayed only
where its latest sink has 24 ps to the latest of all.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.1 (``full11``)
     - this run (``full12``)
   * - ``clk`` skew, SS / TT / FF
     - 62.9 / 46.2 / 39.0 ps
     - 34.2 / 32.9 / 31.5 ps
   * - ``clk`` insertion, SS / TT / FF
     - 335.8 / 245.1 / 195.3 ps
     - 315.9 / 233.8 / 187.2 ps
   * - mean arrival at SS: unit gates, lane gates, second level, free, memories
     - 286.6, 292.3, 309.2, 301.1, 321.2 ps
     - 300.5, 292.3, 296.7, 293.9, 296.5 ps
   * - hold buffers (tree stage and after global route)
     - 5,920 and 2,562
     - 2,568 and 830
   * - margin pads (tree stage and route ECO)
     - 84 and 57
     - 7 and 13
   * - clock delay buffers
     - 0
     - 251
   * - setup at SS
     - +25.1 ps (``wgt_valid``)
     - +49.1 ps (merge unit's exp2 pipeline)
   * - hold at FF
     - +7.4 ps
     - +7.4 ps (lane 3 fill data into a bank)
   * - port skew at SS / TT / FF (limit 47.6)
     - 26.9 ps at SS
     - 19.9 / 11.8 / 10.7 ps
   * - power on the workload at TT
     - 44.06 mW
     - 43.85 mW
   * - idle logic power at TT
     - 1.13 mW
     - 1.105 mW
   * - static drop, VDD and VSS
     - 1.29%, 0.84%
     - 1.19%, 0.55%
   * - global route overflow (final congestion report)
     - 28 tracks
     - 51 tracks (19 on M6, 15 on M4, 12 on M2)
   * - placed cells (no fillers or taps)
     - 95,641
     - 90,767
   * - clock tree buffers
     - 977
     - 924
   * - SLVT share, slice registers on site
     - 2.8%, 100%
     - 4.9%, 100%

Release 1.1's clock figures here are run 022's, on its own extraction. Hold buffers by
the path that they pad (``scripts/hold_buffers``, sign-off's FF SPEF of ``full12``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - release 1.1
     - this run
     - skew at FF, mean
   * - scan link
     - 3,521
     - 796
     - 24.2 ps
   * - memory input
     - 3,226
     - 1,408
     - 18.9 ps
   * - input port
     - 1,521
     - 875
     - 23.1 ps
   * - register to register, across branches
     - 116
     - 240
     - 31.3 ps
   * - register to register, one branch
     - 98
     - 78
     - 24.3 ps

Three things rose. Setup repair to 30 ps took the SLVT share from 2.8% to 4.9%. The lanes' result registers now come early against the logit buffer's,
which they feed, and 169 buffers pad those paths. Global route overflow rose from 28 to
51 tracks (44 after the repairs' incremental routes); where the new edges lie was not
examined. Detailed routing ends with no
violation, and sign-off's routing and DRC checks pass.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS: 0.049078 ns, u_merge_unit.u_exp2.z_pipe[5][26] to z_pipe[6][26]
           hold/func/FF:  0.007361 ns, g_lane[3].u_lane.fill_data_q[51] to u_bank1 wd_in[51]
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.019881 ns (at most 0.0476)
   PASS  power        4 of 4 items passed
           total: 43.85 mW on the run test=workload, mode func, corner TT
   PASS  ir           drop/VDD 1.19 %, drop/VSS 0.55 %
   PASS  mutants      30 of 30 caught (2 proved equivalent); control 19 of 20, survivor 104
   SIGNOFF PASS xent_shard: 28 passed

The flow's extraction against sign-off's
----------------------------------------

Run 022 found that the open extractor with the cut resistances gives sign-off's SPEF
exactly, and the hold margins were set on that. The flow extracts in the
place-and-route tool, though. Timing ``full12``'s layout on the flow's final SPEF
(``6_final.spef``) with ``scripts/slack_gap.tcl`` and comparing each endpoint with
sign-off's slack gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - hold at FF, sign-off minus flow
     - setup at SS, sign-off minus flow
   * - all (34,648 and 34,654)
     - -0.7 ps mean, -8.2 ps worst
     - +3.7 ps mean, -24.5 ps worst
   * - memory inputs
     - -2.5 ps mean, -7.4 ps worst
     - +5.9 ps mean, -6.2 ps worst
   * - scan links
     - -0.4 ps mean, -5.4 ps worst
     - +1.2 ps mean, -7.6 ps worst
   * - the 20 worst at sign-off
     - -1.1 ps mean, -5.9 ps worst
     - +5.4 ps mean, +0.5 ps worst

So the flow reads hold up to 8.2 ps better than sign-off, more than the 6 ps margins
of input port and register paths. The worst hold at sign-off, +7.4 ps into lane 3's
bank, read 13.2 ps in the flow, over the memory margin of 12 ps, so the route ECO left
it. Sign-off passes on this layout, but the margins do not cover the gap in full; this
stays open for the next release (specification, Hold repair).

Not done: shift mode was not compared with the flow; the balance reads the slow corner
only, so FF skew (31.5 ps) follows from it rather than being balanced.
