# ============================================================================
# flow.mk
# Layout stages of the three levels
# ============================================================================
# Needs the commands and pnr_stage of the tools include. Each stage reads
# the database of the stage before, so a run restarts from any stage.

PARTITIONS := lsh_tile lsh_merge
CORNERS    := SS TT FF
IMAGE_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit

FLOW_COMMON := flow/setup.tcl constraints/%.sdc

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v flow/floorplan.tcl flow/%.tcl \
                            flow/scan_swap.tcl $(FLOW_COMMON)
	$(call pnr_stage,$*,flow/floorplan.tcl,floorplan.log)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl \
                        flow/report.tcl $(FLOW_COMMON)
	$(call pnr_stage,$*,flow/place.tcl,place.log)

# The netlist and DEF of a stage come with its database.
$(BUILD)/%/2_floorplan.v $(BUILD)/%/2_floorplan.def: $(BUILD)/%/2_floorplan.odb
	@test -f $@
$(BUILD)/%/3_place.v $(BUILD)/%/3_place.def: $(BUILD)/%/3_place.odb
	@test -f $@

# The top's floorplan needs the placed partitions' views.
PARTITION_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef \
                       $(foreach c,$(CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))
$(BUILD)/lsh_builder/2_floorplan.odb: $(PARTITION_VIEWS) flow/pdn_top.tcl
# Both partitions take their common height from both synthesized areas.
$(BUILD)/lsh_tile/2_floorplan.odb $(BUILD)/lsh_merge/2_floorplan.odb: \
    $(BUILD)/lsh_tile/1_synth.v $(BUILD)/lsh_merge/1_synth.v flow/pdn_partition.tcl

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session per corner; the LEF comes with the slow corner.
$(BUILD)/%.lef: $(BUILD)/%_SS.lib
	@test -f $@

define corner_view
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/3_place.odb flow/abstract.tcl
	$$(call pnr_stage,$(1),flow/abstract.tcl,abstract_$(2).log,CORNER=$(2))
endef
$(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS),$(eval $(call corner_view,$(p),$(c)))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb flow/image.tcl
	DESIGN=$* BUILD_DIR=$(BUILD)/$* STAGE=3_place $(IMAGE_RUN) flow/image.tcl \
	    > $(BUILD)/$*/image.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan place views images
floorplan: $(foreach l,$(LEVELS),$(BUILD)/$(l)/2_floorplan.odb)
place:     $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.odb)
views:     $(PARTITION_VIEWS)
images:    $(foreach l,$(LEVELS),$(BUILD)/$(l)/3_place.png)

.PHONY: $(foreach l,$(LEVELS),floorplan-$(l) place-$(l) image-$(l))
$(foreach l,$(LEVELS),floorplan-$(l)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(foreach l,$(LEVELS),place-$(l)):     place-%:     $(BUILD)/%/3_place.odb
$(foreach l,$(LEVELS),image-$(l)):     image-%:     $(BUILD)/%/3_place.png
