# Synthesis and equivalence targets

SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/sandfish_func.sdc
SYNTH_THREADS ?= 4
SYNTH_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MERGE_WINDOW ?=

EQ_DIR ?= build/eq
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
EQ_PLACED_NETLIST ?=

SYNTH_NETLIST := $(SYNTH_DIR)/sandfish.v
comma := ,

.PHONY: synth eq-synth eq-placed FORCE

synth: $(SYNTH_NETLIST)

# Rebuild when the top parameter changes
$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "MERGE_WINDOW=$(MERGE_WINDOW)" | cmp -s - $@ || echo "MERGE_WINDOW=$(MERGE_WINDOW)" > $@

# Rebuild when the content of an input changes, not its date
$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl | cmp -s - $@ || sha256sum $(SYNTH_FILES) $(SYNTH_SDC) tools/synth.tcl > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha $(SYNTH_DIR)/settings.txt
	@echo "synth: sandfish into $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reference
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_FILES="$(SYNTH_FILES)" MERGE_WINDOW=$(MERGE_WINDOW) \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "^Note: \[(FLOW-040|FLOW-042|PROOF-001)\]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_count.rpt

# Prove a netlist equal to the RTL. The checker refuses links and inputs in its own folder,
# so each job runs in the resolved build folder with its inputs one level below.
# Arguments: job name, netlist, constants, and a fourth word to tie the scan_end inputs low again
define run_equivalence
	@test -n "$(2)" && test -f "$(2)" || { echo "eq: netlist '$(2)' not found"; exit 1; }
	@echo "eq: $(2) against the RTL in $(EQ_DIR)/$(1)"
	@job=$$(readlink -m $(EQ_DIR))/$(1); \
	rm -rf $$job; mkdir -p $$job/in; \
	cp $(SYNTH_DIR)/reference/sandfish_ref.v $(SYNTH_DIR)/reference/sandfish_ref.v.boxes $$job/in/; \
	cp $(2) $$job/in/netlist.v; \
	tools/prepare_netlist.sh $$job/in/sandfish_ref.v || exit 1; \
	tools/prepare_netlist.sh $$job/in/netlist.v $(4) || exit 1; \
	cp -r $(SYNTH_DIR)/stages $$job/in/stages; \
	libraries=$$(sed "s/.*/'&'/" $(SYNTH_DIR)/liberty_files.txt | paste -sd, -); \
	sed -e "s|@LIBERTY@|$$libraries|" -e "s|@CONSTANTS@|$(3)|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
	    -e "/constants: {}/d" tools/eqcheck.yaml.in > $$job/job.yaml; \
	cd $$job && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "eq: FAIL (exit $$status), see $$job/run.log"; exit 1; fi; \
	echo "eq: PASS"
endef

eq-synth: $(SYNTH_NETLIST)
	$(call run_equivalence,synth,$(SYNTH_NETLIST),)

# The layout adds scan chains that the RTL lacks, so functional mode is compared
# The RTL leaves the eight scan_end buffers' inputs tied low, and the layout joins them to the chain ends.
# The copy ties them low again, so that the chains' last flops are compared as functional registers.
eq-placed: $(SYNTH_NETLIST)
	$(call run_equivalence,placed,$(EQ_PLACED_NETLIST),scan_en: 0$(comma) test_mode: 0,untie)
