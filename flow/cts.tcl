# ============================================================================
# cts.tcl
# Clock tree, timing repair and legal placement
# ============================================================================

source flow/setup.tcl

read_db $build/3_place.odb
source flow/scenes.tcl

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
source flow/port_buffers.tcl
buffer_logic_ports
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The SRAMs leave the clock net while the tree is built. Left on it, the
# tree builder gives them a macro tree of their own, clocked well before
# the registers, which costs hold buffers at every SRAM input. An SRAM
# behind its own clock gate leaves with the gate, whose clock pin is taken
# off the net instead.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $partitions} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set iterm [[$driver getInst] findITerm CLK]
            set net [$iterm getNet]
        }
        lappend macro_clocks $iterm $net
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tree is estimated and routed on M5, whose resistance is 19 ohm/um,
# well under the platform's clock default of 51.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -max_skew 25 \
    -max_slew 60

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Each SRAM hangs on the net above the leaf buffer nearest its clock pin,
# through a leaf buffer of its own, so that it sees the registers' latency.
# A leaf behind a clock gate carries a gated clock, which the SRAMs never take.
proc behind_gate {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} { return 1 }
        if {![string match BUF* $name]} { return 0 }
    }
}

proc leaf_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[behind_gate $inst]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend drivers $inst
                break
            }
        }
    }
    return $drivers
}

set leaves [leaf_drivers]
set count 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {iterm root} $macro_clocks {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e30
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set parent [[$nearest findITerm A] getNet]
    $iterm connect $parent
    # A clock gate beside the SRAM takes the place of the leaf buffer, whose
    # delay it about matches. A bare clock pin gets a leaf buffer of its own.
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr count
        continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell [[$nearest getMaster] getName] -load_pins $pin \
        -location [list [expr {double($pin_x) / $dbu - 2.0}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock_buffer_$count -net_name macro_clock_net_$count
    incr count
}
puts "SRAM clock pins hung on the register tree: $count"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_modes

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Scan flops may change size and threshold from here on. A port register's
# clock to output is most of its 223 ps budget once the tree's derates count.
unset_dont_use {SDFH* SDFL*}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
buffer_logic_ports
repair_timing -hold -hold_margin 10
buffer_logic_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts

set report_stage cts
source flow/report.tcl
