# ============================================================================
# image_eco.tcl
# Picture of the ECO tile's strip with new and spare cells
# ============================================================================
# openroad -no_init -gui flow/image_eco.tcl, with BUILD_DIR set. The
# selection colours need the GUI, so the session runs it offscreen and exits
# at the end. New cells are drawn in the first highlight colour and spare
# cells in the second. With USED, the change list of the metal fix, its
# used spares take the first colour, and OUT names the picture.

set build    [file normalize $::env(BUILD_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
read_def $build/6_final.def

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    }
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

if {[info exists ::env(USED)]} {
    set stream [open $::env(USED)]
    set used {}
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq "spare"} { lappend used [lindex $line 1] }
    }
    close $stream
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        select -type Inst -name [$inst getName] -highlight [expr {[$inst getName] in $used ? 0 : 1}]
    }
} else {
    select -type Inst -name eco_* -highlight 0
    select -type Inst -name spare_* -highlight 1
}
set out eco_strip.png
if {[info exists ::env(OUT)]} { set out $::env(OUT) }

# The east half of the tile, from the window logic to the result banks.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -resolution 0.08 -area [list [expr {$width * 0.45}] [expr {$height * 0.4}] $width $height] \
    $build/$out
exit
