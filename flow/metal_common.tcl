# ============================================================================
# metal_common.tcl
# Wire snapshots and path reports of the metal fix
# ============================================================================

# ----------------------------------------------------------------------------
# Wire snapshots
# ----------------------------------------------------------------------------
# The shapes of a net as text, all of them or those on V4 and above, so that
# the fix can be compared with its start net by net.
set held_layers {M5 M6 M7 M8 M9}
set held_vias   {VIA45 VIA56 VIA67 VIA78 VIA89}

proc wire_shapes {net {held_only 1}} {
    global held_layers held_vias
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set keep 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [[$decoder getTechVia] getName]
            if {!$held_only || $via in $held_vias} { lappend shapes "$via [$decoder getPoint]" }
            set keep [expr {!$held_only || [[$decoder getLayer] getName] in $held_layers}]
        } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                  || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set keep [expr {!$held_only || $layer in $held_layers}]
            if {$keep} { lappend shapes "path $layer" }
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$keep} { lappend shapes [$decoder getPoint] }
        } elseif {$op == $odb::dbWireDecoder_RECT && $keep} {
            lappend shapes "rect [$decoder getRect]"
        }
    }
    return $shapes
}

proc held_shapes {net} { wire_shapes $net 1 }

proc wire_snapshot {held_only} {
    global block
    set snapshot [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set shapes [wire_shapes $net $held_only]
        if {[llength $shapes]} { dict set snapshot [$net getName] $shapes }
    }
    return $snapshot
}

proc write_snapshot {snapshot path} {
    set stream [open $path w]
    foreach name [lsort [dict keys $snapshot]] { puts $stream "$name [dict get $snapshot $name]" }
    close $stream
}

proc read_snapshot {path} {
    set snapshot [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set snapshot [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
    return $snapshot
}

proc snapshot_changes {before after} {
    set names {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old {}
        set new {}
        if {[dict exists $before $name]} { set old [dict get $before $name] }
        if {[dict exists $after $name]}  { set new [dict get $after $name] }
        if {$old ne $new} { lappend names $name }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Paths into the result banks
# ----------------------------------------------------------------------------
# Worst slack into the banks' write data pins, by mode and corner, and the
# worst paths through the cut's select nets and through the own ID taps.
proc report_word {label {through {}}} {
    global reports
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -quiet *u_result.bank*u_macro]] {
        if {[string match */wd_in* [get_full_name $pin]]} { lappend pins $pin }
    }
    if {[llength $pins] != 128} { error "metal fix: found [llength $pins] write data pins, not 128" }
    set stream [open $reports/metal_$label.rpt w]
    puts $stream [format "%-10s %-4s %12s" scene kind write_data]
    foreach {scene kind} {func_SS max func_FF min shift_SS max shift_FF min} {
        set paths [find_timing_paths -to $pins -path_delay $kind -scenes $scene -group_path_count 1]
        set slack nan
        if {[llength $paths]} { set slack [format %.1f [get_property [lindex $paths 0] slack]] }
        puts $stream [format "%-10s %-4s %12s" $scene $kind $slack]
    }
    foreach {name nets} $through {
        foreach {scene kind} {func_SS max func_FF min} {
            set paths [find_timing_paths -through [get_nets $nets] -path_delay $kind -scenes $scene -group_path_count 1]
            set slack nan
            if {[llength $paths]} { set slack [format %.1f [get_property [lindex $paths 0] slack]] }
            puts $stream [format "%-10s %-4s %12s %s" $scene $kind $slack $name]
        }
    }
    close $stream
    report_checks -path_delay max -scenes func_SS -to $pins -format full_clock_expanded -digits 1 \
        > $reports/metal_${label}_setup.rpt
    report_checks -path_delay min -scenes func_FF -to $pins -format full_clock_expanded -digits 1 \
        > $reports/metal_${label}_hold.rpt
    puts [exec cat $reports/metal_$label.rpt]
}
