# IDLE POWER
# Logic power at TT with both clocks running and no traffic. The bench lists
# each clock gate's enable after reset, and the power script stops the clock
# tree behind every closed gate. IDLE_POWER_CLOCKS=all runs every branch.
IDLE_POWER_DIR ?= build/idle_power
IDLE_POWER_SOURCE ?= .
IDLE_POWER_DEF ?= $(FLOW_DIR)/final.def
IDLE_POWER_SPEF ?= build/signoff/xent_shard/parasitics/TT.spef
IDLE_POWER_CLOCKS ?= idle
IDLE_POWER_THREADS ?= 4

IDLE_POWER_RTL = $(addprefix $(IDLE_POWER_SOURCE)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(IDLE_POWER_SOURCE)/design.json))

# The limit comes from each configuration's step, never a default
idle-power: $(SIGNOFF_MEMORY_VIEWS)
	@if [ "$(IDLE_POWER_CLOCKS)" = idle ] && ! echo "$(IDLE_POWER_LIMIT_MW)" | grep -Eq '^[0-9]+(\.[0-9]+)?$$'; then \
	  echo "idle power: no limit (IDLE_POWER_LIMIT_MW is '$(IDLE_POWER_LIMIT_MW)')"; exit 1; fi
	test -s $(IDLE_POWER_DEF)
	test -s $(IDLE_POWER_SPEF)
	mkdir -p $(IDLE_POWER_DIR)
	rm -f $(IDLE_POWER_DIR)/gates.txt $(IDLE_POWER_DIR)/report.txt
	$(call check_sim,idle_power,,$(wildcard $(IDLE_POWER_SOURCE)/tb/models/*.v) $(IDLE_POWER_RTL) \
	  scripts/idle_power.sv +gates=$(IDLE_POWER_DIR)/gates.txt) > $(IDLE_POWER_DIR)/gates.log 2>&1; \
	  status=$$?; tail -n 16 $(IDLE_POWER_DIR)/gates.log; test $$status -eq 0
	grep -q '^IDLE GATES PASS' $(IDLE_POWER_DIR)/gates.log
	IDLE_POWER_DEF=$(IDLE_POWER_DEF) IDLE_POWER_SPEF=$(IDLE_POWER_SPEF) IDLE_POWER_GATES=$(IDLE_POWER_DIR)/gates.txt \
	  IDLE_POWER_CLOCKS=$(IDLE_POWER_CLOCKS) IDLE_POWER_REPORT=$(IDLE_POWER_DIR)/report.txt FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -threads $(IDLE_POWER_THREADS) -exit scripts/idle_power.tcl > $(IDLE_POWER_DIR)/power.log 2>&1; \
	  status=$$?; grep -E '^(Error|IDLE LOGIC POWER)' $(IDLE_POWER_DIR)/power.log; test $$status -eq 0
	test -s $(IDLE_POWER_DIR)/report.txt
	@if [ "$(IDLE_POWER_CLOCKS)" = idle ]; then \
	  sed -n 's/^IDLE LOGIC POWER \([0-9.]*\) mW.*/\1/p' $(IDLE_POWER_DIR)/power.log | \
	  awk -v limit=$(IDLE_POWER_LIMIT_MW) 'NR == 1 { found = 1; verdict = ($$1 <= limit) ? "pass" : "FAIL"; \
	    printf "idle power: %.3f mW (limit %s mW) %s\n", $$1, limit, verdict; exit verdict != "pass" } \
	    END { if (!found) { print "idle power: no figure in the log"; exit 1 } }'; \
	fi

.PHONY: idle-power

# PER-BRANCH SPLIT
# The 5-lane idle power by clock branch, scaled to eight lanes, for the table of
# the derivative's limit in the specification. It reads the 5-lane step's
# report and runs the same power session again to list every clock buffer.
# IDLE_POWER_SPLIT_UPDATE=1 writes the table into the specification.
IDLE_POWER_SPLIT_DIR ?= $(IDLE_POWER_DIR)/split
IDLE_POWER_SPLIT_UPDATE ?=

idle-power-split:
	$(MAKE) --no-print-directory step-idle-power
	python3 scripts/idle_power_split.py --report $(IDLE_POWER_DIR)/report.txt --def $(IDLE_POWER_DEF) \
	  --spef $(IDLE_POWER_SPEF) --gates $(IDLE_POWER_DIR)/gates.txt --out $(IDLE_POWER_SPLIT_DIR) \
	  --threads $(IDLE_POWER_THREADS) --spec doc/specification.rst $(if $(IDLE_POWER_SPLIT_UPDATE),--update)

.PHONY: idle-power-split
