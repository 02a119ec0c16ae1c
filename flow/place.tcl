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
# Register clock gates
# ----------------------------------------------------------------------------
# A gate of a register group moves to the centre of the registers it
# clocks, so that its tree starts among them. Legal placement then takes it
# to the nearest free sites. The SRAMs' gates are fixed by the floorplan.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        incr sum_x $x
        incr sum_y $y
        incr sinks
    }
    if {$sinks == 0} continue
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$sum_x / $sinks - $width / 2}] [expr {$sum_y / $sinks - $height / 2}]
    incr moved
}
puts "Register clock gates moved to their registers: $moved"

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
