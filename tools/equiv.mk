# EQUIVALENCE OF THE NETLISTS WITH THE RTL
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
EQUIVALENCE_ROOT = $(shell readlink -f build)/ci/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_SECONDS ?= 2400
EQUIVALENCE_STAGE ?= 5_route
EQUIVALENCE_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x256
EQUIVALENCE_DESIGN ?= design.json
EQUIVALENCE_STAGES ?= $(FLOW_DIR)/synth/stages
EQUIVALENCE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIVALENCE_DESIGN)"))["files"]))')

# $(1) name of the check, $(2) netlist
define equivalence_check
	rm -rf $(EQUIVALENCE_ROOT)/$(1)
	mkdir -p $(EQUIVALENCE_ROOT)/$(1)/in
	set -e; for file in $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT, \
	    $(EQUIVALENCE_LIBRARIES)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*)); do \
	  gzip -dc -f $$file > $(EQUIVALENCE_ROOT)/$(1)/in/$$(basename $$file .gz); \
	done
	cp $(EQUIVALENCE_MACROS:%=$(EQUIVALENCE_LIBRARIES)/%.lib) $(EQUIVALENCE_ROOT)/$(1)/in/
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_ROOT)/$(1)/in/stages
	$(SYNTHESIS) ref --top xent_shard $$(printf -- '--lib %s ' $(EQUIVALENCE_ROOT)/$(1)/in/*.lib) \
	  --remove-port scan_out -o $(EQUIVALENCE_ROOT)/$(1)/in/ref.v \
	  --findings $(EQUIVALENCE_ROOT)/$(1)/in/findings.txt $(EQUIVALENCE_RTL) > $(EQUIVALENCE_ROOT)/$(1)/ref.log 2>&1
	python3 tools/equiv_job.py --netlist $(2) --folder $(EQUIVALENCE_ROOT)/$(1) \
	  --threads $(EQUIVALENCE_THREADS) --seconds $(EQUIVALENCE_SECONDS)
	cd $(EQUIVALENCE_ROOT)/$(1) && start=$$(date +%s); status=0; \
	  $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	  grep -E 'Verdict|diagnosis' run.log | cut -c 1-400 | head -12; \
	  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0
endef

.PHONY: equivalence-synth equivalence-layout

equivalence-synth:
	test -f $(FLOW_DIR)/synth.v
	$(call equivalence_check,synth,$(FLOW_DIR)/synth.v)

# The layout database's netlist, written by the place-and-route tool
LAYOUT_NETLIST_DIR = build/ci/netlist

$(LAYOUT_NETLIST_DIR)/%.v: $(RESULTS_DIR_ABS)/%.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $(abspath $@) > $(@D)/$*.tcl
	$(LAYOUT_SHELL) $(@D)/$*.tcl > $(@D)/$*.log 2>&1

equivalence-layout: $(LAYOUT_NETLIST_DIR)/$(EQUIVALENCE_STAGE).v
	$(call equivalence_check,$(EQUIVALENCE_STAGE),$<)

# The release 1.3 ECO's final netlist against the patched copy's RTL, with the
# copy's synthesis stages as hints (mk/eco.mk sets the design and stages)
equivalence-eco:
	test -f $(ECO_DIR)/flow/final.v
	$(call equivalence_check,eco_final,$(ECO_DIR)/flow/final.v)

.PHONY: equivalence-eco
