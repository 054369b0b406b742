set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "moire_tx.sdc: unknown mode $mode"
}

# CLOCKS
set core_period [dict get {flow 12.5 func 12.5 shift 40.0} $mode]
set conv_period [dict get {flow 62.5 func 62.5 shift 40.0} $mode]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_conv -period $conv_period [get_ports clk_conv]
set_clock_uncertainty -setup 1.25 [get_clocks clk_conv]
set_clock_uncertainty -hold 0.05 [get_clocks clk_conv]

# TEST CONTROLS
# Functional mode holds scan shift off and keeps both reset synchronizers in the reset path.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode selects the scan inputs of every flop, and test_mode hands every reset pin to the reset ports.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 1.0 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays carry twice the cell derate.
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The SRAMs' setup requirement comes from the typical view too. At the first entry of their tables the kit's
# flops need up to 2.52 times their typical setup at ss, so the macros' setup checks take 2.6 at every corner.
# Their hold requirement is negative, where no early factor over 1 makes it harder, so its margin is stated in
# the specification instead.
set_timing_derate -late 2.6 -cell_check $sram_cells

# PORT CLOCKS
source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set conv_ports [at_mean_arrival clk_conv]

# ENCODER AND STATUS STREAMS
set stream_inputs [get_ports {enc_valid enc_data[*] enc_last sts_ready}]
set stream_outputs [get_ports {enc_ready sts_valid sts_data[*] sts_last}]
set stream_delay [dict get {flow 5.0 func 5.0 shift 10.0} $mode]
set_input_delay {*}$core_ports -max $stream_delay $stream_inputs
set_input_delay {*}$core_ports -min 0.0 $stream_inputs
set_output_delay {*}$core_ports -max $stream_delay $stream_outputs
set_output_delay {*}$core_ports -min 0.0 $stream_outputs

# CONVERTER PORTS
set converter_inputs [get_ports {obs_i[*] obs_q[*] obs_valid}]
set converter_outputs [get_ports {dac_i[*] dac_q[*] dac_valid}]
set converter_delay [dict get {flow 28.0 func 28.0 shift 10.0} $mode]
set_input_delay {*}$conv_ports -max $converter_delay $converter_inputs
set_input_delay {*}$conv_ports -min 0.0 $converter_inputs
set_output_delay {*}$conv_ports -max $converter_delay $converter_outputs
set_output_delay {*}$conv_ports -min 0.0 $converter_outputs

# SCAN PORTS
# Chains 0 to 7 shift on clk_core and chain 8 on clk_conv, at a quarter of the period in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_ports -max [expr {0.25 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_ports -min 0.0 $core_scan_inputs
set_output_delay {*}$core_ports -max [expr {0.25 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_ports -min 0.0 $core_scan_outputs

set_input_delay {*}$conv_ports -max [expr {0.25 * $conv_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$conv_ports -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$conv_ports -max [expr {0.25 * $conv_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$conv_ports -min 0.0 [get_ports {scan_out[8]}]

# The flow leaves scan_en and test_mode free, so that shift paths and the reset bypass are repaired with the rest.
# They are timed from clk_core, and reach the converter domain within the crossing bound below.
if {$mode eq "flow"} {
    set test_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_ports -max [expr {0.25 * $core_period}] $test_controls
    set_input_delay {*}$core_ports -min 0.0 $test_controls
    # test_mode holds still through a test, and the sign-off modes fix it by case analysis. Its input delay counts
    # from clk_core's mean latency, which the crossing bound below leaves out, so its paths into clk_conv read 3 ns
    # over that bound and stalled setup repair after the tree. The flow leaves them out of the bound.
    set_false_path -from [get_ports test_mode] -to [get_clocks clk_conv]
}

# RESETS
# Each reset port asserts asynchronously and is released through reset_sync in its own domain, so it has no clock.
# The bound keeps the assertion within one core period of every reset pin that it reaches.
set reset_ports [get_ports {rst_core_n rst_conv_n}]
set_max_delay -ignore_clock_latency 12.5 -from $reset_ports
# Release is timed at the synchronizers' outputs, so the raw assertion has no hold requirement.
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# clk_core and clk_conv are asynchronous and meet only at the FIFOs, sync_2ff and the static capture settings.
# Each crossing path is bounded by one core period from launch to capture, without clock latency.
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk_core] -to [get_clocks clk_conv]
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk_conv] -to [get_clocks clk_core]
# A synchronizer's first stage may go metastable on any edge, so crossing paths have no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_conv]
set_false_path -hold -from [get_clocks clk_conv] -to [get_clocks clk_core]
