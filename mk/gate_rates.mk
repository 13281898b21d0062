# GATE RATES
# The share of cycles in which each clock gate is open over one bench run,
# after the first reset: make gate-rates RUN="+test=workload"
GATE_RATES_DIR ?= build/gate_rates
GATE_RATES_SOURCES = $(BENCH_SOURCES) scripts/gate_rates.sv

$(GATE_RATES_DIR)/verilator/sim: $(GATE_RATES_SOURCES) $(wildcard tb/*.svh) design.json
	mkdir -p $(GATE_RATES_DIR)
	$(call bench_build,$(BENCH_TOP),$(GATE_RATES_DIR)/verilator,$(BENCH_INC),$(GATE_RATES_SOURCES)) \
	  || { tail -30 $(GATE_RATES_DIR)/verilator.build.log; exit 1; }

gate-rates: $(GATE_RATES_DIR)/verilator/sim
	$(call bench_run,$(RUN) +period_ns=$(BENCH_PERIOD),$(GATE_RATES_DIR)/verilator) > $(GATE_RATES_DIR)/run.log 2>&1
	@grep -q '^BENCH PASS' $(GATE_RATES_DIR)/run.log || { echo "gate rates: the run failed"; exit 1; }
	@grep '^GATE RATE' $(GATE_RATES_DIR)/run.log | sed 's/\.u_gate_rates / /; s/^GATE RATE tb_xent_shard\.dut\./  /' \
	  | tee $(GATE_RATES_DIR)/rates.txt
	@test -s $(GATE_RATES_DIR)/rates.txt || { echo "gate rates: no gate reported"; exit 1; }

.PHONY: gate-rates
