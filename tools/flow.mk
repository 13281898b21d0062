# Synthesis and place-and-route commands; mk/flow.mk decides when each stage runs.
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_DIR := build/flow
RESULTS_DIR_ABS := $(abspath $(FLOW_DIR)/orfs/results/asap7/xent_shard/base)

# SYNTHESIS
# gatesyn takes the RTL list of design.json, the functional constraints and the
# top parameters, and writes the netlist and its reports into one folder.
SYNTHESIS_COMMAND = FLOW_HOME=$(FLOW_HOME) \
	SYNTH_TOP=xent_shard \
	SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_OUT=$(FLOW_DIR)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SCAN_EN_FREE=1 \
	$(SYNTHESIS) tools/synth.tcl

# PLACE AND ROUTE
# The stock flow runs its stages on laypnr, with the project's hooks from flow/.
LAYOUT_MAKE = SCAN_EN_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	FLOW_ROOT=$(CURDIR) \
	LAYER_PARASITICS_FILE=$(abspath tools/parasitics.tcl) \
	WORK_HOME=$(abspath $(FLOW_DIR)/orfs) \
	OPENROAD_EXE=$(shell command -v $(PLACE_ROUTE)) \
	NUM_CORES=$(FLOW_THREADS)

# laypnr reads its own database only, so each stage also leaves a DEF.
LAYOUT_SHELL = $(PLACE_ROUTE) -exit -no_init
define write_stage_def
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS_DIR_ABS)/$(1).odb $(abspath $(2)) > $(FLOW_DIR)/write_def.tcl
	$(LAYOUT_SHELL) $(FLOW_DIR)/write_def.tcl > $(FLOW_DIR)/write_def.log 2>&1
endef
