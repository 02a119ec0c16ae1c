# ============================================================================
# gate.tcl
# Integration gate on the globally placed partition
# ============================================================================

source flow/setup.tcl

set database $build/3_2_global.odb
if {[info exists ::env(GATE_DB)]} { set database $::env(GATE_DB) }
set constraints constraints/$design.sdc
if {[info exists ::env(GATE_SDC)]} { set constraints $::env(GATE_SDC) }
read_db $database
set failures 0
proc verdict {name ok figure} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-4s  %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
with_output_to_variable sdc_log { read_sdc $constraints }
set unmatched [regexp -all -inline -line {^.*(not found|does nothing).*$} $sdc_log]
verdict constraints_match [expr {[llength $unmatched] == 0}] "[llength $unmatched] [lrange $unmatched 0 2]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# The first flop of each chain reads a scan input, which func mode false-paths
# because scan_en holds every flop on its D input. Those SI pins are the only
# endpoints allowed to stay unconstrained.
set report $build/reports/gate_unconstrained.rpt
file mkdir $build/reports
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay > $report
set stream [open $report]
set unconstrained {}
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || [string match */SI $name]} { continue }
    lappend unconstrained $name
}
close $stream
verdict unconstrained_endpoints [expr {[llength $unconstrained] == 0}] \
    "[llength $unconstrained] [lrange $unconstrained 0 4]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set boxes  {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name:unfixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend illegal "$name:outside" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name:off_grid" }
    foreach other $boxes {
        lassign $other other_name ox0 oy0 ox1 oy1
        if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
            lappend illegal "$name:overlaps_$other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
verdict macros [expr {[llength $illegal] == 0}] "[llength $boxes] placed, illegal: $illegal"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
set first {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr open_pins
            if {[llength $first] < 5} { lappend first [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins unconnected $first"

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    verdict "supply_[$net getName]" [expr {[llength [$net getSWires]] > 0}] \
        "[llength [$net getSWires]] special wires"
}

puts [expr {$failures ? "GATE FAIL ($failures)" : "GATE PASS"}]
