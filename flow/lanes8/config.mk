export DESIGN_NAME = xent_shard
export DESIGN_NICKNAME = xent_shard
export PLATFORM = asap7
export FLOW_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(FLOW_ROOT)/build/lanes8/flow/synth.v
export SDC_FILE = $(FLOW_ROOT)/constraints/func.sdc
export FLOW_SDC = $(FLOW_ROOT)/constraints/func.sdc

# CELLS
# LVT comes first, so flops, taps, ties and clock buffers are LVT; SLVT is
# there for repair. DFFHQx4 has no scan twin, and the scan flops, clock gates
# and latches come only from the RTL and the scan step.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFF*_SL
MEMORIES = fakeram_256x64 fakeram_256x128 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The derivative's outline: 63% utilization of cells and macros over the core,
# from the synthesized netlist before scan flops replace the plain ones, at a
# height of 1/1.5 of the width (675 rows of 5,064 sites). The core's upper corner
# lies 10 nm beyond the last row and site, so that rounding keeps both counts.
# The die is 1.5:1 with the 5-lane block's west, south and east margins.
export DIE_AREA = 0 0 279.572 186.381
export CORE_AREA = 3.024 2.160 276.490 184.420
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/lanes8/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/lanes8/pins.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/pdn_memory_straps.tcl

# PLACEMENT
# The cells fill 52% of the area beside the macros at placement. A target of 65%
# packed the lanes' datapath until global routing overflowed across each lane
# strip, and 56% spreads them into the free area.
export PLACE_DENSITY = 0.56
export PRE_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/bitslice.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/place.tcl
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# The own clock script hangs the memories on the register tree and bounds skew.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(FLOW_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The balance delay of a branch whose gate takes the free clock goes between the
# gate and the branch, so that it stops with the branch while the gate is closed,
# and the free-running part of the tree keeps only the delays of the free
# registers and memories.
export CLOCK_BALANCE_GATE_DELAY = behind
# Skew is bounded here, or the tree builder spends it on timing.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 40 -max_sink_slew 55
# Every scan link is a direct QN to SI path with 10 to 15 ps of hold slack at
# the fast corner, so a margin of 15 padded thousands of them for nothing.
export HOLD_SLACK_MARGIN = 5
# Setup is repaired to 30 ps on the flow's own view, so that sign-off keeps at
# least that at SS.
export SETUP_SLACK_MARGIN = 30

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_eco.tcl
export SKIP_REPORT_METRICS = 0
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/final_rc.tcl

# LEAKAGE RECOVERY
# SLVT cells go back to LVT where setup at the slow corner keeps this much on
# sign-off's extraction, 5 ps above the 30 ps that sign-off must keep.
export LEAKAGE_SETUP_KEEP = 35
export LEAKAGE_SLACK_TIERS = 200 120 80 60 45 35
# Clock sinks later than this at the slow corner, 2 ps under the 380 ps
# insertion limit, have the buffers of their late sub-branch trimmed to SLVT,
# up to the one whose sinks reach 12 ps earlier.
export CLOCK_TRIM_LATEST = 378
export CLOCK_TRIM_WINDOW = 12
