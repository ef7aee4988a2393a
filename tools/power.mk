# Busiest window of the workload, run on poppy

PEAK_WINDOW_DIR ?= $(BUILD)/peak_window
PEAK_WINDOW_FILE = $(PEAK_WINDOW_DIR)/window_factor.json
PEAK_WINDOW_DEF ?= $(FINAL_DEF)
PEAK_WINDOW_JOBS ?= 4

.PHONY: peak-window

# Workload run on the RTL with every register, memory pin and array in a VCD, then each window's power at the fast corner
# The layout is not a prerequisite, so that this never starts the flow. The result names the DEF by its hash,
# and the grid check refuses a result of another layout. The VCD takes about 350 MB.
peak-window:
	@test -f $(PEAK_WINDOW_DEF) || { echo "window: FAIL missing layout $(PEAK_WINDOW_DEF)"; exit 1; }
	@mkdir -p $(PEAK_WINDOW_DIR)
	@rm -f $(PEAK_WINDOW_FILE)
	@echo "window: workload run, dumping $(PEAK_WINDOW_DIR)/workload.vcd"
	@poppy sim $(BENCH_KIT) $(BENCH_SOURCES) --top sandfish_tb --seed $(BENCH_SEED) --threads $(PEAK_WINDOW_JOBS) \
	  +test=workload +period_ns=$(BENCH_PERIOD) -vcd $(PEAK_WINDOW_DIR)/workload.vcd +vcd_arrays > $(PEAK_WINDOW_DIR)/workload.log 2>&1; \
	status=$$?; \
	grep -E "ERROR|FIGURE|BENCH" $(PEAK_WINDOW_DIR)/workload.log | head -12; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(PEAK_WINDOW_DIR)/workload.log | grep -c '^BENCH PASS$$')" -ne 1 ]; then \
	  echo "window: FAIL the workload run, see $(PEAK_WINDOW_DIR)/workload.log"; exit 1; \
	fi
	@$(PYTHON_EXE) scripts/peak_window.py $(PEAK_WINDOW_DIR)/workload.vcd --def $(PEAK_WINDOW_DEF) --signoff $(SIGNOFF_DIR) \
	  --jobs $(PEAK_WINDOW_JOBS) --out $(PEAK_WINDOW_DIR)
