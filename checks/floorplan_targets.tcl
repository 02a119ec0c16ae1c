# ============================================================================
# floorplan_targets.tcl
# Floorplan and scan targets of a placed level
# ============================================================================
# openroad -exit -no_init checks/floorplan_targets.tcl, with DESIGN set and
# optionally DEF, ODB, BLOCK_DIR, FLOW_DIR and CHECKS (a subset of the
# groups). ODB names a database to read in place of the DEF, which unlike a
# DEF carries dont_touch.

set design   $::env(DESIGN)
set def_file build/$design/3_place.def
if {[info exists ::env(DEF)]} { set def_file $::env(DEF) }
set db_file  {}
if {[info exists ::env(ODB)]} { set db_file $::env(ODB) }
set flow_dir flow
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
set block_dir build
if {[info exists ::env(BLOCK_DIR)]} { set block_dir $::env(BLOCK_DIR) }

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set failures 0
set results  0

proc report {name ok figure limit} {
    global failures results
    incr results
    set status [expr {$ok ? "PASS" : "FAIL"}]
    if {!$ok} { incr failures }
    puts [format "%-4s  %-22s  %-34s  %s" $status $name $figure $limit]
}

proc note {name figure} {
    puts [format "%-4s  %-22s  %s" INFO $name $figure]
}

proc finish {} {
    global failures results design
    puts [format "%s: %d checks, %d failed" $design $results $failures]
    exit [expr {($failures > 0 || $results == 0) ? 1 : 0}]
}

# A group that stops on an error is reported as failed.
proc run_group {name body} {
    global groups
    if {$name ni $groups} return
    if {[catch {uplevel #0 $body} message] == 1} {
        report $name 0 "could not run" [lindex [split $message \n] 0]
    }
}

set all_groups {read utilization outline keepouts pins macros scan spares clock_gates layers}
set groups $all_groups
if {[info exists ::env(CHECKS)]} { set groups [concat read $::env(CHECKS)] }
foreach group $groups {
    if {$group ni $all_groups} {
        report checks 0 "unknown group $group" [join $all_groups ", "]
        finish
    }
}

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
switch $design {
    lsh_tile {
        set start_pct   53.0
        set plan_size   {88.0 150.0}
        set pin_count   190
        set macro_count 5
        set scan_chains {clk {0 1 2 3}}
    }
    lsh_merge {
        set start_pct   50.0
        set plan_size   {42.0 150.0}
        set pin_count   425
        set macro_count 0
        set scan_chains {clk {0 1 2 3}}
    }
    lsh_builder {
        set start_pct   {}
        set plan_size   {}
        set pin_count   237
        set macro_count 5
        set scan_chains {clk {20 21} ring_clk {22}}
    }
    default {
        report level 0 $design "lsh_tile, lsh_merge or lsh_builder"
        finish
    }
}

# Utilization counts cells and macros over the core, without taps or fill.
# The outline is sized at the starting target, so the floorplan must lie
# within 3 points of it. Scan flops, repair buffers and the clock tree add
# area later, and beyond 10 more points the halos and the low-density strip
# lose their room, so a placed level is held below the target plus 10.
set floorplan_band 3.0
set placed_margin  10.0
set size_band      0.10
set top_aspect     2.5
set aspect_band    0.01
set channel_max    12.0
set halo_um        2.0
set strip_reach    12.0
set chain_max      1500
# The four-lane tile's 6,130 flops on its four frozen scan ports give chains
# of 1,532 and 1,533, which the specification allows as about 1,500:
# CHAIN_MAX raises the bound to that.
if {[info exists ::env(CHAIN_MAX)]} { set chain_max $::env(CHAIN_MAX) }

# The placement stage adds the tile's spare cells. They come to 1 to 2% of
# the function cells, and half or more stand in the strip west of the result
# banks, over the span of the banks' write data pins.
set spare_share    {1.0 2.0}
set spare_strip    {2.5 12.5}
set spare_clock    clk
set spare_mix {
    DFFHQN 1  NAND2 2  NOR2 2  AOI21 1  OAI21 1  AOI22 1  AO22 1  INV 2  BUF 1  TIELO 1
}
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) eq "revised"} {
    set spare_mix {
        DFFHQN 1  NAND2 3  NOR2 2  AOI21 1  OAI21 1  AOI22 1  AO22 2  INV 2  BUF 1  TIELO 1
    }
}

# The floorplan fixes the gate of each SRAM in the first free sites beside
# the macro's clock pin, 2.5 um past its edge. The placer puts a register
# group's gate among the flops it clocks.
set macro_gate_reach    10.0
set register_gate_reach 30.0

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc bloat {rect distance} {
    lassign $rect x0 y0 x1 y1
    list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set x0 [expr {max($ax0, $bx0)}]
    set y0 [expr {max($ay0, $by0)}]
    set x1 [expr {min($ax1, $bx1)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} { return {} }
    list $x0 $y0 $x1 $y1
}

proc area {rect} {
    lassign $rect x0 y0 x1 y1
    expr {double($x1 - $x0) * ($y1 - $y0)}
}

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}
}

proc center {rect} {
    lassign $rect x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Die edge that a pin touches, or "inside".
proc pin_edge {rect} {
    global die
    lassign $rect x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    if {$y1 >= $dy1} { return north }
    if {$y0 <= $dy0} { return south }
    if {$x0 <= $dx0} { return west }
    if {$x1 >= $dx1} { return east }
    return inside
}

# Edge of an instance nearest the centroid of its signal pins.
proc signal_pin_edge {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [center [box [$iterm getBBox]]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { return none }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set distances [list west [expr {$x - $x0}] east [expr {$x1 - $x}] \
                        south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    lindex [lsort -real -stride 2 -index 1 $distances] 0
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# ----------------------------------------------------------------------------
# Views and layout
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef
if {$design eq "lsh_builder"} {
    foreach partition {lsh_tile lsh_merge} {
        lappend lef_files $block_dir/$partition/$partition.lef
    }
}

# A database carries its own views.
if {$db_file ne ""} {
    if {![file readable $db_file]} {
        report read 0 "missing $db_file" "the layout database"
        finish
    }
    if {[catch { read_db $db_file } message]} {
        report read 0 "error reading $db_file" [lindex [split $message \n] 0]
        finish
    }
} else {
    foreach file [concat $lef_files [list $def_file]] {
        if {![file readable $file]} {
            report read 0 "missing $file" "every view and the layout"
            finish
        }
    }
    if {[catch {
        foreach file $lef_files { read_lef $file }
        read_def $def_file
    } message]} {
        report read 0 "error reading $def_file" [lindex [split $message \n] 0]
        finish
    }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [box [$block getDieArea]]
set core  [box [$block getCoreArea]]

# The database must hold every component, pin and net that the DEF declares.
set loaded [list COMPONENTS [llength [$block getInsts]] \
                 PINS [llength [$block getBTerms]] \
                 NETS [llength [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]]]
if {$db_file ne ""} {
    set read_ok [expr {[dict get $loaded COMPONENTS] > 0}]
    report read $read_ok "[join [dict values $loaded] /] read" "components, pins, nets in the database"
} else {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set read_ok 1
    set counts {}
    dict for {section count} $loaded {
        if {![regexp -line "^\\s*$section\\s+(\\d+)\\s*;" $text -> declared]} { set declared 0 }
        lappend counts "$count/$declared"
        if {$count != $declared} { set read_ok 0 }
    }
    unset text
    report read $read_ok "[join $counts { }] read" "components, pins, nets as declared"
}
if {!$read_ok} finish

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Spare cells (spare_*) are counted apart from the function cells and are
# left out of the scan group. They take sites all the same, so the area,
# halo and strip figures go by every cell.
set macros     {}
set cells      {}
set function   {}
set spares     {}
set cell_area  0.0
set spare_area 0.0
set macro_area 0.0
set placed     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $size}]
    } elseif {![regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $size}]
        if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} { incr placed }
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
            set spare_area [expr {$spare_area + $size}]
        } else {
            lappend function $inst
        }
    }
}
set signal_pins [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]

set stage floorplan
if {$placed > 0} { set stage placed }
set core_area [area $core]
lassign [center $core] core_x core_y

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
run_group utilization {
    set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    if {$placed > 0 && $placed < [llength $cells]} {
        report placement 0 "$placed of [llength $cells] cells placed" "all or none"
    }
    if {$start_pct eq ""} {
        note utilization [format "%.1f%% at the %s stage, no target at this level" $used $stage]
    } elseif {$stage eq "floorplan"} {
        # The starting target is set on the synthesized netlist, so scan
        # flops count at the size of their plain twins here.
        set start_area [expr {$cell_area + $macro_area}]
        foreach inst $cells {
            set master [$inst getMaster]
            if {![regexp {^SDF([HL])(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] -> edge tail]} continue
            set plain [[ord::get_db] findMaster DFF${edge}QN$tail]
            if {$plain eq "NULL"} continue
            set start_area [expr {$start_area - double([$master getWidth] - [$plain getWidth]) * [$master getHeight]}]
        }
        set start_used [expr {100.0 * $start_area / $core_area}]
        set low  [expr {$start_pct - $floorplan_band}]
        set high [expr {$start_pct + $floorplan_band}]
        report utilization [expr {$start_used >= $low && $start_used <= $high}] \
            [format "%.1f%% before scan, %.1f%% with it" $start_used $used] [format "%.1f to %.1f%%" $low $high]
    } else {
        set high [expr {$start_pct + $placed_margin}]
        set figure [format "%.1f%% placed" $used]
        if {[llength $spares]} { append figure [format ", %.1f%% spares" [expr {100.0 * $spare_area / $core_area}]] }
        report utilization [expr {$used <= $high}] $figure [format "at most %.1f%%" $high]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
run_group outline {
    lassign $die x0 y0 x1 y1
    set width  [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]

    if {$design ne "lsh_builder"} {
        lassign $plan_size plan_width plan_height
        set ok [expr {abs($width / $plan_width - 1.0) <= $size_band && abs($height / $plan_height - 1.0) <= $size_band}]
        report outline $ok [format "%.3f x %.3f um" $width $height] \
            [format "plan %.0f x %.0f um within %.0f%%" $plan_width $plan_height [expr {100 * $size_band}]]
    } else {
        set aspect [expr {$width / $height}]
        report aspect [expr {abs($aspect / $top_aspect - 1.0) <= $aspect_band}] \
            [format "%.3f x %.3f um, %.3f:1" $width $height $aspect] \
            [format "%.1f:1 within %.0f%%" $top_aspect [expr {100 * $aspect_band}]]

        # Partitions in one row along the south edge, west to east.
        set row {}
        foreach inst $macros { lappend row [list [lindex [box [$inst getBBox]] 0] $inst] }
        set row [lmap item [lsort -integer -index 0 $row] { lindex $item 1 }]
        set order [lmap inst $row { $inst getName }]
        set expected {u_tile0 u_tile1 u_merge u_tile2 u_tile3}
        report "partition row" [expr {$order eq $expected}] [join $order " "] [join $expected " "]

        set gaps [list [um [expr {[lindex [box [[lindex $row 0] getBBox]] 0] - $x0}]]]
        foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
            lappend gaps [um [expr {[lindex [box [$east getBBox]] 0] - [lindex [box [$west getBBox]] 2]}]]
        }
        lappend gaps [um [expr {$x1 - [lindex [box [[lindex $row end] getBBox]] 2]}]]
        foreach inst $row { lappend gaps [um [expr {[lindex [box [$inst getBBox]] 1] - $y0}]] }
        set widest [tcl::mathfunc::max {*}$gaps]
        set narrowest [tcl::mathfunc::min {*}$gaps]
        report channels [expr {$narrowest > 0 && $widest <= $channel_max}] \
            [format "%.2f to %.2f um" $narrowest $widest] [format "above 0, at most %.1f um" $channel_max]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
run_group keepouts {
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { lappend hard [box [$blockage getBBox]] }
    }

    # Rows within the halo are cut, or a hard blockage covers them, and no
    # cell stands in it.
    set halo [expr {round($halo_um * $dbu)}]
    set row_hits 0
    set cell_hits 0
    foreach inst $macros {
        set zone [bloat [box [$inst getBBox]] $halo]
        foreach row [$block getRows] {
            set common [overlap [box [$row getBBox]] $zone]
            if {$common eq ""} continue
            set covered 0
            foreach rect $hard { if {[inside $common $rect]} { set covered 1 } }
            if {!$covered} { incr row_hits }
        }
        foreach cell $cells {
            if {[$cell getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
            if {[overlap [box [$cell getBBox]] $zone] ne ""} { incr cell_hits }
        }
    }
    if {[llength $macros] == 0} {
        note halos "no macros at this level"
    } else {
        report halos [expr {$row_hits == 0 && $cell_hits == 0}] \
            "[llength $macros] macros, $row_hits rows, $cell_hits cells in halo" \
            "none within $halo_um um"
    }

    # Low-density strip beside the result banks' pin edges.
    if {$design eq "lsh_tile"} {
        set reach [expr {round($strip_reach * $dbu)}]
        set rows_area 0.0
        foreach row [$block getRows] { set rows_area [expr {$rows_area + [area [box [$row getBBox]]]}] }
        set banks 0
        set banks_with_strip 0
        set strip_cells 0.0
        set strip_area 0.0
        foreach inst $macros {
            if {![string match *result* [$inst getName]]} continue
            incr banks
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            switch [signal_pin_edge $inst] {
                west    { set zone [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
                east    { set zone [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
                default { set zone {} }
            }
            set strip {}
            foreach blockage [$block getBlockages] {
                if {!([$blockage isSoft] || [$blockage getMaxDensity] > 0)} continue
                set rect [box [$blockage getBBox]]
                if {$zone ne "" && [inside $rect $zone]} { lappend strip $rect }
            }
            if {[llength $strip] == 0} continue
            incr banks_with_strip
            set extent [list [tcl::mathfunc::min {*}[lmap r $strip { lindex $r 0 }]] \
                             [tcl::mathfunc::min {*}[lmap r $strip { lindex $r 1 }]] \
                             [tcl::mathfunc::max {*}[lmap r $strip { lindex $r 2 }]] \
                             [tcl::mathfunc::max {*}[lmap r $strip { lindex $r 3 }]]]
            set strip_area [expr {$strip_area + [area $extent]}]
            foreach cell $cells {
                set common [overlap [box [$cell getBBox]] $extent]
                if {$common ne ""} { set strip_cells [expr {$strip_cells + [area $common]}] }
            }
        }
        report "low-density strip" [expr {$banks == 2 && $banks_with_strip == $banks}] \
            "$banks_with_strip of $banks result banks" "blockages within $strip_reach um of each pin edge"
        if {$stage eq "placed" && $strip_area > 0} {
            set strip_density [expr {100.0 * $strip_cells / $strip_area}]
            set average [expr {100.0 * $cell_area / $rows_area}]
            report "strip density" [expr {$strip_density < $average}] \
                [format "%.1f%% in the strip" $strip_density] [format "below the rows' %.1f%%" $average]
        }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins off their edge or their half of it.
proc misplaced {names edge {half {}}} {
    global edges block die
    lassign [center $die] die_x die_y
    set wrong {}
    foreach name $names {
        if {![dict exists $edges $name] || [dict get $edges $name] ne $edge} {
            lappend wrong $name
            continue
        }
        lassign [center [box [[$block findBTerm $name] getBBox]]] x y
        if {($half eq "east" && $x <= $die_x) || ($half eq "upper" && $y <= $die_y)} { lappend wrong $name }
    }
    return $wrong
}

proc first_few {names} {
    set shown [join [lrange $names 0 2] " "]
    if {[llength $names] > 3} { append shown " .." }
    expr {[llength $names] ? "off: $shown" : "all on it"}
}

run_group pins {
    set edges {}
    set unplaced {}
    foreach bterm $signal_pins {
        set name [$bterm getName]
        if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend unplaced $name
            continue
        }
        dict set edges $name [pin_edge [box [$bterm getBBox]]]
    }
    set total [llength $signal_pins]
    report "pin count" [expr {$total == $pin_count && [llength $unplaced] == 0}] \
        "$total pins, [llength $unplaced] unplaced" "$pin_count, all placed"

    switch $design {
        lsh_tile {
            set wrong [misplaced [dict keys $edges] north east]
            report "pins north" [expr {[llength $wrong] == 0}] [first_few $wrong] "north edge, east half"
        }
        lsh_merge {
            set west_data [bus_bits rd_data 128]
            set east_data [lrange [bus_bits rd_data 256] 128 end]
            set north [lmap name [dict keys $edges] { if {[string match rd_data* $name]} continue; set name }]
            set wrong [misplaced $north north]
            report "pins north" [expr {[llength $wrong] == 0}] [first_few $wrong] "all but rd_data on north"
            set wrong [misplaced $west_data west upper]
            report "rd_data west" [expr {[llength $wrong] == 0}] [first_few $wrong] "rd_data\[127:0\] upper west edge"
            set wrong [misplaced $east_data east upper]
            report "rd_data east" [expr {[llength $wrong] == 0}] [first_few $wrong] "rd_data\[255:128\] upper east edge"
        }
        lsh_builder {
            set frozen [concat hit_valid hit_last [bus_bits hit_data 40] adj_ready \
                               hit_ready adj_valid [bus_bits adj_data 136]]
            set wrong [misplaced [concat clk rst_n $frozen] north]
            report "stream pins north" [expr {[llength $wrong] == 0}] [first_few $wrong] "clk, rst_n and streams north"

            set west_pins [concat ring_clk ring_rst_n ring_in ring_shift ring_update ring_out \
                                  scan_mode scan_en [bus_bits scan_in 23] [bus_bits scan_out 23]]
            set wrong [misplaced $west_pins west]
            report "ring and scan west" [expr {[llength $wrong] == 0}] [first_few $wrong] "west edge"

            # Frozen order, west to east, with clk and rst_n west of it.
            set positions {}
            foreach name [concat clk rst_n $frozen] {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { lappend positions {} ; continue }
                lappend positions [lindex [center [box [$bterm getBBox]]] 0]
            }
            set breaks {}
            set previous {}
            foreach name $frozen x [lrange $positions 2 end] {
                if {$x eq "" || ($previous ne "" && $x <= $previous)} { lappend breaks $name }
                set previous $x
            }
            set group_west [lindex $positions 2]
            foreach name {clk rst_n} x [lrange $positions 0 1] {
                if {$x eq "" || $group_west eq "" || $x >= $group_west} { lappend breaks $name }
            }
            report "frozen pin order" [expr {[llength $breaks] == 0}] \
                [expr {[llength $breaks] ? "out of order: [join [lrange $breaks 0 2] { }]" : "[llength $frozen] pins in order"}] \
                "hit_valid .. adj_data\[135\] west to east"

            set merge [$block findInst u_merge]
            set group_x [expr {([lindex $positions 2] + [lindex $positions end]) / 2.0}]
            set ok 0
            if {$merge ne "NULL"} {
                lassign [box [$merge getBBox]] mx0 my0 mx1 my1
                set ok [expr {$group_x >= $mx0 && $group_x <= $mx1}]
            }
            report "stream group" $ok [format "centre at %.1f um" [um $group_x]] "over u_merge"
        }
    }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
run_group macros {
    set masters [lsort [lmap inst $macros { [$inst getMaster] getName }]]
    if {$design eq "lsh_tile"} {
        set expected {fakeram7_256x34 fakeram_256x64 fakeram_256x64 fakeram_256x64 fakeram_256x64}
        report "macro count" [expr {$masters eq $expected}] "[llength $macros] macros" "4 fakeram_256x64, 1 fakeram7_256x34"

        # An east column macro faces its pins west, a west column macro east.
        # A north or south pin edge fails wherever the macro stands.
        set wrong {}
        foreach inst $macros {
            set x [lindex [center [box [$inst getBBox]]] 0]
            switch [signal_pin_edge $inst] {
                west    { set ok [expr {$x > $core_x}] }
                east    { set ok [expr {$x < $core_x}] }
                default { set ok 0 }
            }
            if {!$ok} { lappend wrong "[$inst getName] [$inst getOrient]" }
        }
        report "macro pin edges" [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "away: [lindex $wrong 0]" : "all face the other column"}] \
            "east column west, west column east"

        # Result banks at the north end of the column nearer the pin group.
        set pin_x 0.0
        foreach bterm $signal_pins { set pin_x [expr {$pin_x + [lindex [center [box [$bterm getBBox]]] 0]}] }
        set pin_x [expr {$pin_x / max(1, [llength $signal_pins])}]
        set ok 1
        set results_found 0
        foreach bank $macros {
            if {![string match *result* [$bank getName]]} continue
            incr results_found
            lassign [box [$bank getBBox]] bx0 by0 bx1 by1
            lassign [center [list $bx0 $by0 $bx1 $by1]] x y
            if {($x - $core_x) * ($pin_x - $core_x) <= 0} { set ok 0 }
            foreach other $macros {
                if {[string match *result* [$other getName]]} continue
                lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
                if {$ox0 < $bx1 && $ox1 > $bx0 && $oy1 > $by0} { set ok 0 }
            }
        }
        set side [expr {$pin_x > $core_x ? "east" : "west"}]
        report "result banks" [expr {$ok && $results_found == 2}] "$results_found banks, pin group $side" \
            "north end of the column by the pins"

        # The result and arrival banks form the column by the pin group and
        # the sorted banks the other, each against its core edge. A macro
        # within its halo of the edge leaves no row beside it, so that
        # counts as against it. The pin edges are left to the check above.
        set opposite   [expr {$side eq "east" ? "west" : "east"}]
        set edge_reach [expr {round($halo_um * $dbu)}]
        lassign $core cx0 cy0 cx1 cy1
        set wrong {}
        set counts {east 0 west 0}
        foreach inst $macros {
            set name [$inst getName]
            switch -glob $name {
                *result* - *arrival* { set column $side }
                *sorted*             { set column $opposite }
                default              { lappend wrong "$name unknown"; continue }
            }
            lassign [box [$inst getBBox]] x0 y0 x1 y1
            set found [expr {($x0 + $x1) / 2.0 > $core_x ? "east" : "west"}]
            set gap   [expr {$column eq "west" ? $x0 - $cx0 : $cx1 - $x1}]
            if {$found ne $column} {
                lappend wrong "$name $found"
            } elseif {$gap > $edge_reach} {
                lappend wrong [format "%s %.2f um in" $name [um $gap]]
            }
            dict incr counts $found
        }
        report "macro columns" [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "off: [lindex $wrong 0]" : "[dict get $counts east] east, [dict get $counts west] west, on their edges"}] \
            "result, arrival $side, sorted $opposite, against the edge"
    } elseif {$design eq "lsh_merge"} {
        report "macro count" [expr {[llength $macros] == 0}] "[llength $macros] macros" "none"
    } else {
        report "partition count" [expr {[llength $macros] == $macro_count}] "[llength $macros] partitions" "4 tiles and 1 merge"

        # Each tile turns its pin group toward the merge.
        set merge [$block findInst u_merge]
        set wrong {}
        foreach inst $macros {
            if {![string match u_tile* [$inst getName]]} continue
            lassign [center [box [$inst getBBox]]] x y
            set pins_x 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                set pins_x [expr {$pins_x + [lindex [center [box [$iterm getBBox]]] 0]}]
                incr count
            }
            if {$merge eq "NULL" || $count == 0} { lappend wrong [$inst getName]; continue }
            set merge_x [lindex [center [box [$merge getBBox]]] 0]
            if {($pins_x / $count - $x) * ($merge_x - $x) <= 0} { lappend wrong "[$inst getName] [$inst getOrient]" }
        }
        report "tile pin groups" [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "away: [lindex $wrong 0]" : "all face u_merge"}] "toward u_merge"

        # Only u_tile2 and u_tile3 are mirrored, about the vertical axis.
        # Any other turn takes a partition's north pins off the strip or
        # swaps the merge's west and east read data.
        set expected {u_tile0 R0 u_tile1 R0 u_merge R0 u_tile2 MY u_tile3 MY}
        set wrong {}
        dict for {name orient} $expected {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend wrong "$name missing"
            } elseif {[$inst getOrient] ne $orient} {
                lappend wrong "$name [$inst getOrient]"
            }
        }
        report "partition orientation" [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "off: [lindex $wrong 0]" : "u_tile2, u_tile3 MY, others R0"}] \
            "u_tile2, u_tile3 mirrored (MY), others R0"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_path_cell {master} {
    regexp {^(BUF|INV|CKINV|HB)} $master
}

proc is_flop {inst} {
    regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

# Next scan inputs (SI pins, partition scan_in pins) or scan_out ports
# reached from a net, through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list partition "[$inst getName]/$pin"]
            } elseif {[is_path_cell $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $found
}

# Port or pin at the root of a clock net, through buffers and clock gates.
proc clock_root {net} {
    global root_of
    set start $net
    if {[info exists root_of($start)]} { return $root_of($start) }
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [set root_of($start) [$bterm getName]] }
        }
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [set root_of($start) undriven] }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set input  {}
        if {[is_path_cell $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        } else {
            return [set root_of($start) "[$inst getName]/[[$driver getMTerm] getName]"]
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return [set root_of($start) undriven] }
    }
    return [set root_of($start) loop]
}

run_group scan {
    set storage {}
    set scan_flops 0
    foreach inst $function {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            incr scan_flops
        } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
            lappend storage [$inst getName]
        }
    }
    set figure "$scan_flops scan, [llength $storage] plain"
    set spare_flops [llength [lmap inst $spares { if {![is_flop $inst]} continue; set inst }]]
    if {$spare_flops} { append figure ", $spare_flops spare" }
    report "scan flops" [expr {[llength $storage] == 0}] $figure "every flop an SDF cell"

    if {$stage eq "floorplan"} {
        note "scan chains" "stitched after the first global placement, not yet"
        return
    }

    set chained 0
    set chain_count 0
    set expected_count 0
    dict for {clock indexes} $scan_chains {
        foreach index $indexes {
            incr expected_count
            set bterm [$block findBTerm "scan_in\[$index\]"]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                report "scan chain $index" 0 "no scan_in\[$index\] net" "scan_in to scan_out"
                continue
            }
            set net [$bterm getNet]
            set length 0
            set clocks {}
            set end "open"
            set seen {}
            while 1 {
                set loads [scan_loads $net]
                if {[llength $loads] != 1} {
                    if {[llength $loads] > 1} { set end "fork after $length flops" }
                    break
                }
                lassign [lindex $loads 0] kind target
                if {$kind ne "flop"} { set end $target; break }
                if {[dict exists $seen $target]} { set end "loop"; break }
                dict set seen $target 1
                incr length
                set clock_net [[$target findITerm CLK] getNet]
                set root [expr {$clock_net eq "NULL" ? "unclocked" : [clock_root $clock_net]}]
                if {$root ni $clocks} { lappend clocks $root }
                set net [[$target findITerm QN] getNet]
                if {$net eq "NULL"} { set end "QN open"; break }
            }
            incr chained $length
            if {$length > 0 || [string match *scan_in* $end]} { incr chain_count }

            # An own chain must not run into a partition.
            if {[string match *scan_in* $end]} {
                report "scan chain $index" 0 "enters $end" "own flops only"
                continue
            }
            set ok [expr {$end eq "scan_out\[$index\]" && $clocks eq [list $clock] && $length > 0 && $length <= $chain_max}]
            report "scan chain $index" $ok \
                "$length flops, [join $clocks ,], to $end" "$clock only, 1 to $chain_max flops, to scan_out\[$index\]"
        }
    }

    # Partition chains pass straight from the top's ports to the partition.
    if {$design eq "lsh_builder"} {
        set owners {u_tile0 0 u_tile1 4 u_tile2 8 u_tile3 12 u_merge 16}
        set wrong {}
        dict for {owner first} $owners {
            for {set k 0} {$k < 4} {incr k} {
                set index [expr {$first + $k}]
                set bterm [$block findBTerm "scan_in\[$index\]"]
                set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
                if {$loads ne [list [list partition "$owner/scan_in\[$k\]"]]} { lappend wrong "scan_in\[$index\]" }
                set iterm [[$block findInst $owner] findITerm "scan_out\[$k\]"]
                set loads [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [scan_loads [$iterm getNet]]}]
                if {$loads ne [list [list port "scan_out\[$index\]"]]} { lappend wrong "scan_out\[$index\]" }
            }
        }
        report "partition scan ports" [expr {[llength $wrong] == 0}] \
            [expr {[llength $wrong] ? "wrong: [join [lrange $wrong 0 2] { }]" : "40 ports wired to their partitions"}] \
            "scan ports 0 to 19 to the partitions"
    }

    report "scan chain count" [expr {$chain_count == $expected_count}] "$chain_count chains" "$expected_count"
    report "chained flops" [expr {$chained == $scan_flops}] "$chained of $scan_flops" "every scan flop on a chain"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The first three names and a count of the rest, for a figure.
proc first_names {label names} {
    set shown [join [lrange $names 0 2] " "]
    if {[llength $names] > 3} { append shown " +[expr {[llength $names] - 3}]" }
    return "$label: $shown"
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)x} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

run_group spares {
    if {$design ne "lsh_tile"} {
        note spares "none at this level"
        return
    }
    if {$stage eq "floorplan"} {
        note spares "added after global placement, not yet"
        return
    }

    # Share of the function cells
    lassign $spare_share low high
    set share [expr {100.0 * [llength $spares] / max(1, [llength $function])}]
    report "spare count" [expr {$share >= $low && $share <= $high}] \
        [format "%d for %d cells, %.2f%%" [llength $spares] [llength $function] $share] \
        [format "%.1f to %.1f%% of the function cells" $low $high]
    if {[llength $spares] == 0} return

    # Strip beside the result banks
    lassign $spare_strip near far
    set zones {}
    foreach inst $macros {
        if {![string match *result* [$inst getName]]} continue
        set pin_low  {}
        set pin_high {}
        foreach iterm [$inst getITerms] {
            if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
            lassign [box [$iterm getBBox]] x0 y0 x1 y1
            if {$pin_low eq "" || $y0 < $pin_low} { set pin_low $y0 }
            if {$pin_high eq "" || $y1 > $pin_high} { set pin_high $y1 }
        }
        if {$pin_low eq ""} continue
        set west [lindex [box [$inst getBBox]] 0]
        lappend zones [list [expr {$west - round($far * $dbu)}] $pin_low [expr {$west - round($near * $dbu)}] $pin_high]
    }
    set in_strip 0
    foreach inst $spares {
        foreach zone $zones {
            if {[inside [box [$inst getBBox]] $zone]} { incr in_strip; break }
        }
    }
    report "spare strip" [expr {[llength $zones] == 2 && 2 * $in_strip >= [llength $spares]}] \
        "$in_strip of [llength $spares] by [llength $zones] banks" \
        "at least half, $near to $far um west of the result banks"

    # A DEF has no dont_touch, so only a database shows it.
    set gates [lmap inst $spares { if {[is_flop $inst]} continue; set inst }]
    if {$db_file eq ""} {
        note "spare dont_touch" "not carried by a DEF, read the layout with ODB"
    } else {
        set loose [lmap inst $gates { if {[$inst isDoNotTouch]} continue; $inst getName }]
        report "spare dont_touch" [expr {[llength $loose] == 0}] \
            [expr {[llength $loose] ? [first_names loose $loose] : "[llength $gates] gates and ties"}] \
            "every spare gate and tie"
    }

    # Inputs on tie nets, flop clocks on the clock
    set tied 0
    set clocked 0
    set wrong {}
    foreach inst $spares {
        set flop [is_flop $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend wrong "[$inst getName]/$pin"
            } elseif {$flop && $pin eq "CLK"} {
                if {[clock_root $net] eq $spare_clock} { incr clocked } else { lappend wrong "[$inst getName]/$pin" }
            } elseif {[is_tie_net $net]} {
                incr tied
            } else {
                lappend wrong "[$inst getName]/$pin"
            }
        }
    }
    report "spare inputs" [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [first_names off $wrong] : "$tied tied, $clocked clocked"}] \
        "tie nets, flop CLK on $spare_clock"

    # Mix of every group
    set groups_found {}
    foreach inst $spares {
        set name [$inst getName]
        if {![regexp {^(spare_g[0-9]+)_} $name -> group]} { set group $name }
        if {![regexp {^([A-Z0-9]+)x} [[$inst getMaster] getName] -> family]} { set family other }
        dict update groups_found $group kinds { dict incr kinds $family }
    }
    set off {}
    dict for {group kinds} $groups_found {
        set counts {}
        foreach family [lsort -unique [concat [dict keys $kinds] [dict keys $spare_mix]]] {
            set count [expr {[dict exists $kinds $family] ? [dict get $kinds $family] : 0}]
            set want  [expr {[dict exists $spare_mix $family] ? [dict get $spare_mix $family] : 0}]
            if {$count != $want} { lappend counts "$family $count" }
        }
        if {[llength $counts]} { lappend off "$group [join $counts { }]" }
    }
    set figure "[dict size $groups_found] groups"
    if {[llength $off]} {
        set figure "[llength $off] off, [lindex $off 0]"
    }
    report "spare mix" [expr {[llength $off] == 0}] $figure "each group [join $spare_mix { }]"
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Scan shift must force every gate open, so its SE pin comes from scan_en
# through buffers and an even count of inverters.
proc from_scan_enable {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "scan_en" && !$inverted}] }
        }
        set driver {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {![is_path_cell $master]} { return 0 }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Flops clocked from a net, through clock buffers, inverters and gates.
proc clock_sinks {net} {
    set flops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[is_flop $inst]} {
                if {$pin eq "CLK"} { lappend flops $inst }
            } elseif {[is_path_cell $master] || ([string match ICG* $master] && $pin eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return $flops
}

proc manhattan {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

run_group clock_gates {
    set gates [lmap inst $function { if {![string match ICG* [[$inst getMaster] getName]]} continue; set inst }]
    if {[llength $gates] == 0} {
        note "clock gates" "none at this level"
        return
    }

    # Scan enable
    set wrong {}
    foreach inst $gates {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![from_scan_enable $net]} { lappend wrong [$inst getName] }
    }
    report "gate scan enable" [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [first_names "[llength $wrong] of [llength $gates] off" $wrong] : "[llength $gates] gates from scan_en"}] \
        "scan_en through buffers, inverter pairs"

    # SRAM gates by their clock pin, the others by the flops they clock
    set macro_gates    {}
    set register_gates {}
    set macro_far      {}
    set register_far   {}
    set idle           {}
    set macro_worst    0.0
    set register_worst 0.0
    set gated          {}
    foreach inst $gates {
        set position [center [box [$inst getBBox]]]
        set net [[$inst findITerm GCLK] getNet]
        set pins {}
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] && [$master getName] ni {lsh_tile lsh_merge} && [[$iterm getMTerm] getName] eq "clk"} {
                    lappend pins $iterm
                }
            }
        }

        if {[llength $pins]} {
            lappend macro_gates $inst
            set farthest 0.0
            foreach iterm $pins {
                lappend gated [[$iterm getInst] getName]
                set farthest [expr {max($farthest, [manhattan $position [center [box [$iterm getBBox]]]])}]
            }
            set macro_worst [expr {max($macro_worst, $farthest)}]
            if {$farthest > $macro_gate_reach} { lappend macro_far [$inst getName] }
            continue
        }

        lappend register_gates $inst
        set flops [expr {$net eq "NULL" ? {} : [clock_sinks $net]}]
        if {[llength $flops] == 0} {
            lappend idle [$inst getName]
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach flop $flops {
            lassign [center [box [$flop getBBox]]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centroid [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
        set distance [manhattan $position $centroid]
        set register_worst [expr {max($register_worst, $distance)}]
        if {$distance > $register_gate_reach} { lappend register_far [$inst getName] }
    }

    set macro_pins 0
    set ungated {}
    foreach inst $macros {
        set master [$inst getMaster]
        if {[$master getName] in {lsh_tile lsh_merge} || [$inst findITerm clk] eq "NULL"} continue
        incr macro_pins
        if {[$inst getName] ni $gated} { lappend ungated [$inst getName] }
    }
    if {[llength $macro_gates]} {
        set figure [format "%d gates, worst %.2f um" [llength $macro_gates] $macro_worst]
        if {[llength $macro_far]} { set figure "[first_names "[llength $macro_far] far" $macro_far], worst [format %.2f $macro_worst] um" }
        report "macro clock gates" [expr {[llength $macro_far] == 0}] $figure \
            [format "within %.0f um of the macro clock pin" $macro_gate_reach]
    }
    if {[llength $ungated]} {
        note "macro clock gates" [first_names "[llength $ungated] of $macro_pins macros ungated" $ungated]
    }

    if {[llength $register_gates] == 0} return
    if {$stage eq "floorplan"} {
        note "register clock gates" "[llength $register_gates] placed with the cells, not yet"
        return
    }
    if {[llength $idle]} {
        set figure [first_names "[llength $idle] without flops" $idle]
    } elseif {[llength $register_far]} {
        set figure "[first_names "[llength $register_far] far" $register_far], worst [format %.2f $register_worst] um"
    } else {
        set figure [format "%d gates, worst %.2f um" [llength $register_gates] $register_worst]
    }
    report "register clock gates" [expr {[llength $idle] == 0 && [llength $register_far] == 0}] $figure \
        [format "within %.0f um of their flops' centroid" $register_gate_reach]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# The level's top layer is the specification's, from its locked limits.
# Routed wires are left to sign-off, which holds them to the same layer.
run_group layers {
    set limits [open signoff/$design.limits.toml]
    set text [read $limits]
    close $limits
    if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $text -> top_layer]} { error "no top_layer in signoff/$design.limits.toml" }
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]

    set high {}
    foreach bterm $signal_pins {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} { lappend high "[$bterm getName] [$layer getName]" }
            }
        }
    }
    report "pin layers" [expr {[llength $high] == 0}] \
        [expr {[llength $high] ? "above: [lindex $high 0]" : "none above $top_layer"}] "$top_layer and below"

    # The router's layer range, as the flow's own scripts set it.
    set flow [interp create]
    $flow eval {proc unknown args {}}
    $flow eval [list set ::env(DESIGN) $design]
    $flow eval [list set ::env(BUILD_DIR) build/$design]
    $flow eval {unset -nocomplain ::env(PNR_HOOKS)}
    $flow eval [list source $flow_dir/setup.tcl]
    $flow eval {proc set_routing_layers args { lappend ::ranges $args }}
    foreach file [lsort [glob $flow_dir/*.tcl]] {
        set channel [open $file]
        set script [read $channel]
        close $channel
        foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $script] { $flow eval $line }
    }
    set ranges [expr {[$flow eval {info exists ::ranges}] ? [$flow eval {set ::ranges}] : {}}]
    interp delete $flow

    set highest {}
    set highest_level 0
    foreach arguments $ranges {
        foreach {option range} $arguments {
            if {$option ni {-signal -clock}} continue
            set layer [$tech findLayer [lindex [split $range -] end]]
            if {$layer eq "NULL"} { error "unknown layer in set_routing_layers $arguments" }
            if {[$layer getRoutingLevel] > $highest_level} {
                set highest_level [$layer getRoutingLevel]
                set highest [$layer getName]
            }
        }
    }
    report "router layers" [expr {[llength $ranges] > 0 && $highest_level > 0 && $highest_level <= $top_level}] \
        [expr {[llength $ranges] ? "up to $highest in [llength $ranges] settings" : "no setting found"}] "$top_layer and below"
}

finish
