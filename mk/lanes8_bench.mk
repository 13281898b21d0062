# 8-LANE BENCH
# The derivative's bench reads the 8-lane cases of tests/cases_lanes8, which
# scripts/lanes8_cases.py writes with release 1.3's generator from the copy.
LANES8_BENCH_CHECKS = lock,design,bench

lanes8-cases: lanes8-copy
	python3 scripts/lanes8_cases.py check --source $(LANES8_SRC) --cases $(LANES8_CASES)

lanes8-bench: $(SIGNOFF_MEMORY_VIEWS) lanes8-copy
	$(MAKE) --no-print-directory lanes8-cases
	signoff run $(LANES8_CONFIG) -j $(CI_THREADS) --only $(LANES8_BENCH_CHECKS) --out build/signoff/ci-lanes8-bench

.PHONY: lanes8-cases lanes8-bench

# MUTANT PROOF ON THE COPY
# The proof of mutant-proof-lane and its control, run on the derivative's lane
# RTL. The lane is unchanged by the patches, but the proof reads the copy so
# that it follows what the derivative is built from.
LANES8_PROOF_DIR = build/mutant_proof_lanes8
LANES8_LANE_RTL = $(addprefix $(LANES8_SRC)/,$(LANE_RTL))

# $(1) folder, $(2) bit, $(3) held value
lanes8_lane_proof = python3 scripts/mutant_proof.py --folder $(1) \
	--top lane --files $(LANES8_LANE_RTL) \
	--box fakeram_256x64 --box-library $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	--source $(LANES8_SRC)/rtl/lane_align_sum.sv --register leading_zeros_q --bit $(2) --value $(3) \
	--apart $(LANES8_SRC)/tb/proofs/lane_step_encoding.txt --frontier u_accumulate.rounded_value \
	--split u_align_sum.leading_zeros_q --split-step 2 --steps 6 \
	--jobs $(MUTANT_PROOF_JOBS) --seconds $(MUTANT_PROOF_SECONDS)

lanes8-mutant-proof-lane: lanes8-copy
	$(call lanes8_lane_proof,$(LANES8_PROOF_DIR)/lane_bit$(MUTANT_LANE_BIT)_$(MUTANT_LANE_VALUE),$(MUTANT_LANE_BIT),$(MUTANT_LANE_VALUE))

lanes8-mutant-proof-control: lanes8-copy
	$(call lanes8_lane_proof,$(LANES8_PROOF_DIR)/lane_control,0,1); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "mutant proof control: expected a difference, exit $$status"; exit 1; fi

lanes8-mutant-proof: lanes8-mutant-proof-lane lanes8-mutant-proof-control

.PHONY: lanes8-mutant-proof-lane lanes8-mutant-proof-control lanes8-mutant-proof
