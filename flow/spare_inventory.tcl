# ============================================================================
# spare_inventory.tcl
# Spare cells of a routed tile: used and free, by cell type and by place
# ============================================================================
# Writes reports/spare_inventory.rpt of the tile in BUILD_DIR. A spare is
# used once its output drives a net; its tie cell then still ties the group's
# other cells. The place is the strip when the cell lies wholly inside the
# strip west of a result bank (2.5 to 12.5 um out, over the span of its write
# data pins, as the floorplan check reads it), and the grid otherwise. All
# four tiles of the top are placements of this one tile.

source flow/setup.tcl

read_db $build/6_final.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/strip_zones.tcl
set zones [strip_zones $block $dbu]

proc place_of {inst} {
    global zones
    expr {[in_strip $inst $zones] ? "strip" : "grid"}
}

proc in_use {inst} {
    if {[string match *_tie [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# Cells are counted by their kind (the master without its threshold-voltage
# suffix), since a used spare may have been resized to another voltage.
set table [dict create]
set used_names {}
set total 0
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]]} continue
    incr total
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} kind
    set place [place_of $inst]
    set state free
    if {[in_use $inst]} {
        set state used
        lappend used_names "[$inst getName] [[$inst getMaster] getName] $place"
    }
    dict incr table [list $kind $place $state]
}
if {$total == 0} {
    error "spare inventory: no spare cells in $build/6_final.odb"
}

set kinds [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]]
proc count {kind place state} {
    global table
    set key [list $kind $place $state]
    if {[dict exists $table $key]} { return [dict get $table $key] }
    return 0
}

set reports $build/reports
file mkdir $reports
set stream [open $reports/spare_inventory.rpt w]
puts $stream "# Spare cells of $design in $build/6_final.odb (flow/spare_inventory.tcl)"
puts $stream [format "%-14s %6s %6s %6s %6s %6s %6s %6s" kind strip used free grid used free "free all"]
set sums [dict create strip 0 strip_used 0 grid 0 grid_used 0]
foreach kind $kinds {
    set row [list $kind]
    set free_all 0
    foreach place {strip grid} {
        set used [count $kind $place used]
        set free [count $kind $place free]
        lappend row [expr {$used + $free}] $used $free
        incr free_all $free
        dict incr sums $place [expr {$used + $free}]
        dict incr sums ${place}_used $used
    }
    lappend row $free_all
    puts $stream [format "%-14s %6d %6d %6d %6d %6d %6d %6d" {*}$row]
}
set strip_all [dict get $sums strip]
set strip_used [dict get $sums strip_used]
set grid_all [dict get $sums grid]
set grid_used [dict get $sums grid_used]
puts $stream [format "%-14s %6d %6d %6d %6d %6d %6d %6d" total \
    $strip_all $strip_used [expr {$strip_all - $strip_used}] \
    $grid_all $grid_used [expr {$grid_all - $grid_used}] \
    [expr {$total - $strip_used - $grid_used}]]
foreach name [lsort $used_names] { puts $stream "used $name" }
close $stream
puts [exec cat $reports/spare_inventory.rpt]
