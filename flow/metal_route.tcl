# ============================================================================
# metal_route.tcl
# Routing of the metal fix's nets with every other wire held
# ============================================================================
# Reads the edited tile as DEF, since the router stops on the saved
# database, and writes metal_route.def with the changed nets routed. Every
# other net becomes special for this session, with its wire as fixed
# shapes, so that the router can neither move nor reroute it. Only the
# changed nets' wiring is taken from this session (metal_splice.py).

source flow/setup.tcl

set reports $build/reports
read_def $build/metal_edit.def
set block [ord::get_db_block]

set stream [open $reports/metal_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream

# ----------------------------------------------------------------------------
# Held wire
# ----------------------------------------------------------------------------
# Via shapes are symmetric about their origin in the kit's LEF, so a via
# goes back at the centre of its box.
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net FIXED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal route: $held nets held, [llength $changed] to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The held wires stand in the grid as they are, so no share of the tracks is
# kept back for them. Where the changed nets pass the seam between the two
# result banks, beside the registers of the word, the router found more nets
# than tracks, so half of that corridor's capacity is taken away and some
# nets go round it.
set_routing_layers -signal M1-M4
set_global_routing_layer_adjustment M1-M4 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *result* [$inst getName]]} { lappend banks [$inst getBBox] }
}
if {[llength $banks] != 2} { error "metal route: found [llength $banks] result banks, expected 2" }
lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks] lower upper
set west [expr {double([$lower xMin]) / $dbu}]
set seam_low  [expr {double([$lower yMax]) / $dbu}]
set seam_high [expr {double([$upper yMin]) / $dbu}]
foreach layer {M1 M2 M3 M4} {
    set_global_routing_region_adjustment [list [expr {$west - 5.0}] [expr {$seam_low - 5.5}] \
        $west [expr {$seam_high + 3.0}]] -layer $layer -adjustment 0.5
}
global_route -congestion_report_file $reports/metal_congestion.rpt -verbose -allow_congestion
# Each further call goes on from the wires of the last one.
for {set call 1} {$call <= 6} {incr call} {
    detailed_route -bottom_routing_layer M1 -top_routing_layer M4 \
        -output_drc $reports/metal_route_drc.rpt -verbose 1
    set stream [open $reports/metal_route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $stream]]
    close $stream
    puts "metal route: call $call leaves $markers markers"
    if {$markers == 0} break
}

# Redundant rings of wire, which the router can leave on tie nets, are
# opened.
finish_route

write_def $build/metal_route.def
