# ============================================================================
# eco.mk
# Distance-code ECO on the routed tile and the top
# ============================================================================
# Needs the source copy of eco/source.mk and the frozen databases. The ECO
# levels live in $(ECO_DIR) under the frozen levels' file names. The merge
# is not changed, and the ECO top reads it through a link.

ifeq ($(abspath $(ECO_DIR)),$(abspath $(BUILD)))
$(error ECO_DIR must not be the frozen build folder $(BUILD))
endif

ECO_TILE      := $(ECO_DIR)/lsh_tile
ECO_TOP       := $(ECO_DIR)/lsh_builder
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# $(call eco_stage,LEVEL,SCRIPT,LOG[,VARIABLES]) runs a layout stage there.
define eco_stage
	DESIGN=$(1) BUILD_DIR=$(ECO_DIR)/$(1) THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) $(2) > $(ECO_DIR)/$(1)/$(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
$(ECO_TILE)/1_synth.v: $(ECO_SRC)/.stamp tools/synth.tcl constraints/lsh_tile.sdc
	$(call synth_level,lsh_tile,$(ECO_TILE),$(ECO_RTL_FILES))

$(ECO_TILE)/eco_cone.txt: $(ECO_TILE)/1_synth.v flow/eco_cone.tcl flow/setup.tcl
	$(call eco_stage,lsh_tile,flow/eco_cone.tcl,cone.log,NETLIST=$< CONE=$@)

$(ECO_TILE)/6_final.odb: $(ECO_TILE)/eco_cone.txt $(BUILD)/lsh_tile/6_final.odb $(BUILD)/lsh_tile/6_final.spef \
                         flow/eco_tile.tcl flow/scenes.tcl flow/report.tcl flow/setup.tcl constraints/lsh_tile.sdc
	$(call eco_stage,lsh_tile,flow/eco_tile.tcl,eco.log,FROZEN_DIR=$(BUILD)/lsh_tile CONE=$(ECO_TILE)/eco_cone.txt)

$(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.v $(ECO_TILE)/6_final.spef $(ECO_TILE)/eco_changes.txt: $(ECO_TILE)/6_final.odb
	@test -f $@

$(ECO_TILE)/lsh_tile_%.lib: $(ECO_TILE)/6_final.odb flow/abstract.tcl
	$(call eco_stage,lsh_tile,flow/abstract.tcl,abstract_$*.log,CORNER=$*)

$(ECO_TILE)/lsh_tile.lef: $(ECO_TILE)/lsh_tile_SS.lib
	@test -f $@

$(ECO_TILE)/6_final.gds: $(ECO_TILE)/6_final.def flow/stream_gds.py
	$(call stream_gds,lsh_tile,$<,$@)

$(ECO_TILE)/6_final.png: $(ECO_TILE)/6_final.odb flow/image.tcl
	DESIGN=lsh_tile BUILD_DIR=$(ECO_TILE) STAGE=6_final $(IMAGE_RUN) flow/image.tcl > $(ECO_TILE)/image_final.log 2>&1

ECO_TILE_VIEWS := $(ECO_TILE)/lsh_tile.lef $(foreach c,$(CORNERS),$(ECO_TILE)/lsh_tile_$(c).lib)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
$(ECO_DIR)/lsh_merge:
	mkdir -p $(ECO_DIR)
	ln -sfn ../lsh_merge $@

$(ECO_TOP)/6_final.odb: $(BUILD)/lsh_builder/6_final.odb $(BUILD)/lsh_builder/6_final.spef $(ECO_TILE_VIEWS) \
                        $(foreach c,$(CORNERS),$(BUILD)/lsh_merge/lsh_merge_$(c).lib) \
                        flow/eco_top.tcl flow/scenes.tcl flow/report.tcl flow/setup.tcl constraints/lsh_builder.sdc \
                        | $(ECO_DIR)/lsh_merge
	mkdir -p $(ECO_TOP)
	$(call eco_stage,lsh_builder,flow/eco_top.tcl,eco.log,FROZEN_DIR=$(BUILD)/lsh_builder BLOCK_DIR=$(ECO_DIR))

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef: $(ECO_TOP)/6_final.odb
	@test -f $@

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.def $(ECO_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds flow/stream_gds.py
	$(call stream_gds,lsh_builder,$<,$@,$(ECO_TILE)/lsh_tile.lef $(BUILD)/lsh_merge/lsh_merge.lef, \
	    $(ECO_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco eco-tile eco-top
eco-tile: $(ECO_TILE)/6_final.gds $(ECO_TILE_VIEWS) $(ECO_TILE)/6_final.png $(ECO_TILE)/eco_strip.png
eco-top:  $(ECO_TOP)/6_final.gds
eco:      eco-tile eco-top

# ----------------------------------------------------------------------------
# Checks of the ECO's own files
# ----------------------------------------------------------------------------
# The removed cells that the tile's [frozen] table excepts are written from
# the ECO stage's change list, and must match it.
ECO_EXCEPT := signoff/lsh_tile_eco.frozen.toml

.PHONY: eco-except eco-except-check eco-frame-check eco-top-layout-check
eco-except: $(ECO_TILE)/eco_changes.txt
	$(PYTHON) flow/eco_except.py $< $(ECO_EXCEPT)

eco-except-check: $(ECO_TILE)/eco_changes.txt
	$(PYTHON) flow/eco_except.py $< $(ECO_EXCEPT) --check

# The changed tile's LEF must give the frozen outline and pins exactly.
eco-frame-check: $(ECO_TILE)/lsh_tile.lef $(BUILD)/lsh_tile/lsh_tile.lef
	flow/lef_frame_check.sh $(BUILD)/lsh_tile/lsh_tile.lef $(ECO_TILE)/lsh_tile.lef $(ECO_TILE)/lef_frame.diff

# The ECO top is the frozen top's layout with new views, byte for byte.
eco-top-layout-check: $(ECO_TOP)/6_final.def $(BUILD)/lsh_builder/6_final.def
	flow/same_layout_check.sh $(BUILD)/lsh_builder/6_final.def $(ECO_TOP)/6_final.def

# ----------------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------------
# Spare cells used and free, by cell type and by place, in the frozen tile
# and in the changed one (what a later metal-only fix can still take).
SPARE_INVENTORIES := $(BUILD)/lsh_tile/reports/spare_inventory.rpt $(ECO_TILE)/reports/spare_inventory.rpt

.PHONY: spare-inventory
spare-inventory: $(SPARE_INVENTORIES)

$(BUILD)/lsh_tile/reports/spare_inventory.rpt: $(BUILD)/lsh_tile/6_final.odb flow/spare_inventory.tcl flow/strip_zones.tcl flow/setup.tcl
	$(call pnr_stage,lsh_tile,flow/spare_inventory.tcl,spare_inventory.log)

$(ECO_TILE)/reports/spare_inventory.rpt: $(ECO_TILE)/6_final.odb flow/spare_inventory.tcl flow/strip_zones.tcl flow/setup.tcl
	$(call eco_stage,lsh_tile,flow/spare_inventory.tcl,spare_inventory.log)

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
IMAGE_GUI_RUN ?= QT_QPA_PLATFORM=offscreen openroad -no_init -gui

$(ECO_TILE)/eco_strip.png: $(ECO_TILE)/6_final.def flow/image_eco.tcl
	BUILD_DIR=$(ECO_TILE) $(IMAGE_GUI_RUN) flow/image_eco.tcl > $(ECO_TILE)/image_eco.log 2>&1
	@test -s $@
