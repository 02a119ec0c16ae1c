# ============================================================================
# power.mk
# Top bump sources, IR drop sum and power breakdown
# ============================================================================

# ----------------------------------------------------------------------------
# Bump sources
# ----------------------------------------------------------------------------
signoff/lsh_builder.power.toml: $(BUILD)/lsh_builder/6_final.odb checks/bump_sources.tcl
	ODB=$< OUT=$@ $(PNR_RUN) checks/bump_sources.tcl > $(BUILD)/lsh_builder/bump_sources.log 2>&1 \
	    || { tail -5 $(BUILD)/lsh_builder/bump_sources.log; exit 1; }

.PHONY: bump-sources
bump-sources: signoff/lsh_builder.power.toml

# ----------------------------------------------------------------------------
# IR drop across levels
# ----------------------------------------------------------------------------
# IR_REPORTS names the folder of the levels' sign-off folders.
IR_REPORTS ?= $(BUILD)/signoff

.PHONY: ir-sum ir-sum-test
ir-sum:
	$(PYTHON) checks/ir_sum.py --reports $(IR_REPORTS) $(IR_LEVELS)

ir-sum-test:
	tests/ir_sum/run_tests.sh

# ----------------------------------------------------------------------------
# Power by level, group and unit
# ----------------------------------------------------------------------------
# POWER_REPORTS names the folder of the levels' sign-off folders.
POWER_REPORTS   ?= $(BUILD)/signoff
POWER_BREAKDOWN ?= $(BUILD)/power_breakdown.csv

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	$(PYTHON) checks/power_breakdown.py --reports $(POWER_REPORTS) --out $(POWER_BREAKDOWN)

power-breakdown-test:
	tests/power_breakdown/run_tests.sh
