# ============================================================================
# floorplan.tcl
# Die, macros, pins, taps, power grid and scan flops
# ============================================================================

source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $design
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measured area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Measured area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Partition die
# ----------------------------------------------------------------------------
# The outline was set at RTL freeze from the synthesized areas of tile and
# merge (7,119.0 and 2,800.0 um2) at their starting utilizations (53% and
# 50%), in a 2.5:1 top with a north strip of 14 um, and is held since. Both
# partitions have 563 rows. Each takes its width in sites, and the right
# margin makes the die width 24 nm past a multiple of the M5 pitch, so the
# pins of a copy mirrored about its vertical axis stay on the top's tracks.
proc on_grid {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

proc partition_die {sites} {
    global platform
    set site_width 0.054
    set row_height 0.27
    set margin     1.08
    set rows       563

    set core_height [expr {$rows * $row_height}]
    set width_nm    [expr {round(1000 * (2 * $margin + $sites * $site_width))}]
    set extra_nm    [expr {(24 - $width_nm % 48 + 48) % 48}]
    set die_width   [expr {($width_nm + $extra_nm) / 1000.0}]
    set die_height  [expr {2 * $margin + $core_height}]
    set core_ux     [expr {$margin + $sites * $site_width}]
    set core_uy     [expr {$margin + $core_height}]

    initialize_floorplan -site asap7sc7p5t \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin $core_ux $core_uy]
    source $platform/openRoad/make_tracks.tcl
    puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
              $die_width $die_height [expr {$core_ux - $margin}] $core_height]
    list $die_width $die_height $margin $margin $core_ux $core_uy
}

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------
# Sets the die and rows, places the macros and pins and marks blockages.
source flow/$design.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Taps every 25 um in staggered rows keep each cell within 12.5 um of one.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master  TAPCELL_ASAP7_75t_R \
    -halo_width_x 2.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Clock gate threshold
# ----------------------------------------------------------------------------
# The wrapper names the RVT gate, while the tree is built of LVT buffers.
# With RVT gates the tile's port registers, on free branches, were clocked
# 27 ps before the gated registers' mean arrival at SS and 31 ps after it at
# FF, so the port paths took hold buffers at FF and then missed setup at SS.
# Every gate takes the LVT cell of the same size.
set gates_swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^(ICGx[0-9p]+_ASAP7_75t_)R$} $name {\1L} lvt]} continue
    $inst swapMaster [[ord::get_db] findMaster $lvt]
    incr gates_swapped
}
puts "Clock gates moved to LVT: $gates_swapped"

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each SRAM takes its clock through a gate of its own, which stands in the
# first free sites beside the macro's clock pin, on the logic side, and is
# fixed there. The gated clock net is then a few microns long.
# Rows are cut around the macros' halos, so the nearest row in height that
# reaches the wanted x is taken.
proc row_near {x width y} {
    set found ""
    set best 1e30
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] < $x + $width} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $best} {
            set best $distance
            set found $row
        }
    }
    return $found
}

proc overlaps_placed {row x width} {
    set box [$row getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set other [$inst getBBox]
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        if {[$other xMax] <= $x || [$other xMin] >= $x + $width} continue
        return 1
    }
    return 0
}

set sram_gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $partitions} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate  [$driver getInst]
        set width [[$gate getMaster] getWidth]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set macro [$inst getBBox]
        # The halo of taps beside a macro is 2 um; the gate starts past it.
        set gap [expr {round(2.5 * $dbu)}]
        if {$pin_x < ([$macro xMin] + [$macro xMax]) / 2} {
            set x [expr {[$macro xMin] - $gap - $width}]
            set toward -1
        } else {
            set x [expr {[$macro xMax] + $gap}]
            set toward 1
        }
        set row  [row_near $x $width $pin_y]
        set site [[$row getSite] getWidth]
        set step [expr {$toward * $site}]
        lassign [$row getOrigin] row_x row_y
        set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        while {[overlaps_placed $row $x $width]} { incr x $step }
        $gate setOrient [$row getOrient]
        $gate setLocation $x $row_y
        $gate setPlacementStatus FIRM
        incr sram_gates
    }
}
puts "SRAM clock gates placed beside their macros: $sram_gates"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
if {$design eq "lsh_builder"} {
    source flow/pdn_top.tcl
} else {
    source flow/pdn_partition.tcl
}
pdngen

save_stage 2_floorplan
