# ============================================================================
# setup.tcl
# Kit views, corner and design settings for every stage
# ============================================================================

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set corner  SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set ::env(SIGNOFF_MODE) func
if {[info exists ::env(MODE)]} { set ::env(SIGNOFF_MODE) $::env(MODE) }

set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$design eq "lsh_tile"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_256x34.lef
}

# The top reads each placed partition as a block.
set block_dir [file dirname $build]
if {[info exists ::env(BLOCK_DIR)]} { set block_dir $::env(BLOCK_DIR) }
set partitions {}
if {$design eq "lsh_builder"} {
    set partitions {lsh_tile lsh_merge}
    foreach block $partitions {
        read_lef $block_dir/$block/$block.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# One corner per session. The SRAM views exist at the typical corner only.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
    }
}
if {$design eq "lsh_tile"} {
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x34.lib
}
foreach block $partitions {
    read_liberty $block_dir/$block/${block}_${corner}.lib
}

# ----------------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------------
# Repair keeps to the cells that synthesis may use. Scan flops and clock
# gates are placed by the flow's own steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
# only power. scan_chains maps each clock to the scan ports of its chains.
switch $design {
    lsh_tile {
        set top_layer     M6
        set place_density 0.60
        set scan_chains   {clk {0 1 2 3}}
    }
    lsh_merge {
        set top_layer     M6
        set place_density 0.60
        set scan_chains   {clk {0 1 2 3}}
    }
    lsh_builder {
        set top_layer     M7
        set place_density 0.60
        set scan_chains   {clk {20 21} ring_clk {22}}
    }
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
# Each saved stage also notes its run time since the session started.
set session_start [clock milliseconds]
proc save_stage {name} {
    global build session_start
    write_db      $build/$name.odb
    write_def     $build/$name.def
    write_verilog $build/$name.v
    file mkdir $build/reports
    set log [open $build/reports/stage_times.rpt a]
    puts $log [format "%-16s %8.1f s" $name [expr {([clock milliseconds] - $session_start) / 1000.0}]]
    close $log
}
