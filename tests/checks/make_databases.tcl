# ============================================================================
# make_databases.tcl
# Tile layout databases for the dont_touch tests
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
