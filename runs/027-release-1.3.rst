Release 1.3
===========

The release was built on a fresh clone of commit ``e9a6a18``, with ``build/`` an empty
link under ``/var/cache`` and 8 threads. ``make signoff`` rebuilt release 1.2's layout
from its committed files, applied the ECO on it, and signed off both. Four commands ran
one after the other on the same build:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command
     - Time
     - Result
   * - ``make signoff`` (without ``--record``)
     - 82 minutes
     - 18 passed, 0 failed
   * - ``make handoff`` (views from the ECO's layout)
     - 3 minutes
     - 13 view checks passed, 0 failed
   * - ``signoff run signoff/xent_shard.toml --release -j 8``
     - 26 minutes
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/xent_shard_eco.toml --release -j 8``
     - 25 minutes
     - SIGNOFF PASS, 30 passed

The steps of ``make signoff``:

.. code-block:: text

   layout-final       pass   319 s
   signoff            pass  1651 s
   floorplan-final    pass    28 s
   layout-checks      pass   346 s
   scan-shift         pass     6 s
   xprop              pass     1 s
   equivalence-final  pass    25 s
   idle-power         pass   146 s
   gate-compare       pass    41 s
   eco-bench          pass    30 s
   eco-layout         pass    84 s
   eco-signoff        pass  1474 s
   eco-layout-checks  pass   330 s
   eco-scan-shift     pass     5 s
   eco-xprop          pass     3 s
   eco-equivalence    pass    32 s
   eco-idle-power     pass   143 s
   handoff            pass   245 s
   18 passed, 0 failed

Both sign-off runs compared their figures with ``runs/signoff.csv``, which ``full14`` and
``full15`` of run 026 wrote, and every one came out equal. Both final DEFs are byte for
byte those of run 026's build (MD5 ``f8937edabd361d20f185ff7d351cb326`` for release
1.2's, the same as runs 024 and 025, and ``a5397d534b31c21a397b5c18b4602b18`` for the
ECO's), so the rebuild from the committed files gives the same layouts.

.. code-block:: text

   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 272 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=83248 cell_area_um2=13710 wire_length_um=6.5311e+05 power_mw=43.854 setup_slack_ns=0.049078 hold_slack_ns=0.007564 ...
   SIGNOFF PASS xent_shard-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the ECO's layout in the same run printed, among their lines:

.. code-block:: text

   eco cases: pass, 15 folders, 9 changed on purpose, 0 failed
   slvt share: 4.9% (limit 32%) pass
   bitslice share: pass (within 2.0 um, at least 95% a lane)
   clk        insertion 316.1 ps (limit 380), skew 34.5 ps (limit 60)  pass
   clk        insertion 234.0 ps (limit 380), skew 33.1 ps (limit 60)  pass
   clk        insertion 187.3 ps (limit 380), skew 31.7 ps (limit 60)  pass
   clock tree report: pass at every corner
   SCAN SHIFT PASS
   rtl: XPROP PASS
   synth: XPROP PASS
   equivalence eco_final: exit 0 after 27 s
   idle power: 1.105 mW (limit 1.13 mW) pass
   readback: func at ss, worst setup slack 49.1 ps, hold 27.3 ps
   readback: func at ff, worst setup slack 212.1 ps, hold 7.6 ps
   view checks: 13 passed, 0 failed

Release 1.2's own checks in the same run gave its figures of run 025 again (clock
315.9 / 233.8 / 187.2 ps insertion and 34.2 / 32.9 / 31.5 ps skew, idle power 1.105
mW, equivalence of its final netlist with release 1.2's RTL).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.2
     - release 1.3
   * - cells added, removed, resized, moved
     - none
     - 27, 0, 0, 0
   * - nets rerouted
     - none
     - 66
   * - setup at SS
     - +49.1 ps
     - +49.1 ps
   * - hold at FF
     - +7.6 ps
     - +7.6 ps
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
   * - SLVT share, slice registers on site
     - 4.9%, 100%
     - 4.9%, 100%
   * - lane throughput, merge latency
     - 4.00 MACs a cycle, 37 cycles
     - 4.00 MACs a cycle, 37 cycles
   * - global route overflow
     - 51 tracks
     - 51 tracks
   * - DRC, LVS
     - clean
     - clean

The picture of the ECO's cells and wires in place is ``doc/eco.png`` (run 026).

Not checked
-----------

The release bars read sign-off's own checks only, so they do not see the project's
``global_route_overflow`` row, which stays open. The items that run 026 lists as not
checked stand.
