# Testbench runs on poppy

BENCH_DIR ?= build/bench
BENCH_SEED ?= 1
BENCH_PERIOD ?= 8.51
BENCH_THREADS ?= 4

# Kit models for the RTL, timing left out
BENCH_KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT = -nospecify \
  -v $(BENCH_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(BENCH_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(BENCH_KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  -v $(BENCH_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v

# Sources and runs come from the design description
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print('\n'.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")

.PHONY: sim-bench sim-bench-one

# every run of the bench; a run passes on exit 0 with BENCH PASS as its last line
sim-bench:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); \
	  echo "sim: bench $$args"; \
	  poppy sim $(BENCH_KIT) $(BENCH_SOURCES) --top sandfish_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	    $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|FIGURE|BENCH" $(BENCH_DIR)/$$name.log | head -12; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(BENCH_DIR)/$$name.log | grep -c '^BENCH PASS$$')" -ne 1 ]; then \
	    echo "sim: FAIL $$args, see $(BENCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# one run, for example make sim-bench-one BENCH_ARGS="+test=wrap"
sim-bench-one:
	@mkdir -p $(BENCH_DIR)
	poppy sim $(BENCH_KIT) $(BENCH_SOURCES) --top sandfish_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	  $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)

# Merge window rate: the bench wrapped by a probe that counts each flagged segment's window cycles
WINDOW_BENCH_RUNS = +test=merge +test=labels +test=workload +test=wrap +test=background +test=output +test=ring \
  +test=overflow +test=resets_core +test=resets_adc +test=resets_ring +test=resets_all

.PHONY: sim-merge-window

sim-merge-window:
	@mkdir -p $(BENCH_DIR)
	@failed=0; \
	for run in $(WINDOW_BENCH_RUNS); do \
	  name=window-$$(echo $$run | tr -d '+' | tr '=' '-'); \
	  echo "sim: merge window bench $$run"; \
	  poppy sim $(BENCH_KIT) $(BENCH_SOURCES) tests/merge_window_tb.sv --top merge_window_tb --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) $$run +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|FIGURE|BENCH" $(BENCH_DIR)/$$name.log | head -60; \
	  if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(BENCH_DIR)/$$name.log | grep -c '^BENCH PASS$$')" -ne 1 ]; then \
	    echo "sim: FAIL merge window bench $$run, see $(BENCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Run one bench run, print its errors and fail unless it passes, for example
# make sim-bench-run BENCH_RUN="+test=resets_ring +verilator+rand+reset+2"
BENCH_RUN ?= +test=workload

.PHONY: sim-bench-run

sim-bench-run:
	@mkdir -p $(BENCH_DIR)
	@name=$$(echo "$(BENCH_RUN)" | tr -d '+' | tr '= ' '-_'); \
	echo "sim: bench $(BENCH_RUN)"; \
	poppy sim $(BENCH_KIT) $(BENCH_SOURCES) --top sandfish_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) \
	  $(BENCH_RUN) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	status=$$?; \
	grep -E "ERROR|BENCH" $(BENCH_DIR)/$$name.log | head -60; \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^\s*$$' $(BENCH_DIR)/$$name.log | grep -c '^BENCH PASS$$')" -ne 1 ]; then \
	  echo "sim: FAIL $(BENCH_RUN), see $(BENCH_DIR)/$$name.log"; exit 1; \
	fi

# Label depth search in the label table model, then a replay of the committed worst cases
LABEL_SEARCH_DIR ?= build/label-search
LABEL_SEARCH_ARGS ?=
LABEL_SEARCH_SOURCES = model/label_model_pkg.sv tests/label_search_tb.sv
LABEL_SEARCH_CASES = $(wildcard tests/cases/label_worst_w*.txt)
LABEL_CLEAR_CASES = $(wildcard tests/cases/label_clear_w*.txt)

.PHONY: label-search label-search-bad

# passes on exit 0 with SEARCH PASS in every log
label-search:
	@mkdir -p $(LABEL_SEARCH_DIR)
	@echo "sim: label search $(LABEL_SEARCH_ARGS)"
	@failed=0; \
	poppy sim $(LABEL_SEARCH_SOURCES) --top label_search_tb --threads 1 $(LABEL_SEARCH_ARGS) \
	  +case_out=$(LABEL_SEARCH_DIR)/label_worst +clear_out=$(LABEL_SEARCH_DIR)/label_clear \
	  > $(LABEL_SEARCH_DIR)/search.log 2>&1; \
	status=$$?; \
	grep -E "ERROR|FIGURE|SEARCH" $(LABEL_SEARCH_DIR)/search.log | grep -v "worst rotation" | head -60; \
	if [ $$status -ne 0 ] || [ "$$(grep -c '^SEARCH PASS$$' $(LABEL_SEARCH_DIR)/search.log)" -ne 1 ]; then \
	  echo "sim: FAIL label search, see $(LABEL_SEARCH_DIR)/search.log"; failed=1; \
	fi; \
	for case in $(LABEL_SEARCH_CASES); do \
	  name=$$(basename $$case .txt); \
	  echo "sim: label case $$case"; \
	  poppy sim $(LABEL_SEARCH_SOURCES) --top label_search_tb --threads 1 +case=$$case \
	    > $(LABEL_SEARCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|FIGURE|SEARCH" $(LABEL_SEARCH_DIR)/$$name.log | head -12; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^SEARCH PASS$$' $(LABEL_SEARCH_DIR)/$$name.log)" -ne 1 ]; then \
	    echo "sim: FAIL label case $$case, see $(LABEL_SEARCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	for case in $(LABEL_CLEAR_CASES); do \
	  name=$$(basename $$case .txt); \
	  echo "sim: rank clear case $$case"; \
	  poppy sim $(LABEL_SEARCH_SOURCES) --top label_search_tb --threads 1 +case=$$case +clear_case \
	    > $(LABEL_SEARCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|FIGURE|SEARCH|clear of" $(LABEL_SEARCH_DIR)/$$name.log | head -12; \
	  if [ $$status -ne 0 ] || [ "$$(grep -c '^SEARCH PASS$$' $(LABEL_SEARCH_DIR)/$$name.log)" -ne 1 ]; then \
	    echo "sim: FAIL rank clear case $$case, see $(LABEL_SEARCH_DIR)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the same search under release 2.0's lowest-label rule, which must fail
label-search-bad:
	@mkdir -p $(LABEL_SEARCH_DIR)
	@echo "sim: label search with the lowest-label rule, expected to fail"
	@poppy sim $(LABEL_SEARCH_SOURCES) --top label_search_tb --threads 1 +lowest_label_rule $(LABEL_SEARCH_ARGS) \
	  > $(LABEL_SEARCH_DIR)/search-bad.log 2>&1; \
	status=$$?; \
	grep -E "ERROR [a-z]|FIGURE|SEARCH" $(LABEL_SEARCH_DIR)/search-bad.log | grep -v "worst rotation" | head -60; \
	if [ $$status -ne 0 ] && [ "$$(grep -c '^SEARCH FAIL$$' $(LABEL_SEARCH_DIR)/search-bad.log)" -eq 1 ]; then \
	  echo "sim: label search fails under the lowest-label rule, as it must"; \
	else \
	  echo "sim: FAIL label search passes under the lowest-label rule, see $(LABEL_SEARCH_DIR)/search-bad.log"; exit 1; \
	fi

# Short rotation search: runs of blank rotations in a row at each index_holdoff and rotation length,
# through the merge window bench, each run length from a fresh core
SHORT_SEARCH_DIR ?= build/short-search
SHORT_SEARCH_POINTS ?= 0:1 0:8 0:16 0:64 16:16 64:64 128:128 220:220 256:256 300:300
SHORT_SEARCH_ROTATIONS ?= 24
SHORT_SEARCH_JOBS ?= 5
SHORT_SEARCH_RTL_DIR ?= .
SHORT_SEARCH_EXPECT ?=
SHORT_SEARCH_RTL = $(addprefix $(SHORT_SEARCH_RTL_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
SHORT_SEARCH_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") tests/merge_window_tb.sv

# release 3.1, whose tracker took the samples after a drop for the ones before them
SHORT_SEARCH_BAD_COMMIT ?= 760b8a4
SHORT_SEARCH_BAD_POINTS ?= 0:1 16:16

.PHONY: short-search short-search-bad

short-search:
	@mkdir -p $(SHORT_SEARCH_DIR)
	@echo "sim: short rotation search at $(SHORT_SEARCH_POINTS), up to $(SHORT_SEARCH_ROTATIONS) rotations in a row"
	@for point in $(SHORT_SEARCH_POINTS); do \
	  holdoff=$${point%:*}; samples=$${point#*:}; \
	  poppy sim $(BENCH_KIT) $(SHORT_SEARCH_RTL) $(SHORT_SEARCH_BENCH) --top merge_window_tb --seed $(BENCH_SEED) \
	    --threads 1 +test=short_search +holdoff=$$holdoff +samples=$$samples +max_rotations=$(SHORT_SEARCH_ROTATIONS) \
	    +watchdog_us=60000 +period_ns=$(BENCH_PERIOD) > $(SHORT_SEARCH_DIR)/h$${holdoff}_s$${samples}.log 2>&1 & \
	  while [ $$(jobs -r | wc -l) -ge $(SHORT_SEARCH_JOBS) ]; do sleep 1; done; \
	done; wait
	@python3 tests/short_search.py $(SHORT_SEARCH_DIR) $(SHORT_SEARCH_EXPECT) $(SHORT_SEARCH_POINTS)

# the same search on release 3.1's RTL, which must give wrong records
short-search-bad:
	@rm -rf build/short-search-bad && mkdir -p build/short-search-bad/source
	@git archive $(SHORT_SEARCH_BAD_COMMIT) rtl | tar -x -C build/short-search-bad/source
	@echo "sim: short rotation search on the RTL of commit $(SHORT_SEARCH_BAD_COMMIT), expected to find wrong records"
	@$(MAKE) --no-print-directory short-search SHORT_SEARCH_DIR=build/short-search-bad/logs \
	  SHORT_SEARCH_RTL_DIR=build/short-search-bad/source SHORT_SEARCH_POINTS="$(SHORT_SEARCH_BAD_POINTS)" \
	  SHORT_SEARCH_EXPECT=--expect-wrong

# The merge window bench's list check on a merge that frees a child label one rotation early, which
# must fail on the list check
WINDOW_BAD_DIR ?= build/merge-window-bad
WINDOW_BAD_PATCH ?= tests/faults/merge_child_freed_early.patch

.PHONY: sim-merge-window-bad

sim-merge-window-bad:
	@rm -rf $(WINDOW_BAD_DIR) && mkdir -p $(WINDOW_BAD_DIR)/source
	@cp -r rtl $(WINDOW_BAD_DIR)/source/
	@patch -s -d $(WINDOW_BAD_DIR)/source -p1 < $(WINDOW_BAD_PATCH)
	@echo "sim: merge window bench on $(WINDOW_BAD_PATCH), expected to fail on the list check"
	@poppy sim $(BENCH_KIT) $(addprefix $(WINDOW_BAD_DIR)/source/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")) \
	  $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") tests/merge_window_tb.sv \
	  --top merge_window_tb --seed $(BENCH_SEED) --threads $(BENCH_THREADS) +test=merge +period_ns=$(BENCH_PERIOD) \
	  > $(WINDOW_BAD_DIR)/merge.log 2>&1; \
	if grep -q "ERROR merge lists: freed label" $(WINDOW_BAD_DIR)/merge.log && grep -q "^BENCH FAIL" $(WINDOW_BAD_DIR)/merge.log; then \
	  echo "sim: the list check fails on the planted fault, as it must"; \
	else \
	  echo "sim: FAIL the list check passes a merge that frees a child early, see $(WINDOW_BAD_DIR)/merge.log"; exit 1; \
	fi
