# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================
# DFFHQN and DFFLQN become SDFH and SDFL of the same size and threshold.
# The scan enable is tied to scan_en now. The scan inputs are stitched after
# the first global placement.

set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> edge size vt]} continue
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]

    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
}
puts "Scan flops swapped in: $swapped"
