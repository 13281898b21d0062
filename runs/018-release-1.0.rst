Release 1.0
===========

The release was built on a fresh clone of commit ``6d583e2``, with ``build/`` an empty
link under ``/var/cache`` and 8 threads. Three commands ran one after the other on the
same build:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Command
     - Time
     - Result
   * - ``make signoff`` (without ``--record``)
     - 34 minutes
     - 8 passed, 0 failed
   * - ``make handoff``
     - 2 minutes
     - 13 view checks passed, 0 failed
   * - ``signoff run signoff/xent_shard.toml --release -j 8``
     - 27 minutes
     - SIGNOFF PASS, 29 passed

The steps of ``make signoff``:

.. code-block:: text

   layout-final       pass   120 s
   signoff            pass  1525 s
   floorplan-final    pass    22 s
   layout-checks      pass   190 s
   scan-shift         pass     4 s
   xprop              pass     1 s
   equivalence-final  pass    19 s
   handoff            pass   144 s
   8 passed, 0 failed

Its sign-off run compared its figures with ``runs/signoff.csv``, which ``full9`` of run
017 wrote, and every one came out equal: the rebuild from the committed files gives the
same layout.

.. code-block:: text

   PASS  record       17 of 17 items passed
           setup_slack_ns: 0.034817, recorded as 0.034817 (within 0.019)
           hold_slack_ns: 0.007668, recorded as 0.007668 (within 0.019)
           power_mw: 57.897, recorded as 57.897 (within 1.16)
           wire_length_um: 6.5207e+05, recorded as 6.5207e+05 (within 1.3e+04)
   SIGNOFF PASS xent_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts in the same run printed, among their lines:

.. code-block:: text

   die          pass  die 246.740 x 164.493 um, 1.5000:1, 40587 um2
   floorplan check: 0 failed
   slvt share: 3.7% (limit 32%) pass
   bitslice share: pass (within 2.0 um, at least 95% a lane)      100.0% in every lane
   clock tree report: pass at every corner
   SCAN SHIFT PASS                                                20 chains
   rtl: XPROP PASS
   synth: XPROP PASS
   equivalence-final: the final netlist equals the RTL (exit 0)

The hand-off checks of ``make handoff``:

.. code-block:: text

   GDS build/handoff/xent_shard.gds: pass, 229 cells, 0 faults
   LEF build/handoff/xent_shard.lef: pass, 464 signal pins and 2 supplies on a 246.74 x 164.493 um outline, 0 faults
   Liberty build/handoff/xent_shard_ss.lib: pass, 464 pins, 737 arc groups, untimed: link_rx_data[31] scan_en, 0 faults
   SPEF build/handoff/xent_shard_ss.spef: pass, 98214 nets, 98213 wired nets in the layout, 0 faults
   SDC build/handoff/xent_shard_func.sdc: pass, plain constraints, 0 faults
   readback: func at ss, worst setup slack 29.2 ps, hold 19.2 ps
   readback: func at ff, worst setup slack 215.3 ps, hold 8.0 ps
   view checks: 13 passed, 0 failed

The TT and FF models and parasitics and the shift constraints passed in the same way.
The readback times the netlist against the models' own constraints, without the
sign-off's port budgets, so its slack differs from sign-off's.

The release run (``--release``) passed every check that it runs, with the same figures.
It does not judge the project's own row ``global_route_overflow`` (27 tracks at the
first global route, run 017), which stays open in ``signoff/pending`` after three
attempts. The mutant check lists the same two survivors (15 and 104); the proof of 104
(``make mutant-proofs``) is outside sign-off and was run on main after the release
build, where it passed. Not run here: CI's reduced flow, which ran separately on main.
