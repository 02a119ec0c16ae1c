# ============================================================================
# route.tcl
# Global and detailed routing, fill and extraction
# ============================================================================

source flow/setup.tcl

read_db $build/4_cts.odb
set ::clock_tree_built 1
source flow/scenes.tcl
unset_dont_use {SDFH* SDFL*}
source flow/port_buffers.tcl

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use M2 and up, and clocks M4 and up. M1 carries only the cells'
# own pins and the rails.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Routing is judged here. The router stops on overflow that it cannot
# remove, so a route that goes on has none. Its congestion report can hold
# markers of earlier passes, and is kept only to find the crowded places.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
set overflow_gcells 0

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
buffer_logic_ports
repair_timing -hold -hold_margin 10
buffer_logic_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# Latencies and port paths move by a few ps from the global route to the
# detailed one. One round of repair on extracted wires, then the router
# mends the nets it touched. Hold repair here pads only the ends that miss
# the margin, as padding beyond it took the setup slack of port paths.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
repair_timing -setup -setup_margin 5
buffer_logic_ports
repair_timing -hold -hold_margin 5 -hold_missed_only
buffer_logic_ports

global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1

# The kit's technology LEF has no antenna rules, so this finds nothing
# today. It stays as a check for a changed LEF.
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]
puts "Antenna violations: $antenna_nets"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells stay out, as the router has not seen them.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 5_route

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The database and DEF are written first, since extraction drops the
# router's patches.
extract_parasitics
write_spef $build/5_route.spef
read_spef $build/5_route.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set stream [open $reports/route_drc.rpt]
set drc_count [regexp -all -line {^violation type} [read $stream]]
close $stream

set report_stage route
set stage_figures [dict create \
    overflow_gcells  $overflow_gcells \
    router_drc       $drc_count \
    antenna_nets     $antenna_nets]
source flow/report.tcl
