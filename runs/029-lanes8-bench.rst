The 8-lane derivative's bench
=============================

The derivative is release 1.3 at ``LANES = 8``: the committed RTL, model and bench with
``eco/rtl.patch``, ``eco/model.patch``, ``eco/bench.patch`` and ``lanes8/rtl.patch``
applied, in the copy ``build/lanes8/src`` (``make lanes8-copy``). Its bench is release
1.3's, with the same 12 runs, and reads its cases from ``tests/cases_lanes8``. We wrote
those cases, ran the bench, coverage and mutants on the copy with
``signoff/xent_shard_lanes8.toml``, and tried the lane's mutant proof on the copy. Every
run used 4 threads. The final runs were on commit ``3c56ad8``, with the cases, their
script and ``mk/lanes8_bench.mk`` not yet committed. No layout was built.

Cases
-----

``scripts/lanes8_cases.py`` loads release 1.3's generator from the copy
(``build/lanes8/src/tb/gen_cases.py``, as ``eco/bench.patch`` leaves it) and calls its
``make_case`` on its own ``CASES`` entries with ``lanes=8``, for each folder that a bench
run reads. It takes about a minute on 4 processes. ``make lanes8-cases`` writes them
again and compares every file with the committed ones. The shard bases follow from 8
columns a chip, and every case keeps release 1.3's number of padding tokens:

==============  ==================  ================  ================  =======
Case            blocks, N, S, G     base at 5 lanes   base at 8 lanes   padding
==============  ==================  ================  ================  =======
workload        1, 64, 1, 1         15                24                0
chip0           1, 32, 1, 1         0                 0                 2
chip7           1, 32, 1, 1         131,067           131,064           2
token_major     1, 32, 1, 1         10                16                6
large           1, 256, 1, 1        25                40                19
groups          1, 32, 2, 2         50                80                5
special         2, 32, 1, 1         5                 8                 5
backpressure    2, 32, 1, 2         60                96                36
core_reset      2, 32, 4, 1         20                32                14
crossing        1, 32, 1, 1         35                56                0
both_resets     2, 32, 1, 1         10                16                0
partial         2, 32, 1, 2         131,062           131,056           13
==============  ==================  ================  ================  =======

Two cases needed more than ``lanes=8``:

* ``partial``: at 5 lanes its last group holds 3 lanes, and its two empty lanes are
  columns 131,070 and 131,071, so the flat block's labels on the second empty lane are
  padding. At 8 lanes ``last_lanes`` is 6, which keeps exactly those two empty lanes.
  With 3 real lanes there would be five empty ones, and the flat block labels only the
  first two, so no empty lane would carry a padding label. The flat block gives an LSE
  of -13.19 and losses of 0 and 6.81.
* ``special``: the generator gives token 24, whose zero logit makes +0.0 the running
  max, logits on lanes 0 to 4 only. At 8 lanes lanes 5 to 7 gave +0.0 as well, and their
  three exact ones in the sum hid the last-place errors of the other lanes' exp2. The
  first mutant run showed it (below). The script now gives lanes 5 to 7 the logits
  -20.5, -22 and -23, so the token's sum is that of 5 lanes.

The bench
---------

``signoff run signoff/xent_shard_lanes8.toml -j 4 --only lock,design,bench --out
build/signoff/lanes8-bench``, on the final cases:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  bench        16 of 16 items passed, 62 s
   figures: bench_lane_macs_per_cycle=4 bench_merge_latency_cycles=37

Every run ends in BENCH PASS. The 12 runs take 13.5 s together
(``rtl_simulation_s``), against the 40 s limit, and ``core_reset`` is the longest at
4.6 s. The workload run prints::

   block 0 forward pass: 16384 beats accepted in 16384 cycles
   block 0 gradient pass: 16384 beats accepted in 16384 cycles
   FIGURE lane_macs_per_cycle 4.0000
   FIGURE merge_latency_cycles 37

Seven runs print the merge latency, all 37 cycles. The ``partial`` run still reaches
the full gradient queue, since a token has two gradient beats at 8 lanes too: block 0's
gradient pass takes 17,550 cycles for its 16,384 hidden beats while the queue holds the
stream back. ``core_reset`` cuts the gradient pass at padding token 9 of block 1, as at
5 lanes. ``make lanes8-bench CI_THREADS=4`` passes the case comparison and the same
three checks (``build/signoff/ci-lanes8-bench``).

Coverage and mutants
--------------------

``signoff run signoff/xent_shard_lanes8.toml -j 4 --only
lock,design,bench,coverage,mutants --out build/signoff/lanes8-mutants`` took 11 minutes.
The first run, on cases without the ``special`` change, left one survivor:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 456 s
           note: survivor 11 (all): exp2_unit.sv:120: bit 2 of the value after
           'trailing_b = 5'(bit_index);' inverted in 'trailing_b = 5'(bit_index);',
           in the logic of u_statistics_unit.u_exp2.trailing_b (Yosys's $mux, pin A, bit 2 of 5)

Pin A is the value that passes a clear significand bit, so for a zero ``b`` the index
becomes 28 instead of 24, which sets the sticky bit of ``exp2(z - 0.0)``. Release 1.3's
draw holds the same mutant, and its ``special`` run catches it
(``build/signoff/lanes8-eco-draw``, ``signoff/xent_shard_eco.toml`` with the same
checks). The 8-lane mutated bench, run again on the new ``special`` case, fails with::

   BENCH FAIL: link TX: own partial 24 is token 24 M 00000000 S 3ffd414d, expected token 24 M 00000000 S 3ffd414e

and passes with no mutant. The second run, on the final cases:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 113 s
   PASS  bench        16 of 16 items passed, 117 s
   PASS  mutants      2 of 2 items passed, 455 s
           note: control: set aside by rule, without proof, and redrawn: 97

.. list-table::
   :header-rows: 1
   :widths: 28 16 20 18 18

   * - Figure
     - bar
     - release 1.3 (run 026)
     - 8 lanes, first
     - 8 lanes, final
   * - lines
     - 90%
     - 99.3%
     - 99.18%
     - 99.18% (1,691 of 1,705)
   * - branches
     - 90%
     - 98.8%
     - 98.57%
     - 98.57% (968 of 982)
   * - mutants, all
     - 26 of 30
     - 30 of 30
     - 29 of 30
     - 30 of 30 (18 and 22 proved equivalent)
   * - mutants, control
     - 14 of 20
     - 19 of 20
     - 20 of 20
     - 20 of 20 (97 set aside)
   * - lane MACs a cycle
     - at least 3.92
     - 4.00
     - 4.00
     - 4.00
   * - merge latency, cycles
     - at most 40
     - 37
     - 37
     - 37

The control draw differs from release 1.3's, which is drawn over five lane instances.
Its mutant 104 is now the hidden ingress's ``label_valid`` stuck at 0, caught by
``chip7``, and the lane's leading-zero mutant of release 1.3 is not drawn. Mutant 97
(lane 7's bank 0 read enable held at 1) was set aside by sign-off's memory rule. The
uncovered lines and branches are the same in both runs.

Mutant proof
------------

``make lanes8-mutant-proof`` runs the proof of ``make mutant-proofs`` and its control on
the copy's lane RTL, in ``build/mutant_proof_lanes8``. Both stop before any proof:

.. code-block:: text

   mutant proof: UNDECIDED, no equivalence status in matched.log
   mutant proof control: expected a difference, exit 2

``matched.log`` gives ``unknown module 'clock_gate'`` at ``lane.sv:71``. The lane has
instantiated ``clock_gate`` since its registers were gated in release 1.1, and
``LANE_RTL`` does not list ``rtl/clock_gate.sv``. ``make mutant-proof-lane`` on the
committed 5-lane sources fails in the same way. With ``clock_gate.sv`` and the gating
cell's model added, the equivalence step stops at the model's latch, for which it has
no SAT model. As a trial we replaced the cell by one whose ``GCLK`` is ``CLK``, which
holds every lane gate open (``build/mutant_proof_lanes8/open_gate_trial``):

.. code-block:: text

   mutant proof: EQUIVALENT, u_accumulate.rounded_value equal in all 64 cases (slowest 24 s, 124 s in all)
   mutant proof: DIFFERENT, the frontier differs with u_align_sum.leading_zeros_q = 0 (35 of 64 cases)

That proves the lane with its gates open, not the gated lane, so the make target was
left as the 5-lane one.

Not checked
-----------

* The mutant proof of the lane fails on the copy and on the committed sources, for the
  reason above. Only the open-gate trial gives a result.
* No activity file was read. The bench check writes none, and the workload's activity
  is taken by the power check, which needs the derivative's layout, as do gatesim and
  every layout check.
* At 8 lanes the gradient unit never completes a beat at a lane with ``lane[1:0] ==
  0``, so the else branch of ``gradient_unit.sv:282`` cannot be covered. The other
  directed lane values of ``special`` name lanes 0, 3 and 4 only.
* ``core_reset`` fills the bench's weight memory exactly (16,384 words at 8 lanes), so a
  larger 8-lane case would not fit the bench.
