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

# Rings that a tie net closes through its cells' pins are listed but do
# not count. Any other fault of the wiring stops the stage below.
tee -quiet -file $reports/metal_wiring.rpt { check_wiring -verbose }
set total ""
set tie_rings 0
set stream [open $reports/metal_wiring.rpt]
foreach line [split [read $stream] \n] {
    if {[regexp {^Loop spare_g\d+_low } $line]} { incr tie_rings }
    regexp {check_wiring: (\d+) faults} $line -> total
}
close $stream
if {$total eq ""} { error "metal fix: no fault count in $reports/metal_wiring.rpt" }
set faults [expr {$total - $tie_rings}]
drt::check_drc -output_file $reports/final_drc.rpt
set stream [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "metal fix: $rerouted nets routed again, $faults wiring faults, $tie_rings rings on tie nets, $drc_count DRC markers, V4 and up unchanged"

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
# Existing nets that lose pins (cut) or gain them (joined), and new nets
set used 0
set created [dict create]
set cut_nets [dict create]
set joined_nets [dict create]
set stream [open $reports/metal_changes.txt]
foreach line [split [read $stream] \n] {
    lassign $line kind pin net
    switch $kind {
        spare { incr used }
        net   { dict set created $pin 1 }
        cut   -
        untie { dict set cut_nets $net 1 }
        join  { if {![dict exists $created $net]} { dict set joined_nets $net 1 } }
    }
}
close $stream

set report_stage final
set stage_figures [dict create \
    metal_spares_used $used \
    metal_nets_cut [dict size $cut_nets] \
    metal_nets_joined [dict size $joined_nets] \
    metal_nets_new [dict size $created] \
    metal_nets_rerouted $rerouted \
    metal_held_changed [llength $held_moved] \
    wiring_faults $faults \
    tie_net_rings $tie_rings \
    drc_markers $drc_count]
source flow/report.tcl

# The fix stands only with clean wiring, no electrical violation and
# positive slack into the banks in every mode and corner. The database is
# written last, so that a stop leaves no final stage behind.
set stream [open $reports/final_electrical.rpt]
set electrical [regexp -all {VIOLATED} [read $stream]]
close $stream
set missed 0
set stream [open $reports/metal_after.rpt]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
    if {![string is double -strict [lindex $line 2]] || [lindex $line 2] < 0} { incr missed }
}
close $stream
if {$faults || $drc_count || $electrical || $missed} {
    error "metal fix: $faults wiring faults, $drc_count DRC markers, $electrical electrical violations,\
        $missed paths into the banks missed or not timed"
}
save_stage 6_final
