# ============================================================================
# eco/source.mk
# Patched source copy of the distance-code change
# ============================================================================

ECO_DIR     ?= $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TREES   := rtl tb sim model tests constraints designs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
# Tracked files and new ones not ignored, as make bench sees the tree
ECO_INPUTS  := $(wildcard $(shell git ls-files --cached --others --exclude-standard $(ECO_TREES)))

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------
# A patch added or removed must remake the copy as a changed one does, so the
# list of patch names is kept in a file that changes only with the list.
ECO_PATCH_LIST := $(ECO_DIR)/patches.txt
ifneq ($(shell cat $(ECO_PATCH_LIST) 2>/dev/null),$(strip $(ECO_PATCHES)))
$(shell mkdir -p $(ECO_DIR) && echo "$(strip $(ECO_PATCHES))" > $(ECO_PATCH_LIST))
endif

# Patches go on in name order and must apply exactly: a reject, fuzz, an
# already applied hunk or a patch without a file header stops the copy.
$(ECO_SRC)/.stamp: $(ECO_PATCHES) $(ECO_PATCH_LIST) $(ECO_INPUTS) eco/source.mk flow/eco_designs.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "copy $(words $(ECO_INPUTS)) files of $(ECO_TREES)"
	@cp --parents -t $(ECO_SRC) $(ECO_INPUTS)
	@for patch in $(ECO_PATCHES); do \
	    echo "apply $$patch"; \
	    grep -q '^+++ b/' $$patch || { echo "$$patch: no file to patch"; exit 1; }; \
	    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py
	$(PYTHON) flow/eco_designs.py $(ECO_SRC)
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/.stamp

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
.PHONY: eco-model-test
eco-model-test: $(ECO_SRC)/.stamp
	cd $(ECO_SRC) && $(PYTHON) model/test_lsh_model.py

# ----------------------------------------------------------------------------
# Top-level testbench
# ----------------------------------------------------------------------------
# Built and run inside the copy, because the testbench reads its cases from
# tests/cases relative to the working directory.
ECO_BENCH_DIR := $(abspath $(ECO_DIR))/bench_rtl

$(ECO_BENCH_DIR)/lsh_builder_tb: $(ECO_SRC)/.stamp
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -Irtl \
	    --top-module lsh_builder_tb -Mdir $(@D) -o lsh_builder_tb -j 4 \
	    tb/lsh_builder_tb.sv tb/lsh_merge_queue_check.sv rtl/*.v sim/*.v > $(@D)/build.log 2>&1

.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/lsh_builder_tb
	$(call run_bench,$<,$(ECO_BENCH_DIR),eco-bench,$(ECO_SRC))

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
ECO_UNIT_DIR := $(abspath $(ECO_DIR))/unit

$(ECO_UNIT_DIR)/window_%/lsh_window_tb: $(ECO_SRC)/.stamp
	mkdir -p $(@D)
	cd $(ECO_SRC) && $(VERILATOR) --binary --timing -Wno-fatal -Irtl -GLANES=$* --top-module lsh_window_tb -Mdir $(@D) \
	    -o lsh_window_tb tb/unit/lsh_window_tb.sv rtl/lsh_window*.v rtl/lsh_clock_gate.v sim/ICGx1_ASAP7_75t_R.v > $(@D)/build.log 2>&1

define eco_unit_bench
$$(ECO_UNIT_DIR)/$(1)/$(1)_tb: $$(ECO_SRC)/.stamp
	mkdir -p $$(@D)
	cd $$(ECO_SRC) && $$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module $(1)_tb -Mdir $$(@D) \
	    -o $(1)_tb tb/unit/$(1)_tb.sv rtl/*.v sim/*.v > $$(@D)/build.log 2>&1
endef
ECO_UNITS := lsh_tile lsh_merge lsh_ring lsh_read_latency
$(foreach u,$(ECO_UNITS),$(eval $(call eco_unit_bench,$(u))))

ECO_UNIT_BINARIES := $(foreach l,3 4 6,$(ECO_UNIT_DIR)/window_$(l)/lsh_window_tb) \
                     $(foreach u,$(ECO_UNITS),$(ECO_UNIT_DIR)/$(u)/$(u)_tb)

.PHONY: eco-unit
eco-unit: $(ECO_UNIT_BINARIES)
	$(call run_units,$(ECO_UNIT_BINARIES),eco-unit,$(ECO_SRC))
