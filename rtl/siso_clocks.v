// Clock and reset unit: test muxes, glitch-free core clock mux and reset synchronizers.
module siso_clocks (
    input  wire clk_a,
    input  wire clk_b,
    input  wire clk_ring,
    input  wire clk_scan,
    input  wire scan_mode,
    input  wire rst_core_n,
    input  wire rst_ring_n,
    input  wire sel,
    output wire clk_core,
    output wire clk_ring_t,
    output wire rst_core_sync_n,
    output wire rst_ring_core_n,
    output wire rst_ring_sync_n,
    output wire rst_core_ring_n,
    output wire rst_core_echo_n,
    output wire en_a_core,
    output wire en_b_core
);

    wire clk_a_t;
    wire clk_b_t;
    wire rst_core_a_n;
    wire rst_core_b_n;
    wire rst_core_seen_n;
    wire en_a;
    wire en_b;
    wire gclk_a;
    wire gclk_b;

    // TEST MUXES

    siso_clock_mux u_mux_a (
        .clk0    (clk_a),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (clk_a_t)
    );

    siso_clock_mux u_mux_b (
        .clk0    (clk_b),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (clk_b_t)
    );

    siso_clock_mux u_mux_ring (
        .clk0    (clk_ring),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (clk_ring_t)
    );

    // RESET SYNCHRONIZERS

    siso_reset_sync u_rst_core_a (
        .clk        (clk_a_t),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_core_a_n)
    );

    siso_reset_sync u_rst_core_b (
        .clk        (clk_b_t),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_core_b_n)
    );

    siso_reset_sync u_rst_core_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_core_sync_n)
    );

    siso_reset_sync u_rst_ring_ring (
        .clk        (clk_ring_t),
        .rst_n      (rst_ring_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_ring_sync_n)
    );

    // OTHER SIDE'S RESET

    // Each end of the ring handshakes sees the other side's reset as a level synchronized to its own
    // clock, so that reset acts there on clock edges only. The ring copy has no reset of its own, so
    // that the node comes out of a ring reset already knowing whether the core is in reset.
    siso_sync u_rst_ring_core (
        .clk   (clk_core),
        .rst_n (rst_core_sync_n),
        .d     (rst_ring_n),
        .q     (rst_ring_core_n)
    );

    siso_sync u_rst_core_ring (
        .clk   (clk_ring_t),
        .rst_n (1'b1),
        .d     (rst_core_n),
        .q     (rst_core_ring_n)
    );

    // The core end's two toggles are reset by the core reset as the ring node sees it: the clk_ring
    // copy, asserted at once in clk_core (whose clock has stopped by then) and released on clk_core
    // edges. A core reset therefore moves those toggles only just after the clk_ring edge at which the
    // node's copy asserts, and the node clears its end of both handshakes at its next edge, before its
    // synchronizers can sample the change. In scan_mode the port drives it, as every other reset.
    assign rst_core_seen_n = scan_mode ? rst_core_n : rst_core_ring_n;

    siso_reset_sync u_rst_core_echo (
        .clk        (clk_core),
        .rst_n      (rst_core_seen_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (rst_core_echo_n)
    );

    // GLITCH-FREE MUX

    // Each side opens only after the other side's enable has been seen low in its own clock.
    // The enables change on the falling edge, while the latch in the gate is open, so a gate
    // never cuts a pulse. sel must stay put until the previous switch is done.
    siso_sync_neg u_enable_a (
        .clk   (clk_a_t),
        .rst_n (rst_core_a_n),
        .d     (~sel & ~en_b),
        .q     (en_a)
    );

    siso_sync_neg u_enable_b (
        .clk   (clk_b_t),
        .rst_n (rst_core_b_n),
        .d     (sel & ~en_a),
        .q     (en_b)
    );

    // scan_mode forces A open and B shut, so clk_scan reaches clk_core through the A test mux
    siso_clock_latch_gate u_gate_a (
        .clk    (clk_a_t),
        .enable (en_a | scan_mode),
        .gclk   (gclk_a)
    );

    siso_clock_latch_gate u_gate_b (
        .clk    (clk_b_t),
        .enable (en_b & ~scan_mode),
        .gclk   (gclk_b)
    );

    siso_clock_or u_or_core (
        .clk0    (gclk_a),
        .clk1    (gclk_b),
        .clk_out (clk_core)
    );

    // SWITCH STATUS

    siso_sync u_status_a (
        .clk   (clk_core),
        .rst_n (rst_core_sync_n),
        .d     (en_a),
        .q     (en_a_core)
    );

    siso_sync u_status_b (
        .clk   (clk_core),
        .rst_n (rst_core_sync_n),
        .d     (en_b),
        .q     (en_b_core)
    );

endmodule
