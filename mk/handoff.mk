# HAND-OFF VIEWS
# Every view is written into build/handoff from the 5-lane block's layout, which
# since release 1.3 is the ECO's final layout on the base layout's routing. The
# 8-lane derivative passes its own folder, layout and RTL (mk/lanes8_handoff.mk).
HANDOFF_DIR ?= build/handoff
HANDOFF_DEF ?= build/eco/flow/final.def
HANDOFF_GDS ?= build/eco/flow/final.gds
HANDOFF_RTL ?= rtl/xent_shard.sv
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x256

HANDOFF_TECH_LEF = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LEFS = $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
HANDOFF_MACRO_LEFS = $(HANDOFF_MACROS:%=$(HANDOFF_PLATFORM)/lef/%.lef)
HANDOFF_LEFS = $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEFS) $(HANDOFF_MACRO_LEFS)

# The memories have a typical view only, which serves every corner.
handoff_liberty = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
	$(wildcard $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*))) \
	$(HANDOFF_MACROS:%=$(HANDOFF_PLATFORM)/lib/NLDM/%.lib)

HANDOFF_ENV = HANDOFF_OUT=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_DEF=$(abspath $(HANDOFF_DEF)) \
	HANDOFF_LEFS="$(HANDOFF_LEFS)" \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	HANDOFF_LIBERTY_ss="$(call handoff_liberty,SS)" \
	HANDOFF_LIBERTY_tt="$(call handoff_liberty,TT)" \
	HANDOFF_LIBERTY_ff="$(call handoff_liberty,FF)"

HANDOFF_VIEWS = $(HANDOFF_DIR)/xent_shard.gds \
	$(HANDOFF_DIR)/xent_shard.lef \
	$(HANDOFF_DIR)/xent_shard.v \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/xent_shard_%.lib) \
	$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/xent_shard_%.spef) \
	$(HANDOFF_MODES:%=$(HANDOFF_DIR)/xent_shard_%.sdc)

.PHONY: handoff handoff-views handoff-check
handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check
handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/xent_shard.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND NETLIST
$(HANDOFF_DIR)/xent_shard.lef $(HANDOFF_DIR)/xent_shard.v &: $(HANDOFF_DEF) flow/handoff.tcl
	mkdir -p $(@D)
	@echo "handoff: abstract and netlist"
	@$(HANDOFF_ENV) HANDOFF_STEP=layout $(HANDOFF_SHELL) flow/handoff.tcl > $(HANDOFF_DIR)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }

# PARASITICS
# The hand-off parasitics are sign-off's: the open extractor with the rules and
# cut resistances that sign-off uses (flow/extract_rc.tcl). The place-and-route
# tool's own extractor gave 8% more capacitance in all on run 024's layout, and
# up to three times as much on single nets. One set of rules serves every
# corner, as at sign-off, so each corner's SPEF is a copy of one extraction.
HANDOFF_EXTRACT_ENV = LAYOUT_DEF=$(abspath $(HANDOFF_DEF)) \
	SPEF_OUT=$(abspath $(HANDOFF_DIR)/views/extracted.spef) \
	TECH_LEF=$(HANDOFF_TECH_LEF) \
	SC_LEF="$(HANDOFF_CELL_LEFS)" \
	ADDITIONAL_LEFS="$(HANDOFF_MACRO_LEFS)" \
	RCX_RULES=$(HANDOFF_PLATFORM)/rcx_patterns.rules \
	FLOW_ROOT=$(CURDIR)

$(HANDOFF_DIR)/views/extracted.spef: $(HANDOFF_DEF) flow/extract_rc.tcl flow/cut_resistance.tcl
	mkdir -p $(@D)
	@echo "handoff: parasitics"
	@$(HANDOFF_EXTRACT_ENV) openroad -exit -no_init flow/extract_rc.tcl > $(HANDOFF_DIR)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/extract.log; exit 1; }

$(HANDOFF_DIR)/xent_shard_%.spef: $(HANDOFF_DIR)/views/extracted.spef
	cp $< $@

# TIMING MODELS
# write_timing_model counts the driving cell of the clock port into every arc,
# so the models are written from a copy of func.sdc without set_driving_cell
# (sed drops those lines at build time, so the copy can't drift). Each corner
# has a session of its own, or every model takes the slow clock-to-output.
$(HANDOFF_DIR)/views/func.sdc: constraints/func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -n set_driving_cell $@

$(HANDOFF_DIR)/xent_shard_%.lib: $(HANDOFF_DIR)/xent_shard_%.spef $(HANDOFF_DEF) $(HANDOFF_DIR)/views/func.sdc flow/handoff.tcl
	@echo "handoff: timing model at $*"
	@$(HANDOFF_ENV) HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_DIR)/views/func.sdc) \
	  $(HANDOFF_SHELL) flow/handoff.tcl > $(HANDOFF_DIR)/corner_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/corner_$*.log; exit 1; }

# CONSTRAINTS BY MODE
# Written from a session that has read the project's SDC with every corner, so
# the port budgets name their reference register and need no helper.
$(HANDOFF_DIR)/xent_shard_%.sdc: constraints/%.sdc $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/xent_shard_%.spef) flow/handoff.tcl
	@echo "handoff: $* constraints"
	@$(HANDOFF_ENV) HANDOFF_STEP=mode HANDOFF_MODE=$* HANDOFF_SDC=$(abspath $<) \
	  $(HANDOFF_SHELL) flow/handoff.tcl > $(HANDOFF_DIR)/mode_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/mode_$*.log; exit 1; }

# CHECKS
# Every check runs, even after one has failed, and the list ends with a count.
# In func, scan_en is held at 0, so its model has no arc, and the resets have
# no hold check. Inputs that no cell reads are found in the netlist.
HANDOFF_CHECK = python3 scripts/handoff_check.py
HANDOFF_CHECKS = \
	"$(HANDOFF_CHECK) gds $(HANDOFF_DIR)/xent_shard.gds --lef $(HANDOFF_DIR)/xent_shard.lef" \
	"$(HANDOFF_CHECK) lef $(HANDOFF_DIR)/xent_shard.lef --rtl $(HANDOFF_RTL)" \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  "$(HANDOFF_CHECK) liberty $(HANDOFF_DIR)/xent_shard_$(corner).lib --rtl $(HANDOFF_RTL) \
	    --netlist $(HANDOFF_DIR)/xent_shard.v --no-hold rst_n ring_rst_n --untimed scan_en" \
	  "$(HANDOFF_CHECK) spef $(HANDOFF_DIR)/xent_shard_$(corner).spef --def $(HANDOFF_DEF)") \
	$(foreach mode,$(HANDOFF_MODES),"$(HANDOFF_CHECK) sdc $(HANDOFF_DIR)/xent_shard_$(mode).sdc") \
	"HANDOFF_MODE=model $(HANDOFF_TIMER) scripts/handoff_readback.tcl" \
	"HANDOFF_MODE=func $(HANDOFF_TIMER) scripts/handoff_readback.tcl" \
	"HANDOFF_MODE=shift HANDOFF_CORNERS=ss $(HANDOFF_TIMER) scripts/handoff_readback.tcl"

handoff-check:
	@rm -f $(HANDOFF_DIR)/checks.txt
	@passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  if env $(HANDOFF_ENV) HANDOFF_PORTS=$$($(HANDOFF_CHECK) ports $(HANDOFF_RTL)) sh -c "$$check" \
	      > $(HANDOFF_DIR)/check.log 2>&1; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "FAIL: $$check" | tr -s ' ' >> $(HANDOFF_DIR)/checks.txt; \
	  fi; \
	  grep -E '^(GDS|LEF|Liberty|SPEF|SDC|readback)' $(HANDOFF_DIR)/check.log >> $(HANDOFF_DIR)/checks.txt; \
	done; \
	cat $(HANDOFF_DIR)/checks.txt; \
	echo "view checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
