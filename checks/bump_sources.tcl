# ============================================================================
# bump_sources.tcl
# Top supply sources under the bump pads
# ============================================================================
# ODB and OUT override the database read and the file written.

set odb_file build/lsh_builder/6_final.odb
if {[info exists ::env(ODB)]} { set odb_file $::env(ODB) }
set out_file signoff/lsh_builder.power.toml
if {[info exists ::env(OUT)]} { set out_file $::env(OUT) }

read_db $odb_file
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set die_right  [expr {[$die xMax] / $units}]
set die_bottom [expr {[$die yMin] / $units}]
set die_height [expr {([$die yMax] - [$die yMin]) / $units}]

# ----------------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------------
set layer M9
set failures 0

# Returns {x_low y_low x_high y_high} in um for every M9 stripe of a net.
proc straps {block net layer units} {
    set found {}
    set supply [$block findNet $net]
    if {$supply eq "NULL"} { return {} }
    foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                               [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        }
    }
    return [lsort -real -index 0 $found]
}

foreach net {VDD VSS} {
    set rail_straps($net) [straps $block $net $layer $units]
    puts [format "%-4s %2d straps on %s" $net [llength $rail_straps($net)] $layer]
    if {![llength $rail_straps($net)]} {
        puts "ERROR: $net has no straps on $layer"
        incr failures
    }
}
if {$failures} { exit 1 }

# ----------------------------------------------------------------------------
# Bump pattern
# ----------------------------------------------------------------------------
# Each rail has its bumps on a square grid of 50 um, and the VSS grid is
# shifted by half a pitch in x and y. Both lie on one 25 um lattice, VDD
# where both indices are even and VSS where both are odd.
set bump_pitch 50.0
set pad_size   16.0
set half_pitch [expr {$bump_pitch / 2}]
set pad_half   [expr {$pad_size / 2}]

# The columns start on the first VDD strap. The VSS straps stand beside the
# VDD straps, so every pad of either rail covers straps of its own rail.
set first_strap [lindex $rail_straps(VDD) 0]
set first_x [expr {([lindex $first_strap 0] + [lindex $first_strap 2]) / 2}]
set columns [expr {int(floor(($die_right - $first_x) / $half_pitch)) + 1}]

# The rows are centred on the die.
set rows    [expr {int(floor($die_height / $half_pitch))}]
set first_y [expr {$die_bottom + ($die_height - ($rows - 1) * $half_pitch) / 2}]

set pads(VDD) {}
set pads(VSS) {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        if {$column % 2 != $row % 2} continue
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        lappend pads($net) [list [expr {$first_x + $column * $half_pitch}] \
                                 [expr {$first_y + $row * $half_pitch}]]
    }
}

# ----------------------------------------------------------------------------
# Points under each pad
# ----------------------------------------------------------------------------
# Points stand one strap width apart along every strap of the pad's rail
# whose centre line lies under the pad. Sign-off turns each point into a
# square of the strap width, so together they cover the strap under the pad.
foreach net {VDD VSS} {
    set lines($net) {}
    set empty 0
    set points 0
    foreach pad $pads($net) {
        lassign $pad pad_x pad_y
        set pad_points {}
        foreach strap $rail_straps($net) {
            lassign $strap x_low y_low x_high y_high
            set x [expr {($x_low + $x_high) / 2}]
            set width [expr {$x_high - $x_low}]
            if {abs($x - $pad_x) > $pad_half} continue
            set low  [expr {max($pad_y - $pad_half, $y_low) + $width / 2}]
            set high [expr {min($pad_y + $pad_half, $y_high) - $width / 2}]
            if {$high < $low} continue
            set steps [expr {int(ceil(($high - $low) / $width - 1e-6))}]
            for {set step 0} {$step <= $steps} {incr step} {
                set y [expr {$steps ? $low + ($high - $low) * $step / $steps : $low}]
                lappend pad_points [format {["%s", %.3f, %.3f]} $layer $x $y]
            }
        }
        if {![llength $pad_points]} {
            incr empty
            continue
        }
        incr points [llength $pad_points]
        lappend lines($net) [join $pad_points ", "]
    }
    set pad_count($net) [llength $lines($net)]
    puts [format "%-4s %2d pads, %3d points, %d pads over no strap" \
              $net $pad_count($net) $points $empty]
    if {$empty || !$pad_count($net)} { incr failures }
}
if {$failures} {
    puts "ERROR: some pads cover no strap of their rail"
    exit 1
}

# ----------------------------------------------------------------------------
# TOML
# ----------------------------------------------------------------------------
set stream [open $out_file w]
set rule [string repeat = 76]
puts $stream "# $rule"
puts $stream "# [file tail $out_file]"
puts $stream "# Top supply sources under the bump pads"
puts $stream "# $rule"
puts $stream "# Written by checks/bump_sources.tcl (make bump-sources) from $odb_file."
puts $stream [format "# Points on the %s straps under pads of %g um, %g um apart for each rail." \
                  $layer $pad_size $bump_pitch]
puts $stream "# One line a pad."
puts $stream ""
puts $stream "\[power\]"
foreach net {VDD VSS} {
    puts $stream "sources.$net = \["
    foreach line $lines($net) { puts $stream "    $line," }
    puts $stream "\]"
}
close $stream
puts "wrote $out_file"
