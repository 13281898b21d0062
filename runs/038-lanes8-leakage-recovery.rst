Eight-lane derivative: leakage recovery on the routed layout
============================================================

Run 035 measured 1.231 mW of idle logic power on the derivative, over its limit, and the
excess was leakage. Timing repair had left 9,673 SLVT cells (8.3% of the logic cells) in
run 034's routed layout, and at TT an SLVT cell leaks about ten times as much as its LVT
twin. Most of their paths had slack to spare once routed.

Fix
---

A new stage of the derivative's flow, ``flow/leakage_recovery.tcl`` between the route ECO
and the finishing stage, swaps each SLVT cell to its LVT twin wherever setup at SS keeps
35 ps on sign-off's extraction (specification, Leakage recovery). Clock-network cells are
left alone. The twins share footprint, pins and routing blockages, so no wire is routed
again and no cell moves. The layout is run 034's placement and routing, built again from
the committed files at 7 threads; its routed DEF is run 034's, byte for byte
(``03cdd38b204c0e89a0a28b873bfa18b2``).

.. code-block:: text

   cells 117234, SLVT 9673 (8.3%), in clock networks 0, candidates 9673
   before: setup WNS 46.6 ps, hold WHS 6.8 ps, 0 slew and load violations
   tier 200 ps: 600 swapped, 0 taken back, WNS 46.6 ps
   tier 120 ps: 2035 swapped, 152 taken back, WNS 40.0 ps
   tier 80 ps: 6236 swapped, 3213 taken back, WNS 35.1 ps
   tier 60 ps: 3429 swapped, 2995 taken back, WNS 35.1 ps
   tier 45 ps: 3494 swapped, 3409 taken back, WNS 35.1 ps
   tier 35 ps: 3648 swapped, 3634 taken back, WNS 35.1 ps
   after: setup WNS 35.1 ps, hold WHS 6.8 ps, 0 slew and load violations
   swapped 6039 of 9673 SLVT cells, SLVT 3634 (3.1%), moved 0

   swap check: 6039 cells SLVT to LVT on 79 masters, 0 other differences in 4059475 lines pass

The final DEF is ``da97d97c73433c5a7ba0ec01743c6f1f``. Then
``signoff run signoff/xent_shard_lanes8.toml -j 8 --record`` ran on it in 34 minutes and
wrote the derivative's figures into ``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS   0.035676 ns, u_sequencer.pass_number[2]$_DFFE_PP_/QN to u_hidden_ingress.column_group[10]$_DFFE_PP_/D
   hold/func/FF    0.006821 ns, a scan link in the merge unit
   total           61.03 mW on the run test=workload,cases=cases_lanes8, mode func, corner TT
   drop/VDD        0.97286 % (at most 2), 6.81 mV at clock_delay9672 (53.757, 139.05)
   drop/VSS        0.83829 % (at most 2), 5.87 mV at clkbuf_3_0__f__2180_ (124.038, 96.12)
   SIGNOFF PASS xent_shard-lanes8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on the same build:

.. code-block:: text

   idle power: 1.190 mW (limit 1.23 mW) pass      (IDLE LOGIC POWER 1.1902 mW, dynamic 1.0461 mW, leakage 0.1441 mW)
   slvt share: 3.1% (limit 32%) pass
   bitslice share: pass (within 2.0 um, at least 95% a lane)
   clk        insertion 355.2 ps (limit 380), skew 36.7 ps (limit 60)  pass
   clk        insertion 258.4 ps (limit 380), skew 30.7 ps (limit 60)  pass
   clk        insertion 204.8 ps (limit 380), skew 27.9 ps (limit 60)  pass
   chains       pass  20 chains, longest 1086 flops (at most 1100)
   SCAN SHIFT PASS
   equivalence 6_final: exit 0 after 105 s
   readback: func at ss, worst setup slack 35.7 ps, hold 23.7 ps
   view checks: 13 passed, 0 failed

The idle-power line printed the derivative's limit of 1.229 mW, from the rebuilt split,
with two decimals. The check now prints the limit as given.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 035
     - Run 038
   * - SLVT cells (share of logic cells)
     - 9,673 (8.3%)
     - 3,634 (3.1%)
   * - setup at SS, TT, FF (sign-off)
     - +49.0, +88.4, +100.1 ps
     - +35.7, +88.4, +100.1 ps
   * - hold at FF (sign-off)
     - +6.8 ps
     - +6.8 ps
   * - setup in ``shift`` at SS (sign-off)
     - +435.3 ps
     - +435.3 ps
   * - ``clk`` insertion and skew, SS / TT / FF
     - 355.2 / 258.4 / 204.8 ps, 36.7 / 30.7 / 27.9 ps
     - the same to 0.1 ps
   * - port skew at SS, TT, FF (sign-off)
     - 18.2, 13.2, 11.8 ps
     - 18.2, 13.2, 11.8 ps
   * - idle logic power at TT
     - 1.231 mW (leakage 185.3 uW)
     - 1.190 mW (leakage 144.1 uW)
   * - power on the workload at TT (sign-off)
     - 61.19 mW
     - 61.03 mW
   * - static drop, VDD and VSS
     - 0.975%, 0.839%
     - 0.973%, 0.838%
   * - cell area, wire length
     - 17,366 um2, 1.015 m
     - the same
   * - hand-off read-back, ``func`` at SS
     - +50.4 and +16.0 ps
     - +35.7 and +23.7 ps

The worst setup path at SS moved from ``wgt_valid`` into the weight loader to a sequencer
to hidden-ingress path, and the swap took 13.3 ps of the 49.0 ps; the stage's own view
read 35.1 ps against sign-off's 35.7 ps. Hold at SS gained 7.7 ps on the read-back,
because slower cells lengthen the short paths too. The paths at TT and FF through the
logit buffer's read data keep their slack.

Checks seen to fail
-------------------

- ``make lanes8-swap-check-test`` moves one swapped inverter by 54 nm in a copy of the
  swapped DEF. The check fails on that line::

     swap check: line 138025: - _3500_ INVx1_ASAP7_75t_L + PLACED ( 204498 3240 ) FN ; | - _3500_ INVx1_ASAP7_75t_L + PLACED ( 204552 3240 ) FN ;
     swap check: 6039 cells SLVT to LVT on 79 masters, 1 other differences in 4059475 lines FAIL

- The stage run on a copy of the routed database with ``LEAKAGE_SETUP_KEEP=60``, above
  the layout's 46.6 ps, stops before it swaps anything::

     Error: leakage_recovery.tcl, 148 leakage recovery: setup WNS 46.6 ps is already below the 60.0 ps to keep

Not checked
-----------

- The stage's take-back is coarse. A path under the margin takes back every cell of its
  tier on it, and a cell is tried again in the next tier, so another order could swap
  more cells. Other orders were not tried.
- Fill, tap and decap cells stay SLVT where the fill stage placed them. They have no
  Liberty view, so no analysis here counts their leakage.
- The flow's SDC leaves ``scan_en`` free, so the stage also keeps 35 ps on scan-enable
  paths that sign-off holds at 0 in ``func``.
- The stage's own run time was not measured apart from the finishing stage (both together
  took 2 minutes).
