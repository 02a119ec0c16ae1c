# ============================================================================
# spares.tcl
# Spare cell groups beside the result banks and over the logic
# ============================================================================
# Sourced by place.tcl after timing-driven global placement, ahead of repair
# and legalization. Every group has its own tie cell. Gates and ties are
# dont_touch, so repair leaves them alone. The flops hang on the clock port's
# net and stay free, so that the tree builder clocks them like any register.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Mix of one group
# ----------------------------------------------------------------------------
# The kit has no 2:1 multiplexer; AO22 with one of the group's inverters
# serves as one.
set spare_mix {
    flop  DFFHQNx1_ASAP7_75t_R 1
    nand  NAND2x1_ASAP7_75t_R  2
    nor   NOR2x1_ASAP7_75t_R   2
    aoi   AOI21x1_ASAP7_75t_R  1
    oai   OAI21x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R   1
    inv   INVx1_ASAP7_75t_R    2
    buf   BUFx2_ASAP7_75t_R    1
}

# The revised mix, for a tile laid out anew, follows what the metal-only
# fix took: NAND2 and AO22 ran out in the strip, and no AOI21 was used.
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) eq "revised"} {
    set spare_mix {
        flop  DFFHQNx1_ASAP7_75t_R 1
        nand  NAND2x1_ASAP7_75t_R  3
        nor   NOR2x1_ASAP7_75t_R   2
        aoi   AOI21x1_ASAP7_75t_R  1
        oai   OAI21x1_ASAP7_75t_R  1
        aoi22 AOI22x1_ASAP7_75t_R  1
        mux   AO22x1_ASAP7_75t_R   2
        inv   INVx1_ASAP7_75t_R    2
        buf   BUFx2_ASAP7_75t_R    1
    }
}
set tie_master  TIELOx1_ASAP7_75t_R
set clock_net   [[$block findBTerm clk] getNet]

proc add_group {name x y} {
    global block spare_mix tie_master clock_net
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $low
    set members [list $tie]

    foreach {kind master count} $spare_mix {
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_${kind}_$i]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $low
                }
            }
            lappend members $inst
        }
    }

    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![string match *_flop_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    return [llength $members]
}

# ----------------------------------------------------------------------------
# Strip beside the result banks
# ----------------------------------------------------------------------------
# The strip runs along each bank's west edge over the span of its write
# data pins, 2.5 to 12.5 um out, where the floorplan kept half the sites
# free. Ten groups per bank stand in two columns of five.
set strip_groups 10
set spare_count  0
set group_index  0

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *result* [$inst getName]]} continue
    set pin_low  {}
    set pin_high {}
    foreach iterm [$inst getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$pin_low eq "" || [$box yMin] < $pin_low} { set pin_low [$box yMin] }
        if {$pin_high eq "" || [$box yMax] > $pin_high} { set pin_high [$box yMax] }
    }
    set bank_left [[$inst getBBox] xMin]

    for {set i 0} {$i < $strip_groups} {incr i} {
        set column [expr {$i % 2}]
        set row    [expr {$i / 2}]
        set x [expr {$bank_left - int((4.5 + 5.0 * $column) * $dbu)}]
        set y [expr {$pin_low + ($pin_high - $pin_low) * (2 * $row + 1) / $strip_groups}]
        incr spare_count [add_group [format spare_g%02d $group_index] $x $y]
        incr group_index
    }
}

# ----------------------------------------------------------------------------
# Groups over the logic
# ----------------------------------------------------------------------------
# The rest stand on a 3 by 4 grid over the logic between the SRAM columns.
set logic_left  [[$block getCoreArea] xMin]
set logic_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[string match *sorted* [$inst getName]]} {
        set logic_left [expr {max($logic_left, [$box xMax])}]
    } else {
        set logic_right [expr {min($logic_right, [$box xMin])}]
    }
}
set core_bottom [[$block getCoreArea] yMin]
set core_top    [[$block getCoreArea] yMax]

for {set column 0} {$column < 3} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
        set x [expr {$logic_left + ($logic_right - $logic_left) * (2 * $column + 1) / 6}]
        set y [expr {$core_bottom + ($core_top - $core_bottom) * (2 * $row + 1) / 8}]
        incr spare_count [add_group [format spare_g%02d $group_index] $x $y]
        incr group_index
    }
}

puts "spares: $group_index groups, $spare_count cells"
