# ============================================================================
# scenes.tcl
# Func and shift modes at the slow and fast corners
# ============================================================================
# The session has read the slow libraries. The fast ones are read beside
# them, and each scene names its own set. The SRAM views serve both
# corners, as they exist at the typical corner only.

# Both modes are repaired together: shift mode times the scan inputs of the
# flops, which func mode leaves out, and those need hold buffers of their
# own. A stage calls this again once the clock tree stands.
proc read_modes {} {
    global design
    foreach mode {func shift} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode constraints/$design.sdc
        # A clock gate whose test enable is held at 1 passes no clock edge
        # here, which would leave the registers behind it untimed in shift
        # mode. The flow leaves scan_en free instead, and sign-off, which
        # times through the held gates, keeps the case analysis.
        if {$mode eq "shift"} {
            set_mode shift
            unset_case_analysis [get_ports scan_en]
        }
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    set ::env(SIGNOFF_MODE) func
}
read_modes

set slow_libraries [lmap library [get_libs *] { get_name $library }]

foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib*]
    }
}
foreach block $partitions {
    read_liberty $block_dir/$block/${block}_FF.lib
}

set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $slow_libraries || [string match fakeram* $name]} {
        lappend fast_libraries $name
    }
}

foreach mode {func shift} {
    define_scene ${mode}_SS -mode $mode -liberty $slow_libraries
    define_scene ${mode}_FF -mode $mode -liberty $fast_libraries
}
set_mode func
