# ============================================================================
# make_bad.tcl
# Faulty copies of the placed tile for the gate's tests
# ============================================================================
# Run by the layout tool (PNR -exit tests/gate/make_bad.tcl) with DESIGN, BUILD_DIR, OUT and KIND
# (macro_overlap or supply_open) set.

source flow/setup.tcl
read_db $build/3_2_global.odb
set block [ord::get_db_block]

switch $::env(KIND) {
    macro_overlap {
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend macros $inst }
        }
        lassign [[lindex $macros 0] getLocation] x y
        [lindex $macros 1] setPlacementStatus PLACED
        [lindex $macros 1] setLocation $x $y
        [lindex $macros 1] setPlacementStatus FIRM
    }
    supply_open {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} { continue }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm disconnect }
            }
            break
        }
    }
}

write_db $::env(OUT)/$::env(KIND).odb
