# RELEASE 1.3 ECO COMMANDS
# Synthesis of the patched copy for the equivalence check, and the layout ECO on
# the base layout's routed database; mk/eco.mk decides when each runs.

# SYNTHESIS OF THE PATCHED COPY
# The same gatesyn script and settings as the base synthesis, on the copy's RTL.
ECO_SYNTHESIS_COMMAND = FLOW_HOME=$(FLOW_HOME) \
	SYNTH_TOP=xent_shard \
	SYNTH_FILES="$(ECO_RTL_FILES)" \
	SYNTH_PARAMETERS="LANES=$(LANES)" \
	SYNTH_SDC=constraints/func.sdc \
	SYNTH_OUT=$(ECO_DIR)/synth \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SCAN_EN_FREE=1 \
	$(SYNTHESIS) tools/synth.tcl

# LAYOUT ECO
# The stock flow's variant "eco" holds the ECO's databases beside the base
# layout's. flow/eco_padding.tcl runs in laypnr on a copy of the base layout's
# routed database (5_2_route.odb, before fill); the stock flow then places fill,
# writes the final database and merges the GDS, as for the base layout.
ECO_RESULTS_ABS = $(abspath $(FLOW_DIR)/orfs/results/asap7/xent_shard/eco)
ECO_LOGS_ABS = $(abspath $(FLOW_DIR)/orfs/logs/asap7/xent_shard/eco)
ECO_REPORTS_ABS = $(abspath $(FLOW_DIR)/orfs/reports/asap7/xent_shard/eco)
ECO_LAYOUT_MAKE = $(LAYOUT_MAKE) FLOW_VARIANT=eco

define eco_layout_commands
	rm -rf $(ECO_RESULTS_ABS) $(ECO_LOGS_ABS) $(ECO_REPORTS_ABS) $(abspath $(FLOW_DIR)/orfs/objects/asap7/xent_shard/eco)
	mkdir -p $(ECO_RESULTS_ABS) $(ECO_DIR)/flow
	cp $(RESULTS_DIR_ABS)/5_2_route.odb $(ECO_RESULTS_ABS)/5_2_base.odb
	cp $(RESULTS_DIR_ABS)/5_1_grt.sdc $(ECO_RESULTS_ABS)/5_1_grt.sdc
	$(ECO_LAYOUT_MAKE) RUN_SCRIPT=$(abspath flow/eco_padding.tcl) RUN_LOG_NAME_STEM=5_2_eco run > $(ECO_DIR)/flow/eco.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/flow/eco.log; exit 1; }
	grep -q '^eco: done' $(ECO_LOGS_ABS)/5_2_eco.log || { tail -30 $(ECO_LOGS_ABS)/5_2_eco.log; exit 1; }
	test -f $(ECO_RESULTS_ABS)/5_2_route.odb
	$(ECO_LAYOUT_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds > $(ECO_DIR)/flow/finish.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/flow/finish.log; exit 1; }
	cp $(ECO_RESULTS_ABS)/6_final.gds $(ECO_DIR)/flow/final.gds
	printf 'read_db %s\nwrite_def %s\n' $(ECO_RESULTS_ABS)/6_final.odb $(abspath $(ECO_DIR)/flow/final.def) > $(ECO_DIR)/flow/write_def.tcl
	$(LAYOUT_SHELL) $(ECO_DIR)/flow/write_def.tcl > $(ECO_DIR)/flow/write_def.log 2>&1
	printf 'read_db %s\nwrite_verilog %s\n' $(ECO_RESULTS_ABS)/6_final.odb $(abspath $(ECO_DIR)/flow/final.v) > $(ECO_DIR)/flow/write_verilog.tcl
	$(LAYOUT_SHELL) $(ECO_DIR)/flow/write_verilog.tcl > $(ECO_DIR)/flow/write_verilog.log 2>&1
endef
