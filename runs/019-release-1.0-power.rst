Power of release 1.0
====================

Release 1.0 (commit ``6d583e2``) signs off at 57.9 mW at TT on the workload, with the
memories counted at their specified 16.0 mW. This record splits that figure from the
instance table of sign-off's power check in run ``full9``
(``scripts/power_breakdown.py build/signoff/full9/power/instances.tsv``), and adds the
idle figure of ``make idle-power``. Nothing was built for it.

Workload
--------

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Group
     - mW
   * - registers (16,581 scan flops)
     - 23.49
   * - clock tree buffers
     - 9.81
   * - combinational logic
     - 8.49
   * - clock gates (6)
     - 0.01
   * - logic
     - 41.79
   * - leakage (part of the above)
     - 0.14
   * - memories, specified
     - 16.0

The clock tree group holds every buffer that the tree builder and the memory clock step
placed. Counted that way it is 0.2 mW above the 9.6 mW that a split by the tree
builder's names alone gives, and the combinational group is smaller by as much.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - mW
     - registers mW
     - flops
     - uW a flop
   * - merge unit
     - 6.93
     - 6.75
     - 5,155
     - 1.31
   * - statistics unit
     - 3.34
     - 2.93
     - 2,160
     - 1.36
   * - each lane
     - 3.26 to 3.30
     - 2.00 to 2.02
     - 1,261
     - 1.60
   * - gradient unit
     - 1.86
     - 1.85
     - 1,447
     - 1.28
   * - top level (clock tree 9.58, other 1.56)
     - 11.15
     - 0
     - 1
     -
   * - logit buffer
     - 0.86
     - 0.84
     - 669
     - 1.26
   * - hidden ingress
     - 0.61
     - 0.52
     - 331
     - 1.57
   * - weight loader
     - 0.33
     - 0.26
     - 235
     - 1.10
   * - sequencer
     - 0.13
     - 0.13
     - 103
     - 1.31
   * - register file
     - 0.12
     - 0.12
     - 95
     - 1.31

A flop costs about 1.3 uW when its clock runs and it holds its value, which is almost
all of the merge unit's 6.75 mW, since the merge unit works only in the exchange (2.5%
of the workload's cycles). The lanes' flops cost more, 1.6 uW, because their data
changes. Leakage is 0.14 mW in all, so swapping threshold voltages would gain nothing.

Idle
----

``make idle-power`` (``scripts/idle_power.sv`` and ``scripts/idle_power.tcl``) runs the
same kind of analysis at TT on the layout and its sign-off extraction, with the clocks
running, no traffic, and every gate at the level that the RTL gives it after both
resets. On release 1.0 every one of the six gates is closed at idle.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group
     - idle mW
     - every gate open mW
   * - registers
     - 12.07
     -
   * - clock tree buffers
     - 6.19
     -
   * - combinational (leakage only)
     - 0.07
     -
   * - logic
     - 18.33
     - 30.17

Of the 18.33 mW, the merge unit takes 6.16, the statistics unit 2.62 and the gradient
unit 1.73, all of it register clocking.

Where the registers load
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - States in which its registers load
   * - merge unit
     - an exchange, from its start to the last LSE write or the abort, and the fold
       pipeline's drain; the link port registers in every cycle
   * - statistics unit
     - a row of a forward pass (37 cycles a row) and the gradient pass's exp2 requests;
       its banks also in the exchange
   * - gradient unit
     - a row of a gradient pass and the output queue until the last beat is taken
   * - logit buffer, hidden ingress
     - from the arming of a pass to its last row
   * - sequencer
     - the pass settings only on a command; state and status on events
   * - weight loader
     - a written fill word
   * - lane
     - a pass, and a fill word

Within a lane, the workload's activity (toggles a cycle at each flop's output, run
``full9``) picks out the registers that load at most one cycle in four. The pipeline
registers toggle 0.23 to 0.40 times a cycle, because they load every cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Lane registers
     - toggles a cycle
     - Load
   * - fill address, bank and data (73)
     - 0.02
     - the lane's own fill words
   * - weight word (64)
     - 0.07
     - the cycle after a bank read, one beat in four
   * - accumulator words (4 x 32)
     - 0.07
     - each its own token's beat, one in four
   * - start values (4 x 32)
     - 0
     - a prefetch, once a column group
   * - result word (32)
     - 0.002
     - a token's last word

The gating plan that follows from these figures is in the specification (Clock gating),
and run 020 builds it.
