# ============================================================================
# read_latency.mk
# Result read latency of the top-level RTL
# ============================================================================

LATENCY_DIR   ?= $(BUILD)/read_latency
LATENCY_BENCH ?= tb/unit/lsh_read_latency_tb.sv
LATENCY_SRC   := $(LATENCY_BENCH) $(RTL_FILES) $(wildcard sim/*.v)

.PHONY: read-latency read-latency-tests
read-latency:
	@mkdir -p $(LATENCY_DIR)
	@$(sim_top) lsh_read_latency_tb $(LATENCY_SRC) +seed=1 > $(LATENCY_DIR)/run.log 2>&1; status=$$?; \
	grep -E "^(tile|ERROR)" $(LATENCY_DIR)/run.log; \
	if [ $$status -eq 0 ] && grep -q "^PASS read latency" $(LATENCY_DIR)/run.log \
	   && ! grep -q "FAIL" $(LATENCY_DIR)/run.log; then \
	    echo "read-latency: PASS"; \
	else \
	    echo "read-latency: FAIL (see $(LATENCY_DIR)/run.log)"; false; \
	fi

read-latency-tests:
	SIM_TOP="$(sim_top)" tests/read_latency/run_tests.sh
