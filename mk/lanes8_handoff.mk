# 8-LANE HAND-OFF
# The 5-lane block's views and checks (mk/handoff.mk) on the derivative's final
# layout and RTL copy. The layout is brought up to date first, so that a new
# final.def rebuilds every view.
LANES8_HANDOFF_DIR = $(LANES8_DIR)/handoff

# The LEF check also holds the link pins east of the lane band, whose east edge
# is taken from the weight banks of the same layout.
LANES8_HANDOFF_CHECK = python3 scripts/handoff_check.py --lane-band $(LANES8_FLOW)/final.def \
	--bank-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
LANES8_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_DIR=$(LANES8_HANDOFF_DIR) \
	HANDOFF_DEF=$(LANES8_FLOW)/final.def HANDOFF_GDS=$(LANES8_FLOW)/final.gds \
	HANDOFF_RTL=$(LANES8_SRC)/rtl/xent_shard.sv HANDOFF_CHECK="$(LANES8_HANDOFF_CHECK)"

# The slice sites go out from the flow's results folder, as the 5-lane block's do.
LANES8_HANDOFF_SITES = $(LANES8_RESULTS)/bitslice_sites.tsv

.PHONY: lanes8-handoff lanes8-handoff-check lanes8-handoff-band-test step-lanes8-handoff
lanes8-handoff: lanes8-final
	@test -s $(LANES8_HANDOFF_SITES) || { echo "handoff: no slice sites $(LANES8_HANDOFF_SITES)"; exit 1; }
	$(LANES8_HANDOFF_MAKE) handoff

lanes8-handoff-check:
	$(LANES8_HANDOFF_MAKE) handoff-check

step-lanes8-handoff:
	$(MAKE) --no-print-directory lanes8-handoff

# The band rule on a copy of the hand-off LEF with one link pin moved 10 um
# west of the band's east edge; it passes only when the check fails on that pin.
LANES8_HANDOFF_BAND_TEST_DIR ?= $(LANES8_DIR)/handoff_band_test

lanes8-handoff-band-test:
	mkdir -p $(LANES8_HANDOFF_BAND_TEST_DIR)
	$(LANES8_HANDOFF_CHECK) lef-band-test $(LANES8_HANDOFF_DIR)/xent_shard.lef --rtl $(LANES8_SRC)/rtl/xent_shard.sv \
	  --out $(LANES8_HANDOFF_BAND_TEST_DIR)/xent_shard.lef
