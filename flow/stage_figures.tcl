# ============================================================================
# stage_figures.tcl
# SLVT share, leakage and utilization of a saved stage
# ============================================================================
# Appends one line for STAGE to BUILD_DIR/reports/stage_figures.rpt. Cells
# and the SLVT share leave out taps, fillers and decaps. Leakage is that of
# every standard cell at the session's corner, decaps included, from the
# kit's views; the macros' own leakage does not move and is left out.
# UTILIZATION_MAX and SLVT_MAX, where set, stop the stage's session above
# them.
source flow/setup.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

with_output_to_variable power { report_power -digits 6 }
set leakage ""
foreach line [split $power "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        set leakage [expr {($leakage eq "" ? 0.0 : $leakage) + $value}]
    }
}
if {$leakage eq ""} { error "no leakage in the power report of $stage" }

set summary [open $build/reports/[regsub {^\d+_} $stage {}]_summary.rpt]
set figures [dict create]
foreach line [split [read $summary] "\n"] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $summary
foreach key {utilization_pct setup_wns_ps} {
    if {![dict exists $figures $key]} { error "no $key in the $stage summary" }
}

set share       [expr {100.0 * $slvt / $cells}]
set utilization [dict get $figures utilization_pct]
set line [format "%-12s %6d cells  slvt %5.2f%%  leakage %7.1f uW  utilization %5.1f%%  setup %6.1f ps" \
    $stage $cells $share [expr {$leakage * 1e6}] $utilization [dict get $figures setup_wns_ps]]
set report $build/reports/stage_figures.rpt
if {[info exists ::env(FIGURES_OUT)]} { set report $::env(FIGURES_OUT) }
set out [open $report a]
puts $out $line
close $out
puts $line

# Limits, where given, hold at every stage.
set missed {}
if {[info exists ::env(UTILIZATION_MAX)] && $utilization > $::env(UTILIZATION_MAX)} {
    lappend missed "utilization $utilization% above $::env(UTILIZATION_MAX)%"
}
if {[info exists ::env(SLVT_MAX)] && $share > $::env(SLVT_MAX)} {
    lappend missed [format "SLVT %.2f%% above %s%%" $share $::env(SLVT_MAX)]
}
if {[llength $missed]} { error "$stage: [join $missed {, }]" }
