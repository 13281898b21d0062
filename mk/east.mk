# EAST UNIT BENCHES
EAST_ARITH_SOURCES ?= rtl/exp2_unit.sv rtl/exp2_angle.sv rtl/exp2_seed_table.sv rtl/log2_unit.sv \
  rtl/log2_angle.sv rtl/log2_seed_table.sv rtl/fp32_add.sv rtl/fp32_fma.sv
EAST_GATE_SOURCES = rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v
EAST_MERGE_SOURCES = rtl/merge_unit.sv rtl/merge_rx_buffer.sv rtl/spaced_delay_line.sv \
  rtl/sram_256x128.sv tb/models/fakeram_256x128.v $(EAST_ARITH_SOURCES) $(EAST_GATE_SOURCES)
EAST_MERGE_CASES = merge_peer64 merge_peer32 merge_peer256 merge_token32
EAST_PASS_SOURCES = rtl/statistics_unit.sv rtl/statistics_banks.sv rtl/gradient_unit.sv \
  rtl/gradient_round.sv rtl/sram_256x128.sv tb/models/fakeram_256x128.v $(EAST_ARITH_SOURCES) $(EAST_GATE_SOURCES)
EAST_PASS_CASES = passes_g3 passes_g1 passes_p3
EAST_ORACLE ?=

east-vectors:
	python3 tests/cases/east/generate_merge_cases.py
	python3 tests/cases/east/generate_pass_cases.py

east-merge:
	mkdir -p build/east
	set -e; for name in $(EAST_MERGE_CASES); do \
	  $(call unit_sim,east_merge_tb,1,tb/unit/east_merge_tb.sv $(EAST_MERGE_SOURCES), \
	    +case=tests/cases/east/$$name $(if $(EAST_ORACLE),+oracle=$(EAST_ORACLE)/$$name)) \
	    | tee build/east/$$name.log; \
	  grep -q "^PASS" build/east/$$name.log; \
	done

east-passes:
	mkdir -p build/east
	set -e; for name in $(EAST_PASS_CASES); do \
	  $(call unit_sim,east_passes_tb,1,tb/unit/east_passes_tb.sv $(EAST_PASS_SOURCES), \
	    +case=tests/cases/east/$$name $(if $(EAST_ORACLE),+oracle=$(EAST_ORACLE)/$$name)) \
	    | tee build/east/$$name.log; \
	  grep -q "^PASS" build/east/$$name.log; \
	done

east-bench: east-merge east-passes

.PHONY: east-vectors east-merge east-passes east-bench
