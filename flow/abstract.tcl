# ============================================================================
# abstract.tcl
# Block views of a placed partition for the top
# ============================================================================
# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output delays.

source flow/setup.tcl

read_db $build/3_place.odb

# The top adds its own drivers, so the view is written without the port
# drivers that the partition's constraints assume.
set ::env(SDC_SKIP_DRIVERS) 1
read_sdc constraints/$design.sdc
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
