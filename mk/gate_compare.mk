# GATE COMPARE
# Every bench run again with a second shard bound beside the bench's own, its
# clock gates held open by scan_en.  The two must agree at every clock edge.
GATE_COMPARE_DIR ?= build/gate_compare
GATE_COMPARE_RTL ?= $(BENCH_RTL)
GATE_COMPARE_SOURCES = $(BENCH_MODELS) $(GATE_COMPARE_RTL) $(BENCH_FILES) scripts/gate_compare.sv
GATE_COMPARE_BINARY = $(GATE_COMPARE_DIR)/verilator

# Runs whose plusargs match this pattern, all by default
GATE_COMPARE_MATCH ?= .

# Verilator ends a run at its first $error unless the limit is raised, which
# would cut off both the later reports and the closing count.
GATE_COMPARE_ERROR_LIMIT = +verilator+error+limit+16

$(GATE_COMPARE_BINARY)/sim: $(GATE_COMPARE_SOURCES) $(wildcard tb/*.svh) design.json
	mkdir -p $(GATE_COMPARE_DIR)
	$(call bench_build,$(BENCH_TOP),$(GATE_COMPARE_BINARY),$(BENCH_INC),$(GATE_COMPARE_SOURCES)) \
	  || { tail -30 $(GATE_COMPARE_BINARY).build.log; exit 1; }

# A run passes on the bench's own verdict, as in make bench, together with a
# single compare line that counts cycles in both domains and no difference.
gate-compare: $(GATE_COMPARE_BINARY)/sim
	@$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' | grep -E -e '$(GATE_COMPARE_MATCH)' \
	  > $(GATE_COMPARE_DIR)/runs.txt || { echo "gate compare: no run matches"; exit 1; }
	@status=0; rm -f $(GATE_COMPARE_DIR)/summary.txt; \
	while read -r run; do \
	  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
	  log=$(GATE_COMPARE_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call bench_run,$(GATE_COMPARE_ERROR_LIMIT) $$run +period_ns=$(BENCH_PERIOD),$(GATE_COMPARE_BINARY)) \
	    > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  compare=$$(grep '^GATE COMPARE: ' $$log); \
	  set -- $$(echo "$$compare" | sed -n 's/^GATE COMPARE: \([0-9]*\) clk cycles compared, \([0-9]*\) ring_clk cycles compared, \([0-9]*\) differences$$/\1 \2 \3/p'); \
	  if [ "$$(grep -v -e '^- ' -e '^GATE COMPARE: ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log \
	     && [ $$(grep -c '^GATE COMPARE: ' $$log) -eq 1 ] && [ $$# -eq 3 ] \
	     && [ $$1 -gt 0 ] && [ $$2 -gt 0 ] && [ $$3 -eq 0 ]; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' "$$name" $$verdict $$seconds \
	    "$$(grep -h '^GATE COMPARE\|^BENCH FAIL' $$log | head -3 | tr '\n' ' ')" \
	    | tee -a $(GATE_COMPARE_DIR)/summary.txt; \
	done < $(GATE_COMPARE_DIR)/runs.txt; \
	awk '{ total += $$3 } END { printf "total %.2f s\n", total }' $(GATE_COMPARE_DIR)/summary.txt; \
	exit $$status

.PHONY: gate-compare
