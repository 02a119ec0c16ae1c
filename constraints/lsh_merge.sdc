# ============================================================================
# lsh_merge.sdc
# Merge partition constraints for func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 892.857
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# scan_en selects the scan path of every flop and holds the clock gates open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
# Views for the top are written without drivers, which would count twice there.
if {![info exists ::env(SDC_SKIP_DRIVERS)] || !$::env(SDC_SKIP_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs  [get_ports {rst_n rd_data[*] seq_event_valid seq_event_last[*] adj_ready}]
set data_outputs [get_ports {rd_en rd_bank rd_addr[*] seq_event_done adj_valid adj_data[*]}]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# Every port is registered at its pin. The partition keeps about 223 ps of
# the functional period on its side and leaves 670 ps outside. Shift mode
# gives every port 4 ns outside.
if {$mode eq "shift"} {
    set external 4000.0
} else {
    set external 670.0
}
set_input_delay  {*}$outside -max $external [concat $data_inputs $scan_inputs]
set_input_delay  {*}$outside -min 0.0       [concat $data_inputs $scan_inputs]
set_output_delay {*}$outside -max $external [concat $data_outputs $scan_outputs]
set_output_delay {*}$outside -min 0.0       [concat $data_outputs $scan_outputs]

# ----------------------------------------------------------------------------
# Scan ports in func mode
# ----------------------------------------------------------------------------
# With scan_en low every flop ignores its scan input, so the chain ends carry
# no functional data.
if {$mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
