# 8-LANE DERIVATIVE
# The derivative is release 1.3 at LANES = 8. Its sources are a copy in
# build/lanes8/src: the committed RTL, model and bench with release 1.3's
# patches and lanes8/rtl.patch applied, so the committed files and the 5-lane
# layouts stay as they are. The bench reads the 8-lane cases of
# tests/cases_lanes8. The derivative's layout runs the same stages as the
# 5-lane block's in a folder of its own, with the settings of flow/lanes8/.
LANES8_DIR = build/lanes8
LANES8_SRC = $(LANES8_DIR)/src
LANES8_FLOW = $(LANES8_DIR)/flow
LANES8_CASES = tests/cases_lanes8
LANES8_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch lanes8/rtl.patch
LANES8_CONFIG = signoff/xent_shard_lanes8.toml
LANES8_FLOW_CONFIG = flow/lanes8/config.mk
LANES8_FLOW_INPUTS = $(LANES8_FLOW_CONFIG) $(sort $(wildcard flow/lanes8/*.tcl))
LANES8_RESULTS = $(LANES8_FLOW)/orfs/results/asap7/xent_shard/base
LANES8_REPORTS = $(LANES8_FLOW)/orfs/reports/asap7/xent_shard/base
LANES8_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | \
	sed 's#[^ ]*#$(LANES8_SRC)/&#g')

.PHONY: lanes8-copy lanes8-synth lanes8-floorplan lanes8-place lanes8-cts lanes8-route lanes8-leakage lanes8-final

# THE COPY
$(LANES8_DIR)/src.key: FORCE
	$(call stage_key,lanes8 copy,$(LANES8_PATCHES) $(ECO_SOURCES) scripts/lanes8_copy.py scripts/eco_copy.py)

$(LANES8_SRC)/design.json: $(LANES8_DIR)/src.key
	python3 scripts/lanes8_copy.py $(LANES8_SRC) $(LANES8_CASES) $(LANES8_PATCHES)

lanes8-copy: $(LANES8_SRC)/design.json

# LAYOUT STAGES
# The stages of mk/flow.mk, run on the copy's RTL in the derivative's folder.
# The derivative runs at a thread count of its own, so that CI can run it
# beside the 5-lane layout at 8 threads on 15 cores, and every run of it is
# repeatable at that count.
LANES8_THREADS = 7
LANES8_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LANES8_FLOW) FLOW_CONFIG=$(LANES8_FLOW_CONFIG) \
	RTL_DIR=$(LANES8_SRC)/rtl FLOW_OWN_INPUTS="$(LANES8_FLOW_INPUTS)" FLOW_THREADS=$(LANES8_THREADS) \
	LEAKAGE_TCL=flow/leakage_recovery.tcl

lanes8-synth: lanes8-copy
	$(LANES8_MAKE) synth

lanes8-floorplan: lanes8-copy
	$(LANES8_MAKE) floorplan

lanes8-place: lanes8-copy
	$(LANES8_MAKE) place

lanes8-cts: lanes8-copy
	$(LANES8_MAKE) cts

lanes8-route: lanes8-copy
	$(LANES8_MAKE) route

lanes8-leakage: lanes8-copy
	$(LANES8_MAKE) leakage

lanes8-final: lanes8-copy
	$(LANES8_MAKE) final

# CONTINUOUS INTEGRATION AND SIGN-OFF STEPS
# CI builds the derivative through detailed routing beside the 5-lane layout,
# then runs its early sign-off and its equivalence; make signoff adds its
# whole sign-off and the own checks.
LANES8_ROUTE_DRC_REPORT = $(LANES8_FLOW)/orfs/reports/asap7/xent_shard/base/5_route_drc.rpt
LANES8_EQUIVALENCE = $(LANES8_MAKE) equivalence-layout EQUIVALENCE_DESIGN=$(LANES8_SRC)/design.json \
	LAYOUT_NETLIST_DIR=build/ci/lanes8_netlist EQUIVALENCE_ROOT=$(shell readlink -f build)/ci/lanes8_equivalence

# The derivative runs in the background rather than under make -j, because a
# job server would let the stock flow build its own stages out of order.
step-layouts:
	@mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory step-lanes8-layout > $(CI_DIR)/lanes8_layout.log 2>&1 & lanes8=$$!; \
	  status=0; $(MAKE) --no-print-directory step-layout || status=1; \
	  wait $$lanes8 || status=1; \
	  tail -n 20 $(CI_DIR)/lanes8_layout.log; exit $$status

step-lanes8-bench: $(SIGNOFF_MEMORY_VIEWS)
	$(MAKE) --no-print-directory lanes8-bench

step-lanes8-layout: lanes8-copy
	$(LANES8_MAKE) route
	@test -f $(LANES8_ROUTE_DRC_REPORT) || { echo "router DRC: no report $(LANES8_ROUTE_DRC_REPORT)"; exit 1; }
	@count=$$(grep -c '^violation type' $(LANES8_ROUTE_DRC_REPORT) || true); \
	  echo "router DRC violations: $$count"; \
	  if [ "$$count" -ne 0 ] && ! grep -qs '^lanes8_router_drc ' signoff/pending; then exit 1; fi

step-lanes8-layout-final: lanes8-copy
	$(LANES8_MAKE) final

step-lanes8-early: $(SIGNOFF_MEMORY_VIEWS) lanes8-copy
	test -f $(LANES8_FLOW)/3_place.def
	signoff run $(LANES8_CONFIG) -j $(CI_THREADS) --early $(LANES8_FLOW)/3_place.def --out build/signoff/ci-lanes8-early

step-lanes8-equivalence: lanes8-copy
	$(LANES8_EQUIVALENCE) EQUIVALENCE_STAGE=5_route

step-lanes8-equivalence-final: lanes8-copy
	$(LANES8_EQUIVALENCE) EQUIVALENCE_STAGE=6_final

step-lanes8-signoff: $(SIGNOFF_MEMORY_VIEWS) lanes8-copy
	$(LANES8_MAKE) final
	signoff run $(LANES8_CONFIG) -j $(CI_THREADS) $(SIGNOFF_FLAGS)

# The 5-lane block's 20 scan ports hold longer chains at eight lanes
LANES8_SCAN_CHAIN_LIMIT = 1100

step-lanes8-floorplan:
	test -f $(LANES8_FLOW)/final.def
	status=0; \
	NETLIST=$(LANES8_FLOW)/synth.v FLOW_CONFIG=$(LANES8_FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/start_utilization.tcl || status=1; \
	LAYOUT_DEF=$(LANES8_FLOW)/3_place.def FLOW_CONFIG=$(LANES8_FLOW_CONFIG) SCAN_CHAIN_LIMIT=$(LANES8_SCAN_CHAIN_LIMIT) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/check_floorplan.tcl || status=1; \
	LAYOUT_DEF=$(LANES8_FLOW)/final.def FLOW_CONFIG=$(LANES8_FLOW_CONFIG) SCAN_CHAIN_LIMIT=$(LANES8_SCAN_CHAIN_LIMIT) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The swap may change cell masters only, so the routed and the swapped DEF are
# compared line by line, and the tree is measured on the swapped one.
step-lanes8-layout-checks:
	status=0; \
	scripts/slvt_share $(LANES8_FLOW)/final.def || status=1; \
	scripts/bitslice_share $(LANES8_FLOW)/final.def $(LANES8_RESULTS)/bitslice_sites.tsv || status=1; \
	scripts/swap_check --report $(LANES8_REPORTS)/5_4_leakage.rpt $(LANES8_FLOW)/5_route.def $(LANES8_FLOW)/5_4_leakage.def || status=1; \
	CLOCK_TREE_OUT=$(LANES8_DIR)/clock_tree scripts/clock_tree_report $(LANES8_FLOW)/5_4_leakage.def || status=1; \
	exit $$status

# The swap check, given the stage's report as the layout checks give it, must fail
# on a swapped DEF with one logic cell moved by a site, and on that alone.
lanes8-swap-check-test:
	awk '!done && /_ASAP7_75t_L \+ PLACED \( / && !/FILLER|DECAP|TAPCELL/ { \
	  match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	  $$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH); done = 1 } { print }' \
	  $(LANES8_FLOW)/5_4_leakage.def > $(LANES8_DIR)/swap_moved.def
	diff $(LANES8_FLOW)/5_4_leakage.def $(LANES8_DIR)/swap_moved.def | head -4 || true
	! scripts/swap_check --report $(LANES8_REPORTS)/5_4_leakage.rpt $(LANES8_FLOW)/5_route.def $(LANES8_DIR)/swap_moved.def
	rm $(LANES8_DIR)/swap_moved.def

step-lanes8-scan-shift: lanes8-copy
	$(LANES8_MAKE) build/ci/lanes8_netlist/6_final.v LAYOUT_NETLIST_DIR=build/ci/lanes8_netlist
	$(LANES8_MAKE) scan-shift-check LAYOUT_NETLIST_DIR=build/ci/lanes8_netlist \
	  SCAN_DATABASE=6_final SCAN_DIR=$(CI_DIR)/lanes8_scan

step-lanes8-xprop: lanes8-copy
	$(LANES8_MAKE) synth
	$(MAKE) --no-print-directory xprop-check RTL_SOURCES="$(LANES8_RTL_FILES)" \
	  XPROP_NETLIST=$(LANES8_FLOW)/synth.v XPROP_DIR=$(CI_DIR)/lanes8_xprop

# The 5-lane block's limit scaled to eight lanes
LANES8_IDLE_POWER_LIMIT_MW = 1.229

step-lanes8-idle-power: lanes8-copy
	$(MAKE) --no-print-directory idle-power IDLE_POWER_SOURCE=$(LANES8_SRC) IDLE_POWER_RTL="$(LANES8_RTL_FILES)" \
	  IDLE_POWER_DEF=$(LANES8_FLOW)/final.def \
	  IDLE_POWER_SPEF=build/signoff/xent_shard-lanes8/parasitics/TT.spef IDLE_POWER_DIR=$(LANES8_DIR)/idle_power \
	  IDLE_POWER_LIMIT_MW=$(LANES8_IDLE_POWER_LIMIT_MW)

.PHONY: lanes8-swap-check-test step-layouts step-lanes8-bench step-lanes8-layout step-lanes8-layout-final step-lanes8-early \
	step-lanes8-equivalence step-lanes8-equivalence-final step-lanes8-signoff step-lanes8-floorplan \
	step-lanes8-layout-checks step-lanes8-scan-shift step-lanes8-xprop step-lanes8-idle-power

# PICTURE
lanes8-image: $(LANES8_FLOW)/final.def
	LAYOUT_DEF=$(LANES8_FLOW)/5_route.def LAYOUT_IMAGE=doc/lanes8.png QT_QPA_PLATFORM=offscreen \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/layout_image.tcl

.PHONY: lanes8-image
