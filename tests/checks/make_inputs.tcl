# ============================================================================
# make_inputs.tcl
# Small tile layouts for the layout check tests
# ============================================================================
# openroad -exit -no_init tests/checks/make_inputs.tcl, from the project root.
# Writes tile_good.def and one faulty copy per check into tests/checks/.
# Databases, which alone carry dont_touch, are left to make_databases.tcl.

set platform $::env(FLOW_HOME)/platforms/asap7
set output   tests/checks
set scratch  build/checks
file mkdir $scratch

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# The tile's ports, its five macros and two scan flops on each of four chains.
set ports {
    input  clk 1          input  rst_n 1           input  scan_en 1
    input  scan_in 4      output scan_out 4        input  bc_valid 1
    input  bc_last 1      input  bc_data 40        output bc_ready 1
    input  cfg_proj 48    input  cfg_shift 4       input  rd_en 1
    input  rd_bank 1      input  rd_addr 8         output rd_data 64
    output seq_search_done 1  output seq_search_last 8  input seq_result_free 1
}
set macros {
    {u_result.bank[0].u_sram.u_macro} fakeram_256x64
    {u_result.bank[1].u_sram.u_macro} fakeram_256x64
    {u_arrival.u_bank.u_macro}        fakeram7_256x34
    {u_sorted.bank[0].u_sram.u_macro} fakeram_256x64
    {u_sorted.bank[1].u_sram.u_macro} fakeram_256x64
}

set names {}
set lines {}
foreach {direction name width} $ports {
    lappend names $name
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  $direction $range$name;"
}
foreach {name master} $macros {
    lappend lines "  $master \\$name ();"
}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend lines "  wire link_$chain;"
    lappend lines "  SDFHx1_ASAP7_75t_R flop_${chain}_0 (.CLK(clk), .SE(scan_en), .D(bc_valid), .SI(scan_in\[$chain\]), .QN(link_$chain));"
    lappend lines "  SDFHx1_ASAP7_75t_R flop_${chain}_1 (.CLK(clk), .SE(scan_en), .D(bc_last), .SI(link_$chain), .QN(scan_out\[$chain\]));"
}
set netlist $scratch/tile_small.v
set channel [open $netlist w]
puts $channel "module lsh_tile ([join $names {, }]);"
puts $channel [join $lines \n]
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design lsh_tile
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Floorplan as the flow draws the tile
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t \
    -die_area  {0 0 93.288 157.14} \
    -core_area {1.08 1.08 92.178 156.06}
source $platform/openRoad/make_tracks.tcl

proc macro {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $name} { return $inst }
    }
    error "no macro $name"
}

proc put_macro {name x y orientation} {
    place_macro -macro_name [[macro $name] getName] -location [list $x $y] -orientation $orientation
}

put_macro {u_result.bank[0].u_sram.u_macro} 75.438 105.84 R0
put_macro {u_result.bank[1].u_sram.u_macro} 75.438  63.84 R0
put_macro {u_arrival.u_bank.u_macro}        83.214  21.84 R0
put_macro {u_sorted.bank[0].u_sram.u_macro}  1.08  105.84 MY
put_macro {u_sorted.bank[1].u_sram.u_macro}  1.08   63.84 MY

# Rows stop 2 um short of the macros. To keep the files small only a band
# for the flops is kept, with the first and last rows, which set the core.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach row [$block getRows] {
    set y [expr {double([[$row getBBox] yMin]) / $dbu}]
    if {$y > 1.1 && $y < 155.7 && ($y < 10.0 || $y > 15.0)} { odb::dbRow_destroy $row }
}

foreach y {105.84 63.84} {
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {62.938 + 2.0 * $i}]
        create_blockage -soft -region [list $x [expr {$y + 19.0}] [expr {$x + 1.0}] [expr {$y + 37.5}]]
    }
}

set_io_pin_constraint -pin_names [get_ports *] -region top:62.288-92.288
place_pins -hor_layers M4 -ver_layers M5

set index 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set x [expr {round((30.0 + 2.16 * $index) * $dbu)}]
    $inst setLocation $x [expr {round(10.8 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}

# Unconnected inverters stand in for the tile's logic, so that three spare
# groups come to a share of the cells like the tile's.
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
for {set i 0} {$i < 2400} {incr i} {
    set inst [odb::dbInst_create $block $inverter logic_$i]
    set x [expr {round((18.0 + 0.216 * ($i % 200)) * $dbu)}]
    set y [expr {round((11.07 + 0.27 * ($i / 200)) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Good layout and one fault per check
# ----------------------------------------------------------------------------
proc write_input {name} {
    global output
    set file $output/$name.def
    write_def $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel "# Written by tests/checks/make_inputs.tcl\n$text"
    close $channel
}

proc cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The layout as it stands is the tile with its spares removed. The flow's own
# groups are then added and cut to one in each result bank's strip (g00,
# g10) and one over the logic (g20). Their dont_touch is cleared so that the
# faults below can be made, since a DEF does not carry it anyway.
write_input tile_no_spares

source flow/spares.tcl
set spare_objects [lmap object [concat [$block getInsts] [$block getNets]] {
    if {![string match spare_* [$object getName]]} continue
    $object setDoNotTouch 0
    set object
}]
foreach object $spare_objects {
    if {[regexp {^spare_g(00|10|20)_} [$object getName]]} continue
    if {[string match *_low [$object getName]]} {
        odb::dbNet_destroy $object
    } else {
        odb::dbInst_destroy $object
    }
}

# One spare flop hangs on a clock buffer, as after clock tree synthesis.
set clock_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] clkbuf_spare]
set leaf [odb::dbNet_create $block clknet_spare]
[$clock_buffer findITerm A] connect [$block findNet clk]
[$clock_buffer findITerm Y] connect $leaf
[[$block findInst spare_g20_flop_0] findITerm CLK] connect $leaf
$clock_buffer setLocation 50000 10800
$clock_buffer setPlacementStatus PLACED

write_input tile_good

# Cells left unplaced fill 23% of the core, far below the starting target.
foreach inst [cells] { $inst setPlacementStatus NONE }
write_input tile_sparse
foreach inst [cells] { $inst setPlacementStatus PLACED }

$block setDieArea [odb::new_Rect 0 0 120000 157140]
write_input tile_wide
$block setDieArea [odb::new_Rect 0 0 93288 157140]

set flop [$block findInst flop_0_0]
set location [$flop getLocation]
$flop setLocation 74000 110000
write_input tile_halo
$flop setLocation {*}$location

set sorted [macro {u_sorted.bank[0].u_sram.u_macro}]
$sorted setPlacementStatus PLACED
$sorted setOrient R0
$sorted setLocation 1080 105840
write_input tile_turned
$sorted setOrient MY
$sorted setLocation 1080 105840

# The arrival bank in the sorted banks' column, mirrored so that its pins
# still face the logic. The database refuses to turn a locked macro, so its
# status is lifted for the move and put back.
set arrival [macro {u_arrival.u_bank.u_macro}]
set status  [$arrival getPlacementStatus]
$arrival setPlacementStatus PLACED
$arrival setOrient MY
$arrival setLocation 1080 21840
$arrival setPlacementStatus $status
write_input tile_arrival_west

# The arrival bank back in the east column, turned a quarter so that its pins
# face north. It lies against the east edge below the result banks, with its
# centre in the core's south half.
$arrival setPlacementStatus PLACED
$arrival setOrient R270
$arrival setLocation 50178 21840
$arrival setPlacementStatus $status
write_input tile_east_north
$arrival setPlacementStatus PLACED
$arrival setOrient R0
$arrival setLocation 83214 21840
$arrival setPlacementStatus $status

set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] plain_flop]
[$plain findITerm CLK] connect [$block findNet clk]
$plain setLocation 50000 10800
$plain setPlacementStatus PLACED
write_input tile_unscanned
odb::dbInst_destroy $plain

set nand [$block findInst spare_g10_nand_0]
[$nand findITerm B] disconnect
write_input tile_spare_open
[$nand findITerm B] connect [$block findNet spare_g10_low]

set spare_flop [$block findInst spare_g20_flop_0]
[$spare_flop findITerm CLK] connect [$block findNet link_2]
write_input tile_spare_clock
[$spare_flop findITerm CLK] connect $leaf

set nor [$block findInst spare_g20_nor_1]
$nor swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
write_input tile_spare_mix
$nor swapMaster [[ord::get_db] findMaster NOR2x1_ASAP7_75t_R]

# The strip groups moved over the logic, off their strip.
set moved {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(00|10)_} [$inst getName]]} continue
    lappend moved $inst [$inst getLocation]
    $inst setLocation 40000 40000
}
write_input tile_spare_far
foreach {inst location} $moved { $inst setLocation {*}$location }

# Pin moves come last, since they are not undone.
place_pin -pin_name bc_ready -layer M4 -location {0 120.0} -pin_size {0.2 0.024}
write_input tile_pin_west
place_pin -pin_name bc_ready -layer M5 -location {62.5 157.14} -pin_size {0.024 0.2}
place_pin -pin_name rd_en -layer M7 -location {70.0 157.14} -pin_size {0.032 0.2}
write_input tile_pin_m7

# A component dropped from the file while its count still stands.
set channel [open $output/tile_good.def]
set text [read $channel]
close $channel
regsub -line {^\s*- flop_3_1 .*$\n} $text {} text
set channel [open $output/tile_truncated.def w]
puts -nonewline $channel $text
close $channel
