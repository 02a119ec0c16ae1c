# ============================================================================
# l4.mk
# Four-lane derivative tile in the frozen frame, and its top
# ============================================================================
# Needs the source copy of eco/source.mk. The derivative tile is laid out
# anew by the flow's own stages, in the frozen tile's outline with its pins
# taken from the frozen layout. The merge is not changed, and the top reads
# it through a link.

ifeq ($(abspath $(L4_DIR)),$(abspath $(BUILD)))
$(error L4_DIR must not be the frozen build folder $(BUILD))
endif

L4_TILE      := $(L4_DIR)/lsh_tile
L4_TOP       := $(L4_DIR)/lsh_builder
L4_RTL_FILES := $(patsubst rtl/%,$(L4_SRC)/rtl/%,$(RTL_FILES))
L4_FRAME     := $(BUILD)/lsh_tile/6_final.def

# $(call l4_stage,LEVEL,SCRIPT,LOG[,VARIABLES]) runs a layout stage there.
define l4_stage
	DESIGN=$(1) BUILD_DIR=$(L4_DIR)/$(1) THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) $(2) > $(L4_DIR)/$(1)/$(3) 2>&1
endef

L4_TILE_VARS := FRAME_DEF=$(L4_FRAME) SPARE_MIX=revised

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
$(L4_TILE)/1_synth.v: $(L4_SRC)/.stamp tools/synth.tcl constraints/lsh_tile.sdc
	$(call synth_level,lsh_tile,$(L4_TILE),$(L4_RTL_FILES))

$(L4_TILE)/2_floorplan.odb: $(L4_TILE)/1_synth.v $(L4_FRAME) flow/floorplan.tcl flow/lsh_tile.tcl \
                            flow/scan_swap.tcl flow/pdn_partition.tcl flow/setup.tcl constraints/lsh_tile.sdc
	$(call l4_stage,lsh_tile,flow/floorplan.tcl,floorplan.log,$(L4_TILE_VARS))

$(L4_TILE)/3_place.odb: $(L4_TILE)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                        flow/report.tcl flow/setup.tcl constraints/lsh_tile.sdc
	$(call l4_stage,lsh_tile,flow/place.tcl,place.log,$(L4_TILE_VARS))

$(L4_TILE)/4_cts.odb: $(L4_TILE)/3_place.odb flow/cts.tcl $(subst %,lsh_tile,$(LATE_COMMON))
	$(call l4_stage,lsh_tile,flow/cts.tcl,cts.log,$(L4_TILE_VARS))

$(L4_TILE)/5_route.odb: $(L4_TILE)/4_cts.odb flow/route.tcl $(subst %,lsh_tile,$(LATE_COMMON))
	$(call l4_stage,lsh_tile,flow/route.tcl,route.log,$(L4_TILE_VARS))

$(L4_TILE)/6_final.odb: $(L4_TILE)/5_route.odb flow/final.tcl $(subst %,lsh_tile,$(LATE_COMMON))
	$(call l4_stage,lsh_tile,flow/final.tcl,final.log,$(L4_TILE_VARS))

L4_STAGES := 2_floorplan 3_place 4_cts 5_route 6_final
.PRECIOUS: $(foreach s,$(L4_STAGES),$(L4_TILE)/$(s).odb $(L4_TILE)/$(s).def $(L4_TILE)/$(s).v) \
           $(L4_TILE)/5_route.spef $(L4_TILE)/6_final.spef
$(foreach s,$(L4_STAGES),$(L4_TILE)/$(s).def): $(L4_TILE)/%.def: $(L4_TILE)/%.odb
	@test -f $@
$(foreach s,$(L4_STAGES),$(L4_TILE)/$(s).v): $(L4_TILE)/%.v: $(L4_TILE)/%.odb
	@test -f $@
$(L4_TILE)/5_route.spef $(L4_TILE)/6_final.spef: $(L4_TILE)/%.spef: $(L4_TILE)/%.odb
	@test -f $@

$(L4_TILE)/lsh_tile_%.lib: $(L4_TILE)/6_final.odb flow/abstract.tcl
	$(call l4_stage,lsh_tile,flow/abstract.tcl,abstract_$*.log,CORNER=$*)

$(L4_TILE)/lsh_tile.lef: $(L4_TILE)/lsh_tile_SS.lib
	@test -f $@

$(L4_TILE)/6_final.gds: $(L4_TILE)/6_final.def flow/stream_gds.py
	$(call stream_gds,lsh_tile,$<,$@)

$(L4_TILE)/3_place.png: $(L4_TILE)/3_place.odb flow/image.tcl
	DESIGN=lsh_tile BUILD_DIR=$(L4_TILE) STAGE=3_place $(IMAGE_RUN) flow/image.tcl > $(L4_TILE)/image.log 2>&1

$(L4_TILE)/6_final.png: $(L4_TILE)/6_final.odb flow/image.tcl
	DESIGN=lsh_tile BUILD_DIR=$(L4_TILE) STAGE=6_final $(IMAGE_RUN) flow/image.tcl > $(L4_TILE)/image_final.log 2>&1

L4_TILE_VIEWS := $(L4_TILE)/lsh_tile.lef $(foreach c,$(CORNERS),$(L4_TILE)/lsh_tile_$(c).lib)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The frozen top takes the derivative's views as it stands, as for the late
# change and the metal fix.
$(L4_DIR)/lsh_merge:
	mkdir -p $(L4_DIR)
	ln -sfn ../lsh_merge $@

$(L4_TOP)/6_final.odb: $(BUILD)/lsh_builder/6_final.odb $(BUILD)/lsh_builder/6_final.spef $(L4_TILE_VIEWS) \
                       $(foreach c,$(CORNERS),$(BUILD)/lsh_merge/lsh_merge_$(c).lib) \
                       flow/eco_top.tcl flow/scenes.tcl flow/report.tcl flow/setup.tcl constraints/lsh_builder.sdc \
                       | $(L4_DIR)/lsh_merge
	mkdir -p $(L4_TOP)
	$(call l4_stage,lsh_builder,flow/eco_top.tcl,eco.log,FROZEN_DIR=$(BUILD)/lsh_builder BLOCK_DIR=$(L4_DIR))

$(L4_TOP)/6_final.def $(L4_TOP)/6_final.v $(L4_TOP)/6_final.spef: $(L4_TOP)/6_final.odb
	@test -f $@

$(L4_TOP)/6_final.gds: $(L4_TOP)/6_final.def $(L4_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds flow/stream_gds.py
	$(call stream_gds,lsh_builder,$<,$@,$(L4_TILE)/lsh_tile.lef $(BUILD)/lsh_merge/lsh_merge.lef, \
	    $(L4_TILE)/6_final.gds $(BUILD)/lsh_merge/6_final.gds)

$(L4_TOP)/6_final.png: $(L4_TOP)/6_final.odb flow/image.tcl
	DESIGN=lsh_builder BUILD_DIR=$(L4_TOP) STAGE=6_final $(IMAGE_RUN) flow/image.tcl > $(L4_TOP)/image_final.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: l4 l4-tile l4-top l4-place l4-frame-check
l4-place: $(L4_TILE)/3_place.odb $(L4_TILE)/3_place.png
l4-tile:  $(L4_TILE)/6_final.gds $(L4_TILE_VIEWS) $(L4_TILE)/3_place.png $(L4_TILE)/6_final.png
l4-top:   $(L4_TOP)/6_final.gds $(L4_TOP)/6_final.png
l4:       l4-tile l4-top

# The top with the derivative is the frozen top's layout with new views.
.PHONY: l4-top-layout-check
l4-top-layout-check: $(L4_TOP)/6_final.def $(BUILD)/lsh_builder/6_final.def
	flow/same_layout_check.sh $(BUILD)/lsh_builder/6_final.def $(L4_TOP)/6_final.def

# The derivative's LEF must give the frozen outline and pins exactly.
l4-frame-check: $(L4_TILE)/lsh_tile.lef $(BUILD)/lsh_tile/lsh_tile.lef
	flow/lef_frame_check.sh $(BUILD)/lsh_tile/lsh_tile.lef $(L4_TILE)/lsh_tile.lef $(L4_TILE)/lef_frame.diff

# Floorplan, scan and SLVT checks of the placed derivative tile, with its
# revised spare mix. Its 6,130 flops on four frozen scan ports give chains
# of at least 1,533, which the scan checks take as their bound.
L4_CHAIN_MAX := 1533
l4-scan-shift: export CHAIN_MAX = $(L4_CHAIN_MAX)

.PHONY: l4-floorplan-check
l4-floorplan-check: $(L4_TILE)/3_place.odb
	ROOT=$(L4_DIR) SPARE_MIX=revised CHAIN_MAX=$(L4_CHAIN_MAX) OPENROAD="$(PNR)" LAYOUT=odb checks/run_checks.sh lsh_tile

# ----------------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------------
spare-inventory: $(L4_TILE)/reports/spare_inventory.rpt

$(L4_TILE)/reports/spare_inventory.rpt: $(L4_TILE)/6_final.odb flow/spare_inventory.tcl flow/strip_zones.tcl flow/setup.tcl
	$(call l4_stage,lsh_tile,flow/spare_inventory.tcl,spare_inventory.log)

# ----------------------------------------------------------------------------
# Power by level, group and unit
# ----------------------------------------------------------------------------
# From the sign-off runs of the derivative's tile, merge and top, through a
# folder of links under the level names.
L4_POWER_REPORTS := $(L4_DIR)/power_reports

.PHONY: l4-power-breakdown
l4-power-breakdown:
	mkdir -p $(L4_POWER_REPORTS)
	ln -sfn $(abspath $(BUILD)/signoff/lsh_tile_l4) $(L4_POWER_REPORTS)/lsh_tile
	ln -sfn $(abspath $(BUILD)/signoff/lsh_merge_l4) $(L4_POWER_REPORTS)/lsh_merge
	ln -sfn $(abspath $(BUILD)/signoff/lsh_builder_l4) $(L4_POWER_REPORTS)/lsh_builder
	$(PYTHON) checks/power_breakdown.py --reports $(L4_POWER_REPORTS) --out $(L4_DIR)/power_breakdown.csv
