# ============================================================================
# lsh_tile.tcl
# Round tile die, SRAM columns and pin group
# ============================================================================
# The tile is drawn as u_tile0 sees it, with the merge to the east. The
# mirrored copies east of the merge then face it as well.

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
lassign [partition_die 1652] die_width die_height core_lx core_ly core_ux core_uy

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Pins of every macro lie on M4 along its left side. The east column stands
# as drawn and the west column is mirrored, so both pin edges face the logic
# in the middle. The result banks take the north-east corner beside the pin
# group, as they drive the read port, and the arrival bank stands under them.
proc macros_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

set result_banks  [macros_named *result*]
set sorted_banks  [macros_named *sorted*]
set arrival_banks [macros_named *arrival*]

set site_width   0.054
set row_height   0.27
set macro_height 42.0
set wide_width   16.72
set narrow_width 8.93
set top_gap      [expr {30 * $row_height}]

# Stacked banks stand one row apart. Abutted, the lowest M4 pin of one bank
# lies 48 nm from the next bank's obstruction, where the rule asks 72 nm.
set column_top [expr {$core_uy - $top_gap}]
set east_x     [on_grid [expr {$core_ux - $wide_width - $core_lx}] $site_width]
set east_x     [expr {$core_lx + $east_x}]
set arrival_x  [expr {$core_lx + [on_grid [expr {$core_ux - $narrow_width - $core_lx}] $site_width]}]
set west_x     $core_lx

set y [expr {$core_ly + [on_grid [expr {$column_top - $macro_height - $core_ly}] $row_height]}]
set result_y {}
foreach bank $result_banks {
    place_macro -macro_name $bank -location [list $east_x $y] -orientation R0
    lappend result_y $y
    set y [expr {$y - $macro_height - $row_height}]
}
foreach bank $arrival_banks {
    place_macro -macro_name $bank -location [list $arrival_x $y] -orientation R0
    set y [expr {$y - $macro_height - $row_height}]
}

set y [expr {$core_ly + [on_grid [expr {$column_top - $macro_height - $core_ly}] $row_height]}]
foreach bank $sorted_banks {
    place_macro -macro_name $bank -location [list $west_x $y] -orientation MY
    set y [expr {$y - $macro_height - $row_height}]
}

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each SRAM's clock pin loads its gate with 25 fF. An ICGx1 took about 100 ps
# more than the leaf buffers to reach it, which put the tile's largest clock
# insertion delay in its timing view 130 ps above the smallest, and the top
# then clocked the tiles 95 ps before its own registers. The gates take the
# x4 cell, whose drive matches the leaf buffers'. The floorplan places them.
foreach bank [concat $result_banks $sorted_banks $arrival_banks] {
    set macro [[ord::get_db_block] findInst $bank]
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    }
}

# ----------------------------------------------------------------------------
# Room for the late change
# ----------------------------------------------------------------------------
# The distance encoder feeds the result banks' write data pins (19.1 to
# 37.3 um up each bank). A 10 um strip beside them is kept at half density
# by soft blockages on every other micron. Soft blockages are used because
# taps stand in the strip, which a partial blockage may not cover.
set strip_right [expr {$east_x - 2.5}]
foreach y $result_y {
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {$strip_right - 10.0 + 2.0 * $i}]
        create_blockage -soft -region [list $x [expr {$y + 19.0}] [expr {$x + 1.0}] [expr {$y + 37.5}]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port goes to the north edge, in one group at the east end. Only M5
# is used, since its pitch keeps a mirrored copy on the top's tracks.
# A tile built into a frozen frame (FRAME_DEF) takes every signal pin's
# layer, shape and place from that layout, so that it drops into the same
# slot of the top.
set group_length 30.0
set group_end    [expr {$die_width - 1.0}]
if {[info exists ::env(FRAME_DEF)]} {
    set file [open $::env(FRAME_DEF)]
    set text [read $file]
    close $file
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> frame_pins]} {
        error "no PINS section in $::env(FRAME_DEF)"
    }
    set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \)}
    set framed 0
    foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pin_pattern $frame_pins] {
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -pin_size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
        incr framed
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] { $bpin setPlacementStatus PLACED }
    }
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_full_name $port}] {^V(DD|SS)$}]]
    if {$framed != $signal_ports} {
        error "$framed pins in the frame, $signal_ports signal ports in the netlist"
    }
    puts "Pins taken from the frame: $framed"
} else {
    set_io_pin_constraint -pin_names [get_ports *] \
        -region top:[format %.3f [expr {$group_end - $group_length}]]-[format %.3f $group_end]
    place_pins -hor_layers M4 -ver_layers M5
}
