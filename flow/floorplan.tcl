# ============================================================================
# floorplan.tcl
# Die, macros, pins, taps, power grid and scan flops
# ============================================================================

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Measured area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Partition die
# ----------------------------------------------------------------------------
# Both partitions have one height, which is chosen so that the top keeps its
# 2.5:1 outline with a north strip of 14 um. It follows from the synthesized
# areas of tile and merge at their starting utilizations (53% and 50%), the
# 6.48 um channels and the margins. Each partition then takes its width from
# its own measured area. The right margin makes the die width 24 nm past a
# multiple of the M5 pitch, so the pins of a copy mirrored about its
# vertical axis stay on the top's M5 tracks.
proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc synthesized_area {level} {
    global build
    set report [open [file dirname $build]/$level/synth_results.rpt]
    set text [read $report]
    close $report
    regexp -line {^area ([0-9.]+)} $text -> area
    return $area
}

proc partition_rows {} {
    set strip   14.0
    set channel 6.48
    set margin  1.08
    set tiles   [expr {4 * [synthesized_area lsh_tile] / 0.53}]
    set merge   [expr {[synthesized_area lsh_merge] / 0.50}]

    # Die width is area / core height + fixed parts, die height is core
    # height + fixed parts; width = 2.5 x height gives a quadratic.
    set a [expr {$tiles + $merge}]
    set b [expr {5 * 2 * $margin + 6 * $channel}]
    set c [expr {3 * $margin + $channel + $strip}]
    set k [expr {2.5 * $c - $b}]
    set core_height [expr {(-$k + sqrt($k * $k + 10.0 * $a)) / 5.0}]
    expr {int(round($core_height / 0.27))}
}

proc partition_die {utilization} {
    global cell_area macro_area platform
    set site_width 0.054
    set row_height 0.27
    set margin     1.08
    set rows       [partition_rows]

    set core_height [expr {$rows * $row_height}]
    set core_width  [expr {($cell_area + $macro_area) / $utilization / $core_height}]
    set sites       [expr {int(ceil($core_width / $site_width))}]
    set width_nm    [expr {round(1000 * (2 * $margin + $sites * $site_width))}]
    set extra_nm    [expr {(24 - $width_nm % 48 + 48) % 48}]
    set die_width   [expr {($width_nm + $extra_nm) / 1000.0}]
    set die_height  [expr {2 * $margin + $core_height}]
    set core_ux     [expr {$margin + $sites * $site_width}]
    set core_uy     [expr {$margin + $core_height}]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin $core_ux $core_uy]
    source $platform/openRoad/make_tracks.tcl
    puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
              $die_width $die_height [expr {$core_ux - $margin}] $core_height]
    list $die_width $die_height $margin $margin $core_ux $core_uy
}

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------
# Sets the die and rows, places the macros and pins and marks blockages.
source flow/$design.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps every 25 um in staggered rows keep each cell within 12.5 um of one.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
if {$design eq "lsh_builder"} {
    source flow/pdn_top.tcl
} else {
    source flow/pdn_partition.tcl
}
pdngen

save_stage 2_floorplan
