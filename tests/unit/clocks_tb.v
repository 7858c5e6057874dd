// Unit testbench for the clock and reset unit: switch-over pulse widths, resets and scan mode.
`timescale 1ns/1fs

module clocks_tb;

    localparam real PERIOD_A    = 9.009;
    localparam real PERIOD_B    = 10.417;
    localparam real PERIOD_RING = 40.0;
    localparam real PERIOD_SCAN = 20.0;
    localparam real MIN_PHASE   = 4.5045;
    localparam real TOLERANCE   = 0.000002;
    localparam real RESET_MIN   = 160.0;

    reg  clk_a;
    reg  clk_b;
    reg  clk_ring;
    reg  clk_scan;
    reg  scan_mode;
    reg  rst_core_n;
    reg  rst_ring_n;
    reg  sel;
    wire clk_core;
    wire clk_ring_t;
    wire rst_core_sync_n;
    wire rst_ring_core_n;
    wire rst_ring_sync_n;
    wire rst_core_ring_n;
    wire rst_core_echo_n;
    wire en_a_core;
    wire en_b_core;

    integer seed;
    integer first_seed;
    integer trials;
    integer errors;
    integer trial;
    integer kind;
    integer switches;
    integer core_resets;
    integer ring_resets;
    reg     want_b;
    reg     check_pulses;
    real    phase_a;
    real    phase_b;
    real    phase_ring;
    real    offset;
    real    switch_delay;
    real    length;
    real    last_edge;
    real    narrowest;
    real    core_reset_time;
    reg     edge_seen;

    siso_clocks dut (
        .clk_a           (clk_a),
        .clk_b           (clk_b),
        .clk_ring        (clk_ring),
        .clk_scan        (clk_scan),
        .scan_mode       (scan_mode),
        .rst_core_n      (rst_core_n),
        .rst_ring_n      (rst_ring_n),
        .sel             (sel),
        .clk_core        (clk_core),
        .clk_ring_t      (clk_ring_t),
        .rst_core_sync_n (rst_core_sync_n),
        .rst_ring_core_n (rst_ring_core_n),
        .rst_ring_sync_n (rst_ring_sync_n),
        .rst_core_ring_n (rst_core_ring_n),
        .rst_core_echo_n (rst_core_echo_n),
        .en_a_core       (en_a_core),
        .en_b_core       (en_b_core)
    );

    // CLOCKS

    initial begin
        seed = 1;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        first_seed = seed;
        if (!$value$plusargs("trials=%d", trials)) begin
            trials = 1200;
        end
        phase_a    = (($random(seed) & 32'h7fffffff) % 9009) * 0.001;
        phase_b    = (($random(seed) & 32'h7fffffff) % 10417) * 0.001;
        phase_ring = (($random(seed) & 32'h7fffffff) % 40000) * 0.001;
    end

    initial begin
        clk_a = 1'b0;
        #(phase_a + 0.001);
        forever begin
            clk_a = ~clk_a;
            #(PERIOD_A / 2.0);
        end
    end

    initial begin
        clk_b = 1'b0;
        #(phase_b + 0.001);
        forever begin
            clk_b = ~clk_b;
            #(PERIOD_B / 2.0);
        end
    end

    initial begin
        clk_ring = 1'b0;
        #(phase_ring + 0.001);
        forever begin
            clk_ring = ~clk_ring;
            #(PERIOD_RING / 2.0);
        end
    end

    initial begin
        clk_scan = 1'b0;
        forever begin
            #(PERIOD_SCAN / 2.0);
            clk_scan = ~clk_scan;
        end
    end

    // CORE MODEL

    // The core's applied select register. It takes a new value only when the last switch is done.
    wire switch_done = sel ? (en_b_core & ~en_a_core) : (en_a_core & ~en_b_core);

    always @(posedge clk_core or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
            sel <= 1'b0;
        end else if (switch_done && (want_b != sel)) begin
            sel <= want_b;
        end
    end

    // PULSE WIDTH CHECK

    always @(clk_core) begin
        if (check_pulses && edge_seen) begin
            if ($realtime - last_edge < narrowest) begin
                narrowest = $realtime - last_edge;
            end
            if ($realtime - last_edge < MIN_PHASE - TOLERANCE) begin
                errors = errors + 1;
                $display("ERROR: clk_core phase of %0.6f ns ending at %0.6f ns", $realtime - last_edge, $realtime);
            end
        end
        last_edge = $realtime;
        edge_seen = 1'b1;
    end

    always @(posedge clk_core) begin
        if (check_pulses && !scan_mode && !rst_core_n && ($realtime > core_reset_time)) begin
            errors = errors + 1;
            $display("ERROR: clk_core rose at %0.3f ns while rst_core_n was low", $realtime);
        end
    end

    always @(dut.gclk_a or dut.gclk_b) begin
        if (!scan_mode && dut.gclk_a && dut.gclk_b) begin
            errors = errors + 1;
            $display("ERROR: both gated clocks high at %0.3f ns", $realtime);
        end
    end

    // RESET CHECKS

    // Each domain's own synchronized reset asserts at once.
    always @(rst_core_n or rst_core_sync_n) begin
        #0.001;
        if (!rst_core_n && rst_core_sync_n) begin
            errors = errors + 1;
            $display("ERROR: synchronized core reset not asserted at %0.3f ns", $realtime);
        end
    end

    always @(rst_ring_n or rst_ring_sync_n) begin
        #0.001;
        if (!rst_ring_n && rst_ring_sync_n) begin
            errors = errors + 1;
            $display("ERROR: synchronized ring reset not asserted at %0.3f ns", $realtime);
        end
    end

    // The other side's copy follows its source on the second or third edge of its own clock, and changes
    // at no other time. The clk_core copy of the ring reset is also cleared at once by the core reset.
    reg     core_copy_level;
    reg     core_copy_previous;
    integer core_copy_edges;
    real    core_copy_edge_time;
    reg     ring_copy_level;
    reg     ring_copy_previous;
    integer ring_copy_edges;
    real    ring_copy_edge_time;
    integer copy_checks;

    initial begin
        core_copy_level     = 1'b0;
        core_copy_previous  = 1'b0;
        core_copy_edges     = 100;
        core_copy_edge_time = -1.0;
        ring_copy_level     = 1'b0;
        ring_copy_previous  = 1'b0;
        ring_copy_edges     = 100;
        ring_copy_edge_time = -1.0;
        copy_checks         = 0;
    end

    task check_copy;
        input       copy;
        input       level;
        input       previous;
        input integer edges;
        input [8*24-1:0] name;
        begin
            copy_checks = copy_checks + 1;
            if ((edges >= 3 && copy !== level) || (edges <= 1 && copy !== previous)) begin
                errors = errors + 1;
                $display("ERROR: %0s is %b on edge %0d after its source went %b at %0.3f ns", name, copy, edges, level, $realtime);
            end
        end
    endtask

    always @(posedge clk_ring_t) begin
        ring_copy_edge_time = $realtime;
        if (rst_core_n !== ring_copy_level) begin
            ring_copy_previous = ring_copy_level;
            ring_copy_level    = rst_core_n;
            ring_copy_edges    = 1;
        end else if (ring_copy_edges < 100) begin
            ring_copy_edges = ring_copy_edges + 1;
        end
        #0.001;
        check_copy(rst_core_ring_n, ring_copy_level, ring_copy_previous, ring_copy_edges, "clk_ring core reset");
    end

    always @(posedge clk_core) begin
        core_copy_edge_time = $realtime;
        if ((rst_ring_n & rst_core_sync_n) !== core_copy_level) begin
            core_copy_previous = core_copy_level;
            core_copy_level    = rst_ring_n & rst_core_sync_n;
            core_copy_edges    = 1;
        end else if (core_copy_edges < 100) begin
            core_copy_edges = core_copy_edges + 1;
        end
        #0.001;
        if (rst_core_sync_n) begin
            check_copy(rst_ring_core_n, core_copy_level, core_copy_previous, core_copy_edges, "clk_core ring reset");
        end
    end

    always @(rst_core_ring_n) begin
        if ($realtime > 0.0 && $realtime != ring_copy_edge_time) begin
            errors = errors + 1;
            $display("ERROR: clk_ring core reset changed between clk_ring edges at %0.3f ns", $realtime);
        end
    end

    always @(rst_ring_core_n or rst_core_sync_n) begin
        #0.001;
        if (!rst_core_sync_n && rst_ring_core_n !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR: clk_core ring reset not cleared by the core reset at %0.3f ns", $realtime);
        end
    end

    always @(rst_ring_core_n) begin
        if ($realtime > 0.0 && $realtime != core_copy_edge_time && rst_core_sync_n) begin
            errors = errors + 1;
            $display("ERROR: clk_core ring reset changed between clk_core edges at %0.3f ns", $realtime);
        end
    end

    // TASKS

    task wait_running;
        input   target;
        integer count;
        begin
            count = 0;
            while (!((sel == target) && switch_done && rst_core_n) && (count < 400)) begin
                #(1.0);
                count = count + 1;
            end
            if (count >= 400) begin
                errors = errors + 1;
                $display("ERROR: clk_core not running on clock %s by %0.3f ns", target ? "B" : "A", $realtime);
            end
        end
    endtask

    task check_source;
        input   target;
        integer count;
        real    previous;
        real    period;
        begin
            period = target ? PERIOD_B : PERIOD_A;
            @(posedge clk_core);
            previous = $realtime;
            for (count = 0; count < 4; count = count + 1) begin
                @(posedge clk_core);
                if (($realtime - previous > period + TOLERANCE) || ($realtime - previous < period - TOLERANCE)) begin
                    errors = errors + 1;
                    $display("ERROR: clk_core period %0.6f ns on clock %s at %0.3f ns", $realtime - previous, target ? "B" : "A", $realtime);
                end
                if ((target ? dut.clk_b_t : dut.clk_a_t) !== 1'b1) begin
                    errors = errors + 1;
                    $display("ERROR: clk_core edge at %0.3f ns without a clock %s edge", $realtime, target ? "B" : "A");
                end
                previous = $realtime;
            end
        end
    endtask

    task pulse_core_reset;
        input real delay;
        input real width;
        begin
            #(delay);
            core_reset_time = $realtime;
            rst_core_n = 1'b0;
            core_resets = core_resets + 1;
            #(width);
            rst_core_n = 1'b1;
        end
    endtask

    task pulse_ring_reset;
        input real delay;
        input real width;
        begin
            #(delay);
            rst_ring_n = 1'b0;
            ring_resets = ring_resets + 1;
            #(width);
            rst_ring_n = 1'b1;
            #(5.0 * PERIOD_RING);
            if (!rst_ring_sync_n || !rst_ring_core_n) begin
                errors = errors + 1;
                $display("ERROR: synchronized ring reset still asserted at %0.3f ns", $realtime);
            end
        end
    endtask

    // SEQUENCE

    initial begin
        errors          = 0;
        switches        = 0;
        core_resets     = 0;
        ring_resets     = 0;
        narrowest       = 1000.0;
        edge_seen       = 1'b0;
        check_pulses    = 1'b1;
        core_reset_time = 0.0;
        scan_mode       = 1'b0;
        want_b          = 1'b0;
        rst_core_n      = 1'b0;
        rst_ring_n      = 1'b0;
        #(RESET_MIN);
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        wait_running(1'b0);
        check_source(1'b0);

        // Each trial starts a switch and may hit it with a core reset, a ring reset or both.
        // The offset sweeps the whole switch in steps that are prime to both clock periods.
        for (trial = 0; trial < trials; trial = trial + 1) begin
            kind   = trial % 4;
            offset = (trial * 0.613) - 250.0 * $floor((trial * 0.613) / 250.0);
            length = RESET_MIN + (($random(seed) & 32'h7fffffff) % 200000) * 0.001;
            switches = switches + 1;
            // half of the ring reset trials start the switch late, so the release falls inside it
            switch_delay = (kind >= 2 && trial % 8 >= 4) ? 200.0 : 0.0;
            fork
                begin
                    #(switch_delay);
                    want_b = ~want_b;
                end
                begin
                    if (kind == 1 || kind == 3) begin
                        pulse_core_reset(offset, length);
                    end
                end
                begin
                    if (kind == 2 || kind == 3) begin
                        pulse_ring_reset(offset + (($random(seed) & 32'h7fffffff) % 20000) * 0.001, length);
                    end
                end
                begin
                    #(offset);
                end
            join
            wait_running(want_b);
            check_source(want_b);
        end

        // SCAN MODE

        check_pulses = 1'b0;
        @(negedge clk_scan);
        scan_mode = 1'b1;
        want_b    = 1'b1;
        #(5.0 * PERIOD_SCAN);
        check_pulses = 1'b1;
        edge_seen    = 1'b0;
        for (trial = 0; trial < 80; trial = trial + 1) begin
            @(clk_scan);
            #0.001;
            if (clk_core !== clk_scan || clk_ring_t !== clk_scan) begin
                errors = errors + 1;
                $display("ERROR: scan_mode clock mismatch at %0.3f ns (clk_core %b clk_ring_t %b clk_scan %b)", $realtime, clk_core, clk_ring_t, clk_scan);
            end
            if (rst_core_sync_n !== rst_core_n || rst_ring_sync_n !== rst_ring_n) begin
                errors = errors + 1;
                $display("ERROR: scan_mode reset not taken from its port at %0.3f ns", $realtime);
            end
            if (trial == 20) begin
                rst_core_n = 1'b0;
            end
            if (trial == 40) begin
                rst_ring_n = 1'b0;
            end
            if (trial == 60) begin
                rst_core_n = 1'b1;
                rst_ring_n = 1'b1;
            end
        end

        $display("clocks_tb: seed %0d, %0d switches, %0d core resets, %0d ring resets, %0d reset copy checks, narrowest clk_core phase %0.4f ns", first_seed, switches, core_resets, ring_resets, copy_checks, narrowest);
        if (errors != 0) begin
            $display("clocks_tb: FAIL with %0d errors", errors);
            $fatal(1, "clocks_tb failed");
        end
        $display("clocks_tb: PASS");
        $finish;
    end

endmodule
