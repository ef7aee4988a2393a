# Scan shift and reset simulations on poppy

CHECKS_DIR ?= build/checks
SIM_NETLIST ?= build/flow/results/ihp-sg13g2/sandfish/base/6_final.v
SIM_SYNTH_NETLIST ?= build/synth/sandfish.v
SCAN_CHAINS ?= build/flow/results/ihp-sg13g2/sandfish/base/scan_chains.txt
SCAN_SEED ?= 1

# Kit models, timing left out
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT = -nospecify \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Run one bench. Arguments: log name, sources, top, plusargs
# Only exit 0 with a closing line of no failures passes.
define run_bench
	@mkdir -p $(CHECKS_DIR)/sim
	@for file in $(2); do test -f $$file || { echo "sim: missing $$file"; exit 1; }; done
	@echo "sim: $(3) on $(2) $(4)"
	@{ poppy sim $(SIM_KIT) $(2) --top $(3) $(4) 2>&1; echo "sim: exit $$?"; } | grep -v ": warning: " | tee $(CHECKS_DIR)/sim/$(1).log
	@grep -qx "sim: exit 0" $(CHECKS_DIR)/sim/$(1).log && grep -qE "^[0-9]+ passed, 0 failed$$" $(CHECKS_DIR)/sim/$(1).log \
	  || { echo "sim: FAIL $(1), see $(CHECKS_DIR)/sim/$(1).log"; exit 1; }
endef

# Run one bench that must fail with a given message. Arguments: log name, sources, top, plusargs, message
define run_bad_bench
	@mkdir -p $(CHECKS_DIR)/sim
	@echo "sim: $(3) must fail with '$(5)' $(4)"
	@poppy sim $(SIM_KIT) $(2) --top $(3) $(4) > $(CHECKS_DIR)/sim/$(1).log 2>&1; \
	status=$$?; grep -F "$(5)" $(CHECKS_DIR)/sim/$(1).log | head -3; \
	if [ $$status -eq 0 ] || ! grep -qF "$(5)" $(CHECKS_DIR)/sim/$(1).log; then \
	  echo "sim: FAIL $(1) was not caught (exit $$status)"; exit 1; fi; \
	echo "sim: $(1) caught"
endef

.PHONY: check-scan-shift check-x-after-reset check-sim-bad

# Shift through every chain of the final netlist
check-scan-shift:
	@test -f $(SCAN_CHAINS) || { echo "sim: missing chain file $(SCAN_CHAINS)"; exit 1; }
	$(call run_bench,scan_shift,$(SIM_NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(abspath $(SCAN_CHAINS)) +seed=$(SCAN_SEED))

# Known outputs after reset, on the RTL and the synthesized netlist
check-x-after-reset:
	$(call run_bench,x_after_reset_rtl,$(SIM_RTL) tests/x_after_reset_tb.sv,x_after_reset_tb,)
	$(call run_bench,x_after_reset_synth,$(SIM_SYNTH_NETLIST) tests/x_after_reset_tb.sv,x_after_reset_tb,)

# Both benches on inputs that they must reject: a chain file one flop short, and no core reset
check-sim-bad:
	@test -f $(SCAN_CHAINS) || { echo "sim: missing chain file $(SCAN_CHAINS)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/bad
	@awk '!/^#/ && $$1 == 3 { last = NR } { lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  $(SCAN_CHAINS) > $(CHECKS_DIR)/bad/short_chain.txt
	$(call run_bad_bench,scan_shift_bad,$(SIM_NETLIST) tests/scan_shift_tb.sv,scan_shift_tb,+chains=$(abspath $(CHECKS_DIR)/bad/short_chain.txt),scan: FAIL chain 3)
	$(call run_bad_bench,x_after_reset_bad,$(SIM_SYNTH_NETLIST) tests/x_after_reset_tb.sv,x_after_reset_tb,+core_reset_ns=0,x: FAIL)
