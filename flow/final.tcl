# ============================================================================
# final.tcl
# Final database, DEF and sign-off style reports
# ============================================================================

source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $build/5_route.spef

# ----------------------------------------------------------------------------
# Threshold swaps on the last setup misses
# ----------------------------------------------------------------------------
# Port input paths carry hold buffers for the fast corner and keep only a
# few ps at the slow one, where the sign-off's timer read up to 2.3 ps less
# than this one. A cell on a path with less than 10 ps of setup slack at SS
# takes the LVT cell of the same size, one at a time, and keeps it only if
# the worst hold slack at FF stays at 5 ps or above, or where it was. The
# swap keeps the footprint and the pins, so the routing stands.
proc endpoint_slack {pin kind scene} {
    set paths [find_timing_paths -to $pin -path_delay $kind -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} { return 1e9 }
    get_property [lindex $paths 0] slack
}

set swap_target 10.0
set hold_floor 5.0
set swapped 0
set hold_start_func [worst_slack -min -scene func_FF]
set hold_start_shift [worst_slack -min -scene shift_FF]
set hold_limit_func [expr {min($hold_floor, $hold_start_func)}]
set hold_limit_shift [expr {min($hold_floor, $hold_start_shift)}]
foreach path [find_timing_paths -path_delay max -scenes func_SS -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max $swap_target] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
        if {[endpoint_slack $endpoint max func_SS] >= $swap_target} break
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUF|INV|HB|AND|OR|NAND|NOR|AO|OA|XOR|XNOR|MAJ)} $master]} continue
        if {![regsub {_ASAP7_75t_R$} $master {_ASAP7_75t_L} faster]} continue
        replace_cell $inst $faster
        if {[worst_slack -min -scene func_FF] < $hold_limit_func || [worst_slack -min -scene shift_FF] < $hold_limit_shift} {
            replace_cell $inst $master
        } else {
            incr swapped
        }
    }
}
puts "Cells swapped to LVT on the last setup misses: $swapped"

save_stage 6_final
file copy -force $build/5_route.spef $build/6_final.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set reports $build/reports
report_clock_skew -digits 1 > $reports/final_clock_skew.rpt
report_clock_latency -digits 1 > $reports/final_clock_latency.rpt

# The router's checker runs again on the whole die, as sign-off does.
drt::check_drc -output_file $reports/final_drc.rpt
set stream [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream

set report_stage final
set stage_figures [dict create drc_markers $drc_count]
source flow/report.tcl
