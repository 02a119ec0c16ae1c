# ============================================================================
# schedule.mk
# Four-lane schedule around a 1-hit event
# ============================================================================

# This file is read before eco/source.mk, whose default is the same
L4_DIR       ?= $(BUILD)/l4
SCHEDULE_DIR ?= $(BUILD)/schedule

L4_SCHEDULE_TB := $(abspath $(L4_DIR))/unit/lsh_schedule/lsh_schedule_tb

# ----------------------------------------------------------------------------
# Bench in the four-lane copy
# ----------------------------------------------------------------------------
$(L4_SCHEDULE_TB): $(L4_DIR)/src/.stamp
	mkdir -p $(@D)
	cd $(L4_DIR)/src && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl \
	    --top-module lsh_schedule_tb -Mdir $(@D) -o lsh_schedule_tb -j 4 \
	    tb/unit/lsh_schedule_tb.sv rtl/*.v sim/*.v > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }

.PHONY: l4-schedule schedule-tests
l4-schedule: $(L4_SCHEDULE_TB)
	@cd $(L4_DIR)/src && $< +seed=1 > $(<D)/run.log 2>&1; status=$$?; \
	grep -v "^- " $(<D)/run.log; \
	if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(<D)/run.log && ! grep -q "FAIL" $(<D)/run.log; then \
	    echo "l4-schedule: PASS"; \
	else \
	    echo "l4-schedule: FAIL (see $(<D)/run.log)"; false; \
	fi

# ----------------------------------------------------------------------------
# The bench against a shifted schedule
# ----------------------------------------------------------------------------
schedule-tests: $(L4_DIR)/src/.stamp
	VERILATOR="$(VERILATOR)" L4_SRC=$(L4_DIR)/src SCHEDULE_DIR=$(SCHEDULE_DIR) tests/schedule/run_tests.sh
