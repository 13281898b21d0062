=============
Design review
=============

The plan was reviewed against the requirements before design work began, by working
concrete cases through it and recomputing its budgets against the kit's LEF and Liberty
files. Every finding below came with a failing case, and the plan now carries each fix.
A later change to the ports went through the same review (row 10). A second review of
the plan, after the RTL freeze, gave rows 11 to 16, each fixed in the specification and
the RTL and shown by the test named. The clock gating of release 1.1 changed the
architecture and had a review of its own against the requirements and the specification
(rows 17 to 20). It found no case in which a gate loses a load, and four faults in the
plan's text, each fixed there. Release 1.3's padding tokens were planned first, and the
plan (``doc/specification.rst``, Padding tokens) was reviewed against the requirements
and the change alone, before the patch was written, by a reviewer who had no part in
it (rows 21 to 32). The 8-lane derivative's plan (``doc/specification.rst``, Derivative:
eight lanes) was reviewed in the same way, against the requirements and the plan alone,
before the derivative's own floorplan scripts were written (rows 33 to 42). A move of the
logit buffer to the north-east corner (``doc/specification.rst``, Global route closure)
was reviewed against the requirements, the limits and its section alone, before any
script, and was not built (rows 43 to 53). A mirror of the macro in place was reviewed
the same way and not built either (rows 54 to 61).

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each peer flit costs the single-port bank a read and a write, so the merge takes
       one flit every 2 cycles while 16 credits let the engine send one a cycle. An
       accepted flit waited about 30 cycles, and a token's last partial reached its LSE
       67 cycles after it was accepted.
     - high
     - Receive buffer of 2 flits with 2 credits, the bank read starts at the head of the
       buffer, and the latency budget counts the wait.
     - bench run ``workload``, with the engine model sending at the full credit rate
       and printing ``merge_latency_cycles`` (at most 40)
   * - 2
     - Folding the own partial at the chip's own index put two dependent combines after
       the last peer partial on chip 7 (55 cycles), needed 160 bits in a 128-bit row on
       chips 1 to 7, and on chip 0 let a fold overwrite the own partial before it was
       sent.
     - high
     - Every chip folds from its own partial, reads every own partial out before it
       folds that row, and uses its own LSE. Chips need not form the same LSE.
     - bench runs ``chip0`` and ``chip7``, merge model ``merge.m``
   * - 3
     - A flit waits about 22 cycles for the previous fold of its token. With a token's 7
       partials back to back the last waited about 164 cycles, and with peer-by-peer
       order a 4-token block reached 52.
     - high
     - The engine contract fixes peer-by-peer order, each peer's flits in token order,
       and blocks of 32 to 256 tokens. The token interlock keeps results right in any
       order.
     - bench runs ``token_major`` (values only) and ``chip0`` (a 32-token block, 40-cycle
       bound), merge model ``merge.m`` in any order
   * - 4
     - One CORDIC iteration is about 390 ps at SS in LVT, so three in a stage need about
       1,320 ps against 922 ps, and a 1-cycle difference step needs about 900 ps of
       logic.
     - high
     - Two iterations a stage, a 64-entry table seed for the top 6 fraction bits, 2
       cycles for the difference, a multiply-add rounded once. The merge latency is 36 to
       39 cycles.
     - run ``001-first-placement`` (placed timing at SS of the whole block, whose
       failing paths are the lanes' add and none in the function units)
   * - 5
     - After a core reset alone our sender starts at 0 credits and an idle engine never
       grants again, so the group stops. Mid-traffic our receiver grants afresh while the
       engine still holds credits for the dropped flits, and up to 16 flits overflow.
     - high
     - Ready levels ``link_local_ready`` and ``link_remote_ready``. A receiver grants
       only while the far end is ready, a sender clears its credits while it is not, and
       a reset aborts the exchange.
     - bench runs ``core_reset`` (a reset mid-exchange while the engine model runs on)
       and ``both_resets`` (a far-end reset mid-exchange), exchange model
       ``exchange.m`` with resets of either end
   * - 6
     - With a toggle handshake a ring reset alone returns the toggle, address and data to
       their reset values, which the core takes as a new write. A core reset alone
       replays the last write or loses a pending one.
     - high
     - Four-phase handshake, each domain's reset synchronized into the other to clear
       the crossing, a write in flight at either reset dropped, minimum reset lengths
       that cover the other domain's synchronizer.
     - bench run ``crossing`` (each reset alone at each of 18 ring cycles of a register
       write, register state checked after)
   * - 7
     - A core reset at hidden beat 5,001 made beat 5,002 the new beat 0, and a reset at
       fill word 700 shifted every later weight.
     - medium
     - ``hid_first`` and ``wgt_first`` mark the first beat of a pass and of a fill, and
       after a core reset the ingress and the loader drop data up to the next mark. Row
       15 adds the pass number that these marks alone were missing.
     - bench run ``core_reset`` (a reset mid-pass and mid-fill, the next block checked
       bit for bit)
   * - 8
     - Two 84 um macro rows needed the whole 168 um core height, the statistics banks
       with channels needed 41.44 um in a 41 um slot, and the logit buffer 37.25 um in
       34.
     - high
     - Outline derived from the synthesized area (a core of 240.62 x 160.11 um, 593 rows,
       at ``LANES = 5``), regions sized from each unit's synthesized area at no more than
       65% local density.
     - run ``001-first-placement`` (outline and placement). The layout picture and the
       region areas: open
   * - 9
     - A CORDIC unit is 5,000 to 10,000 cells, so the three units alone exceed the 16,000
       cells that the 80/20 split left for all shared logic, and the merge region (1,932
       um2) was about half of what its contents need.
     - medium
     - Estimate raised to about 95,000 cells at ``LANES = 8``, ``LANES`` set from the
       first synthesis (5, at 78,984 cells), east regions sized from the units.
     - run ``001-first-placement`` (cell count by unit at 4, 5, 6 and 8 lanes)
   * - 10
     - Later change. The engine must finish block ``b`` at every chip before it delivers
       block ``b + 1``, but the link showed it only flits in and out, never when a
       chip's last fold had written its LSE. The merge latency limit could not be
       measured at the ports either.
     - medium
     - Registered outputs ``link_lse_valid`` and ``link_lse_token`` report each LSE
       write. The engine takes the last pulse as the end of the chip's exchange, and the
       latency is counted from the last peer flit on ``link_rx`` to the pulse.
     - engine model in every bench run (each token's pulse once, after its 7th peer
       flit), bench runs ``workload`` and ``chip0`` measuring the latency at the ports,
       exchange model ``exchange.m`` (the engine moves to the next block on the last
       pulse)
   * - 11
     - Second review. The plan let a reset clear the register crossing's flops on both
       sides, data included. A core reset just after the core raised the acknowledge of
       a read would clear the read data up to 20 ns before the ring side takes it,
       because the ring side sees the reset only 2 to 3 ring cycles later. Zeros or
       changing bits would then come back as a good read.
     - medium
     - The held address, direction and data flops carry no reset, and the core loads the
       read data only when it performs an access. The RTL was already built so; the
       specification now says it.
     - ``make ring-crossing`` in CI and ``make signoff`` (a core reset at each of 131
       core cycles of a read of SHARD_BASE and of STATUS, whose input the unit bench
       changes at every core cycle. Each value the ring side takes is checked against
       the value the core read and against a change in the 2 ring cycles before, and the
       held request and read data against a change at every edge of either clock while
       the other side may sample them), bench run ``crossing``
   * - 12
     - Second review. The ring has no ready and a node dropped a request that a core
       reset cut off without an answer, so the host had to time out and could not tell
       whether a write had taken effect. Beats that met a held packet were lost with no
       rule against sending them.
     - medium
     - Every request for a node is answered with a status, done or dropped, in the hop
       count field of the answer. The ring master keeps one packet on the ring, and the
       interface specification states the rule and why late beats stay dropped.
     - ``make ring-crossing`` in CI and ``make signoff`` (one answer for every request
       at each point of a core reset, a dropped answer within 8 ring cycles, late
       packets), bench run ``crossing`` (an answer required after each core reset)
   * - 13
     - Second review. A shard whose column count is not a multiple of ``LANES`` (16,384
       columns at ``LANES = 5``) leaves lanes of the last group without a column. Their
       logit of 0 entered the max and the sum, so with every real logit at -20 the LSE
       came out near 0 instead of -14, and a label in an empty lane's global column,
       which belongs to the next shard, was matched here too.
     - high
     - Register ``LAST_LANES`` gives the lanes of the last group that hold a column.
       Empty lanes are left out of the max and the sum, match no label and give +0.0
       gradients. The reference model does the same.
     - bench run ``partial`` (3 of 5 lanes in the last group, real logits -20, labels
       and NaN weights in the empty lanes)
   * - 14
     - Second review. After an aborted exchange the exchanging bank holds folds, not
       own partials, yet a new EXCHANGE was accepted and sent them to the peers, so
       every chip formed a sum several times too large, with nothing flagged. A second
       EXCHANGE after a completed one, or a GRADIENT after an abort, read the wrong row
       contents in the same way.
     - high
     - The sequencer keeps what each bank holds (nothing, own partials, LSEs).
       EXCHANGE is refused unless the exchanging bank holds own partials, GRADIENT
       unless it holds LSEs, and an abort or a core reset leaves the bank empty, so the
       block must be computed again. STATUS shows the bank's content.
     - bench run ``both_resets`` (EXCHANGE and GRADIENT refused after an abort, EXCHANGE
       refused on a bank of LSEs, the redone block checked), exchange model
       ``exchange.m``
   * - 15
     - Second review. ``wgt_first`` marks every fill, so after a core reset in slice 1
       of a 4-slice pass the loader took the cut pass's slice 3 as the next pass's
       slice 0 while the ingress waited for the next pass's first beat. Every later
       slice was off by one. Marking only a pass's first fill still fails when the next
       pass's first fill was sent ahead before the reset.
     - high
     - ``hid_pass`` and ``wgt_pass`` carry a 4-bit pass number with the marks, and
       FORWARD and GRADIENT name the pass. After a core reset the loader waits for the
       first command and then drops words up to a fill of that pass, and the ingress
       starts only at a first beat of the armed pass.
     - bench run ``core_reset`` (a reset in slice 1 of a 4-slice pass with slice 3 and
       the next pass's fills queued or sent late, the next block checked bit for bit)
   * - 16
     - Second review. A core reset on one chip during a block's exchange aborts only
       that chip's exchange. The other chips would wait for its partials, and its
       restarted exchange would deliver partials that the peers had already folded,
       because a flit carries no block or attempt number.
     - medium
     - The collective engine contract drops the block at every chip when any chip's
       link level falls during its exchange, and the block is computed again
       everywhere. On this block's side the abort empties the bank (row 14).
     - bench run ``both_resets`` (the engine's ready falls during the read-out, mid-fold
       and after completion; no LSE pulse after the fall, the bank empty, the redone
       block checked), exchange model ``exchange.m``
   * - 17
     - The plan put the link's port registers on the free clock, but only the input
       side (``tx_credit_in``, ``rx_valid_in``, ``rx_data_in``, ``remote_ready_in``)
       and ``link_local_ready`` are there. The link outputs, the gradient port's outputs
       and ``hid_ready`` sit behind three different gates, so the port registers lie on
       five branches while the port budgets count from their mean arrival.
     - low
     - The specification lists the free and the gated registers and each port
       register's branch. Each gated port output is cleared inside its window.
     - sign-off's port skew check in run ``full10`` (26.9 ps at SS against 47.6 ps),
       ``make gate-compare``
   * - 18
     - The scan paragraph gave 15,931 registers, the count before gating; the gated
       netlist holds 16,588.
     - low
     - Count restated from the synthesized netlist. 19 chains of 1,000 still hold it.
     - the floorplan and scan target check (``scripts/check_floorplan.tcl``, chain
       lengths), in CI and ``make signoff``
   * - 19
     - The plan said every gate's enable is a register. The weight loader's passes
       through the decode of a written word, which must meet the gating cell's setup at
       a clock pin earlier than the loader's registers.
     - low
     - The specification says so, and names the lane gate's OR of registers too. Every
       enable is timed as a gating check.
     - sign-off's slack check in run ``full10``, every mode and corner
   * - 20
     - The prefetch gate's open share of 0% was put down to one column group. The
       prefetch runs only for slices after the first, so it is the single slice of
       the workload. The 40-cycle exchange tail was put down to the function units,
       whose longest drain after an abort is 13 cycles; the 35-cycle item is the token
       interlock's tag line, which an abort does not clear.
     - low
     - Both reasons corrected.
     - bench runs ``core_reset`` (4 slices) and ``groups`` (2 slices) open the prefetch
       gate; ``make gate-compare``
   * - 21
     - The plan named no verification: no padding cases, no model change, no
       equivalence run of the ECO's netlist and no sign-off configuration of its own.
       One flop masked in the wrong polarity would send every padding gradient wrong
       unseen. Release 1.2's chip7 case holds two tokens with label 0x1FFFF, whose
       expected results change.
     - high
     - Model, bench and cases are patched in ``eco/``. The ECO has its own sign-off
       configuration with a ``[frozen]`` table and goals, and its final netlist is
       proved equal to the patched RTL.
     - ``make eco-equivalence`` (the equivalence checker: equivalent), the patched bench
       (``--only lock,design,bench`` on ``signoff/xent_shard_eco.toml``), run 026
   * - 22
     - Synthesis may store a register inverted. An inverted ``shard_offset[18]`` would
       turn ``D | padding`` into a cleared bit and give chip7 a loss of ``LSE - z``; an
       inverted ``out_gradient[15]`` would send -0.0.
     - medium
     - The ECO takes each flop's QN as the inverse of its RTL bit, because synthesis
       keeps polarity (``-same_polarity``); the equivalence check settles it for every
       flop.
     - ``make eco-equivalence``; chip7 and the padding cases on the synthesized and
       routed netlists (sign-off's gate simulation)
   * - 23
     - The plan did not list what reads ``shard_offset[18]`` or the ``out_gradient`` QN
       nets. A load outside the emit logic, moved behind the mask, would change
       another output.
     - medium
     - The ECO script lists every moved load (three or four beat and FIFO write gates
       of the gradient unit for each flop), keeps scan inputs on the flop's own net,
       and stops if a moved buffer also feeds a scan input.
     - the ECO log ``5_2_eco.log``; ``make eco-equivalence`` compares every register's
       next state, the statistics and merge units' included
   * - 24
     - Two kinds of path get shorter, which the plan's hold argument missed. Each
       ``out_gradient`` QN net keeps only its scan link and one gate, so the 16 scan
       links into the next SI run faster, and ``shard_offset[17]``'s D net loses a load.
     - medium
     - Hold on these paths is measured before and after: the scan links fall from 25.1
       to 32.1 ps to 12.4 to 13.8 ps at FF, above the 6 ps register margin;
       ``shard_offset[17]`` loses 0.1 ps. The route ECO pads any path under its margin.
     - sign-off's FF timing of the base layout and the ECO in run 040; sign-off's slack
       check in both modes; ``make step-eco-scan-shift``
   * - 25
     - The repeaters were placed on a straight line with no check of what lies there,
       and the plan gave no slew or load figure for a new driver.
     - medium
     - The legalizer's displacement of each new cell is reported (on the base layout of
       run 040 at most 1.1 um, and 2.9 and 6.8 um for the two repeaters in the lane
       band), and the repeaters' slews are measured (39 to 51 ps at SS in run 026).
     - the ECO log; sign-off's electrical check (slew, capacitance, fanout) in run 026
   * - 26
     - Setting every cell back from LOCKED to one status would free FIXED macros and
       taps, and the later hold repair could move start cells.
     - medium
     - Each cell gets its own status back, FIXED cells are not touched, and the route
       ECO legalizes its buffers with the start cells locked in the same way.
     - sign-off's frozen check (``placement``, ``clock_tree``: 0 changes; 0 cells moved
       or resized); ``make step-eco-layout-checks`` (bit-slice share per lane)
   * - 27
     - The routed database is rebuilt by ``make``, not kept, so a script that relied on
       coordinates or generated names of the old DEF could edit the wrong net.
     - medium
     - The ECO finds flops by register name, nets by pin, and sites from the flops it
       finds; it stops unless it finds exactly 17, 16 and 1 flops. On the base layout of
       run 040, whose generated cell and net names differ from release 1.2's, it adds
       the same 27 cells.
     - the release run of ``make signoff`` on a fresh clone
   * - 28
     - The timing table named no startpoint for the subtractor row, and the estimate of
       the repeated path left out the FIFO's write logic after the mask (about 200 ps);
       the path's slack is near 200 ps, not 350.
     - low
     - Each row now names its start and end, and the table gives the figures measured
       after the ECO beside the estimates.
     - the path query of run 026 (202.2 ps for ``label[2]`` to ``fifo[1][1]``)
   * - 29
     - The masking gates sit on the gradient data and switch with every rounded
       gradient, not once a token as the plan said; the idle power target was not
       treated.
     - low
     - The power note is corrected. Sign-off measures power on the ECO's netlist with
       the patched bench's activity, and the idle power check runs on the ECO's layout.
     - sign-off's power check in run 040 (43.920 mW); ``make step-eco-idle-power``
   * - 30
     - The argument that a set bit 18 keeps the label out of every shard rested on a
       column count of 4,096 x 8, a workload figure rather than the hardware's.
     - low
     - The argument now uses the compare's widths: the offset is at least 2^18 and the
       count that the registers can give is below 2^15.
     - ``make eco-equivalence``
   * - 31
     - "At most 131,071 columns" read as if no shard could hold column 131,071, while
       chip7 holds it and keeps its gradient for ordinary tokens.
     - low
     - The specification says that a shard may hold the column and that no label
       names it.
     - bench run ``chip7`` of the patched bench
   * - 32
     - The plan promised the synthesized cell delta and the goals derived from it but
       did not give them.
     - low
     - The specification gives the delta by unit and the goals (cells_added at most
       58, cells_removed 0, nets_rerouted at most 262).
     - sign-off's goals check on ``signoff/xent_shard_eco.toml``
   * - 33
     - The east units (7,030 um2) have 10,581 um2 of room at eight lanes, 66%, and need
       12,554 um2 at the placer's 56%. The excess goes below the weight stacks, where the
       lanes' 256 result wires and 256 start-value wires cross 95 um of height, 24% denser
       than at five lanes, whose 51 tracks of overflow already lie on these nets.
     - high
     - The link pins move over the statistics banks and the merge unit, so that the merge
       unit's port registers no longer pull it into the stacks' channels
       (``flow/lanes8/pins.tcl``). A region for the merge unit was tried and raised the
       overflow fourfold, so it was dropped (run 030). The overflow that is left stays
       open in ``signoff/pending``.
     - global route of runs 030 and 031, by unit (``scripts/overflow_edges.py``), and
       the bit-slice check of all 8 lanes
   * - 34
     - 20,698 scan flops in ``clk`` over 19 core chains are about 1,090 flops a chain,
       above the plan's bound of about 1,000, which the own floorplan check reads as at
       most 1,000.
     - medium
     - None in this pass. The ports stay those of the 5-lane block, so that the
       derivative keeps its interface. More chains change the port width, which is left
       to the derivative's closure and listed as open.
     - ``make step-lanes8-floorplan`` (fails on chain length) and the scan shift through
       every chain
   * - 35
     - The clock root at the middle of the south edge lies in lane 6's column, so the
       farthest sinks are lane 0's upper bank and the north-east corner (about 307 and
       319 um Manhattan), not lane 7's banks. The estimate added trunk wire only, and
       compared with the ungated 5-lane register count.
     - medium
     - The specification gives the right geometry, and the routed derivative's extracted
       figures replace the estimate.
     - ``make step-lanes8-layout-checks`` (insertion and skew at SS, TT and FF, run 031)
   * - 36
     - The plan gave no 5-lane time for the bench's 12 runs, so "under 40 s" at eight
       lanes could not be judged from it.
     - medium
     - The time is measured on the derivative and given with the 5-lane time.
     - sign-off's bench check on ``signoff/xent_shard_lanes8.toml`` (run 029)
   * - 37
     - The repository holds one design, and the derivative adds a second flow
       configuration, sign-off configuration and case folder beside it.
     - medium
     - None. The derivative is the same RTL at another value of the sizing parameter,
       built from a patched copy as release 1.3's ECO is, so that the committed files,
       from which the 5-lane layouts are built, stay as they are. Its cases have a
       folder of their own so that the 5-lane cases stay as they are.
     - ``make signoff``, which builds both 5-lane layouts from the committed files
       beside the derivative
   * - 38
     - The core was not rounded down from 273.5 x 182.4 um: 671 rows of 5,046 sites
       (63.7%) in place of 675 rows of 5,064 sites (63.1%).
     - low
     - The core is 273.46 x 182.25 um (675 rows, 5,064 sites) and the die 279.57 x
       186.38 um.
     - ``scripts/start_utilization.tcl`` in ``make step-lanes8-floorplan``
   * - 39
     - The IR estimate scales the 5-lane drop by the current a bump, which does not see
       that both edge columns of the 11-column array are VDD, and named no source for
       the 5-lane figures.
     - low
     - The specification names the source (run 026) and the geometry. Sign-off's drop
       analysis on the routed derivative decides.
     - sign-off's ir check on the derivative (run 031)
   * - 40
     - The power goal was stated two ways (49.2 mW in the derivative's section, 44.1 mW
       for release 1.3), while the derivative's limits hold none.
     - low
     - The specification says that the derivative has no power goal and why.
     - ``signoff/xent_shard_lanes8.toml``, which sets no power goal
   * - 41
     - With the first fill of 2,048 cycles inside the window, the workload's lane rate
       would be 3.56 multiply-adds a cycle, below the 3.92 goal.
     - low
     - None needed. The bench times a pass from its first accepted hidden beat to its
       last, so the first fill lies outside the window.
     - the bench's ``FIGURE lane_macs_per_cycle`` on the derivative (run 029)
   * - 42
     - The plan gave no span for the link pins, and the north edge is free of macros only
       over the statistics banks and the merge region.
     - low
     - The link pins keep to the north edge east of the lane band, from 1 um beyond the
       last weight bank to the die's corner, about 101 um for 164 pins.
     - the pin-side check of ``scripts/check_floorplan.tcl`` and the global route

   * - 43
     - Over the macros M1 to M4 are blocked and M8 carries power, so M6 is the only
       horizontal signal layer there. The memories' M4 power stripes (one every 0.384
       um) meet each M9 strap in a via stack whose M6 pad takes 2 to 3 of every 6
       tracks, which leaves about 650 to 880 of 1,312 tracks over the statistics
       banks for 512 bus wires.
     - high
     - The move was not built. The section states the capacity over the macros.
     - not built
   * - 44
     - Nothing steers the buses over the stacks. From a read pin at (243, 118) to lane 0's
       accumulator at (21, 30), west-then-south and south-then-west are equally long,
       and repeaters can't stand over a macro, so the bus would run west in the rows
       under the stacks, where the weight banks' read data enter the band.
     - high
     - Not built.
     - not built
   * - 45
     - The link's 477 ps inside the block leaves out the clock insertion at the launch and
       the 30 ps setup uncertainty. An output register south of the macro, 87 um from
       its pin, needs 356 + 90 + 475 + 30 = 951 ps before its wire.
     - high
     - Not built. The link pins keep the merge unit's corner below them.
     - not built
   * - 46
     - The gradient port's pins on the east edge stand behind the macro's new place (y 100.4
       to 184.4), so their wires would run unbuffered along the 3 um margin or over
       the macro.
     - high
     - Not built.
     - not built
   * - 47
     - The 16.9 um between the statistics banks and the macro would carry every bus bit from
       M4 to M6, the 256 stream wires, the link's drops, the macro's control pins and
       the strip's hold buffers.
     - medium
     - Not built.
     - not built
   * - 48
     - The move adds about 47 mm of wire, all of it on the layers that the first finding
       shows to be short over the macros.
     - medium
     - Not built.
     - not built
   * - 49
     - The plan accepted the move on overflow alone. Detailed routing, port slack, hold and
       drop could get worse while the overflow falls.
     - medium
     - Each change is judged on overflow and placed WNS at global route, and the
       released layout must also hold the clock, bit-slice, drop, DRC and sign-off
       timing figures.
     - run 034 and the derivative's sign-off (run 035)
   * - 50
     - The macro needs 50 ps of hold at its 266 inputs, and the strip's registers sit 2 um
       from them, so hold repair adds about 800 delay buffers that the strip's 50%
       leaves no room for.
     - medium
     - Not built. The strip stays at 50% beside the south-east macro, where hold at the
       macro is met on the first pass.
     - sign-off's hold check on the derivative
   * - 51
     - The clock argument gave lane 0's upper weight bank as the farthest sink, while the
       merge unit's corner (319 um) was farther than it (305 um).
     - low
     - The mirrored plan states both distances of the macro's clock pin and that neither is
       the farthest.
     - the clock tree report of the routed derivative
   * - 52
     - The drop was left to sign-off with no estimate, while the move would put all 19
       macros (22 mW) in the north half.
     - low
     - Not built.
     - not built
   * - 53
     - At the core's top the macro's foot (100.42 um) would lie 0.02 um off a row boundary.
     - low
     - Not built. The south-east macro sits on the core's first row.
     - not built

   * - 54
     - Mirrored at y 2.16, every signal pin of the macro lies 0.024 um, half an M4 pitch,
       off its track (pin centres at 0.060 + 0.144k map to 84 minus that), and M4 is
       right-way on grid only. The macro placer would snap it to 2.136 um, below the
       core.
     - high
     - The mirror was not built.
     - not built
   * - 55
     - On the plan's own accumulator figures the mirror puts 185 read pins in the rows 21 to
       76 um against 125 in R0, and the held rows would cover more accumulator cells
       (38.6% against 33.6%).
     - high
     - Not built.
     - not built
   * - 56
     - In R0 the read bits of lanes 0 to 3 pass lanes 5 to 7 below their accumulators.
       Mirrored, the bits of lanes 2 to 4 run through those accumulators' rows.
     - high
     - Not built.
     - not built
   * - 57
     - Mirrored, the 256 read wires would cross the statistics unit's rows under its banks
       (x 177 to 233 um, y 49 to 86 um) over 56 um.
     - high
     - Not built.
     - not built
   * - 58
     - The 70 read pins above 76 um would cross lanes 2 to 7 in the rows where the weight
       banks' read data enter the band.
     - medium
     - Not built.
     - not built
   * - 59
     - The accumulator distribution quoted was run 031's, from before the strip and the held
       rows.
     - medium
     - The closure section gives run 034's figures by unit.
     - runs 033 and 034
   * - 60
     - The write bus still crosses the whole band, and mirrored, the write bits of lanes 0
       to 4 would pass lanes 5 to 7 in the denser half of their accumulators.
     - medium
     - Not built.
     - not built
   * - 61
     - The macro's 266 inputs need 50 ps of hold, and with the strip's registers 2 to 10 um
       away each needs about 30 ps of delay at FF, which the strip's 50% does not
       budget.
     - medium
     - The strip stays at 50%. Hold at the macro's inputs is judged by sign-off's hold check
       on the routed layout.
     - sign-off's hold check on the derivative

Minor points fixed in the plan: the core height is a whole number of 0.27 um rows, and
the 2% static drop is taken at the typical corner's 0.7 V (14 mV), where it is analysed.
