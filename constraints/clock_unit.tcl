# The port or cell output that drives a clock pin, past any buffers that the tree builder added.
proc clock_driver {pin} {
    while 1 {
        set net [get_nets -of_objects [get_pins $pin]]
        set port [get_ports -quiet -of_objects $net]
        if {[llength $port]} { return [get_full_name $port] }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} { return [get_full_name $driver] }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
}

# TEST MUXES
# Each pad clock meets clk_scan at a mux2_2 of the clock unit, and the pad names the tree that it roots.
foreach mux [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_clocks.*] {
    set pad [clock_driver [get_pins -of_objects $mux -filter "name == A0"]]
    set test_mux($pad) [get_full_name [get_pins -of_objects $mux -filter "name == X"]]
}
foreach pad {clk_a clk_b clk_ring} {
    if {![info exists test_mux($pad)]} { error "no test mux in u_clocks takes $pad" }
}

# GLITCH-FREE MUX
set core_clock_pin [get_full_name [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_or2_*" u_clocks.*] -filter "name == X"]]
foreach gate [get_cells -filter "ref_name == sg13g2_lgcp_1" u_clocks.*] {
    set root [clock_driver [get_pins -of_objects $gate -filter "name == CLK"]]
    foreach side {a b} {
        if {$root eq $test_mux(clk_$side)} { set gate_output($side) [get_full_name [get_pins -of_objects $gate -filter "name == GCLK"]] }
    }
}
if {[llength $core_clock_pin] != 1 || ![info exists gate_output(a)] || ![info exists gate_output(b)]} {
    error "the glitch-free mux in u_clocks is not one or2 behind two lgcp_1"
}

# SYNCHRONIZERS
set synchronizer_inputs [get_pins -of_objects [get_cells {*.stage[0]*}] -filter "name == D"]
if {![llength $synchronizer_inputs]} { error "no synchronizer first stage found" }
