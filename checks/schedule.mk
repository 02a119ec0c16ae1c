# ============================================================================
# schedule.mk
# Four-lane schedule around a 1-hit event
# ============================================================================

# This file is read before eco/source.mk, whose defaults are the same
L4_DIR       ?= $(BUILD)/l4
G1200_DIR    ?= $(BUILD)/g1200
SCHEDULE_DIR ?= $(BUILD)/schedule

# ----------------------------------------------------------------------------
# Bench in a four-lane copy
# ----------------------------------------------------------------------------
# $(call schedule_bench,NAME,DIR[,PLUSARGS]) gives NAME-schedule, the bench
# built from the copy in DIR/src and run with PLUSARGS.
define schedule_bench
$(abspath $(2))/unit/lsh_schedule/lsh_schedule_tb: $(2)/src/.stamp
	mkdir -p $$(@D)
	cd $(2)/src && $$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl \
	    --top-module lsh_schedule_tb -Mdir $$(@D) -o lsh_schedule_tb -j 4 \
	    tb/unit/lsh_schedule_tb.sv rtl/*.v sim/*.v > $$(@D)/build.log 2>&1 \
	    || { tail -20 $$(@D)/build.log; exit 1; }

.PHONY: $(1)-schedule
$(1)-schedule: $(abspath $(2))/unit/lsh_schedule/lsh_schedule_tb
	@cd $(2)/src && $$< +seed=1 $(3) > $$(<D)/run.log 2>&1; status=$$$$?; \
	grep -v "^- " $$(<D)/run.log; \
	if [ $$$$status -eq 0 ] && grep -qx "BENCH PASS" $$(<D)/run.log && ! grep -q "FAIL" $$(<D)/run.log; then \
	    echo "$(1)-schedule: PASS"; \
	else \
	    echo "$(1)-schedule: FAIL (see $$(<D)/run.log)"; false; \
	fi
endef

$(eval $(call schedule_bench,l4,$(L4_DIR)))
$(eval $(call schedule_bench,g1200,$(G1200_DIR),+period_ns=0.83333))

# ----------------------------------------------------------------------------
# The bench against a shifted schedule
# ----------------------------------------------------------------------------
schedule-tests: $(L4_DIR)/src/.stamp
	VERILATOR="$(VERILATOR)" L4_SRC=$(L4_DIR)/src SCHEDULE_DIR=$(SCHEDULE_DIR) tests/schedule/run_tests.sh
