Clock gating
============

Run 019 found that register clocking, not logic, set release 1.0's power: 23.5 mW of
registers and 9.8 mW of clock tree in 57.9 mW, with the merge unit's 5,155 flops clocked
in every cycle for an exchange that takes 2.5% of the workload. The RTL of commit
``4bcfc26`` adds 46 clock gates to the six of release 1.0 (specification, Clock gating):
one each for the merge, statistics and gradient units, the logit buffer, the ingress and
the sequencer's pass settings, and eight in every lane for the fill, weight, start value
and result registers and each token's accumulator word. The layout was built from that
commit with 8 threads and the flow settings of run 017 unchanged (2 minutes 42 seconds),
and signed off as ``full10`` and again, with ``--record``, as ``full11``.

All twelve bench runs pass on the RTL with the same figures (4.00 MACs a cycle, merge
latency 37 cycles), and ``make gate-compare`` finds no output that differs from a copy
whose gates ``scan_en`` holds open, in any run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0 (``full9``)
     - gated (``full10``)
   * - power on the workload at TT
     - 57.90 mW
     - 44.06 mW
   * - registers
     - 23.49 mW
     - 13.51 mW
   * - clock tree buffers
     - 9.81 mW
     - 5.70 mW
   * - combinational
     - 8.49 mW
     - 8.69 mW
   * - clock gates
     - 0.01 mW
     - 0.05 mW
   * - idle logic power at TT (``make idle-power``)
     - 18.33 mW
     - 1.13 mW
   * - setup at SS
     - +34.8 ps
     - +25.1 ps
   * - hold at FF
     - +7.7 ps
     - +7.4 ps
   * - port skew at SS (limit 47.6 ps)
     - 14.4 ps
     - 26.9 ps
   * - ``clk`` insertion and skew at SS
     - 174.7 ps, 34.1 ps
     - 205.2 ps, 55.8 ps
   * - at TT
     - 127.2 ps, 23.4 ps
     - 148.9 ps, 39.8 ps
   * - at FF
     - 100.6 ps, 17.9 ps
     - 117.2 ps, 31.1 ps
   * - hold buffers (tree stage and after global route)
     - 3,284 and 2,105
     - 5,920 and 2,562
   * - global route overflow
     - 27 tracks
     - 28 tracks
   * - synthesized cells
     - 83,418
     - 82,996
   * - design area
     - 26,760 um2
     - 26,759 um2
   * - SLVT share
     - 3.7%
     - 2.8%
   * - static drop, VDD and VSS
     - 1.45%, 0.78%
     - 1.29%, 0.84%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

By unit, on the workload (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - release 1.0 mW
     - gated mW
     - gate open
   * - merge unit
     - 6.93
     - 0.64
     - 2.5%
   * - statistics unit
     - 3.34
     - 2.97
     - 86.9%
   * - each lane
     - 3.26 to 3.30
     - 2.87 to 2.91
     - 87.0%, second level 0 to 20%
   * - gradient unit
     - 1.86
     - 0.82
     - 43.3%
   * - logit buffer
     - 0.86
     - 0.76
     - 86.9%
   * - hidden ingress
     - 0.61
     - 0.54
     - 86.9%
   * - sequencer
     - 0.13
     - 0.05
     - 0.01% (settings)
   * - top level (clock tree and buffers)
     - 11.15
     - 7.29
     -

Power is 23.9% below release 1.0, against the goal of 15% (49.2 mW), and idle logic
power is 6% of release 1.0's, against half. The statistics unit gains least: its gate
follows the pass, in which the unit is busy for 37 cycles a row, about 12% of the pass.
A gate on its pipeline alone was not built, because the goal is met with 5.1 mW to
spare.

Operand isolation
-----------------

No operand registers were added to hold data steady. The combinational group is 8.69
mW, of which the lanes take 1.23 mW each, on their own multiply and accumulate work:
every lane holds columns in the workload, so the broadcast reaches no idle lane. The
merge unit's exp2, multiply-add, log2 and add units now sit behind its gate and show
0.16 mW of combinational power in all, and the statistics unit's 0.36 mW. Isolation
there could save at most those figures.

What the gates cost
-------------------

Setup at SS fell from +34.8 to +25.1 ps. The worst path is now an input port path,
``wgt_valid`` into the weight port's skid buffer, whose budget counts from the mean
arrival at the port registers. That mean moved 20 ps later than the skid's own flops at
SS, because the port registers now lie on five branches of the tree, and at FF the same
flops arrive 20 ps after the mean, so hold repair put five buffers (about 105 ps at SS)
on the path. No register-to-register path inside the block is near it.

The tree builder balanced the gated branches within 34 ps on its own estimate. After
extraction the unit gates' registers came 20 to 35 ps ahead of the lanes', and the lanes'
second-level registers latest, so the skew rose to 55.8 ps at SS against a limit of 60.
A step that put delay buffers in front of the gates whose registers came early was
tried in the tree stage: on the tree stage's own estimate every unit gate was already
within 10 ps of the lanes (the merge unit 1.6 ps ahead), so it inserted nothing, and it
was taken out again. The thin skew margin and the extra 3,093 hold buffers both come
from the difference between that estimate and the extracted tree. Balancing on the
routed database was not tried.

Global route overflow is 28 tracks on 26 edges (27 in run 017): 20 inside lane
columns, most in lanes 3 and 4 on the logit buffer's buses, and 6 along the lower edge
of the weight banks. None lies over the statistics banks now. Detailed routing ends
with no violation.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.026862 ns (at most 0.0476), u_gradient_unit.ready_in
   PASS  power        4 of 4 items passed
           total: 44.06 mW on the run test=workload, mode func, corner TT
   PASS  goals        4 of 4 items passed
           power_mw: 44.059 (at most 49.2)
   PASS  mutants      2 of 2 items passed
           all: 30 of 30 caught (2 others proved equivalent)
           control: 19 of 20 caught; survivor 104, lane 3 leading_zeros_q[0] stuck at 0

``full10`` failed only ``record``, because ``runs/signoff.csv`` still held release 1.0's
57.9 mW. ``full11`` wrote the new figures.

Own checks on the same layout: SLVT 2.8%, bit-slice 100% in every lane, clock tree
report pass at every corner. ``make idle-power`` found all 52 gates closed in its
four-state idle run of the RTL, and gives 1.13 mW: 0.56 mW in the clock tree up to the
gates, 0.49 mW in the free registers (the weight port's skid buffer 0.17, the register
file 0.11, the merge unit's port registers and phase 0.10) and 0.12 mW of leakage.
