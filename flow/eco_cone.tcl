# ============================================================================
# eco_cone.tcl
# Fan-in cone of the distance code bits
# ============================================================================
# Reads a netlist (NETLIST) or a database (ODB) of the tile and writes the
# combinational cone behind the code bits of the result word registers to
# CONE. Lines of the file:
#   target INSTANCE PIN NET     a code bit register's data pin
#   cell   INSTANCE MASTER      a gate of the cone
#   pin    INSTANCE PIN NET     an input of a gate of the cone
#   output INSTANCE PIN NET     the output of a gate of the cone
#   leaf   NET register INSTANCE PIN, or leaf NET port PORT

source flow/setup.tcl

if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}
set block [ord::get_db_block]

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}
}

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "output" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Code bit registers
# ----------------------------------------------------------------------------
# Each 16-bit entry of the word holds the neighbor ID in bits 7:0 and the
# code in bits 15:8.
set lines {}
set queue {}
for {set entry 0} {$entry < 4} {incr entry} {
    for {set bit 8} {$bit < 16} {incr bit} {
        set name "u_result.word\[[expr {16 * $entry + $bit}]\]\$_DFF_P_"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "register $name not found" }
        set net [[$inst findITerm D] getNet]
        lappend lines [list target $name D [$net getName]]
        lappend queue $net
    }
}

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------
set seen  [dict create]
set cells 0
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name  [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1

    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        set ports [$net getBTerms]
        if {[llength $ports] != 1} { error "net $name has no driver" }
        lappend lines [list leaf $name port [[lindex $ports 0] getName]]
        continue
    }

    set inst [$driver getInst]
    if {[is_boundary $inst]} {
        lappend lines [list leaf $name register [$inst getName] [[$driver getMTerm] getName]]
        continue
    }
    incr cells
    lappend lines [list cell [$inst getName] [[$inst getMaster] getName]]
    lappend lines [list output [$inst getName] [[$driver getMTerm] getName] $name]
    foreach iterm [signal_iterms $inst input] {
        set input [$iterm getNet]
        if {$input eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is open" }
        lappend lines [list pin [$inst getName] [[$iterm getMTerm] getName] [$input getName]]
        lappend queue $input
    }
}

set stream [open $::env(CONE) w]
foreach line $lines { puts $stream $line }
close $stream
puts "cone: $cells cells, [llength [lsearch -all -index 0 $lines leaf]] leaf nets"
