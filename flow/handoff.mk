# ============================================================================
# handoff.mk
# Hand-off views of the frozen, ECO, fixed, four-lane and 1.2 GHz databases
# ============================================================================
# Needs the flow's rules and the layout command of the tool include. Each
# database gets HANDOFF_DIR/DATABASE/LEVEL/{gds,lef,lib,netlist,spef,sdc}.

HANDOFF_DIR     ?= $(BUILD)/handoff
ECO_DIR         ?= $(BUILD)/eco
HANDOFF_ECO_DIR ?= $(ECO_DIR)
METAL_DIR       ?= $(BUILD)/metal
HANDOFF_METAL_DIR ?= $(METAL_DIR)
L4_DIR          ?= $(BUILD)/l4
HANDOFF_L4_DIR  ?= $(L4_DIR)
G1200_DIR       ?= $(BUILD)/g1200
HANDOFF_G1200_DIR ?= $(G1200_DIR)
ECO_CONSTRAINTS ?= constraints
HANDOFF_THREADS ?= 4
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_MODES   := func shift

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The late change rebuilds the tile and the top. The merge is not touched,
# so both databases take the frozen one. HANDOFF_ECO_DIR, not ECO_DIR, is the
# one to point elsewhere: ECO_DIR also steers the ECO's own layout rules.
source_frozen_lsh_tile    = $(BUILD)/lsh_tile
source_frozen_lsh_merge   = $(BUILD)/lsh_merge
source_frozen_lsh_builder = $(BUILD)/lsh_builder
source_eco_lsh_tile       = $(HANDOFF_ECO_DIR)/lsh_tile
source_eco_lsh_merge      = $(BUILD)/lsh_merge
source_eco_lsh_builder    = $(HANDOFF_ECO_DIR)/lsh_builder
source_metal_lsh_tile     = $(HANDOFF_METAL_DIR)/lsh_tile
source_metal_lsh_merge    = $(BUILD)/lsh_merge
source_metal_lsh_builder  = $(HANDOFF_METAL_DIR)/lsh_builder
source_l4_lsh_tile        = $(HANDOFF_L4_DIR)/lsh_tile
source_l4_lsh_merge       = $(BUILD)/lsh_merge
source_l4_lsh_builder     = $(HANDOFF_L4_DIR)/lsh_builder
source_g1200_lsh_tile     = $(HANDOFF_G1200_DIR)/lsh_tile
source_g1200_lsh_merge    = $(HANDOFF_G1200_DIR)/lsh_merge
source_g1200_lsh_builder  = $(HANDOFF_G1200_DIR)/lsh_builder

HANDOFF_DATABASES := frozen eco metal l4 g1200

constraints_frozen = constraints
constraints_eco    = $(ECO_CONSTRAINTS)
constraints_metal  = $(ECO_CONSTRAINTS)
constraints_l4     = $(ECO_CONSTRAINTS)
constraints_g1200  = $(HANDOFF_G1200_DIR)/src/constraints

# Every view of a level: $(call handoff_files,DATABASE,LEVEL).
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/, gds/$(2).gds lef/$(2).lef netlist/$(2).v \
                    spef/$(2).spef $(foreach c,$(CORNERS),lib/$(2)_$(c).lib) \
                    $(foreach m,$(HANDOFF_MODES),sdc/$(2)_$(m).sdc))

# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------
# GDS, netlist and parasitics are the final stage's own. One extraction
# serves every corner, as the kit's rules hold a single RC model.
define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2)/gds/$(2).gds: $(source_$(1)_$(2))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/netlist/$(2).v: $(source_$(1)_$(2))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(2)/spef/$(2).spef: $(source_$(1)_$(2))/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# A partition hands off the LEF and Liberty that the top was built with.
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(2)/lef/$(2).lef: $(source_$(1)_$(2))/$(2).lef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_partition_lib
$(HANDOFF_DIR)/$(1)/$(2)/lib/$(2)_$(3).lib: $(source_$(1)_$(2))/$(2)_$(3).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Written views
# ----------------------------------------------------------------------------
# One session per view: $(call handoff_session,DATABASE,LEVEL,VIEW,SETTING,LOG).
# The top reads its partitions through a folder of links, since the ECO's
# tile and merge lie in different folders. A timing warning fails the view,
# as it marks a constraint that matched nothing.
handoff_session = mkdir -p $(addprefix $(HANDOFF_DIR)/$(1)/$(2)/,lef lib sdc) $(HANDOFF_LOGS)/$(1)/blocks && \
    ln -sfn $(abspath $(source_$(1)_lsh_tile)) $(HANDOFF_LOGS)/$(1)/blocks/lsh_tile && \
    ln -sfn $(abspath $(source_$(1)_lsh_merge)) $(HANDOFF_LOGS)/$(1)/blocks/lsh_merge && \
    if DESIGN=$(2) BUILD_DIR=$(source_$(1)_$(2)) BLOCK_DIR=$(HANDOFF_LOGS)/$(1)/blocks \
           CONSTRAINTS=$(constraints_$(1)) OUT_DIR=$(HANDOFF_DIR)/$(1)/$(2) VIEW=$(3) $(4) \
           THREADS=$(HANDOFF_THREADS) $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_LOGS)/$(1)/$(5).log 2>&1 \
       && ! grep -q '^\[WARNING STA' $(HANDOFF_LOGS)/$(1)/$(5).log; then :; \
    else grep '^\[WARNING STA' $(HANDOFF_LOGS)/$(1)/$(5).log || tail -5 $(HANDOFF_LOGS)/$(1)/$(5).log; \
        rm -f $$@; exit 1; fi

# Partition views that a session of the top reads.
handoff_blocks = $(foreach p,$(PARTITIONS),$(source_$(1)_$(p))/$(p).lef \
                     $(foreach c,$(CORNERS),$(source_$(1)_$(p))/$(p)_$(c).lib))

define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(2)/sdc/$(2)_$(3).sdc: $(source_$(1)_$(2))/6_final.odb \
        $(constraints_$(1))/$(2).sdc flow/handoff_views.tcl flow/setup.tcl \
        $(if $(filter lsh_builder,$(2)),$(call handoff_blocks,$(1)))
	$(call handoff_session,$(1),$(2),sdc,MODE=$(3),$(2)_sdc_$(3))
	test -s $$@
endef

define handoff_top_lib
$(HANDOFF_DIR)/$(1)/lsh_builder/lib/lsh_builder_$(2).lib: $(source_$(1)_lsh_builder)/6_final.odb \
        $(source_$(1)_lsh_builder)/6_final.spef $(constraints_$(1))/lsh_builder.sdc \
        flow/handoff_views.tcl flow/setup.tcl $(call handoff_blocks,$(1))
	$(call handoff_session,$(1),lsh_builder,lib,CORNER=$(2),lsh_builder_lib_$(2))
	test -s $$@
endef

$(foreach d,$(HANDOFF_DATABASES),$(foreach l,$(LEVELS),$(eval $(call handoff_copy,$(d),$(l)))))
$(foreach d,$(HANDOFF_DATABASES),$(foreach p,$(PARTITIONS),$(eval $(call handoff_partition,$(d),$(p)))))
$(foreach d,$(HANDOFF_DATABASES),$(foreach p,$(PARTITIONS),$(foreach c,$(CORNERS), \
    $(eval $(call handoff_partition_lib,$(d),$(p),$(c))))))
$(foreach d,$(HANDOFF_DATABASES),$(foreach l,$(LEVELS),$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(d),$(l),$(m))))))
$(foreach d,$(HANDOFF_DATABASES),$(foreach c,$(CORNERS),$(eval $(call handoff_top_lib,$(d),$(c)))))

# The top's LEF comes with its slow corner.
$(HANDOFF_DIR)/%/lsh_builder/lef/lsh_builder.lef: $(HANDOFF_DIR)/%/lsh_builder/lib/lsh_builder_SS.lib
	test -s $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
define handoff_manifest
$(HANDOFF_DIR)/$(1)/manifest.sha256: $(foreach l,$(LEVELS),$(call handoff_files,$(1),$(l)))
	cd $(HANDOFF_DIR)/$(1) && find $(LEVELS) -type f | sort | xargs sha256sum > manifest.sha256
endef
$(foreach d,$(HANDOFF_DATABASES),$(eval $(call handoff_manifest,$(d))))

# ----------------------------------------------------------------------------
# Outline and pins of the late change, the metal fix, the derivative and
# the grade
# ----------------------------------------------------------------------------
# Each keeps the outline and pins of the tile and the top, and the grade
# those of the merge too, so each LEF must equal the frozen one up to its
# obstructions.
define handoff_frame
$(HANDOFF_LOGS)/$(1)/$(2)_frame.diff: $(HANDOFF_DIR)/frozen/$(2)/lef/$(2).lef $(HANDOFF_DIR)/$(1)/$(2)/lef/$(2).lef \
        flow/lef_frame_check.sh
	@mkdir -p $$(@D)
	flow/lef_frame_check.sh $$(word 1,$$^) $$(word 2,$$^) $$@.new && mv $$@.new $$@
endef
$(foreach d,eco metal l4,$(foreach l,lsh_tile lsh_builder,$(eval $(call handoff_frame,$(d),$(l)))))
$(foreach l,$(LEVELS),$(eval $(call handoff_frame,g1200,$(l))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: handoff handoff-frozen handoff-eco handoff-metal handoff-l4 handoff-g1200
handoff-frozen: $(HANDOFF_DIR)/frozen/manifest.sha256

handoff-eco: $(HANDOFF_DIR)/eco/manifest.sha256 \
             $(foreach l,lsh_tile lsh_builder,$(HANDOFF_LOGS)/eco/$(l)_frame.diff)

handoff-metal: $(HANDOFF_DIR)/metal/manifest.sha256 \
               $(foreach l,lsh_tile lsh_builder,$(HANDOFF_LOGS)/metal/$(l)_frame.diff)

handoff-l4: $(HANDOFF_DIR)/l4/manifest.sha256 \
            $(foreach l,lsh_tile lsh_builder,$(HANDOFF_LOGS)/l4/$(l)_frame.diff)

handoff-g1200: $(HANDOFF_DIR)/g1200/manifest.sha256 \
               $(foreach l,$(LEVELS),$(HANDOFF_LOGS)/g1200/$(l)_frame.diff)

handoff: handoff-frozen handoff-eco handoff-metal handoff-l4 handoff-g1200
	@cd $(HANDOFF_DIR) && find $(HANDOFF_DATABASES) -type d | sort
