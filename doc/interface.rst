==================================
xent_shard interface specification
==================================

xent_shard takes a block of hidden states on its west edge, weight fills beside them,
trades per-token partials with its seven peers through a collective engine on the north
edge, and returns gradients and losses on the east edge. A register ring on the south
edge configures it and starts its passes. This document gives what is seen at the ports
and in the registers. The plan behind it (units, arithmetic, budgets) is in the
specification.

``LANES`` is a parameter of the top, 4 to 8, and is 5 as set from the first synthesis.
``N``, ``S``, ``G``, ``SHARD_BASE`` and ``LAST_LANES`` are the values of the TOKENS,
SLICES, GROUPS, SHARD_BASE and LAST_LANES registers.

The shard is ``G`` column groups of ``LANES`` lanes. Every group but the last has a
column in each lane, and the last group has columns in its lanes ``0 .. LAST_LANES-1``
only, so the shard holds ``C = (G - 1) * LANES + LAST_LANES`` columns, from
``SHARD_BASE`` to ``SHARD_BASE + C - 1``. Lane ``l`` of group ``g`` holds column
``SHARD_BASE + g * LANES + l``. A lane of the last group at or beyond ``LAST_LANES`` is
empty. It is still streamed and computed, but it takes no part in any result.


Ports
=====

Every port except the clocks, resets and scan is registered at the boundary. Each output
comes straight from a flop, and each input goes straight to one, except ``grad_ready``,
which reaches the gradient port's registers and the read side of its FIFO through their
load select (see `Gradient port`_), and ``ring_in_valid`` and ``ring_in_data``, which the
ring node decodes, decreasing the hop count, in front of the register of ``ring_out``
(see `Packets`_). All ports except the ring are sampled and launched on the rising edge
of ``clk``. Inputs are assumed to be driven by a BUFx4_ASAP7_75t_L, and outputs drive
5 fF. The budget is the part of the period left to the logic outside the block, counted
from the mean clock arrival at the port registers, in mode ``func``. In mode ``shift``
every port on ``clk`` has 4 ns at the 10 ns shift clock.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 8 10 37

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 1.05 GHz (100 MHz in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     -
     - ring reset, active low
   * - ``hid_valid``
     - in
     - 1
     - ``clk``
     - west
     - 380 ps
     - hidden beat offered
   * - ``hid_ready``
     - out
     - 1
     - ``clk``
     - west
     - 380 ps
     - hidden beat can be taken
   * - ``hid_data``
     - in
     - 64
     - ``clk``
     - west
     - 380 ps
     - 4 BF16 elements, element ``4k + i`` in bits ``16i+15 .. 16i``
   * - ``hid_label``
     - in
     - 17
     - ``clk``
     - west
     - 380 ps
     - global vocabulary index of the beat's token
   * - ``hid_first``
     - in
     - 1
     - ``clk``
     - west
     - 380 ps
     - first beat of a pass
   * - ``hid_pass``
     - in
     - 4
     - ``clk``
     - west
     - 380 ps
     - pass number, read on the ``hid_first`` beat
   * - ``wgt_valid``
     - in
     - 1
     - ``clk``
     - west
     - 520 ps
     - weight word offered
   * - ``wgt_ready``
     - out
     - 1
     - ``clk``
     - west
     - 520 ps
     - weight word can be taken
   * - ``wgt_data``
     - in
     - 64
     - ``clk``
     - west
     - 520 ps
     - 4 BF16 weights, same element order as ``hid_data``
   * - ``wgt_first``
     - in
     - 1
     - ``clk``
     - west
     - 520 ps
     - first word of a fill
   * - ``wgt_pass``
     - in
     - 4
     - ``clk``
     - west
     - 520 ps
     - number of the pass that reads the fill, read on the ``wgt_first`` word
   * - ``grad_valid``
     - out
     - 1
     - ``clk``
     - east
     - 380 ps
     - gradient or loss beat offered
   * - ``grad_ready``
     - in
     - 1
     - ``clk``
     - east
     - 380 ps
     - beat can be taken
   * - ``grad_data``
     - out
     - 64
     - ``clk``
     - east
     - 380 ps
     - gradient beat or loss beat
   * - ``grad_last``
     - out
     - 1
     - ``clk``
     - east
     - 380 ps
     - last beat of a gradient pass
   * - ``link_tx_valid``
     - out
     - 1
     - ``clk``
     - north
     - 475 ps
     - own partial flit sent
   * - ``link_tx_data``
     - out
     - 72
     - ``clk``
     - north
     - 475 ps
     - flit, see `Flit`_
   * - ``link_tx_credit``
     - in
     - 1
     - ``clk``
     - north
     - 475 ps
     - one transmit credit for each cycle high
   * - ``link_rx_valid``
     - in
     - 1
     - ``clk``
     - north
     - 475 ps
     - peer partial flit received
   * - ``link_rx_data``
     - in
     - 72
     - ``clk``
     - north
     - 475 ps
     - flit
   * - ``link_rx_credit``
     - out
     - 1
     - ``clk``
     - north
     - 475 ps
     - one receive credit granted for each cycle high
   * - ``link_local_ready``
     - out
     - 1
     - ``clk``
     - north
     - 475 ps
     - high while the core is out of reset
   * - ``link_remote_ready``
     - in
     - 1
     - ``clk``
     - north
     - 475 ps
     - the collective engine's ready level
   * - ``link_lse_valid``
     - out
     - 1
     - ``clk``
     - north
     - 475 ps
     - a token's LSE has been written
   * - ``link_lse_token``
     - out
     - 8
     - ``clk``
     - north
     - 475 ps
     - index of that token
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - ring beat in
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - south
     - 4 ns
     - ring beat in
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - ring beat out
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - south
     - 4 ns
     - ring beat out
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - 380 ps
     - scan shift, also the test enable of every clock gate, low in ``func``
   * - ``scan_in``
     - in
     - 20
     - ``clk``, ``ring_clk``
     - south
     - 380 ps
     - chain inputs, chain 19 on ``ring_clk``
   * - ``scan_out``
     - out
     - 20
     - ``clk``, ``ring_clk``
     - south
     - 380 ps
     - chain outputs, tied to 0 in the RTL and stitched by the flow

Data outputs (``grad_data``, ``grad_last``, ``link_tx_data``, ``link_lse_token``,
``ring_out_data``) carry no reset and have meaning only while their valid is high.


Hidden stream
=============

A beat is transferred at a rising edge of ``clk`` at which ``hid_valid`` and
``hid_ready`` are both high. ``hid_ready`` comes from a register and never depends on
``hid_valid`` in the same cycle, and a two-entry skid buffer behind the port takes a beat
in any cycle in which ``hid_ready`` is high.

A pass is ``G * S * N * 256`` beats in this order::

    for g in 0 .. G-1                      column group
      for s in 0 .. S-1                    1,024-element slice
        for t in 0 .. N/4-1                token group
          for k in 0 .. 255                word
            for j in 0 .. 3                token 4t + j
              beat: elements 1024s + 4k .. 1024s + 4k + 3 of token 4t + j

``hid_first`` is high on beat 0 of a pass and low on every other beat. On that beat
``hid_pass`` must hold the pass number that the FORWARD or GRADIENT command of the pass
named (see `Commands`_). ``hid_pass`` is ignored on every other beat. ``hid_label`` must
hold the label of the beat's token on every beat. The block samples it on the beats with
``k = 0`` in the last slice of each column group.

The port is closed (``hid_ready`` low) between passes. It opens only when a pass has been
armed by a FORWARD or GRADIENT command and the weights of its first slice are in. Beats
taken before a ``hid_first`` beat whose ``hid_pass`` equals the armed pass's number are
dropped then, and that beat becomes beat 0. A ``hid_first`` beat with another number is
dropped like any other. Beats left over from an earlier pass or a reset are therefore
drained only after the next pass is armed, and a source must arm that pass without
waiting for them to drain. From then on every beat is data, and ``hid_first`` is ignored
until the pass has taken its last beat, after which the port closes again.

Because ``hid_ready`` is registered, at most one beat offered after the pass's last beat
may still be taken. A ``hid_first`` beat taken so is held until the next pass is armed,
and becomes its beat 0 if it carries that pass's number. Any other beat taken so is
dropped.

Within a pass a beat waits while the weights of the current slice are not yet in, and at
the first beat of a token group while the east side still holds more than the previous
group's rows or the logit buffer is still busy with the group's start values.
``hid_ready`` falls once the two-entry skid buffer is full behind a waiting beat.


Weight port
===========

A word is transferred at a rising edge of ``clk`` at which ``wgt_valid`` and
``wgt_ready`` are both high, with the same registered ready and skid buffer as the hidden
stream.

A fill loads one slice for every lane, ``LANES * 256`` words, lane-major::

    for l in 0 .. LANES-1
      for k in 0 .. 255
        word: weights of elements 1024s + 4k .. 1024s + 4k + 3
              of column SHARD_BASE + g * LANES + l

An empty lane of the last group still takes its 256 words of every fill. Their values are
ignored, NaN and infinity included.

Fills come in the order in which the passes read the slices (``g`` outer, ``s`` inner).
A gradient pass reads every slice again, so it needs its own ``G * S`` fills.
``wgt_first`` is high on word 0 of a fill and low on every other word. On that word
``wgt_pass`` must hold the number of the pass that reads the fill, as its FORWARD or
GRADIENT command named it. ``wgt_pass`` is ignored on every other word.

Each lane has two weight banks, and fills alternate between them starting at bank 0
after a core reset. Slices read the banks in the same alternation. A ``wgt_first`` word
starts a fill if the next bank is free, and otherwise waits with ``wgt_ready`` low until
the bank is free. A bank becomes full at the fill's last word and free again when the
slice that reads it has read its last word. Words between fills without ``wgt_first``
are dropped, and ``wgt_first`` inside a fill is ignored (the word is data). A fill needs
no armed pass, so the fills of a pass may be loaded ahead of its command, and their
``wgt_pass`` is not checked.

After a core reset ``wgt_ready`` stays low until the first pass after the reset is
armed. The loader then takes words and drops them up to a ``wgt_first`` word whose
``wgt_pass`` equals that pass's number, and that word starts the fill of bank 0. The
rest of a fill cut by the reset and the fills sent ahead for the cut pass or a later
one are dropped so, and the weights realign at the same pass as the hidden stream.
From then on fills are taken as above.


Gradient port
=============

A beat is transferred at a rising edge of ``clk`` at which ``grad_valid`` and
``grad_ready`` are both high. The block holds each beat, with ``grad_valid`` high and
``grad_data`` and ``grad_last`` unchanged, until it is transferred. At the edge of the
transfer the port registers load the next beat, or ``grad_valid`` falls if no further
beat is ready, so a beat can be transferred at every edge. ``grad_valid`` comes from a
register and never depends on ``grad_ready`` in the same cycle.

A gradient pass emits, in this order::

    for g in 0 .. G-1
      for t in 0 .. N-1
        ceil(LANES/4) gradient beats, beat b holding lanes 4b .. 4b+3
        at g = G-1 only, one loss beat for token t

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Beat
     - Bits
     - Content
   * - gradient
     - ``16i+15 .. 16i``
     - BF16 gradient of lane ``4b + i``, column ``SHARD_BASE + g * LANES + 4b + i``,
       zero for ``4b + i >= LANES`` and for an empty lane of the last group
   * - loss
     - ``31 .. 0``
     - FP32 loss of token ``t`` in base-2 units, +0.0 when the label is not one of the
       shard's ``C`` columns
   * - loss
     - ``39 .. 32``
     - token index ``t``
   * - loss
     - ``63 .. 40``
     - zero

At ``LANES = 5`` each token has 2 gradient beats: the first holds lanes 0 to 3, the second
lane 4 in bits ``15 .. 0`` and zeros in bits ``63 .. 16``. At the last column group the
loss beat follows them, so a token then has 3 beats.

``grad_last`` is high on the last beat of the pass (the loss beat of token ``N - 1``) and
low on every other beat. The gradients and the loss use the LSE that this block formed
in the exchange of the block.

A label that names an empty lane of the last group (it is then a column of the next
shard, or beyond the vocabulary) is outside this shard. No lane gets its one-hot here,
and the token's loss is +0.0.

Padding tokens
--------------

Release 1.3 gives the label 0x1FFFF (all ones) a meaning of its own. It marks a
padding token, so a vocabulary has at most 131,071 columns (0 to 131,070).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Token with label 0x1FFFF
     - release 1.2
     - release 1.3
   * - gradient beats
     - ``p - onehot`` of each column, with the one-hot at column 131,071 where the
       shard holds it
     - every gradient +0.0, on every shard and in every column group
   * - loss beat
     - ``LSE - z_label`` on the shard that holds column 131,071, +0.0 on the others
     - +0.0 on every shard, with the token index as before
   * - max, sum of exponentials, LSE, link flits
     - formed and exchanged as for any token
     - unchanged

The padding token keeps its place in the stream, and ``grad_valid``, ``grad_last`` and
the beat count are as for any token. Every other token's outputs are those of the block
without padding (the committed RTL), the gradient of column 131,071 for an ordinary token
included. Ports, the ring and the register map are unchanged.


Register ring
=============

Packets
-------

A packet is three beats, each marked by ``ring_in_valid``. Beats of one packet may be
separated by idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Beat
     - Bits
     - Content
   * - 0
     - ``15 .. 14``
     - op: 00 idle, 01 write request, 10 read request, 11 response
   * - 0
     - ``13 .. 8``
     - hop count (requests), status (responses: 0 done, 1 dropped)
   * - 0
     - ``7 .. 0``
     - register address
   * - 1
     - ``15 .. 0``
     - data bits ``15 .. 0``
   * - 2
     - ``15 .. 0``
     - data bits ``31 .. 16``

The node tells the beats of a packet apart by counting valid beats from its last ring
reset, so the ring master must only send whole packets. Every beat the node forwards
leaves on ``ring_out`` one ``ring_clk`` cycle after it came in, the hop count already
decreased in front of the output register.

* A request with a nonzero hop count is forwarded with the count decreased by one.
* A request with hop count 0 is for this node. The node holds it and forwards nothing of
  it, performs the access across the clock crossing, and then sends its answer as three
  beats back to back: op 11, the status, the address, and the data given below.
* Responses and idle packets pass unchanged, the status field included.

While the ring master keeps the one-packet rule below, every request for a node gets
exactly one answer, except across a ring reset of that node (see `Resets`_). The status
tells whether the access took effect:

.. list-table::
   :header-rows: 1
   :widths: 12 53 35

   * - Status
     - Meaning
     - Data beats
   * - 0, done
     - The core performed the access. A read returns the register's value at that
       moment.
     - the written data (write), the value read (read)
   * - 1, dropped
     - A core reset ended the access before the node learned that the core had
       performed it. Either the core never performed it, or it did so just before the
       reset, which then returned every register to its reset value. No effect of the
       access remains.
     - the request's data beats, unchanged

Status values 2 to 63 are never sent. A dropped access may simply be sent again once
the core is out of reset.

The access takes the four phases of the clock crossing, each through a 2-flop
synchronizer. In ``func`` the first beat of a done answer is on ``ring_out`` 9
``ring_clk`` cycles after the request's last beat was on ``ring_in``, and up to 11 when a
synchronizer resolves late. A dropped answer's first beat is on ``ring_out`` at most 8
``ring_clk`` cycles after ``rst_n`` falls. In ``shift`` the core side is 10 times slower
and answers come later.

The ring master must keep at most one packet on the whole ring. It sends a packet only
after the answer to its last request has come back, after a packet addressed to no node
has come round, or after a ring reset of every node. A node that holds a packet drops every
beat that arrives meanwhile, without an answer, and still counts it toward the packet
alignment. We keep this silent drop, rather than answering late packets as dropped,
for three reasons:

* Under the rule no beat can reach a node that holds a packet, because the only packet on
  the ring is then the held request or its answer.
* A late packet may be a request for another node or another node's answer. An answer
  from the holding node carries no node number, so the master could not tell which
  packet it belongs to.
* Answering would need a second packet register in every node, and a third late packet
  would still be lost.

Register map
------------

Registers are 32 bits in the ``clk`` domain. A read of an unmapped address returns 0,
and a write to an unmapped or read-only address does nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 50 20

   * - Addr
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - INFO
     - RO
     - ``7..0`` LANES, ``15..8`` version (2), ``31..16`` 0x5845
     - 0x58450205 at ``LANES = 5``
   * - 0x01
     - CONTROL
     - WO
     - ``3..0`` commands, ``7..4`` pass number, see below, reads as 0
     - 0
   * - 0x02
     - STATUS
     - RO
     - see below
     - 0
   * - 0x03
     - TOKENS
     - RW
     - ``8..0`` N, 32 to 256 in steps of 4
     - 64
   * - 0x04
     - SLICES
     - RW
     - ``7..0`` S, 1 to 255
     - 1
   * - 0x05
     - GROUPS
     - RW
     - ``11..0`` G, 1 to 4,095
     - 1
   * - 0x06
     - SHARD_BASE
     - RW
     - ``16..0`` global column of lane 0 of group 0, with
       ``SHARD_BASE + C <= 2^17``
     - 0
   * - 0x07
     - LAST_LANES
     - RW
     - ``3..0`` lanes of the last column group that hold a column, 1 to ``LANES``
     - ``LANES``

Unused bits read as 0. The block does not check the ranges, and values outside them give
undefined results.

STATUS:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 0
     - forward pass armed or running, until the east side has finished its last row. Bit
       0 is low at most ``116 + 12 * LANES`` cycles (176 at ``LANES = 5``) after the
       cycle in which the pass's last hidden beat is transferred, whatever the link, the
       weight port and the gradient port do.
   * - 1
     - gradient pass armed or running (until its last beat has been taken)
   * - 2
     - exchange accepted and not yet done or aborted
   * - 3
     - ``bank_sel``, the accumulating statistics bank
   * - 4
     - exchange aborted, cleared by the next accepted EXCHANGE
   * - 5
     - command refused, cleared by the next command write that has a bit set and is
       refused nowhere
   * - 7 .. 6
     - content of the exchanging bank: 0 none, 1 own partials, 2 LSEs (see
       `Statistics banks`_)
   * - 15 .. 8
     - exchanges done, modulo 256
   * - 23 .. 16
     - passes done, modulo 256

Commands
--------

A write of 1 to a CONTROL bit gives the command. Several bits in one write are taken in
bit order, each checked against the state that the earlier ones left. A refused command
is ignored and sets STATUS bit 5. A write with bits ``3..0`` all 0 does nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - Bit
     - Command
     - Effect
     - Refused while
   * - 0
     - FORWARD
     - arms a forward pass into the accumulating bank
     - a pass is armed or running
   * - 1
     - GRADIENT
     - arms a gradient pass from the exchanging bank
     - a pass is armed or running, FORWARD was accepted in the same write, or the
       exchanging bank does not hold LSEs
   * - 2
     - EXCHANGE
     - starts the exchange of the exchanging bank
     - an exchange is active, or the exchanging bank does not hold own partials
   * - 3
     - SWAP
     - swaps the roles of the two statistics banks
     - a pass or an exchange is armed or active, or another command was accepted in
       the same write

A forward pass and an exchange may run at the same time. The order for block ``b`` is
FORWARD, SWAP, EXCHANGE (beside the next block's FORWARD), GRADIENT, then SWAP again.

Bits ``7..4`` of the write are the pass number. An accepted FORWARD or GRADIENT arms its
pass with that number, and the streams must carry the same number in ``hid_pass`` on the
pass's ``hid_first`` beat and in ``wgt_pass`` on the ``wgt_first`` word of each of its
fills. EXCHANGE and SWAP ignore the field. The number is part of the command write
rather than a register of its own, so a pass and its number are taken in one access and
no reset or dropped write can separate them.

The source must number the passes so that, after a core reset, the first pass carries a
number that no pass carries whose beats or words may still be in either stream. A
source that numbers its passes in command order modulo 16 and counts on across the reset
meets this while the streams never hold words of 16 passes or more.

Configuration writes take effect in the register at once and read back at once. A pass
uses the TOKENS, SLICES, GROUPS, SHARD_BASE and LAST_LANES values taken when its command
was accepted, so a write during a pass changes only the next pass. An exchange uses the
block size taken when the forward pass of its bank was armed. The gradient pass of a
block must therefore be armed with the values its forward pass had.

Statistics banks
----------------

The sequencer keeps the content of each of the two statistics banks, and STATUS bits
7 and 6 show that of the exchanging bank. A bank's content changes as follows:

.. list-table::
   :header-rows: 1
   :widths: 45 20

   * - Event
     - Content
   * - core reset
     - none (both banks)
   * - FORWARD accepted, into the accumulating bank
     - none
   * - that forward pass finished (STATUS bit 0 falls)
     - own partials
   * - EXCHANGE accepted, on the exchanging bank
     - none
   * - that exchange done (its last ``link_lse_valid``)
     - LSEs
   * - that exchange aborted
     - none

SWAP exchanges the roles of the banks and not their content. A gradient pass leaves the
content as it is, so the gradient pass of a block may be repeated.

EXCHANGE is accepted only on own partials, because a started exchange overwrites the
rows with its folds, and a second exchange of the same rows would send folds or LSEs as
own partials with nothing to flag them. GRADIENT is accepted only on LSEs. After an
aborted exchange, or when the engine drops a block that this block had completed, the
block is computed again: FORWARD of the block, SWAP, then EXCHANGE.


Exchange link
=============

Flit
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``71 .. 64``
     - token index
   * - ``63 .. 32``
     - running max ``M``, FP32
   * - ``31 .. 0``
     - sum of exponentials ``S``, FP32

A sum of exponentials is never negative, so the merge reads ``S`` as a magnitude. Bit 31
of a received flit is ignored, and bit 31 of a sent flit is always 0.

Ready levels
------------

``link_local_ready`` is high while the core is out of reset, from the first cycle after
the synchronized reset ends. ``link_remote_ready`` is the collective engine's level and
must be high only while the engine is ready to trade flits and credits with this block.
A fall of either level ends the link session: both sides forget every credit and every
buffered flit, and an exchange in progress is aborted, unless its last LSE comes in the
cycle after the fall (see `Exchange start and end`_).

Credits and flits count only in cycles in which ``link_remote_ready`` is high at our
pins. If ``link_remote_ready`` is low at the pins in cycle ``c``, then ``link_tx_valid``
and ``link_rx_credit`` are low from cycle ``c + 2`` on, and the transmit credit count is
cleared.

Transmit
--------

We keep a transmit credit count of 0 to 256. Each cycle with ``link_tx_credit`` high adds
one. A flit is sent (``link_tx_valid`` high for one cycle) only against a credit, and
uses it. At the start of an exchange the own partials are sent in token order
``0 .. N-1``, one a credit.

Receive
-------

A flit is received in each cycle with ``link_rx_valid`` high. We grant receive credits
with ``link_rx_credit``, one a cycle high, and only while an exchange is active and
``link_remote_ready`` is high. The credits granted and not yet used plus the flits held
are never more than 2, and no more than ``7 * N`` credits are granted in one exchange. A
credit is granted again when a flit leaves the receive buffer for its fold. The engine
can therefore not send a flit before the EXCHANGE command of its block, and flits that
arrive while no exchange is active are dropped.

Exchange start and end
----------------------

EXCHANGE is accepted only while the exchanging bank holds own partials (see
`Statistics banks`_). An accepted EXCHANGE makes the exchange active in the next cycle,
and the bank holds no valid content from then until the exchange ends. If
``link_remote_ready`` is low in that cycle, the exchange aborts at once. The exchange is
done when the LSE of every token has been written, which takes exactly 7 peer flits for
each token, and the bank then holds LSEs. It is aborted when ``link_remote_ready`` falls
and by a core reset. An abort stops every fold in flight. If ``link_remote_ready`` is low
at the pins in cycle ``c``, a ``link_lse_valid`` pulse and its bank write may still come
in cycle ``c + 1``, and none comes from cycle ``c + 2`` on. A last pulse in cycle
``c + 1`` completes the exchange. An abort sets STATUS bit 4 (except after a core reset,
which clears STATUS). The rows of the bank are then undefined, because the folds may
already have overwritten the own partials, and the bank's content is none. EXCHANGE is
refused until a forward pass has computed the block again and SWAP has made its bank the
exchanging one. The new exchange starts from token 0.

Two flits of one token may meet at the merge. The later one waits in the receive buffer
until the earlier one's fold has written the row (35 cycles after its read), so the
result is right in any arrival order. Only the contract's order keeps the merge latency
bound.

LSE outputs
-----------

``link_lse_valid`` is high for one cycle for each token, in the cycle in which its LSE is
written into the bank, with ``link_lse_token`` giving its index. Both are registered
outputs, and ``link_lse_token`` holds its value until the next pulse. In the contract's order
the pulses come in token order. The exchange is done with the pulse of its last token.
The merge latency, from the cycle in which a token's last peer flit is on ``link_rx``
with ``link_rx_valid`` high to the cycle in which ``link_lse_valid`` is high for it, is
at most 40 cycles for ``N >= 32`` in the contract's order.

Collective engine contract
--------------------------

The collective engine must:

* deliver each block's peer partials peer by peer, each peer's in token order, ``7 * N``
  flits, each against a credit that we granted;
* finish block ``b`` at every chip (every chip's last ``link_lse_valid``) before it
  delivers any flit of block ``b + 1``;
* grant transmit credits for a whole block (up to 256), so that our read-out never waits
  long, and hold no more than 256 of them outstanding;
* count our receive credits only in cycles where ``link_local_ready`` is high, and forget
  them, and the flits it holds from us, when ``link_local_ready`` falls;
* drive ``link_rx_valid`` and ``link_tx_credit`` only in cycles in which
  ``link_remote_ready`` is high at our pins, and keep the three in step on their way to
  us;
* after ``link_local_ready`` falls, deliver its last flit or credit sent before it saw
  the fall to our pins within 28 cycles (``link_local_ready`` stays low for at least 31);
* after it lowers ``link_remote_ready``, ignore our ``link_tx_valid`` and
  ``link_rx_credit`` until everything we drove up to the cycle after the fall reached
  our pins has arrived, and keep the level low at least that long;
* when it lowers ``link_remote_ready`` or sees ``link_local_ready`` fall during a
  block's exchange, drop that block at every chip. The block is computed again
  everywhere, also at chips whose own exchange had completed, because STATUS does not
  show a fall that comes after completion.

A flit carries no block or attempt number, so this group-wide drop is the only thing
that keeps a flit of a dropped attempt out of the next one. If one chip aborted alone
and sent its partials again, the peers would fold the tokens it had already delivered a
second time, as further peers or as flits of the next block. The bank rule above keeps
this block from ever sending folds or LSEs as own partials.


Resets
======

Both resets are asynchronous at the pins and pass a 2-flop synchronizer in their own
domain before they act. Outputs therefore reach their reset level within 4 cycles of
their clock after the pin falls, and the block acts on its inputs again 3 to 4 cycles
after the pin rises.

Minimum lengths (derived in the specification):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Low for at least
   * - ``rst_n``
     - 32 ``clk`` cycles and 3 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles and 4 ``clk`` cycles

Port levels and outcome of a core reset (``rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Port
     - In reset
     - After reset
   * - ``hid_ready``
     - low
     - low until a pass is armed and its first slice's weights are in, then beats are
       dropped up to a ``hid_first`` beat that carries the pass's number
   * - ``wgt_ready``
     - low
     - low until the first pass after the reset is armed, then words are dropped up to
       a ``wgt_first`` word that carries its number, which fills bank 0
   * - ``grad_valid``
     - low
     - no beat until a new gradient pass
   * - ``link_tx_valid``, ``link_rx_credit``
     - low
     - credits cleared, exchange aborted, STATUS cleared
   * - ``link_local_ready``
     - low
     - high in the first cycle after the synchronized reset
   * - ``link_lse_valid``
     - low
     - no pulse of the aborted exchange
   * - registers
     -
     - reset values, ``bank_sel`` 0, counters 0, both statistics banks hold none
   * - ring
     - unaffected
     - an access in progress is answered done if the node had already learned that the
       core performed it, and dropped otherwise. A request whose last beat arrives 4 or
       more ``ring_clk`` cycles after ``rst_n`` falls is held until the reset has ended,
       then served and answered done. Registers written by accesses answered done before
       the reset took effect are back at their reset values.

Outcome of a ring reset (``ring_rst_n``):

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Port
     - In reset
     - After reset
   * - ``ring_out_valid``
     - low
     - the held packet is dropped without an answer, and packet alignment restarts at
       beat 0
   * - registers
     - unaffected
     - a write that the core has already performed stays, and one not yet performed is
       dropped. A write is never half done or repeated.
   * - other ports
     - unaffected
     - passes and the exchange go on

A ring reset is the one case in which a request gets no answer, because it clears the
node that would send it. The ring master must take the packet in flight at a ring reset
as lost and read the register back to learn whether a write took effect. Beats of an
answer that was being sent when the reset came may still appear on ``ring_out`` until
``ring_out_valid`` reaches its reset level.

The first access after a core reset may come in the first cycle after the minimum
length. After a ring reset the first beat may come on ``ring_in`` in the third
``ring_clk`` cycle after ``ring_rst_n`` rises, counting the cycle that begins at the first
rising edge after the rise as the first. A beat sent earlier is lost. The node counts
beats from its reset, so it then takes the request's data beats as the start of a new
packet and stays out of step with the master until the next ring reset.


Shared resources
================

Where two requests can meet on one address or resource, the outcome is:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ring write to TOKENS, SLICES, GROUPS or SHARD_BASE during a pass
     - the register changes at once, the running pass keeps the values taken at its
       command
   * - command while its unit is busy
     - refused as in `Commands`_, nothing changes but STATUS bit 5
   * - register write and command in flight together
     - impossible, the ring carries one access at a time
   * - fill and read of one lane's weight banks
     - never on one bank: a fill writes only a free bank, which no slice reads
   * - two flits of one token at the merge
     - the later waits in the buffer until the earlier one's row is written, results
       right in any order
   * - logit buffer at a token-group boundary
     - one access a cycle, result writes first, then prefetch reads, then stream reads
   * - statistics bank reads for transmit against folds
     - fold reads on even cycles, fold writes on odd cycles, a fold read goes ahead of
       a transmit read, and a row is folded only after its own partial was read out
   * - ``hid_first`` inside a pass
     - ignored, the beat is data
   * - ``hid_first`` with a number other than the armed pass's
     - dropped
   * - ``wgt_first`` inside a fill
     - ignored, the word is data
   * - ring beats at a node that holds a packet
     - dropped, and counted for the packet alignment
   * - EXCHANGE while ``link_remote_ready`` is low
     - accepted if the bank holds own partials, then aborted in the next cycle, and the
       block must be computed again
   * - EXCHANGE after an aborted or a completed exchange, GRADIENT before the exchange
       is done
     - refused, STATUS bit 5 set, the bank's content unchanged
   * - peer flit while no exchange is active
     - dropped, and the contract never sends one


Protocol models
===============

The link and the merge pipeline are model-checked with Murphi (``make model``, outside
CI, needs the rumur package). Both models run at the smallest size at which requests
collide: 2 tokens, 2 peers and a receive buffer of 2 flits. What they cover and leave out
is in the specification. Results of the models as committed:

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Model
     - Checks
     - States
     - Time
   * - ``exchange.m``
     - no flit or credit without room, each peer flit folded once and never one of
       another block or session, token order of own flits, peer flits and LSEs, no
       exchange started on folded rows, the next block completes once resets stop (up
       to 3 resets)
     - 73,294
     - 1 s
   * - ``merge.m``
     - one bank access a cycle, no own partial overwritten, no LSE before every peer,
       no write after an abort, every peer folded exactly once, exchanges complete
     - 18,990
     - under 1 s

Larger sizes were run once by hand and passed: the exchange model at 4 tokens, 2 peers
and 4 resets (779,654 states, 34 s), and the merge model at 3 tokens and 2 peers
(180,882 states, 9 s), at 2 tokens and 3 peers (131,778 states, 6 s) and at 3 tokens and
3 peers (2,994,444 states, 162 s).

The link rules above that the models fixed are: EXCHANGE only on a bank that holds own
partials, credits only during an exchange and at most ``7 * N``, a start with ``link_remote_ready`` low aborting at once, an abort
squashing the folds in flight, credits cleared while the far end is not ready, one write
latency for every fold, and the drain times in the engine's contract. A session counter
kept by the model showed one more case: if the engine lowers its ready level after our
exchange has completed, our STATUS shows no abort, hence the last rule of the contract.

Each broken variant that ``make model`` runs gives a counterexample, and each is to
become a bench test:

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Variant
     - Counterexample
     - Bench test
   * - credits before ``link_local_ready``
     - a credit granted before the engine sees our level is dropped by the engine, and
       the receive credits leak
     - grant only after ``link_local_ready``, checked by the engine model
   * - short core reset
     - ``link_local_ready`` rises, the core resets and comes back before the engine saw
       the fall, and a credit of the old session lets a flit go out into the new one
     - core reset at its minimum length with the engine model at its longest drain
   * - ingress smaller than a block
     - our read-out waits for a credit that comes only when the block ends
     - engine model granting exactly ``N`` transmit credits
   * - credits kept across a fall
     - after an engine reset we hold a credit of the old session and overrun its
       ingress
     - engine reset between two grants, our flits counted against its credits
   * - two write latencies
     - in token-major order a last fold read 2 cycles before a first fold meets it at
       the bank write
     - ``token_major`` run with values checked
   * - no interlock
     - two folds of one token read the same row and one is lost
     - ``token_major`` run
   * - no squash
     - a fold of the aborted exchange writes the bank after the abort
     - mid-exchange far-end reset followed at once by SWAP and the next block
   * - fold before read-out
     - a peer flit overwrites a row before its own partial was sent
     - ``chip0`` with the engine sending at full credit rate
   * - grant beyond the buffer
     - a credit granted from the stale count overflows the 2-flit buffer
     - engine model checking the credit count, full-rate run
   * - EXCHANGE on any bank
     - after a core reset an EXCHANGE sends rows that no forward pass wrote
     - EXCHANGE after a core reset and before a forward pass, refused
   * - bank kept through an abort
     - a peer flit is folded, the engine resets, and the repeated EXCHANGE sends the
       folded row as the own partial
     - EXCHANGE after a far-end reset mid-exchange, refused until the forward pass is
       repeated
