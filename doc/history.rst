===============
Release history
===============

xent_shard has had six releases. Release 1.0 is the first, release 1.1 added the
clock gating, release 1.2 balanced the gated clock tree on extracted wires, release 1.3
added padding tokens as an ECO on release 1.2's routed layout, release 1.4 added the
8-lane derivative beside them, and release 1.5 recovers the derivative's leakage on its
routed layout. Each release is one commit, and its record in ``runs/`` gives the release
run on a fresh clone of it. Since release 1.5 the RTL is mended at three ports, and all
three layouts are new (runs 040 and 041). No release run has been made of it yet.

Releases
========

Since release 1.5
-----------------

The RTL is mended at three ports (commit ``1845565``), each found with input that the
interface specification allows:

- Hidden stream. A pause of more than about 12 cycles before a token group's last three
  beats let the results of tokens 0 to 2 land in the rows of a stale group, so the
  forward pass hung or gave wrong partials, and the gradient pass wrong gradients. The
  logit buffer now learns the group when token 0 gives word 255, ahead of every result
  of the group.
- Gradient port. Each beat was shown for one cycle and withdrawn for one, so a receiver
  whose ``grad_ready`` answered ``grad_valid`` never took a beat and the block hung. The
  port now holds its beat until ``grad_ready`` takes it, and can send one every cycle.
  ``grad_ready`` goes through the load select to the port registers, the one input
  besides the ring's that does not go straight to a flop.
- Exchange. When ``link_remote_ready`` fell one cycle before the last LSE pulse, the
  pulse and its write still came but STATUS said aborted. The last write now completes
  the exchange.

The bench's new runs ``hidden_pauses``, ``gradient_ready`` and ``last_lse_fall`` fail on
release 1.5's RTL and pass on the mended RTL. The gradient sink now checks that an
offered beat stays offered until taken, in place of the rule that ``grad_valid`` is never
high in two cycles running. Sign-off's design check allows 12 bench runs, so the new
runs follow the ``chip0`` and ``groups`` tests in those two runs.

The three layouts were built anew (``runs/040-port-mends.rst``): the base layout of the
committed RTL, release 1.3's ECO on it (27 cells, the same script), and the derivative
with its leakage recovery, which now also trims the clock tree's late sub-branches to
SLVT. ``make signoff SIGNOFF_FLAGS=--record`` ran on that build and gave SIGNOFF PASS on
all three configurations, and the 5-lane layouts passed every check of the run. The
derivative's idle logic power was over its limit, because nine balance delays in front
of first-level clock gates ran with every gate closed. The derivative's clock balance now
puts those delays behind the gates, and its new layout (``runs/041-lanes8-gate-delays.rst``)
draws 1.212 mW against 1.229 mW. Its steps of ``make signoff`` with ``--record`` passed,
with SIGNOFF PASS, setup +35.4 ps at SS and hold +7.0 ps at FF. The 5-lane layouts of
that build are run 040's byte for byte.

The register-crossing hold check now reads a STATUS that changes inside the read window,
fails on a read-data register reloaded while the ring side samples it, and is a step of
``make test`` and ``make signoff``. The 5-lane layout step of CI fails when the router's
DRC report is missing.

Release 1.5
-----------

Release 1.5 is commit ``31afcb4``. It keeps releases 1.2 and 1.3 and the derivative's
placement and routing of release 1.4 as they were, and closes the derivative's idle power
(runs 037 and 038):

- A leakage recovery stage on the derivative's routed database swaps SLVT cells to their
  LVT twins wherever setup at SS keeps 35 ps on sign-off's extraction
  (``flow/leakage_recovery.tcl``; specification, Leakage recovery). It swapped 6,039 of
  9,673 SLVT cells, the share fell from 8.3% to 3.1%, no cell moved and no wire was routed
  again (``scripts/swap_check``). Setup at SS is +35.7 ps, hold at FF +6.8 ps, the clock
  tree is unchanged, and power on the workload is 61.03 mW against 61.19 mW.
- Idle logic power is 1.190 mW against the derivative's limit, which the rebuilt split
  lowers from 1.23 to 1.229 mW (``scripts/idle_power_split.py``, ``make
  idle-power-split``). The ``lanes8_idle_power`` row left ``signoff/pending``.
- A third attempt at the derivative's overflow moved the accumulator's prefetch register
  off the aligned sum's bit-slice slot. It gave 114 tracks against run 034's 139, within
  the scatter of about 30, and a worse placed WNS, so run 034's placement stays.
- ``make lane-test`` passes again and runs in CI, and the derivative's hand-off check
  holds the link pins east of the lane band.

In the release run on a fresh clone (``runs/039-release-1.5.rst``), ``make signoff
SIGNOFF_FLAGS=--release`` ran in 157 minutes. All three sign-offs ended in SIGNOFF PASS
with the release bars, each ``record`` equal to ``runs/signoff.csv``, and all three final
DEFs were byte for byte those of the recorded runs. All 30 steps passed, so the derivative
is signed off, with its overflow row open as the 5-lane layouts' is.

Release 1.4
-----------

Release 1.4 is commit ``d29be10``. It keeps releases 1.2 and 1.3 as they were and adds the
derivative at ``LANES = 8`` (``doc/specification.rst``, Derivative: eight lanes), built
from a patched copy of release 1.3's sources with its own floorplan script
(``flow/lanes8/``) and signed off by ``signoff/xent_shard_lanes8.toml``. Its closure
(runs 033 to 035):

- The logit buffer's registers are held in a strip beside its macro, and the rows of the
  macro's read pins are held to 45% in the east half of the band. Global-route overflow
  fell from 357 to 139 tracks. Two moves of the macro were reviewed and not built.
- The derivative's scan chains of 1,086 flops meet its own bound of 1,100, derived from
  its flop count, and the floorplan check reads each configuration's bound.
- The idle-power step reads each configuration's limit: 1.13 mW for the 5-lane layouts
  (release 1.1's, where the step had kept release 1.0's 9.17 mW) and 1.23 mW derived for
  the derivative, which measures 1.231 mW.
- The mutant proofs run again, on both sources, as steps of ``make signoff``.
- Its whole sign-off passes every check and its figures are in ``runs/signoff.csv``.
- ``make lanes8-handoff`` writes its views and passes the 13 view checks.

In the release run on a fresh clone (``runs/036-release-1.4.rst``), ``make signoff
SIGNOFF_FLAGS=--release`` ran in 167 minutes. All three sign-offs ended in SIGNOFF PASS
with the release bars, each ``record`` equal to ``runs/signoff.csv``, and all three final
DEFs were byte for byte those of the recorded runs. 29 of its 30 steps passed. The
derivative's idle power failed, as listed, so the derivative is not signed off.

Release 1.3
-----------

Release 1.3 is commit ``e9a6a18``. It is release 1.2's layout, rebuilt by ``make`` from
release 1.2's committed RTL, scripts, bench and cases, with the padding-token ECO on top
(``doc/specification.rst``, Padding tokens, and ``runs/026-padding-eco.rst``). The change
lives as patches in ``eco/``, which ``make`` applies to a copy in ``build/eco/src``. The
ECO stage (``flow/eco_padding.tcl``) adds 27 cells to release 1.2's routed database,
moves and removes none, and routes 66 nets again. ``signoff/xent_shard_eco.toml`` signs
the ECO off with a ``[frozen]`` table whose start is release 1.2's final layout.

In the release run on a fresh clone (``runs/027-release-1.3.rst``):

- ``make signoff`` passed its 18 steps in 82 minutes. These are release 1.2's layout and
  the ECO's, each with its whole ``signoff run`` (SIGNOFF PASS, 29 and 30 passed, each
  ``record`` equal to ``full14`` and ``full15``, and both final DEFs byte for byte those
  of run 026), the own checks on both, the patched bench's case comparison, the ECO's
  equivalence with the patched RTL, and the hand-off views.
- ``make handoff`` on the same build, from the ECO's layout, passed 13 view checks.
- ``signoff run ... --release`` passed for both configurations, with SIGNOFF PASS and 29
  passed for ``signoff/xent_shard.toml`` and 30 for ``signoff/xent_shard_eco.toml``. The
  release bars read signoff's own checks only, so they do not see the project's own
  ``global_route_overflow`` row, which stays open.

Release 1.2
-----------

Release 1.2 is the layout built from a fresh clone of commit ``7955e72`` with ``make
signoff``, and the hand-off views that ``make handoff`` wrote from that build
(``runs/025-release-1.2.rst``). On the frozen outline and with release 1.1's RTL, it
balances release 1.1's gated clock tree on extracted wires, removes most of the hold
buffers that the imbalance cost, and takes the hold margins and the hand-off views on
sign-off's own extraction (``runs/022-clock-tree-measure.rst`` to
``runs/024-sign-off-extraction.rst``).

In the release run:

- ``make signoff`` passed its 10 steps in 48 minutes. These are the layout to GDS, the
  whole ``signoff run`` (SIGNOFF PASS, 29 passed, ``record`` equal to
  ``runs/signoff.csv`` of ``full13``, and a final DEF byte for byte that of run 024), the
  floorplan and scan targets, the own layout checks, the scan shift through every chain,
  the four-state check, equivalence of the final netlist with the RTL, idle power, the
  gate comparison and the hand-off views.
- ``make handoff`` on the same build passed 13 view checks and failed none.
- ``signoff run signoff/xent_shard.toml --release`` gave SIGNOFF PASS with 29 passed. The
  release bars read signoff's own checks only, so they do not see the project's own
  ``global_route_overflow`` row, which stays open (see Open below).

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit ``0a943bd`` (``runs/021-release-1.1.rst``), which added the clock
gating. Release 1.0 is commit ``6d583e2`` (``runs/018-release-1.0.rst``).

Rebuilding a release
--------------------

Each release (1.3 at ``e9a6a18``, 1.2 at ``7955e72``, 1.1 and 1.0) is rebuilt, with its
sign-off, own checks and hand-off views, by ``git checkout`` of its commit and ``make
signoff`` with an empty ``build/``. At release 1.3 that builds and signs off both release
1.2's layout and the ECO's, and ``make handoff`` writes the views from the ECO's.

The hand-off views are the GDS, the LEF abstract, the netlist, Liberty at SS, TT and FF,
SPEF at each corner, the SDC by mode (all in ``build/handoff/``, written by ``make
handoff``) and the slice placement script ``flow/bitslice.tcl``, which
``doc/integration.rst`` describes.

Sign-off of release 1.3
=======================

The figures of this section come from two whole sign-off runs with ``--record`` on one
build. ``full14`` is ``signoff/xent_shard.toml`` (release 1.2's layout) and ``full15`` is
``signoff/xent_shard_eco.toml`` (the ECO's layout). Both were built by ``make final`` and
``make eco-layout`` from commit ``7df7955``, whose layout inputs are those of the release
commit ``e9a6a18``, and the bench and cases are those of ``043dbff``. Excerpts are in
``runs/026-padding-eco.rst``, and ``runs/signoff.csv`` holds both configurations'
recorded figures. The release run of ``runs/027-release-1.3.rst`` rebuilt the same
layouts.

``full14`` ends in SIGNOFF PASS with 28 checks passed, and ``full15`` in SIGNOFF PASS with
29 (its ``frozen`` check too). Not applicable in both: the kit has no antenna rules, no
view is rebuilt, the block holds no hardened sub-block, no fault is listed, and the
figures were written, not compared. ``full14`` freezes nothing. The one open item is a
project row of its own (see Open below).

Closed in release 1.3
---------------------

- Function. The patched model passes its 33 tests, six of them on the padding rule, and
  the patched bench passes its 12 runs on the patched RTL and on the synthesized and
  routed netlists, with padding tokens in nine runs (first and last tokens, runs, a
  whole block, beside labels outside the shard, on the last group's empty lane at the
  top of the vocabulary, chip7's top column, both passes, across a core reset during a
  gradient pass). ``make eco-cases-compare`` holds every other case to release 1.2's.
- The ECO's final netlist is equivalent to the patched RTL (``make eco-equivalence``),
  and sign-off's ``equiv`` and ``rtl`` checks pass against the patched copy's synthesis
  and RTL.
- Frozen. Ports, pins, pin order, outline, placement, clock tree and the M8 and M9 mesh
  with their vias are unchanged since release 1.2's final layout. 27 cells were added
  (goal at most 58), 0 removed (at most 0), 0 resized, 0 moved, and 66 nets rerouted (at
  most 262). The goals were derived from the patched copy's synthesis before the first
  ECO run (``doc/specification.rst``, Padding tokens).
- Setup +49.1 ps at SS (goal at least +30 ps), hold +7.6 ps at FF, 43.854 mW on the
  workload (goal at most 44.1 mW), 1.105 mW of idle logic power (at most 1.13 mW).

Closed since release 1.2
------------------------

These hold on release 1.2's layout (``full14``), and on the ECO's (``full15``) with the
figures of the list above and of the targets table in the README.

- RTL, reference model and testbench. The bench's 12 runs pass on the RTL and on the
  synthesized and routed netlists. Coverage is 99.3% of lines and 98.8% of branches,
  and the bench catches all 30 drawn mutants (2 more were proved equivalent) and 19 of
  20 in control logic.
- Power. The block draws 43.85 mW on the workload at TT, against the goal of at most
  49.2 mW (15% below release 1.0's 57.9 mW), which sign-off judges, and release 1.1's
  44.06 mW. Idle logic power at TT is 1.105 mW, against at most half of release 1.0's
  18.33 mW (``make idle-power``).
- Clock tree. Skew is 34.2 ps at SS, 32.9 at TT and 31.5 at FF, against the 40 ps that
  the tree builder is given and release 1.1's 62.9, 46.2 and 39.0 ps on extracted wires.
  Insertion is 315.9, 233.8 and 187.2 ps (limit 380). The tree stage evens the gated
  branches out on global routes priced by the extraction rules
  (``doc/specification.rst``, Clock tree).
- Hold buffers. 3,398 come from the repair steps and 34 are margin pads, 3,432 in all,
  against 8,482 in release 1.1 and 5,389 in release 1.0, after the scan chains were
  reordered by clock leaf and the memories clocked earlier (runs 023 and 024).
- The clock gates change no output. ``make gate-compare`` runs every bench run beside a
  copy whose gates ``scan_en`` holds open, and finds no difference.
- The review of the clock gating (``doc/design_review.rst``, rows 17 to 20) found no
  lost load and four faults in the plan's text, each fixed.
- Timing at every corner in both modes, with extracted parasitics and 5% OCV, gives
  setup +49.1 ps at SS and hold +7.6 ps at FF. Input port paths keep 6 ps of hold slack,
  memory inputs 12 ps and every other path 6 ps after routing, taken by an ECO on the
  routed database that extracts as sign-off does (``doc/specification.rst``, Hold
  repair). At FF no endpoint has less than 6 ps at sign-off, and the worst memory input
  has 12.05 ps.
- Equivalence of the routed netlist with the synthesized one and with the RTL.
- Static IR drop is 1.19% on VDD and 0.55% on VSS, with the memories at their specified
  power and the bump array centred on the die (``doc/specification.rst``, Power grid).
- Clock-domain crossings, structure, placement, grid, routing, DRC, LVS.
- Outline. The die is 1.5:1 at 246.74 x 164.49 um (40,587 um2, where the specification's
  goal is at most 40,600 um2) around the frozen 1.5:1 core, with the macro sites and
  pins of release 1.0.
- The project's own checks: scan shift through all 20 chains, no unknown control
  output after reset (RTL and netlist), clock insertion and skew at each corner,
  SLVT share, bit-slice placement per lane, floorplan and scan targets (die and core
  aspect included), idle power, the gate comparison, and the hand-off views (``make
  handoff``, whose shift SDC now leaves only 54 endpoints untimed, each expected). The
  hand-off SPEF is sign-off's extraction, and the read-back of the views gives
  sign-off's setup and hold within 0.2 ps (run 024).

Open
----

Two rows of ``signoff/pending`` are open. They are no check that fails, and detailed
routing ends with no violation in both layouts.

- ``global_route_overflow``: 127 tracks on 114 edges on the base layout of run 040, 62
  of them top level between the lanes and the east units and 33 along lane 0's
  accumulator. Release 1.2's layout had 51 (runs 023 to 027), release 1.1's 28 and
  release 1.0's 27. Three attempts are recorded: sparser supply stacks (worse, run 015),
  a placement density of 56% (103 to 35 tracks, run 016) and the accumulator's slice
  columns folded from the east end of each lane (35 to 27, run 017). The new placement
  of the mended RTL was not worked on.
- ``lanes8_global_route_overflow``: 2,533 tracks on 2,367 edges on run 041's derivative,
  860 top level, 455 on the merge unit's nets, 177 on the statistics unit's and 1,024 in
  the lanes; the router stopped its extra iterations after the second, where run 040's
  tree gave 275 after the fifth. Run 034's placement had 139 after three attempts (runs
  033, 034 and 037; the third was not kept), and two placements that differ by 0.12 um in
  the held rows gave 139 and 172 tracks. Run 041's layout was not worked on.

A release run on a fresh clone of the mended RTL has not been made. Runs 040 and 041
signed off on the build in which their layouts were made.

Known weaknesses
================

Each of these is within its limit.

- The mutant proof models each clock gate from the cell's Liberty pins, as a register
  that keeps its value unless the enable or ``scan_en`` is high, not as the cell's latch.
  It rests on the enables settling before the edge, which timing sign-off covers.
- The per-branch split behind the derivative's idle limit scales each branch of the
  5-lane block by a stated ratio. Run on the derivative's own layout (run 038's), the
  same split gives 218.8 uW above the leaves against 157.3 uW estimated, and 71.6 uW on
  the lane gates' nets against 121.3 uW, though the totals agree within 1% (1,190.2
  against 1,202.0 uW). The estimate holds for the total, not branch by branch.
- The leakage recovery's take-back is coarse: a path under the margin takes back every
  cell of its tier on it. Another order might swap more cells, and none was tried. Fill
  and decap cells stay SLVT, which no analysis here counts, having no Liberty view.
- At TT and FF the derivative's worst setup path runs from the logit buffer's read data
  to lane 1's prefetch register (+88.4 ps at TT, runs 035 and 038), the path that the
  strip and the held rows lengthen.
- The derivative's overflow is sensitive to small changes of the placement (139 and 172
  tracks for held rows 0.12 um apart, run 034), so a figure from one placement says
  little about a nearby one.
- Release 1.3's padding logic holds no drawn mutant, since the draw follows each
  expression's text and fell on release 1.2's lines. The patched bench fails on release
  1.2's RTL in exactly the nine changed runs, and every gradient bit and the loss show
  on some padding token, but bits 15 and 14 and the loss each show in one case only
  (chip7, and the special case's NaN block).
- The ``partial`` case moved to the top of the vocabulary for release 1.3, so labels on
  its second empty lane are now padding. An ordinary label on an empty lane is tested
  on the first only.
- The ECO unloads the 16 ``out_gradient`` flops' QN nets, so their scan links lost 10 to
  13 ps of hold at FF (11.2 to 14.6 ps left, above the 6 ps margin). The router also
  rerouted five nets that the ECO did not touch, the top-level ``clk`` net among them,
  which moved the clock skew by up to 0.3 ps.
- The hand-off read-back on the ECO's views gives setup at TT 0.8 ps below sign-off's
  (0.2 ps on release 1.2's). The cause was not looked into.
- Release 1.1's clock figures (205.2 ps and 55.8 ps at SS) came from a clock tree
  report that read no wire parasitics. On its own extraction release 1.1 had 62.9 ps
  of skew at SS, over the 60 ps limit (run 022). Sign-off has no skew check of its own.
- The clock skew at FF, 31.5 ps, is below release 1.1's 39.0 ps on extracted wires, but
  0.4 ps above the 31.1 ps that release 1.1 published from the report without wire
  parasitics. The two were not measured alike.
- A path keeps its hold margin only where it has 100 ps of setup slack to give. At FF,
  109 endpoints have less than 12 ps of hold at sign-off, none of them a memory input
  and none under 6 ps. The tree stage and global route still time on the place-and-route
  tool's forecast of the wires, and the route ECO corrects them on sign-off's extraction.
- The clock balance reads the slow corner only, and the 24 ps window is met where a
  whole clock gate or leaf can be delayed. The lanes' result registers now come early
  against the logit buffer's, and 240 hold buffers sit on paths between gated branches
  (116 in release 1.1).
- Mutant 104 of the control draw (bit 0 of lane 3's leading-zero count stuck at 0)
  survives the bench. ``make mutant-proofs`` (3 minutes on 4 threads) proves it equal
  to the RTL. With an odd count the step reaches the accumulator one bit short of
  normalized with its exponent one higher, which is the same value. The proof compares
  the whole lane with a copy whose count reads bit 0 as 0, made in ``build/`` by
  ``scripts/stuck_register.py``. Every signal of the two lanes that shares a name is
  proved equal at every cycle, except the 33 step and accumulator signals listed in
  ``tb/proofs/lane_step_encoding.txt``, and the rounded sum is then proved equal from
  any state in 64 cases of the count. It assumes that both lanes start from the same
  state and that the weight memories, cut out at their pins, answer equal inputs with
  equal data, and it puts no rule on the lane's inputs. The same target must find bit
  0 held at 1 different. It fails when a case is undecided, when the proof cannot
  start and after 30 minutes. The sign-off's own mutant check does not read this proof
  and still lists 104 as a survivor.
- Releases 1.1 to 1.3 did not run that proof. Since release 1.1's clock gating the
  lane instantiates ``clock_gate``, which the proof's file list (``LANE_RTL`` in
  ``mk/lane.mk``) left out, so ``make mutant-proof-lane`` stopped UNDECIDED on the
  committed sources and on the derivative's copy (run 029). Mutant 104 was a survivor
  of release 1.3's control draw without a proof. The list now names
  ``rtl/clock_gate.sv``. The formal tool has no model for the gating cell's latch, and
  it steps every register once a cycle, which would hold each gate open. The proof
  therefore reads the cell's pins from the kit's Liberty file and turns each register
  behind a gate into one on the ungated clock that keeps its value unless the gate's
  enable or ``scan_en`` is high before the edge, which is when the gate passes the
  edge. The lane's eight gates drive 13 such registers. Against the same lane with
  its gates replaced by wires, the fill registers and the memories' write data are no
  longer proved equal, so the proof does see the gates. The fixed proof gives:

  ==========================================  ===============  =================  ======
  Sources                                     Proof            Result             Time
  ==========================================  ===============  =================  ======
  committed 5-lane RTL (``rtl/``)             bit 0 held at 0  equal, 64 cases    110 s
  committed 5-lane RTL (``rtl/``)             bit 0 held at 1  differs, 35 cases  65 s
  derivative's copy (``build/lanes8/src``)    bit 0 held at 0  equal, 64 cases    117 s
  derivative's copy (``build/lanes8/src``)    bit 0 held at 1  differs, 35 cases  64 s
  ==========================================  ===============  =================  ======

  The steps ``mutant-proofs`` and ``lanes8-mutant-proofs`` (``mk/mutant_proof.mk``)
  run both proofs on the committed sources and on the copy. The derivative's draw does
  not hold mutant 104, and its proof is kept because the derivative builds the same
  lane from the copy.
- Release 1.0's draw also held a survivor in the statistics unit's label offset (bit 4
  stuck at 0), shown by a reading of the RTL to reach no port. The gated RTL's draw
  does not hold it, and the reading was not turned into a proof.
- The gate comparison sees a gate that closes too early only where the change reaches
  an output within one of the 12 bench runs. It showed no need for the 40-cycle
  exchange tail or for opening the pass window one cycle before the pass is armed,
  which the specification keeps so that every gated register holds the value it
  would hold without its gate.
- The full-queue case of the ``partial`` run depends on today's sizes (a gradient queue
  of 8 beats beside the one beat that the port holds, two beats a token at ``LANES =
  5``). If they change it still passes, but no longer reaches the full queue. The port
  mend moved its second hold one beat earlier, after a mutant that ends every token at
  its first gradient beat survived the bench.
- The new runs of the port mends ride on the ``chip0`` and ``groups`` runs, because
  sign-off's design check allows 12 runs. A failure of ``gradient_ready`` therefore hides
  ``last_lse_fall`` in the same run.
- STATUS bit 0's bound of ``116 + 12 * LANES`` cycles after the last hidden beat comes
  from the RTL and was measured at ``LANES = 5`` only (176 cycles).
- The register-crossing bench drives the register file's status input from a counter
  that steps every core cycle, the harshest case for a reload, not from the sequencer.
  No configuration write can land inside a read window, because the ring carries one
  packet at a time.
- The CI layout steps read an empty router DRC report as no violation, which is what a
  clean route leaves, and rely on make stopping at a route stage that fails.
- The 5-lane idle logic power is 1.128 mW on the base layout and 1.127 mW on the ECO's,
  against its limit of 1.13 mW (1.105 mW on release 1.2's layout), and the derivative's
  latest clock sink is at 377.9 ps against 380 ps after the trim.
- The derivative's clock tree, from the tree builder on the mended RTL's placement, is
  deeper than release 1.5's (paths of 6 to 9 buffers against 5 to 8, 15 BUFx12 on the
  free clock against 7). Its settings were not tried.
- The derivative's hand-off read-back gives hold at FF 0.5 ps under sign-off's (6.5
  against 7.0 ps) and names no endpoint.
- ``make idle-power-split``, whose table in the specification derives the derivative's
  limit of 1.229 mW from release 1.4's 5-lane layout, was not run on the new layouts,
  so that table is not theirs.
- The kit's memory views carry placeholder power, which sign-off would add to the
  specified memory power. The drop analysis reads copies without it
  (``scripts/memory_views.py``), so the memories count exactly their specified power.
- The memories' timing views are typical only, so sign-off's figures on paths into
  and out of them are estimates.

The block is one flat level, so flat timing across a hierarchy does not apply.

RTL freeze
==========

The RTL is frozen at a core of 240.62 x 160.11 um, derived in ``doc/specification.rst``
from the measured synthesis at 63% starting utilization. The die was first 244.73 x
164.49 um (1.488:1) and is now 246.74 x 164.49 um, so that the block's outline is 1.5:1
as well. After the freeze an RTL change needs a reason from a report, a review or a
failing test. Each change since is named by its reason:

- ``grad_last`` held low between beats (unknown-output check)
- the command register loaded only on a CONTROL write (crossing check)
- the six cases of the second review of the plan (design review rows 11 to 16), which
  added ``hid_pass``, ``wgt_pass``, ``LAST_LANES`` and the ring answer status and raised
  INFO's version to 2
- the clock gating of release 1.1 (release 1.0's power analysis, run 019)
- the port mends of commit ``1845565``: the logit buffer's group named at token 0's
  word 255, the gradient port holding its beat, and the last LSE completing an exchange
  in the cycle of the abort (the bench runs ``hidden_pauses``, ``gradient_ready`` and
  ``last_lse_fall``)
