# ============================================================================
# lsh_merge.tcl
# Merge partition die and pin edges
# ============================================================================

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
lassign [partition_die 683] die_width die_height core_lx core_ly core_ux core_uy

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The read data of tiles 0 and 1 enter on the upper west edge, those of tiles
# 2 and 3 on the upper east edge, so the north edge keeps the adjacency
# stream, the read address and the control pins.
set data_span 40.0
set data_top  [expr {$die_height - 2.0}]
set data_region [format %.3f-%.3f [expr {$data_top - $data_span}] $data_top]

set west_data {}
set east_data {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit < 128} {
        lappend west_data "rd_data\[$bit\]"
    } else {
        lappend east_data "rd_data\[$bit\]"
    }
}
set north_pins {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match rd_data* $name]} { lappend north_pins $name }
}

set_io_pin_constraint -pin_names $west_data  -region left:$data_region
set_io_pin_constraint -pin_names $east_data  -region right:$data_region
set_io_pin_constraint -pin_names $north_pins \
    -region top:[format %.3f-%.3f 1.0 [expr {$die_width - 1.0}]]
place_pins -hor_layers {M4 M6} -ver_layers M5
