# ============================================================================
# pdn_top.tcl
# Top power grid over the partitions
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the top's own cells in the strip and channels.
# M7 straps run over the channels and the strip, and M8 and M9 form a mesh
# that carries only power. The mesh pitch of 6.25 um puts M8 pairs over the
# north strip and two or three straps of each rail under every bump pad.
# Cut pitches keep the V6 and V8 arrays at the rules' spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.0   -pitch 6.25 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition's supply pins are its M6 straps, and the M7 straps over a
# partition belong to its own grid. The IR analysis draws a partition's
# whole current from the midpoints of its M6 pins, so four VSS/VDD pairs
# of M7 straps stand over the middle, with the nearest strap of each rail
# 0.308 um from the midpoint. The straps at 10.8 um keep clear of them.
set m7_width     0.544
set m7_spacing   0.072
set m7_pitch     10.8
set middle_pairs 4

proc partition_grid {name cell} {
    global m7_width m7_spacing m7_pitch middle_pairs
    set master [[ord::get_db] findMaster $cell]
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set middle [expr {[$master getWidth] / 2.0 / $units}]
    set step   [expr {$m7_width + $m7_spacing}]
    set first  [expr {$middle - (2 * $middle_pairs - 1) * $step / 2}]
    set spread [expr {fmod($middle - $m7_pitch / 2 - $step / 2, $m7_pitch)}]

    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cell \
        -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch $m7_pitch -offset [format %.3f $spread]
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing \
        -pitch [expr {2 * $step}] -offset [format %.3f $first] \
        -number_of_straps $middle_pairs
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid $name -layers {M7 M8}
}

partition_grid tile_grid  lsh_tile
partition_grid merge_grid lsh_merge
