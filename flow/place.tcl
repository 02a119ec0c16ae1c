# ============================================================================
# place.tcl
# Global placement, scan stitching, repair and legal placement
# ============================================================================

source flow/setup.tcl

read_db $build/2_floorplan.odb
read_sdc constraints/$design.sdc

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -density $place_density
source flow/scan_stitch.tcl
save_stage 3_1_stitched

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density
save_stage 3_2_global

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
if {$design eq "lsh_tile"} {
    source flow/spares.tcl
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 3_place
source flow/report.tcl
