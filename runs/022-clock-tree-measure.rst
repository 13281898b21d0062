Clock tree of release 1.1, measured
===================================

This record measures release 1.1's clock tree (commit ``0a943bd``, layout of run 020,
sign-off run ``full11``) before anything was changed. Nothing was built for it. Three
scripts did the work, each on the routed layout and sign-off's own SPEF of it, with
the tree stage's layout of the same run for the estimate:

.. code-block:: text

   CLOCK_BRANCHES_OUT=build/measure020/branches scripts/clock_branches \
     build/signoff/full11/layout/final.def build/signoff/full11/parasitics build/keep020/4_cts.def
   scripts/hold_buffers build/signoff/full11/layout/final.def \
     build/signoff/full11/parasitics/FF.spef build/keep020/4_cts.def
   scripts/slack_gap --layout build/signoff/full11/layout/final.def --signoff build/signoff/full11

``build/keep020`` holds the stage DEFs of run 020. Timing sign-off's SPEF with the SDC's
derates in these scripts gives sign-off's slack to 0.0 ps on all 34,648 endpoints at FF
and 34,654 at SS, so the figures below are sign-off's view.

The clock tree report was wrong
-------------------------------

``scripts/clock_tree_report`` extracted the routed layout but never read the result into
the timer, so the figures that release 1.1 published (205.2 ps of insertion and 55.8 ps
of skew at SS) carried no wire parasitics at all. The report now writes the extraction
out and reads it back, with the cut resistances that sign-off extracts with. On the same
layout it gives exactly what ``scripts/clock_branches`` gives from sign-off's SPEF, and it
fails:

.. code-block:: text

   corner slow, extracted parasitics, 16612 clock pins
   clk        insertion 335.8 ps (limit 380), skew 62.9 ps (limit 60)  FAIL
   corner typical, extracted parasitics, 16612 clock pins
   clk        insertion 245.1 ps (limit 380), skew 46.2 ps (limit 60)  pass
   corner fast, extracted parasitics, 16612 clock pins
   clk        insertion 195.3 ps (limit 380), skew 39.0 ps (limit 60)  pass

Release 1.1 therefore missed its own 60 ps skew limit at SS. Sign-off has no skew check
of its own and passed the release. The report has read no wire parasitics since it
was written, so release 1.0's clock figures (runs 017 and 018) are low as well.

Arrival by branch
-----------------

Mean late arrival at SS, from the tree stage's estimate (placement parasitics, the
platform's layer values, clock wires at M5's 19.3 ohm/um and 0.1716 fF/um) and from
sign-off's extraction. The difference is extracted minus estimate, split into wire and
cell delay along each sink's clock path.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Group
     - pins
     - estimate ps
     - extracted ps
     - difference
     - wire
     - cell
   * - all ``clk`` sinks
     - 16,539
     - 317.9
     - 291.3
     - -26.6
     - -15.2
     - -11.4
   * - unit gates
     - 9,842
     - 318.6
     - 286.6
     - -32.1
     - -18.4
     - -13.7
   * - lane gates
     - 4,192
     - 310.7
     - 292.3
     - -18.4
     - -10.2
     - -8.1
   * - lane second-level gates
     - 2,125
     - 326.9
     - 309.2
     - -17.7
     - -10.2
     - -7.4
   * - free registers
     - 367
     - 326.4
     - 301.1
     - -25.3
     - -13.6
     - -11.8
   * - memories
     - 13
     - 344.8
     - 321.2
     - -23.6
     - -14.9
     - -8.7
   * - merge unit's gate
     - 5,070
     - 320.8
     - 282.9
     - -37.9
     - -22.5
     - -15.4

Across the 52 gate groups the difference runs from -12 to -38 ps, so the estimate that
the tree builder balanced on misjudged the branches against each other by up to 25 ps.
The clock gates' own delay differs by 1.6 ps at most and the sink slew by 2.2 ps. The
earliest sinks at SS are the merge unit's registers (272.9 ps) and the latest the
memories (311 to 336 ps), which hang one buffer below a leaf's input.

The extracted clock nets carry 0.140 fF/um with coupling, 16% less capacitance than the
estimate, over a routed length 3% above the Steiner length. Their resistance is 52.3
ohm/um, of which 55% is in the 50,461 vias and the rest 23.4 ohm/um of wire. Trunks run
74% on M6 and M7, leaves on M2 to M4, and M5 carries 9% of the clock wire. The estimate's
capacitance, not its resistance, makes it late, and it is latest on the unit gates'
large, wire-heavy trees.

Hold buffers by path kind
-------------------------

Each of the 8,482 hold buffers of the repair steps is classed by the path that it pads:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Kind
     - tree stage
     - global route
     - all
     - skew at FF, mean
   * - scan link (QN to SI)
     - 2,299
     - 1,222
     - 3,521
     - 24.1 ps
   * - memory input
     - 2,574
     - 652
     - 3,226
     - 37.6 ps
   * - input port
     - 1,003
     - 518
     - 1,521
     - 35.6 ps
   * - register to register, across branches
     - 22
     - 94
     - 116
     - 22.5 ps
   * - register to register, one branch
     - 22
     - 76
     - 98
     - 24.3 ps

The skew is the capture clock's late arrival minus the launch clock's early arrival on
each endpoint's worst hold path, derates included and without the common path credit.
Paths between gated branches are no worse than paths inside one. The buffers sit where
the data path is shortest: scan links, which the location order ran across 195 pairs
of branches and across clock leaves, and memory write inputs, which need 50 ps of hold
against a memory clocked last of all.

The flow against sign-off
-------------------------

Sign-off's slack minus the flow's on every endpoint (ps, mean and worst):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - hold at FF
     - setup at SS
   * - derates (the flow reads the same SDC)
     - 0.0
     - 0.0
   * - cut resistance, absent from the technology LEF
     - -0.2, -5.7
     - -2.6, -58.7
   * - extraction otherwise, Liberty and timer
     - 0.0
     - 0.0

The flow's extraction with sign-off's cut resistances gives sign-off's SPEF exactly. The
20 worst hold endpoints at FF are 19 scan links and one memory input at 7.4 to 8.0 ps at
sign-off, up to 2.5 ps worse than the flow saw. The 20 worst setup endpoints at SS are
18 ``wgt_valid`` paths into the weight port's skid buffer (25.1 to 42.0 ps) and two
register paths, 3 to 4 ps worse than the flow saw.

Not measured: shift mode; the common path credit in the skew figures.
