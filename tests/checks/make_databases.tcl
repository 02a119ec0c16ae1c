# ============================================================================
# make_databases.tcl
# Tile layout databases for the dont_touch and clock gate tests
# ============================================================================
# openroad -exit -no_init tests/checks/make_databases.tcl, from the project
# root, with OUTPUT naming the folder. A database can be read only by tools of
# its own revision, so the tests write theirs from tile_good.def at each run.

set platform $::env(FLOW_HOME)/platforms/asap7
set output   $::env(OUTPUT)
file mkdir $output

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def tests/checks/tile_good.def
set block [ord::get_db_block]

# Spare gates and ties dont_touch, flops free, as the flow leaves them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match *_flop_* $name]} { $inst setDoNotTouch 1 }
}
write_db $output/tile_good.odb

[$block findInst spare_g10_nand_0] setDoNotTouch 0
write_db $output/tile_spare_loose.odb
[$block findInst spare_g10_nand_0] setDoNotTouch 1

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate at each SRAM's clock pin and two over the scan flops, one of them
# through a clock buffer as after the clock tree. The gates' SE comes from
# scan_en through a buffer or an inverter pair.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

proc attach {net args} {
    foreach {inst pin} $args { [$inst findITerm $pin] connect $net }
}

set clock  [$block findNet clk]
set enable [$block findNet rd_en]
set scan   [$block findNet scan_en]

set scan_buffer [add_cell BUFx2_ASAP7_75t_R scan_en_buffer 50.0 9.99]
set buffered    [add_net scan_en_buffered]
attach $scan $scan_buffer A
attach $buffered $scan_buffer Y

set first_inverter  [add_cell INVx1_ASAP7_75t_R scan_en_inverter_0 52.0 9.99]
set second_inverter [add_cell INVx1_ASAP7_75t_R scan_en_inverter_1 53.0 9.99]
set inverted [add_net scan_en_inverted]
set restored [add_net scan_en_restored]
attach $scan $first_inverter A
attach $inverted $first_inverter Y $second_inverter A
attach $restored $second_inverter Y

# Gates 2.5 um past the macro edge beside the clock pins. They stand 2 um
# below the pin, which keeps the arrival bank's gate out of the halo of the
# result bank above it.
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set pin_x [expr {double([[$pin getBBox] xMin]) / $dbu}]
    set pin_y [expr {double([[$pin getBBox] yMin]) / $dbu}]
    set west [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set east [expr {double([[$inst getBBox] xMax]) / $dbu}]
    if {abs($pin_x - $west) < abs($pin_x - $east)} {
        set x [expr {$west - 2.5 - 0.972}]
    } else {
        set x [expr {$east + 2.5}]
    }
    set y [expr {0.27 * floor(($pin_y - 2.0) / 0.27)}]
    set gate [add_cell ICGx1_ASAP7_75t_R macro_gate_$index $x $y]
    set gated [add_net macro_clock_$index]
    attach $clock $gate CLK
    attach $enable $gate ENA
    attach $buffered $gate SE
    attach $gated $gate GCLK
    $pin connect $gated
    incr index
}

# Gates over chains 0 and 1, and over chain 2
set register_gate [add_cell ICGx1_ASAP7_75t_R register_gate_0 33.0 9.99]
set gated [add_net register_clock_0]
set tree_buffer [add_cell BUFx2_ASAP7_75t_R clkbuf_register_0 33.0 9.72]
set leaf [add_net register_clock_0_leaf]
attach $clock $register_gate CLK
attach $enable $register_gate ENA
attach $restored $register_gate SE
attach $gated $register_gate GCLK $tree_buffer A
attach $leaf $tree_buffer Y
foreach name {flop_0_0 flop_0_1 flop_1_0 flop_1_1} { attach $leaf [$block findInst $name] CLK }

set direct_gate [add_cell ICGx1_ASAP7_75t_R register_gate_1 40.0 9.99]
set direct [add_net register_clock_1]
attach $clock $direct_gate CLK
attach $enable $direct_gate ENA
attach $buffered $direct_gate SE
attach $direct $direct_gate GCLK
foreach name {flop_2_0 flop_2_1} { attach $direct [$block findInst $name] CLK }

write_db $output/tile_gates.odb

# ----------------------------------------------------------------------------
# Clock gate faults
# ----------------------------------------------------------------------------
set tie [add_cell TIELOx1_ASAP7_75t_R gate_tie 45.0 9.99]
set low [add_net gate_tie_low]
attach $low $tie L
attach $low $direct_gate SE
write_db $output/tile_gate_tied.odb
attach $buffered $direct_gate SE
odb::dbInst_destroy $tie
odb::dbNet_destroy $low

set macro_gate [$block findInst macro_gate_0]
attach $enable $macro_gate SE
write_db $output/tile_gate_other.odb
attach $buffered $macro_gate SE

attach $inverted $register_gate SE
write_db $output/tile_gate_inverted.odb
attach $restored $register_gate SE

set location [$macro_gate getLocation]
$macro_gate setLocation [lindex $location 0] [expr {[lindex $location 1] - round(12.0 * $dbu)}]
write_db $output/tile_macro_gate_far.odb
$macro_gate setLocation {*}$location

set location [$register_gate getLocation]
$register_gate setLocation [expr {round(40.0 * $dbu)}] [expr {round(140.0 * $dbu)}]
write_db $output/tile_gate_far.odb
$register_gate setLocation {*}$location

# The flops of chain 2 back on clk, the gate left clocking nothing.
foreach name {flop_2_0 flop_2_1} { attach $clock [$block findInst $name] CLK }
write_db $output/tile_gate_idle.odb
