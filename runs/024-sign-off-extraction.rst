Route ECO and hand-off on sign-off's extraction
===============================================

Run 023 found that the place-and-route tool's own extractor reads hold at FF up to
8.2 ps better than sign-off's, more than the 6 ps hold margins, so the margins did not
hold on sign-off's wires. Its worst hold at sign-off, +7.4 ps into lane 3's weight bank,
had read 13.2 ps in the flow and was left by the 12 ps memory margin. The hand-off
SPEF and the Liberty models came from the same extractor. This run fixes both at the
cause: the route ECO and the hand-off extract as sign-off does. The RTL, the outline,
the clock tree and the margins are run 023's.

The layout was built from commit ``8f19fff`` with 4 threads in 5 minutes 27 seconds, and
signed off as ``full13`` with ``--record`` (26 minutes 31 seconds, 8 threads): SIGNOFF
PASS, 28 passed. The hand-off views of commit ``9cc6b1c`` were written on the same
build.

What changed
------------

* ``flow/extract_rc.tcl`` reads a routed DEF and writes its SPEF with the open
  extractor, the extraction rules and the cut resistances that sign-off uses. The cut
  resistances are in one file, ``flow/cut_resistance.tcl``, which the floorplan sources
  too.
* Each round of the route ECO writes the routed layout as DEF, extracts it with that
  script and reads the SPEF for both corners before it pads paths under their margins.
* ``make handoff`` extracts the final DEF once with the same script, copies the SPEF to
  the three corner files (one set of rules serves every corner, as at sign-off), and
  writes each corner's Liberty model on it.

On the final DEF, ``flow/extract_rc.tcl`` gives sign-off's SPEF of ``full13`` byte for
byte apart from its date line (``diff`` of the two files with that line removed).

Route ECO
---------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Round
     - memory input paths padded
     - register paths padded
     - nets routed again
   * - 1
     - 13
     - 7
     - 37
   * - 2
     - 6
     - 0
     - 12
   * - 3
     - 1
     - 0
     - 2
   * - 4
     - 0
     - 0
     - none, done

No input port path was under its margin. All 27 pads end at memory inputs, the seven
of the register margin too: a pad in front of one bank's pin unloads the driver that it
shares with the other bank's pin, whose hold then fell under 6 ps in the same round.
Some pins took two or three pads over the rounds (lane 3 bank 0 ``wd_in[15]`` three).
Run 023's ECO padded 13 paths in all on the tool's own extraction; this one pads 27,
each a BUFx2 by the path's driver. The rounds took
about 45 seconds each, extraction included.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - run 023 (``full12``)
     - this run (``full13``)
   * - hold at FF, worst
     - +7.4 ps (lane 3 fill data into bank 1, a memory input)
     - +7.6 ps (a scan link in the hidden-state ingress)
   * - hold at FF, memory inputs, worst
     - +7.4 ps
     - +12.05 ps (lane 3 bank 1 ``wd_in[50]``)
   * - endpoints under 6 ps of hold at FF
     - not counted
     - 0 of 34,648
   * - setup at SS
     - +49.1 ps
     - +49.1 ps (the same merge unit exp2 pipeline path)
   * - hold buffers: tree stage, global route, margin pads (tree, ECO)
     - 2,568, 830, 7 and 13
     - 2,568, 830, 7 and 27
   * - ``clk`` skew and insertion, SS / TT / FF
     - 34.2 / 32.9 / 31.5 ps, 315.9 / 233.8 / 187.2 ps
     - equal
   * - port skew at SS / TT / FF
     - 19.9 / 11.8 / 10.7 ps
     - equal
   * - power on the workload at TT
     - 43.8531 mW
     - 43.8534 mW
   * - static drop, VDD and VSS
     - 1.19%, 0.55%
     - 1.19%, 0.553%
   * - cell area, wire length
     - 13,706.3 um2, 652,630 um
     - 13,707.3 um2, 652,742 um
   * - global route overflow
     - 51 tracks
     - 51 tracks (global routing comes before the ECO and is unchanged)
   * - SLVT share, slice registers on site
     - 4.9%, 100%
     - 4.9%, 100%

The clock figures are from ``make layout-checks``, the hold buffers by kind from
``scripts/hold_buffers`` on ``full13``'s FF SPEF, the endpoint counts from sign-off's
timing table of ``full13`` (``timing/func/FF/sta.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - run 023
     - this run
     - skew at FF, mean
   * - scan link
     - 796
     - 796
     - 24.2 ps
   * - memory input
     - 1,408
     - 1,408
     - 18.9 ps
   * - input port
     - 875
     - 875
     - 23.1 ps
   * - register to register, across branches
     - 240
     - 240
     - 31.3 ps
   * - register to register, one branch
     - 78
     - 78
     - 24.3 ps
   * - output port
     - 1
     - 1
     - 10.2 ps
   * - margin pads, all on memory inputs (tree stage and ECO)
     - 20
     - 34
     -

The repair buffers are the same cells in both runs, since the stages up to global route
did not change; run 023's record listed 3,397 of its 3,398 and left out the one on an
output port. With the pads, this run has 3,432 hold buffers.

Hand-off views
--------------

The place-and-route tool's SPEF of the same layout held 115.9 pF of capacitance in all
against sign-off's 107.0 pF (8% more). Net by net its capacitance ran from 0.70 to 3.17
times sign-off's, 1.19 times on average, and its resistance 0.98 times on average. The
read-back of the views (``make handoff``, ``scripts/handoff_readback.tcl``) gave:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - views on the tool's SPEF
     - views on sign-off's SPEF
     - sign-off ``full13``
   * - setup at SS
     - +45.2 ps
     - +49.1 ps
     - +49.1 ps
   * - setup at TT
     - +153.2 ps
     - +156.9 ps
     - +156.7 ps
   * - hold at TT
     - +15.0 ps
     - +14.2 ps
     - +14.2 ps
   * - hold at FF
     - +7.8 ps
     - +7.6 ps
     - +7.6 ps

Both sets of views passed the 13 view checks. The read-back on sign-off's SPEF differs
from sign-off by 0.2 ps of setup at TT; its cause was not looked into.

Not done
--------

The tree stage and global route still time on the tool's forecast of the wires, and
the flow's own final report (``6_final.spef``) on its own extraction; the route ECO
corrects the first, and the second is not used by any later step. A path keeps its
hold margin only where it has 100 ps of setup slack to give: at FF 109 endpoints have
less than 12 ps of hold, none of them a memory input, and none has less than 6 ps.
Shift mode was not compared with the flow.
