source [file join [file dirname [info script]] clock_unit.tcl]

# CLOCKS
create_clock -name clk_a -period 9.009 [get_ports clk_a]
create_clock -name clk_b -period 10.417 [get_ports clk_b]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

# clk_core is clk_b behind the glitch-free mux. As a combinational clock it keeps the enable registers out of its latency.
create_generated_clock -name clk_core -source [get_ports clk_b] -divide_by 1 -combinational [get_pins $core_clock_pin]

# MODE
# In functional mode the test muxes pass the pad clocks and every scan flop takes its D pin.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# Mode B runs with the A-side gate closed, so clk_a reaches no register behind the glitch-free mux.
set_case_analysis 0 [get_pins $gate_output(a)]

set_clock_uncertainty -setup 0.31 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk_*]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {rst_* cnt_* apr_* ext_* ring_* scan_*}]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# SLOT-COUNT INPUT
set_input_delay {*}$core -max 4.2 [get_ports {cnt_data* cnt_first cnt_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {cnt_data* cnt_first cnt_valid}]
set_output_delay {*}$core -max 4.2 [get_ports cnt_ready]
set_output_delay {*}$core -min 0.0 [get_ports cnt_ready]

# TIMING CORRECTION
set_output_delay {*}$core -max [expr {0.45 * 10.417}] [get_ports tc_*]
set_output_delay {*}$core -min 0.0 [get_ports tc_*]

# A PRIORI AND EXTRINSIC
set_input_delay {*}$core -max [expr {0.5 * 10.417}] [get_ports {apr_data* apr_first apr_valid ext_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {apr_data* apr_first apr_valid ext_ready}]
set_output_delay {*}$core -max [expr {0.5 * 10.417}] [get_ports {apr_ready ext_data* ext_first ext_last ext_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {apr_ready ext_data* ext_first ext_last ext_valid}]

# REGISTER RING
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in* ring_in_start}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in* ring_in_start}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out* ring_out_start}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out* ring_out_start}]

# SCAN
set_input_delay {*}$core -max [expr {0.4 * 10.417}] [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.4 * 10.417}] [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# CROSSINGS
# The ring and the core meet only through toggle handshakes whose data is held until the acknowledge,
# so one clk_core period bounds the skew between the bits of a word.
set_max_delay 10.417 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_b clk_core}]
set_max_delay 10.417 -ignore_clock_latency -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_ring]
# Handshakes are safe against hold by their synchronizers, not by timing.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_b clk_core}]
set_false_path -hold -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_ring]

# The stopped side of the glitch-free mux sees the select and the other side's enable only through
# its synchronizers, and scan chain 0 passes it through lockup latches that scan_en keeps idle here.
set_max_delay 10.417 -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks {clk_b clk_core}]
set_max_delay 10.417 -ignore_clock_latency -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_a]
# Those paths are safe against hold by the synchronizers and by scan_en.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks {clk_b clk_core}]
set_false_path -hold -from [get_clocks {clk_b clk_core}] -to [get_clocks clk_a]

# Within the running side, the select and the switch status still cross between the pad clock and clk_core
# through two-stage synchronizers.
set_max_delay 10.417 -ignore_clock_latency -to $synchronizer_inputs
# A synchronizer's first stage may go metastable, so hold into it is not checked.
set_false_path -hold -to $synchronizer_inputs

# RESETS
# Both resets assert asynchronously and are released through synchronizers in each domain.
set_max_delay 10.417 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Release is synchronized, so hold from the pads is not checked.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
