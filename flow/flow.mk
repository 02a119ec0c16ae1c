# ============================================================================
# flow.mk
# Layout stages of the three levels
# ============================================================================
# Needs the commands and pnr_stage of the tools include. Each stage reads
# the database of the stage before, so a run restarts from any stage.

PARTITIONS := lsh_tile lsh_merge
CORNERS    := SS TT FF
IMAGE_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
KLAYOUT    ?= klayout

FLOW_COMMON := flow/setup.tcl constraints/%.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/%.tcl \
                            flow/scan_swap.tcl $(FLOW_COMMON)
	$(call pnr_stage,$*,flow/floorplan.tcl,floorplan.log)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
                        flow/report.tcl $(FLOW_COMMON)
	$(call pnr_stage,$*,flow/place.tcl,place.log)

LATE_COMMON := flow/scenes.tcl flow/port_buffers.tcl flow/report.tcl $(FLOW_COMMON)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl $(LATE_COMMON)
	$(call pnr_stage,$*,flow/cts.tcl,cts.log)

$(BUILD)/%/5_route.odb: $(BUILD)/%/4_cts.odb flow/route.tcl $(LATE_COMMON)
	$(call pnr_stage,$*,flow/route.tcl,route.log)

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_route.odb flow/final.tcl $(LATE_COMMON)
	$(call pnr_stage,$*,flow/final.tcl,final.log)

# The netlist and DEF of a stage come with its database, and are kept.
.PRECIOUS: $(foreach stage,2_floorplan 3_place 4_cts 5_route 6_final, \
                $(BUILD)/%/$(stage).odb $(BUILD)/%/$(stage).def $(BUILD)/%/$(stage).v) \
            $(BUILD)/%/5_route.spef $(BUILD)/%/6_final.spef
$(BUILD)/%/2_floorplan.v $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.odb
	@test -f $@
$(BUILD)/%/3_place.v $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@
$(BUILD)/%/4_cts.v $(BUILD)/%/4_cts.def: $(BUILD)/%/4_cts.odb
	@test -f $@
$(BUILD)/%/5_route.v $(BUILD)/%/5_route.def $(BUILD)/%/5_route.spef: $(BUILD)/%/5_route.odb
	@test -f $@
$(BUILD)/%/6_final.v $(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

# The top's floorplan needs the routed partitions' views.
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef \
                       $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))
$(BUILD)/lsh_builder/2_floorplan.odb: $(PARTITION_VIEWS) flow/pdn_top.tcl
$(BUILD)/lsh_tile/2_floorplan.odb $(BUILD)/lsh_merge/2_floorplan.odb: flow/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session per corner; the LEF comes with the slow corner.
$(BUILD)/%.lef: $(BUILD)/%_SS.lib
	@test -f $@

define corner_view
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/6_final.odb flow/abstract.tcl
	$$(call pnr_stage,$(1),flow/abstract.tcl,abstract_$(2).log,CORNER=$(2))
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(eval $(call corner_view,$(p),$(c)))))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Streamed from the final DEF with the platform's layer map. Cells stay
# instances of the library's layouts, and the top takes in the partitions'
# own GDS.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
KIT_GDS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_gds,DESIGN,DEF,GDS,BLOCK_LEFS,BLOCK_GDS)
stream_gds = $(KLAYOUT) -zz -r flow/stream_gds.py -rd design=$(1) -rd def_file=$(2) -rd out=$(3) \
    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lefs="$(abspath $(KIT_LEFS) $(4))" -rd cells="$(KIT_GDS)" \
    -rd blocks="$(5)" > $(dir $(3))gds.log 2>&1

gds_blocks_lsh_builder := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)
gds_lefs_lsh_builder   := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
$(BUILD)/lsh_builder/6_final.gds: $(gds_blocks_lsh_builder)

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def flow/stream_gds.py
	$(call stream_gds,$*,$<,$@,$(gds_lefs_$*),$(gds_blocks_$*))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/image.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=3_place $(IMAGE_RUN) flow/image.tcl \
	    > $(BUILD)/$*/image.log 2>&1

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/image.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=6_final $(IMAGE_RUN) flow/image.tcl \
	    > $(BUILD)/$*/image_final.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place cts route final gds views images final-images
floorplan:    $(foreach l,$(LEVELS),$(BUILD)/$(l)/2_floorplan.odb)
place:        $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
cts:          $(foreach l,$(LEVELS),$(BUILD)/$(l)/4_cts.odb)
route:        $(foreach l,$(LEVELS),$(BUILD)/$(l)/5_route.odb)
final:        $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.odb)
gds:          $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds)
views:        $(PARTITION_VIEWS)
images:       $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.png)
final-images: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.png)

LEVEL_TARGETS := floorplan place cts route final gds image final-image
.PHONY: $(foreach t,$(LEVEL_TARGETS),$(foreach l,$(LEVELS),$(t)-$(l)))
$(foreach l,$(LEVELS),floorplan-$(l)):   floorplan-%:   $(BUILD)/%/2_floorplan.odb
$(foreach l,$(LEVELS),place-$(l)):       place-%:       $(BUILD)/%/3_place.odb
$(foreach l,$(LEVELS),cts-$(l)):         cts-%:         $(BUILD)/%/4_cts.odb
$(foreach l,$(LEVELS),route-$(l)):       route-%:       $(BUILD)/%/5_route.odb
$(foreach l,$(LEVELS),final-$(l)):       final-%:       $(BUILD)/%/6_final.odb
$(foreach l,$(LEVELS),gds-$(l)):         gds-%:         $(BUILD)/%/6_final.gds
$(foreach l,$(LEVELS),image-$(l)):       image-%:       $(BUILD)/%/3_place.png
$(foreach l,$(LEVELS),final-image-$(l)): final-image-%: $(BUILD)/%/6_final.png
