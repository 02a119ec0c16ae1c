# ============================================================================
# metal_tile.tcl
# Distance cut as a metal-only fix on the changed tile
# ============================================================================
# Reads the changed tile (START_DIR) and writes the fixed tile to BUILD_DIR.
# Every cell keeps its master and place. Spares that stand free take on the
# cut's logic, only the nets whose pins change are routed again, on M2 to M4,
# and every wire and via from V4 up stays as it was.

source flow/setup.tcl

set start   $::env(START_DIR)
set reports $build/reports
file mkdir $reports

read_db $start/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $start/6_final.spef

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/metal_common.tcl

set held_start [wire_snapshot 1]
puts "held masks: [dict size $held_start] nets with wire or via from V4 up"
report_word before

# ----------------------------------------------------------------------------
# Result word
# ----------------------------------------------------------------------------
# Each bit of the word register runs through its hold buffers to an
# inverter, whose output drives both banks' write data pin on wire that
# climbs to M5 and M6. The cut therefore goes in ahead of that inverter: a
# spare drives the inverter's input with the complement of the bit to be
# written, and the hold buffers stay in every path.
proc register_named {name} {
    global block
    foreach inst [$block getInsts] {
        set bare [string map {\\ {}} [$inst getName]]
        if {[string first "${name}\$" $bare] == 0} { return $inst }
    }
    error "metal fix: no register $name"
}

# Hold buffers on the scan path into the next flop are not part of a chain.
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} { return 0 }
    }
    return 1
}

proc chain_of {register} {
    set net [[$register findITerm QN] getNet]
    set nets [list $net]
    for {set step 0} {$step < 16} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return [list $nets $loads] }
        set cell [[[lindex $loads 0] getInst] getMaster]
        if {![string match BUF* [$cell getName]]} { return [list $nets $loads] }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        lappend nets $net
    }
    error "metal fix: no end to the buffers of [$register getName]"
}

# Bit b of the word: the inverter and its input net.
proc word_bit {bit} {
    lassign [chain_of [register_named "u_result.word\[$bit\]"]] nets loads
    set inverter [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match INV* [[$inverter getMaster] getName]]} {
        error "metal fix: word bit $bit does not end on one inverter"
    }
    return [list $inverter [lindex $nets end]]
}

# Own ID bit: the first net behind a buffer of the write address register
# that holds no wire from V4 up, or where there is none the register's own
# output. Either carries the complement of the address bit.
proc id_tap {bit} {
    set output [[[register_named "u_result.write_addr\[$bit\]"] findITerm QN] getNet]
    set queue [list $output]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set driven [[$inst findITerm Y] getNet]
            if {[llength [held_shapes $driven]] == 0} { return $driven }
            lappend queue $driven
        }
    }
    return $output
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while its output is open. Spares in the strip beside the
# result banks are taken first, those of the logic grid only when the strip
# has none of a kind left.
source flow/strip_zones.tcl
set zones [strip_zones $block $dbu]

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {!$open || $kind eq "flop"} continue
    set place [expr {[in_strip $inst $zones] ? "strip" : "grid"}]
    dict lappend free $kind,$place $inst
}
foreach key [lsort [dict keys $free]] { puts "free spares: $key [llength [dict get $free $key]]" }

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The nearest free spare of the first kind that has one, strip first.
proc take_spare {kinds point} {
    global free
    foreach place {strip grid} {
        foreach kind $kinds {
            if {![dict exists $free $kind,$place]} continue
            set best ""
            foreach inst [dict get $free $kind,$place] {
                set gap [distance [center_of $inst] $point]
                if {$best eq "" || $gap < $best_gap} {
                    set best $inst
                    set best_gap $gap
                }
            }
            if {$best eq ""} continue
            dict set free $kind,$place [lsearch -all -inline -not -exact [dict get $free $kind,$place] $best]
            return $best
        }
    }
    error "metal fix: no free spare of $kinds left"
}

# Demands of one kind are matched to the spares of one place closest pair
# first, so that no bit is left with a far spare because others came before
# it. Returns the spares in the order of the points, with an empty name
# where the place has run out.
proc match_spares {kind place points} {
    global free
    set pool {}
    if {[dict exists $free $kind,$place]} { set pool [dict get $free $kind,$place] }
    set pairs {}
    set index 0
    foreach point $points {
        foreach inst $pool { lappend pairs [list [distance [center_of $inst] $point] $index $inst] }
        incr index
    }
    set result [lrepeat [llength $points] ""]
    set taken {}
    foreach pair [lsort -integer -index 0 [lsort -index 2 $pairs]] {
        lassign $pair gap index inst
        if {[lindex $result $index] ne "" || [dict exists $taken $inst]} continue
        lset result $index $inst
        dict set taken $inst 1
    }
    if {[dict exists $free $kind,$place]} {
        dict set free $kind,$place [lmap inst [dict get $free $kind,$place] {
            if {[dict exists $taken $inst]} continue
            set inst
        }]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set changed [dict create]
set log [open $reports/metal_changes.txt w]

proc note_net {net} {
    global changed
    dict set changed [$net getName] $net
}

# A spare's inputs leave the group's tie net, which then keeps the others.
proc release {spare} {
    global log
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        set tie [$iterm getNet]
        if {![$iterm isInputSignal] || $tie eq "NULL"} continue
        note_net $tie
        puts $log "untie [$spare getName]/[[$iterm getMTerm] getName] [$tie getName]"
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    puts $log "spare [$spare getName] [[$spare getMaster] getName] [center_of $spare] [expr {[in_strip $spare $::zones] ? "strip" : "grid"}]"
}

proc join_pin {inst pin net} {
    global log
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        note_net [$iterm getNet]
        puts $log "cut [$inst getName]/$pin [[$iterm getNet] getName]"
        $iterm disconnect
    }
    $iterm connect $net
    note_net $net
    puts $log "join [$inst getName]/$pin [$net getName]"
}

proc new_net {name} {
    global block log
    set net [odb::dbNet_create $block $name]
    puts $log "net $name"
    return $net
}

# An inverter is an INV spare, or a NAND2 or NOR2 spare with its inputs
# joined, the nearest one to a point. The data bits take NAND2 spares first
# and leave the INV spares, which drive harder, to the cut select.
proc make_inverter {input output point {kinds {nand inv nor}}} {
    set spare [take_spare $kinds $point]
    release $spare
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { join_pin $spare [[$iterm getMTerm] getName] $input }
    }
    join_pin $spare Y $output
    return $spare
}

# The write address registers are single-strength, so an own ID bit taken
# at the register output reaches the spares through a spare buffer beside
# its register, added below.
set id_taps {}
set id_buffered {}
for {set bit 0} {$bit < 8} {incr bit} {
    set source [id_tap $bit]
    if {$source eq [[[register_named "u_result.write_addr\[$bit\]"] findITerm QN] getNet]} {
        lappend id_taps [new_net metal_own_$bit]
        lappend id_buffered $bit
    } else {
        lappend id_taps $source
    }
}

# Inverter and input net of every bit, by entry and bit of the entry
set bits [dict create]
for {set entry 0} {$entry < 4} {incr entry} {
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set bits $entry $bit [word_bit [expr {16 * $entry + $bit}]]
    }
}
proc bit_point {entry bit} {
    global bits
    center_of [lindex [dict get $bits $entry $bit] 0]
}

# Select nets of every entry
dict for {entry unused} $bits {
    set cut_net($entry,or) [new_net metal_cut_or_$entry]
    set cut_net($entry,id) [new_net metal_cut_id_$entry]
    set uncut_net($entry)  [new_net metal_uncut_$entry]
}

# ----------------------------------------------------------------------------
# Code bits 0 to 6
# ----------------------------------------------------------------------------
# The inverter's input becomes NOR(bit, cut), so the bank takes bit | cut.
# Bit 7 already holds 1 wherever the cut acts.
set or_bits {}
foreach entry {0 1 2 3} {
    foreach bit {8 9 10 11 12 13 14} { lappend or_bits [list $entry $bit] }
}
set nors [match_spares nor strip [lmap item $or_bits { bit_point {*}$item }]]
foreach item $or_bits nor $nors {
    lassign $item entry bit
    if {$nor eq ""} { set nor [take_spare nor [bit_point $entry $bit]] }
    lassign [dict get $bits $entry $bit] inverter input
    set true [new_net metal_code_${entry}_[expr {$bit - 8}]]
    set low  [new_net metal_low_${entry}_[expr {$bit - 8}]]
    make_inverter $input $true [center_of $nor]
    release $nor
    join_pin $nor A $true
    join_pin $nor B $cut_net($entry,or)
    join_pin $nor Y $low
    join_pin $inverter A $low
    lappend entry_cells($entry) [center_of $nor]
    lappend branch_cells($entry,or) [center_of $nor]
}

# ----------------------------------------------------------------------------
# ID bits
# ----------------------------------------------------------------------------
# The inverter's input becomes the complement of the own ID bit where the
# cut acts and stays the complement of the neighbor bit elsewhere: AO22 of
# the complements, or where the strip has no AO22 left, AOI22 of the true
# bits.
set id_bits {}
foreach entry {0 1 2 3} {
    foreach bit {0 1 2 3 4 5 6 7} { lappend id_bits [list $entry $bit] }
}
set muxes [match_spares mux strip [lmap item $id_bits { bit_point {*}$item }]]
set rest {}
foreach item $id_bits mux $muxes {
    lassign $item entry bit
    lassign [dict get $bits $entry $bit] inverter input
    if {$mux eq ""} {
        lappend rest $item
        continue
    }
    set select [new_net metal_select_${entry}_$bit]
    release $mux
    join_pin $mux A1 $input
    join_pin $mux A2 $uncut_net($entry)
    join_pin $mux B1 [lindex $id_taps $bit]
    join_pin $mux B2 $cut_net($entry,id)
    join_pin $mux Y  $select
    join_pin $inverter A $select
    lappend entry_cells($entry) [center_of $mux]
    lappend branch_cells($entry,id) [center_of $mux]
}

set gates [match_spares aoi22 strip [lmap item $rest { bit_point {*}$item }]]
foreach item $rest gate $gates {
    lassign $item entry bit
    if {$gate eq ""} { set gate [take_spare aoi22 [bit_point $entry $bit]] }
    lassign [dict get $bits $entry $bit] inverter input
    set true   [new_net metal_neighbor_${entry}_$bit]
    set select [new_net metal_select_${entry}_$bit]
    make_inverter $input $true [center_of $gate]
    release $gate
    join_pin $gate A1 $true
    join_pin $gate A2 $uncut_net($entry)
    join_pin $gate B2 $cut_net($entry,id)
    join_pin $gate Y  $select
    join_pin $inverter A $select
    set own [new_net metal_id_${entry}_$bit]
    make_inverter [lindex $id_taps $bit] $own [center_of $gate]
    join_pin $gate B1 $own
    lappend entry_cells($entry) [center_of $gate]
    lappend branch_cells($entry,id) [center_of $gate]
}

# ----------------------------------------------------------------------------
# Cut select
# ----------------------------------------------------------------------------
# cut = code[7] & (code[6] | code[5] & code[4]), taken behind the first
# hold buffer of each register, which drives the long wire to the strip
# better than the register, and ahead of the others, which the select path
# cannot afford at the slow corner. Buffers take the select to the OR gates and to the ID
# bits, and its complement to the ID bits.
foreach entry {0 1 2 3} {
    set here [centroid $entry_cells($entry)]
    foreach bit {12 13 14 15} {
        set nets [lindex [chain_of [register_named "u_result.word\[[expr {16 * $entry + $bit}]\]"]] 0]
        set complement($bit) [lindex $nets [expr {[llength $nets] > 1 ? 1 : 0}]]
    }
    set above    [new_net metal_above_$entry]
    set below    [new_net metal_below_$entry]
    set cut_root [new_net metal_cut_root_$entry]
    set gate [take_spare oai $here]
    release $gate
    join_pin $gate A1 $complement(13)
    join_pin $gate A2 $complement(12)
    join_pin $gate B  $complement(14)
    join_pin $gate Y  $above
    make_inverter $above $below $here {inv nand nor}
    set gate [take_spare nor $here]
    release $gate
    join_pin $gate A $complement(15)
    join_pin $gate B $below
    join_pin $gate Y $cut_root
    set uncut_root [new_net metal_uncut_root_$entry]
    make_inverter $cut_root $uncut_root $here {inv nand nor}
    foreach {root net branch} [list $cut_root $cut_net($entry,or) or $cut_root $cut_net($entry,id) id \
                                    $uncut_root $uncut_net($entry) id] {
        set buffer [take_spare buf [centroid $branch_cells($entry,$branch)]]
        release $buffer
        join_pin $buffer A $root
        join_pin $buffer Y $net
    }
}

# Own ID buffers, after the select's, which are the more critical.
foreach bit $id_buffered {
    set register [register_named "u_result.write_addr\[$bit\]"]
    set buffer [take_spare buf [center_of $register]]
    release $buffer
    join_pin $buffer A [[$register findITerm QN] getNet]
    join_pin $buffer Y [lindex $id_taps $bit]
}

close $log

# Used spares stay out of later repair.
foreach line [split [exec cat $reports/metal_changes.txt] \n] {
    if {[lindex $line 0] eq "spare"} { [$block findInst [lindex $line 1]] setDoNotTouch 1 }
}
puts "metal fix: [dict size $changed] nets change"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set names [lsort [dict keys $changed]]
foreach name $names {
    set net [dict get $changed $name]
    if {[llength [held_shapes $net]]} { error "metal fix: net $name to be routed again has held wire" }
}
set stream [open $reports/metal_nets.txt w]
puts $stream [join $names \n]
close $stream

# The changed nets lose their wire here and are routed in a session of
# their own (metal_route.tcl), where every other net is held.
foreach name $names {
    set wire [[dict get $changed $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
save_stage metal_edit
write_snapshot $held_start $reports/metal_held_start.txt
