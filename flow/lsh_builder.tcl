# ============================================================================
# lsh_builder.tcl
# Top die, partition row and pin plan
# ============================================================================

# ----------------------------------------------------------------------------
# Partition row
# ----------------------------------------------------------------------------
# The partitions stand in one row along the south, west to east, so that the
# merge is nearest the farthest tile. The copies east of the merge are
# mirrored about their vertical axis to face it. Block origins lie on a
# 0.432 um grid in x and a 0.192 um grid in y, which keeps the blocks' M4,
# M5 and M6 pins on the top's tracks.
set row_order {
    u_tile0 R0
    u_tile1 R0
    u_merge R0
    u_tile2 MY
    u_tile3 MY
}
set channel  6.48
set x_grid   0.432
set y_grid   0.192
set margin   1.08
set site_width 0.054
set row_height 0.27

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set block_y [expr {ceil(($margin + $channel - 1.08) / $y_grid) * $y_grid}]
set x $channel
set placements {}
foreach {name orient} $row_order {
    set master [[$block findInst $name] getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set x [expr {ceil($x / $x_grid - 1e-6) * $x_grid}]
    lappend placements $name $orient $x $width
    set x [expr {$x + $width + $channel}]
}
set partition_height $height

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The die is 2.5 times as wide as it is high. The strip above the partitions
# takes what remains of the height and holds the top's logic and every
# east-west bus.
set sites      [expr {int(ceil(($x - 2 * $margin) / $site_width))}]
set die_width  [expr {2 * $margin + $sites * $site_width}]
set rows       [expr {int(round(($die_width / 2.5 - 2 * $margin) / $row_height))}]
set die_height [expr {2 * $margin + $rows * $row_height}]
set strip      [expr {$die_height - $margin - $block_y - $partition_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Top die %.3f x %.3f um (%.2f:1), north strip %.2f um" \
          $die_width $die_height [expr {$die_width / $die_height}] $strip]

foreach {name orient bx width} $placements {
    place_macro -macro_name $name -location [list $bx $block_y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Stream pins
# ----------------------------------------------------------------------------
# The stream pins keep the graph engine's frozen order from west to east:
# inputs, then outputs, LSB first. They form one group centred over the
# merge, on every fourth M5 track. Clock and reset stand just west of them.
set stream_order {hit_valid hit_last}
for {set bit 0} {$bit < 40} {incr bit} { lappend stream_order "hit_data\[$bit\]" }
lappend stream_order adj_ready hit_ready adj_valid
for {set bit 0} {$bit < 136} {incr bit} { lappend stream_order "adj_data\[$bit\]" }

foreach {name orient bx width} $placements {
    if {$name eq "u_merge"} { set merge_center [expr {$bx + $width / 2}] }
}
set pitch   0.192
set track   0.048
set start   [expr {$merge_center - ([llength $stream_order] - 1) * $pitch / 2}]
set start   [expr {0.012 + round(($start - 0.012) / $track) * $track}]
set pin_y   [expr {$die_height - 0.1}]

set position $start
foreach port $stream_order {
    place_pin -pin_name $port -layer M5 -location [list $position $pin_y] -force_to_die_boundary
    set position [expr {$position + $pitch}]
}
place_pin -pin_name rst_n -layer M5 -location [list [expr {$start - 4 * $pitch}] $pin_y] -force_to_die_boundary
place_pin -pin_name clk   -layer M5 -location [list [expr {$start - 8 * $pitch}] $pin_y] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Ring and scan pins
# ----------------------------------------------------------------------------
# The ring and scan pins go to the west edge, beside the north strip that
# carries their wires east.
set west_pins {}
foreach port [get_ports {ring_* scan_*}] { lappend west_pins [get_full_name $port] }
set strip_bottom [expr {$block_y + $partition_height}]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[format %.3f-%.3f $strip_bottom [expr {$die_height - 1.0}]]
place_pins -hor_layers {M4 M6} -ver_layers M5
