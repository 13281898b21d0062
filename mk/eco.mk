# RELEASE 1.3: PADDING TOKENS AS AN ECO ON THE BASE LAYOUT
# The committed sources stay as they are. eco/*.patch holds the change to the
# RTL, the model, the bench and the cases; the copy in build/eco/src is the
# committed sources with those patches applied (scripts/eco_copy.py). The copy
# is synthesized for the equivalence check, and flow/eco_padding.tcl makes the
# change on the base layout's routed database, which the flow builds from the
# committed RTL.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = $(sort $(shell find rtl model tb tests -type f -not -path '*/__pycache__/*')) design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
	sed 's#[^ ]*#$(ECO_SRC)/&#g')
ECO_CONFIG = signoff/xent_shard_eco.toml
ECO_INPUTS = flow/eco_padding.tcl flow/config.mk tools/eco.mk $(ROUTE_INPUTS) $(FINAL_INPUTS)

.PHONY: eco-copy eco-synth eco-layout eco

# THE COPY
$(ECO_DIR)/src.key: FORCE
	$(call stage_key,eco copy,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_copy.py)

$(ECO_SRC)/design.json: $(ECO_DIR)/src.key
	python3 scripts/eco_copy.py $(ECO_SRC) $(ECO_PATCHES)

eco-copy: $(ECO_SRC)/design.json

# SYNTHESIS OF THE COPY
# files.synth of the ECO's sign-off, and the reference of its equivalence check
$(ECO_DIR)/synth.key: $(ECO_DIR)/src.key FORCE
	$(call stage_key,eco synth,$(ECO_DIR)/src.key constraints/func.sdc tools/synth.tcl tools/eco.mk,LANES=$(LANES))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key $(ECO_SRC)/design.json
	mkdir -p $(ECO_DIR)/synth
	$(ECO_SYNTHESIS_COMMAND) > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	cp $(ECO_DIR)/synth/synth.v $@
	python3 scripts/unit_cells.py $@ > $(ECO_DIR)/synth/units.txt
	cat $(ECO_DIR)/synth/units.txt

eco-synth: $(ECO_DIR)/synth.v

# THE LAYOUT ECO
# It starts from the base layout's routed database before fill, so it runs again
# when the base layout's routing or a script of the ECO changes.
$(ECO_DIR)/layout.key: $(FLOW_DIR)/route.key FORCE
	$(call stage_key,eco layout,$(FLOW_DIR)/route.key $(ECO_INPUTS))

$(ECO_DIR)/flow/final.def $(ECO_DIR)/flow/final.gds &: $(ECO_DIR)/layout.key $(FLOW_DIR)/5_route.def
	$(eco_layout_commands)

eco-layout: $(ECO_DIR)/flow/final.def

eco: eco-copy eco-synth eco-layout

# EQUIVALENCE
# The ECO's final netlist against the patched RTL
eco-equivalence: $(ECO_DIR)/flow/final.def $(ECO_DIR)/synth.v
	$(MAKE) --no-print-directory equivalence-eco \
	  EQUIVALENCE_DESIGN=$(ECO_SRC)/design.json EQUIVALENCE_STAGES=$(ECO_DIR)/synth/stages

.PHONY: eco-equivalence

# CONTINUOUS INTEGRATION AND SIGN-OFF STEPS
# The patched bench, the ECO on the base layout's routing and its equivalence join
# CI; make signoff adds the ECO's whole sign-off and its own checks.
step-eco-bench: $(SIGNOFF_MEMORY_VIEWS) eco-copy
	$(MAKE) --no-print-directory eco-cases-compare
	signoff run $(ECO_CONFIG) -j $(CI_THREADS) --only lock,design,bench --out build/signoff/ci-eco-bench

step-eco-layout:
	$(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) eco-layout

step-eco-equivalence:
	$(MAKE) --no-print-directory eco-equivalence

step-eco-signoff: $(SIGNOFF_MEMORY_VIEWS) eco-copy eco-synth eco-layout
	signoff run $(ECO_CONFIG) -j $(CI_THREADS) $(SIGNOFF_FLAGS)

# The ECO's layout against the same limits as the base layout; its bit-sliced
# sites are the base layout's, since no start cell moves.
step-eco-layout-checks:
	status=0; \
	scripts/slvt_share $(ECO_DIR)/flow/final.def || status=1; \
	scripts/bitslice_share $(ECO_DIR)/flow/final.def $(STAGE_RESULTS)/bitslice_sites.tsv || status=1; \
	CLOCK_TREE_OUT=$(ECO_DIR)/clock_tree scripts/clock_tree_report $(ECO_DIR)/flow/final.def || status=1; \
	exit $$status

$(LAYOUT_NETLIST_DIR)/eco_final.v: $(ECO_DIR)/flow/final.def
	mkdir -p $(@D)
	cp $(ECO_DIR)/flow/final.v $@

step-eco-scan-shift: $(LAYOUT_NETLIST_DIR)/eco_final.v
	$(MAKE) --no-print-directory scan-shift-check SCAN_DATABASE=eco_final SCAN_DIR=$(CI_DIR)/eco_scan

step-eco-xprop: $(ECO_DIR)/synth.v eco-copy
	$(MAKE) --no-print-directory xprop-check RTL_SOURCES="$(ECO_RTL_FILES)" \
	  XPROP_NETLIST=$(ECO_DIR)/synth.v XPROP_DIR=$(CI_DIR)/eco_xprop

step-eco-idle-power: eco-copy
	$(MAKE) --no-print-directory idle-power IDLE_POWER_SOURCE=$(ECO_SRC) IDLE_POWER_RTL="$(ECO_RTL_FILES)" \
	  IDLE_POWER_DEF=$(ECO_DIR)/flow/final.def \
	  IDLE_POWER_SPEF=build/signoff/xent_shard-eco/parasitics/TT.spef IDLE_POWER_DIR=build/eco/idle_power \
	  IDLE_POWER_LIMIT_MW=$(CI_IDLE_POWER_LIMIT_MW)

.PHONY: step-eco-bench step-eco-layout step-eco-equivalence step-eco-signoff step-eco-layout-checks \
	step-eco-scan-shift step-eco-xprop step-eco-idle-power

# OVERFLOW EDGES
# Where the base layout's global route overflow lies, and which of the nets that
# the ECO changed cross it. The ECO's incremental routes add no congestion marker,
# so the base layout's report is the final one.
eco-overflow: $(ECO_DIR)/flow/final.def
	python3 scripts/overflow_edges.py $(FLOW_DIR)/orfs/reports/asap7/xent_shard/base/congestion.rpt \
	  --base $(FLOW_DIR)/final.def --changed $(ECO_DIR)/flow/final.def | tee $(ECO_DIR)/overflow.txt

.PHONY: eco-overflow

# PICTURE
# The ECO's cells and changed wires over the base layout and its overflow edges
ECO_IMAGE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x256.lef)

eco-image: $(ECO_DIR)/flow/final.def
	python3 scripts/eco_image.py $(FLOW_DIR)/final.def $(ECO_DIR)/flow/final.def \
	  $(FLOW_DIR)/orfs/reports/asap7/xent_shard/base/congestion.rpt doc/eco.png --lef $(ECO_IMAGE_LEFS)

.PHONY: eco-image
