# CONTINUOUS INTEGRATION AND SIGN-OFF
CI_DIR = build/ci
CI_THREADS ?= 8
SIGNOFF_CONFIG = signoff/xent_shard.toml

# Coverage and mutants join the bench from RTL freeze on.
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants

# Furthest layout stage that CI builds, with its database name
CI_LAYOUT_STAGE ?= route
CI_LAYOUT_DATABASE ?= 5_route
CI_PLACED_DEF = $(FLOW_DIR)/3_place.def

# The 5-lane layout and the 8-lane derivative's are built side by side
# (step-layouts in mk/lanes8.mk).
CI_STEPS = model arith lane ring-crossing bench gate-compare layouts early floorplan equivalence eco-bench eco-layout eco-equivalence \
	lanes8-bench lanes8-early lanes8-equivalence
SIGNOFF_STEPS = layout-final signoff floorplan-final layout-checks scan-shift xprop ring-crossing equivalence-final idle-power gate-compare \
	mutant-proofs eco-bench eco-layout eco-signoff eco-layout-checks eco-scan-shift eco-xprop eco-equivalence eco-idle-power \
	handoff lanes8-bench lanes8-layout-final lanes8-signoff lanes8-floorplan lanes8-layout-checks lanes8-scan-shift \
	lanes8-xprop lanes8-equivalence-final lanes8-idle-power lanes8-mutant-proofs lanes8-handoff

# make signoff SIGNOFF_FLAGS=--release judges the release bars in the same runs.
SIGNOFF_FLAGS =

# Every step runs even after an earlier one failed, so one run shows every miss.
# $(1) steps, $(2) summary file
define run_steps
	@mkdir -p $(CI_DIR)
	@rm -f $(2)
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory step-$$step; then verdict=pass; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-18s %-4s %5d s\n' $$step $$verdict $$(( $$(date +%s) - start )) >> $(2); \
	done; \
	cat $(2); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

test:
	$(call run_steps,$(CI_STEPS),$(CI_DIR)/test_steps.txt)

# From a clean checkout: every stage to GDS, the whole sign-off and the own checks
signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(CI_DIR)/signoff_steps.txt)

.PHONY: test signoff

# MODELS
step-model:
	$(MAKE) --no-print-directory model-test

step-arith:
	$(MAKE) --no-print-directory arith-test

step-lane:
	$(MAKE) --no-print-directory lane-test

step-ring-crossing:
	$(MAKE) --no-print-directory ring-crossing

# MEMORY VIEWS FOR SIGN-OFF
# The requirements give each memory's power for the drop analysis, and sign-off
# adds it to the Liberty's own, so sign-off reads the memories' Liberty without
# the kit's placeholder power.
SIGNOFF_MEMORIES = fakeram_256x64 fakeram_256x128 fakeram7_256x256
SIGNOFF_MEMORY_VIEWS = $(SIGNOFF_MEMORIES:%=build/views/%.lib)

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/memory_views.py
	mkdir -p $(@D)
	python3 scripts/memory_views.py $< $@

# BENCH
step-bench: $(SIGNOFF_MEMORY_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only $(CI_BENCH_CHECKS) --out build/signoff/ci-bench

# LAYOUT
# A violation that the router leaves fails the step unless signoff/pending
# lists router_drc with its count. A clean route leaves an empty report, and a
# missing one fails the step.
ROUTE_DRC_REPORT = $(FLOW_DIR)/orfs/reports/asap7/xent_shard/base/5_route_drc.rpt

step-layout:
	$(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) $(CI_LAYOUT_STAGE)
	@test -f $(ROUTE_DRC_REPORT) || { echo "router DRC: no report $(ROUTE_DRC_REPORT)"; exit 1; }
	@count=$$(grep -c '^violation type' $(ROUTE_DRC_REPORT) || true); \
	  echo "router DRC violations: $$count"; \
	  grep -A 2 '^violation type' $(ROUTE_DRC_REPORT) | head -n 12; \
	  if [ "$$count" -ne 0 ] && ! grep -qs '^router_drc ' signoff/pending; then exit 1; fi

step-layout-final:
	$(MAKE) --no-print-directory FLOW_THREADS=$(CI_THREADS) final

step-early: $(SIGNOFF_MEMORY_VIEWS)
	test -f $(CI_PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early $(CI_PLACED_DEF) --out build/signoff/ci-early

# The floorplan and scan targets, on the placed and on the final layout
CI_SCAN_CHAIN_LIMIT = 1000

step-floorplan:
	test -f $(CI_PLACED_DEF)
	NETLIST=$(FLOW_DIR)/synth.v FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/start_utilization.tcl
	LAYOUT_DEF=$(CI_PLACED_DEF) SCAN_CHAIN_LIMIT=$(CI_SCAN_CHAIN_LIMIT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/check_floorplan.tcl

step-floorplan-final:
	test -f $(FLOW_DIR)/final.def
	NETLIST=$(FLOW_DIR)/synth.v FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/start_utilization.tcl
	LAYOUT_DEF=$(FLOW_DIR)/final.def SCAN_CHAIN_LIMIT=$(CI_SCAN_CHAIN_LIMIT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/check_floorplan.tcl

# EQUIVALENCE
# The last netlist of the layout flow against the RTL
step-equivalence:
	$(MAKE) --no-print-directory equivalence-layout EQUIVALENCE_STAGE=$(CI_LAYOUT_DATABASE)

step-equivalence-final:
	$(MAKE) --no-print-directory equivalence-layout EQUIVALENCE_STAGE=6_final

# SIGN-OFF
step-signoff: $(SIGNOFF_MEMORY_VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) $(SIGNOFF_FLAGS)

step-layout-checks:
	$(MAKE) --no-print-directory layout-checks

step-handoff:
	$(MAKE) --no-print-directory handoff

# Release 1.1's idle logic power, not to be exceeded by a later 5-lane layout
CI_IDLE_POWER_LIMIT_MW = 1.13

step-idle-power:
	$(MAKE) --no-print-directory idle-power IDLE_POWER_LIMIT_MW=$(CI_IDLE_POWER_LIMIT_MW)

step-gate-compare:
	$(MAKE) --no-print-directory gate-compare

.PHONY: $(CI_STEPS:%=step-%) $(SIGNOFF_STEPS:%=step-%)

# CELL MODELS
# The kit's models are written for one threshold flavour; copies renamed for the
# two that the netlists use stay in the build folder. The sequential cells and
# their tables exist in one flavour only, so the second copy leaves them out.
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v

$(CI_DIR)/cells/cells.v: mk/ci.mk
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v > $@.new
	sed '/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
	  $(CELL_MODELS)/asap7sc7p5t_AO_*.v $(CELL_MODELS)/asap7sc7p5t_INVBUF_*.v \
	  $(CELL_MODELS)/asap7sc7p5t_OA_*.v $(CELL_MODELS)/asap7sc7p5t_SIMPLE_*.v $(CELL_MODELS)/empty.v >> $@.new
	mv $@.new $@

# SCAN SHIFT
# Through every chain of the last layout netlist, in the order and polarity
# that its scan connections give
SCAN_DATABASE ?= $(CI_LAYOUT_DATABASE)
SCAN_DIR = $(CI_DIR)/scan

scan-shift-check: $(LAYOUT_NETLIST_DIR)/$(SCAN_DATABASE).v $(CI_DIR)/cells/cells.v
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift_check.py $< --table $(SCAN_DIR)/chains.svh
	$(call netlist_sim,scan_shift_check,$(SCAN_DIR),$(CI_DIR)/cells/cells.v $(MACRO_MODELS) $< \
	  scripts/scan_shift_check.sv) > $(SCAN_DIR)/shift.log 2>&1; \
	  status=$$?; tail -n 24 $(SCAN_DIR)/shift.log; test $$status -eq 0
	test "$$(tail -n 1 $(SCAN_DIR)/shift.log)" = "SCAN SHIFT PASS"

step-scan-shift:
	$(MAKE) --no-print-directory scan-shift-check SCAN_DATABASE=6_final

# UNKNOWN OUTPUTS AFTER RESET
# The RTL and the synthesized netlist, from unknown registers and memories
XPROP_DIR = $(CI_DIR)/xprop
XPROP_NETLIST ?= $(FLOW_DIR)/synth.v

xprop-check: $(XPROP_NETLIST) $(CI_DIR)/cells/cells.v
	mkdir -p $(XPROP_DIR)
	@status=0; \
	$(call check_sim,xprop_check,,$(wildcard tb/models/*.v) $(RTL_SOURCES) scripts/xprop_check.sv) \
	  > $(XPROP_DIR)/rtl.log 2>&1 || status=1; \
	$(call netlist_sim,xprop_check,,$(CI_DIR)/cells/cells.v $(MACRO_MODELS) $(XPROP_NETLIST) \
	  scripts/xprop_check.sv) > $(XPROP_DIR)/synth.log 2>&1 || status=1; \
	for run in rtl synth; do \
	  echo "$$run: $$(tail -n 1 $(XPROP_DIR)/$$run.log)"; \
	  grep -m 5 'after reset$$' $(XPROP_DIR)/$$run.log; \
	  test "$$(tail -n 1 $(XPROP_DIR)/$$run.log)" = "XPROP PASS" || status=1; \
	done; \
	exit $$status

step-xprop: xprop-check

.PHONY: scan-shift-check xprop-check
