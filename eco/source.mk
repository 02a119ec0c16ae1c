# ============================================================================
# eco/source.mk
# Patched source copies of the late change, the metal-only fix, the
# four-lane derivative and its 1.2 GHz grade
# ============================================================================
# The late change is the patch set eco/*.patch, applied to a copy in
# $(ECO_DIR)/src. The metal-only fix (the distance cut) is the second patch
# set eco/metal/*.patch, applied after the first to a copy in
# $(METAL_DIR)/src. The four-lane derivative is the third patch set
# eco/l4/*.patch, applied after both to a copy in $(L4_DIR)/src: the tile's
# lane count comes to 4 there, and every bench run gets +lanes=4. The
# 1.2 GHz grade is the fourth patch set eco/g1200/*.patch, applied after the
# other three to a copy in $(G1200_DIR)/src: the first clock's period in the
# design files and the constraints at 0.83333 ns. The frozen sources stay as
# they are.

ECO_DIR       ?= $(BUILD)/eco
METAL_DIR     ?= $(BUILD)/metal
L4_DIR        ?= $(BUILD)/l4
G1200_DIR     ?= $(BUILD)/g1200
ECO_SRC       := $(ECO_DIR)/src
METAL_SRC     := $(METAL_DIR)/src
L4_SRC        := $(L4_DIR)/src
G1200_SRC     := $(G1200_DIR)/src
ECO_TREES     := rtl tb sim model tests constraints designs
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
L4_PATCHES    := $(METAL_PATCHES) $(sort $(wildcard eco/l4/*.patch))
G1200_PATCHES := $(L4_PATCHES) $(sort $(wildcard eco/g1200/*.patch))
# Tracked files and new ones not ignored, as make bench sees the tree
ECO_INPUTS    := $(wildcard $(shell git ls-files --cached --others --exclude-standard $(ECO_TREES)))

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------
# $(call source_copy,NAME,DIR,PATCHES) makes DIR/src from the frozen sources
# and the patches, in the order given.
#
# A patch added or removed must remake the copy as a changed one does, so the
# list of patch names is kept in a file that changes only with the list.
# Patches go on in order and must apply exactly: a reject, fuzz, an already
# applied hunk or a patch without a file header stops the copy.
define source_copy
ifneq ($$(shell cat $(2)/patches.txt 2>/dev/null),$$(strip $(3)))
$$(shell mkdir -p $(2) && echo "$$(strip $(3))" > $(2)/patches.txt)
endif

$(2)/src/.stamp: $(3) $(2)/patches.txt $$(ECO_INPUTS) eco/source.mk flow/eco_designs.py
	rm -rf $(2)/src
	mkdir -p $(2)/src
	@echo "copy $$(words $$(ECO_INPUTS)) files of $$(ECO_TREES)"
	@cp --parents -t $(2)/src $$(ECO_INPUTS)
	@for patch in $(3); do \
	    echo "apply $$$$patch"; \
	    grep -q '^+++ b/' $$$$patch || { echo "$$$$patch: no file to patch"; exit 1; }; \
	    patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(2)/src -i $$(CURDIR)/$$$$patch || exit 1; \
	done
	cd $(2)/src && $$(PYTHON) model/make_cases.py
	$$(PYTHON) flow/eco_designs.py $(2)/src
	touch $$@

.PHONY: $(1)-src
$(1)-src: $(2)/src/.stamp
endef

$(eval $(call source_copy,eco,$(ECO_DIR),$(ECO_PATCHES)))
$(eval $(call source_copy,metal,$(METAL_DIR),$(METAL_PATCHES)))
$(eval $(call source_copy,l4,$(L4_DIR),$(L4_PATCHES)))
$(eval $(call source_copy,g1200,$(G1200_DIR),$(G1200_PATCHES)))

# ----------------------------------------------------------------------------
# Model, top-level testbench and unit testbenches of a copy
# ----------------------------------------------------------------------------
# $(call copy_benches,NAME,DIR[,PLUSARGS]) gives NAME-model-test, NAME-bench
# and NAME-unit, with PLUSARGS on every bench run. The benches are built and run inside the copy, because the
# testbench reads its cases from tests/cases relative to the working folder.
ECO_UNITS := lsh_tile lsh_merge lsh_ring lsh_read_latency

define copy_unit_bench
$(abspath $(2))/unit/$(3)/$(3)_tb: $(2)/src/.stamp
	mkdir -p $$(@D)
	cd $(2)/src && $$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl --top-module $(3)_tb -Mdir $$(@D) \
	    -o $(3)_tb tb/unit/$(3)_tb.sv rtl/*.v sim/*.v > $$(@D)/build.log 2>&1
endef

define copy_benches
.PHONY: $(1)-model-test $(1)-bench $(1)-unit
$(1)-model-test: $(2)/src/.stamp
	cd $(2)/src && $$(PYTHON) model/test_lsh_model.py

$(abspath $(2))/bench_rtl/lsh_builder_tb: $(2)/src/.stamp
	mkdir -p $$(@D)
	cd $(2)/src && $$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -Irtl \
	    --top-module lsh_builder_tb -Mdir $$(@D) -o lsh_builder_tb -j 4 \
	    tb/lsh_builder_tb.sv $$(BENCH_CHECKS) rtl/*.v sim/*.v > $$(@D)/build.log 2>&1

$(1)-bench: $(abspath $(2))/bench_rtl/lsh_builder_tb
	$$(call run_bench,$$<,$(abspath $(2))/bench_rtl,$(1)-bench,$(2)/src,$(3))

$(abspath $(2))/unit/window_%/lsh_window_tb: $(2)/src/.stamp
	mkdir -p $$(@D)
	cd $(2)/src && $$(VERILATOR) --binary --timing -Wno-fatal -Irtl -GLANES=$$* --top-module lsh_window_tb -Mdir $$(@D) \
	    -o lsh_window_tb tb/unit/lsh_window_tb.sv rtl/lsh_window*.v rtl/lsh_clock_gate.v sim/ICGx1_ASAP7_75t_R.v > $$(@D)/build.log 2>&1

$$(foreach u,$$(ECO_UNITS),$$(eval $$(call copy_unit_bench,$(1),$(2),$$(u))))

$(1)-unit: $(foreach l,3 4 6,$(abspath $(2))/unit/window_$(l)/lsh_window_tb) \
           $(foreach u,$(ECO_UNITS),$(abspath $(2))/unit/$(u)/$(u)_tb)
	$$(call run_units,$$^,$(1)-unit,$(2)/src)
endef

$(eval $(call copy_benches,eco,$(ECO_DIR)))
$(eval $(call copy_benches,metal,$(METAL_DIR)))
$(eval $(call copy_benches,l4,$(L4_DIR),+lanes=4))
$(eval $(call copy_benches,g1200,$(G1200_DIR),+lanes=4 +period_ns=0.83333))
