========================
xent_shard specification
========================

xent_shard is the cross-entropy shard engine that sits beside each tensor cluster of the
accelerator. Eight chips form a tensor-parallel group, and each chip's engine holds one
vocabulary shard of ``G`` column groups of ``LANES`` columns. The engine streams the
cluster's hidden states past the weights of its columns, keeps each token's running max
and sum of exponentials, trades these partials with the seven peers, and then makes a
second pass that emits the logit gradients (softmax minus one-hot, BF16) and the
per-token loss (FP32).

The block is hardened flat as one level on ASAP7 at 1.05 GHz (period 0.952 ns). ``LANES``
is the sizing parameter, 4 to 8 allowed, and is 5 as set from the first synthesis (see
`Area and outline`_). Every figure below is for ``LANES = 5`` unless it says otherwise.

What is seen at the ports and in the registers (handshakes, flit and packet formats,
command rules, register map) is specified in the interface specification
(``doc/interface.rst``). This document is the plan behind it.


Data flow
=========

A block is ``N`` tokens, 32 to 256 in steps of 4. The hidden dimension is cut into ``S``
slices of 1,024 elements, and the shard into ``G`` column groups of ``LANES`` columns.
For each block ``b`` the engine runs three steps:

* Forward pass F(b). For every column group ``g`` and every slice ``s`` the whole block
  streams once past the lanes. Each lane holds one column's 1,024 weights of the slice
  and adds the slice's contribution to each token's partial logit. At the last slice of
  a group the final logits go to the statistics unit, which folds them into the token's
  row of the accumulating statistics bank.
* Exchange X(b). The merge unit sends the own partial (running max ``M``, sum ``S``) of
  every token to the collective engine, folds the seven peers' partials into the row as
  they arrive, and writes the token's log-sum-exp (LSE).
* Gradient pass G(b). The same hidden states and weights stream again. The logits are
  recomputed, and the gradient unit turns them into gradients with the LSE of the
  exchanging bank and emits the loss.

There are two statistics banks. The forward pass accumulates into the bank named by
``bank_sel`` (the accumulating bank), while the exchange and the gradient pass use the
other one (the exchanging bank). A SWAP command exchanges the roles between F(b) and
X(b), so the order is F(b), SWAP, X(b) beside F(b+1), G(b), SWAP, X(b+1) beside F(b+2),
and so on.

Partial last group
------------------

A shard need not be a whole number of groups. With ``LANES = 5`` a shard of 16,384
columns (a 131,072-entry vocabulary over eight chips) is 3,277 groups, and the last one
has 4 columns. The LAST_LANES register gives the number of lanes of the last group that
hold a column, 1 to ``LANES``, so the shard has ``C = (G - 1) * LANES + LAST_LANES``
columns. The lanes of the last group at or beyond LAST_LANES are empty. They are still
filled and computed, because the streams keep their format, but their logits are left
out of everything that follows:

* the group maximum and the sum of exponentials, as if the logit were minus infinity
  (a zero weight gives a logit of 0, which would add a whole term to the sum),
* the label match, because the empty lane's column index is the next shard's first
  column, whose label belongs to that shard,
* the gradient beats, where the lane's gradient is +0.0.

We count lanes of the last group rather than columns of the shard, because GROUPS
already sets the length of a pass and a second count could disagree with it. The lane
enable is then a compare of the lane index with a 4-bit value that is fixed during the
pass. The reset value ``LANES`` keeps every lane, which is the whole-group behaviour.

Statistics bank contents
------------------------

The sequencer keeps the content of each statistics bank: none, own partials or LSEs. A
forward pass into a bank empties it when it is armed and leaves own partials when it
finishes. An exchange empties it when it is accepted and leaves LSEs when it is done, so
an aborted exchange leaves it empty. A core reset empties both. EXCHANGE is accepted
only on own partials and GRADIENT only on LSEs, with the rest of the command rules in the
interface specification. The state lives at the command, where a refusal is seen, and
not in the rows, because a 128-bit row has no room left for a flag beside the fold.

An exchange overwrites each row with its fold, and the own partial is gone once the
first peer of that token is folded. Without this rule a second EXCHANGE after an abort
would send the folds as own partials, and every peer would count them again (eight chips
that each held ``S = 1`` and had folded three peers would send ``S = 4``, and the LSE
would be 5 in place of 3). A second EXCHANGE after a completed one would send LSEs, and a
GRADIENT after an abort would take fold counts for LSEs.

Logits are pre-scaled by log2 e in the weights, so every exponential is exp2 and the LSE
and the loss are in base-2 units.

Stream order
------------

The hidden stream carries four BF16 elements a beat. Four tokens are interleaved, so a
token group of tokens ``4t .. 4t+3`` takes 1,024 beats, word ``k`` of token ``4t + j``
being beat ``4k + j``. A pass is::

    for g in 0 .. G-1
      for s in 0 .. S-1
        for t in 0 .. N/4-1
          for k in 0 .. 255
            for j in 0 .. 3
              beat: elements 4k .. 4k+3 of slice s of token 4t+j

so a pass is ``G * S * N * 256`` beats. Weights come as fills of one slice for all
lanes, ``LANES * 256`` words, lane-major, in the order the slices are read. Each
lane's pair of weight macros is a ping-pong pair: a fill writes the idle bank while the
running slice reads the other. The exact port framing (``hid_first``, ``wgt_first``,
realignment after a reset) is in the interface specification.

Both streams carry a 4-bit pass number, ``hid_pass`` with the first beat of a pass and
``wgt_pass`` with the first word of each fill, and the FORWARD or GRADIENT command names
the number of the pass it arms. The ingress starts a pass only at a first beat that
carries the armed number. After a core reset the loader waits for the first pass to be
armed and starts at the first fill that carries its number. We need the number because a
mark alone realigns the two streams at different points. A reset during slice 1 of a
4-slice pass, with fills 0 to 2 already sent, would start the weights at the cut pass's
fill 3 while the hidden stream starts at the next pass's beat 0. Marking only a pass's
first fill is not enough either, because the next pass's first fill may have been sent
ahead before the reset, and the streams would then realign one pass apart.

Each lane reads one weight word every 4 cycles and uses it for the 4 tokens of the group.
Each token's accumulation therefore recurs every 4 cycles, and the FP32 add is a 4-stage
loop shared by the interleaved tokens.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Hidden ingress
     - ``hidden_ingress``
     - skid buffer on the hidden port, pass position counters, stall rules, broadcast
       registers, prefetch requests
   * - Weight loader
     - ``weight_loader``
     - writes each fill lane-major into the idle bank of every lane, on a gated clock
   * - Lane (``LANES`` copies)
     - ``lane``
     - two 256x64 weight banks, four BF16 multipliers, window align and sum, FP32
       accumulate loop
   * - Logit buffer
     - ``logit_buffer``
     - one 256x256 macro of FP32 partial logits, prefetch of start values, row stream to
       the east units
   * - Statistics unit
     - ``statistics_unit``
     - cross-lane max tree, shared exp2, lane sum, online merge into the two 256x128
       statistics banks
   * - Merge unit
     - ``merge_unit``
     - exchange link, receive buffer, fold of peer partials, log2, LSE write
   * - Gradient unit
     - ``gradient_unit``
     - exp2(z - LSE), minus one-hot, BF16 rounding, loss, output FIFO
   * - Sequencer
     - ``sequencer``
     - commands, pass and exchange state, weight bank bookkeeping, statistics bank
       contents, status
   * - Register ring
     - ``ring_node``, ``register_file``
     - ring packets in the ring clock domain, four-phase crossing to the core registers
   * - Function units
     - ``exp2_unit``, ``log2_unit``, ``fp32_add``, ``fp32_fma``
     - fixed-latency pipelines, one operation a cycle, no stall

The macros, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x128``, ``sram_256x256``, ``clock_gate`` and ``synchronizer``.

Hidden ingress and broadcast
----------------------------

The hidden port is registered into a two-entry skid buffer. A beat issues to the
broadcast registers when the weight bank of its slice is full, when (at the first beat
of a token group) the east side holds no more than the previous group's rows not yet
consumed, and when a pass is running or armed. The broadcast registers drive one bus
west to east through the lane band, and each lane registers it once at its own column.

The ingress also asks the logit buffer for the start values of the next token group. The
request is made at word 16 of the current group, because the lanes take the next group's
start values only after this group's own have been used (after word 4).

Lane pipeline
-------------

Cycle 0 is the cycle in which a beat is on the broadcast bus.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Stage
     - Registers
     - Work
   * - 1
     - ``data_q``
     - broadcast beat registered at the lane's column, weight read started on ``j = 0``
   * - 2, 3
     - ``hidden_delay_q``, ``hidden_q``, ``weight_q``
     - hidden beat delayed to meet the weight word, which is held for the four tokens
   * - 4
     - ``u_multiply/product_q``
     - four exact 8x8-bit significand products, exponent sums, largest exponent and the
       alignment shifts
   * - 5 to 8
     - ``u_align_sum``: ``aligned_q``, ``sum_q``, ``magnitude_q``, ``normal_q``
     - align into the 32-bit window, signed sum, magnitude and leading zeros, normalize
   * - 9 to 12
     - ``u_accumulate``: ``big_q``/``small_q``, ``add_q``, ``round_q``, ``acc_q``
     - FP32 accumulate loop: align against the token's running sum (or its start value,
       or +0.0), add, normalize and round once, write back ``acc_q`` (and ``result_q``
       on ``k = 255``)

A token's result leaves the lane 12 cycles after its ``k = 255`` beat, and all lanes give
their results in the same cycle. A fill word reaches the macro one cycle after it is
presented to the lane. A read and a fill of the same bank in one cycle would collide on
the single-port macro, so the loader only fills the bank that no running slice reads.

Logit buffer
------------

The logit buffer holds one 256-bit row per token (lane ``l`` in bits ``32l+31 .. 32l``).
A token group touches it three ways: the lanes' results are written at the group's end,
the next group's start values are read ahead (prefetch, for slices after the first),
and on the last slice of a column group the final rows are read again and streamed to
the east units. The single port serves these in the order: result write, prefetch read,
stream read. Result writes come first because the lanes cannot hold their results, and
the reads have hundreds of cycles of slack (see `Logit buffer port schedule`_).

Statistics unit
---------------

The statistics unit takes one forward row at a time. It reads the token's old row, finds
the group maximum in a pipelined tree over the lanes, starts the exp2 of lane ``l`` at
``4 + 3l`` cycles so that each result meets the single FP32 adder as the previous sum
leaves it, scales the old sum with the shared exp2 and ends with one multiply-add. The
row is written ``4 + 1 + 13 + 3 * LANES + 4`` cycles after it is taken, 37 cycles at
``LANES = 5``. The same exp2 serves the gradient unit, because the forward and gradient
passes never run at the same time.

An empty lane of the last group is masked without changing this schedule. A per-lane
enable is registered with the row's logits. An empty lane's logit register takes lane
0's logit instead, so the maximum tree is unchanged in depth and its result is that of
the real lanes (lane 0 always holds a column). The empty lane's exp2 is issued with
operands -256.0 and +0.0, whose result is +0.0 by the range rule, so the adder adds
exactly +0.0 and the sum is that of the real lanes. The label match takes enabled lanes
only.

Merge unit
----------

At the start of an exchange the merge unit reads every row of the exchanging bank once
and sends the own partials in token order, one per credit. It folds a peer flit only
into a row whose own partial has already been sent. The bank is single-port, so folds
read on even cycles and write on odd ones, and the merge takes at most one flit every 2
cycles. The receive buffer holds 2 flits and grants at most 2 credits.

The fold pipeline, counted from the bank read of the row:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Cycles
     - Position
   * - bank read, data at the next cycle
     - 1
     - 0 to 1
   * - row registered from the macro
     - 1
     - 1 to 2
   * - compare maxima, select big and small
     - 1
     - 2 to 3
   * - exp2 of (smaller max minus larger max)
     - 13
     - 3 to 16
   * - multiply-add ``s_big + s_small * e``, one rounding
     - 4
     - 16 to 20
   * - log2 of the sum (last fold only)
     - 12
     - 20 to 32
   * - add of ``M``
     - 3
     - 32 to 35
   * - bank write of the row
     -
     - 35

Each fold writes its row back. The seventh fold of a token writes the LSE, and the others
write the fold count into the LSE field. A flit whose token is between its read and its
write waits in the buffer, so the result is right in any arrival order.

Gradient unit
-------------

The gradient unit reads the token's row (LSE and label logit) from the exchanging bank,
issues one exp2 per lane through the shared unit, rounds ``p - onehot`` to BF16 in three
stages and packs the beats. An empty lane of the last group gets the exp2 operands -256.0
and +0.0 and no one-hot, so its gradient is +0.0. At the last column group the unit adds
the loss beat. An 8-beat output FIFO decouples the port. The port registers hold a beat
until the edge at which ``grad_ready`` is high and then load the FIFO's next beat, so the
port can send a beat every cycle. That is far more than a pass needs, 3 beats a token at
most (2 gradient beats and the loss beat at ``LANES = 5``) per 256 cycles.

Function units
--------------

``exp2_unit`` and ``log2_unit`` are shift-add (CORDIC) pipelines in hyperbolic mode with
two iterations a stage. ``exp2_unit`` has a latency of 13 cycles and ``log2_unit`` of 12,
``fp32_add`` of 3 and ``fp32_fma`` of 4. There are three exp2 and log2 units in all: one exp2 shared
by the statistics and gradient units, and one exp2 and one log2 in the merge unit. Each
unit exports its latency as a parameter, and every caller checks in simulation that the
unit's results come at the latency it assumes.

``exp2_unit`` stages:

#. order the operands and align them
#. difference to fixed point (24 fraction bits), integer part, range checks
#. table seed (which contains the first rotation) and the second rotation
#. stages 4 to 11, two rotations each
#. last rotation and normalize
#. rounding to FP32


Arithmetic
==========

The Python model (``model/arith.py`` for the primitives, ``model/xent_model.py`` for the
block) is the definition. This section states the same rules in words. Every result of
the block is bit-exact against the model.

Formats and rounding
--------------------

BF16 is the top 16 bits of FP32. The canonical NaN is ``0x7FC00000`` in FP32 and
``0x7FC0`` in BF16. Every unit follows these rules:

* An input with exponent field 0 (zero or subnormal) is zero. An input with exponent
  field 255 (infinity or NaN) is NaN.
* A result is the exact value rounded once to 24 significant bits (FP32) or 8 (BF16),
  to nearest even, at unbounded exponent.
* A rounded magnitude below 2^-126, and an exact zero, give +0.0. No result is ever -0.0
  or subnormal.
* A rounded magnitude above the largest finite value gives NaN. No block result is ever
  infinite.
* NaN in gives the canonical NaN out.

Lane dot step
-------------

Each beat gives each lane four hidden elements ``a_i`` and four weights ``w_i``.

* A product with a zero operand is left out. For the others, ``s_i = sa xor sw``,
  ``P_i = (0x80 | ma) * (0x80 | mw)`` (16 bits, in [2^14, 2^16)) and
  ``E_i = ea + ew`` (biased exponents, 2 to 508).
* ``Emax`` is the largest ``E_i``. With no product left, the step adds +0.
* ``A_i = (P_i << 16) >> (Emax - E_i)``, zero when the shift is 32 or more, negated when
  ``s_i`` is set. Bits shifted out are dropped (the 32-bit window).
* ``T`` is the sum of the four ``A_i`` (35-bit two's complement), and the step's value is
  ``T * 2^(Emax - 284)``.
* A NaN among the eight inputs makes the step NaN.

The accumulator is updated as ``acc = round(acc + T * 2^(Emax - 284))`` with one
rounding. It starts at +0.0 on slice 0 of each column group and from the logit buffer on
later slices, so the order is the hidden-index order, ``k = 0 .. 255`` within a slice and
the slices in order. A NaN accumulator stays NaN.

exp2
----

``exp2_unit`` takes FP32 operands ``a`` and ``b`` and returns ``exp2(a - b)``. In the
block ``a <= b`` always holds.

* A NaN operand gives NaN. The difference ``d = a - b`` is exact. If ``d >= 0`` the
  result is 1.0.
* ``x = floor(d * 2^24)`` (two's complement, truncated toward minus infinity). If
  ``x < -150 * 2^24`` the result is +0.0.
* ``x = I + f`` with ``I = floor(x)`` and ``f`` in [0, 1) with 24 fraction bits. The
  result is ``round(w * 2^(I - 24))`` with the rules above, where ``w`` approximates
  ``2^f`` in units of 2^-24.
* ``f = h/64 + r``, ``h`` the top 6 fraction bits and ``r`` the remaining 18.
  ``w_0 = T_exp[h]`` with ``T_exp[h] = 2^(h/64 + 1/128) / K``, and the residual is
  centred on that point, ``z_0 = r - 2^-7``. ``K`` is the gain of the iterations,
  the product of ``sqrt(1 - 4^-i)`` over the iteration list.
* The iteration list is 8, 9, 10, 11, 12, 13, 13, 14, 15, ..., 25 (19 iterations, 13
  repeated for convergence). In each, with ``sigma = +1`` when ``z >= 0`` and -1
  otherwise, ``w = w + sigma * round(w / 2^i)`` and
  ``z = z - sigma * atanh(2^-i) / ln 2``. The shifted term is rounded to nearest with ties
  up, which the hardware does by feeding the last bit shifted out in as carry.
* The residual is held scaled by ``2^i`` (register ``Z = z * 2^i``, 24 fraction bits) and
  doubled when ``i`` advances, so the angle constants ``atanh(2^-i) * 2^i / ln 2``
  (close to 1/ln 2 for every ``i``) keep their precision to the last iteration.

The rotation runs on the projection ``w = x + y`` of the hyperbolic vector, where one
step multiplies ``w`` by ``1 + sigma * 2^-i = sqrt(1 - 4^-i) * e^(sigma * atanh(2^-i))``.
The start vector carries ``1/K``, so the final ``w`` is ``2^f`` with no scaling
afterwards. The 64-entry table replaces the first seven iterations, and the
iterations from 8 cover the residual range ``|z_0| <= 2^-7``. The RTL indexes its seed
table by ``h`` and the sign of ``z_0``, so each of its 128 entries holds the vector after
the first iteration. The result is the same bit for bit.

log2
----

``log2_unit`` takes an FP32 ``S`` and returns ``log2(S)``.

* NaN, zero and negative ``S`` give NaN.
* ``S = 2^e * m`` with ``m`` in [1, 2). A power of two (``m = 1``) gives exactly ``e``
  and skips the loop.
* ``h`` is the top 6 bits of the 23-bit mantissa field and ``c = 1 + h/64 + 1/128``.
  The loop starts from ``x_0 = m + c``, ``y_0 = m - c`` and ``z_0 = T_log[h]`` with
  ``T_log[h] = log2(c)``.
* The iteration list is 9, 10, 11, 12, 13, 13, 14, ..., 26 (19 iterations). In each,
  with ``sigma = +1`` when ``y < 0`` and -1 otherwise, ``x = x + sigma * round(y / 2^i)``,
  ``y = y + sigma * x / 2^i`` (both from the old values) and
  ``z = z - sigma * 2 * atanh(2^-i) / ln 2``.
* ``y`` is held scaled by ``2^i`` and doubled when ``i`` advances, so its update is
  exact. The term added to ``x`` is rounded to nearest with ties up.
* The result is ``e + z`` as a fixed-point number with 24 fraction bits, rounded to FP32.

Vectoring drives ``y`` to zero, and ``z`` ends at
``log2(c) + 2 * atanh((m - c)/(m + c)) / ln 2 = log2(m)``. As for exp2, the RTL seed
table holds the state after the first iteration, indexed by ``h`` and the sign of
``y_0``.

Every table entry is the real value rounded to nearest even on the 2^-24 grid. The
model computes the tables at 60 decimal digits, and the RTL seed and angle modules are
generated from the same values.

Add, multiply-add and max
-------------------------

* ``fp32_add(a, b)`` is a general signed add with one rounding.
* ``fp32_fma(c, a, b)`` is ``round(c + a * b)`` with one rounding. In the block every
  operand is 0 or more, or NaN.
* ``max(a, b)`` is NaN when either is NaN and otherwise the larger. A zero result is
  +0.0, and on a tie the first operand is kept.

Statistics, fold and LSE
------------------------

In this section ``S`` is the sum of exponentials, not the slice count. For each token,
at the last slice of column group ``g``, with ``z_l`` the final logits of the lanes
that hold a column (``l = 0 .. LANES-1``, and ``l = 0 .. LAST_LANES-1`` in the last
group):

* ``m_g`` is the maximum of the ``z_l``.
* For ``g = 0``: ``M = m_g`` and ``S = sum``, where ``sum`` starts at +0.0 and adds
  ``exp2(z_l - M)`` lane by lane in lane order, one rounding an add.
* For ``g > 0``: ``M = max(M_old, m_g)``, ``sum`` as above with the new ``M``, and
  ``S = fp32_fma(sum, S_old, exp2(M_old - M))``.
* If the label is one of the group's columns, that is ``label - SHARD_BASE - g*LANES``
  is a lane that holds a column, ``z_label`` is that lane's logit. A token whose label is
  outside the shard keeps ``z_label = 0``.

The logits of empty lanes take no part, whatever their value (NaN included).

The merge folds each peer flit ``(m_b, s_b)`` into the row ``(m_a, s_a)``, starting from
the own partial and taking the peers in arrival order:

* ``M = max(m_a, m_b)`` and ``S = fp32_fma(s_big, s_small, exp2(m_small - M))``, where
  ``s_big`` belongs to the operand with the larger max. On a tie the own row is the big
  one, and the result is the same either way because the scale is exactly 1.0.
* After the seventh peer, ``LSE = fp32_add(M, log2(S))``.

LSEs of different chips can differ in their last bits because each folds in its own
order. Each chip's gradients use its own LSE.

Gradients and loss
------------------

For each token, each column group and each lane that holds a column:

* ``p_l = exp2(z_l - LSE)``.
* ``grad_l`` is ``p_l - onehot_l`` (exact difference) rounded once to BF16 with the rules
  above, where ``onehot_l = 1`` when ``label = SHARD_BASE + g*LANES + l``.

An empty lane's gradient is +0.0. The loss, emitted at the last column group, is
``fp32_add(LSE, -z_label)`` for a token whose label is in the shard
(``SHARD_BASE <= label < SHARD_BASE + C``) and +0.0 for the others, so the group's losses
add up exactly. A zero ``z_label`` is negated to +0.0.

Special values
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - zero or subnormal hidden element or weight
     - the product is left out, exactly as for +0.0
   * - products that cancel, or an accumulator that returns to zero
     - +0.0, never -0.0
   * - infinity or NaN hidden element of a token
     - every logit of that token NaN, so its ``M``, ``S``, LSE, gradients (``0x7FC0``)
       and loss (if the label is in the shard) are NaN
   * - infinity or NaN weight of a column
     - that column's logit NaN for every token, so every token's LSE and every gradient
       is NaN
   * - an accumulator that rounds beyond the FP32 range
     - NaN
   * - a product sum below 2^-126
     - +0.0
   * - ``z - M`` or ``z - LSE`` below -150
     - exp2 gives +0.0, so the gradient is +0.0 (or -1.0 at the label)
   * - NaN in a peer flit
     - that token's LSE is NaN
   * - ``S = 0`` at the log2
     - NaN (cannot arise from the block's own forward pass, where ``S >= 1``)

Accuracy
--------

The model is tested against double precision (``make model-test``). The shift-add loops
keep 24 fraction bits and round in each of their 19 steps, so their error builds up to
a few units of 2^-24. Over 60,000 random arguments each, the largest error before the
final rounding was 5.6 units for exp2 and 6.2 units for log2. The test bounds are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Bound against double precision
   * - logit
     - ``(steps * 2^-24 + 2^-28) * sum |a_i * w_i|``, with ``256 * S`` steps
   * - exp2
     - 2^-21 relative
   * - log2
     - 2^-21 absolute plus 2^-24 relative
   * - LSE (whole vocabulary of the group)
     - 2^-17 absolute plus 2^-23 relative
   * - gradient
     - 2^-8 relative plus 2^-16 absolute
   * - loss
     - the LSE bound plus 2^-23 relative

The measured errors stay below 0.26 of the bounds, except exp2, log2 and the
gradients, which reach 0.53 to 0.89 of theirs.


Block sizes
===========

A block is 32 to 256 tokens in steps of 4. The limits come from these rules:

* Steps of 4: four tokens are interleaved on the stream and in each lane.
* At most 256: a statistics bank and the logit buffer have 256 rows, and a token index
  is 8 bits on the link and in the loss beat.
* At least 32: in the contract's arrival order the flits of one token are ``N`` flits
  apart, and the merge takes one flit every 2 cycles, so they reach the bank at least
  ``2N`` cycles apart. A fold holds its token from read to write for 35 cycles. With
  ``N >= 32`` the next flit of a token comes at least 64 cycles after the last, so no
  flit ever waits on its own token and the merge latency bound holds. Below 18 tokens
  flits would start to wait.
* Logit buffer: a group's rows are written at its end and read back as start values for
  the next slice about ``N/4 - 1`` groups later, about 7,000 cycles at ``N = 32``. With
  ``N = 4`` the read would come before the write.
* Weight fill: a fill of ``LANES * 256`` words must fit in one slice time of ``N * 256``
  cycles at one word a cycle, so ``N >= LANES``.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.05 GHz in ``func``, 100 MHz in ``shift``
     - everything but the ring node
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - ring node and its side of the register crossing

There are two modes: ``func``, and ``shift`` (scan shift), in which ``clk`` runs at
100 MHz. The design is full scan with mux-D scan flops. There are 20 chains, of which
chain 19 holds the ring clock domain and chains 0 to 18 the core, at most 1,000 flops a
chain, so the core may have up to 19,000 flops. The synthesized netlist of the gated RTL at ``LANES = 5`` has 16,588. ``scan_en`` drives the test enable of
every clock gate. No chain ends on the first stage of a synchronizer.

Clock gating
------------

Register clocking was the largest share of the block's power (23.5 mW of 57.9 mW on the
workload at TT, with another 9.6 mW in the clock tree), and most units work in only one
phase of a step. The ingress, the logit buffer and the statistics, gradient and merge
units therefore sit behind clock gates, and so do the sequencer's pass settings and the
lane registers that load at most one cycle in four. Each gate is an instance of
``clock_gate`` on the kit's integrated gating cell, and its test enable is ``scan_en``,
so every gate is open in ``shift``. A gate passes the rising edge at the end of every
cycle in which its enable is high. Every new gate's enable is a register, for the unit
gates ORed with the synchronized reset. The lane and weight loader gates of release 1.0
keep their decoded enables: the lane's is an OR of registers, and the weight loader's
passes through the decode of a written word (skid valid, fill state, the pass number
compare and the bank's full flag), which must meet the gating cell's setup at its early
clock pin. Sign-off times every gate's enable as a clock gating check.

These registers stay on the free clock: the register file, the ring node, the reset
synchronizers, the sequencer's state and status, the weight port's skid buffer, the
lane gate's fill tail, the merge unit's input port registers (``link_tx_credit``,
``link_rx_valid``, ``link_rx_data``, ``link_remote_ready``) with ``link_local_ready``,
and its transmit credit count and phase. The other port registers sit behind their
unit's gate: ``hid_ready`` behind the pass gate, the gradient port's outputs behind the
gradient gate, and ``link_tx_valid``, ``link_tx_data``, ``link_rx_credit``,
``link_lse_valid`` and ``link_lse_token`` behind the merge gate. Each of those is cleared
inside its window. The port registers therefore lie on five branches of the tree, and
sign-off's port skew check holds every one of them within its limit of the mean arrival
(see `Timing budget`_).

.. list-table::
   :header-rows: 1
   :widths: 22 26 28 24

   * - Gate
     - Registers behind it
     - Enable
     - Open on the workload
   * - ``u_sequencer.u_command_gate``
     - pass settings and each bank's block size (72)
     - reset or ``command_valid`` of the register file
     - 0.01%
   * - ``u_hidden_ingress``, ``u_logit_buffer``, ``u_statistics_unit``
     - all of the unit's (331, 660, 2,160)
     - reset or ``pass_clock_enable``
     - 86.9%
   * - ``u_gradient_unit``
     - all of the unit's (1,445)
     - reset or ``gradient_clock_enable``
     - 43.3%
   * - ``u_merge_unit``
     - all but the link port registers, the transmit credit count and the phase (5,070)
     - reset or ``exchange_clock_enable``
     - 2.5%
   * - ``u_weight_loader``
     - fill position and write registers (94)
     - reset, a written word, or a fill word still in flight
     - 6.3%
   * - ``g_lane[l]``
     - the lane (837 directly, 844 in lane 0)
     - reset, a pass not idle, a fill word and one cycle after it
     - 87.0%
   * - ``u_fill_gate``
     - fill address, bank and data (73)
     - the lane's ``fill_valid`` from the weight loader
     - 1.25%
   * - ``u_weight_gate``
     - weight word (64)
     - ``read_pending_q``, the cycle after a bank read
     - 20.0%
   * - ``g_acc[j].u_acc_gate``
     - accumulator word of token j (32)
     - ``acc_load_q[j]``, decoded from the add stage
     - 20.0%
   * - ``u_prefetch_gate``
     - start values of the four tokens (128)
     - ``prefetch_valid`` from the logit buffer
     - 0% (one slice)
   * - ``u_result_gate``
     - result word (32)
     - ``result_load_q``, decoded from the add stage
     - 0.31%

The lane gates are nested: the second-level gates take the lane's gated clock. The
open shares come from ``make gate-rates`` on the workload run (40,972 cycles after
reset).

The sequencer holds the windows:

* ``pass_clock_enable`` rises at the edge that arms a pass, which is the first edge at
  which the ingress, the logit buffer or the statistics unit can see the pass or its
  settings. The first edge that their gates pass is therefore the first at which any of
  their registers may load. It falls one cycle after the pass returns to idle, by which
  time the last row has been written and the pass's done pulse has been cleared.
* ``gradient_clock_enable`` does the same for gradient passes only. The gradient unit's
  last beat is taken before the pass ends, so its output queue is empty and its port
  holds no beat when the gate closes.
* ``exchange_clock_enable`` rises at the edge at which ``exchange_start`` is set, one edge
  before the merge unit first loads, and stays high while the exchange runs and for 40
  cycles after it. The tail covers an abort, which clears the fold pipeline's valid bits
  but not those of the token interlock's tag line (35 cycles deep) or of the function
  units (exp2 13 cycles). With the tail every gated register holds, when the gate closes,
  the value that it would hold without the gate. The input port registers, the transmit
  credit count and the read and write phase stay on the free clock, so a credit or flit
  that arrives while the gate is closed is seen exactly as before. A flit is only taken
  while an exchange is active, as before.

The second-level lane gates need no reset term, because the registers behind them are
datapath registers without a reset. Each of their enables is the register that already
qualified the load, so they open in the cycle of the load itself. The accumulator and
result loads were decoded from the round stage; they are now decoded a stage earlier
into ``acc_load_q`` and ``result_load_q``, which also qualify the loads.

Memories stay on the clock they had (the lanes' banks on the lane clock, the statistics
banks and the logit buffer on the free clock), because the exchange reads and writes the
statistics banks between passes, and the memories' power does not follow their clock.

``make gate-compare`` runs every bench run with a second copy of the RTL beside the
first, its gates held open by ``scan_en``, and compares every output at every edge of
both clocks. A gate that closed while one of its registers would have changed shows up
there as a difference once the change reaches an output within the run. It runs on the
RTL only, because in a netlist ``scan_en`` also selects the scan inputs.

With both clocks running and no traffic after reset every gate is closed. The logic then
draws power only in the clock pins of the 366 ``clk`` and 73 ``ring_clk`` registers on
the free clock, in the 12 first-level gates (the unit gates and ``g_lane[l]``), in the
part of the clock tree that feeds these and the three memories on the free clock, and in
the leakage of all logic. ``make idle-power`` measures it at TT on sign-off's extraction.
Release 1.1 drew 1.13 mW there, against 18.33 mW in release 1.0 and a goal of half of
that (runs 019 to 021). The idle logic power of every later 5-lane layout, the ECO's
included, must not exceed 1.13 mW, so that no layout gives back what the gates save.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asynchronous at the pins.
Each passes a 2-flop synchronizer in its own domain, and the result is used as a
synchronous reset by every flop that needs one. Datapath registers carry no reset, and
every pipeline is qualified by a valid pipe that does. Each domain's reset is also
synchronized into the other domain, where it clears the request, acknowledge and state
flops of that side of the register crossing.

The flops that hold the crossing's address, direction, write data and read data carry
no reset on either side. The ring side loads the address, direction and write data only
while its request is low. It takes a read's value into the write data flops at the edge
at which it lowers the request, and the core ignores them for a read. The core side
loads the read data only in the cycle in which it performs an access and raises the
acknowledge. A reset of either domain therefore never changes a value that the other
domain may be sampling. This matters for a core reset during a read: the ring side sees
the acknowledge fall and the reset rise only 2 to 3 ``ring_clk`` cycles after the core,
so it may capture the read data up to 30 ns after the core has entered reset.

A reset of one domain alone leaves the other domain running:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - core alone
     - Every core control register is cleared. Configuration returns to its defaults,
       passes and the exchange are aborted, the banks' bookkeeping and the link credits
       are cleared, and ``link_local_ready`` is low. The weight port stays closed until
       the first pass after the reset is armed. The ingress and the weight loader then
       drop data up to the first beat and the first fill that carry that pass's number,
       which no data left in the streams may carry (see `Stream order`_). A register
       access whose request has already been raised is answered dropped, unless the ring
       node has already seen its acknowledge, in which case it is answered done. A packet that
       arrives during the reset is held and served after it, because the core takes a
       request only after it has seen the request line low once. The ring node keeps
       forwarding packets.
   * - ring alone
     - The ring node is cleared and drops the packet it holds, with no answer. The
       core's acknowledge is cleared, and the core again waits to see the request line
       low before it takes a request. A write that the core has already performed
       stays, and one not yet performed is dropped. Configuration registers, passes and
       the exchange go on unchanged.

No port accepts a transfer while the logic behind it is in reset. The core ports close
a few cycles after ``rst_n`` falls (the synchronizer and the port's output register).
The interface specification gives that figure and each port's level in reset.

Minimum reset lengths
---------------------

A level that crosses into a clock domain through a 2-flop synchronizer is taken for
certain only when it spans two of that domain's clock edges, because the first may
resolve either way. One further cycle is allowed for the synchronized copy of the other
domain, which may begin up to one cycle late and therefore end up to one cycle short.

* ``rst_n`` must be low for at least 3 ``ring_clk`` cycles and at least 32 ``clk``
  cycles. The core reset clears the ring side of the crossing through its copy in the
  ring domain, which also makes the node answer the held request as dropped. If the
  ring side missed it, a request raised before the reset would stay high while the core
  waits to see the request low, the crossing would lock and the request would get no
  answer. Three ring cycles are 30 ns, which is 31.5 ``clk`` cycles in ``func``, so 32.
  In ``shift`` 32 ``clk`` cycles are 320 ns and the ring figure is met with margin.
* ``ring_rst_n`` must be low for at least 3 ``ring_clk`` cycles and at least 4 ``clk``
  cycles. Three ring cycles give the ring node's own synchronizer its two edges plus the
  one-cycle allowance. The ring domain's copy of the reset is then at least 2 ring
  cycles long, which covers two core edges in ``func``. In ``shift``, where both clocks
  run at 100 MHz, the copy must still span two core edges after losing up to one cycle,
  which 4 ``clk`` cycles (40 ns) guarantee.

The core reset must also outlast the link's round trip: every flit and credit that the
collective engine sent before it saw ``link_local_ready`` fall must have arrived before
``link_local_ready`` rises again, or a stale credit could let a flit go out without
room at the far end. The engine's contract must keep that round trip within the
32-cycle minimum. The exchange model (see `Protocol models`_) assumes it, and a variant
that releases the reset early fails there.

The testbench applies each reset at exactly these lengths.


Sizes and margins
=================

Cycle budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - multiply-adds per lane
     - 4 a cycle (one beat a cycle)
   * - one slice, 256 tokens
     - 256 * 1,024 / 4 = 65,536 cycles
   * - one slice, ``N`` tokens
     - ``256 * N`` cycles (8,192 at ``N = 32``, 16,384 at ``N = 64``)
   * - pass
     - ``G * S * 256 * N`` cycles
   * - weight fill
     - ``256 * LANES`` words, 1,280 cycles at one word a cycle
   * - token group
     - 1,024 cycles
   * - statistics unit per row
     - 37 cycles to the write, at most 60 with row handling, 4 rows a group
   * - gradient unit per row
     - about 30 cycles, 3 beats a token at most (2 gradient beats and the loss beat)
   * - exchange
     - ``7 * N`` flits at one per 2 cycles plus the ``N`` own reads, at most 15 ``N``
       cycles (3,763 at ``N = 256``) with an engine that grants our transmit credits
       ahead and sends a flit as soon as it holds a credit. A slower engine stretches it
       (10,691 cycles at ``N = 192`` with one that takes 7 cycles to answer a credit)

The east units use at most 240 of every 1,024 cycles in the forward pass and about 120
in the gradient pass, so the row stream never backs up into the ingress in steady
state. At that engine pace the exchange of block ``b`` (at most 3,840 cycles) is far
shorter than the forward pass of block ``b+1`` (at least 8,192 cycles), beside which it
runs.

Weight fill against slice time
------------------------------

A fill for slice ``s + 2`` can start once slice ``s`` has read its last word from the
same bank, so each fill has one whole slice time. At one word a cycle a fill takes
1,280 cycles, which is 16% of the shortest slice (``N = 32``, 8,192 cycles) and 2% of
the longest (65,536). The memory fabric must sustain ``LANES / N`` words a cycle
(0.16 at ``N = 32``) for the lanes never to wait. Only the first fill of a pass adds
latency, 1,280 cycles, unless it was loaded ahead of the command.

Logit buffer port schedule
--------------------------

In each token group of 1,024 cycles the single port sees at most:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Access
     - Count
     - When
   * - result write
     - 4
     - 13 cycles after each of the group's last 4 beats, one a cycle
   * - prefetch read
     - 4
     - from word 16 of the group, for the next group (slices after the first)
   * - stream read
     - 4
     - last slice of a column group, as the east side takes rows

That is at most 12 of 1,024 cycles (1.2%). A prefetch has from word 16 (about 64 cycles
into the group) to the next group's first beat, about 960 cycles, for its 4 reads.

Merge latency
-------------

The merge latency is counted from the cycle in which a token's last peer flit is on
``link_rx`` with ``link_rx_valid`` high to the cycle in which ``link_lse_valid`` is high
for that token. The limit is 40 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - port register
     - 1
   * - wait for an even (read) cycle of the bank port
     - 0 or 1
   * - wait behind a flit ahead in the buffer
     - 0 to 2
   * - fold to the bank write (table in `Merge unit`_)
     - 35
   * - ``link_lse_valid``, high in the cycle of the write
     - 0
   * - total
     - 36 to 39

The link contract (peer by peer, each peer's flits in token order, 2 credits) keeps at
most one flit ahead of any flit, so the wait is at most 2 cycles. The testbench measures
the figure at the ports.

Timing budget
-------------

The period is 952 ps at SS (0.63 V, 100 C), with 30 ps setup uncertainty and 5% OCV.
About 850 ps is left for clock-to-output, logic and setup.

* One CORDIC iteration (direction fan-out, conditional invert, add of up to 30 bits) is
  about 390 ps at SS in LVT, so a stage holds two.
* A weight read takes the macro's 218 ps access (an estimate, from the macro's
  typical-only model with the 10% derate), which leaves about 600 ps for the wire from
  the macro pins into ``weight_q``. The macro stack sits directly above its lane, so
  this wire runs in the macro's own channel.
* Every port is registered at the boundary. The port budgets (hidden and gradient 380 ps,
  link 475 ps, weights 520 ps, ring 4 ns of 10 ns) leave 572, 477, 432 and 6,000 ps
  before uncertainty for the wire to the first flop, and for ``grad_ready`` and the ring
  inputs also for the logic in front of it.


Area and outline
================

``LANES`` was set from the first full synthesis (slow corner, LVT and SLVT, registers
kept by name). Each lane is the same 6,143 cells at every lane count, and the east units
hardly change with it, so the total moves by about 6,600 cells a lane:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - ``LANES = 4``
     - ``LANES = 5``
     - ``LANES = 6``
     - ``LANES = 8``
   * - lanes, 6,143 each
     - 24,572
     - 30,715
     - 36,858
     - 49,144
   * - merge unit (with its exp2 and log2)
     - 23,557
     - 23,579
     - 23,796
     - 23,705
   * - statistics unit (with the shared exp2)
     - 13,396
     - 13,957
     - 14,054
     - 14,765
   * - logit buffer
     - 1,970
     - 2,066
     - 2,099
     - 2,222
   * - weight loader
     - 688
     - 700
     - 704
     - 706
   * - gradient unit, hidden ingress, ring node, register file, sequencer,
       synchronizers, top level
     - 8,424
     - 7,967
     - 8,454
     - 8,389
   * - total
     - 72,607
     - 78,984
     - 85,965
     - 98,931

The last row but one is the remainder of the total. Its main parts are the gradient unit
(about 5,100 cells) and the hidden ingress (1,094). ``LANES = 5`` is the count nearest
the 80,000 cells that the requirements plan for. The netlist at ``LANES = 5`` held
15,931 registers and 11.0% SLVT cells.

Outline
-------

The outline is sized from the synthesized netlist at 63% utilization, counted over
standard cells and macros together, with the wide side horizontal at 1.5:1. The 13
macros (``2 * LANES + 3``) are:

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Macro
     - Count
     - Outline (um)
     - Area (um2)
   * - ``fakeram_256x64`` (weights)
     - 10
     - 16.72 x 42.0
     - 7,022.4
   * - ``fakeram_256x128`` (statistics banks)
     - 2
     - 16.72 x 84.0
     - 2,809.0
   * - ``fakeram7_256x256`` (logit buffer)
     - 1
     - 33.25 x 84.0
     - 2,793.0
   * - total
     - 13
     -
     - 12,624.4

The frozen netlist (83,028 cells after synthesis, ``runs/011``) has 11,719 um2 of
standard cells, about 0.141 um2 a cell. So the core needs
(11,719 + 12,624) / 0.63 = 38,640 um2, and a 1.5:1 outline of that area is about
240.8 x 160.5 um. The floorplan rounds it down to whole rows (0.27 um) and sites
(0.054 um):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - core
     - 240.62 x 160.11 um (4,456 sites by 593 rows), 38,526 um2
   * - utilization at the floorplan
     - 24,343 / 38,526 = 63.2%
   * - core origin in the die
     - (3.024, 2.160) um, snapped to the row grid and to 0.108 um in x, where sites and
       the M1 and M3 tracks meet
   * - die
     - 246.74 x 164.49 um, 1.500:1, 40,587 um2 (the specification's goal is at most
       40,600 um2)

Scan flops raise the utilization to 66% and placement repair to 69%.

RTL freeze
----------

The outline is frozen at a core of 240.62 x 160.11 um. The die is the block's outline
for the chip, so it is held to 1.5:1 as well: 246.74 x 164.49 um, with the core's
origin at (3.024, 2.160) um, margins of about 3 um west and east and 2.2 um south and
north. The first frozen die (244.73 x 164.49 um) was 1.488:1, and only its core was
1.5:1. ``flow/config.mk`` gives both areas, so the layout keeps this outline whatever
later netlists give at 63%, and the floorplan check holds both aspects.

After the freeze an RTL change needs a reason from a run record, a review finding or a
failing test, and the commit names it.


Floorplan and clocking
======================

The hidden stream and the weight port enter at the west edge, the gradient port leaves at
the east, the exchange link is on the north edge and the ring, scan, clocks and resets on
the south. The pins by edge and layer are listed in the integration notes
(``doc/integration.rst``). The floorplan script sizes each region from its units'
synthesized area at 65% local density and places every macro R0 on a 2.16 um grid in y,
where rows and the M4 tracks of the macro pins meet. Coordinates below are in the die,
from the run 017 floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West strip
     - 3.02 to 11.02
     - 2.16 to 162.27
     - hidden ingress and broadcast drivers, weight loader, sequencer, register file,
       ring node, synchronizers
   * - Lane band
     - 11.02 to 114.70
     - 2.16 to 162.27
     - 5 lane columns of 20.74 um, lane 0 at the west
   * - Weight banks of lane ``l``
     - 15.01 + 20.74 ``l``, 16.72 wide
     - 75.60 to 117.60 and 118.80 to 160.80
     - two 256x64 stacked at the top of the lane's column, pin channel on their west
   * - Statistics banks
     - 122.69 to 139.41 and 147.42 to 164.14
     - 75.60 to 159.60
     - two 256x128, each with an 8 um pin channel on its west
   * - Logit buffer
     - 210.38 to 243.63
     - 2.16 to 86.16
     - one 256x256 in the south-east corner
   * - East logic
     - 114.70 to 243.66
     - 2.16 to 162.27, around the macros
     - statistics unit, gradient unit, merge unit with its exp2 and log2

The region edges follow from the macros:

* A lane column is a 256x64 macro (16.72 um) plus its 4 um pin channel, 20.72 um,
  snapped to the site grid as 20.74 um. The lane's cells (about 880 um2) take 46% of the
  rest of the column (20.74 x 160.11 um less the stack, about 1,915 um2).
* The upper bank stands 42 um below the core's top edge rounded down to the 2.16 um grid,
  and the lower bank 42 um below that, each snapped on its own so that they never
  overlap.
* The west strip is at its minimum width of 8 um, because its units need far less at 65%.
* The east logic (6,868 um2 in run 017) has 13,363 um2 of room east of the lane band
  beside the three macros and their channels, 51% against the 65% limit. The script
  warns when the east side grows past 65%.
* A statistics bank has 384 data pins on its west edge, twice as many as a lane's bank
  on the same height, so its channel is twice as wide (8 um).
* Macro pins are on the west edge (M4). Each channel holds the macro's I/O registers and
  hold buffers. A 1 um hard blockage rings every macro.

The broadcast bus runs west to east through the lane band, bit ``b`` on the same row in
every lane, over about 104 um from the west strip to lane 4. Each lane's datapath
registers stand in a bit-sliced column inside its strip, in the bus's bit order, placed
by script before global placement. The 18 register vectors take 12 slots of 1.62 um
across the column in pipeline order, and the accumulator's six, which do not fit, fold
back from the east end. The accumulator then follows the align and sum stage, and the
logit buffer's read and write buses end in the middle of each lane. When the six wrapped
onto the west slots, those buses and the broadcast rows crowded the same west half of
each lane, where global routing overflowed (run 017).

The cells fill 52% of the core beside the macros at placement, and global placement
aims at 56% everywhere. At a 65% target it packed the lanes' datapath so densely that
global routing overflowed along the lane strips (run 016).

Clock tree
----------

``clk`` enters at the middle of the south edge. The tree is built from BUFx12, BUFx8 and
BUFx4 (LVT) with the skew bounded at 40 ps and the sink slew at 55 ps. Clock nets route
on M4 and above. Every layout stage forecasts wires from the extraction rules that
sign-off extracts with, and the cut resistances are set in the database at the
floorplan, because the technology LEF gives the cuts none.

The 13 macro clock pins are taken off the net before the tree is built, because the
builder would give them a tree of their own, clocked well ahead of the flops. Once the
register tree stands, each macro gets a BUFx12 in its own pin channel, 3 um west of its
clock pin, fed from the input of the leaf buffer nearest the pin. The search for that
leaf stops at clock gates. A macro's clock pin loads about as much as a whole leaf, so
its buffer is as strong as a leaf driver.

There are 52 clock gates (see `Clock gating`_). The tree builder treats a gate's clock
pin as a sink of the tree above it and builds a tree below it. It balances the gated
branches on its own wire model, and on release 1.1's extracted layout the memories and
lane registers came up to 63 ps after the merge unit's registers (run 022). The tree
stage therefore evens the branches out itself, on a global route of the tree that is
priced by the extraction rules and came within 5 ps of extraction at every branch
(run 023):

* Each memory whose clock comes after the registers' median, less 4 ps, is fed from the
  net one level above its leaf. Its 50 ps input hold then needs fewer buffers.
* In up to six rounds, every clock gate or leaf driver whose earliest sink lies more
  than 8 ps below the window gets a BUFx2 in front of its clock input. The window is the
  24 ps below the latest sink, and a node is delayed only where its latest sink lies at
  least 24 ps below the latest of all, which is the most that one such buffer added.
  The highest such node in each branch is taken first.

The 24 ps window on global routes gave 34 ps of skew at SS after extraction, against the
bound of 40 that the tree builder is given. ``ring_clk`` drives only the ring node and
its side of the register crossing, next to the south edge.

The slice registers are held FIRM on their sites from the start of the tree stage, so
that legalization after hold repair moves the new buffers around them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (run 023, extracted)
     - SS
     - TT
     - FF
   * - ``clk`` insertion delay (largest, memories included)
     - 315.9 ps
     - 233.8 ps
     - 187.2 ps
   * - ``clk`` skew (memories included)
     - 34.2 ps
     - 32.9 ps
     - 31.5 ps
   * - ``ring_clk`` insertion delay and skew
     - 91.7 ps, 0.9 ps
     - 67.3 ps, 1.0 ps
     - 53.5 ps, 1.2 ps

The limits are 380 ps of insertion delay and 60 ps of skew at every corner. The memory
clock figures use the pin loads of the macros' typical-only model and are estimates.

Hold repair
-----------

Hold is repaired at the tree stage and at global route with a block-wide margin of 5 ps.
Each scan link is a direct QN to SI path with 10 to 15 ps of hold slack at FF, so a
larger block-wide margin pads thousands of them for nothing. Once the tree is balanced,
and before hold repair, each scan chain is reordered by clock leaf: it keeps its flops
but takes them leaf by leaf, each leaf's flops in the chain's serpentine order. Links
between leaves see the leaves' whole skew with the derates on top, and run 022 found
41% of release 1.1's hold buffers on scan links. The reorder cut the links between
leaves from 6,702 to 1,460 (run 023).

The margins were first set on run 022's comparison of the flow's timing with sign-off's
on every endpoint. The flow reads the same SDC with its derates, and with the cut
resistances set the open extractor gives sign-off's SPEF exactly, so the margins are
set for what the block's timing cannot see:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Paths
     - margin
     - Reason
   * - input ports
     - 6 ps
     - the top times them again against the neighbour's launch, where flat timing reads
       hold 4 to 6 ps worse than the block alone
   * - register to register, after routing
     - 6 ps
     - the same flat timing at the top
   * - memory inputs
     - 12 ps
     - the memories' timing views are typical only, so their hold at FF is an estimate
   * - every path, tree stage and global route
     - 5 ps
     - global routes of the balanced tree came within 5 ps of extraction; the route
       ECO takes the margins above again on extracted wires

The place-and-route tool extracts with its own engine, and run 023 found that it does
not give sign-off's SPEF: on every endpoint of run 023's layout it read hold at FF
0.7 ps better than sign-off on average and up to 8.2 ps better (memory inputs up to
7.4 ps, scan links 5.4 ps), more than the 6 ps margins. Since run 024 the route ECO
therefore writes the routed layout as DEF in each round and extracts it with the open
extractor, the rules and the cut resistances that sign-off uses
(``flow/extract_rc.tcl``). On run 024's final layout that script gave sign-off's SPEF
byte for byte apart from its date line, so the margins after routing are taken on
sign-off's wires and need not cover an extraction gap. The hand-off SPEF is the same
extraction. The tree stage and global route still time on the tool's forecast, which
the route ECO corrects.

Each input port or memory path with less hold slack than its margin and at least
100 ps of setup slack gets a BUFx2 by its driver, outside the bit-sliced columns. This is
done at the tree stage on placement parasitics and again after detailed routing on
extracted ones, with the register margin added there. The second round is an ECO on
the routed database: the new buffers are legalized around locked cells, and only the
nets that they cut are routed again. A buffer in front of one bank's pin unloads the
driver that it shares with the other bank's pin, which then loses hold slack, so the
round repeats on a fresh extraction until it finds no path under the margin.

Setup is repaired to 30 ps at the tree stage and at global route, on the flow's own view,
so that sign-off reads at least 30 ps at SS.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Layer
     - Straps
     - Joined to
   * - M1, M2
     - followpins, 0.018 um on every row (0.54 um pitch)
     - each other
   * - M8
     - one strap over every rail, of the rail's net, 0.2 um wide, 0.07 um apart
     - its rail, by single-cut stacks every 1.44 um
   * - M9
     - 0.48 um wide at a 1.44 um pitch for each net, vertical
     - M8 (cut pitch 0.114 um)
   * - M4 (macro pins)
     - the memories' supply pins
     - M9, by stacks under each strap that crosses them (cut pitch 0.114 um)
   * - M8 (over macros)
     - one strap over every memory supply pin row, of its net, 0.2 um wide, inside the
       memory's outline
     - the row's stacks to M9
   * - M8 (in the halos)
     - a vertical VSS bar in the halo on each side of a memory, at most 0.4 um wide
     - the VSS straps of the core and of the memory on either side

The rail-to-M8 stacks are split on M3 to M7, so they do not wall off vertical routing.
Every 2 um pin channel holds both nets on M9 and keeps its rows. Signals route on M2 to
M7, and M8 and M9 carry only supply.

The grid builder cuts the core's M8 straps at each memory and its halo, to make room
for the memories' stacks. Without the straps over the memories, the cells in the lane
band could only be fed sideways through M9 and down from below the band, which gave
the worst drop of the first routed layout (4.07% on VSS, run 012). The memory straps
are added after the grid by ``flow/pdn_memory_straps.tcl``.

The core's straps and the memory straps still both stop at the 1 um halo, so the rows
beside the memories drew VSS down the M9 straps from below the memory stacks. The worst
VSS point of run 016 (1.80%) was a clock buffer west of lane 0's upper bank, about 25 um
from the nearest VSS bump column. Only one net can cross a halo on M8, since the straps
of both nets end there at 0.27 um intervals. The same script therefore adds a VSS bar in
each halo, kept 0.08 um from the last VDD shape and 0.1 um from the memory's VDD straps,
and at most 0.4 um wide, because M8 needs 0.5 um of spacing beside metal 0.5 um wide.
VSS is the bridged net because the array's west column is VDD, so VSS is the rail far
from its bumps on the west side.

Drop analysis
~~~~~~~~~~~~~

The requirements fix the memories' power for the drop analysis at 1.0 mW per 256x64,
1.6 mW per 256x128 and 2.8 mW per 256x256, 16.0 mW in all. Sign-off adds this figure
to the power in the memory's Liberty, and the kit's memory views carry placeholder
power of their own (about 2.6 mW per 256x64 at our clock and activity). Sign-off
therefore reads copies of the memory views without their power groups, written by
``scripts/memory_views.py`` into the build folder, so that each memory counts exactly
its specified figure. Logic power comes from the workload's switching activity.

Each rail is fed at bumps 50 um apart in both directions, with the VSS columns 25 um
from the VDD columns, so the columns alternate VDD and VSS every 25 um. The block takes
every bump whose 16 um pad lies wholly over the die, with the array centred on the
die: 10 columns (5 per rail), VDD first, from x = 10.9 um and 3 rows at y = 32.2, 82.2
and 132.2 um.
A bump feeds every M9 strap of its net under its pad, at the bump's height
(``scripts/power_sources.py`` writes the feed points from the routed DEF). The static
drop limit is 2% of the supply, 14 mV at the typical corner's 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid and analysis (run 012 layout, its workload power)
     - VDD
     - VSS
     - Source
   * - as routed in run 012, memories at Liberty plus figure, bumps from the corner
     - 2.76%
     - 4.07%
     - sign-off
   * - with the memory straps
     - 2.56%
     - 3.82%
     - own analysis
   * - and the bump array centred
     - 2.78%
     - 3.32%
     - own analysis
   * - and the memories at their specified power
     - 1.53%
     - 1.75%
     - own analysis
   * - the layout of run 013 (build 7), with these changes
     - 1.44%
     - 1.45%
     - sign-off
   * - the layout of run 015
     - 1.41%
     - 1.48%
     - sign-off
   * - the layout of run 016, placed at 56% density
     - 1.25%
     - 1.80%
     - sign-off
   * - the layout of run 017, on the 1.5:1 die with VSS bars in the memory halos
     - 1.45%
     - 0.78%
     - sign-off

The own analysis is the same solver on the same layout with the same layer
resistances and instance power as the sign-off run, with the grid changed in the
database. The last four rows are the sign-off runs of
``runs/014-second-whole-sign-off.rst``, ``runs/015-memory-clock-and-hold-eco.rst``,
``runs/016-placement-density.rst`` and ``runs/017-die-aspect-and-closure.rst``, at 57.5
to 57.9 mW of workload power, of which 16.1 mW is the memories'. The worst ``VSS``
point of run 016 was a clock tree buffer in lane 0's pin channel, which the VSS bars
now join to the memory straps; the worst point of run 017 is a clock tree buffer in lane 4's pin channel on ``VDD`` (1.45%), and on ``VSS`` a leaf buffer below lane 1's lower bank (0.78%).


Padding tokens (release 1.3)
============================

Release 1.3 adds one function to release 1.2, requested by the training software, and
makes it as an ECO (commit ``7955e72``) on the routed database of the base layout, which
the flow builds from the committed RTL (run 040). The committed RTL, scripts, bench and
cases stay as they are; the change is kept as patches in ``eco/``, which ``make``
applies to a copy in ``build/eco/src``. Figures below that name run 026 were taken on
the ECO's first layout, which was made on release 1.2's routed database.

Function
--------

* The label 0x1FFFF (all ones) marks a padding token. It names no vocabulary column, so
  a vocabulary has at most 131,071 columns (0 to 131,070). A shard may still hold
  column 131,071, and computes its gradients, but no label names it.
* Every gradient that the block emits for a padding token is BF16 +0.0, and its loss is
  +0.0, on every shard and in every column group. This includes a shard whose columns
  reach 131,071 (``SHARD_BASE + C = 131,072``), where release 1.2 gave the padding
  token a one-hot at that column and a loss of ``LSE - z``.
* The padding token's max, sum of exponentials and LSE are formed and exchanged as
  before. The statistics unit still takes its label logit where the label falls in the
  shard, so the link, the merge and the peers see no change.
* Every other token's outputs stay bit for bit those of release 1.2, the gradient of
  column 131,071 for an ordinary token included.
* Ports, pins, register names, the ring and its register map are unchanged.

Where the change is made
------------------------

Only the gradient unit changes, and it gains no register. Its ``label`` register takes
the row's label at the row's accept and keeps it until the token's last beat has been
pushed into the output FIFO: ``busy`` falls with that push, and the next accept comes a
cycle later at the earliest. So a compare on ``label`` is valid at every point where the
token's gradients and loss are formed:

* ``padding = &label``, a 17-input AND.
* The rounded gradient ``gradient`` (the register ``u_round.out_gradient``) reaches the
  beat register and the FIFO's write data as ``emitted = padding ? 0 : gradient``. The
  gradient beats of a padding token are therefore all zero, including the lane that
  release 1.2 gave the one-hot and the empty lanes of the last group (already +0.0).
* ``shard_offset``, the label's offset from ``SHARD_BASE``, takes ``padding`` into its
  top bit (bit 18), so it is at least 2^18 as an unsigned 19-bit value. The column count
  that it is compared with, ``(GROUPS - 1) * LANES + LAST_LANES``, is below 2^15 for
  every value that the 12-bit GROUPS and 4-bit LAST_LANES registers can hold, so
  ``label_in_shard`` is false and the loss register takes +0.0, as for a label outside
  the shard. The loss beat keeps its token index and its place in the stream.

The one-hot compare, the exp2 requests and the loss add run as before; only what they
give is masked. Nothing before the gradient unit sees the padding label differently.

In the routed netlist the change is these cells, in LVT, and no cell is removed:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Cells
     - count
     - Function
   * - OR5x1, OR5x1, OR5x1, OR2x2
     - 4
     - OR of the 17 ``label`` flops' QN outputs (the scan flops have QN only)
   * - OR4x2 and INVx3
     - 2
     - ``padding``, beside the ``label`` flops
   * - OR2x2
     - 1
     - ``padding`` into the D pin of ``shard_offset[18]``, whose D net it shares with
       ``shard_offset[17]`` today; the other flop keeps the old net
   * - BUFx4
     - 4
     - repeaters on ``padding`` from the ``label`` flops to the gradient output flops
   * - OR2x2
     - 16
     - ``QN | padding`` on each ``out_gradient`` flop: the gate takes over the flop's
       functional loads, while the scan input that the QN net also feeds stays on the
       flop's own net

That is 27 cells and about 3 um\ :sup:`2` of cell area. Each masking gate takes the
functional loads of its flop, three or four gates of the beat and FIFO write logic
inside the gradient unit; the routed netlist has no other load on these nets
(``build/flow/orfs/logs/asap7/xent_shard/eco/5_2_eco.log`` lists them). Synthesis may
store a register inverted, which would turn an OR on QN into the wrong mask, so the
equivalence check of the ECO's final netlist against the patched RTL settles each
flop's polarity.

Cell delta and goals
--------------------

Before the first ECO run (run 026) we synthesized the patched copy with release 1.2's
script and settings (``make eco-synth``) and counted cells by unit:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - release 1.2
     - patched copy
     - delta
   * - gradient unit
     - 5,226
     - 5,284
     - +58
   * - statistics unit
     - 14,540
     - 14,615
     - +75
   * - lanes 0 to 4
     - 31,012
     - 31,115
     - +103
   * - every other unit
     - 32,230
     - 32,246
     - +16
   * - total
     - 83,008
     - 83,260
     - +252

Only the gradient unit's RTL changes. The other units' counts move because the
synthesizer's timing-driven choices differ on the changed netlist, and the ECO leaves
them as they are routed. The ECO's goals in its sign-off configuration
(``signoff/xent_shard_eco.toml``) follow from the gradient unit's delta:

* ``cells_added`` at most 58, the synthesized delta of the changed unit. The plan needs
  27, which leaves 31 for the route ECO's hold buffers.
* ``cells_removed`` at most 0, since the change replaces no cell.
* ``nets_rerouted`` at most 262. The plan's 27 cells touch 61 nets (their own 27 and
  the 34 that they join), 2.26 nets a cell. At 58 cells that is 131 nets, and we allow
  as many again for neighbours that the router may have to move.
* ``power_mw`` at most 44.1 and ``setup_slack_ns`` at least 0.030, the release targets.

Placement and why no start cell moves
-------------------------------------

In the base layout (run 040) the ``label`` flops lie on the core's west edge (x 3.8 to
12.5 um, y 89.9 to 105.6 um, with ``shard_offset[18]`` at 5.5, 89.4), near the
sequencer's configuration registers that their subtractors read. The ``out_gradient``
flops lie in the east, at x 203.5 to 206.6 um, y 58.3 to 62.9 um. These are cell
origins in the final DEF. The padding detect and the offset gate go beside the ``label``
flops, the 16 masking gates beside the ``out_gradient`` flops, and the four repeaters at
even steps on the 237 um (Manhattan) between the centres of the two groups.

The plan found 43% of the placed area to be fill in a 20 x 30 um window around the
``label`` flops and 48% in a 20 x 14 um window around the ``out_gradient`` flops
(release 1.2's final DEF), so that each new cell would find free sites next to the cells
that it joins. On the base layout the legalizer put every new cell within 1.1 um
(Manhattan) of the site that the script asked for, except two repeaters whose sites on
the straight line between the two groups fall in the lane band: ``eco_padding_buffer_1``
moved 2.9 um in lane 2's column, and ``eco_padding_buffer_2`` 6.8 um south in lane 4's,
because no site was free nearer. The ECO starts from the
routed database before fill. Every existing cell that is not FIXED is set LOCKED for the
legalization of the new cells and gets its own status back afterwards, and the route
ECO's hold buffers are legalized the same way, so only new cells move. Fill is placed
again afterwards into what is left. No flop is added, so the clock tree and the scan
chains keep their cells and order. Sign-off's frozen check compares every start cell's
place and master with the base layout's final DEF.

Timing
------

The plan's estimates came from release 1.2's layout with sign-off's SS extraction and
``func.sdc`` (5% OCV, 30 ps setup uncertainty). The figures after the ECO come from the
same query on the ECO's first layout with its own sign-off extraction (run 026):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Path at SS, setup
     - release 1.2
     - estimate
     - after the ECO
   * - ``label[1]`` through the subtractor into ``shard_offset[16]``
     - 171.1 ps
     - unchanged
     - 134.4 ps (the worst from ``label`` is now ``label[0]`` into ``shard_offset[18]``)
   * - ``cfg_shard_base[0]`` through the subtractor and the offset gate into
       ``shard_offset[18]``
     - 157.2 ps
     - 125 ps
     - 131.3 ps
   * - ``label`` through the detect and the offset gate into ``shard_offset[18]``
     - none
     - 640 ps
     - 612.6 ps
   * - ``label`` through the detect, the four repeaters and a masking gate into the
       FIFO (worst ``label[2]`` to ``fifo[1][1]``)
     - none
     - 350 ps
     - 202.2 ps
   * - ``out_gradient[15]`` through its masking gate into ``fifo[5][15]``
     - 632.9 ps
     - 600 ps
     - 624.3 ps

The plan's estimate for the repeated path left out the 200 ps of the FIFO's write logic
after the mask; with it, the path arrives about 970 ps after the edge, and its slack is
still far above the goal of +30 ps. The repeaters' output slews are 39 to 51 ps at SS.

Hold at FF gets shorter on two kinds of path, because the change unloads nets. Each
``out_gradient`` flop's QN net keeps only its scan link and one masking gate. In run 026
the 16 scan links into the next flop's SI lost 10 to 13 ps of hold slack (21.5 to
27.1 ps in release 1.2, 11.2 to 14.6 ps after the ECO), ``shard_offset[17]``, which keeps
the old D net alone, gained 1 ps, and every path through a new cell had at least 38 ps
at FF. The route ECO checks every path again on a fresh extraction and pads any under
its margin (Hold repair). Its first round found none, on release 1.2's layout and on the
base layout.

Area and power: 27 cells against the base layout's 92,611 placed instances without
fill, tap and decap cells (run 040). The detect and
the repeaters switch when a token's label is taken, once a token. The masking gates sit
on the gradient data and switch with every rounded gradient, a few microwatts each at the
workload's rate. The power goal of at most 44.1 mW on the workload at TT was set
0.25 mW above release 1.2's 43.85 mW (run 025). Sign-off measures it on the ECO's
netlist with the patched bench's activity, and the idle power check runs on the ECO's
layout too.

Derivative: eight lanes
=======================

The derivative is the block at ``LANES = 8``, the planned size, with 19 macros (16
256x64, 2 256x128 and one 256x256). Its function is release 1.3's, padding tokens
included. Its configuration is ``signoff/xent_shard_lanes8.toml``, and the top module,
clocks, modes, ports and limits are those of the 5-lane block. Every figure in this
section is for ``LANES = 8``.

Source
------

The derivative's source is a copy in ``build/lanes8/src``: the committed RTL, model,
testbench and generator with release 1.3's patches (``eco/``) and ``lanes8/rtl.patch``
applied (``make lanes8-copy``). The patch changes only the default of ``LANES`` in
``rtl/xent_shard.sv``. We use a patched copy, as the ECO does, because the testbench may
not override parameters, and a define would need a hook in the committed RTL, which the
5-lane layouts are built from. No other RTL change is made.

The 8-lane cases are in ``tests/cases_lanes8``, written by ``scripts/lanes8_cases.py``
from the release 1.3 generator with eight lanes. The 5-lane cases stay as they are.

Sizes
-----

Both netlists come from the same synthesis script at the slow corner (``make eco-synth``
and ``make lanes8-synth``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - ``LANES = 5`` (release 1.3)
     - ``LANES = 8``
     - Change
   * - lanes
     - 31,133 (6,202 to 6,251 each)
     - 49,856 (6,232 each)
     - +18,723
   * - merge unit
     - 25,691
     - 25,947
     - +256
   * - statistics unit
     - 14,484
     - 15,667
     - +1,183
   * - gradient unit
     - 5,270
     - 5,847
     - +577
   * - logit buffer
     - 2,007
     - 2,226
     - +219
   * - hidden ingress
     - 1,123
     - 1,130
     - +7
   * - weight loader, sequencer, register file, ring node, synchronizers
     - 1,624
     - 1,635
     - +11
   * - top level
     - 1,558
     - 1,493
     - -65
   * - total
     - 82,890
     - 103,801
     - +20,911

The derivative has 20,736 registers and 10.3% SLVT cells. Its 103,801 cells are under
the 110,000 that sign-off handles in one level on this machine, and under the limit of
198,000. The statistics and gradient units grow with the lane count because each reads
and holds one logit a lane.

Outline at eight lanes
----------------------

The outline follows the rule of `Outline`_: 63% starting utilization over standard
cells and macros, 1.5:1 with the wide side horizontal.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - standard cells
     - 14,587 um2
   * - macros
     - 16 x 702.24 + 2 x 1,404.5 + 2,793.0 = 16,838 um2
   * - core at 63%
     - (14,587 + 16,838) / 0.63 = 49,881 um2, 273.5 x 182.4 um at 1.5:1
   * - core, rounded down to rows and sites
     - 273.46 x 182.25 um (5,064 sites by 675 rows), 49,837 um2
   * - utilization at the floorplan
     - 31,425 / 49,837 = 63.1%
   * - core origin in the die
     - (3.024, 2.160) um, as in the 5-lane block
   * - die
     - 279.57 x 186.38 um, 1.500:1, 52,107 um2

The die keeps the 5-lane block's west, south and east margins (3.02, 2.16 and 3.08 um),
and its height is set by the aspect, which leaves 1.96 um north of the core.
``flow/lanes8/config.mk`` gives both areas.

Floorplan
---------

The pins stay on the 5-lane block's edges: hidden stream and weight port west, gradient
port east, exchange link north, ring, scan, clocks and resets south. On the north edge the
link keeps to the part east of the lane band, from 1 um beyond the last weight bank to
the corner (about 101 um for 164 pins), over the statistics banks and the merge unit
(``flow/lanes8/pins.tcl``). The floorplan script (`Floorplan and clocking`_) finds the
macros by role and sizes the regions from the synthesized areas, so it draws the
derivative without change:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - x (um)
     - Contents
   * - West strip
     - 3.02 to 11.02
     - hidden ingress and broadcast drivers, weight loader, sequencer, register file,
       ring node, synchronizers
   * - Lane band
     - 11.02 to 176.94
     - 8 lane columns of 20.74 um, each with its two weight banks stacked under the north
       edge and its bit-sliced datapath below them
   * - Statistics banks
     - 176.94 to 226.38
     - two 256x128, each with its 8 um pin channel on its west
   * - Merge region and logit buffer
     - 226.38 to 276.49
     - merge unit in the north-east, logit buffer in the south-east corner

The data flow at eight lanes gives five concerns:

* Lane band. The band takes 165.9 um of the 273.5 um core, as estimated. The rest
  east of it is 99.6 um, and the statistics banks with their channels take 49.4 um of
  that. The east logic (7,030 um2) has about 10,860 um2 of room there, 65%, while a lane
  column is only 37% full, because the core is 22 um taller than the 5-lane core and a
  lane is no larger. At the placer's 56% the east units need about 12,550 um2, so part
  of them is placed in the lane band. With the link pins along the whole north edge,
  the merge unit's port registers were drawn into the stacks' pin channels (run 030).
  With the link pins east of the band they stay in the north-east, but one CORDIC unit
  of the merge unit (the log2, 6,627 cells) is still spread along the band's south
  edge. Holding the merge unit in the north-east by a region moved the statistics unit
  into the band instead and raised the overflow fourfold, so no region is used.
* Result wires. All 256 bits of the logit buffer's word are used, 32 from each lane. The
  buffer stays in the south-east corner with its pins on its west edge, facing the lanes,
  and the wires run east under the stacks, where the band is 95 um high (73 um in the
  5-lane block). The bit-sliced registers end the lanes' write buses in the middle of
  each column, as in the 5-lane block, where 62 of the 127 tracks of overflow in run 040
  lie at top level between the lanes and the east units and 33 in lane 0's accumulator.
  The derivative's global route is judged on these nets first.
* Broadcast. The hidden stream and its label sideband leave the west strip registered
  and run 166 um east to lane 7 (104 um at five lanes), bit ``b`` on the same row in
  every lane. The load is eight lane registers a bit. Repair buffers the bus, and the
  path has a whole cycle.
* Weight reads. Each lane reads its own two banks, stacked above its column, so the read
  path (218 ps access and the wire in the bank's own channel) is the 5-lane block's. The
  fill bus runs from the weight loader in the west strip to all 16 banks, registered in
  the loader, over at most 166 um.
* Max and sum. The max tree is three pipelined levels of pairwise maxima for any lane
  count from 4 to 8, so eight lanes add no logic to a stage. The sum of exponentials adds
  one lane every ``ADD_LATENCY`` (3) cycles, so a row reaches its bank write 46 cycles
  after it is taken, in place of 37. Four rows a group then use at most 276 of the
  group's 1,024 cycles, and the merge latency does not depend on the lane count.

Global route closure
--------------------

The first full pass left 357 tracks of global-route overflow (run 031), most of it on the
top-level nets between the logit buffer and the lanes and in the accumulators of lanes 5
to 7. Two changes to placement, each judged at global route, have since cut it:

* The logit buffer's write and stream registers have one driver and one load each, so
  the placer spread them along the whole band, and the row stream then ran back east
  across it. They are held in a strip along the macro's pin edge (``logit_buffer``
  region, sized from the unit's cell area at 50%, 9.9 um wide). Overflow fell to 248
  tracks (run 033).
* The macro's 256 read-data pins take the lowest 37 um of its pin edge, and the read bus
  has four loads in every lane's accumulator, so it gathers into those rows. Cells in the
  lowest 39 um of the core, from the middle of the band to the strip, are held to 45%
  during global placement (``flow/lanes8/floorplan.tcl``). Overflow fell to 139 tracks
  (run 034).

Two moves of the macro were planned and reviewed before any script, and neither was built:

* The north-east corner, where the buses would reach the lanes over the weight stacks
  (rows 43 to 53 of the design review). Over the macros M6 is the only horizontal layer,
  and the memories' power via stacks take a third to half of its tracks, so 512 wires
  would fill most of it. Their repeaters can't stand over a macro and would drop into
  the pin channels, and the link and gradient ports would lose their short paths.
* A mirror in place (MX), which would put the read pins in the upper half of the pin
  edge (rows 54 to 61). It puts every signal pin half an M4 pitch off its track at the
  core's first row, and it moves more of the read bus, not less, into the accumulators'
  rows. The read bus would also cross the statistics unit's rows under its banks.

A third change was built and judged the same way, and not kept (run 037). Of the lanes'
55 tracks, 34 lie along bit-slice slot 7, where the fold puts the accumulator's 128-bit
prefetch register beside the 132-bit aligned sum (260 registers in 348 rows, against at
most 163 in any other slot). With the prefetch register moved to the 26-bit round
register's slot, the lanes' share fell to 25 tracks, but the total was 114, within the
scatter below, and the placed WNS was worse (-71.5 ps). With the held rows 0.12 um lower
it gave 124.

The 2,533 tracks left in run 041 lie on top-level nets (860), on the merge unit's nets
(455), on the statistics unit's (177), in the lanes' accumulators and align-and-sum stages
(637) and in the lanes' other logic (387). The global router stopped its extra iterations
after the second, and every edge over its adjusted capacity has free tracks; its tightest
area is at 104% of what detailed routing can fill. Detailed routing ends with no
violation. Placements and trees that differ only slightly scatter the figure: held rows
that ended 0.12 um lower gave 172 tracks (run 034), and run 040's tree, whose
first-level gates had their delays in front of them, gave 275.

Weight fill and slice time change with the lane count as in `Weight fill against slice
time`_. A fill is 2,048 words, 25% of the shortest slice (``N = 32``), and the memory
fabric must sustain ``8 / N`` words a cycle.

Clock tree at eight lanes
-------------------------

The tree is built as in `Clock tree`_: the 19 macro clock pins are held off the net and
each gets its own BUFx12 from the nearest leaf once the register tree stands, and the
gated branches are balanced to the same 24 ps window. One thing differs: where the
balance delays a branch under one of the 15 gates that take the free clock, its BUFx2
stands between the gate and the branch rather than in front of the gate's clock input
(``CLOCK_BALANCE_GATE_DELAY = behind`` in ``flow/lanes8/config.mk``), so that it stops
with the branch while the gate is closed (`Idle power at eight lanes`_). A gate below
another gate keeps the buffer in front, where it stops with the outer gate. The root is at the middle of the
south edge, which lies in lane 6's column. The farthest sinks are lane 0's upper weight
bank and the merge unit in the north-east corner, about 307 and 319 um from the root
(Manhattan), against about 269 and 283 um in the 5-lane block.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Limit
     - 5-lane block (SS, run 040)
     - Derivative estimate (SS)
   * - ``clk`` insertion delay
     - 380 ps
     - 340.0 ps
     - about 345 ps
   * - ``clk`` skew
     - 60 ps
     - 35.5 ps
     - about 35 ps

The estimate adds the longer trunk (about 40 um more of buffered wire on M5 and above,
about 30 ps at SS) to the 5-lane figures of release 1.3 (316.1 and 34.5 ps, run 026), and
assumes that the leaf level absorbs the 25% more registers (20,736 against 16,588 in
release 1.3's netlist) and the six more macros. It is an estimate only, and the routed
derivative's extracted figures replace it. The macros need 50 ps of input hold each.

On the first full pass (run 031) the extracted tree had 355.7 ps of insertion delay and
36.5 ps of skew at SS, 265.2 and 34.6 ps at TT, and 213.9 and 35.1 ps at FF.

Power
-----

The expected power on the workload at TT is taken from the 5-lane block's per-unit
split (`runs/020-clock-gating.rst`), scaled by the work that each unit does at eight
lanes. A lane's power is its own, the statistics unit, gradient unit and logit buffer
handle one logit a lane, and the clock tree follows the register count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - 5-lane (mW)
     - Scale
     - Derivative (mW)
   * - lanes
     - 5 x 2.89
     - 8/5
     - 23.1
   * - memories, specified figures
     - 16.0
     - 22.0/16.0
     - 22.0
   * - top level, clock tree and buffers
     - 7.29
     - 1.30
     - 9.5
   * - statistics unit
     - 2.97
     - 8/5
     - 4.8
   * - gradient unit
     - 0.82
     - 8/5
     - 1.3
   * - logit buffer
     - 0.76
     - 8/5
     - 1.2
   * - merge unit, hidden ingress, sequencer and the rest
     - 1.78
     - 1
     - 1.8
   * - total
     - 44.06
     -
     - about 64

This is an estimate. The derivative's limits hold no power goal. The 5-lane block's
goals (49.2 mW for release 1.1, 44.1 mW for release 1.3's ECO) were set against that
block's own earlier releases and do not carry over.

Idle power at eight lanes
-------------------------

Idle logic power is made up as in the 5-lane block (`Clock gating`_). At eight lanes the
same 366 ``clk`` and 73 ``ring_clk`` registers stay on the free clock (in both
synthesized netlists), so their clock pins and the tree leaves that feed them, with the
three memories on the free clock, are unchanged. Three more lane gates take the free
clock, 15 first-level gates in place of 12, and the nets that reach the lane gates run
along a lane band 1.6 times as wide (166 um against 104 um). The rest of the tree above
the leaves spans a core whose half perimeter is 1.137 times the 5-lane core's (455.7
against 400.8 um). Leakage follows the cell count of the netlists of run 028 (103,658
against 83,260), 1.245, the ratio that ``scripts/idle_power_split.py`` holds, and the
register count grows by about the same ratio (20,736 against 16,588). The 5-lane
figures were measured by ``make idle-power`` on release 1.2's layout, with each running
clock buffer counted with the net that it drives. ``make idle-power-split`` runs that
step on the base layout and ``scripts/idle_power_split.py``, which generates the table
and the limit below from the step's report and a buffer list of the same power run. It
fails when they differ from this document, and ``IDLE_POWER_SPLIT_UPDATE=1`` writes them
in.

.. Generated by scripts/idle_power_split.py, do not edit by hand (make idle-power-split).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - 5-lane (uW)
     - Scale
     - Derivative (uW)
   * - clock pins of the free registers
     - 444.9
     - 1
     - 444.9
   * - tree leaves to the free registers and memories, ``ring_clk`` tree (32 buffers)
     - 313.9
     - 1
     - 313.9
   * - tree above the leaves, to the unit gates, with its delay buffers (39 buffers)
     - 138.3
     - 1.137
     - 157.3
   * - nets that reach the lane gates (5 buffers)
     - 75.8
     - 8/5
     - 121.3
   * - first-level clock gates
     - 8.1
     - 15/12
     - 10.1
   * - leakage of all logic
     - 124.1
     - 1.245
     - 154.5
   * - total
     - 1,105.1
     -
     - 1,202.0

The derivative's limit is the 5-lane limit scaled by the same ratio, 1.13 x
1,202.0 / 1,105.1 = 1.2291 mW, rounded down to 1.229 mW.

.. End of the generated table.

On the layout of run 041, after the leakage recovery below, ``make
step-lanes8-idle-power`` gives 1.212 mW, 16.6 uW under the limit, with 1,065.0 uW of
dynamic power and 147.4 uW of leakage. With every gate closed the dynamic part is the
free-running tree and the free registers' clock pins. The balance puts the delays of the
first-level gates' branches behind those gates (`Clock tree at eight lanes`_), so the
free clock drives only the 22 delay buffers of the free registers' leaves and memories
(35.6 uW). ``runs/041-lanes8-gate-delays.rst`` gives the split by buffer kind.

Leakage recovery
----------------

Timing repair at the tree stage and at global route takes SLVT cells where LVT ones
miss, and the cells stay SLVT once routed, although many of their paths then have slack
to spare. Run 034's routed layout has 9,673 SLVT cells among 117,234 logic cells. At TT
an SLVT cell leaks about ten times as much as its LVT twin (INVx1: 5,064 pW against
486 pW in the kit's Liberty), so these cells carry most of the leakage above the estimate.

A stage between the route ECO and the finishing stage (``flow/leakage_recovery.tcl``,
``make lanes8-leakage``) gives each SLVT cell back its LVT twin wherever setup allows.
The two cells of each ASAP7 pair have the same size, pins and routing blockages, and
differ only in their threshold-voltage implant layers. The swap therefore needs no new
routing and moves no cell. The stage stops if the pins of any pair that it uses differ.
It starts each time from the route stage's own database (``5_3_fillcell.odb``) and writes
``5_4_leakage.odb``, which the finishing stage reads as ``5_route.odb``.

Slack is read as the route ECO reads it (`Hold repair`_). The routed layout is extracted
with sign-off's rules and cut resistances, and timed at the slow and fast corners with
the flow's SDC, in which ``scan_en`` is free. On run 034's layout this view read setup
46.6 ps at SS where sign-off read 49.0 ps, and hold 6.8 ps at FF as sign-off did.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cells left alone
     - Reason
   * - cells with a pin in a clock network (tree buffers and inverters, clock gates,
       registers)
     - the tree's insertion delay and skew must stay as routed and trimmed; the tree is
       built from LVT cells, and only the trim below gives it SLVT ones
   * - fill, tap and decap cells
     - they hold no logic and have no Liberty view, so no analysis counts their leakage
   * - cells whose swap takes any setup path under 35 ps at SS
     - sign-off must keep 30 ps at SS
   * - drivers of a slew or load violation that the swap brings
     - sign-off checks the Liberty limits

Before any swap, the stage trims the clock tree where its latest sinks come too late.
Every clock sink that arrives later than 378 ps at SS (``CLOCK_TRIM_LATEST``, 2 ps under
the 380 ps insertion limit) has the LVT buffers that feed it swapped to their SLVT twins,
from its leaf buffer up to the last buffer none of whose sinks arrives more than 12 ps
earlier (``CLOCK_TRIM_WINDOW``). The rest of the tree stays as routed. The stage fails if
a sink still arrives later than 378 ps, after the trim or at the end, or if the trim
leaves hold at FF more than 0.5 ps worse. On run 041's layout the latest sink arrived at
380.5 ps, and the trim took 7 buffers to SLVT; the latest sink came to 377.8 ps with setup
(52.1 ps) and hold (7.4 ps) unchanged.

Each swap must leave every setup path at least 35 ps at SS on the view above
(``LEAKAGE_SETUP_KEEP``). That is 5 ps over the 30 ps that sign-off must keep, which covers
the 2.4 ps by which the view read below sign-off on run 034. Hold can only gain from
slower cells, except where an LVT input loads its driver less. The stage fails if hold at
FF reads more than 0.5 ps worse than before, if a slew or load check fails that passed
before, or if a swapped cell moved.

Cells are swapped in tiers of slack (200, 120, 80, 60, 45 and 35 ps), so that those with
most slack go first, and each tier is timed after the one before. A path that falls under
35 ps takes back the tier's cells on it. ``scripts/swap_check`` then compares the routed
DEF with the swapped one line by line (``make step-lanes8-layout-checks``): only masters
may differ, each from an SLVT cell to its LVT twin, or from an LVT buffer to its SLVT twin
where the stage's report lists it as trimmed. The swapped netlist is proved equal to
the RTL as the routed one was (``make step-lanes8-equivalence-final``).

On run 034's layout the stage swapped 6,039 of the 9,673 SLVT cells, and no path was left
under 35 ps (run 038):

.. code-block:: text

   before: setup WNS 46.6 ps, hold WHS 6.8 ps, 0 slew and load violations
   tier 200 ps: 600 swapped, 0 taken back, WNS 46.6 ps
   tier 120 ps: 2035 swapped, 152 taken back, WNS 40.0 ps
   tier 80 ps: 6236 swapped, 3213 taken back, WNS 35.1 ps
   tier 60 ps: 3429 swapped, 2995 taken back, WNS 35.1 ps
   tier 45 ps: 3494 swapped, 3409 taken back, WNS 35.1 ps
   tier 35 ps: 3648 swapped, 3634 taken back, WNS 35.1 ps
   after: setup WNS 35.1 ps, hold WHS 6.8 ps, 0 slew and load violations
   swapped 6039 of 9673 SLVT cells, SLVT 3634 (3.1%), moved 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 035, routed
     - Run 038, swapped
   * - SLVT cells (share of logic cells)
     - 9,673 (8.3%)
     - 3,634 (3.1%)
   * - setup at SS, sign-off
     - +49.0 ps
     - +35.7 ps
   * - hold at FF, sign-off
     - +6.8 ps
     - +6.8 ps
   * - ``clk`` insertion and skew at SS, TT, FF
     - 355.2 / 258.4 / 204.8 ps, 36.7 / 30.7 / 27.9 ps
     - the same
   * - idle logic power at TT (leakage)
     - 1.231 mW (185.3 uW)
     - 1.190 mW (144.1 uW)
   * - power on the workload at TT, sign-off
     - 61.19 mW
     - 61.03 mW

Power grid and IR drop
----------------------

The grid is the 5-lane block's (`Power grid`_), with memory straps and VSS bars in the
halos of all 19 macros. The memories count 16 x 1.0 + 2 x 1.6 + 2.8 = 22.0 mW for the
drop analysis. The bump array at the 50 um pitch, centred, has 11 columns and 4 rows on
the larger die, 24 VDD and 20 VSS bumps (15 each in the 5-lane block). Each VDD bump
then carries about 2.7 mW and each VSS bump about 3.2 mW, against 2.9 mW in the 5-lane
block, whose drop at release 1.3 was 1.19% on VDD and 0.55% on VSS (sign-off of the
ECO's layout, run 026). Scaled by the current a bump, we expect about 1.1% and 0.6%,
against the limit of 2%. This scaling does not see the array's new geometry. With 11
columns both edge columns are VDD, so the nearest VSS columns stand about 36 um inside
the west and east core edges (33 and 8 um in the 5-lane block), and the east strip with
the logit buffer and the merge unit has no VSS column over it. Sign-off's drop analysis
on the routed derivative decides. On the first full pass (run 031) it gave 1.196% on
VDD and 0.555% on VSS, with the worst points beside lane 2's weight stack, at 61.48 mW
on the workload.

Scan
----

The derivative keeps the 5-lane block's 20 chains (19 in ``clk`` and the ring's), so the
scan ports and the testbench's scan connection stay as they are. Its layout of run 041
has 20,687 scan flops, 20,614 of them in ``clk``. Spread over the 19 core chains that is
1,085 flops a chain (18 chains of 1,085 and one of 1,084), above the 5-lane bound of
1,000 (`Clocks, resets and modes`_), which only more scan ports would keep. The derivative's
bound is the core chain's length rounded up to a whole hundred flops, 1,100 flops a
chain. The 19 core chains may then hold 20,900 flops, 286 more than now.

A pattern shifts for as many cycles as the longest chain holds flops, and the unload of
one pattern overlaps the load of the next. At the shift clock of 100 MHz the bound costs
10% more shift time a pattern than the 5-lane block's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 5-lane block
     - Derivative
   * - scan flops in ``clk``
     - 16,515
     - 20,614
   * - bound on a chain
     - 1,000 flops
     - 1,100 flops
   * - shift a pattern at the bound
     - 1,000 cycles, 10.0 us
     - 1,100 cycles, 11.0 us
   * - longest chain in the layout
     - 870 flops (8.70 us)
     - 1,085 flops (10.85 us)

The floorplan check holds the 5-lane block to 1,000 flops a chain (``make
step-floorplan`` and ``step-floorplan-final``) and the derivative to 1,100 (``make
step-lanes8-floorplan``).

Testbench time
--------------

The bench runs the same 12 runs as release 1.3 on the 8-lane cases. The RTL is about a
quarter larger, and a column group has eight columns, so a case of the same tokens and
groups covers 8/5 of the columns. The 12 runs took 13.5 s together on the derivative
(run 029), against the limit of 40 s. In CI on commit ``897b17a`` the same runs took
9.1 s at five lanes with release 1.2's bench, 12.3 s with release 1.3's, and 14.5 s at
eight lanes.


Protocol models
===============

Two Murphi models check the exchange before and beside the RTL (``make model``, outside
CI). Both run at the smallest size at which requests collide: 2 tokens, 2 peers and a
receive buffer of 2 flits.

* The exchange model holds this block, the collective engine and one ordered channel
  each way. It covers credits both ways, the ready levels, up to 3 resets of either end
  and the order of blocks, with each fold taken as one step. It checks that no flit or
  credit arrives without room, that each peer's flit is folded exactly once and never
  one of another block or attempt, that own flits, peer flits and LSEs keep token order,
  and that once resets stop the next block completes at both ends (73,294 states). It
  also holds the sequencer's content of the exchanging bank. The host may send EXCHANGE
  at any time and computes the block again whenever the bank holds no own partials, and
  a ghost flag checks that no exchange starts on rows that a fold has written.
* The merge model runs the merge pipeline cycle by cycle: own-partial read-out, the
  receive buffer, the single-port bank, the token interlock, the LSE write and an abort,
  with flits in the contract's order and in any order. The read-to-write latency is
  scaled from 35 to 3 cycles, which keeps its parity and the interlock's role. It
  checks one bank access a cycle, writes only on odd cycles, no own partial overwritten
  before it is sent, no LSE before every peer is folded, no write after an abort, and
  that an exchange completes (18,990 states).

The models fixed these rules of the design:

* Fold writes and LSE writes leave the pipeline at one latency. With two latencies
  they collide on the bank port.
* Folds read on even cycles and write on odd ones, and a fold read goes ahead of an
  own-partial read.
* Credits are granted only during an exchange, never more than ``7 * N`` in all, and
  only while the granted and the held flits are at most 2.
* An exchange started while ``link_remote_ready`` is low aborts at once, and an abort
  squashes every fold in flight.
* A sender clears its credits while the far end is not ready.
* EXCHANGE is accepted only on a bank that holds own partials, and an accepted exchange
  empties the bank, so an abort after a fold leaves the block to be computed again. The
  next block still completes under this rule, also when the engine drops a block that
  this end had completed.

``make model`` also runs eleven variants, each breaking one of these rules (early grant,
short reset, an ingress smaller than a block, credits kept across a reset, EXCHANGE on
any bank, a bank kept full through an abort, two write latencies, no interlock, no
squash, a fold before the own partial is sent, a grant beyond the buffer), and every one
fails. The models leave out the values (the fold is
symbolic), the seven peers and larger blocks, the full pipeline length, and the forward
pass running beside the exchange.


Reference model
===============

``model/xent_model.py`` models the block at its ports and per token, on the primitives
of ``model/arith.py``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Function
     - Result
   * - ``forward_pass(cfg, hidden, labels, weights)``
     - ``StatisticsRow`` per token: ``maximum``, ``sum``, ``label_logit``,
       ``label_in_shard``
   * - ``merge(own_rows, arrivals)``
     - LSE per token, folding ``Flit(token, maximum, sum)`` in arrival order
   * - ``gradient_pass(cfg, hidden, labels, weights, lse, rows)``
     - gradient port beats ``(data, last)`` and the loss per token
   * - ``port_streams(cfg, hidden, labels, weights)``
     - hidden beats ``(data, label, first)`` and weight words ``(data, first)`` of one
       pass
   * - ``peer_partials(cfg, hidden, rng, method)``
     - seven peers' ``(M, S)`` per token, from forward passes on random peer shards
       (``forward``), from random FP32 logits through the statistics update
       (``logits``, much faster) or drawn near the own values (``near``)
   * - ``arrival_order(partials, order)``
     - flits peer by peer in token order (``peer``) or token by token (``token``)

``cfg`` is a ``Config(tokens, slices, groups, lanes, shard_base, last_lanes)``, where
``last_lanes`` left at ``None`` means ``lanes``. Values are bit patterns (Python
integers), hidden states as ``hidden[token][element]`` and weights as
``weights[column][element]`` with ``S * 1,024`` elements.

The case writer (``make model-case CASE=name CASE_OPTIONS=...``, or
``python3 model/xent_model.py --case name``) writes the vectors of one case into
``tests/cases/<name>/`` in ``$readmemh`` format, each file headed by a comment with the
command that made it. Options: ``--tokens``, ``--slices``, ``--groups``, ``--lanes``,
``--last-lanes``, ``--chip`` (0 to 7, giving ``SHARD_BASE = chip * C`` unless
``--shard-base`` is set), ``--shard-base``, ``--blocks``, ``--seed``,
``--peers forward|logits|near``,
``--order peer|token``, ``--logit-scale``, ``--label-in-shard`` (fraction of labels in
the shard), ``--special`` (comma list of ``zero-hidden``, ``cancel``, ``subnormal``,
``overflow``, ``inf-weight``, ``nan-hidden``), ``--out`` and ``--case-file`` (the same
options as ``key = value`` lines, the command line winning). ``make model-cases``
regenerates every case folder that holds a ``case.txt``.

Every file holds the blocks one after the other, each block's part in the order below.
All blocks use the same weights.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - File
     - Bits
     - Lines per block
   * - ``hidden.hex``
     - 81
     - hidden beats of one pass, ``[80:64]`` label and ``[63:0]`` data (the first beat
       carries ``hid_first``)
   * - ``weight.hex``
     - 64
     - weight words of one pass (the first word of each ``LANES * 256`` carries
       ``wgt_first``)
   * - ``own.hex``
     - 72
     - expected own flits on ``link_tx``, token order
   * - ``peer.hex``
     - 72
     - peer flits in arrival order
   * - ``gradient.hex``
     - 65
     - expected gradient beats, ``[64]`` last and ``[63:0]`` data
   * - ``lse.hex``, ``loss.hex``
     - 32
     - LSE and loss per token
   * - ``stats.hex``
     - 128
     - statistics row per token after the exchange (``[127:96]`` LSE)
   * - ``logits.hex``
     - 256
     - final logit row per column group and token
   * - ``labels.hex``
     - 17
     - label per token
   * - ``config.hex``
     - 32
     - blocks, tokens, slices, groups, shard base, lanes, chip, order (0 peer, 1 token),
       hidden beats, weight words and gradient beats per block, seed, last lanes

``config.txt`` repeats the configuration as ``key = value`` lines.


References
==========

The shift-add units follow the CORDIC descriptions below. All three treat the circular
mode. The engine uses the hyperbolic mode of the same iteration, with ``atanh(2^-i)``
angles and a repeated iteration for convergence, in base 2.

* "Implementing CORDIC on an FPGA" (Japanese), sections "Initial X-Y coordinates" (the
  inverse of the iteration gain put into the start vector, so no division follows) and
  "Preliminary check" (folding the argument into the range of the iterations).
* "Computing trigonometric functions with CORDIC on an FPGA without DSP resources, from
  derivation to a board test on EGo1" (Chinese), sections 1.2 and 1.3 (rotation mode,
  direction from the residual's sign, range folding), 2.3 (pre-scaled gain) and 2.4
  (guard bits in the internal width).
* "Pipeline-based magnitude and phase computation with the CORDIC algorithm on an FPGA"
  (Turkish), section "Implementation on the FPGA" (vectoring mode with the direction from
  the sign of y, one pipelined core per iteration).
