# ============================================================================
# lsh_builder.sdc
# Graph builder top constraints for func and shift modes
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$mode eq "shift"} {
    set core_period 10000.0
    set ring_period 10000.0
} else {
    set core_period 892.857
    set ring_period 20000.0
}
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27.0 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8.0   [get_clocks {clk ring_clk}]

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
# scan_mode bypasses the reset synchronizers. scan_en selects the scan path of
# every flop and holds the clock gates open.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {scan_mode scan_en}]
} else {
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------
if {![info exists ::env(SDC_SKIP_DRIVERS)] || !$::env(SDC_SKIP_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

set stream_inputs  [get_ports {hit_valid hit_last hit_data[*] adj_ready}]
set stream_outputs [get_ports {hit_ready adj_valid adj_data[*]}]
set ring_inputs    [get_ports {ring_in ring_shift ring_update}]
set ring_outputs   [get_ports {ring_out}]
set core_scan_in   [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                               scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                               scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
                               scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19]
                               scan_in[20] scan_in[21]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                               scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                               scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
                               scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19]
                               scan_out[20] scan_out[21]}]
set ring_scan_in   [get_ports {scan_in[22]}]
set ring_scan_out  [get_ports {scan_out[22]}]

# ----------------------------------------------------------------------------
# Functional port budgets
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    set_input_delay  {*}$core_outside -max 400.0 $stream_inputs
    set_input_delay  {*}$core_outside -min 0.0   $stream_inputs
    set_output_delay {*}$core_outside -max 450.0 $stream_outputs
    set_output_delay {*}$core_outside -min 0.0   $stream_outputs

    set_input_delay  {*}$ring_outside -max 9000.0 $ring_inputs
    set_input_delay  {*}$ring_outside -min 0.0    $ring_inputs
    set_output_delay {*}$ring_outside -max 9000.0 $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0    $ring_outputs

    # The resets are asserted asynchronously at the pins and enter through the
    # reset synchronizers, so only their wire to the first stage is bounded.
    set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
    set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
    set_max_delay 892.857 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

    # Scan ports keep their shift budgets. Every flop ignores its scan input
    # while scan_en is low, so the chain ends carry no functional data.
    set_input_delay  {*}$core_outside -max 4000.0 $core_scan_in
    set_input_delay  {*}$core_outside -min 0.0    $core_scan_in
    set_output_delay {*}$core_outside -max 4000.0 $core_scan_out
    set_output_delay {*}$core_outside -min 0.0    $core_scan_out
    set_input_delay  {*}$ring_outside -max 4000.0 $ring_scan_in
    set_input_delay  {*}$ring_outside -min 0.0    $ring_scan_in
    set_output_delay {*}$ring_outside -max 4000.0 $ring_scan_out
    set_output_delay {*}$ring_outside -min 0.0    $ring_scan_out
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Shift port budgets
# ----------------------------------------------------------------------------
# The tester drives the resets directly through the synchronizer bypass, so
# they are timed like every other port.
if {$mode eq "shift"} {
    set core_inputs  [concat $stream_inputs [get_ports rst_n] $core_scan_in]
    set core_outputs [concat $stream_outputs $core_scan_out]
    set ring_all_in  [concat $ring_inputs [get_ports ring_rst_n] $ring_scan_in]
    set ring_all_out [concat $ring_outputs $ring_scan_out]

    set_input_delay  {*}$core_outside -max 4000.0 $core_inputs
    set_input_delay  {*}$core_outside -min 0.0    $core_inputs
    set_output_delay {*}$core_outside -max 4000.0 $core_outputs
    set_output_delay {*}$core_outside -min 0.0    $core_outputs
    set_input_delay  {*}$ring_outside -max 4000.0 $ring_all_in
    set_input_delay  {*}$ring_outside -min 0.0    $ring_all_in
    set_output_delay {*}$ring_outside -max 4000.0 $ring_all_out
    set_output_delay {*}$ring_outside -min 0.0    $ring_all_out
}

# ----------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Commit and capture data are qualified by
# synchronized toggles, so each crossing keeps a setup bound of one core
# period from launch to capture and no hold check.
set ring_registers [all_registers -clock ring_clk -cells]
set core_registers [all_registers -clock clk -cells]
set_max_delay $core_period -ignore_clock_latency -from $ring_registers -to $core_registers
set_false_path -hold -from $ring_registers -to $core_registers
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $ring_registers
set_false_path -hold -from $core_registers -to $ring_registers
