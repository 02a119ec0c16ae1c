# ============================================================================
# metal.mk
# Distance cut as a metal-only fix on the changed tile, and its top
# ============================================================================
# Needs the source copy of eco/source.mk and the changed tile of eco.mk.
# The fixed levels live in $(METAL_DIR) under the frozen levels' file
# names. The merge is not changed, and the fixed top reads it through a link.

ifeq ($(abspath $(METAL_DIR)),$(abspath $(ECO_DIR)))
$(error METAL_DIR must not be the ECO folder $(ECO_DIR))
endif

METAL_TILE      := $(METAL_DIR)/lsh_tile
METAL_TOP       := $(METAL_DIR)/lsh_builder
METAL_RTL_FILES := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

# $(call metal_stage,LEVEL,SCRIPT,LOG[,VARIABLES]) runs a layout stage there.
define metal_stage
	DESIGN=$(1) BUILD_DIR=$(METAL_DIR)/$(1) THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) $(2) > $(METAL_DIR)/$(1)/$(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The fixed RTL's own synthesis is what the sign-off's equivalence proves
# the fixed tile against.
$(METAL_TILE)/1_synth.v: $(METAL_SRC)/.stamp tools/synth.tcl constraints/lsh_tile.sdc
	$(call synth_level,lsh_tile,$(METAL_TILE),$(METAL_RTL_FILES))

$(METAL_TILE)/metal_edit.def: $(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.spef flow/metal_tile.tcl \
                              flow/metal_common.tcl flow/strip_zones.tcl flow/scenes.tcl flow/setup.tcl constraints/lsh_tile.sdc
	rm -rf $(METAL_TILE)/reports
	mkdir -p $(METAL_TILE)
	$(call metal_stage,lsh_tile,flow/metal_tile.tcl,edit.log,START_DIR=$(ECO_TILE))

$(METAL_TILE)/metal_route.def: $(METAL_TILE)/metal_edit.def flow/metal_route.tcl
	$(call metal_stage,lsh_tile,flow/metal_route.tcl,route.log)

$(METAL_TILE)/metal_spliced.def: $(METAL_TILE)/metal_route.def flow/metal_splice.py
	$(PYTHON) flow/metal_splice.py $(METAL_TILE)/metal_edit.def $< $(METAL_TILE)/reports/metal_nets.txt $@

$(METAL_TILE)/6_final.odb: $(METAL_TILE)/metal_spliced.def flow/metal_final.tcl flow/metal_common.tcl \
                           flow/report.tcl
	$(call metal_stage,lsh_tile,flow/metal_final.tcl,final.log)

$(METAL_TILE)/6_final.def $(METAL_TILE)/6_final.v $(METAL_TILE)/6_final.spef: $(METAL_TILE)/6_final.odb
	@test -f $@

$(METAL_TILE)/lsh_tile_%.lib: $(METAL_TILE)/6_final.odb flow/abstract.tcl
	$(call metal_stage,lsh_tile,flow/abstract.tcl,abstract_$*.log,CORNER=$*)

$(METAL_TILE)/lsh_tile.lef: $(METAL_TILE)/lsh_tile_SS.lib
	@test -f $@

$(METAL_TILE)/6_final.gds: $(METAL_TILE)/6_final.def flow/stream_gds.py
	$(call stream_gds,lsh_tile,$<,$@)

$(METAL_TILE)/6_final.png: $(METAL_TILE)/6_final.odb flow/image.tcl
	DESIGN=lsh_tile BUILD_DIR=$(METAL_TILE) STAGE=6_final $(IMAGE_RUN) flow/image.tcl > $(METAL_TILE)/image_final.log 2>&1

METAL_TILE_VIEWS := $(METAL_TILE)/lsh_tile.lef $(foreach c,$(CORNERS),$(METAL_TILE)/lsh_tile_$(c).lib)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
$(METAL_DIR)/lsh_merge:
	mkdir -p $(METAL_DIR)
	ln -sfn ../lsh_merge $@

$(METAL_TOP)/6_final.odb: $(BUILD)/lsh_builder/6_final.odb $(BUILD)/lsh_builder/6_final.spef $(METAL_TILE_VIEWS) \
                          $(foreach c,$(CORNERS),$(BUILD)/lsh_merge/lsh_merge_$(c).lib) \
                          flow/eco_top.tcl flow/scenes.tcl flow/report.tcl flow/setup.tcl constraints/lsh_builder.sdc \
                          | $(METAL_DIR)/lsh_merge
	mkdir -p $(METAL_TOP)
	$(call metal_stage,lsh_builder,flow/eco_top.tcl,eco.log,FROZEN_DIR=$(BUILD)/lsh_builder BLOCK_DIR=$(METAL_DIR))

$(METAL_TOP)/6_final.def $(METAL_TOP)/6_final.v $(METAL_TOP)/6_final.spef: $(METAL_TOP)/6_final.odb
	@test -f $@

$(METAL_TOP)/6_final.gds: $(METAL_TOP)/6_final.def $(METAL_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds flow/stream_gds.py
	$(call stream_gds,lsh_builder,$<,$@,$(METAL_TILE)/lsh_tile.lef $(BUILD)/lsh_merge/lsh_merge.lef, \
	    $(METAL_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: metal metal-tile metal-top
metal-tile: $(METAL_TILE)/6_final.gds $(METAL_TILE_VIEWS) $(METAL_TILE)/1_synth.v $(METAL_TILE)/6_final.png \
            $(METAL_TILE)/metal_strip.png
metal-top:  $(METAL_TOP)/6_final.gds
metal:      metal-tile metal-top

# ----------------------------------------------------------------------------
# Checks of the fix's own files
# ----------------------------------------------------------------------------
.PHONY: metal-frame-check metal-top-layout-check

# The fixed tile's LEF must give the frozen outline and pins exactly.
metal-frame-check: $(METAL_TILE)/lsh_tile.lef $(BUILD)/lsh_tile/lsh_tile.lef
	flow/lef_frame_check.sh $(BUILD)/lsh_tile/lsh_tile.lef $(METAL_TILE)/lsh_tile.lef $(METAL_TILE)/lef_frame.diff

# The fixed top is the frozen top's layout with new views, byte for byte.
metal-top-layout-check: $(METAL_TOP)/6_final.def $(BUILD)/lsh_builder/6_final.def
	flow/same_layout_check.sh $(BUILD)/lsh_builder/6_final.def $(METAL_TOP)/6_final.def

# ----------------------------------------------------------------------------
# Spare inventory and picture
# ----------------------------------------------------------------------------
spare-inventory: $(METAL_TILE)/reports/spare_inventory.rpt

$(METAL_TILE)/reports/spare_inventory.rpt: $(METAL_TILE)/6_final.odb flow/spare_inventory.tcl flow/strip_zones.tcl flow/setup.tcl
	$(call metal_stage,lsh_tile,flow/spare_inventory.tcl,spare_inventory.log)

$(METAL_TILE)/metal_strip.png: $(METAL_TILE)/6_final.def flow/image_eco.tcl
	BUILD_DIR=$(METAL_TILE) USED=$(METAL_TILE)/reports/metal_changes.txt OUT=metal_strip.png \
	    $(IMAGE_GUI_RUN) flow/image_eco.tcl > $(METAL_TILE)/image_metal.log 2>&1
	@test -s $@
