# ============================================================================
# power.mk
# Top bump sources and the IR drop sum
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
