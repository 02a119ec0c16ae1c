# ============================================================================
# flat_timing.tcl
# Timing and clock figures, flat or one level alone
# ============================================================================
# MODE is func or shift, CORNER is SS or FF. LEVEL is flat (the top with its
# partitions' netlists and parasitics) or lsh_tile, lsh_merge or lsh_builder,
# timed alone from its final database. BUILD_DIR holds the levels' results,
# TILE_DIR, MERGE_DIR and TOP_DIR name each level's folder, FLAT_SDC
# replaces the constraints and REPORT names the report file.

set mode     func
set corner   SS
set level    flat
set build    build
if {[info exists ::env(MODE)]}      { set mode $::env(MODE) }
if {[info exists ::env(CORNER)]}    { set corner $::env(CORNER) }
if {[info exists ::env(LEVEL)]}     { set level $::env(LEVEL) }
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }

set folders [dict create]
foreach {name variable} {lsh_tile TILE_DIR lsh_merge MERGE_DIR lsh_builder TOP_DIR} {
    dict set folders $name $build/$name
    if {[info exists ::env($variable)]} { dict set folders $name $::env($variable) }
}

set sdc constraints/lsh_builder.sdc
if {$level ne "flat"}               { set sdc constraints/$level.sdc }
if {[info exists ::env(FLAT_SDC)]}  { set sdc $::env(FLAT_SDC) }
set report build/flat_timing/${mode}_${corner}.rpt
if {$level ne "flat"}               { set report build/flat_timing/${level}_${mode}_${corner}.rpt }
if {[info exists ::env(REPORT)]}    { set report $::env(REPORT) }
if {![info exists check_name]} {
    set check_name [expr {$level eq "flat" ? "flat-timing" : "level-timing $level"}]
}

set platform   $::env(FLOW_HOME)/platforms/asap7
set partitions {u_tile0 lsh_tile u_tile1 lsh_tile u_tile2 lsh_tile u_tile3 lsh_tile u_merge lsh_merge}
set failures   {}
set figures    {}

file mkdir [file dirname $report]
set out [open $report w]

proc note {text} {
    global out
    puts $out $text
    flush $out
}

proc fail {text} {
    global failures
    lappend failures $text
    note "FAIL  $text"
}

# The last line of the log is the run's summary.
proc finish {} {
    global failures figures mode corner out check_name
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    note "\n$verdict  $check_name $mode $corner, [llength $failures] failures"
    close $out
    foreach text $failures { puts "FAIL  $text" }
    set summary [format "%s %-5s %-2s %s" $check_name $mode $corner $verdict]
    if {[llength $figures]} { append summary ": [join $figures {, }]" }
    puts $summary
    exit [expr {$verdict ne "PASS"}]
}

# Anything that cannot be read ends the run at once.
proc must {what args} {
    if {[catch {uplevel #0 $args} message]} {
        fail "$what: [lindex [split $message \n] 0]"
        finish
    }
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing $path"
        finish
    }
    return $path
}

# The partition instance that holds a pin or cell, or top.
proc owner {object} {
    global partitions
    set name [get_full_name $object]
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [dict exists $partitions $first]} {
        return $first
    }
    return top
}

# The level alone is one place.
proc place_of {object} {
    global level
    if {$level eq "flat"} { return [owner $object] }
    return $level
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
    fail "MODE must be func or shift and CORNER SS or FF, got $mode $corner"
    finish
}
if {$level ni {flat lsh_tile lsh_merge lsh_builder}} {
    fail "LEVEL must be flat, lsh_tile, lsh_merge or lsh_builder, got $level"
    finish
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# One corner per session. The SRAM views exist at the typical corner only.
# A level's database carries its own physical views.
if {$level eq "flat"} {
    must "kit LEF" read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        must "kit LEF" read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x64 fakeram7_256x34} {
        must "macro LEF" read_lef [need_file $platform/lef/$macro.lef]
    }
}
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
        if {[llength $files] != 1} {
            fail "no single Liberty file for $group $vt $corner"
            finish
        }
        must "kit Liberty" read_liberty [lindex $files 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    must "macro Liberty" read_liberty [need_file $platform/lib/NLDM/$macro.lib]
}

# The top alone times its partitions through their own views.
if {$level eq "lsh_builder"} {
    foreach module {lsh_tile lsh_merge} {
        must "view of $module" read_liberty [need_file [dict get $folders $module]/${module}_${corner}.lib]
    }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The hierarchy is kept so that each partition's SPEF lands on its own
# instance and its boundary pins can be named in path searches.
set boundary {}
if {$level eq "flat"} {
    foreach module {lsh_tile lsh_merge lsh_builder} {
        set netlist($module) [need_file [dict get $folders $module]/6_final.v]
        set spef($module)    [need_file [dict get $folders $module]/6_final.spef]
        must "netlist of $module" read_verilog $netlist($module)
    }
    must "link" link_design -hier lsh_builder

    # Every partition must be a module with cells, and every leaf cell a
    # Liberty cell. Fill and tap cells carry no timing.
    foreach {instance module} $partitions {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || ![get_property $cell is_hierarchical]} {
            fail "$instance is not linked to the netlist of $module"
            continue
        }
        # Linking gives each further copy of a module its own name.
        if {![string match ${module}* [get_property $cell ref_name]]} {
            fail "$instance is a [get_property $cell ref_name], not a $module"
        }
        if {[llength [get_cells -quiet $instance/*]] == 0} {
            fail "$instance is linked but holds no cells"
        }
        set boundary [concat $boundary [get_pins -quiet $instance/*]]
    }
} else {
    set database      [need_file [dict get $folders $level]/6_final.odb]
    set spef($level)  [need_file [dict get $folders $level]/6_final.spef]
    must "database of $level" read_db $database
}

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set unlinked 0
dict for {master count} $masters {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        fail "$count instances of $master have no Liberty cell"
        incr unlinked $count
    }
}
if {[llength $failures]} { finish }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$level eq "flat"} {
    must "SPEF of lsh_builder" read_spef $spef(lsh_builder)
    foreach {instance module} $partitions {
        must "SPEF of $instance" read_spef -path $instance $spef($module)
    }
} else {
    must "SPEF of $level" read_spef $spef($level)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraints are read after the tree is built and its wires are
# annotated, so port budgets count from the registers' mean clock arrival
# on the routed tree.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
must "constraints $sdc" read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# The tile's constraints give the SRAM arcs 10% because their views exist
# at the typical corner only. The top's constraints never name the macros,
# so the derate is repeated here.
if {$level eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver with no load has no wire and no SPEF entry, and times nothing.
# Every other driver must be annotated in full. An arc inside the driving
# cell (FAx1's CON to SN) is no load.
set annotation [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers
regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers
if {![info exists unannotated_drivers] || ![info exists partial_drivers]} {
    fail "no annotation counts in $annotation"
    finish
}
set unannotated 0
set dangling 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    set loads 0
    foreach load [get_fanout -from $pin -pin_levels 1] {
        if {[get_full_name [get_cells -of_objects $load]] ne $cell} { incr loads }
    }
    if {$loads > 0} {
        incr unannotated
        if {$unannotated <= 10} { note "unannotated driver with loads: $name" }
    } else {
        incr dangling
    }
}

note [format "%-36s %s" "mode, corner" "$mode, $corner"]
note [format "%-36s %s" "level" $level]
note [format "%-36s %s" "constraints" $sdc]
if {$level eq "flat"} {
    foreach module {lsh_builder lsh_tile lsh_merge} {
        note [format "%-36s %s" "$module netlist, parasitics" "$netlist($module), $spef($module)"]
    }
} else {
    note [format "%-36s %s" "$level database, parasitics" "$database, $spef($level)"]
}
note [format "%-36s %d" "drivers unannotated, with loads" $unannotated]
note [format "%-36s %d" "drivers unannotated in part" $partial_drivers]
note [format "%-36s %d" "drivers without loads" $dangling]
if {$unannotated > 0} { fail "$unannotated drivers with loads have no parasitics" }
if {$partial_drivers > 0} { fail "$partial_drivers drivers have parasitics in part" }

# Other checks read the same timing and stop here.
if {[info exists load_only] && $load_only} return

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup is judged at SS, hold at both corners.
set checks {min}
if {$corner eq "SS"} { set checks {max min} }
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    set wns [worst_slack -$check]
    set tns [total_negative_slack -$check]
    note [format "%-36s %10.1f ps" "$name WNS" $wns]
    note [format "%-36s %10.1f ps" "$name TNS" $tns]
    lappend figures [format "%s WNS %.1f TNS %.1f" $name $wns $tns]
    if {$wns < 0} { fail [format "%s WNS %.1f ps" $name $wns] }
}

# ----------------------------------------------------------------------------
# Clock figures
# ----------------------------------------------------------------------------
# Every figure is the late arrival of the rising clock edge at a pin, the
# derates included, which is the insertion delay from the clock port. The
# SRAMs, and the partitions' views at the top, are not counted as registers.
# A section that is listed for the level must have rows.
set clock_sections [dict get {
    flat        {registers srams skew sram_skew partitions}
    lsh_tile    {registers srams skew sram_skew}
    lsh_merge   {registers skew}
    lsh_builder {registers skew partitions}
} $level]
set section_titles {
    registers  "insertion delay to registers"
    srams      "insertion delay to SRAM clock pins"
    skew       "skew among registers"
    sram_skew  "skew between each SRAM and its registers"
    partitions "latency at partition clock pins"
}
set clock_report [file rootname $report].clocks
set clock_out [open $clock_report w]

proc clock_note {text} {
    global clock_out
    note $text
    puts $clock_out $text
}

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || [string match -nocase *inf* $time]} { return "" }
    return $time
}

proc spread {times} {
    set sum [tcl::mathop::+ {*}$times]
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {$sum / [llength $times]}]
}

# The places of a dictionary's keys: the top, the partitions, then all
proc places {by_place} {
    global partitions
    lmap place [concat top [dict keys $partitions] lsh_tile lsh_merge lsh_builder all] {
        if {![dict exists $by_place $place]} continue
        set place
    }
}

# Runs the body, which gives a header and rows, under the section's title.
proc clock_section {key body} {
    global clock_sections section_titles
    if {$key ni $clock_sections} return
    set title [dict get $section_titles $key]
    clock_note "\n[string repeat = 76]\nclock: $title\n[string repeat = 76]"
    if {[catch {uplevel #0 $body} result]} {
        fail "clock: $title could not be measured: [lindex [split $result \n] 0]"
        return
    }
    lassign $result header rows
    if {![llength $rows]} {
        clock_note "(none)"
        fail "clock: $title is empty"
        return
    }
    clock_note $header
    foreach row $rows { clock_note $row }
}

# Register clock pins and SRAM clock pins, by clock and place
set register_pins [dict create]
set register_time [dict create]
set sram_pins     [dict create]
set srams         {}
if {[catch {
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set clock_name [get_name $clock]
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match fakeram* $master] || $master in {lsh_tile lsh_merge}} continue
            set time [late_arrival $pin]
            if {$time eq ""} continue
            dict lappend register_pins $clock_name [list [place_of $pin] [get_full_name $pin] $time]
            dict set register_time [get_full_name [get_cells -of_objects $pin]] $time
        }
        if {![dict exists $register_pins $clock_name]} {
            fail "clock: $clock_name reaches no register"
        }
    }
    set srams [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
    foreach sram $srams {
        set pin [get_pins -of_objects $sram -filter "name == clk"]
        set time [late_arrival $pin]
        if {$time eq ""} {
            fail "clock: [get_full_name $pin] has no clock arrival"
            continue
        }
        foreach clock [get_property $pin clocks] {
            dict lappend sram_pins [get_name $clock] [list [place_of $pin] [get_full_name $pin] $time]
        }
    }
} message]} {
    fail "clock: clock pins could not be gathered: [lindex [split $message \n] 0]"
}

# One row per clock and place, and one over all places in flat timing
proc insertion_rows {pins_by_clock} {
    global level
    set rows {}
    dict for {clock_name entries} $pins_by_clock {
        set by_place [dict create]
        foreach entry $entries {
            dict lappend by_place [lindex $entry 0] [lindex $entry 2]
            if {$level eq "flat"} { dict lappend by_place all [lindex $entry 2] }
        }
        foreach place [places $by_place] {
            lassign [spread [dict get $by_place $place]] count low high mean
            lappend rows [format "%-10s %-12s %7d %9.1f %9.1f %9.1f" $clock_name $place $count $low $high $mean]
        }
    }
    return $rows
}
set insertion_header [format "%-10s %-12s %7s %9s %9s %9s" clock place pins "min ps" "max ps" "mean ps"]

clock_section registers {
    list $insertion_header [insertion_rows $register_pins]
}

clock_section srams {
    list $insertion_header [insertion_rows $sram_pins]
}

clock_section skew {
    set rows {}
    dict for {clock_name entries} $register_pins {
        set by_place [dict create]
        foreach entry $entries {
            dict lappend by_place [lindex $entry 0] $entry
            if {$level eq "flat"} { dict lappend by_place all $entry }
        }
        foreach place [places $by_place] {
            set sorted [lsort -real -index 2 [dict get $by_place $place]]
            set first [lindex $sorted 0]
            set last  [lindex $sorted end]
            lappend rows [format "%-10s %-12s %9.1f   %s %.1f, %s %.1f" $clock_name $place \
                              [expr {[lindex $last 2] - [lindex $first 2]}] \
                              [lindex $first 1] [lindex $first 2] [lindex $last 1] [lindex $last 2]]
        }
    }
    list [format "%-10s %-12s %9s   %s" clock place "skew ps" "earliest and latest register"] $rows
}

# Registers that drive an SRAM's address, data and enable pins, and those
# that its read data reaches, against the SRAM's own clock pin.
clock_section sram_skew {
    set rows {}
    foreach sram $srams {
        set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
        set sram_time [late_arrival $clock_pin]
        if {$sram_time eq ""} continue
        set inputs  [get_pins -of_objects $sram -filter "direction == input"]
        set outputs [get_pins -of_objects $sram -filter "direction == output"]
        set row [format "%-44s %8.1f" [get_full_name $sram] $sram_time]
        foreach cells [list [get_fanin -to $inputs -startpoints_only -only_cells] \
                            [get_fanout -from $outputs -endpoints_only -only_cells]] {
            set offsets {}
            foreach cell $cells {
                set name [get_full_name $cell]
                if {[dict exists $register_time $name]} {
                    lappend offsets [expr {[dict get $register_time $name] - $sram_time}]
                }
            }
            if {[llength $offsets]} {
                lassign [spread $offsets] count low high
                append row [format "  %5d %7.1f %7.1f" $count $low $high]
            } else {
                append row [format "  %5d %7s %7s" 0 - -]
            }
        }
        lappend rows $row
    }
    set header [format "%-44s %8s  %21s  %21s" SRAM "clk ps" "driving registers" "registers fed"]
    append header \n [format "%-44s %8s  %5s %7s %7s  %5s %7s %7s" "" "" count "min ps" "max ps" count "min ps" "max ps"]
    list $header $rows
}

clock_section partitions {
    set rows {}
    foreach {instance module} $partitions {
        set pin [get_pins -quiet $instance/clk]
        if {$pin eq ""} {
            fail "clock: $instance/clk not found"
            continue
        }
        set time [late_arrival $pin]
        if {$time eq ""} {
            fail "clock: $instance/clk has no clock arrival"
            continue
        }
        lappend rows [format "%-16s %-10s %9.1f" $instance/clk $module $time]
    }
    list [format "%-16s %-10s %9s" pin partition "late ps"] $rows
}
close $clock_out

if {[dict exists $register_pins clk]} {
    lassign [spread [lmap entry [dict get $register_pins clk] { lindex $entry 2 }]] count low high
    lappend figures [format "clk registers %.1f to %.1f" $low $high]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
foreach check $checks {
    set name [dict get {max setup min hold} $check]
    note "\n[string repeat = 76]\n$name: worst paths\n[string repeat = 76]"
    close $out
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $check -group_path_count 30 -format end -digits 1 >> $report
    set out [open $report a]
    if {$level ne "flat"} continue

    # Paths through a partition's pins whose two ends lie in different
    # places: a partition and the top, or two partitions.
    note "\n[string repeat = 76]\n$name: worst paths across partition boundaries\n[string repeat = 76]"
    set ends [find_timing_paths -path_delay $check -through $boundary -group_path_count 400 \
                  -endpoint_path_count 1 -sort_by_slack]
    set worst [dict create]
    set listed 0
    note [format "%10s  %-10s %-10s %-40s %s" "slack ps" from to startpoint endpoint]
    foreach end $ends {
        set from [owner [get_property $end startpoint]]
        set to   [owner [get_property $end endpoint]]
        if {$from eq $to} continue
        set slack [get_property $end slack]
        if {![dict exists $worst "$from $to"]} { dict set worst "$from $to" $slack }
        if {[incr listed] <= 20} {
            note [format "%10.1f  %-10s %-10s %-40s %s" $slack $from $to \
                      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    note "\nWorst slack for each pair of places:"
    dict for {pair slack} $worst {
        note [format "%-24s %10.1f ps" [join $pair " to "] $slack]
    }
    if {$listed == 0} {
        fail "$name: no path found across a partition boundary"
    } else {
        set first [lindex [lsort -real -index 1 [lmap {pair slack} $worst {list $pair $slack}]] 0]
        lappend figures [format "%s across %.1f (%s)" $name [lindex $first 1] [join [lindex $first 0] " to "]]
    }
}

finish
