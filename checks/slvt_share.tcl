# ============================================================================
# slvt_share.tcl
# SLVT share of a level's standard cells
# ============================================================================
# openroad -exit -no_init checks/slvt_share.tcl, with DESIGN set and either
# NETLIST (Verilog) or DEF (default build/DESIGN/3_place.def).

set design   $::env(DESIGN)
set limit    25.0
set platform $::env(FLOW_HOME)/platforms/asap7

proc result {ok figure} {
    global design limit
    puts [format "%-4s  %-22s  %-34s  %s" [expr {$ok ? "PASS" : "FAIL"}] "slvt share" $figure "at most $limit%"]
    puts [format "%s: 1 checks, %d failed" $design [expr {!$ok}]]
    exit [expr {!$ok}]
}

# ----------------------------------------------------------------------------
# Views and design
# ----------------------------------------------------------------------------
if {[info exists ::env(NETLIST)]} {
    set input $::env(NETLIST)
} elseif {[info exists ::env(DEF)]} {
    set input $::env(DEF)
} else {
    set input build/$design/3_place.def
}
if {![file readable $input]} { result 0 "missing $input" }

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x34.lef
if {$design eq "lsh_builder"} {
    set block_dir build
    if {[info exists ::env(BLOCK_DIR)]} { set block_dir $::env(BLOCK_DIR) }
    foreach partition {lsh_tile lsh_merge} {
        set lef $block_dir/$partition/$partition.lef
        if {![file readable $lef]} { result 0 "missing $lef" }
        read_lef $lef
    }
}

# A partition stays a black box in the top's netlist, so its cells count at
# its own level only.
if {[catch {
    if {[string match *.def $input]} {
        read_def $input
    } else {
        suppress_message ORD 2011
        read_verilog $input
        link_design $design
    }
} message]} {
    result 0 "error reading $input: [lindex [split $message \n] 0]"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cells 0
set slvt  0
set unknown 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {WELLTAP|SPACER|ENDCAP|ANTENNA} [$master getType]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}

# Every instance of the netlist must have been linked to a cell.
if {![string match *.def $input]} {
    set channel [open $input]
    set text [read $channel]
    close $channel
    set declared [regexp -all -line {^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s} $text]
    if {$declared != $cells} { result 0 "$cells of $declared cells linked" }
}

if {$cells == 0} { result 0 "no standard cells in $input" }
result [expr {100.0 * $slvt / $cells <= $limit}] [format "%.1f%% (%d of %d cells)" [expr {100.0 * $slvt / $cells}] $slvt $cells]
