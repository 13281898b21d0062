Release 1.2
===========

The release was built on a fresh clone of commit ``7955e72``, with ``build/`` an empty
link under ``/var/cache`` and 8 threads. Three commands ran one after the other on the
same build:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command
     - Time
     - Result
   * - ``make signoff`` (without ``--record``)
     - 48 minutes
     - 10 passed, 0 failed
   * - ``make handoff``
     - 3 minutes
     - 13 view checks passed, 0 failed
   * - ``signoff run signoff/xent_shard.toml --release -j 8``
     - 30 minutes
     - SIGNOFF PASS, 29 passed

The steps of ``make signoff``:

.. code-block:: text

   layout-final       pass   318 s
   signoff            pass  1598 s
   floorplan-final    pass    33 s
   layout-checks      pass   388 s
   scan-shift         pass     6 s
   xprop              pass     1 s
   equivalence-final  pass    27 s
   idle-power         pass   162 s
   gate-compare       pass    49 s
   handoff            pass   272 s
   10 passed, 0 failed

Its sign-off run compared its figures with ``runs/signoff.csv``, which ``full13`` of run
024 wrote, and every one came out equal. The final DEF is byte for byte that of run
024's build (MD5 ``f8937edabd361d20f185ff7d351cb326`` in both), so the rebuild from the
committed files gives the same layout.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: power_mw=43.853 period_ns=0.952 setup_slack_ns=0.049078 hold_slack_ns=0.007562 ...

The own checks in the same run printed, among their lines:

.. code-block:: text

   floorplan check: 0 failed
   slvt share: 4.9% (limit 32%) pass
   clk        insertion 315.9 ps (limit 380), skew 34.2 ps (limit 60)  pass
   clk        insertion 233.8 ps (limit 380), skew 32.9 ps (limit 60)  pass
   clk        insertion 187.2 ps (limit 380), skew 31.5 ps (limit 60)  pass
   clock tree report: pass at every corner
   bitslice share: pass (within 2.0 um, at least 95% a lane)
   SCAN SHIFT PASS
   rtl: XPROP PASS
   synth: XPROP PASS
   equivalence 6_final: exit 0 after 24 s
   idle power: 1.105 mW (limit 9.17 mW) pass
   readback: func at ss, worst setup slack 49.1 ps, hold 27.3 ps
   readback: func at ff, worst setup slack 212.1 ps, hold 7.6 ps
   readback: shift check_setup: 3 inputs without an input delay, 54 unconstrained endpoints
   view checks: 13 passed, 0 failed

The release run's sign-off ended:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1464 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 against release 1.2
-------------------------------

Release 1.1's clock figures are those of its layout on sign-off's extraction (run 022);
it published 205.2 ps of insertion and 55.8 / 39.8 / 31.1 ps of skew from a report that
read no wire parasitics. Release 1.2's figures are from this run, from ``full13`` of run
024 (the same layout, equal record) and from the scripts named in run 024.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (``0a943bd``)
     - 1.2 (``7955e72``)
   * - ``clk`` skew, SS / TT / FF
     - 62.9 / 46.2 / 39.0 ps
     - 34.2 / 32.9 / 31.5 ps
   * - ``clk`` insertion, SS / TT / FF (memories included)
     - 335.8 / 245.1 / 195.3 ps
     - 315.9 / 233.8 / 187.2 ps
   * - ``ring_clk`` insertion and skew, SS
     - not measured on extraction
     - 91.7 ps, 0.9 ps
   * - mean arrival at SS: unit gates, lane gates, lane second level, free
       registers, memories
     - 286.6, 292.3, 309.2, 301.1, 321.2 ps
     - 300.5, 292.3, 296.7, 293.9, 296.5 ps
   * - the same at TT
     - not measured
     - 218.9, 212.0, 214.4, 214.3, 217.0 ps
   * - the same at FF
     - not measured
     - 172.8, 166.4, 168.1, 168.7, 171.7 ps
   * - clock tree buffers, clock delay buffers
     - 977, 0
     - 924, 251
   * - hold buffers, all
     - 8,482 (5,920 tree stage, 2,562 global route)
     - 3,432 (2,568, 830 and 34 margin pads)
   * - of them on scan links
     - 3,521
     - 796
   * - on memory inputs (pads included in 1.2)
     - 3,226
     - 1,442
   * - on input ports
     - 1,521
     - 875
   * - register to register, across branches and within one
     - 116 and 98
     - 240 and 78
   * - setup at SS
     - +25.1 ps (``wgt_valid`` into the weight port's skid buffer)
     - +49.1 ps (merge unit's exp2 pipeline)
   * - hold at FF
     - +7.4 ps (lane fill data into a memory)
     - +7.6 ps (a scan link in the hidden-state ingress); memory inputs +12.05 ps
   * - port skew at SS / TT / FF (limit 47.6 ps)
     - 26.9 ps at SS
     - 19.9 / 11.8 / 10.7 ps
   * - power on the workload at TT
     - 44.06 mW
     - 43.85 mW
   * - idle logic power at TT
     - 1.13 mW
     - 1.105 mW
   * - static drop VDD, VSS
     - 1.29%, 0.84%
     - 1.19%, 0.55%
   * - SLVT share
     - 2.8%
     - 4.9%
   * - global route overflow (final congestion report)
     - 28 tracks
     - 51 tracks
   * - synthesized cells
     - 82,996
     - 82,996
   * - placed instances without fill, tap and decap cells
     - 95,641
     - 90,781
   * - cell area (sign-off), design area (flow)
     - 14,153 um2, 26,759 um2
     - 13,707 um2, 26,543 um2
   * - hand-off SPEF
     - the place-and-route tool's extraction (8% more capacitance)
     - sign-off's extraction

Targets of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Bound
     - Release 1.2
   * - ``clk`` skew at SS
     - at most 40 ps
     - 34.2 ps, met
   * - ``clk`` skew at TT and FF
     - below release 1.1's
     - 32.9 and 31.5 ps against 46.2 and 39.0 on extraction, met; FF is 0.4 ps above
       the 31.1 ps that 1.1 published without wire parasitics
   * - insertion at every corner, memories included
     - at most 380 ps
     - 315.9 ps at SS, met
   * - hold buffers
     - at most 5,389
     - 3,432, met
   * - setup at SS
     - at least +30 ps
     - +49.1 ps, met
   * - hold at FF at sign-off, with the margins
     - at least 0
     - +7.6 ps; no endpoint under the 6 ps margin, memory inputs over 12 ps; met
   * - power on the workload at TT
     - not above 44.1 mW
     - 43.85 mW, met
   * - idle logic power at TT
     - not above 1.13 mW
     - 1.105 mW, met
   * - global route overflow
     - reported
     - 51 tracks, open (``signoff/pending``)

Not judged here: ``--release`` reads sign-off's own checks, not the project's row in
``signoff/pending``, so the global route overflow stays open.
