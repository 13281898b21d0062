=========================
xent_shard integration
=========================

xent_shard is delivered as a flat hard block of 246.74 x 164.49 um (1.5:1) on ASAP7,
clocked at 1.05 GHz, with ``LANES = 5``. These notes are for the chip team that places it beside a
tensor cluster and the collective engine. Port behaviour is in the interface
specification, and the derivation of the outline, the grid and the budgets is in the
specification.


Views
=====

``make handoff`` writes every view into ``build/handoff/`` from the final routed
layout, and checks each one (``build/handoff/checks.txt``). It builds the layout first
when the build folder holds none, and ``make signoff`` runs it on the same build as the
sign-off. Since release 1.3 the views come from the ECO's layout, which is the base
layout of the committed RTL (run 040) with 27 cells added and none moved. The figures in
these notes come from the ECO's layout of run 040 and its whole sign-off; the base layout
of run 040 differs only where a note says so.
The 8-lane derivative's views are built the same way (`Eight-lane derivative`_).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - File
   * - GDS
     - ``xent_shard.gds``
   * - LEF abstract
     - ``xent_shard.lef``
   * - netlist, without fill, tap and decap cells
     - ``xent_shard.v``
   * - SPEF at SS, TT and FF, sign-off's extraction
     - ``xent_shard_ss.spef``, ``xent_shard_tt.spef``, ``xent_shard_ff.spef``
   * - Liberty timing models at SS, TT and FF
     - ``xent_shard_ss.lib``, ``xent_shard_tt.lib``, ``xent_shard_ff.lib``
   * - SDC by mode
     - ``xent_shard_func.sdc``, ``xent_shard_shift.sdc``
   * - slice placement script
     - ``flow/bitslice.tcl`` in the repository, with its sites file
       ``bitslice_sites.tsv`` from the flow's results folder

The three SPEF files hold one extraction, made with the open extractor, the rules and
the cut resistances that sign-off uses (``flow/extract_rc.tcl``); one set of rules serves
every corner, as at sign-off, and the Liberty models are written on it. On release
1.2's layout (run 024) it equalled sign-off's SPEF apart from its date line. Release 1.1's
SPEF came from the place-and-route tool's own extractor, which gave 8% more
capacitance in all.

The project's own SDC files (``constraints/``) set the port budgets against the mean
clock arrival through a procedure of the sign-off tools. The hand-off SDC files are
written from a timing session that has read them, so they are plain SDC with the port
delays given against a reference pin. Each Liberty model is written in a session of its
own corner, from a copy of ``constraints/func.sdc`` without its driving cell. The
models leave out the crossing bounds (``set_max_delay`` to the other clock), which the
model writer cannot carry, and ``scan_en``, which the functional mode holds low.

In shift the hand-off SDC holds ``scan_en`` at 1 on the SE pin of every scan flop
(16,588 pins) instead of at the port. The kit's clock gate has a falling-only clock arc
whose condition is true once its SE pin is held at 1, and OpenSTA then disables the
gate's default arc, so with ``scan_en`` held at the port no rising edge would pass any
of the 52 clock gates. The gates' SE pins are therefore left free, and every register
behind a gate is clocked as in sign-off. The constant must not be moved back to the
port while the kit's own Liberty is read.

A timing check of the shift SDC still reports 3 inputs without an input delay and 54
unconstrained endpoints, and all of them are expected. ``rst_n`` and ``ring_rst_n`` are
bounded by a ``set_max_delay`` of 952 ps into the first stage of their synchronizers,
whose two D pins are the reported endpoints, as in ``func``. ``scan_en`` has no input
delay because it stays at 1 through the shift, and the only pins that it still reaches
are the SE pins of the 52 clock gates, which have no check for that reason. Every other
endpoint is timed: the scan ports and SI pins, the functional D pins (the scan flop keeps
a check on D), the memory inputs and the clock gate enables. The hand-off check fails on
any other unconstrained endpoint or input.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Clock
     - Period
     - Root
     - Pin
   * - ``clk``
     - 0.952 ns in ``func``, 10 ns in ``shift``
     - pin at the middle of the south edge
     - M5
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - south edge
     - M5

Insertion delay and skew over every clock pin, memories included, from extracted
parasitics (``make step-eco-layout-checks`` on the ECO's layout of run 040; the base
layout gave 0.2 ps less insertion and skew on ``clk`` at TT, and the same figures at SS
and FF). The neighbours launch their ports from the same root, so they must allow for
these:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``ring_clk`` insertion
     - ``ring_clk`` skew
   * - SS
     - 340.0 ps
     - 35.5 ps
     - 80.4 ps
     - 1.5 ps
   * - TT
     - 249.8 ps
     - 31.9 ps
     - 59.4 ps
     - 1.2 ps
   * - FF
     - 199.6 ps
     - 29.6 ps
     - 46.9 ps
     - 1.2 ps

Release 1.1 published 205.2 ps of insertion at SS from a report that read no wire
parasitics. Its layout had 335.8 ps at SS, 245.1 ps at TT and 195.3 ps at FF (run 022).

The mean ``clk`` arrival at the port registers, counted from the clock pin with the
sign-off's input transition, is 296 ps at SS, 216 ps at TT and 171 ps at FF, and no port
register is more than 20 ps from it (sign-off of run 040, on the ECO's layout as on the
base layout). The port registers lie on five branches: the free tree, the
pass gate (``hid_ready``), the gradient gate (the gradient port's outputs), the merge
gate (the link's outputs and LSE report) and the weight loader's gate. The memory clock pins hang on the register tree, so the
block has no separate macro tree to balance against.

Every port register is clocked from the block's own tree, and there is no retiming stage
at the boundary. A neighbour that launches from or captures on the same ``clk`` root
therefore meets our registers directly. The budgets below count from the mean clock
arrival at our port registers. They hold as stated when the neighbour's registers see
the same mean insertion delay as ours. A neighbour clocked ``d`` later than our
registers has ``d`` less on its paths into our inputs and ``d`` more on our outputs, and
the reverse for a neighbour clocked earlier.


Clock gating
============

The block has 52 clock gates on the kit's ICGx1 cell (specification, Clock gating).
Every gate's test enable is ``scan_en``, so every gate is open in ``shift``, and
``func`` holds ``scan_en`` low. The gates' enables are timed as clock gating checks
against the gate's own clock pin, which is earlier than the registers behind it; the
chip's timing must keep gating checks enabled. The gates open for the work each unit
does and close when the block is idle: with the clocks running and no traffic after
reset every gate is closed, and the block's logic draws 1.127 mW at TT (``make
step-eco-idle-power`` on the ECO's layout of run 040, and 1.128 mW by ``make idle-power``
on the base layout), against 18.3 mW in release 1.0. On the workload the block
draws 43.9 mW at TT, the memories counted at their specified 16.0 mW.


Port budgets
============

The budget is the part of the period left to the logic and wire outside the block. Inputs
are taken as driven by a BUFx4_ASAP7_75t_L and outputs as loaded by 5 fF. Setup
uncertainty is 30 ps and hold uncertainty 10 ps, with 5% early and late derates.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Interface
     - Ports
     - ``func``
     - ``shift``
   * - hidden stream
     - ``hid_*``
     - 380 ps
     - 4 ns
   * - gradient port
     - ``grad_*``
     - 380 ps
     - 4 ns
   * - weight port
     - ``wgt_*``
     - 520 ps
     - 4 ns
   * - exchange link
     - ``link_*``
     - 475 ps
     - 4 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 380 ps
     - 4 ns
   * - register ring
     - ``ring_in_*``, ``ring_out_*`` on ``ring_clk``
     - 4 ns
     - 4 ns
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - 952 ps to the synchronizer, no hold check
     - same

Every budget applies to inputs and outputs alike, with a minimum of 0 for hold.


Outline and pins
================

The die is 246.74 x 164.49 um, 40,587 um2, with its origin at (0, 0). The core is
240.62 x 160.11 um at (3.024, 2.160) um. Every pin lies on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports
     - Layer
   * - west
     - ``hid_*`` on the south half, ``wgt_*`` on the north half
     - M4
   * - east
     - ``grad_*``
     - M4
   * - north
     - ``link_*``
     - M5
   * - south
     - ``clk`` at the middle, ``ring_*``, ``scan_*``, ``rst_n``
     - M5

Every bus keeps its bit order along its edge (the hidden, weight, gradient, link, LSE
token, ring and scan buses), and pins are at least two tracks apart.


Power
=====

The supply pins are ``VDD`` and ``VSS`` on M9, as vertical straps 0.48 um wide at a 1.44
um pitch for each net, over M8 straps along every row and along every memory supply pin
row. M8 and M9 carry no signals, and signals route on M2 to M7.

The grid was analysed with bumps 50 um apart for each net, the ``VSS`` columns 25 um
from the ``VDD`` columns, and every bump whose 16 um pad lies over the die, the array
centred on the die: 10 columns, ``VDD`` first, from x = 10.9 um, and rows at y = 32.2,
82.2 and 132.2 um. Each bump feeds the M9 straps under its pad, at the bump's height
(the feed points are listed under ``[power]`` in ``signoff/xent_shard.toml``). The
memories count their specified power (1.0, 1.6 and 2.8 mW). At the workload's 43.9
mW the static drop is 1.34% on ``VDD`` and 0.54% on ``VSS``, of the block's share
of 2% (14 mV at the typical 0.7 V, sign-off of run 040 on the base and the ECO's
layout). A chip whose bumps stand elsewhere over the block must analyse the drop again.


Hold margins
============

The layout keeps more hold slack than the sign-off's zero on three kinds of path, each
taken after routing on sign-off's own extraction at FF:

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Paths
     - Margin
     - Why
   * - from input ports
     - 6 ps
     - the chip times them again against the neighbour's launch
   * - into the memories
     - 12 ps
     - the memories' timing views are typical only
   * - every other path
     - 6 ps after routing, 5 ps at the tree stage
     - flat timing inside a chip reads hold a few ps worse than the block alone

A path keeps its margin only where it has at least 100 ps of setup slack to give. The
worst hold in the sign-off of run 040 is +7.8 ps at FF, on a scan link inside the merge
unit's adder (``s2_sum[20]`` to ``s2_sum[4]``). Release 1.2's first
layout (run 023) timed its route ECO on the place-and-route tool's own extraction,
which read hold at FF up to 8.2 ps better than sign-off's; since run 024 the ECO
extracts as sign-off does, so the margins hold on sign-off's wires.


Memory timing views
===================

The kit's memory views are typical only, and serve every corner. Sign-off therefore
marks every path into or out of a memory as an estimate, and the hand-off Liberty models
rest on the same views for the arcs through the memories' input registers and read
data. That covers the weight banks' fill and read paths, the statistics banks and the
logit buffer. Their setup and hold figures in these notes and in the sign-off report are
estimates. The 12 ps hold margin at the memory inputs is kept for this reason.


Slice placement script
======================

``flow/bitslice.tcl`` places each lane's datapath registers in bit-sliced columns.
It runs in the flow's hook before global placement (``PRE_GLOBAL_PLACE_TCL``), after
the floorplan has placed the memories and swapped in the scan flops. It reads:

* the register names of the netlist, ``g_lane[l].u_lane.VECTOR[b]``, for the 18 vectors
  that it lists in pipeline order (scan flops, ``SDFH*``);
* the lane pitch, from the lower weight banks of the floorplan: a lane's column starts
  4 um west of its bank and reaches the next lane's column;
* the rows of the broadcast bus: a vector of ``W`` bits puts bit ``b`` at the height
  ``(b + 0.5) / W`` of the lane band below the banks, so bit ``b`` of every vector of
  equal width lies on one row in every lane.

Vectors take slots 1.62 um apart across the column in pipeline order, and those beyond
the twelfth fold back from the east end. The script sets each register FIRM and writes
its site to ``bitslice_sites.tsv`` (lane, instance, x and y in um) in the results
folder. The placement hook releases the registers for legalization, and the tree stage
sets them FIRM again from the sites file, so that hold and timing repair move other
cells around them. ``scripts/bitslice_share`` measures the figure: the share of each
lane's registers within 2 um of their site in the final DEF, at least 95% a lane. The
base layout of run 040 and the ECO's layout on it keep 100% in every lane.


Resets
======

Both resets are active low and asynchronous at the pins, and each passes a 2-flop
synchronizer in its own domain. Both clocks must run while either reset is low, because
the synchronized resets act on the clock.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Low for at least
   * - ``rst_n``
     - 32 ``clk`` cycles and 3 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles and 4 ``clk`` cycles

The resets may be applied and released in any order, and either alone. A core reset
lowers ``link_local_ready``, which then stays low for at least 31 cycles, and the
collective engine must drain the link within that time (see the contract below). After
a core reset the first register access may follow in the first cycle after the minimum
length. After a ring reset the first beat may come on ``ring_in`` in the third
``ring_clk`` cycle after ``ring_rst_n`` rises, counting the cycle that begins at the first
rising edge after the rise as the first. A beat sent earlier is lost, and the node then
stays out of step with the ring master's packets until the next ring reset.


Scan
====

The block is full scan with mux-D flops, stitched by the layout flow after placement.
The RTL ties ``scan_out`` to 0, so the netlists differ from the RTL at the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - chains
     - 20, ``scan_in[i]`` to ``scan_out[i]``, at most 1,000 flops each
   * - chain 19
     - every ``ring_clk`` flop
   * - chains 0 to 18
     - the ``clk`` flops
   * - ``scan_en``
     - high in ``shift`` selects the scan input of every flop and opens every clock
       gate, low in ``func``
   * - shift clock
     - ``clk`` and ``ring_clk`` at 100 MHz
   * - polarity
     - the scan flop has only an inverted output, so the data inverts at every stage

The shift test takes the chain order and polarity from the final netlist's scan
connections.


Register ring
=============

The ring node sits in the chip's register ring on ``ring_clk``. A node is addressed by
hop count: a request with hop count 0 is for the node that receives it, and each node
forwards other requests with the count decreased by one. A master therefore reaches the
node ``n`` places downstream with hop count ``n``, up to 63. The master must keep at most
one packet on the whole ring and wait for the answer. Each answer carries a status in
its header (0 done, 1 dropped when a core reset ended the access), and a dropped access
may be sent again once the core is out of reset. A node that holds a packet drops any
other beat without an answer. The packet format and the registers are in the interface
specification.


Sources and host
================

The hidden stream and the weight port carry a 4-bit pass number (``hid_pass`` on the
``hid_first`` beat, ``wgt_pass`` on each ``wgt_first`` word), and the FORWARD and
GRADIENT commands name the pass in CONTROL bits ``7..4``. After a core reset the block
realigns both streams at the pass that the first command names. The sources and the host
must therefore number their passes so that this pass carries a number that no pass
still queued in either stream carries. Counting passes in command order modulo 16, on
across the reset, meets this.

Before each pass the host sets LAST_LANES to the number of lanes of the shard's last
column group that hold a column (1 to 5). A shard of ``C`` columns takes
``G = ceil(C / 5)`` groups and ``LAST_LANES = C - 5 * (G - 1)``.

Since release 1.3 the label 0x1FFFF marks a padding token. The block emits +0.0 for
each of its gradients and for its loss on every shard, and still forms and exchanges its
max, sum and LSE, so the peers and the collective engine see no change. The training
software may therefore pad a block to its token count with that label. A vocabulary
then has at most 131,071 columns (0 to 131,070), one fewer than release 1.2 allowed;
the ports, the ring and the register map are unchanged. The shard at the top of the
vocabulary may still hold column 131,071 (its gradients are emitted as before), but no
label names it.

STATUS bits ``7..6`` show what the exchanging statistics bank holds. EXCHANGE is refused
unless it holds the own partials of a finished forward pass, and GRADIENT unless it
holds the LSEs of a finished exchange. After an aborted exchange, or a block that the
collective engine dropped, the host runs the block again: FORWARD, SWAP, EXCHANGE.


Collective engine contract
==========================

The exchange link is on the north edge and runs on ``clk`` with no retiming. The
collective engine must:

* deliver each block's ``7 * N`` peer flits peer by peer, each peer's in token order,
  each against a credit we granted;
* finish block ``b`` at every chip (the last ``link_lse_valid`` of each) before any flit
  of block ``b + 1``;
* grant transmit credits for a whole block, and hold at most 256 outstanding;
* drive ``link_rx_valid`` and ``link_tx_credit`` only while ``link_remote_ready`` is high
  at our pins;
* after ``link_local_ready`` falls, bring its last flit or credit to our pins within 28
  cycles, and forget our credits and flits;
* after lowering ``link_remote_ready``, keep it low until all we drove up to the cycle
  after the fall has arrived;
* drop a block at every chip when either ready level falls during its exchange.

The interface specification gives each rule in full and the merge latency that follows
(at most 40 cycles from the last peer flit to ``link_lse_valid``).


Known weaknesses
================

* Global routing of run 040 ends 127 tracks over the router's adjusted capacity
  (51 in release 1.3, 28 in release 1.1). Detailed routing ends with no violation, and
  sign-off's routing and DRC checks pass.
* The memories' timing views are typical only (see above), so every figure on a path
  through a memory is an estimate.
* A chip whose bumps stand elsewhere over the block must analyse the static drop again
  (see Power).


Eight-lane derivative
=====================

The derivative is the block at ``LANES = 8``, added in release 1.4. Its function, top module,
ports, clocks, modes, SDC and port budgets are release 1.3's, so everything above holds
for it except the layout figures named in this section. It is built from its own copy of
the sources and its own layout settings (specification, Derivative: eight lanes). Its layout
of run 041 passes sign-off and every own check.

A chip team that places the derivative in place of the 5-lane block changes the outline
and the pin positions, loads six more memories of the same kinds, analyses the drop on
its own bump array, budgets the boundary against a later clock arrival, and allows for
longer scan shifts. Every figure of its layout of run 041 is in `Derivative figures`_.

Views of the derivative
-----------------------

``make lanes8-handoff`` writes the views of the 5-lane table in `Views`_ into
``build/lanes8/handoff/``, from the derivative's final layout (``build/lanes8/flow/final.def``
and ``final.gds``), and runs the same 13 checks against the derivative's copy of the RTL
(``build/lanes8/src/rtl/xent_shard.sv``). It brings the derivative's layout up to date
first, so a new layout rebuilds every view. The SPEF equals sign-off's extraction of the
same layout apart from its date line. The check on the LEF also holds every link pin east
of the lane band, whose east edge it takes from the layout's easternmost weight bank.

The slice placement script is the same ``flow/bitslice.tcl``. Its sites file is
``bitslice_sites.tsv`` in the derivative's results folder
(``build/lanes8/flow/orfs/results/asap7/xent_shard/base/``), and ``make lanes8-handoff``
stops when that file is missing or empty. The script finds the lane columns from the
lower weight banks, so it takes all eight lanes without change. The derivative's banks
stand at one pitch, the pitch of lanes 0 and 1 that the script measures. The band below
the banks is taller than in the 5-lane block, so each vector's bits are spread over more
rows, while the slots across a column stay as they are.

Die and pins
------------

The die keeps the 5-lane block's origin and its west, south and east margins, and every
pin keeps its edge, layer and bus order. Every pin moves, because the die is larger and
the pins are placed again. On the west edge the hidden stream stays on the south half and
the weight port on the north half of the taller edge, and ``clk`` stays at the middle of
the south edge, which now lies in lane 6's column.

The exchange link no longer spans the north edge. The 16 weight banks reach from the
west strip to the lane band's east end under the north edge, and link pins above them
drew the merge unit's port registers into the banks' pin channels (run 030). The link
pins are therefore kept east of the band, from 1 um beyond lane 7's upper weight bank to
the north-east corner (``flow/lanes8/pins.tcl``), over the statistics banks and the merge
unit. The collective engine's wires must therefore reach the north-east part of the
block, where the 5-lane block's link pins stood mostly over its middle.

Memories
--------

The derivative has 19 memories against 13, all of the kit's three kinds. The chip loads
the same LEF and Liberty views as for the 5-lane block.

.. list-table::
   :header-rows: 1
   :widths: 22 16 30 10 10 12

   * - Memory
     - Size (um)
     - Use
     - 5-lane
     - 8-lane
     - Specified power
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - weight banks, two a lane, stacked under the north edge
     - 10
     - 16
     - 1.0 mW
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - statistics banks, east of the lane band
     - 2
     - 2
     - 1.6 mW
   * - ``fakeram7_256x256``
     - 33.25 x 84.0
     - logit buffer, south-east corner
     - 1
     - 1
     - 2.8 mW
   * - total
     -
     -
     - 13
     - 19
     - 16.0 / 22.0 mW

The memories' timing views are typical only, as in `Memory timing views`_. Every
figure on a path into or out of the 16 weight banks, the statistics banks or the logit
buffer is therefore an estimate, and the hand-off Liberty models rest on the same views.

Power and IR
------------

The grid is the 5-lane block's, with memory straps and ``VSS`` bars in the halos of all
19 memories. The drop was analysed with the bump rule of `Power`_: bumps 50 um apart for
each net, the ``VSS`` columns 25 um from the ``VDD`` columns, every bump whose 16 um pad
lies over the die, and the array centred on the die. On the larger die the array has one
column and one row more, and ``VDD`` takes both edge columns. The feed points are listed
under ``[power]`` in ``signoff/xent_shard_lanes8.toml``. The memories count their
specified power, 22.0 mW in all. Power and drop are estimates for that reason, as for
the 5-lane block, and a chip whose bumps stand elsewhere over the block must analyse the
drop again.

Clock tree
----------

The tree is built as in the 5-lane block, with the memory clock pins on the register
tree and the gated branches balanced to one window. Where a branch under a gate that
takes the free clock needs a delay buffer, it stands behind the gate, so the free-running
part of the tree holds only the delays of the free registers and memories. The root
stays at the pin in the middle of the south edge. The farthest sinks are lane 0's upper weight bank and the merge
unit in the north-east corner, about 307 and 319 um from the root (specification, Clock
tree at eight lanes). Insertion delay is therefore larger, and the mean ``clk`` arrival
at the port registers is later. The port budgets count from that mean arrival, so a
neighbour that shares the ``clk`` root must allow for the derivative's arrival as in
`Clocks`_. Every clock gate has ``scan_en`` as its test enable, as in the 5-lane block.

Scan chains
-----------

The derivative keeps the 20 chains and their ports. Chains 0 to 18 hold the ``clk``
flops and chain 19 every ``ring_clk`` flop, shifted at 100 MHz. The core chains hold up
to 1,085 flops, within the derivative's own bound of 1,100 (specification, Derivative:
eight lanes), against 870 and a bound of 1,000 in the 5-lane block. A pattern shifts for
as many cycles as the longest chain holds flops, so the chip's scan test takes about 25%
longer a pattern (10.85 us against 8.70 us).

Derivative figures
------------------

Every figure of the derivative below comes from its layout of run 041 (final DEF
``b34f8807d2ac59a8a07aab4e295dfefa``), its whole sign-off with ``--record`` (run 041), its
own checks and ``make lanes8-handoff`` on the same build. The leakage recovery trimmed 7
clock buffers to SLVT and swapped 7,480 SLVT cells to LVT in place, so pins, placement and
wires are those of the routed layout. The 5-lane column repeats the figures given above,
those of the ECO's layout of run 040; its pin positions, scan chains and read-back slacks
come from ``make handoff`` and the own checks of run 040 on that layout. The Source column
names the check or view that gives each figure. Pin positions are the centres along the
edge, from the two LEF views.

.. list-table::
   :header-rows: 1
   :widths: 28 24 28 20

   * - Figure
     - 5-lane block
     - Derivative
     - Source
   * - die
     - 246.74 x 164.49 um, 40,587 um2
     - 279.57 x 186.38 um, 52,107 um2
     - sign-off
   * - core, at (3.024, 2.160) um
     - 240.62 x 160.11 um
     - 273.46 x 182.25 um
     - ``flow/lanes8/config.mk``
   * - west, ``hid_*`` (88 pins, M4)
     - 29.3 to 80.9 um
     - 8.2 to 90.5 um
     - hand-off LEF
   * - west, ``wgt_*`` (71 pins, M4)
     - 119.2 to 151.4 um
     - 97.6 to 176.8 um
     - hand-off LEF
   * - east, ``grad_*`` (67 pins, M4)
     - 82.6 to 88.9 um
     - 89.0 to 113.1 um
     - hand-off LEF
   * - north, ``link_*`` (159 pins, M5)
     - 56.0 to 177.0 um
     - 178.9 to 258.6 um, east of the last weight bank (176.9 um)
     - hand-off LEF
   * - south, ``ring_*``, ``scan_*``, resets (78 pins, M5)
     - 0.8 to 123.9 um
     - 0.8 to 204.7 um
     - hand-off LEF
   * - south, ``clk`` (M5)
     - 123.37 um
     - 139.79 um
     - hand-off LEF
   * - bump array
     - 10 columns from x = 10.9 um, rows at y = 32.2, 82.2 and 132.2 um, 15 ``VDD`` and 15
       ``VSS``
     - 11 columns from x = 14.8 um, rows at y = 18.2, 68.2, 118.2 and 168.2 um, 24
       ``VDD`` and 20 ``VSS``
     - sign-off
   * - nearest ``VSS`` column inside the west and east core edges
     - 33 and 8 um
     - 36 and 37 um
     - sign-off
   * - power on the workload at TT, estimate
     - 43.9 mW
     - 61.62 mW
     - sign-off
   * - static drop on ``VDD`` and ``VSS``, estimate
     - 1.34% and 0.54%
     - 1.059% and 0.588%, the worst ``VDD`` point at (34.1, 139.1) um
     - sign-off
   * - idle logic power at TT
     - 1.127 mW
     - 1.212 mW, against its limit of 1.229 mW
     - ``make step-lanes8-idle-power``
   * - ``clk`` insertion and skew, SS
     - 340.0 and 35.5 ps
     - 377.9 and 33.3 ps
     - ``make step-lanes8-layout-checks``
   * - ``clk`` insertion and skew, TT
     - 249.8 and 31.9 ps
     - 277.3 and 27.2 ps
     - the same
   * - ``clk`` insertion and skew, FF
     - 199.6 and 29.6 ps
     - 223.3 and 29.0 ps
     - the same
   * - ``ring_clk`` insertion and skew at SS, TT and FF
     - 80.4 and 1.5, 59.4 and 1.2, 46.9 and 1.2 ps
     - 78.1 and 1.1, 57.3 and 1.1, 45.2 and 1.1 ps
     - the same
   * - mean ``clk`` arrival at the port registers, SS, TT and FF
     - 296, 216 and 171 ps
     - 335, 245 and 194 ps
     - sign-off
   * - farthest port register from that mean, SS, TT and FF
     - at most 20 ps
     - 12.3, 10.7 and 10.6 ps, over 583 port registers
     - sign-off
   * - worst setup and hold in ``func``, SS
     - +60.3 and +29.0 ps
     - +35.4 and +18.3 ps
     - hand-off read-back
   * - worst setup and hold in ``func``, TT
     - +178.4 and +15.2 ps
     - +88.8 and +13.0 ps
     - hand-off read-back
   * - worst setup and hold in ``func``, FF
     - +228.3 and +7.8 ps
     - +101.5 and +6.5 ps, against +7.0 ps at sign-off on the weight input
       ``wgt_data[34]``
     - hand-off read-back
   * - worst setup and hold in ``shift``, SS
     - +328.3 and +29.0 ps
     - +470.0 and +18.3 ps
     - hand-off read-back
   * - ``scan_en`` held on SE pins in the shift SDC
     - 16,588 pins, 52 clock gates left free
     - 20,687 pins, 79 clock gates left free
     - hand-off read-back
   * - unconstrained endpoints in ``shift``, all expected
     - 54
     - 81 (79 clock gate SE pins, 2 synchronizer D pins)
     - hand-off read-back
   * - flops a chain, chains 0 to 18
     - 18 of 870 and one of 855
     - 18 of 1,085 and one of 1,084
     - ``make step-lanes8-scan-shift``
   * - flops in chain 19 (``ring_clk``)
     - 73
     - 73
     - the same
   * - shift cycles a pattern, at 100 MHz
     - 870, 8.70 us
     - 1,085, 10.85 us
     - from the chains
   * - slice placement, lanes, pitch, slots, rows
     - 5, 20.74 um, 12, 268
     - 8, 20.74 um, 12, 348
     - placement log and sites file
   * - slice registers a lane, share within 2 um of their site
     - 1,068, 100%
     - 1,068, 100% in every lane
     - ``make step-lanes8-layout-checks``
   * - global routing overflow
     - 127 tracks on 114 edges
     - 2,533 tracks on 2,367 edges (357 in run 031, 139 in run 034, 114 in the attempt of run
       037, not kept, 275 in run 040)
     - layout

At SS the worst setup path in ``func`` runs from lane 7's hidden register into its
multiplier, and sign-off's worst hold path at SS and TT is a scan link from lane 0 into
lane 1. At TT and FF the worst setup path starts at the logit buffer's read data and ends
in lane 1's prefetch register, so its slack rests on the memory's typical model and is an
estimate, as above.

Open items
----------

* Global routing ends with overflow (see the table), most of it on top-level nets, on the
  merge unit's nets and in the lanes' accumulators. Detailed routing ends with no
  violation, and sign-off's routing and DRC checks pass.
* The latest clock sink arrives at 377.9 ps at SS, 2.1 ps under the 380 ps limit.
* The hand-off read-back gives hold at FF of 6.5 ps, 0.5 ps under sign-off's 7.0 ps on
  ``wgt_data[34]``; the read-back names no endpoint.
* Power, drop and every path through a memory are estimates, as for the 5-lane block.
