# ============================================================================
# stage_figures.tcl
# SLVT share, leakage and utilization of a saved stage
# ============================================================================
# Appends one line for STAGE to BUILD_DIR/reports/stage_figures.rpt. Cells
# and the SLVT share leave out taps, fillers and decaps. Leakage is that of
# every standard cell at the session's corner, decaps included, from the
# kit's views; the macros' own leakage does not move and is left out.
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

set out [open $build/reports/stage_figures.rpt a]
puts $out [format "%-12s %6d cells  slvt %5.2f%%  leakage %7.1f uW  utilization %5.1f%%  setup %6.1f ps" \
    $stage $cells [expr {100.0 * $slvt / $cells}] [expr {$leakage * 1e6}] \
    [dict get $figures utilization_pct] [dict get $figures setup_wns_ps]]
close $out
