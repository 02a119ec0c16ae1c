# ============================================================================
# frame_pins.tcl
# A partition's signal pins taken from a frozen layout
# ============================================================================
# Reads the floorplan of BUILD_DIR and gives every signal pin the layer,
# shape and place that it has in FRAME_DEF, so that a partition laid out
# anew drops into its frozen slot of the top. Stops unless every signal
# port gets exactly one pin from the frame. Writes the floorplan again.
source flow/setup.tcl

read_db $build/2_floorplan.odb

set file [open $::env(FRAME_DEF)]
set text [read $file]
close $file
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> frame_pins]} {
    error "no PINS section in $::env(FRAME_DEF)"
}
set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \)}
set block [ord::get_db_block]
set framed {}
foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pin_pattern $frame_pins] {
    if {[dict exists $framed $name]} { error "pin $name twice in the frame" }
    if {[$block findBTerm $name] eq "NULL"} { error "pin $name of the frame is no port of $design" }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -pin_size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    # place_pin centres the shape; the frame's may lie off centre by a unit.
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    dict set framed $name 1
}
set signal 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    incr signal
    if {![dict exists $framed [$bterm getName]]} { error "port [$bterm getName] has no pin in the frame" }
    if {[llength [$bterm getBPins]] != 1} { error "port [$bterm getName] has [llength [$bterm getBPins]] pins" }
    foreach bpin [$bterm getBPins] { $bpin setPlacementStatus PLACED }
}
puts "Pins taken from the frame: [dict size $framed] of $signal signal ports"
save_stage 2_floorplan
