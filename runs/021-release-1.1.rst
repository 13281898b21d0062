Release 1.1
===========

The release was built on a fresh clone of commit ``0a943bd``, with ``build/`` an empty
link under ``/var/cache`` and 8 threads. Three commands ran one after the other on the
same build, while CI ran on another clone with 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command
     - Time
     - Result
   * - ``make signoff`` (without ``--record``)
     - 47 minutes
     - 10 passed, 0 failed
   * - ``make handoff``
     - 2 minutes
     - 13 view checks passed, 0 failed
   * - ``signoff run signoff/xent_shard.toml --release -j 8``
     - 29 minutes
     - SIGNOFF PASS, 29 passed

The steps of ``make signoff``:

.. code-block:: text

   layout-final       pass   132 s
   signoff            pass  1894 s
   floorplan-final    pass    39 s
   layout-checks      pass   282 s
   scan-shift         pass     9 s
   xprop              pass     1 s
   equivalence-final  pass    35 s
   idle-power         pass   172 s
   gate-compare       pass    43 s
   handoff            pass   190 s
   10 passed, 0 failed

Its sign-off run compared its figures with ``runs/signoff.csv``, which ``full11`` of run
020 wrote, and every one came out equal, so the rebuild from the committed files gives
the same layout.

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=44.059 period_ns=0.952 setup_slack_ns=0.025068 hold_slack_ns=0.007372 ...

The own checks in the same run printed, among their lines:

.. code-block:: text

   floorplan check: 0 failed
   slvt share: 2.8% (limit 32%) pass
   clk        insertion 205.2 ps (limit 380), skew 55.8 ps (limit 60)  pass
   clock tree report: pass at every corner
   SCAN SHIFT PASS
   rtl: XPROP PASS
   synth: XPROP PASS
   equivalence 6_final: exit 0 after 35 s
   idle power: 1.126 mW (limit 9.17 mW) pass
   readback: shift check_setup: 3 inputs without an input delay, 54 unconstrained endpoints
   view checks: 13 passed, 0 failed

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 (``6d583e2``)
     - 1.1 (``0a943bd``)
   * - power on the workload at TT
     - 57.9 mW
     - 44.1 mW
   * - registers, clock tree, combinational
     - 23.5, 9.8, 8.5 mW
     - 13.5, 5.7, 8.7 mW
   * - idle logic power at TT
     - 18.33 mW
     - 1.13 mW
   * - merge unit, statistics unit, gradient unit
     - 6.93, 3.34, 1.86 mW
     - 0.64, 2.97, 0.82 mW
   * - each lane
     - 3.26 to 3.30 mW
     - 2.87 to 2.91 mW
   * - setup at SS, hold at FF
     - +34.8 ps, +7.7 ps
     - +25.1 ps, +7.4 ps
   * - ``clk`` insertion and skew, SS
     - 174.7 ps, 34.1 ps
     - 205.2 ps, 55.8 ps
   * - TT
     - 127.2 ps, 23.4 ps
     - 148.9 ps, 39.8 ps
   * - FF
     - 100.6 ps, 17.9 ps
     - 117.2 ps, 31.1 ps
   * - global route overflow
     - 27 tracks
     - 28 tracks
   * - synthesized cells, clock gates
     - 83,418, 6
     - 82,996, 52
   * - static drop VDD, VSS
     - 1.45%, 0.78%
     - 1.29%, 0.84%

Not judged here: ``--release`` reads sign-off's own checks, not the project's row in
``signoff/pending``, so the global route overflow stays open. CI (``.ci/run`` on a
clean clone of ``0a943bd``, empty HOME, 4 threads) passed its 8 steps in 15 minutes.
