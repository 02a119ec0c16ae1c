# ============================================================================
# make_top_inputs.tcl
# Small top-level layouts for the layout check tests
# ============================================================================
# openroad -exit -no_init tests/checks/make_top_inputs.tcl, from the project
# root. Writes the partition abstracts under tests/checks/blocks/, then
# top_good.def and top_order.def into tests/checks/.

set platform $::env(FLOW_HOME)/platforms/asap7
set output   tests/checks
set scratch  build/checks
file mkdir $scratch

# ----------------------------------------------------------------------------
# Partition abstracts
# ----------------------------------------------------------------------------
# Only the size, clock and scan pins. The tile's pins sit at the east end
# of its north edge, as the tile is drawn.
proc abstract {name width height pin_x chains} {
    global output
    set pins [list clk]
    for {set k 0} {$k < $chains} {incr k} {
        lappend pins "scan_in\[$k\]" "scan_out\[$k\]"
    }
    set lines [list "# Written by tests/checks/make_top_inputs.tcl" \
                    "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
                    "MACRO $name" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  SIZE $width BY $height ;"]
    set x $pin_x
    foreach pin $pins {
        set direction [expr {[string match scan_out* $pin] ? "OUTPUT" : "INPUT"}]
        lappend lines "  PIN $pin" "    DIRECTION $direction ;" "    USE SIGNAL ;" "    PORT" \
            "      LAYER M5 ;" [format "        RECT %.3f %.3f %.3f %.3f ;" $x [expr {$height - 0.084}] [expr {$x + 0.024}] $height] \
            "    END" "  END $pin"
        set x [expr {$x + 0.432}]
    }
    lappend lines "END $name" "END LIBRARY"
    file mkdir $output/blocks/$name
    set channel [open $output/blocks/$name/$name.lef w]
    puts $channel [join $lines \n]
    close $channel
}

abstract lsh_tile  91.0 155.0 85.0 4
abstract lsh_merge 38.9 155.0 18.0 4

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $output/blocks/lsh_tile/lsh_tile.lef
read_lef $output/blocks/lsh_merge/lsh_merge.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set ports {
    input  clk 1          input  rst_n 1        input  hit_valid 1
    input  hit_last 1     input  hit_data 40    input  adj_ready 1
    output hit_ready 1    output adj_valid 1    output adj_data 136
    input  ring_clk 1     input  ring_rst_n 1   input  ring_in 1
    input  ring_shift 1   input  ring_update 1  output ring_out 1
    input  scan_mode 1    input  scan_en 1      input  scan_in 23
    output scan_out 23
}

set names {}
set lines {}
foreach {direction name width} $ports {
    lappend names $name
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  $direction $range$name;"
}
foreach {instance first} {u_tile0 0 u_tile1 4 u_tile2 8 u_tile3 12} {
    set last [expr {$first + 3}]
    lappend lines "  lsh_tile $instance (.clk(clk), .scan_in(scan_in\[$last:$first\]), .scan_out(scan_out\[$last:$first\]));"
}
lappend lines "  lsh_merge u_merge (.clk(clk), .scan_in(scan_in\[19:16\]), .scan_out(scan_out\[19:16\]));"
foreach {chain clock} {20 clk 21 clk 22 ring_clk} {
    lappend lines "  wire link_$chain;"
    lappend lines "  SDFHx1_ASAP7_75t_R flop_${chain}_0 (.CLK($clock), .SE(scan_en), .D(ring_in), .SI(scan_in\[$chain\]), .QN(link_$chain));"
    lappend lines "  SDFHx1_ASAP7_75t_R flop_${chain}_1 (.CLK($clock), .SE(scan_en), .D(ring_in), .SI(link_$chain), .QN(scan_out\[$chain\]));"
}
set netlist $scratch/top_small.v
set channel [open $netlist w]
puts $channel "module lsh_builder ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design lsh_builder
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 4 x 91.0 + 38.9 + 6 x 7.0 = 444.9 um by 155.0 + 7.0 + 16.0 = 178 um.
initialize_floorplan -site asap7sc7p5t -die_area {0 0 445.0 178.0} -core_area {1.08 1.08 443.92 176.92}
source $platform/openRoad/make_tracks.tcl
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < 164.0 * $dbu} { odb::dbRow_destroy $row }
}

foreach {instance x orientation} {u_tile0 7.0 R0 u_tile1 105.0 R0 u_merge 203.0 R0 u_tile2 248.9 MY u_tile3 346.9 MY} {
    place_macro -macro_name $instance -location [list $x 7.0] -orientation $orientation
}

set x 194.8
foreach name {clk rst_n hit_valid hit_last} {
    place_pin -pin_name $name -layer M5 -location [list $x 178.0] -pin_size {0.024 0.2}
    set x [expr {$x + 0.3}]
}
foreach {bus width} {hit_data 40 adj_ready 1 hit_ready 1 adj_valid 1 adj_data 136} {
    for {set i 0} {$i < $width} {incr i} {
        set name [expr {$width > 1 ? "$bus\[$i\]" : $bus}]
        place_pin -pin_name $name -layer M5 -location [list $x 178.0] -pin_size {0.024 0.2}
        set x [expr {$x + 0.3}]
    }
}

set y 20.0
foreach {bus width} {ring_clk 1 ring_rst_n 1 ring_in 1 ring_shift 1 ring_update 1 ring_out 1
                     scan_mode 1 scan_en 1 scan_in 23 scan_out 23} {
    for {set i 0} {$i < $width} {incr i} {
        set name [expr {$width > 1 ? "$bus\[$i\]" : $bus}]
        place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.2 0.024}
        set y [expr {$y + 1.0}]
    }
}

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    $inst setLocation [expr {round((20.0 + 2.16 * $index) * $dbu)}] [expr {round(170.1 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}

# ----------------------------------------------------------------------------
# Good layout and a pin out of the frozen order
# ----------------------------------------------------------------------------
proc write_input {name} {
    global output
    set file $output/$name.def
    write_def $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel "# Written by tests/checks/make_top_inputs.tcl\n$text"
    close $channel
}

write_input top_good
place_pin -pin_name {hit_data[3]} -layer M5 -location {210.0 178.0} -pin_size {0.024 0.2}
write_input top_order

# ----------------------------------------------------------------------------
# A tile turned upside down
# ----------------------------------------------------------------------------
# Its pins then face south, while along x it still faces the merge.
place_pin -pin_name {hit_data[3]} -layer M5 -location {196.9 178.0} -pin_size {0.024 0.2}
set tile0  [$block findInst u_tile0]
set status [$tile0 getPlacementStatus]
lassign [$tile0 getLocation] x y
$tile0 setPlacementStatus PLACED
$tile0 setOrient MX
$tile0 setLocation $x $y
$tile0 setPlacementStatus $status
write_input top_flipped
