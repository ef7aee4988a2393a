# Sandfish-SSA build

SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/sandfish.toml
THREADS ?= 8

.PHONY: all test ci bench function merge-window place placed-timing placed-timing-bad picture equivalence early floorplan-check signoff clean

all: place

PLACED_DEF = build/flow/results/ihp-sg13g2/sandfish/base/placed.def
PLACED_NETLIST = build/flow/results/ihp-sg13g2/sandfish/base/placed.v
FLOORPLAN_CHECK = openroad -no_init -exit scripts/check_floorplan.tcl
EQ_PLACED_NETLIST = $(PLACED_NETLIST)

# tool-specific steps
include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk

# own checks of the targets that sign-off does not measure
CHECKS_DIR ?= $(BUILD)/checks
# Project checks on the final layout

FINAL_RESULTS = build/flow/results/ihp-sg13g2/sandfish/base
FINAL_DEF ?= $(FINAL_RESULTS)/6_final.def
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
SIGNOFF_DIR ?= build/signoff/sandfish
# clock targets are judged on sign-off's own extraction, which the router's extraction overstates
SPEF_slow = $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
SPEF_typ = $(SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef
SPEF_fast = $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
SIGNOFF_IR ?= $(SIGNOFF_DIR)/ir
CHECK_MODES = func shift capture
CHECK_CORNERS = slow typ fast
LAYOUT_CHECK = openroad -no_init -no_splash -exit

# Run a layout script with its log, dropping the reader's notes. Arguments: name, environment, script
define layout_check
	@mkdir -p $(CHECKS_DIR)/logs
	@{ env $(2) $(LAYOUT_CHECK) $(3) 2>&1; echo "check: exit $$?"; } | grep -v '^\[INFO' | tee $(CHECKS_DIR)/logs/$(1).log
	@grep -qx "check: exit 0" $(CHECKS_DIR)/logs/$(1).log
endef

include tools/checks.mk
include tools/views.mk
include tools/power.mk

.PHONY: own-checks own-checks-bad check-clock-tree check-outline check-grid-density check-grid-scaled check-io-supply check-routing-layers check-topmetal2-spacing

own-checks: check-clock-tree check-outline check-grid-density check-grid-scaled check-io-supply check-routing-layers check-topmetal2-spacing check-scan-shift check-x-after-reset

# Insertion and skew in func at the slow corner, clock slew wherever the constraints limit it
check-clock-tree: $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),check-clock-tree-$(mode)-$(corner)))

check-clock-tree-%:
	$(call layout_check,clock_tree_$*,CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(SPEF_$(word 2,$(subst -, ,$*))) CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)),scripts/check_clock_tree.tcl)

check-outline:
	$(call layout_check,outline,OUTLINE_DEF=$(FINAL_DEF),scripts/check_outline.tcl)

# Grid solved with each instance's power in the busiest window, and sign-off's average map scaled for comparison
check-grid-density:
	@$(PYTHON_EXE) scripts/check_grid_density.py --method window --def $(FINAL_DEF) --signoff $(SIGNOFF_DIR) --window-factor $(PEAK_WINDOW_FILE) --out $(CHECKS_DIR)/grid

check-grid-scaled:
	@$(PYTHON_EXE) scripts/check_grid_density.py $(SIGNOFF_IR) --method scaled --def $(FINAL_DEF) --window-factor $(PEAK_WINDOW_FILE) --out $(CHECKS_DIR)/grid_scaled

# Pad ring IOVDD and IOVSS at 1.25 times the outputs' peak
check-io-supply:
	@$(PYTHON_EXE) scripts/check_io_supply.py --def $(FINAL_DEF) --out $(CHECKS_DIR)/io_supply

check-routing-layers:
	$(call layout_check,routing_layers,LAYERS_DEF=$(FINAL_DEF),scripts/check_routing_layers.tcl)

.PHONY: power-maps

# Drop and current density maps at 1.25 times peak, from the grid check, with a copy for the documents
MAPS_DIR ?= $(BUILD)/maps
MAPS_RUN ?= run 022
# The maps are drawn also where the grid check fails, so that they show the miss, and the target then fails.
power-maps:
	@$(MAKE) --no-print-directory check-grid-density; status=$$?; \
	$(PYTHON_EXE) scripts/power_maps.py $(CHECKS_DIR)/grid --run "$(MAPS_RUN)" --out $(MAPS_DIR) && \
	cp $(MAPS_DIR)/VDD_drop.png $(MAPS_DIR)/VSS_drop.png $(MAPS_DIR)/current_density.png doc/images/ && exit $$status

check-topmetal2-spacing:
	@$(PYTHON_EXE) scripts/check_topmetal2_spacing.py $(FINAL_GDS) --markers $(CHECKS_DIR)/tm2_markers.gds

# Each check on an input that it must reject
# Run a command that must fail with a message. Arguments: name, command, message
define expect_failure
	@echo "bad: $(1) must fail with '$(3)'"
	@$(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; grep -F "$(3)" $(CHECKS_DIR)/bad/$(1).log | head -3; \
	if [ $$status -eq 0 ] || ! grep -qF "$(3)" $(CHECKS_DIR)/bad/$(1).log; then \
	  echo "bad: FAIL $(1) was not caught (exit $$status)"; exit 1; fi; echo "bad: $(1) caught"
endef

own-checks-bad: check-sim-bad
	@$(PYTHON_EXE) tests/bad_inputs.py --def $(FINAL_DEF) --ir $(SIGNOFF_IR) --peak-window $(PEAK_WINDOW_DIR) --out $(CHECKS_DIR)/bad
	$(call expect_failure,clock_slew,env CLOCK_DEF=$(FINAL_DEF) CLOCK_CONSTRAINTS=$(CHECKS_DIR)/bad/constraints $(LAYOUT_CHECK) scripts/check_clock_tree.tcl,FAIL clock slew in func at slow)
	$(call expect_failure,outline,env OUTLINE_DEF=$(CHECKS_DIR)/bad/swapped_pads.def $(LAYOUT_CHECK) scripts/check_outline.tcl,FAIL adc_data order on the west edge)
	$(call expect_failure,pinout,env OUTLINE_DEF=$(FINAL_DEF) OUTLINE_PINOUT=$(CHECKS_DIR)/bad/moved_bond_pad.rst $(LAYOUT_CHECK) scripts/check_outline.tcl,FAIL pinout bond-pad centres)
	$(call expect_failure,grid_density,$(PYTHON_EXE) scripts/check_grid_density.py $(CHECKS_DIR)/bad/ir/ir --method scaled --def $(FINAL_DEF) --window-factor $(PEAK_WINDOW_FILE) --out $(CHECKS_DIR)/bad/grid,FAIL VDD TopMetal2 current density)
	$(call expect_failure,window_factor,$(PYTHON_EXE) scripts/check_grid_density.py $(SIGNOFF_IR) --def $(FINAL_DEF) --window-factor $(CHECKS_DIR)/bad/no_window_factor.json --out $(CHECKS_DIR)/bad/grid_window,missing window factor)
	$(call expect_failure,grid_window,$(PYTHON_EXE) scripts/check_grid_density.py --method window --def $(FINAL_DEF) --signoff $(SIGNOFF_DIR) --window-factor $(CHECKS_DIR)/bad/heavy_window/window_factor.json --out $(CHECKS_DIR)/bad/grid_heavy,FAIL VDD static drop)
	$(call expect_failure,window_activity,$(PYTHON_EXE) scripts/check_grid_density.py --method window --def $(FINAL_DEF) --signoff $(SIGNOFF_DIR) --window-factor $(CHECKS_DIR)/bad/no_window_activity/window_factor.json --out $(CHECKS_DIR)/bad/grid_no_activity,no activity file of the busiest window)
	$(call expect_failure,io_ring_open,$(PYTHON_EXE) scripts/check_io_supply.py --def $(CHECKS_DIR)/bad/open_pad_ring.def --out $(CHECKS_DIR)/bad/io_open,rails are open on the south edge)
	$(call expect_failure,io_board_load,$(PYTHON_EXE) scripts/check_io_supply.py --def $(FINAL_DEF) --load-pf 1000 --out $(CHECKS_DIR)/bad/io_load,FAIL IOVDD drop along the pad ring)
	$(call expect_failure,routing_layers,env LAYERS_DEF=$(CHECKS_DIR)/bad/signal_on_top_metal.def $(LAYOUT_CHECK) scripts/check_routing_layers.tcl,FAIL TopMetal2 for power only)
	$(call expect_failure,trunk_width,env LAYERS_DEF=$(CHECKS_DIR)/bad/narrow_trunks.def $(LAYOUT_CHECK) scripts/check_routing_layers.tcl,FAIL clock trunk width)
	$(call expect_failure,topmetal2_spacing,$(PYTHON_EXE) scripts/check_topmetal2_spacing.py $(CHECKS_DIR)/bad/close_strap.def,closer than 5.0 um)

# Flops that a reset keeps and that load from flops which the same reset clears asynchronously
RESET_KEEP_DIR ?= $(BUILD)/reset-keep
RESET_KEEP_CHECK = python3 scripts/check_reset_keep.py --allow scripts/reset_keep_allow.txt
RESET_KEEP_BAD_COMMIT ?= 22e3614
RESET_KEEP_BAD_DIR ?= $(BUILD)/reset-keep-bad

.PHONY: reset-keep reset-keep-bad

# The allowed findings stay in the log and off the screen
reset-keep: $(SYNTH_NETLIST)
	@mkdir -p $(RESET_KEEP_DIR)
	@set -o pipefail; $(RESET_KEEP_CHECK) $(SYNTH_NETLIST) --liberty-list $(SYNTH_DIR)/liberty_files.txt \
	  | tee $(RESET_KEEP_DIR)/check.log | grep -Ev "^reset-keep: [a-z_]+ allowed"

# Release 3.2's ring, where the ring reset clears shift, settled and the acknowledge synchronizer
# asynchronously while request, update_ignored and shadow load from them
reset-keep-bad:
	@rm -rf $(RESET_KEEP_BAD_DIR)/source && mkdir -p $(RESET_KEEP_BAD_DIR)/source
	@git archive $(RESET_KEEP_BAD_COMMIT) design.json rtl constraints | tar -x -C $(RESET_KEEP_BAD_DIR)/source
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_KEEP_BAD_DIR)/synth \
	  SYNTH_SDC=$(RESET_KEEP_BAD_DIR)/source/constraints/sandfish_func.sdc \
	  SYNTH_FILES="$$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[1] + '/design.json'))['files']))" $(RESET_KEEP_BAD_DIR)/source)"
	@echo "bad: the reset keep check must fail on the ring of commit $(RESET_KEEP_BAD_COMMIT)"
	@$(RESET_KEEP_CHECK) $(RESET_KEEP_BAD_DIR)/synth/sandfish.v --liberty-list $(RESET_KEEP_BAD_DIR)/synth/liberty_files.txt \
	  > $(RESET_KEEP_BAD_DIR)/check.log; status=$$?; \
	grep -E "summary .* failing|^RESET KEEP" $(RESET_KEEP_BAD_DIR)/check.log; \
	for register in request update_ignored shadow; do \
	  found=$$(grep -cE "^reset-keep: ring_rst_n FAIL: kept flop u_core\.u_ring\.$$register(\[[0-9]+\])? " $(RESET_KEEP_BAD_DIR)/check.log); \
	  echo "bad: $$found findings on u_core.u_ring.$$register"; \
	  if [ $$found -eq 0 ]; then echo "bad: FAIL no finding on u_core.u_ring.$$register"; exit 1; fi; \
	done; \
	if [ $$status -eq 0 ] || [ "$$(tail -1 $(RESET_KEEP_BAD_DIR)/check.log)" != "RESET KEEP FAIL" ]; then \
	  echo "bad: FAIL the reset keep check passed release 3.2's ring (exit $$status)"; exit 1; fi; \
	echo "bad: reset keep check caught"

# Proofs on the RTL for mutants that no input of the operating range exposes
PROOFS_DIR ?= $(BUILD)/proofs
PROOF_RUNS = scan_gate:range

.PHONY: proofs proofs-bad

proofs:
	@mkdir -p $(PROOFS_DIR)
	@for run in $(PROOF_RUNS); do \
	  name=$${run%%:*}; task=$${run##*:}; \
	  echo "proof: $$name $$task"; \
	  (cd proofs/$$name && sby -f -d $(abspath $(PROOFS_DIR))/$${name}_$$task $$name.sby $$task) > $(PROOFS_DIR)/$${name}_$$task.log 2>&1; \
	  grep -E "summary: engine|DONE" $(PROOFS_DIR)/$${name}_$$task.log; \
	  grep -q "DONE (PASS, rc=0)" $(PROOFS_DIR)/$${name}_$$task.log || { echo "proof: FAIL $$name $$task"; exit 1; }; \
	done

# Each proof without its operating range or its invariant, where it must not pass
PROOF_BAD_RUNS = scan_gate:shift:FAIL scan_gate:bare:UNKNOWN

proofs-bad:
	@mkdir -p $(PROOFS_DIR)
	@for run in $(PROOF_BAD_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; task=$${rest%%:*}; want=$${rest##*:}; \
	  echo "proof: $$name $$task must end $$want"; \
	  (cd proofs/$$name && sby -f -d $(abspath $(PROOFS_DIR))/$${name}_$$task $$name.sby $$task) > $(PROOFS_DIR)/$${name}_$$task.log 2>&1; \
	  grep -E "summary: engine|failed assertion|DONE" $(PROOFS_DIR)/$${name}_$$task.log; \
	  grep -q "DONE ($$want" $(PROOFS_DIR)/$${name}_$$task.log || { echo "proof: FAIL $$name $$task did not end $$want"; exit 1; }; \
	done

# check the bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# placed chip and its picture
place: pnr-place

picture: pnr-picture

# placed netlist against the RTL
equivalence: place eq-placed

# constraints and taps on the placed layout
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# placed timing of the label-resolve loop and the feature pipeline at the slow corner
placed-timing: place
	$(call layout_check,placed_timing,PLACED_TIMING_DEF=$(PLACED_DEF),scripts/placed_timing.tcl)

# the same readout on a placed layout with a running-label register moved to a die corner
placed-timing-bad: place
	@mkdir -p $(CHECKS_DIR)/bad
	@$(PYTHON_EXE) tests/far_register.py $(PLACED_DEF) $(CHECKS_DIR)/bad/far_register.def
	$(call expect_failure,placed_timing,env PLACED_TIMING_DEF=$(CHECKS_DIR)/bad/far_register.def $(LAYOUT_CHECK) scripts/placed_timing.tcl,placed: FAIL 3 groups beyond 5% of the period)

# floorplan and scan targets on the placed layout
floorplan-check: place
	FLOORPLAN_DEF=$(PLACED_DEF) $(FLOORPLAN_CHECK)

# continuous integration
# the merge's window cycles against the specification's rate
merge-window: sim-merge-window

# its list check on a planted merge fault, where it must fail
merge-window-bad: sim-merge-window-bad

# short rotations in a row: no wrong record at any index_holdoff (short-search), and wrong records on
# release 3.1's RTL (short-search-bad), both in tools/sim.mk

# Run the rotation 1 cases that the background run leaves out to keep the bench short
ROTATION1_CASES = restart_rotation1_late restart_rotation1_twice short_rotation1_blank

.PHONY: rotation1-cases

rotation1-cases:
	@for name in $(ROTATION1_CASES); do \
	  $(MAKE) --no-print-directory sim-bench-run BENCH_RUN="+test=$$name" || exit 1; \
	done

ci: function rotation1-cases reset-keep reset-keep-bad merge-window merge-window-bad short-search short-search-bad label-search label-search-bad proofs proofs-bad place placed-timing placed-timing-bad equivalence early floorplan-check

test: ci

.PHONY: signoff

# Revision 2 through GDS, its views, the whole sign-off with --record, then the busiest-window power factor
# and every own check with its bad input
signoff: final
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record
	$(MAKE) -k peak-window own-checks own-checks-bad

.PHONY: pinout

# Pinout table of the final layout
pinout:
	@set -o pipefail; PINOUT_DEF=$(FINAL_DEF) $(LAYOUT_CHECK) scripts/write_pinout.tcl 2>&1 | grep -v '^\[INFO'

clean:
	rm -rf $(BUILD)/*
