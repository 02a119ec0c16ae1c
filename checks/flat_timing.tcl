# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its partitions
# ============================================================================
# MODE is func or shift, CORNER is SS or FF. BUILD_DIR holds the levels'
# results, FLAT_SDC replaces the top's constraints and REPORT names the
# report file.

set mode     func
set corner   SS
set build    build
set sdc      constraints/lsh_builder.sdc
if {[info exists ::env(MODE)]}      { set mode $::env(MODE) }
if {[info exists ::env(CORNER)]}    { set corner $::env(CORNER) }
if {[info exists ::env(BUILD_DIR)]} { set build $::env(BUILD_DIR) }
if {[info exists ::env(FLAT_SDC)]}  { set sdc $::env(FLAT_SDC) }
set report build/flat_timing/${mode}_${corner}.rpt
if {[info exists ::env(REPORT)]}    { set report $::env(REPORT) }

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
    global failures figures mode corner out
    set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
    note "\n$verdict  flat timing $mode $corner, [llength $failures] failures"
    close $out
    foreach text $failures { puts "FAIL  $text" }
    set summary [format "flat-timing %-5s %-2s %s" $mode $corner $verdict]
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

if {$mode ni {func shift} || $corner ni {SS FF}} {
    fail "MODE must be func or shift and CORNER SS or FF, got $mode $corner"
    finish
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# One corner per session. The SRAM views exist at the typical corner only.
must "kit LEF" read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    must "kit LEF" read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeram7_256x34} {
    must "macro LEF" read_lef [need_file $platform/lef/$macro.lef]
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

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The hierarchy is kept so that each partition's SPEF lands on its own
# instance and its boundary pins can be named in path searches.
foreach level {lsh_tile lsh_merge lsh_builder} {
    set netlist($level) [need_file $build/$level/6_final.v]
    set spef($level)    [need_file $build/$level/6_final.spef]
    must "netlist of $level" read_verilog $netlist($level)
}
must "link" link_design -hier lsh_builder

# Every partition must be a module with cells, and every leaf cell a
# Liberty cell. Fill and tap cells carry no timing.
set boundary {}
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
# Constraints
# ----------------------------------------------------------------------------
# The top's constraints are read after the tree is built, so port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
must "constraints $sdc" read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# The tile's constraints give the SRAM arcs 10% because their views exist
# at the typical corner only. The top's constraints never name the macros,
# so the derate is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
must "SPEF of lsh_builder" read_spef $spef(lsh_builder)
foreach {instance module} $partitions {
    must "SPEF of $instance" read_spef -path $instance $spef($module)
}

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
note [format "%-36s %s" "constraints" $sdc]
foreach level {lsh_builder lsh_tile lsh_merge} {
    note [format "%-36s %s" "$level netlist, parasitics" "$netlist($level), $spef($level)"]
}
note [format "%-36s %d" "drivers unannotated, with loads" $unannotated]
note [format "%-36s %d" "drivers unannotated in part" $partial_drivers]
note [format "%-36s %d" "drivers without loads" $dangling]
if {$unannotated > 0} { fail "$unannotated drivers with loads have no parasitics" }
if {$partial_drivers > 0} { fail "$partial_drivers drivers have parasitics in part" }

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
# Worst paths
# ----------------------------------------------------------------------------
proc owner {object} {
    global partitions
    set name [get_full_name $object]
    set first [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [dict exists $partitions $first]} {
        return $first
    }
    return top
}

foreach check $checks {
    set name [dict get {max setup min hold} $check]
    note "\n[string repeat = 76]\n$name: worst paths\n[string repeat = 76]"
    close $out
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay $check -group_path_count 30 -format end -digits 1 >> $report
    set out [open $report a]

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
