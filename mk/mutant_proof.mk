# MUTANT PROOFS
# A drawn mutant that no test can catch is proved equal to the RTL here.
MUTANT_PROOF_DIR = build/mutant_proof
MUTANT_PROOF_JOBS ?= 4
MUTANT_PROOF_SECONDS ?= 600

# Lane: one bit of the leading-zero count held, the lane compared with its
# original from the normalized step to the rounded sum (mutant 104 of full8)
MUTANT_LANE_BIT ?= 0
MUTANT_LANE_VALUE ?= 0

# $(1) folder, $(2) bit, $(3) held value
mutant_lane_proof = python3 scripts/mutant_proof.py --folder $(1) \
	--top lane --files $(LANE_RTL) \
	--box fakeram_256x64 --box-library $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	--source rtl/lane_align_sum.sv --register leading_zeros_q --bit $(2) --value $(3) \
	--apart tb/proofs/lane_step_encoding.txt --frontier u_accumulate.rounded_value \
	--split u_align_sum.leading_zeros_q --split-step 2 --steps 6 \
	--jobs $(MUTANT_PROOF_JOBS) --seconds $(MUTANT_PROOF_SECONDS)

mutant-proof-lane:
	$(call mutant_lane_proof,$(MUTANT_PROOF_DIR)/lane_bit$(MUTANT_LANE_BIT)_$(MUTANT_LANE_VALUE),$(MUTANT_LANE_BIT),$(MUTANT_LANE_VALUE))

# The same proof must find the difference that bit 0 held at 1 makes.
mutant-proof-control:
	$(call mutant_lane_proof,$(MUTANT_PROOF_DIR)/lane_control,0,1); \
	  status=$$?; if [ $$status -ne 1 ]; then echo "mutant proof control: expected a difference, exit $$status"; exit 1; fi

mutant-proofs: mutant-proof-lane mutant-proof-control

.PHONY: mutant-proof-lane mutant-proof-control mutant-proofs
