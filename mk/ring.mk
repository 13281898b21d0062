# REGISTER CROSSING BENCH
RING_RTL = rtl/synchronizer.sv rtl/ring_node.sv rtl/register_file.sv
RING_BUILD = build/ring

ring-crossing:
	mkdir -p $(RING_BUILD)
	$(call unit_sim,ring_crossing_tb,1,$(RING_RTL) tb/unit/crossing_hold_check.sv tb/unit/ring_crossing_tb.sv,) \
	  > $(RING_BUILD)/crossing.log 2>&1; status=$$?; \
	  grep -m 20 '^FAIL' $(RING_BUILD)/crossing.log; tail -n 12 $(RING_BUILD)/crossing.log; \
	  test $$status -eq 0 && grep -q '^PASS$$' $(RING_BUILD)/crossing.log

.PHONY: ring-crossing
