# ============================================================================
# report.tcl
# Timing, area and utilization of a stage
# ============================================================================
# A stage sets report_stage, and may add stage_figures, before it sources
# this file. Where the stage has loaded both modes at both corners, setup is
# read at the slow corner and hold at both.

set reports $build/reports
file mkdir $reports
if {![info exists report_stage]} { set report_stage place }
set scenes [lmap scene [get_scenes] { get_name $scene }]
set all_scenes [expr {"func_SS" in $scenes}]

# ----------------------------------------------------------------------------
# Paths and limits
# ----------------------------------------------------------------------------
set setup_scene {}
if {$all_scenes} { set setup_scene {-scenes func_SS} }
report_checks -path_delay max {*}$setup_scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_setup_paths.rpt
report_checks -path_delay max {*}$setup_scene -group_path_count 200 -format end -digits 1 \
    > $reports/${report_stage}_setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${report_stage}_electrical.rpt

if {$all_scenes} {
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/${report_stage}_hold_paths.rpt
    set wns [worst_slack -max -scene func_SS]
    set tns [total_negative_slack -max -scene func_SS]
} else {
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
# A spare cell whose output drives a net has been taken into the function
# (by a metal-only change): it counts as a function cell and as a used spare.
# Tie cells always drive their group's tie net and stay spares.
proc spare_in_use {inst} {
    if {[string match *_tie [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

set counts  [dict create cells 0 flops 0 slvt 0 taps 0 macros 0 spares 0 spares_used 0]
set area    [dict create cells 0.0 macros 0.0 taps 0.0 spares 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $size}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    } elseif {[string match TAPCELL* $name]} {
        dict incr counts taps
        dict set area taps [expr {[dict get $area taps] + $size}]
    } elseif {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
        dict incr counts spares
        dict set area spares [expr {[dict get $area spares] + $size}]
    } else {
        if {[string match spare_* [$inst getName]]} { dict incr counts spares_used }
        dict incr counts cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[string match SDF* $name]} { dict incr counts flops }
        if {[string match *_SL $name]} { dict incr counts slvt }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $area cells] + [dict get $area macros] + [dict get $area taps] + [dict get $area spares]}]

set summary [open $reports/${report_stage}_summary.rpt w]
puts $summary [format "%-24s %s" design $design]
puts $summary [format "%-24s %d" cells [dict get $counts cells]]
puts $summary [format "%-24s %d" scan_flops [dict get $counts flops]]
puts $summary [format "%-24s %.1f" slvt_share_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "%-24s %d" macros [dict get $counts macros]]
puts $summary [format "%-24s %.1f" cell_area_um2 [dict get $area cells]]
puts $summary [format "%-24s %d" spare_cells [dict get $counts spares]]
puts $summary [format "%-24s %d" spare_cells_used [dict get $counts spares_used]]
puts $summary [format "%-24s %.1f" spare_area_um2 [dict get $area spares]]
puts $summary [format "%-24s %.1f" macro_area_um2 [dict get $area macros]]
puts $summary [format "%-24s %.1f" core_area_um2 $core_area]
puts $summary [format "%-24s %.1f" utilization_pct [expr {100.0 * $used / $core_area}]]
puts $summary [format "%-24s %.1f" setup_wns_ps $wns]
puts $summary [format "%-24s %.1f" setup_tns_ps $tns]
if {$all_scenes} {
    puts $summary [format "%-24s %.1f" setup_wns_shift_SS_ps [worst_slack -max -scene shift_SS]]
    foreach scene {func_SS func_FF shift_SS shift_FF} {
        puts $summary [format "%-24s %.1f" hold_wns_${scene}_ps [worst_slack -min -scene $scene]]
    }
    foreach scene {func_SS func_FF shift_SS shift_FF} {
        puts $summary [format "%-24s %.1f" hold_tns_${scene}_ps [total_negative_slack -min -scene $scene]]
    }
}
if {[info exists stage_figures]} {
    dict for {name value} $stage_figures {
        puts $summary [format "%-24s %s" $name $value]
    }
}
close $summary
puts [exec cat $reports/${report_stage}_summary.rpt]
