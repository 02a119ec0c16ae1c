# ============================================================================
# handoff_views.tcl
# Hand-off Liberty, LEF and SDC of one routed level
# ============================================================================

source flow/setup.tcl

set view $::env(VIEW)
set out  $::env(OUT_DIR)
set constraints constraints
if {[info exists ::env(CONSTRAINTS)]} { set constraints $::env(CONSTRAINTS) }
if {$view ni {lib sdc}} {
    error "VIEW must be lib (Liberty of CORNER, LEF at SS) or sdc (constraints of MODE), not $view"
}

read_db $build/6_final.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Timing view and LEF
# ----------------------------------------------------------------------------
# Written as the partitions' own views are: one corner per session, no port
# drivers, and port budgets counted from the tree's mean arrival.
if {$view eq "lib"} {
    set ::env(SDC_SKIP_DRIVERS) 1
    read_sdc $constraints/$design.sdc
    set_propagated_clock [all_clocks]
    read_spef $build/6_final.spef

    write_timing_model -library_name ${design}_$corner $out/lib/${design}_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $out/lef/$design.lef
    }
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The source SDC is read under one mode, drivers and loads included, and
# written out flat. The result needs neither SIGNOFF_MODE nor the sign-off
# command's arrival procedures, and its port budgets refer to the register
# chosen at SS.
if {$view eq "sdc"} {
    read_sdc $constraints/$design.sdc
    set_propagated_clock [all_clocks]

    write_sdc -no_timestamp $out/sdc/${design}_$::env(SIGNOFF_MODE).sdc
}
