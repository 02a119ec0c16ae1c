# ============================================================================
# g1200.mk
# The 1.2 GHz grade of the four-lane derivative: tile, merge and top
# ============================================================================
# Needs the source copy of eco/source.mk. The grade's constraints are the
# copy's, so every synthesis and layout stage of the grade runs in a folder
# of its own whose constraints/ is the copy's and whose flow/ and tools/ are
# the project's. The tile and the merge are laid out anew by the flow's own
# stages in their frozen frames; the tile takes its pins from the frozen
# tile's final DEF, as the four-lane tile does.

ifeq ($(abspath $(G1200_DIR)),$(abspath $(BUILD)))
$(error G1200_DIR must not be the frozen build folder $(BUILD))
endif

G1200_RUN   := $(abspath $(G1200_DIR))/run
G1200_ABS   := $(abspath $(G1200_DIR))
G1200_TILE  := $(G1200_DIR)/lsh_tile
G1200_MERGE := $(G1200_DIR)/lsh_merge
G1200_TOP   := $(G1200_DIR)/lsh_builder
G1200_RTL   := $(patsubst rtl/%,$(abspath $(G1200_SRC))/rtl/%,$(RTL_FILES))

# The run folder: the copy's constraints beside the project's scripts.
$(G1200_RUN)/.stamp: $(G1200_SRC)/.stamp
	mkdir -p $(G1200_RUN)
	ln -sfn $(CURDIR)/flow $(G1200_RUN)/flow
	ln -sfn $(CURDIR)/tools $(G1200_RUN)/tools
	ln -sfn ../src/constraints $(G1200_RUN)/constraints
	touch $@

# $(call g1200_stage,LEVEL,SCRIPT,LOG[,VARIABLES]) runs a layout stage there.
define g1200_stage
	cd $(G1200_RUN) && DESIGN=$(1) BUILD_DIR=$(G1200_ABS)/$(1) THREADS=$(THREADS) $(4) \
	    $(PNR_RUN) $(2) > $(G1200_ABS)/$(1)/$(3) 2>&1
endef

G1200_TILE_VARS := FRAME_DEF=$(abspath $(BUILD))/lsh_tile/6_final.def SPARE_MIX=revised
G1200_COMMON    := flow/setup.tcl flow/scenes.tcl flow/port_buffers.tcl flow/report.tcl $(G1200_RUN)/.stamp

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# $(call g1200_partition,LEVEL,VARIABLES,FRAME[,FRAME_STEP]) gives the
# level's stages, views, GDS and pictures. FRAME_STEP, if given, runs after
# the floorplan: the merge takes its pins from the frozen merge there, since
# its own floorplan script places them anew.
define g1200_partition
$(G1200_DIR)/$(1)/1_synth.v: $(G1200_RUN)/.stamp tools/synth.tcl
	cd $(G1200_RUN) && $$(call synth_level,$(1),$(G1200_ABS)/$(1),$(G1200_RTL))

$(G1200_DIR)/$(1)/2_floorplan.odb: $(G1200_DIR)/$(1)/1_synth.v $(3) flow/floorplan.tcl flow/$(1).tcl \
                                   flow/scan_swap.tcl flow/pdn_partition.tcl flow/frame_pins.tcl $(G1200_COMMON)
	$$(call g1200_stage,$(1),flow/floorplan.tcl,floorplan.log,$(2))
	$(if $(4),$$(call g1200_stage,$(1),$(4),frame_pins.log,FRAME_DEF=$(abspath $(3))))

$(G1200_DIR)/$(1)/3_place.odb: $(G1200_DIR)/$(1)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                               flow/spares.tcl $(G1200_COMMON)
	$$(call g1200_stage,$(1),flow/place.tcl,place.log,$(2))

$(G1200_DIR)/$(1)/4_cts.odb: $(G1200_DIR)/$(1)/3_place.odb flow/cts.tcl $(G1200_COMMON)
	$$(call g1200_stage,$(1),flow/cts.tcl,cts.log,$(2))

$(G1200_DIR)/$(1)/5_route.odb: $(G1200_DIR)/$(1)/4_cts.odb flow/route.tcl $(G1200_COMMON)
	$$(call g1200_stage,$(1),flow/route.tcl,route.log,$(2))

$(G1200_DIR)/$(1)/6_final.odb: $(G1200_DIR)/$(1)/5_route.odb flow/final.tcl $(G1200_COMMON)
	$$(call g1200_stage,$(1),flow/final.tcl,final.log,$(2))

.PRECIOUS: $(foreach s,2_floorplan 3_place 4_cts 5_route 6_final, \
               $(G1200_DIR)/$(1)/$(s).odb $(G1200_DIR)/$(1)/$(s).def $(G1200_DIR)/$(1)/$(s).v) \
           $(G1200_DIR)/$(1)/5_route.spef $(G1200_DIR)/$(1)/6_final.spef
$(foreach s,2_floorplan 3_place 4_cts 5_route 6_final,$(G1200_DIR)/$(1)/$(s).def): %.def: %.odb
	@test -f $$@
$(foreach s,2_floorplan 3_place 4_cts 5_route 6_final,$(G1200_DIR)/$(1)/$(s).v): %.v: %.odb
	@test -f $$@
$(G1200_DIR)/$(1)/5_route.spef $(G1200_DIR)/$(1)/6_final.spef: %.spef: %.odb
	@test -f $$@

$(G1200_DIR)/$(1)/$(1)_%.lib: $(G1200_DIR)/$(1)/6_final.odb flow/abstract.tcl
	$$(call g1200_stage,$(1),flow/abstract.tcl,abstract_$$*.log,CORNER=$$*)

$(G1200_DIR)/$(1)/$(1).lef: $(G1200_DIR)/$(1)/$(1)_SS.lib
	@test -f $$@

$(G1200_DIR)/$(1)/6_final.gds: $(G1200_DIR)/$(1)/6_final.def flow/stream_gds.py
	$$(call stream_gds,$(1),$$<,$$@)

$(G1200_DIR)/$(1)/3_place.png: $(G1200_DIR)/$(1)/3_place.odb flow/image.tcl
	DESIGN=$(1) BUILD_DIR=$(G1200_DIR)/$(1) STAGE=3_place $$(IMAGE_RUN) flow/image.tcl > $(G1200_DIR)/$(1)/image.log 2>&1

$(G1200_DIR)/$(1)/6_final.png: $(G1200_DIR)/$(1)/6_final.odb flow/image.tcl
	DESIGN=$(1) BUILD_DIR=$(G1200_DIR)/$(1) STAGE=6_final $$(IMAGE_RUN) flow/image.tcl > $(G1200_DIR)/$(1)/image_final.log 2>&1
endef

$(eval $(call g1200_partition,lsh_tile,$(G1200_TILE_VARS),$(BUILD)/lsh_tile/6_final.def))
$(eval $(call g1200_partition,lsh_merge,,$(BUILD)/lsh_merge/6_final.def,flow/frame_pins.tcl))

G1200_VIEWS := $(foreach p,$(PARTITIONS),$(G1200_DIR)/$(p)/$(p).lef \
                   $(foreach c,$(CORNERS),$(G1200_DIR)/$(p)/$(p)_$(c).lib))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The frozen top's layout with the grade's views of both partitions and the
# grade's constraints. The stage stops on any setup or hold miss.
$(G1200_TOP)/6_final.odb: $(BUILD)/lsh_builder/6_final.odb $(BUILD)/lsh_builder/6_final.spef $(G1200_VIEWS) \
                          flow/eco_top.tcl $(G1200_COMMON)
	mkdir -p $(G1200_TOP)
	$(call g1200_stage,lsh_builder,flow/eco_top.tcl,eco.log,FROZEN_DIR=$(abspath $(BUILD))/lsh_builder BLOCK_DIR=$(G1200_ABS))

$(G1200_TOP)/6_final.def $(G1200_TOP)/6_final.v $(G1200_TOP)/6_final.spef: $(G1200_TOP)/6_final.odb
	@test -f $@

$(G1200_TOP)/6_final.gds: $(G1200_TOP)/6_final.def $(G1200_TILE)/6_final.gds $(G1200_MERGE)/6_final.gds flow/stream_gds.py
	$(call stream_gds,lsh_builder,$<,$@,$(G1200_TILE)/lsh_tile.lef $(G1200_MERGE)/lsh_merge.lef, \
	    $(G1200_TILE)/6_final.gds $(G1200_MERGE)/6_final.gds)

$(G1200_TOP)/6_final.png: $(G1200_TOP)/6_final.odb flow/image.tcl
	DESIGN=lsh_builder BUILD_DIR=$(G1200_TOP) STAGE=6_final $(IMAGE_RUN) flow/image.tcl > $(G1200_TOP)/image_final.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: g1200 g1200-tile g1200-merge g1200-top g1200-place
g1200-place: $(foreach p,$(PARTITIONS),$(G1200_DIR)/$(p)/3_place.odb $(G1200_DIR)/$(p)/3_place.png)
g1200-tile:  $(G1200_TILE)/6_final.gds $(filter $(G1200_TILE)/%,$(G1200_VIEWS)) \
             $(G1200_TILE)/3_place.png $(G1200_TILE)/6_final.png
g1200-merge: $(G1200_MERGE)/6_final.gds $(filter $(G1200_MERGE)/%,$(G1200_VIEWS)) $(G1200_MERGE)/6_final.png
g1200-top:   $(G1200_TOP)/6_final.gds $(G1200_TOP)/6_final.png
g1200:       g1200-tile g1200-merge g1200-top

# ----------------------------------------------------------------------------
# Early sign-off of the placed partitions
# ----------------------------------------------------------------------------
.PHONY: g1200-early
g1200-early: $(G1200_TILE)/3_place.def $(G1200_MERGE)/3_place.def
	@mkdir -p $(BUILD)/ci
	for level in $(PARTITIONS); do \
	    $(SIGNOFF) run signoff/$${level}_1200.toml --early $(G1200_DIR)/$$level/3_place.def \
	        --out $(BUILD)/ci/$${level}_1200.early || exit 1; \
	done

# ----------------------------------------------------------------------------
# Checks of the grade's database
# ----------------------------------------------------------------------------
# The top is the frozen top's layout with the grade's views.
.PHONY: g1200-top-layout-check g1200-frame-check g1200-floorplan-check g1200-power-breakdown
g1200-top-layout-check: $(G1200_TOP)/6_final.def $(BUILD)/lsh_builder/6_final.def
	flow/same_layout_check.sh $(BUILD)/lsh_builder/6_final.def $(G1200_TOP)/6_final.def

# Both partitions' LEFs must give the frozen outlines and pins exactly.
g1200-frame-check: $(foreach p,$(PARTITIONS),$(G1200_DIR)/$(p)/$(p).lef $(BUILD)/$(p)/$(p).lef)
	status=0; \
	for level in $(PARTITIONS); do \
	    flow/lef_frame_check.sh $(BUILD)/$$level/$$level.lef $(G1200_DIR)/$$level/$$level.lef \
	        $(G1200_DIR)/$$level/lef_frame.diff || status=1; \
	done; \
	exit $$status

# The tile keeps the four-lane tile's flop count, spare mix and chain bound.
g1200-scan-shift: export CHAIN_MAX = $(L4_CHAIN_MAX)

# The merge keeps its own chain bound.
g1200-floorplan-check: $(foreach p,$(PARTITIONS),$(G1200_DIR)/$(p)/3_place.odb)
	ROOT=$(G1200_DIR) SPARE_MIX=revised CHAIN_MAX=$(L4_CHAIN_MAX) OPENROAD="$(PNR)" LAYOUT=odb \
	    checks/run_checks.sh lsh_tile
	ROOT=$(G1200_DIR) OPENROAD="$(PNR)" LAYOUT=odb checks/run_checks.sh lsh_merge

# Power by level, group and unit from the grade's three sign-off runs
G1200_POWER_REPORTS := $(G1200_DIR)/power_reports

g1200-power-breakdown:
	mkdir -p $(G1200_POWER_REPORTS)
	ln -sfn $(abspath $(BUILD)/signoff/lsh_tile_1200) $(G1200_POWER_REPORTS)/lsh_tile
	ln -sfn $(abspath $(BUILD)/signoff/lsh_merge_1200) $(G1200_POWER_REPORTS)/lsh_merge
	ln -sfn $(abspath $(BUILD)/signoff/lsh_builder_1200) $(G1200_POWER_REPORTS)/lsh_builder
	$(PYTHON) checks/power_breakdown.py --reports $(G1200_POWER_REPORTS) --out $(G1200_DIR)/power_breakdown.csv \
	    --limits signoff/lsh_tile_1200.limits.toml

# SLVT share, leakage and utilization of each partition at each stage, each
# stage held to the placed level's utilization limit of the floorplan check
# and to the SLVT share of the specification.
G1200_STAGES := 3_place 4_cts 5_route 6_final
utilization_max_lsh_tile  := 63.0
utilization_max_lsh_merge := 60.0

define g1200_stage_figures
$(G1200_DIR)/$(1)/reports/stage_figures.rpt: $(foreach s,$(G1200_STAGES),$(G1200_DIR)/$(1)/$(s).odb) flow/stage_figures.tcl
	rm -f $$@
	for stage in $(G1200_STAGES); do \
	    cd $(G1200_RUN) && DESIGN=$(1) BUILD_DIR=$(G1200_ABS)/$(1) STAGE=$$$$stage THREADS=$(THREADS) \
	        UTILIZATION_MAX=$(utilization_max_$(1)) SLVT_MAX=25.0 \
	        $(PNR_RUN) flow/stage_figures.tcl > $(G1200_ABS)/$(1)/stage_figures_$$$$stage.log 2>&1 \
	        || { tail -3 $(G1200_ABS)/$(1)/stage_figures_$$$$stage.log; rm -f $$@; exit 1; }; \
	done
	cat $$@
endef
$(foreach p,$(PARTITIONS),$(eval $(call g1200_stage_figures,$(p))))

.PHONY: g1200-stage-figures
g1200-stage-figures: $(foreach p,$(PARTITIONS),$(G1200_DIR)/$(p)/reports/stage_figures.rpt)

# Spare inventory of the grade's tile
spare-inventory: $(G1200_TILE)/reports/spare_inventory.rpt

$(G1200_TILE)/reports/spare_inventory.rpt: $(G1200_TILE)/6_final.odb flow/spare_inventory.tcl flow/strip_zones.tcl \
                                           $(G1200_COMMON)
	$(call g1200_stage,lsh_tile,flow/spare_inventory.tcl,spare_inventory.log)
