# LAYOUT FLOW
# Each stage runs again only when the content of its inputs changes. A stage's
# key file holds a hash of those inputs and of the stage before it; the key is
# rewritten only when the hash differs, so make's dates follow content.
RTL_DIR ?= rtl
LANES ?= $(strip $(shell sed -n "s/.*parameter int LANES *= *\([0-9]*\).*/\1/p" $(RTL_DIR)/xent_shard.sv | head -1))
RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
FLOW_DIR ?= build/flow
FLOW_CONFIG ?= flow/config.mk
STAGE_RESULTS = $(FLOW_DIR)/orfs/results/asap7/xent_shard/base

# A stage reads only its own section of the flow settings (and the common part
# above the first stage), without comments, so that a setting of a later stage
# leaves the earlier ones standing.
config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z ]*$$/p' $(FLOW_CONFIG) | grep -v '^\#'
config_common = sed '/^\# FLOORPLAN$$/q' $(FLOW_CONFIG) | grep -v '^\#'

define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; $(if $(4),$(4);) } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# A configuration's own scripts, beside the shared ones
FLOW_OWN_INPUTS ?=
FLOORPLAN_INPUTS = $(FLOW_OWN_INPUTS) tools/parasitics.tcl flow/floorplan.tcl flow/cut_resistance.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_memory_straps.tcl flow/scan.tcl constraints/func.sdc
PLACE_INPUTS = flow/bitslice.tcl flow/place.tcl
CTS_INPUTS = flow/cts.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/hold_margin.tcl
ROUTE_INPUTS = flow/route_eco.tcl flow/hold_margin.tcl flow/extract_rc.tcl flow/cut_resistance.tcl
FINAL_INPUTS = flow/final_rc.tcl
# A configuration may swap cells between routing and the finishing stage
LEAKAGE_TCL ?=
LEAKAGE_INPUTS = $(LEAKAGE_TCL) flow/extract_rc.tcl flow/cut_resistance.tcl
FINAL_AFTER = $(if $(LEAKAGE_TCL),leakage,route)

.PHONY: synth floorplan place cts route leakage final FORCE
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_floorplan.def
place: $(FLOW_DIR)/3_place.def
cts: $(FLOW_DIR)/4_cts.def
route: $(FLOW_DIR)/5_route.def
leakage: $(FLOW_DIR)/5_4_leakage.def
final: $(FLOW_DIR)/final.def

$(FLOW_DIR)/synth.key: FORCE
	$(call stage_key,synth,$(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/flow.mk,LANES=$(LANES))
$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.key FORCE
	$(call stage_key,floorplan,$(FLOW_DIR)/synth.key $(FLOORPLAN_INPUTS),,$(config_common); $(call config_section,FLOORPLAN))
$(FLOW_DIR)/place.key: $(FLOW_DIR)/floorplan.key FORCE
	$(call stage_key,place,$(FLOW_DIR)/floorplan.key $(PLACE_INPUTS),,$(call config_section,PLACEMENT))
$(FLOW_DIR)/cts.key: $(FLOW_DIR)/place.key FORCE
	$(call stage_key,cts,$(FLOW_DIR)/place.key $(CTS_INPUTS),,$(call config_section,CLOCK TREE))
$(FLOW_DIR)/route.key: $(FLOW_DIR)/cts.key FORCE
	$(call stage_key,route,$(FLOW_DIR)/cts.key $(ROUTE_INPUTS),,$(call config_section,ROUTING))
$(FLOW_DIR)/leakage.key: $(FLOW_DIR)/route.key FORCE
	$(call stage_key,leakage,$(FLOW_DIR)/route.key $(LEAKAGE_INPUTS),,$(call config_section,LEAKAGE RECOVERY))
$(FLOW_DIR)/final.key: $(FLOW_DIR)/$(FINAL_AFTER).key FORCE
	$(call stage_key,final,$(FLOW_DIR)/$(FINAL_AFTER).key $(FINAL_INPUTS))

# SYNTHESIS
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key
	$(SYNTHESIS_COMMAND) > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }
	cp $(FLOW_DIR)/synth/synth.v $@
	python3 scripts/unit_cells.py $@ > $(FLOW_DIR)/synth/units.txt
	cat $(FLOW_DIR)/synth/units.txt

# LAYOUT STAGES
# The stock flow takes the netlist as if its own synthesis had written it.
$(FLOW_DIR)/2_floorplan.def: $(FLOW_DIR)/floorplan.key $(FLOW_DIR)/synth.v
	mkdir -p $(STAGE_RESULTS)
	cp $(FLOW_DIR)/synth.v $(STAGE_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(STAGE_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_MAKE) do-1_synth do-floorplan
	$(call write_stage_def,2_floorplan,$@)

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.key $(FLOW_DIR)/2_floorplan.def
	$(LAYOUT_MAKE) do-place
	$(call write_stage_def,3_place,$@)

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/cts.key $(FLOW_DIR)/3_place.def
	$(LAYOUT_MAKE) do-cts
	$(call write_stage_def,4_cts,$@)

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/route.key $(FLOW_DIR)/4_cts.def
	$(LAYOUT_MAKE) do-route
	$(call write_stage_def,5_route,$@)

# The swap starts from the route stage's own database each time, and the
# finishing stage reads 5_route.odb, so the swapped design goes there.
$(FLOW_DIR)/5_4_leakage.def: $(FLOW_DIR)/leakage.key $(FLOW_DIR)/5_route.def
	rm -f $(STAGE_RESULTS)/5_4_leakage.odb
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(abspath $(LEAKAGE_TCL)) RUN_LOG_NAME_STEM=5_4_leakage > $(FLOW_DIR)/leakage.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/leakage.log; exit 1; }
	test -f $(STAGE_RESULTS)/5_4_leakage.odb
	grep -v '^swap ' $(FLOW_DIR)/orfs/reports/asap7/xent_shard/base/5_4_leakage.rpt
	cp $(STAGE_RESULTS)/5_4_leakage.odb $(STAGE_RESULTS)/5_route.odb
	$(call write_stage_def,5_4_leakage,$@)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds &: $(FLOW_DIR)/final.key $(FLOW_DIR)/$(if $(LEAKAGE_TCL),5_4_leakage,5_route).def
	$(LAYOUT_MAKE) do-finish do-gds
	cp $(STAGE_RESULTS)/6_final.gds $(FLOW_DIR)/final.gds
	$(call write_stage_def,6_final,$@)

# OWN LAYOUT CHECKS
# Every check runs, and the target fails if any of them does.
.PHONY: layout-checks
layout-checks:
	status=0; \
	scripts/slvt_share $(FLOW_DIR)/final.def || status=1; \
	scripts/bitslice_share $(FLOW_DIR)/final.def $(STAGE_RESULTS)/bitslice_sites.tsv || status=1; \
	CLOCK_TREE_OUT=$(FLOW_DIR)/clock_tree scripts/clock_tree_report $(FLOW_DIR)/5_route.def || status=1; \
	exit $$status
