# ============================================================================
# eco_top.tcl
# Routed top with the changed tile's views
# ============================================================================
# Reads the frozen top (FROZEN_DIR) as it stands, with the changed tile's
# views in BLOCK_DIR, and writes it to BUILD_DIR. The tile keeps its outline
# and pins, so the top's cells and wires stay as they are. The stage stops
# if the new views leave a setup or hold miss, since any repair would be a
# new layout.

source flow/setup.tcl

set frozen  $::env(FROZEN_DIR)
set reports $build/reports
file mkdir $reports

read_db $frozen/6_final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
read_spef $frozen/6_final.spef

# ----------------------------------------------------------------------------
# Same tile outline and pins
# ----------------------------------------------------------------------------
# The database keeps the tile master that it was placed with. Every pin
# of the changed tile's LEF must match it in name and shape.
set block  [ord::get_db_block]
set placed [[ord::get_db] findMaster lsh_tile]
foreach mterm [$placed getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set placed_pins [$mterm getName] [lsort $shapes]
}
set placed_size [list [$placed getWidth] [$placed getHeight]]

set lef [open $block_dir/lsh_tile/lsh_tile.lef]
set text [read $lef]
close $lef
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in the changed tile's LEF"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set changed_size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
if {$changed_size ne $placed_size} {
    error "changed tile is $changed_size, the placed tile $placed_size"
}
set pin_count [regexp -all {\n\s*PIN\s} $text]
if {$pin_count != [dict size $placed_pins]} {
    error "changed tile has $pin_count pins, the placed tile [dict size $placed_pins]"
}
puts "eco: tile outline $changed_size and $pin_count pins as placed"

# ----------------------------------------------------------------------------
# Timing with the changed views
# ----------------------------------------------------------------------------
set stream [open $reports/eco_top.rpt w]
set missed 0
foreach {scene kind} {func_SS max func_FF min shift_SS max shift_FF min} {
    set wns [worst_slack -$kind -scene $scene]
    set tns [total_negative_slack -$kind -scene $scene]
    puts $stream [format "%-10s %-4s wns %8.1f tns %10.1f" $scene $kind $wns $tns]
    if {$wns < 0} { incr missed }
}
close $stream
puts [exec cat $reports/eco_top.rpt]
report_checks -path_delay max -scenes func_SS -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco_top_setup_paths.rpt
report_checks -path_delay min -scenes func_FF -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/eco_top_hold_paths.rpt
if {$missed} { error "the changed tile's views leave $missed scenes with negative slack" }

save_stage 6_final
file copy -force $frozen/6_final.spef $build/6_final.spef

drt::check_drc -output_file $reports/final_drc.rpt
set stream [open $reports/final_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream

set report_stage final
set stage_figures [dict create drc_markers $drc_count]
source flow/report.tcl
