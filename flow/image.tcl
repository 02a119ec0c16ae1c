# ============================================================================
# image.tcl
# Layout picture of one stage from its DEF
# ============================================================================
# openroad -no_init -exit flow/image.tcl, with DESIGN, BUILD_DIR and STAGE set.

set design   $::env(DESIGN)
set build    [file normalize $::env(BUILD_DIR)]
set stage    $::env(STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
if {$design eq "lsh_builder"} {
    foreach block {lsh_tile lsh_merge} {
        read_lef [file dirname $build]/$block/$block.lef
    }
}
read_def $build/$stage.def

# The supply straps and their pins would hide the cells, so this session
# drops them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
        }
    }
}
save_image -resolution 0.1 $build/$stage.png
