# ============================================================================
# strip_zones.tcl
# Spare strip beside each result bank of the tile
# ============================================================================
# A cell lies in the strip when it stands wholly inside the zone west of a
# result bank, 2.5 to 12.5 um out and over the span of the bank's write
# data pins, as the floorplan check reads it.

proc strip_zones {block dbu} {
    set zones {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match *result* [$inst getName]]} continue
        set spans {}
        foreach iterm [$inst getITerms] {
            if {[string match wd_in* [[$iterm getMTerm] getName]]} {
                lappend spans [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
            }
        }
        set west [[$inst getBBox] xMin]
        lappend zones [list [expr {$west - round(12.5 * $dbu)}] [tcl::mathfunc::min {*}$spans] \
                            [expr {$west - round(2.5 * $dbu)}] [tcl::mathfunc::max {*}$spans]]
    }
    if {[llength $zones] != 2} {
        error "strip zones: found [llength $zones] result banks, expected 2"
    }
    return $zones
}

proc in_strip {inst zones} {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}
