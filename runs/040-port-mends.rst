Port mends: new layouts of the base, the ECO and the derivative
===============================================================

Three faults at the ports were mended in the RTL (commit ``1845565``). A pause of more
than about 12 cycles before a token group's last three hidden beats let the results of
tokens 0 to 2 land in the rows of a stale group, because the logit buffer learned the
group only at its last beat. The gradient port withdrew every beat for a cycle, so a
receiver whose ``grad_ready`` answered ``grad_valid`` never took one. An abort in the
cycle of the last LSE write left STATUS saying aborted after the last pulse. The
bench's new runs ``hidden_pauses``, ``gradient_ready`` and ``last_lse_fall`` fail on the
old RTL and pass on the mended one (commit ``d467544``).

The RTL change means that ``make`` no longer rebuilds release 1.2's layout. All three
layouts were built anew from the committed files, at 8 threads for the 5-lane block and
7 for the derivative:

- ``xent_shard``: the base layout of the committed RTL, from synthesis to GDS in the
  stock stages with the project's hooks, unchanged.
- ``xent_shard-eco``: release 1.3's padding ECO (``flow/eco_padding.tcl``, unchanged) on
  the base layout's routed database. It adds 27 cells, removes and moves none, and
  routes its 61 nets again; the router takes one more, so sign-off counts 62.
- ``xent_shard-lanes8``: the derivative, from its copy, with the settings of
  ``flow/lanes8/`` and the leakage recovery stage.

.. code-block:: text

   3bfa841de3f064a9d5877ca1d3fb5d01  build/flow/final.def
   8f07e9062e46f0fd31f57c2033aff600  build/eco/flow/final.def
   243b2c7a26aae25141d7a8b1089aaece  build/lanes8/flow/5_route.def
   571897ff3aa0865e7d3e91eb745a30e3  build/lanes8/flow/final.def

Each layout took about 11 minutes from synthesis to GDS. The derivative's routed DEF
came out byte for byte the same in three builds of the same inputs.

Clock trim on the derivative
----------------------------

The derivative's first build failed the own clock-tree check at SS:

.. code-block:: text

   clk        g_lane[5].u_clock_gate.u_cell           839    353.1    388.7     35.6
   clk        insertion 388.7 ps (limit 380), skew 37.9 ps (limit 60)  FAIL
              latest   g_lane[5].u_lane.hidden_tag_q[2]$_DFF_P_/CLK

One sub-branch of lane 5's gate was fed through four levels of BUFx4 and BUFx8 buffers
(43 to 45 ps each, a 55.9 ps slew at the BUFx4 that drives 15 fF), and its sinks came
11.7 ps after the latest of any other branch (the merge unit's, 377.0 ps). The leakage recovery
stage now trims such sub-branches before it swaps anything: the LVT buffers that feed
every sink later than 378 ps take their SLVT twins, up to the last buffer none of whose
sinks is 12 ps earlier (``doc/specification.rst``, Leakage recovery). A first trial with
the point at 370 ps and a 24 ps window took 380 buffers, the tree's root among them, and
lost 9 ps of hold at FF (6.3 to -2.7 ps), so the stage stopped. At 378 ps and 12 ps it took 7 buffers
in lanes 5 and 1. A second trial showed that the swap's exclusion of clock cells had never
worked (it read a pin property that this timing view leaves unset) and swapped the 7
back to LVT; it now reads the nets' CLOCK signal type.

.. code-block:: text

   clock trim: 7 buffers to SLVT, latest sink 388.6 to 376.9 ps (trim point 378.0 ps), setup WNS 52.6 to 52.6 ps, hold WHS 6.3 to 6.3 ps
   cells 116736, SLVT 10568 (9.1%), in clock networks 7, candidates 10561
   after: setup WNS 35.0 ps, hold WHS 6.3 ps, 0 slew and load violations, latest sink 376.9 ps
   swapped 7208 of 10568 SLVT cells, SLVT 3360 (2.9%), moved 0
   swap check: 7208 cells SLVT to LVT on 77 masters, 7 clock buffers LVT to SLVT, 0 other differences in 4082191 lines pass

Layout figures
--------------

=========================  ==================  ==================  ==================  ==================
Figure                     5-lane, run 026     5-lane, run 040     derivative, 038     derivative, 040
=========================  ==================  ==================  ==================  ==================
synthesized cells          83,008 (base)       83,284 (base)       103,640             103,801
global route overflow      51 tracks           127 tracks          139 tracks          275 tracks
router DRC                 0                   0                   0                   0
clock insertion, SS        316.1 ps (ECO)      340.0 ps            355.2 ps            377.0 ps
clock skew, SS             34.5 ps (ECO)       35.5 ps             36.7 ps             26.2 ps
=========================  ==================  ==================  ==================  ==================

The overflow rose on both new placements. On the base layout 62 of the 127 tracks lie top
level between the lanes and the east units and 33 along lane 0's accumulator. On the
derivative 109 of the 275 lie top level and 53 on the merge unit's nets. Detailed
routing ends with no violation on both, and the rows of ``signoff/pending`` give the new
figures.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on the same build, with the sign-off runs at
8 threads, and wrote each configuration's figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS xent_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xent_shard-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's figures:

.. code-block:: text

   setup/func/SS   0.060276 ns, g_lane[3].u_lane.u_accumulate.big_sign_q$_DFF_P_/QN to ...add_q[23]$_DFF_P_/D
   hold/func/FF    0.007807 ns, u_merge_unit.u_add.s2_sum[20]$_DFF_P_/QN to u_merge_unit.u_add.s2_sum[4]$_DFF_P_/SI
   total           43.92 mW on the run test=workload,cases=cases, mode func, corner TT
   drop/VDD        1.3409 % (at most 2), 9.39 mV
   drop/VSS        0.53957 % (at most 2), 3.78 mV
   port_skew       19.5 / 16.3 / 14.4 ps at SS / TT / FF (at most 47.6), 585 port registers
   coverage        99.465 % of lines, 99.072 % of branches
   mutants         30 of 30 caught, 19 of 20 in control logic
   goals           cells_added 27 (at most 58), cells_removed 0, nets_rerouted 62 (at most 262),
                   power_mw 43.92 (at most 44.1), setup_slack_ns 0.060276 (at least 0.03)
   frozen          ports, pins, pin order, outline, placement, clock tree, M8, M9, V7, V8: 0 changes

The base layout gave the same setup and hold as the ECO's, 43.92 mW and the same drop.
The project's own checks on the 5-lane layouts:

.. code-block:: text

   clk        insertion 340.0 ps (limit 380), skew 35.5 ps (limit 60)  pass   (SS, ECO)
   clk        insertion 249.8 ps (limit 380), skew 31.9 ps (limit 60)  pass   (TT, ECO)
   clk        insertion 199.6 ps (limit 380), skew 29.6 ps (limit 60)  pass   (FF, ECO)
   slvt share: 3.3% (limit 32%) pass
   chains       pass  20 chains, longest 870 flops (at most 1000)
   idle power: 1.128 mW (limit 1.13 mW) pass     (base)
   idle power: 1.127 mW (limit 1.13 mW) pass     (ECO)
   equivalence 6_final: exit 0 after 40 s
   equivalence eco_final: exit 0 after 34 s
   SCAN SHIFT PASS
   rtl: XPROP PASS, synth: XPROP PASS
   mutant proof: EQUIVALENT, u_accumulate.rounded_value equal in all 64 cases

The derivative:

.. code-block:: text

   SIGNOFF PASS xent_shard-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS   0.035475 ns, g_lane[1].u_lane.u_accumulate.big_q[4]$_DFF_P_/QN to ...add_q[34]$_DFF_P_/D
   hold/func/FF    0.006267 ns, link_rx_data[9] to u_merge_unit.rx_data_in[9]$_DFF_P_/D
   total           61.7 mW on the run test=workload,cases=cases_lanes8, mode func, corner TT
   drop/VDD        1.0586 % (at most 2), 7.41 mV
   drop/VSS        0.52686 % (at most 2), 3.69 mV
   port_skew       9.8 / 10.1 / 10.9 ps at SS / TT / FF (at most 47.6), 583 port registers
   mutants         30 of 30 caught, 20 of 20 in control logic

   slvt share: 2.9% (limit 32%) pass
   clk        insertion 377.0 ps (limit 380), skew 26.2 ps (limit 60)  pass   (SS)
   clk        insertion 278.4 ps (limit 380), skew 24.8 ps (limit 60)  pass   (TT)
   clk        insertion 222.6 ps (limit 380), skew 26.3 ps (limit 60)  pass   (FF)
   chains       pass  20 chains, longest 1085 flops (at most 1100)
   equivalence 6_final: exit 0 after 118 s
   IDLE LOGIC POWER 1.2316 mW (dynamic 1.0863 mW, leakage 0.1454 mW), clocks idle
   idle power: 1.232 mW (limit 1.229 mW) FAIL

The steps of ``make signoff``, in 202 minutes, while CI ran on a fresh clone beside it
for 34 of them and the derivative's layout was rebuilt twice for the clock trim:

.. code-block:: text

   layout-final       pass     2 s      eco-idle-power     pass   194 s
   signoff            pass  2180 s      handoff            pass   343 s
   floorplan-final    pass    51 s      lanes8-bench       pass   171 s
   layout-checks      pass   699 s      lanes8-layout-final pass     3 s
   scan-shift         pass     8 s      lanes8-signoff     pass  2641 s
   xprop              pass     2 s      lanes8-floorplan   pass    63 s
   ring-crossing      pass     3 s      lanes8-layout-checks pass   662 s
   equivalence-final  pass    45 s      lanes8-scan-shift  pass    11 s
   idle-power         pass   252 s      lanes8-xprop       pass     5 s
   gate-compare       pass    82 s      lanes8-equivalence-final pass   124 s
   mutant-proofs      pass   272 s      lanes8-idle-power  FAIL   284 s
   eco-bench          pass    98 s      lanes8-mutant-proofs pass   229 s
   eco-layout         pass     3 s      lanes8-handoff     pass   463 s
   eco-signoff        pass  2525 s
   eco-layout-checks  pass   644 s
   eco-scan-shift     pass     8 s
   eco-xprop          pass     3 s
   eco-equivalence    pass    40 s

Every step ran on the inputs of commit ``926e40d``: the make run started at ``f0f7837``,
and the clock trim (``bb3e445``) and the ECO's phony list (``926e40d``) landed while the 5-lane steps ran,
which read neither.

Failed and not checked
----------------------

- The derivative's idle logic power is 1.232 mW against 1.229 mW, 41.4 uW above run
  038's 1.190 mW. Dynamic power rose by 40.2 uW and leakage by 1.3 uW. With every gate
  closed the dynamic part is the free-running clock network, which the new tree makes
  longer (377.0 ps of insertion at SS against 355.2). It was not split by branch and no
  fix was tried, so the ``lanes8_idle_power`` row is open and the derivative is not
  signed off. The 5-lane layouts draw 1.128 and 1.127 mW against 1.13 mW, 22 uW more than
  release 1.2's layout.
- The sign-off ran on the build that made the layouts, not on a fresh clone, so this is
  no release run.
- ``make idle-power-split`` and the bad-input targets of the layout checks
  (``make lanes8-swap-check-test``, ``make lanes8-handoff-band-test``) were not run on
  these layouts. The swap check's new trim lines were seen to fail on the DEFs above
  without the report and with one buffer too many listed.
