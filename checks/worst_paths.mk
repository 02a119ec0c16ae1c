# ============================================================================
# worst_paths.mk
# Worst setup and hold paths of each level and flat
# ============================================================================

WORST_DIR     ?= $(BUILD)/worst_paths
WORST_LEVELS  := $(LEVELS) flat
WORST_THREADS ?= 4
TILE_DIR      ?= $(BUILD)/lsh_tile
MERGE_DIR     ?= $(BUILD)/lsh_merge
TOP_DIR       ?= $(BUILD)/lsh_builder

WORST_FILES   := $(WORST_DIR)/summary.txt $(foreach l,$(WORST_LEVELS),$(WORST_DIR)/$(l).rpt \
                     $(foreach c,SS FF,$(addprefix $(WORST_DIR)/$(l)_$(c).,rpt tsv paths annotation log)))

# Setup at SS and hold at FF, one session each. The partitions run first:
# the flat run reads their lists. The last run's files are removed first,
# so that no list of an earlier build can stand in for a failed run.
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_DIR)
	@rm -f $(WORST_FILES)
	@failed=0; \
	for level in $(WORST_LEVELS); do \
	    for corner in SS FF; do \
	        run=$(WORST_DIR)/$${level}_$$corner; \
	        LEVEL=$$level MODE=func CORNER=$$corner BUILD_DIR=$(BUILD) TILE_DIR=$(TILE_DIR) \
	            MERGE_DIR=$(MERGE_DIR) TOP_DIR=$(TOP_DIR) THREADS=$(WORST_THREADS) REPORT=$$run.rpt \
	            $(PNR_RUN) checks/worst_paths.tcl > $$run.log 2>&1; status=$$?; \
	        line=$$(grep -E "^worst-paths $$level func +$$corner (PASS|FAIL)" $$run.log | tail -n 1); \
	        if [ $$status -ne 0 ] || [[ "$$line" != *" PASS"* ]]; then failed=$$((failed + 1)); fi; \
	        echo "$${line:-worst-paths $$level func $$corner FAIL: no verdict, see $$run.log}" >> $(WORST_DIR)/summary.txt; \
	        grep -E "^FAIL  " $$run.log >> $(WORST_DIR)/summary.txt; \
	    done; \
	    cat $(WORST_DIR)/$${level}_SS.rpt $(WORST_DIR)/$${level}_FF.rpt > $(WORST_DIR)/$$level.rpt 2> /dev/null; \
	done; \
	cat $(WORST_DIR)/summary.txt; \
	echo "worst-paths: $$failed of $$(( $(words $(WORST_LEVELS)) * 2 )) runs failed"; test $$failed -eq 0
