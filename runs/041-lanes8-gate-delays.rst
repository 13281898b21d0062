Eight-lane derivative: balance delays behind the gates on the free clock
=========================================================================

Run 040's derivative drew 1.232 mW of idle logic power at TT against its limit of
1.229 mW (``make step-lanes8-idle-power``), so it was not signed off. This run finds the
cause in the clock network that runs while every gate is closed, moves part of it
behind the gates, builds the derivative anew and signs it off again.

Cause
-----

With every gate closed the dynamic part of the idle power is the free-running clock
network: the tree from ``clk`` to the 15 gates that take the free clock, the leaves of
the 366 ``clk`` registers and three memories that stay on the free clock, the
``ring_clk`` tree, and those registers' clock pins. The power script was run again on
run 040's final DEF and sign-off's extraction, listing every running clock buffer:

.. code-block:: text

   running on the free clock (run 040)       cells     uW
   tree buffers BUFx12                         21    243.6
   tree buffers BUFx8                          23    223.2
   tree buffers BUFx4                          11     45.3
   memory clock buffers BUFx12                  3     56.9
   balance delay buffers BUFx2                 37     63.8

Nine of the 37 delay buffers stand in front of first-level gates (the merge unit, the
statistics unit, the gradient unit, the hidden ingress, the sequencer's command gate,
the weight loader, lane 5 and two in front of the logit buffer's gate). The clock balance
puts them there to bring a gated branch up to the window below the latest sink, and in
front of the gate they run whenever ``clk`` runs: about 20 uW. The other delay buffers
on the free clock feed the free registers' leaves (25) and the three free memories'
buffers (3).

Release 1.5's tree (run 038) was rebuilt to the tree stage from commit ``31afcb4`` to
compare. From ``clk`` to the first-level gates and the free leaves it had 7 BUFx12, 26
BUFx8 and 19 BUFx4 tree buffers and 45 delay buffers on 1,722 um of nets (half
perimeters); run 040's tree has 15, 23 and 11 tree buffers and 37 delay buffers on 2,239
um. The tree builder's path depth grew from 5 to 8 levels to 6 to 9, and the balance's
first round saw the sinks from 318.4 to 382.7 ps where release 1.5's saw 275.3 to 342.1
ps. The rise of 40 uW most likely lies in that larger tree, which the builder made for
the new placement; release 1.5's tree was rebuilt only to the tree stage, so its idle
power by buffer was not measured. This run leaves the tree builder as it is and takes out
delay buffers that need not run.

Fix
---

``flow/clock_balance.tcl`` takes ``CLOCK_BALANCE_GATE_DELAY``. At ``behind`` (set in
``flow/lanes8/config.mk`` only) a balance delay for a branch whose gate takes the free
clock goes between the gate and its branch, so that it stops with the branch. A gate
below another gate keeps the buffer in front, where it stops with the outer gate
already. The default, ``front``, leaves the 5-lane layouts as they were.

Layouts
-------

The derivative was built from the floorplan at 7 threads (its settings file changed,
which the floorplan stage keys on). The 5-lane base layout and the ECO were built again
from the tree stage at 8 threads, because the balance script changed:

.. code-block:: text

   3bfa841de3f064a9d5877ca1d3fb5d01  build/flow/final.def          (run 040's)
   8f07e9062e46f0fd31f57c2033aff600  build/eco/flow/final.def      (run 040's)
   10c7e9f9ffa589186671ae458e0691c0  build/lanes8/flow/3_place.def (run 040's)
   3d28d4c3ae3655f1edaf2428d2c555cd  build/lanes8/flow/5_route.def
   b34f8807d2ac59a8a07aab4e295dfefa  build/lanes8/flow/final.def

The derivative's tree stage and leakage stage:

.. code-block:: text

   clock balance: round 1, clk from 318.4 to 382.7 ps (64.3)
   clock balance: round 2, clk from 328.6 to 377.6 ps (49.0)
   clock balance: round 6, clk from 344.8 to 377.6 ps (32.8)
   clock trim: 7 buffers to SLVT, latest sink 380.5 to 377.8 ps (trim point 378.0 ps), setup WNS 52.1 to 52.1 ps, hold WHS 7.4 to 7.4 ps
   after: setup WNS 35.2 ps, hold WHS 7.4 ps, 0 slew and load violations, latest sink 377.8 ps
   swapped 7480 of 11218 SLVT cells, SLVT 3738 (3.2%), moved 0

A first build put every gate's delay behind it, nested gates included. The balance gave
the statistics and merge branches two delays each where run 040 had one, and on
extraction the statistics, merge, gradient and logit-buffer branches came 5 to 14 ps
later than on run 040 (the statistics unit's from 356.8 to 366.8 ps to 370.2 to 380.8
ps), and lane 0's, whose nested gates took theirs behind them, ended at 385.0 ps against
374.2. The trim took 47 buffers, the roots of the merge and statistics
branches among them, and left hold at FF 0.6 ps worse (7.1 to 6.5 ps), so the stage
stopped as it must. Its global route had 303 tracks of overflow. Its routed DEF before the swap
drew 1,070.9 uW of dynamic power in the idle run, 15 uW under run 040's final layout.
The kept version limits the change to the 15 first-level gates, and the nested gates keep
their delays in front of them.

Idle power
----------

``make step-lanes8-idle-power`` on the new layout, with sign-off's extraction:

.. code-block:: text

   IDLE LOGIC POWER 1.2124 mW (dynamic 1.0650 mW, leakage 0.1474 mW), clocks idle
   idle power: 1.212 mW (limit 1.229 mW) pass

   running on the free clock (this run)      cells     uW
   tree buffers BUFx12                         21    248.3
   tree buffers BUFx8                          23    225.0
   tree buffers BUFx4                          11     45.2
   memory clock buffers BUFx12                  3     57.1
   balance delay buffers BUFx2                 22     35.6

The delay buffers on the free clock fell from 37 to 22 (28.2 uW) and the tree buffers
drew 6.4 uW more on the new routes. Dynamic power fell by 21.3 uW to 1,065.0 uW, and
leakage rose by 2.0 uW (the trimmed buffers and 378 more SLVT cells left after the
swap), so the idle power is 19.2 uW lower and 16.6 uW under the limit.

Sign-off
--------

The derivative's steps of ``make signoff`` ran on this build with ``--record``
(``make signoff SIGNOFF_STEPS="lanes8-bench ... lanes8-handoff" SIGNOFF_FLAGS=--record``,
the 11 steps from ``lanes8-bench`` to ``lanes8-handoff`` of ``mk/ci.mk``), on the inputs of
commit ``b144a86``, in 62 minutes:

.. code-block:: text

   SIGNOFF PASS xent_shard-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS   0.035429 ns, g_lane[7].u_lane.hidden_q[44]$_DFF_P_/QN to g_lane[7].u_lane.u_multiply.shift_q[6]$_DFF_P_/D
   hold/func/FF    0.007003 ns, wgt_data[34] to u_weight_loader.u_skid.spare_data[34]$_DFFE_PP_/D
   setup/shift/SS  0.47004 ns
   total           61.62 mW on the run test=workload,cases=cases_lanes8, mode func, corner TT
   drop/VDD        1.059 % (at most 2), 7.41 mV at g_lane[1].u_lane.u_bank0.u_macro_clock_buffer (34.128, 139.05)
   drop/VSS        0.58786 % (at most 2), 4.11 mV at clkbuf_leaf_34__2175_ (30.942, 96.12)
   port_skew       12.3 / 10.7 / 10.6 ps at SS / TT / FF (at most 47.6), 583 port registers
   mutants         30 of 30 caught, 20 of 20 in control logic

   lanes8-bench       pass   119 s      lanes8-scan-shift  pass    10 s
   lanes8-layout-final pass     3 s     lanes8-xprop       pass     4 s
   lanes8-signoff     pass  2092 s      lanes8-equivalence-final pass   107 s
   lanes8-floorplan   pass    57 s      lanes8-idle-power  pass   233 s
   lanes8-layout-checks pass   544 s    lanes8-mutant-proofs pass   182 s
                                        lanes8-handoff     pass   357 s

The own checks:

.. code-block:: text

   slvt share: 3.2% (limit 32%) pass
   bitslice share: pass (within 2.0 um, at least 95% a lane)
   swap check: 7480 cells SLVT to LVT on 73 masters, 7 clock buffers LVT to SLVT, 0 other differences in 4084355 lines pass
   clk        insertion 377.9 ps (limit 380), skew 33.3 ps (limit 60)  pass   (SS)
   clk        insertion 277.3 ps (limit 380), skew 27.2 ps (limit 60)  pass   (TT)
   clk        insertion 223.3 ps (limit 380), skew 29.0 ps (limit 60)  pass   (FF)
   ring_clk   insertion 78.1 / 57.3 / 45.2 ps, skew 1.1 ps at each corner
   chains       pass  20 chains, longest 1085 flops (at most 1100)
   SCAN SHIFT PASS
   rtl: XPROP PASS, synth: XPROP PASS
   equivalence 6_final: exit 0 after 103 s
   mutant proof: EQUIVALENT, u_accumulate.rounded_value equal in all 64 cases
   readback: func at ss, worst setup slack 35.4 ps, hold 18.3 ps
   readback: func at tt, worst setup slack 88.8 ps, hold 13.0 ps
   readback: func at ff, worst setup slack 101.5 ps, hold 6.5 ps
   readback: shift at ss, worst setup slack 470.0 ps, hold 18.3 ps
   view checks: 13 passed, 0 failed

The 5-lane steps were not run again: their layouts are run 040's byte for byte, and run
040's sign-off of them stands.

CI (``.ci/run`` on a fresh clone of ``b144a86``, empty home folder) passed its 16 steps in
1,604 s. Its routed DEFs of the base layout and of the derivative
(``3bfa841de3f064a9d5877ca1d3fb5d01``, ``3d28d4c3ae3655f1edaf2428d2c555cd``) equal this
build's.

Layout figures
--------------

=========================  ====================  ====================
Figure                     derivative, 040       derivative, 041
=========================  ====================  ====================
idle logic power, TT       1.232 mW              1.212 mW
clock insertion, SS        377.0 ps              377.9 ps
clock skew, SS             26.2 ps               33.3 ps
setup, SS / hold, FF       +35.5 / +6.3 ps       +35.4 / +7.0 ps
power on the workload, TT  61.70 mW              61.62 mW
cell area                  17,389 um2            17,401 um2
wire length                1.023 m               1.024 m
global route overflow      275 tracks            2,533 tracks
router DRC                 0                     0
=========================  ====================  ====================

The global router's last report gives 2,533 tracks on 2,367 edges over its adjusted
capacity: 860 on top-level nets, 455 on the merge unit's, 177 on the statistics unit's,
637 in the lanes' accumulators and align-and-sum stages and 387 in the lanes' other
logic. Its extra iterations stopped after the second (14,133, 5,523, then 2,533
tracks), where run 040's went on to the fifth (2,334, 971, 467, 275). It reports every
such edge with free tracks, its tightest area at 104% of what detailed routing can fill
and 0.2% of the die above 100%. Detailed routing ends with no violation, and sign-off's
routing and DRC checks pass.

Checks seen to fail
-------------------

- ``make lanes8-swap-check-test`` ran the swap check without the leakage stage's report,
  so on a layout with trimmed buffers it failed on those as well as on the moved cell
  (8 differences). With the report, as the layout checks give it (commit ``7f1c1ca``),
  it fails on the moved cell alone::

     swap check: 7480 cells SLVT to LVT on 73 masters, 7 clock buffers LVT to SLVT, 1 other differences in 4084355 lines FAIL

- ``make lanes8-handoff-band-test`` moves ``link_tx_data[0]`` 10 um west in a copy of the
  hand-off LEF, and the band check fails on it.
- ``CLOCK_BALANCE_GATE_DELAY=middle`` stops the balance script when it is sourced:
  ``clock balance: CLOCK_BALANCE_GATE_DELAY is middle, not front or behind``.

Not checked
-----------

- The latest clock sink is at 377.9 ps at SS against 380 ps, 2.1 ps of margin.
- The tree builder's deeper tree of the new placement (against release 1.5's) was
  compared but not changed; its settings were not tried.
- The global route overflow rose from 275 to 2,533 tracks with no attempt to bring it
  down.
- The hand-off read-back's hold at FF (6.5 ps) is 0.5 ps under sign-off's; the read-back
  does not name its endpoint.
- The 5-lane steps of ``make signoff`` were not run on this build, and no release run
  was made on a fresh clone; CI's fresh clone went through detailed routing only.
