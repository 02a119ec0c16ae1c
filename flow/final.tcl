# ============================================================================
# final.tcl
# Final database, DEF and sign-off style reports
# ============================================================================

source flow/setup.tcl

read_db $build/5_route.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $build/5_route.spef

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
