# ============================================================================
# eco_tile.tcl
# Distance-code ECO on the routed, signed-off tile
# ============================================================================
# Reads the frozen tile (FROZEN_DIR) with its extracted parasitics and the
# code cone of the patched netlist (CONE, from eco_cone.tcl), and writes the
# changed tile to BUILD_DIR. Only new cells move: every start cell is locked
# around legalization and kept out of repair.

source flow/setup.tcl

set frozen  $::env(FROZEN_DIR)
set reports $build/reports
file mkdir $reports

read_db $frozen/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $frozen/6_final.spef

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Encoder paths
# ----------------------------------------------------------------------------
# The code bits of the result word registers and the registers' own paths
# into the result banks, reported before and after the change.
proc code_registers {} {
    set found {}
    foreach cell [get_cells -quiet u_result.word*] {
        if {![regexp {word\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> bit]} continue
        if {$bit % 16 >= 8} { lappend found $cell }
    }
    if {[llength $found] != 32} { error "found [llength $found] code bit registers, not 32" }
    return $found
}

proc data_pins {registers} {
    set found {}
    foreach pin [get_pins -of_objects $registers] {
        if {[string match */D [get_full_name $pin]]} { lappend found $pin }
    }
    return $found
}

proc report_encoder {label} {
    global reports
    set registers [code_registers]
    set into [data_pins $registers]
    set stream [open $reports/eco_${label}.rpt w]
    foreach {scene kind} {func_SS max func_FF min shift_SS max shift_FF min} {
        set worst_in  [worst_slack_of [list -to $into] $kind $scene]
        set worst_out [worst_slack_of [list -from $registers] $kind $scene]
        puts $stream [format "%-10s %-4s design_wns %8.1f design_tns %10.1f encoder_in %8.1f encoder_out %8.1f" \
            $scene $kind [worst_slack -$kind -scene $scene] [total_negative_slack -$kind -scene $scene] \
            $worst_in $worst_out]
    }
    close $stream
    report_checks -path_delay max -scenes func_SS -to $into \
        -format full_clock_expanded -digits 1 > $reports/eco_${label}_encoder_setup.rpt
    puts [exec cat $reports/eco_${label}.rpt]
}

proc worst_slack_of {through kind scene} {
    set paths [find_timing_paths {*}$through -path_delay $kind -scenes $scene -group_path_count 1]
    if {[llength $paths] == 0} { return nan }
    get_property [lindex $paths 0] slack
}

report_encoder before

# ----------------------------------------------------------------------------
# Cone of the new netlist
# ----------------------------------------------------------------------------
set targets {}
set cells   {}
set inputs  {}
set outputs {}
set leaves  [dict create]
set stream [open $::env(CONE)]
while {[gets $stream line] >= 0} {
    switch [lindex $line 0] {
        target { lappend targets [lrange $line 1 end] }
        cell   { lappend cells   [lrange $line 1 end] }
        pin    { lappend inputs  [lrange $line 1 end] }
        output { lappend outputs [lrange $line 1 end] }
        leaf   { dict set leaves [lindex $line 1] [lrange $line 2 end] }
        default { error "unknown cone line: $line" }
    }
}
close $stream
puts "cone: [llength $cells] cells, [dict size $leaves] leaf nets, [llength $targets] code bits"

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------
# Each net's pins are noted, so that every net whose pins change is found
# and routed again at the end.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    lsort $pins
}

set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_pins [$net getName] [net_pins $net]
}
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
}

remove_fillers

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -start_incremental

# ----------------------------------------------------------------------------
# Strip beside the result banks
# ----------------------------------------------------------------------------
# As the floorplan and the spare cells find it: 2.5 to 12.5 um west of the
# banks, over the span of their write data pins.
set strip_low  {}
set strip_high {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *result* [$inst getName]]} continue
    set strip_right [expr {[[$inst getBBox] xMin] - int(2.5 * $dbu)}]
    foreach iterm [$inst getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$strip_low eq "" || [$box yMin] < $strip_low} { set strip_low [$box yMin] }
        if {$strip_high eq "" || [$box yMax] > $strip_high} { set strip_high [$box yMax] }
    }
}
set strip_left [expr {$strip_right - int(10.0 * $dbu)}]

# ----------------------------------------------------------------------------
# Nets of the cone
# ----------------------------------------------------------------------------
# A leaf is the net on the same register pin in the start database. The
# cone's loads hang on a buffer beside that register, since the registers
# are single-strength and the cone stands up to 70 um away. Every other net
# of the cone is new.
set net_of       [dict create]
set leaf_buffers {}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {name leaf} $leaves {
    if {[lindex $leaf 0] eq "register"} {
        lassign $leaf kind register pin
        set inst [$block findInst $register]
        if {$inst eq "NULL"} { error "leaf register $register is not in the start database" }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "leaf pin $register/$pin has no net" }
        set index [llength $leaf_buffers]
        set buffer [odb::dbInst_create $block $buffer_master "eco_leaf_buffer$index"]
        set buffered [odb::dbNet_create $block "eco_leaf_net$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        set box [$inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend leaf_buffers [$buffer getName]
        dict set net_of $name $buffered
    } else {
        dict set net_of $name [[$block findBTerm [lindex $leaf 1]] getNet]
    }
}
set created_nets 0
foreach output $outputs {
    lassign $output cell pin name
    dict set net_of $name [odb::dbNet_create $block "eco_net[incr created_nets]"]
}

# ----------------------------------------------------------------------------
# Cells of the cone
# ----------------------------------------------------------------------------
# Positions come from the registers around the cone, by averaging over its
# connections, and are then spread over the strip in the same order.
set location [dict create]
set sinks    [dict create]
set loads_of [dict create]
set spread   [dict create]
set spread_x [dict create]
set inst_of  [dict create]
dict for {name leaf} $leaves {
    if {[lindex $leaf 0] eq "register"} {
        set box [[$block findInst [lindex $leaf 1]] getBBox]
        dict set location net:$name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
foreach target $targets {
    lassign $target register pin name
    set box [[$block findInst $register] getBBox]
    dict lappend sinks $name [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set driver_of [dict create]
foreach output $outputs {
    lassign $output cell pin name
    dict set driver_of $name $cell
}
set nets_of_cell [dict create]
foreach input $inputs {
    lassign $input cell pin name
    dict lappend nets_of_cell $cell $name
    if {[dict exists $driver_of $name]} { dict lappend loads_of $name $cell }
}
foreach output $outputs {
    lassign $output cell pin name
    dict lappend nets_of_cell $cell $name
}

set middle [list [expr {($strip_left + $strip_right) / 2.0}] [expr {($strip_low + $strip_high) / 2.0}]]
foreach cell $cells { dict set location [lindex $cell 0] $middle }
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach cell $cells {
        set name [lindex $cell 0]
        set x 0.0
        set y 0.0
        set count 0
        foreach net [dict get $nets_of_cell $name] {
            set points {}
            if {[dict exists $location net:$net]} { lappend points [dict get $location net:$net] }
            if {[dict exists $driver_of $net] && [dict get $driver_of $net] ne $name} {
                lappend points [dict get $location [dict get $driver_of $net]]
            }
            if {[dict exists $loads_of $net]} {
                foreach load [dict get $loads_of $net] {
                    if {$load ne $name} { lappend points [dict get $location $load] }
                }
            }
            if {[dict exists $sinks $net]} { lappend points {*}[dict get $sinks $net] }
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count} { dict set next $name [list [expr {$x / $count}] [expr {$y / $count}]] }
    }
    dict for {name point} $next { dict set location $name $point }
}

# The cells are spread over a part of the strip, in the order that the
# averaging gave them in x and in y. That part is centred on the cells'
# middle and sized for about a third of its sites, since the strip's own
# logic holds much of the rest.
set names [lmap cell $cells { lindex $cell 0 }]
set count [llength $names]
set cone_area 0.0
foreach cell $cells {
    set master [[ord::get_db] findMaster [lindex $cell 1]]
    set cone_area [expr {$cone_area + double([$master getWidth]) * [$master getHeight]}]
}
set part_height [expr {max(20.0 * $dbu, $cone_area / 0.35 / ($strip_right - $strip_left))}]
set middle_y [lindex [lsort -real [lmap name $names { lindex [dict get $location $name] 1 }]] [expr {$count / 2}]]
set part_low  [expr {max($strip_low, min($strip_high - $part_height, $middle_y - $part_height / 2))}]
set part_high [expr {min($strip_high, $part_low + $part_height)}]

proc rank_by {names axis} {
    upvar 1 location location
    set keyed [lmap name $names { list [lindex [dict get $location $name] $axis] $name }]
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}
set rank 0
foreach name [rank_by $names 0] {
    dict set spread_x $name [expr {int($strip_left + ($strip_right - $strip_left) * ($rank + 0.5) / $count)}]
    incr rank
}
set rank 0
foreach name [rank_by $names 1] {
    dict set spread $name [list [dict get $spread_x $name] [expr {int($part_low + ($part_high - $part_low) * ($rank + 0.5) / $count)}]]
    incr rank
}
puts [format "eco: cone spread over x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {$strip_left / double($dbu)}] [expr {$strip_right / double($dbu)}] \
    [expr {$part_low / double($dbu)}] [expr {$part_high / double($dbu)}]]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A cone gate whose kind a free spare offers within 10 um of its place takes
# that spare, at the gate's own threshold voltage.
proc base_name {master} { regsub {_ASAP7_75t_[A-Z]+$} $master {} }

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    if {[string match *_flop_* [$inst getName]]} continue
    dict lappend free_spares [base_name [[$inst getMaster] getName]] $inst
}

set reach     [expr {10.0 * $dbu}]
set new_insts {}
set used      {}
foreach cell $cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "master $master_name not found" }
    lassign [dict get $spread $name] x y

    set chosen {}
    set kind [base_name $master_name]
    if {[dict exists $free_spares $kind]} {
        set best {}
        foreach spare [dict get $free_spares $kind] {
            set sx [[$spare getBBox] xMin]
            set sy [[$spare getBBox] yMin]
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
                set best [list $distance $spare]
            }
        }
        if {$best ne ""} {
            set chosen [lindex $best 1]
            dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $chosen]
        }
    }

    if {$chosen ne ""} {
        $chosen setDoNotTouch 0
        foreach iterm [$chosen getITerms] {
            set tie [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND} || $tie eq "NULL"} continue
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
        if {[[$chosen getMaster] getName] ne $master_name} { $chosen swapMaster $master }
        dict set inst_of $name $chosen
        lappend used [list [$chosen getName] $name $master_name]
    } else {
        set inst [odb::dbInst_create $block $master "eco_[string trim $name _\\]"]
        if {$inst eq "NULL"} { set inst [odb::dbInst_create $block $master "eco_cell[llength $new_insts]"] }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set inst_of $name $inst
        lappend new_insts [$inst getName]
    }
}

foreach input $inputs {
    lassign $input cell pin name
    set iterm [[dict get $inst_of $cell] findITerm $pin]
    $iterm connect [dict get $net_of $name]
}
foreach output $outputs {
    lassign $output cell pin name
    [[dict get $inst_of $cell] findITerm $pin] connect [dict get $net_of $name]
}

# ----------------------------------------------------------------------------
# Code bits onto the new cone
# ----------------------------------------------------------------------------
# The old code nets lose their register loads. Gates left without a load
# are the old encoder and are removed, back to the registers.
set old_nets {}
foreach target $targets {
    lassign $target register pin name
    set iterm [[$block findInst $register] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $net_of $name]
}

set removed {}
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}
set queue [lsort -unique $old_nets]
while {[llength $queue]} {
    set net   [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $new_insts] cone cells and [llength $leaf_buffers] leaf buffers added, [llength $used] spares used, [llength $removed] cells removed"

global_connect

# ----------------------------------------------------------------------------
# Legal places and repair
# ----------------------------------------------------------------------------
# Start cells are locked and dont_touch, and so are the nets that the change
# leaves alone, so that legalization and repair act on the new logic only.
proc hold_start {state} {
    global block start_insts start_pins
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_insts $name]} continue
        if {[dict get $start_insts $name] ne "PLACED"} continue
        $inst setPlacementStatus [expr {$state ? "LOCKED" : "PLACED"}]
    }
}
set touched_dont_touch {}
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched_dont_touch $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net isDoNotTouch] || ![dict exists $start_pins $name]} continue
    if {[dict get $start_pins $name] ne [net_pins $net]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# The leaf buffers stay through repair, which would otherwise take them out
# again and leave the single-strength registers driving the cone.
foreach name $leaf_buffers { [$block findInst $name] setDoNotTouch 1 }

hold_start 1
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
hold_start 0

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $touched_dont_touch { $inst setDoNotTouch 0 }
foreach name $leaf_buffers { [$block findInst $name] setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental

detailed_route -top_routing_layer $top_layer -output_drc $reports/eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The router also moves wires of nets that the change leaves alone, and a
# port path of the start tile with a long wire lost 23 ps so. One round of
# repair on extracted wires may size any cell and add buffers. Start cells
# keep their places unless repair resized them, and every net whose pins
# changed, or that reaches a resized cell, is routed again.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
set net_pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set net_pins_before [$net getName] [net_pins $net] }
}

# The margin covers the 2 to 3 ps by which the sign-off's timer reads
# setup slack below this one's.
global_route -start_incremental
repair_timing -setup -setup_margin 12

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] || ![dict exists $before_repair $name]} continue
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $before_repair $name]} {
        lappend resized [list $name [dict get $before_repair $name] $master]
    }
}
hold_start 1
foreach item $resized { [$block findInst [lindex $item 0]] setPlacementStatus PLACED }
detailed_placement
check_placement -verbose
hold_start 0

set repaired_nets 0
set resized_names [lmap item $resized { lindex $item 0 }]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] in $resized_names} { set changed 1; break }
        }
    }
    if {!$changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr repaired_nets
}
global_route -end_incremental
detailed_route -top_routing_layer $top_layer -output_drc $reports/eco_drc.rpt -verbose 1
puts "eco: repair on extracted wires resized [llength $resized] start cells and routed $repaired_nets nets again"

set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]

filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 6_final

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build/6_final.spef
read_spef $build/6_final.spef

report_encoder after

set added 0
set stream [open $build/eco_changes.txt w]
foreach name [lsort $removed] { puts $stream "removed $name" }
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        puts $stream "added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
foreach spare $used { puts $stream "spare [join $spare { }]" }
foreach item $resized { puts $stream "resized [join $item { }]" }
close $stream

drt::check_drc -output_file $reports/final_drc.rpt
set stream [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream

set report_stage final
set stage_figures [dict create \
    eco_cone_cells [llength $new_insts] \
    eco_leaf_buffers [llength $leaf_buffers] \
    eco_cells_added $added \
    eco_spares_used [llength $used] \
    eco_cells_removed [llength $removed] \
    eco_nets_rerouted $rerouted \
    eco_cells_resized [llength $resized] \
    antenna_nets $antenna_nets \
    drc_markers $drc_count]
source flow/report.tcl
