source [file join [file dirname [info script]] clock_unit.tcl]

# CLOCKS
create_clock -name clk_scan -period 20.0 [get_ports clk_scan]

# Each test mux roots a tree of its own. The A-side one also feeds the core through the glitch-free mux.
create_generated_clock -name clk_scan_a -source [get_ports clk_scan] -divide_by 1 -combinational [get_pins $test_mux(clk_a)]
# The B-side test mux roots the B half of the glitch-free mux.
create_generated_clock -name clk_scan_b -source [get_ports clk_scan] -divide_by 1 -combinational [get_pins $test_mux(clk_b)]
# The ring tree has a clock of its own, so the ring ports are judged against the ring tree's mean.
create_generated_clock -name clk_scan_ring -source [get_ports clk_scan] -divide_by 1 -combinational [get_pins $test_mux(clk_ring)]
# clk_scan reaches the core through the A-side gate, which scan_mode holds open.
create_generated_clock -name clk_core -source [get_pins $test_mux(clk_a)] -master_clock clk_scan_a -divide_by 1 -combinational [get_pins $core_clock_pin]

# MODE
# In shift every test mux passes clk_scan and every scan flop takes its SCD pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# The B enable is held low ahead of its latch, so the gate output is stopped here to keep one arrival per register.
set_case_analysis 0 [get_pins $gate_output(b)]
# The test program holds both resets released for the whole of shift, so neither has a budget here. Their
# release is timed in scan capture, where the program moves them.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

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
set ring [at_mean_arrival clk_scan_ring]

# CORE PORTS
set inputs [get_ports {cnt_data* cnt_first cnt_valid apr_data* apr_first apr_valid ext_ready scan_in*}]
set outputs [get_ports {cnt_ready tc_* apr_ready ext_data* ext_first ext_last ext_valid scan_out*}]
set_input_delay {*}$core -max 8.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 8.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# RING PORTS
set_input_delay {*}$ring -max 8.0 [get_ports {ring_in* ring_in_start}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in* ring_in_start}]
set_output_delay {*}$ring -max 8.0 [get_ports {ring_out* ring_out_start}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out* ring_out_start}]

# CROSSINGS
set ring_registers [all_registers -clock clk_scan_ring -edge_triggered -cells]
set core_registers [all_registers -clock clk_core -edge_triggered -cells]
set ring_data [get_pins -of_objects $ring_registers -filter "name == D"]
set core_data [get_pins -of_objects $core_registers -filter "name == D"]
# Shift takes no D pin, so the ring-core handshakes are bounded as in the functional modes and capture is checked
# in a mode of its own. Chains cross between the trees on SCD through lockup latches, which stay timed.
set_max_delay 9.009 -ignore_clock_latency -from $ring_registers -to $core_data
set_max_delay 9.009 -ignore_clock_latency -from $core_registers -to $ring_data
# Handshakes are safe against hold by their synchronizers.
set_false_path -hold -from $ring_registers -to $core_data
set_false_path -hold -from $core_registers -to $ring_data

# The select and each side's enable reach the other clocks only through two-stage synchronizers.
set_max_delay 9.009 -ignore_clock_latency -to $synchronizer_inputs
# A synchronizer's first stage may go metastable, so hold into it is not checked.
set_false_path -hold -to $synchronizer_inputs
