  // Clock generators shared by the benches. Each bench declares the periods, the start phases, the
  // event bench_go and the holds hold_a and hold_b.
  // Included inside the bench modules cuprite_siso_tb and switchover_tb.

  // CLOCKS
  // A held clock stops after a whole low phase and restarts with a whole high phase.
  initial begin
    clk_a = 1'b0;
    @(bench_go);
    #(phase_a);
    forever begin
      wait (!hold_a);
      clk_a = 1'b1;
      #(period_a / 2.0);
      clk_a = 1'b0;
      #(period_a / 2.0);
    end
  end

  initial begin
    clk_b = 1'b0;
    @(bench_go);
    #(phase_b);
    forever begin
      wait (!hold_b);
      clk_b = 1'b1;
      #(period_b / 2.0);
      clk_b = 1'b0;
      #(period_b / 2.0);
    end
  end

  initial begin
    clk_ring = 1'b0;
    @(bench_go);
    #(phase_ring);
    forever begin
      clk_ring = 1'b1;
      #(period_ring / 2.0);
      clk_ring = 1'b0;
      #(period_ring / 2.0);
    end
  end

  initial begin
    clk_scan = 1'b0;
    @(bench_go);
    #(phase_scan);
    forever begin
      clk_scan = 1'b1;
      #(period_scan / 2.0);
      clk_scan = 1'b0;
      #(period_scan / 2.0);
    end
  end
