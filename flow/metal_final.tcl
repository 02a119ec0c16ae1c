# ============================================================================
# metal_final.tcl
# Fixed tile from the spliced DEF: checks, extraction and reports
# ============================================================================

source flow/setup.tcl
source flow/metal_common.tcl

set reports $build/reports
read_def $build/metal_spliced.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held masks and rerouted nets
# ----------------------------------------------------------------------------
set held_moved [snapshot_changes [read_snapshot $reports/metal_held_start.txt] [wire_snapshot 1]]
if {[llength $held_moved]} {
    error "metal fix: wire from V4 up changed on [llength $held_moved] nets, first [lindex $held_moved 0]"
}
set stream [open $reports/metal_nets.txt]
set rerouted [llength [split [string trim [read $stream]] \n]]
close $stream

set faults [check_wiring]
drt::check_drc -output_file $reports/final_drc.rpt
set stream [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "metal fix: $rerouted nets routed again, $faults wiring faults, $drc_count DRC markers, V4 and up unchanged"

save_stage 6_final

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scenes.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set selects {}
set ids {}
foreach net [$block getNets] {
    if {[string match metal_cut_* [$net getName]] || [string match metal_uncut_* [$net getName]]} {
        lappend selects [$net getName]
    }
    if {[string match metal_select_* [$net getName]]} { lappend ids [$net getName] }
}
report_word after [list select $selects id_mux $ids]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set used 0
set stream [open $reports/metal_changes.txt]
foreach line [split [read $stream] \n] {
    if {[lindex $line 0] eq "spare"} { incr used }
}
close $stream

set report_stage final
set stage_figures [dict create \
    metal_spares_used $used \
    metal_nets_rerouted $rerouted \
    metal_held_changed [llength $held_moved] \
    wiring_faults $faults \
    drc_markers $drc_count]
source flow/report.tcl
