# ============================================================================
# abstract.tcl
# Block views of a routed partition for the top
# ============================================================================
# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output delays.

source flow/setup.tcl

read_db $build/6_final.odb

# The top adds its own drivers, so the view is written without the port
# drivers that the partition's constraints assume. The clock tree stands,
# so the port budgets count from its mean arrival.
set ::env(SDC_SKIP_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
