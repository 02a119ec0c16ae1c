# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl TOP OUTPUT_DIR RTL_FILES..

lassign $argv top output_dir
set rtl_files [lrange $argv 2 end]
file mkdir $output_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first and sets the units. SLVT is read with a leakage price, so it
# is chosen only on paths that need it.
foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib*]
    }
}
read_liberty [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x34.lib]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_256x34.lef]

# Scan flops are swapped in during layout, and DFFHQx4 has no scan twin.
# The small xp and x1p sizes are kept out to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_layout_estimate -figures {leak_price 0.30}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The partitions are hardened apart and stay instances at the top.
if {$top eq "lsh_builder"} {
    read_rtl -top $top -blackbox lsh_tile -blackbox lsh_merge $rtl_files
} else {
    read_rtl -top $top $rtl_files
}

# Registers keep their names and stored polarity, so the layout and the
# register-level checks pair every flop with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# Port budgets count from the registers' mean clock arrival, not from the
# clock pin, so the estimate must not add a clock tree ahead of them.
set_clock_latency 0.0 [all_clocks]

# Clock gates are instantiated through lsh_clock_gate and must survive as
# placed, also where the enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# The reset bypass is an instantiated OR-AND cell and keeps its structure.
set bypass [get_cells -hierarchical -quiet -filter "ref_name =~ OA22x2*"]
if {[llength $bypass]} { set_dont_touch $bypass }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort high -stages $output_dir/synth_stages

write_netlist $output_dir/synth.v
file copy -force $output_dir/synth.v $output_dir/1_synth.v

report_results             > $output_dir/synth_results.rpt
report_cell_usage -flat    > $output_dir/synth_cells.rpt
report_estimate            > $output_dir/synth_estimate.rpt
report_checks -path_count 20 > $output_dir/synth_paths.rpt
