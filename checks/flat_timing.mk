# ============================================================================
# flat_timing.mk
# Flat and per-level timing of the routed levels
# ============================================================================

FLAT_DIR     ?= $(BUILD)/flat_timing
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_THREADS ?= 4
TILE_DIR     ?= $(BUILD)/lsh_tile
MERGE_DIR    ?= $(BUILD)/lsh_merge
TOP_DIR      ?= $(BUILD)/lsh_builder

LEVEL_RUNS   := $(foreach l,$(LEVELS),$(l)/func_SS $(l)/func_FF)
TIMING_DIRS  := BUILD_DIR=$(BUILD) TILE_DIR=$(TILE_DIR) MERGE_DIR=$(MERGE_DIR) TOP_DIR=$(TOP_DIR)

# Reads the routed results as they stand and rebuilds nothing. A run passes
# only with exit status 0 and its own PASS line, so a crash fails.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; log=$(FLAT_DIR)/$$run.log; \
	    rm -f $(FLAT_DIR)/$$run.rpt $(FLAT_DIR)/$$run.clocks; \
	    MODE=$$mode CORNER=$$corner $(TIMING_DIRS) THREADS=$(FLAT_THREADS) REPORT=$(FLAT_DIR)/$$run.rpt \
	        $(PNR_RUN) checks/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    line=$$(grep -E "^flat-timing $$mode +$$corner (PASS|FAIL)" $$log | tail -n 1); \
	    if [ $$status -ne 0 ] || [[ "$$line" != *" PASS"* ]]; then failed=$$((failed + 1)); fi; \
	    echo "$${line:-flat-timing $$mode $$corner FAIL: no verdict, see $$log}" >> $(FLAT_DIR)/summary.txt; \
	done; \
	cat $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: $$failed of $(words $(FLAT_RUNS)) runs failed"; test $$failed -eq 0

# Each level alone from its final database, with its own constraints.
.PHONY: level-timing
level-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/level_summary.txt
	@failed=0; \
	for run in $(LEVEL_RUNS); do \
	    level=$${run%/*}; mode=$${run#*/}; corner=$${mode#*_}; mode=$${mode%_*}; \
	    name=$${level}_$${mode}_$$corner; log=$(FLAT_DIR)/$$name.log; \
	    rm -f $(FLAT_DIR)/$$name.rpt $(FLAT_DIR)/$$name.clocks; \
	    LEVEL=$$level MODE=$$mode CORNER=$$corner $(TIMING_DIRS) THREADS=$(FLAT_THREADS) \
	        REPORT=$(FLAT_DIR)/$$name.rpt $(PNR_RUN) checks/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    line=$$(grep -E "^level-timing $$level $$mode +$$corner (PASS|FAIL)" $$log | tail -n 1); \
	    if [ $$status -ne 0 ] || [[ "$$line" != *" PASS"* ]]; then failed=$$((failed + 1)); fi; \
	    echo "$${line:-level-timing $$level $$mode $$corner FAIL: no verdict, see $$log}" >> $(FLAT_DIR)/level_summary.txt; \
	done; \
	cat $(FLAT_DIR)/level_summary.txt; \
	echo "level-timing: $$failed of $(words $(LEVEL_RUNS)) runs failed"; test $$failed -eq 0

# The clock sections of every func run, levels alone first, in one file.
.PHONY: clock-figures
clock-figures:
	@status=0; \
	$(MAKE) --no-print-directory level-timing || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	for level in $(LEVELS) flat; do \
	    for corner in SS FF; do \
	        name=$${level}_func_$$corner; [ $$level = flat ] && name=func_$$corner; \
	        if [ -s $(FLAT_DIR)/$$name.clocks ]; then \
	            printf '\n%s\n%s, func %s\n' "$$(printf '%076d' 0 | tr 0 '#')" $$level $$corner; \
	            cat $(FLAT_DIR)/$$name.clocks; \
	        else \
	            echo "FAIL  no clock figures in $(FLAT_DIR)/$$name.clocks"; status=1; \
	        fi; \
	    done; \
	done > $(FLAT_DIR)/clock_figures.txt; \
	grep "^FAIL" $(FLAT_DIR)/clock_figures.txt; \
	echo "clock-figures: $(FLAT_DIR)/clock_figures.txt"; exit $$status

.PHONY: flat-timing-tests
flat-timing-tests:
	PNR="$(PNR)" THREADS=$(FLAT_THREADS) tests/flat_timing/run_tests.sh
