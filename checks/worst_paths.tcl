# ============================================================================
# worst_paths.tcl
# Five worst setup or hold paths of a level, by kind
# ============================================================================
# Reads the level as flat_timing.tcl does, from LEVEL, CORNER, MODE,
# BUILD_DIR, TILE_DIR, MERGE_DIR, TOP_DIR and REPORT. Setup paths are listed
# at SS and hold paths at FF. The flat run also times the partitions' own
# worst port paths in place, from the lists that their runs left beside
# REPORT.

set level_name [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "flat"}]
set check_name "worst-paths $level_name"
if {![info exists ::env(REPORT)]} {
    set run_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
    set ::env(REPORT) build/worst_paths/${level_name}_$run_corner.rpt
}
set load_only 1
source checks/flat_timing.tcl

set check       [expr {$corner eq "SS" ? "max" : "min"}]
set check_title [dict get {max setup min hold} $check]
set path_count  5
set table_file  [file rootname $report].tsv
set paths_file  [file rootname $report].paths

# ----------------------------------------------------------------------------
# Budget reference
# ----------------------------------------------------------------------------
# Port budgets count from the clock arrival at one register, the one nearest
# the mean. The sign-off run picks its own, and its port slack moves by the
# gap between the two.
if {[catch {
    foreach clock [all_clocks] {
        set words [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} continue
        set pin [lindex $words [expr {$at + 1}]]
        note [format "%-36s %s, %.1f ps late" "budget reference of [get_name $clock]" \
                  [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
} message]} {
    fail "budget reference: [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------------
# Path figures
# ----------------------------------------------------------------------------
# Read from the path's own report: clock edges and latencies, the budget
# outside a port, a path delay exception and the check's margins.
proc path_figures {end} {
    global check
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    with_output_to_variable text [list report_checks -path_delay $check -from $start -to $stop \
                                      -format full -digits 1]
    set figures [dict create edges {} latencies {} outside 0.0 side "" exception "" \
                     uncertainty 0.0 pessimism 0.0 margin 0.0 arrival "" slack "" stages {}]
    set data_side 1
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?(.*?)\s*$} $line -> delay time what]} {
            switch -regexp -matchvar match -- $what {
                {^clock \S+ \((rise|fall) edge\)$} { dict lappend figures edges $time }
                {^clock network delay}             { dict lappend figures latencies $delay }
                {^input external delay$}           { dict set figures outside $delay; dict set figures side input }
                {^output external delay$}          { dict set figures outside [expr {abs($delay)}]; dict set figures side output }
                {^(max|min)_delay$}                { dict set figures exception "[lindex $match 1] delay $delay" }
                {^clock uncertainty$}              { dict set figures uncertainty $delay }
                {^clock reconvergence pessimism$}  { dict set figures pessimism $delay }
                {^library (setup|hold) time$}      { dict set figures margin $delay }
                {^(\S+) \((\S+)\)$} {
                    if {$data_side && [lindex $match 2] ni {in out}} {
                        dict lappend figures stages [list [lindex $match 1] [lindex $match 2]]
                    }
                }
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(.*?)\s*$} $line -> time what]} {
            if {$what eq "data arrival time" && $data_side} {
                dict set figures arrival $time
                set data_side 0
            }
            if {[string match "slack (*)" $what]} { dict set figures slack $time }
        }
    }
    if {[dict get $figures arrival] eq "" || [dict get $figures slack] eq ""} {
        error "no path report from [get_full_name $start] to [get_full_name $stop]"
    }

    # The cells between the launching register or macro and the endpoint
    set launcher ""
    if {![get_property $start is_port]} { set launcher [get_full_name [get_cells -of_objects $start]] }
    set stages [lmap stage [dict get $figures stages] {
        if {[file dirname [lindex $stage 0]] eq $launcher || [lindex $stage 0] eq [get_full_name $stop]} continue
        set stage
    }]
    set holds 0
    foreach stage $stages {
        if {[regexp {(^|/)hold\d+/} [lindex $stage 0]]} { incr holds }
    }
    set edges     [dict get $figures edges]
    set latencies [dict get $figures latencies]
    set launch    [expr {[llength $latencies] == 2 ? [lindex $latencies 0] : 0.0}]
    set begin     [expr {[llength $edges] ? [lindex $edges 0] : 0.0}]
    set data      [expr {[dict get $figures arrival] - $begin - $launch}]
    if {[dict get $figures side] eq "input"} { set data [expr {$data - [dict get $figures outside]}] }
    dict set figures launch  $launch
    dict set figures capture [expr {[llength $latencies] == 2 ? [lindex $latencies 1] : 0.0}]
    dict set figures period  [expr {[llength $edges] == 2 ? [lindex $edges 1] - [lindex $edges 0] : 0.0}]
    dict set figures data    $data
    dict set figures cells   [llength $stages]
    dict set figures holds   $holds
    return $figures
}

proc describe {figures} {
    global check
    set margin_name [dict get {max setup min hold} $check]
    if {[dict get $figures exception] ne ""} {
        set text [dict get $figures exception]
    } elseif {$check eq "max"} {
        set text [format "period %.1f" [dict get $figures period]]
    } else {
        set text "same edge"
    }
    append text [format "  launch %.1f" [dict get $figures launch]]
    if {[dict get $figures side] ne ""} {
        append text [format "  outside %.1f" [dict get $figures outside]]
    }
    set cells [dict get $figures cells]
    set holds [dict get $figures holds]
    append text [format "  data %.1f (%d %s" [dict get $figures data] $cells [expr {$cells == 1 ? "cell" : "cells"}]]
    if {$holds} { append text ", $holds hold [expr {$holds == 1 ? "buffer" : "buffers"}]" }
    append text [format ")  capture %.1f  uncertainty %.1f  pessimism %.1f  %s %.1f" \
                     [dict get $figures capture] [dict get $figures uncertainty] \
                     [dict get $figures pessimism] $margin_name [dict get $figures margin]]
    return $text
}

# ----------------------------------------------------------------------------
# Path kinds
# ----------------------------------------------------------------------------
# port budget: from or to a port, against its input or output delay
# crossing:    between the top and a partition, or two partitions (flat)
# SRAM:        from an SRAM's clock pin or to one of its inputs
# partition:   from or to a partition's view (the top alone)
# internal:    register to register within one place
proc cell_master {pin} {
    if {[get_property $pin is_port]} { return "" }
    get_property [get_cells -of_objects $pin] ref_name
}

proc path_kind {end} {
    global level
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set places [list [place_of $start] [place_of $stop]]
    set where ""
    if {[get_property $start is_port]} {
        set kind "port budget"
        set where "input [get_full_name $start]"
    } elseif {[get_property $stop is_port]} {
        set kind "port budget"
        set where "output [get_full_name $stop]"
    } elseif {[lindex $places 0] ne [lindex $places 1]} {
        set kind crossing
        set where [join $places " to "]
    } elseif {[string match fakeram* [cell_master $start]]} {
        set kind SRAM
        set where "read [get_full_name [get_cells -of_objects $start]]"
    } elseif {[string match fakeram* [cell_master $stop]]} {
        set kind SRAM
        set where "write [get_full_name [get_cells -of_objects $stop]]"
    } elseif {[cell_master $start] in {lsh_tile lsh_merge}} {
        set kind partition
        set where "from [get_full_name [get_cells -of_objects $start]]"
    } elseif {[cell_master $stop] in {lsh_tile lsh_merge}} {
        set kind partition
        set where "to [get_full_name [get_cells -of_objects $stop]]"
    } else {
        set kind internal
        set where [lindex $places 0]
    }
    if {$kind eq "port budget" && $level eq "flat"} {
        append where ", [lindex $places [expr {[get_property $start is_port] ? 1 : 0}]]"
    }

    if {![catch {list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]} clocks]
        && [lindex $clocks 0] ne [lindex $clocks 1]} {
        append where ", [join $clocks { to }]"
    }
    return [list $kind $where]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
note "\n[string repeat = 76]\nworst $check_title paths, $mode $corner\n[string repeat = 76]"
if {[catch {
    set ends [lrange [find_timing_paths -path_delay $check -group_path_count $path_count \
                          -endpoint_path_count 1 -sort_by_slack] 0 [expr {$path_count - 1}]]
    if {[llength $ends] < $path_count} {
        fail "worst $check_title paths: [llength $ends] found, $path_count wanted"
    }

    set table [open $table_file w]
    puts $table [join {rank slack kind where startpoint endpoint port constraint} \t]
    set paths [open $paths_file w]
    close $paths
    set rank 0
    foreach end $ends {
        incr rank
        set slack [get_property $end slack]
        if {[catch {path_figures $end} anatomy]} {
            fail "worst $check_title path $rank: [lindex [split $anatomy \n] 0]"
            continue
        }
        if {abs([dict get $anatomy slack] - $slack) > 0.11} {
            fail [format "worst %s path %d: its report gives %.1f ps, the search %.1f ps" \
                      $check_title $rank [dict get $anatomy slack] $slack]
        }
        lassign [path_kind $end] kind where
        set start [get_full_name [get_property $end startpoint]]
        set stop  [get_full_name [get_property $end endpoint]]
        set port  ""
        if {$kind eq "port budget"} { set port [lindex [split $where ", "] 1] }
        set constraint [describe $anatomy]

        note [format "\n%2d %+9.1f ps  %-12s %s" $rank $slack $kind $where]
        note "   from $start"
        note "   to   $stop"
        note "   $constraint"
        puts $table [join [list $rank [format %.1f $slack] $kind $where $start $stop $port $constraint] \t]
        if {$rank == 1} { lappend figures [format "%s %+.1f %s (%s)" $check_title $slack $kind $where] }

        report_checks -path_delay $check -from [get_property $end startpoint] -to [get_property $end endpoint] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
    }
    close $table
} message]} {
    fail "worst $check_title paths: [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------------
# Partition paths in place
# ----------------------------------------------------------------------------
# A partition's worst port path holds the budget outside the partition. In
# flat timing the same path runs from or to the registers of its placed
# neighbours, once for every instance.
proc in_place {instance row} {
    global check
    lassign $row rank slack kind where start stop port
    set inner [get_pins -quiet $instance/$port]
    if {$inner eq ""} { error "$instance/$port not found" }
    if {[string match input* $where]} {
        set ends [find_timing_paths -path_delay $check -through $inner -to [get_pins $instance/$stop]]
    } else {
        set ends [find_timing_paths -path_delay $check -from [get_pins $instance/$start] -through $inner]
    }
    if {![llength $ends]} { error "no path through $instance/$port" }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

if {[catch {
    if {$level eq "flat"} {
        note "\n[string repeat = 76]\npartition port paths in place, $check_title at $corner\n[string repeat = 76]"
        set listed 0
        foreach module {lsh_tile lsh_merge} {
            set alone [file dirname $report]/${module}_$corner.tsv
            if {![file readable $alone]} {
                fail "partition paths in place: no list of $module alone ($alone)"
                continue
            }
            set stream [open $alone]
            set rows [lrange [split [string trim [read $stream]] \n] 1 end]
            close $stream
            foreach line $rows {
                set row [split $line \t]
                if {[lindex $row 2] ne "port budget"} continue
                note [format "\n%s path %d, %s alone %+.1f ps, %s" $module [lindex $row 0] \
                          $module [lindex $row 1] [lindex $row 3]]
                foreach {instance part} $partitions {
                    if {$part ne $module} continue
                    if {[catch {in_place $instance $row} result]} {
                        fail "partition paths in place: $module path [lindex $row 0] in $instance: $result"
                        continue
                    }
                    lassign $result slack start stop
                    note [format "   %-8s %+9.1f ps  %s -> %s" $instance $slack $start $stop]
                    incr listed
                }
            }
        }
        if {$listed == 0} { note "no port path among the partitions' worst paths" }
    }
} message]} {
    fail "partition paths in place: [lindex [split $message \n] 0]"
}

finish
