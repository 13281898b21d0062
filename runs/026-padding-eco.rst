Padding tokens as an ECO on release 1.2
=======================================

Release 1.3 makes the label 0x1FFFF a padding token, whose gradients and loss leave the
block as +0.0 (``doc/specification.rst``, Padding tokens). The change was made as an ECO
on release 1.2's routed database: release 1.2's RTL, scripts, bench and cases stayed as
committed, ``make`` rebuilt release 1.2's layout from them, and ``make eco-layout`` added
the change on top. The layout was built from commit ``7df7955`` with 8 threads; the ECO
stage took 1 minute 30 seconds, fill and the GDS included. The ECO's configuration
(``signoff/xent_shard_eco.toml``) was signed off as ``full15`` with ``--record`` on the
bench of commit ``043dbff`` (31 minutes, 8 threads): SIGNOFF PASS, 29 passed. Release
1.2's configuration was recorded on the same build as ``full14`` (SIGNOFF PASS, 28
passed, its recorded figures unchanged).

Goals
-----

The patched copy was synthesized before the first ECO run (``make eco-synth``): 83,260
cells against release 1.2's 83,008, of which +58 in the gradient unit, the only unit
whose RTL changed. The goals were set from that delta in the ECO's configuration before
the layout ECO ran, and were not moved afterwards:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Figure
     - goal
     - ``full15``
   * - ``cells_added``
     - at most 58
     - 27
   * - ``cells_removed``
     - at most 0
     - 0
   * - ``nets_rerouted``
     - at most 262
     - 66
   * - ``power_mw``
     - at most 44.1
     - 43.854
   * - ``setup_slack_ns``
     - at least 0.030
     - 0.049

The ECO
-------

``flow/eco_padding.tcl`` found the 17 ``label`` flops, the 16 ``out_gradient`` flops and
``shard_offset[18]`` by name, built the padding detect from the label flops' QN nets,
put an OR2 into ``shard_offset[18]``'s D pin and an OR2 behind each ``out_gradient``
flop, which took that flop's three or four functional loads while the scan input stayed
on the flop's net. Four BUFx4 carry ``padding`` across the die. From the stage's log::

    eco: adds eco_padding_or_0 OR5x1_ASAP7_75t_L      at    7.92  104.03
    eco: adds eco_shard_offset_or OR2x2_ASAP7_75t_L      at    7.34   92.07
    eco: adds eco_padding_buffer_2 BUFx4_ASAP7_75t_L      at  102.94   69.11
    eco: u_gradient_unit.u_round.out_gradient\[9\]$_DFF_P_ gives 4 loads to eco_gradient_masked_9: u_gradient_unit._4265_/B1 u_gradient_unit._3716_/B2 u_gradient_unit._3666_/C1 u_gradient_unit._3323_/A
    eco: removes no cell
    eco: routes 61 nets again
    [INFO DRT-0199]   Number of violations = 0.
    route eco: round 1 found no path under the margin

The legalizer put no new cell more than 1.4 um from the site that the script asked for.
Detailed routing left 4 violations after its first pass and none after the second. The
route ECO extracted the layout as sign-off does and found no path under its hold margins
in its first round, so it added no buffer. The route ECO repairs hold only, and pads a
path only where 100 ps of setup slack remain; it has no setup repair of its own, and
none was needed with +49.1 ps at SS after the change. Sign-off's frozen check (``full15``):

    pass placement: 0 changes
    pass clock_tree: 0 changes
    pass layer/M8: 0 changes
    pass layer/M9: 0 changes
    figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=66

The router rerouted five nets beyond the ECO's 61: the top-level ``clk`` net from the
port to the tree's root, the timing repair net ``net1936``, ``u_gradient_unit._1385_``,
``u_logit_buffer._0598_`` and lane 4's ``u_align_sum._0188_``. ``doc/eco.png`` (``make eco-image``) shows the new cells in
blue and every changed wire in red over release 1.2's cells, with release 1.2's overflow
edges in orange.

.. image:: ../doc/eco.png
   :width: 600

Overflow
--------

The ECO's incremental global routes store no congestion marker, so release 1.2's
congestion report of global routing is the final one. ``make eco-overflow`` reads it:
51 tracks on 49 edges, 46 of them horizontal (M2, M4 or M6; the report names no layer)
and 3 vertical. They lie in the middle of the lane band and the logit buffer's
approach, between x 17 and 110 um:

======================  =====  ======  =====================
Unit of most nets       edges  tracks  place (x, y um)
======================  =====  ======  =====================
top-level nets          15     15      84 to 108, 20 to 55
lane 4 accumulator      9      10      106 to 110, 49 to 58
logit buffer            6      6       55 to 106, 46 to 60
lanes 2 to 4 multiply   8      9       58 to 100, 43 to 59
lane 3 accumulator      4      4       86 to 87, 46 to 58
other lane nets         7      7       17 to 103, 17 to 75
======================  =====  ======  =====================

Of the 66 changed nets, three cross an overflow edge: the ECO's ``eco_padding_2`` (the
second repeater's output) at (105.5, 55.9) and (102.6, 67.8), and the two lane and logit
buffer nets that the router moved, which crossed them before too. Detailed routing ends
clean. The overflow row of ``signoff/pending`` stays listed; this ECO made no attempt at
it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2 (``full14``)
     - the ECO (``full15``)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (frozen too)
   * - cells added, removed, resized, moved
     - none
     - 27, 0, 0, 0
   * - nets rerouted
     - none
     - 66
   * - setup at SS
     - +49.1 ps
     - +49.1 ps (the same merge unit exp2 path)
   * - hold at FF
     - +7.6 ps
     - +7.6 ps (the same hidden ingress scan link)
   * - ``clk`` skew at SS / TT / FF
     - 34.2 / 32.9 / 31.5 ps
     - 34.5 / 33.1 / 31.7 ps
   * - ``clk`` insertion at SS / TT / FF
     - 315.9 / 233.8 / 187.2 ps
     - 316.1 / 234.0 / 187.3 ps
   * - port skew at SS / TT / FF
     - 19.9 / 11.8 / 10.7 ps
     - 19.9 / 11.8 / 10.7 ps
   * - power on the workload at TT
     - 43.853 mW
     - 43.854 mW
   * - idle logic power at TT
     - 1.105 mW
     - 1.105 mW
   * - static drop, VDD and VSS
     - 1.19%, 0.553%
     - 1.19%, 0.553%
   * - cell area, wire length
     - 13,707.3 um2, 652,742 um
     - 13,709.9 um2, 653,110 um
   * - SLVT share, slice registers on site
     - 4.9%, 100%
     - 4.9%, 100%
   * - DRC, LVS
     - clean
     - clean
   * - global route overflow
     - 51 tracks
     - 51 tracks (no new marker)

The clock figures are from ``make layout-checks`` and ``make step-eco-layout-checks``;
the skew and insertion rose by up to 0.3 ps, which follows the rerouted ``clk`` net. Idle
power is from ``make idle-power`` and ``make step-eco-idle-power``. The paths that the
change added or lengthened are in the specification's Padding tokens section, measured
with a query on ``full15``'s SS and FF extraction. The 16 scan links out of the
``out_gradient`` flops lost 10 to 13 ps of hold at FF (11.2 to 14.6 ps left), because
their QN nets lost the functional loads.

Function
--------

* ``make eco-equivalence``: the ECO's final netlist is equivalent to the patched RTL
  (33 s on 4 threads). Sign-off's ``equiv`` compares it with the patched copy's
  synthesis, and ``rtl`` with the patched RTL; both pass in ``full15``.
* The patched bench passes its 12 runs on the RTL, the synthesized and the routed
  netlists (``bench``, ``gatesim``), with 4.00 MACs a cycle and a merge latency of 37
  cycles. ``make eco-cases-compare`` passes: 9 case folders changed on purpose, the
  others equal to release 1.2's.
* Coverage 99.3% of lines and 98.8% of branches; mutants 30 of 30 and 19 of 20, with
  mutant 104 surviving as in release 1.2.
* Scan shift through all 20 chains of the ECO's netlist and the unknown-output check on
  the patched RTL and its synthesis pass (``make step-eco-scan-shift``,
  ``make step-eco-xprop``).

Not checked
-----------

* No drawn mutant fell on the padding logic; the draw follows each expression's text and
  landed on release 1.2's lines. The patched bench on release 1.2's RTL fails in exactly
  the nine changed runs, and each of the 16 gradient bits and the loss would show on
  some padding token. Bits 15 and 14 and the loss each show on one case only (chip7, and
  the special case's NaN block).
* The ``partial`` case moved to the top of the vocabulary, so labels on its second empty
  lane are now padding. An ordinary label on an empty lane is still tested on the first.
* The hand-off read-back on the ECO's views gives setup at TT 0.8 ps below sign-off's
  (156.8 against 157.6 ps); the cause was not looked into.
