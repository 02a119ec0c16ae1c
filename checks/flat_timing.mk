# ============================================================================
# flat_timing.mk
# Flat timing of the routed levels, every mode and corner
# ============================================================================

FLAT_DIR     := $(BUILD)/flat_timing
FLAT_RUNS    := func_SS func_FF shift_SS shift_FF
FLAT_THREADS ?= 4

# Reads the routed results as they stand and rebuilds nothing. A run passes
# only with exit status 0 and its own PASS line, so a crash fails.
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/summary.txt
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; log=$(FLAT_DIR)/$$run.log; \
	    MODE=$$mode CORNER=$$corner BUILD_DIR=$(BUILD) THREADS=$(FLAT_THREADS) REPORT=$(FLAT_DIR)/$$run.rpt \
	        $(PNR_RUN) checks/flat_timing.tcl > $$log 2>&1; status=$$?; \
	    line=$$(grep -E "^flat-timing $$mode +$$corner (PASS|FAIL)" $$log | tail -n 1); \
	    if [ $$status -ne 0 ] || [[ "$$line" != *" PASS"* ]]; then failed=$$((failed + 1)); fi; \
	    echo "$${line:-flat-timing $$mode $$corner FAIL: no verdict, see $$log}" >> $(FLAT_DIR)/summary.txt; \
	done; \
	cat $(FLAT_DIR)/summary.txt; \
	echo "flat-timing: $$failed of $(words $(FLAT_RUNS)) runs failed"; test $$failed -eq 0

.PHONY: flat-timing-tests
flat-timing-tests:
	PNR="$(PNR)" THREADS=$(FLAT_THREADS) tests/flat_timing/run_tests.sh
