# ============================================================================
# scan_stitch.tcl
# Stitch scan chains by flop location
# ============================================================================
# Each clock gets its own chains, listed by scan port index in scan_chains.
# A chain's flops come from one vertical stripe of the die and run down its
# west half and back up its east half, so both ends lie near the north edge.
# The chain inverts at every flop, since SDFH has only QN.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc serpentine {flops ascending band} {
    set keyed {}
    foreach inst $flops {
        lassign [flop_center $inst] x y
        set row [expr {$y / $band}]
        if {!$ascending} { set row [expr {-$row}] }
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# A net left without loads goes, with its driver and that driver's own
# dangling inputs (the buffer and tie cell behind a tied-off scan output).
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {![regexp {^(BUF|INV|TIE)} [[[$iterm getInst] getMaster] getName]]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dangling $input }
    }
}

set band [expr {5 * $dbu}]
set stitched {}

dict for {clock chains} $scan_chains {
    set flops {}
    foreach register [all_registers -clock $clock -cells] {
        set name [get_full_name $register]
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set flops [lsort -unique $flops]

    # Stripes of equal flop count, west to east.
    set keyed [lmap inst $flops { list [lindex [flop_center $inst] 0] $inst }]
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set count [llength $chains]
    set total [llength $ordered]

    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set stripe [lrange $ordered $first $last]
        set middle [expr {[llength $stripe] / 2}]
        set chain [concat \
            [serpentine [lrange $stripe 0 [expr {$middle - 1}]] 0 $band] \
            [serpentine [lrange $stripe $middle end] 1 $band]]

        # A chain never ends on a synchronizer stage or on a flop that
        # already drives a port.
        for {set i [expr {[llength $chain] - 1}]} {$i > 0} {incr i -1} {
            set inst [lindex $chain $i]
            set net [[$inst findITerm QN] getNet]
            if {![string match *sync* [$inst getName]] && [llength [$net getBTerms]] == 0} break
        }
        set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]

        set index [lindex $chains $k]
        set source [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }

        # The scan output leaves its tie-off and takes the last flop's QN.
        set port [$block findBTerm "scan_out\[$index\]"]
        set old_net [$port getNet]
        $port disconnect
        $port connect $source
        if {$old_net ne "NULL"} { remove_dangling $old_net }
        lappend stitched [list $clock $index [llength $chain]]
    }
}

foreach entry $stitched {
    lassign $entry clock index length
    puts [format "Scan chain %2d on %-8s %5d flops" $index $clock $length]
}
