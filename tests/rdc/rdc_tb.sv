`timescale 1ns / 1ps

module rdc_tb;

  // TIMING
  localparam real CLK_A_PERIOD = 9.009;
  localparam real CLK_B_PERIOD = 10.417;
  localparam real CLK_RING_PERIOD = 40.0;
  localparam real CLK_SCAN_PERIOD = 20.0;
  localparam real RESET_LENGTH = 160.0;
  localparam real RING_DRIVE = 2.0;        // ns after a clk_ring edge
  localparam real RING_SAMPLE = 1.0;
  localparam real INJECT = 0.001;          // ns after an edge
  localparam real EDGE_GUARD = 0.005;      // no reset closer to an edge, which counts as the edge itself

  // REGISTERS AND RESPONSES
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_APPLIED = 7'h02;
  localparam logic [6:0] REG_QUEUE = 7'h03;
  localparam logic [6:0] REG_TABLE = 7'h10;
  localparam logic [6:0] REG_GAINS = 7'h20;
  localparam logic [6:0] REG_ITERATIONS = 7'h21;
  localparam logic [6:0] REG_COMMIT = 7'h22;
  localparam logic [6:0] REG_MODE = 7'h30;
  localparam logic [6:0] REG_PORTS = 7'h31;
  localparam logic [7:0] RESP_DONE = 8'h01;
  localparam logic [7:0] RESP_RETRY = 8'h02;
  localparam logic [127:0] TABLE_DEFAULT = 128'h70686058_50484038_30282018_100800f8;

  // CLOCKS AND RESETS
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic ring_in_start = 1'b0;
  logic swap = 1'b0;

  wire clk_core;
  wire clk_ring_t;
  wire rst_core_sync_n;
  wire rst_ring_core_n;
  wire rst_ring_sync_n;
  wire rst_core_ring_n;
  wire rst_core_echo_n;
  wire en_a_core;
  wire en_b_core;
  wire sel;
  wire [7:0] ring_out;
  wire ring_out_start;
  wire write_request;
  wire [6:0] write_addr;
  wire [15:0] write_data;
  wire write_ack;
  wire status_request;
  wire [23:0] status_data;
  wire status_ack;
  wire wr_valid;
  wire [6:0] wr_addr;
  wire [15:0] wr_data;
  wire [23:0] status_word;
  wire [127:0] table_shadow;
  wire table_load;
  wire [7:0] gains;
  wire [3:0] iterations;
  wire ports_open;
  wire hold;

  siso_clocks u_clocks (
    .clk_a           (clk_a),
    .clk_b           (clk_b),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .scan_mode       (1'b0),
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

  siso_ring u_ring (
    .clk            (clk_ring_t),
    .rst_n          (rst_ring_sync_n),
    .core_rst_n     (rst_core_ring_n),
    .ring_in        (ring_in),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_start (ring_out_start),
    .write_request  (write_request),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_ack      (write_ack),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     (status_ack)
  );

  siso_ring_core u_ring_core (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .ring_rst_n     (rst_ring_core_n),
    .echo_rst_n     (rst_core_echo_n),
    .write_request  (write_request),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_ack      (write_ack),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     (status_ack),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .status_word    (status_word)
  );

  siso_core_regs u_regs (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .wr_valid     (wr_valid),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .status_word  (status_word),
    .swap         (swap),
    .table_shadow (table_shadow),
    .table_load   (table_load),
    .gains        (gains),
    .iterations   (iterations),
    .ports_open   (ports_open),
    .hold         (hold),
    .quiet        (1'b1),
    .fill_busy    (1'b0),
    .decoding     (1'b0),
    .sel          (sel),
    .en_a_core    (en_a_core),
    .en_b_core    (en_b_core)
  );

  // HELD COPIES
  // Each copy sees the crossing signals as they were just after its clock's last edge, and its state is
  // set equal to the real instance after every edge. Where the two take different values at an edge, a
  // crossing signal moved inside the cycle and those register bits can settle either way on silicon, so
  // the real instance gets X there.
  logic wr_valid_held = 1'b0;
  logic [6:0] wr_addr_held = 7'd0;
  logic [15:0] wr_data_held = 16'd0;
  logic core_rst_held = 1'b0;

  siso_core_regs u_regs_held (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .wr_valid     (wr_valid_held),
    .wr_addr      (wr_addr_held),
    .wr_data      (wr_data_held),
    .status_word  (),
    .swap         (swap),
    .table_shadow (),
    .table_load   (),
    .gains        (),
    .iterations   (),
    .ports_open   (),
    .hold         (),
    .quiet        (1'b1),
    .fill_busy    (1'b0),
    .decoding     (1'b0),
    .sel          (),
    .en_a_core    (en_a_core),
    .en_b_core    (en_b_core)
  );

  siso_ring u_ring_held (
    .clk            (clk_ring_t),
    .rst_n          (rst_ring_sync_n),
    .core_rst_n     (core_rst_held),
    .ring_in        (ring_in),
    .ring_in_start  (ring_in_start),
    .ring_out       (),
    .ring_out_start (),
    .write_request  (),
    .write_addr     (),
    .write_data     (),
    .write_ack      (write_ack),
    .status_request (status_request),
    .status_data    (status_data),
    .status_ack     ()
  );

  // CLOCK GENERATORS
  int seed = 1;
  real phase_a;
  real phase_b;
  real phase_ring;

  int random_state;

  function automatic int random_below(input int limit);
    return ($random(random_state) & 32'h7fffffff) % limit;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    phase_a = random_below(9009) * 0.001;
    phase_b = random_below(10417) * 0.001;
    phase_ring = random_below(40000) * 0.001;
  end

  initial begin
    #(0.0101 + phase_a);
    forever begin
      clk_a = ~clk_a;
      #(CLK_A_PERIOD / 2);
    end
  end

  initial begin
    #(0.0103 + phase_b);
    forever begin
      clk_b = ~clk_b;
      #(CLK_B_PERIOD / 2);
    end
  end

  initial begin
    #(0.0107 + phase_ring);
    forever begin
      clk_ring = ~clk_ring;
      #(CLK_RING_PERIOD / 2);
    end
  end

  always #(CLK_SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // ERRORS
  int errors = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 20) $display("ERROR at %.3f ns: %s", $realtime, text);
  endtask

  // RESOLUTION ORDER
  // A first stage that loads a changed input can go metastable and settle back, so the change enters one
  // edge later. At each such edge the old value is kept with probability 1/2, never twice in a row for one
  // change, and a reset synchronizer's first stage is treated the same way at its release. Ring side:
  // 0 ack, 1 status, 2 core reset copy, 3 ring reset release. Core side: 4 request, 5 ack, 6 ring reset
  // copy, 7 core reset release.
  logic [7:0] first_before = 8'h00;
  logic [7:0] first_taking = 8'h00;
  logic [7:0] first_held = 8'h00;
  int late_entries = 0;

  function automatic logic loads_change(input logic enabled, input logic d, input logic first);
    return enabled === 1'b1 && (d ^ first) === 1'b1;
  endfunction

  task automatic sample_ring_first();
    first_before[0] = u_ring.u_ack_sync.stage[0];
    first_before[1] = u_ring.u_status_sync.stage[0];
    first_before[2] = u_clocks.u_rst_core_ring.stage[0];
    first_before[3] = u_clocks.u_rst_ring_ring.stage[0];
    first_taking[0] = loads_change(rst_ring_sync_n & u_ring.core_rst_n, write_ack, first_before[0]);
    first_taking[1] = loads_change(rst_ring_sync_n & u_ring.core_rst_n, status_request, first_before[1]);
    first_taking[2] = loads_change(1'b1, rst_core_n, first_before[2]);
    first_taking[3] = loads_change(rst_ring_n, 1'b1, first_before[3]);
  endtask

  task automatic sample_core_first();
    first_before[4] = u_ring_core.u_request_sync.stage[0];
    first_before[5] = u_ring_core.u_ack_sync.stage[0];
    first_before[6] = u_clocks.u_rst_ring_core.stage[0];
    first_before[7] = u_clocks.u_rst_core_core.stage[0];
    first_taking[4] = loads_change(rst_core_sync_n & rst_ring_core_n, write_request, first_before[4]);
    first_taking[5] = loads_change(rst_core_sync_n & rst_ring_core_n, status_ack, first_before[5]);
    first_taking[6] = loads_change(rst_core_sync_n, rst_ring_n, first_before[6]);
    first_taking[7] = loads_change(rst_core_n, 1'b1, first_before[7]);
  endtask

  function automatic bit keep_old(input int index);
    bit keep;
    keep = first_taking[index] && !first_held[index] && random_below(2) == 1;
    first_held[index] = keep;
    if (keep) late_entries++;
    return keep;
  endfunction

  task automatic resolve_ring_first();
    if (keep_old(0)) u_ring.u_ack_sync.stage[0] = first_before[0];
    if (keep_old(1)) u_ring.u_status_sync.stage[0] = first_before[1];
    if (keep_old(2)) u_clocks.u_rst_core_ring.stage[0] = first_before[2];
    if (keep_old(3)) u_clocks.u_rst_ring_ring.stage[0] = first_before[3];
  endtask

  task automatic resolve_core_first();
    if (keep_old(4)) u_ring_core.u_request_sync.stage[0] = first_before[4];
    if (keep_old(5)) u_ring_core.u_ack_sync.stage[0] = first_before[5];
    if (keep_old(6)) u_clocks.u_rst_ring_core.stage[0] = first_before[6];
    if (keep_old(7)) u_clocks.u_rst_core_core.stage[0] = first_before[7];
  endtask

  // TOGGLES MOVED BY A RESET
  // A reset of one side may move that side's toggle at any time. The other end must not take the move
  // into its handshake state before its own synchronized copy of that reset has cleared that end, and a
  // synchronizer output that holds the move at an edge before or at the clearing edge is such a take.
  // The move is followed stage by stage from the edge at which it enters the first stage, because a
  // toggle in flight ahead of it may hold the same value. Handshakes: 0 write_ack and 1 status_request
  // into the node, 2 write_request and 3 status_ack into the core end.
  bit rule_pending [4] = '{default: 1'b0};
  bit rule_entered [4] = '{default: 1'b0};
  logic rule_value [4];
  realtime rule_time [4];
  int rule_edges [4];
  int rule_stage [4];
  int sync_stages [4];
  int reset_toggles = 0;
  int early_takes = 0;
  realtime ring_rule_edge = -1.0;
  realtime core_rule_edge = -1.0;

  initial begin
    sync_stages[0] = $bits(u_ring.u_ack_sync.stage);
    sync_stages[1] = $bits(u_ring.u_status_sync.stage);
    sync_stages[2] = $bits(u_ring_core.u_request_sync.stage);
    sync_stages[3] = $bits(u_ring_core.u_ack_sync.stage);
  end

  function automatic string handshake_name(input int index);
    case (index)
      0: return "write_ack into the ring node";
      1: return "status_request into the ring node";
      2: return "write_request into the core end";
      default: return "status_ack into the core end";
    endcase
  endfunction

  task automatic toggle_moved(input int index, input logic value, input logic other_reset, input logic receiver_running);
    if (other_reset !== 1'b1 || receiver_running !== 1'b1 || $isunknown(value)) return;
    reset_toggles++;
    rule_pending[index] = 1'b1;
    rule_entered[index] = 1'b0;
    rule_value[index] = value;
    rule_time[index] = $realtime;
    rule_edges[index] = 0;
  endtask

  always @(write_ack) toggle_moved(0, write_ack, rst_core_n === 1'b0 || rst_core_sync_n === 1'b0, rst_ring_sync_n);
  always @(status_request) toggle_moved(1, status_request, rst_core_n === 1'b0 || rst_core_sync_n === 1'b0, rst_ring_sync_n);
  always @(write_request) toggle_moved(2, write_request, rst_ring_n === 1'b0 || rst_ring_sync_n === 1'b0, rst_core_sync_n);
  always @(status_ack) toggle_moved(3, status_ack, rst_ring_n === 1'b0 || rst_ring_sync_n === 1'b0, rst_core_sync_n);

  always @(negedge rst_ring_sync_n) begin
    rule_pending[0] = 1'b0;
    rule_pending[1] = 1'b0;
  end

  always @(negedge rst_core_sync_n) begin
    rule_pending[2] = 1'b0;
    rule_pending[3] = 1'b0;
  end

  // Before the edge: cleared says that this edge clears the end.
  task automatic rule_edge(input int index, input logic cleared);
    if (rule_pending[index] && rule_time[index] < $realtime) begin
      rule_edges[index]++;
      if (rule_entered[index] && rule_stage[index] >= sync_stages[index] - 1) begin
        early_takes++;
        error($sformatf("%s moved by the other side's reset is taken on edge %0d after the move, before this end was cleared",
                        handshake_name(index), rule_edges[index]));
        rule_pending[index] = 1'b0;
      end
    end
    if (cleared) rule_pending[index] = 1'b0;
  endtask

  // After the edge and the resolution draw: the move has entered when the first stage has just taken it,
  // and moves on one stage at every edge after that.
  task automatic rule_enter(input int index, input logic first_before_edge, input logic first_now, input realtime edge_at);
    if (!rule_pending[index] || rule_time[index] >= edge_at) return;
    if (rule_entered[index]) begin
      rule_stage[index]++;
    end else if (first_now !== first_before_edge && first_now === rule_value[index]) begin
      rule_entered[index] = 1'b1;
      rule_stage[index] = 0;
    end
  endtask

  // CORE CROSSING
  realtime core_edge_time = -1.0;
  bit core_moved = 1'b0;
  int core_crossings = 0;
  int core_bits = 0;

  always @(posedge clk_core) core_edge_time = $realtime;

  always @(wr_valid or wr_addr or wr_data) begin
    if ($realtime != core_edge_time && rst_core_sync_n === 1'b1) core_moved = 1'b1;
  end

  function automatic int count_ones(input logic [127:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (value[bit_index] !== 1'b0) total++;
    return total;
  endfunction

  always @(posedge clk_core) begin
    logic [127:0] table_diff;
    logic [7:0] gains_diff;
    logic [3:0] iterations_diff;
    logic [15:0] applied_diff;
    logic commit_diff;
    logic mode_diff;
    logic ports_diff;
    core_rule_edge = $realtime;
    sample_core_first();
    rule_edge(2, u_ring_core.ring_clear !== 1'b0 || rst_core_sync_n !== 1'b1);
    rule_edge(3, u_ring_core.ring_clear !== 1'b0 || rst_core_sync_n !== 1'b1);
    #(INJECT);
    resolve_core_first();
    rule_enter(2, first_before[4], u_ring_core.u_request_sync.stage[0], core_rule_edge);
    rule_enter(3, first_before[5], u_ring_core.u_ack_sync.stage[0], core_rule_edge);
    if (core_moved) begin
      core_crossings++;
      table_diff = u_regs.table_q ^ u_regs_held.table_q;
      gains_diff = u_regs.gains_shadow ^ u_regs_held.gains_shadow;
      iterations_diff = u_regs.iterations_shadow ^ u_regs_held.iterations_shadow;
      commit_diff = u_regs.commit_pending ^ u_regs_held.commit_pending;
      applied_diff = u_regs.applied_count ^ u_regs_held.applied_count;
      mode_diff = u_regs.mode ^ u_regs_held.mode;
      ports_diff = u_regs.ports ^ u_regs_held.ports;
      core_bits += count_ones(table_diff) + count_ones(gains_diff) + count_ones(iterations_diff) +
                   count_ones(commit_diff) + count_ones(applied_diff) + count_ones(mode_diff) + count_ones(ports_diff);
      u_regs.table_q = (u_regs.table_q & ~table_diff) | ({128{1'bx}} & table_diff);
      u_regs.gains_shadow = (u_regs.gains_shadow & ~gains_diff) | ({8{1'bx}} & gains_diff);
      u_regs.iterations_shadow = (u_regs.iterations_shadow & ~iterations_diff) | ({4{1'bx}} & iterations_diff);
      u_regs.commit_pending = (u_regs.commit_pending & ~commit_diff) | (1'bx & commit_diff);
      u_regs.applied_count = (u_regs.applied_count & ~applied_diff) | ({16{1'bx}} & applied_diff);
      u_regs.mode = (u_regs.mode & ~mode_diff) | (1'bx & mode_diff);
      u_regs.ports = (u_regs.ports & ~ports_diff) | (1'bx & ports_diff);
    end
    core_moved = 1'b0;
    u_regs_held.table_q = u_regs.table_q;
    u_regs_held.gains_shadow = u_regs.gains_shadow;
    u_regs_held.iterations_shadow = u_regs.iterations_shadow;
    u_regs_held.gains = u_regs.gains;
    u_regs_held.iterations = u_regs.iterations;
    u_regs_held.commit_pending = u_regs.commit_pending;
    u_regs_held.applied_count = u_regs.applied_count;
    u_regs_held.mode = u_regs.mode;
    u_regs_held.sel = u_regs.sel;
    u_regs_held.switch_state = u_regs.switch_state;
    u_regs_held.ports = u_regs.ports;
    wr_valid_held = wr_valid;
    wr_addr_held = wr_addr;
    wr_data_held = wr_data;
  end

  // RING CROSSING
  // The read data and the responses take the core reset copy, the mirror, the queue count and the
  // handshake synchronizers. A change of any of them between clk_ring edges is a crossing.
  realtime ring_edge_time = -1.0;
  bit ring_moved = 1'b0;
  int ring_crossings = 0;
  int ring_bits = 0;

  always @(posedge clk_ring_t) ring_edge_time = $realtime;

  always @(u_ring.core_rst_n or u_ring.mirror_valid or u_ring.fifo_count or u_ring.ack_seen or u_ring.status_seen or
           u_ring.write_request) begin
    if ($realtime != ring_edge_time && rst_ring_sync_n === 1'b1) ring_moved = 1'b1;
  end

  always @(posedge clk_ring_t) begin
    logic [7:0] out_diff;
    logic [7:0] high_diff;
    logic [1:0] response_diff;
    ring_rule_edge = $realtime;
    sample_ring_first();
    rule_edge(0, u_ring.core_clear !== 1'b0 || rst_ring_sync_n !== 1'b1);
    rule_edge(1, u_ring.core_clear !== 1'b0 || rst_ring_sync_n !== 1'b1);
    #(INJECT);
    resolve_ring_first();
    rule_enter(0, first_before[0], u_ring.u_ack_sync.stage[0], ring_rule_edge);
    rule_enter(1, first_before[1], u_ring.u_status_sync.stage[0], ring_rule_edge);
    if (ring_moved) begin
      ring_crossings++;
      out_diff = u_ring.ring_out ^ u_ring_held.ring_out;
      high_diff = u_ring.read_high ^ u_ring_held.read_high;
      response_diff = u_ring.read_response ^ u_ring_held.read_response;
      ring_bits += count_ones(out_diff) + count_ones(high_diff) + count_ones(response_diff);
      u_ring.ring_out = (u_ring.ring_out & ~out_diff) | ({8{1'bx}} & out_diff);
      u_ring.read_high = (u_ring.read_high & ~high_diff) | ({8{1'bx}} & high_diff);
      u_ring.read_response = (u_ring.read_response & ~response_diff) | ({2{1'bx}} & response_diff);
    end
    ring_moved = 1'b0;
    u_ring_held.ring_out = u_ring.ring_out;
    u_ring_held.ring_out_start = u_ring.ring_out_start;
    u_ring_held.position = u_ring.position;
    u_ring_held.header = u_ring.header;
    u_ring_held.data_low = u_ring.data_low;
    u_ring_held.data_high = u_ring.data_high;
    u_ring_held.read_high = u_ring.read_high;
    u_ring_held.read_response = u_ring.read_response;
    u_ring_held.entry0 = u_ring.entry0;
    u_ring_held.entry1 = u_ring.entry1;
    u_ring_held.entry2 = u_ring.entry2;
    u_ring_held.fifo_count = u_ring.fifo_count;
    u_ring_held.fifo_read = u_ring.fifo_read;
    u_ring_held.fifo_write = u_ring.fifo_write;
    u_ring_held.write_request = u_ring.write_request;
    u_ring_held.write_addr = u_ring.write_addr;
    u_ring_held.write_data = u_ring.write_data;
    u_ring_held.mirror_applied = u_ring.mirror_applied;
    u_ring_held.mirror_status = u_ring.mirror_status;
    u_ring_held.mirror_valid = u_ring.mirror_valid;
    u_ring_held.status_ack = u_ring.status_ack;
    u_ring_held.u_ack_sync.stage = u_ring.u_ack_sync.stage;
    u_ring_held.u_status_sync.stage = u_ring.u_status_sync.stage;
    core_rst_held = u_ring.core_rst_n;
  end

  // RESET BOUNDS
  // Edges are counted from a reset's fall while it stays low. Write strobes are judged before the edge
  // that takes them.
  int core_edges_in_ring_reset = 0;
  int ring_edges_in_core_reset = 0;
  int strobes = 0;
  int late_strobes = 0;

  always @(negedge rst_ring_n) core_edges_in_ring_reset = 0;
  always @(negedge rst_core_n) ring_edges_in_core_reset = 0;

  always @(posedge clk_core) begin
    if (rst_ring_n === 1'b0) core_edges_in_ring_reset++;
    if (wr_valid === 1'b1) begin
      strobes++;
      if (rst_ring_n === 1'b0 && core_edges_in_ring_reset >= 5) begin
        late_strobes++;
        error($sformatf("write strobe taken on clk_core edge %0d after rst_ring_n fell", core_edges_in_ring_reset));
      end
    end
  end

  always @(posedge clk_ring_t) begin
    if (rst_core_n === 1'b0) ring_edges_in_core_reset++;
  end

  // RING ACCESS
  // A message is sent from the clk_ring edge after the call. reset_cycle names the cycle, counted from
  // that edge, in which rst_core_n falls at reset_offset, or is negative for none. ring_edges returns, for
  // each byte, the clk_ring edges since rst_core_n fell up to the edge that sends it.
  task automatic message(input logic is_write, input logic [6:0] address, input logic [15:0] data,
                         input int reset_cycle, input real reset_offset,
                         output logic [7:0] reply [4], output int ring_edges [4]);
    logic [7:0] bytes [4];
    bytes[0] = {is_write, address};
    bytes[1] = is_write ? data[7:0] : 8'h00;
    bytes[2] = is_write ? data[15:8] : 8'h00;
    bytes[3] = 8'h00;
    @(posedge clk_ring_t);
    if (reset_cycle >= 0)
      fork
        begin
          #(reset_cycle * CLK_RING_PERIOD + reset_offset);
          rst_core_n = 1'b0;
        end
      join_none
    #(RING_DRIVE);
    for (int index = 0; index < 4; index++) begin
      ring_in = bytes[index];
      ring_in_start = index == 0;
      @(posedge clk_ring_t);
      #(RING_SAMPLE);
      reply[index] = ring_out;
      ring_edges[index] = rst_core_n === 1'b0 ? ring_edges_in_core_reset : 0;
      #(RING_DRIVE - RING_SAMPLE);
    end
    ring_in = 8'h00;
    ring_in_start = 1'b0;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(posedge clk_ring_t);
  endtask

  // Writes and waits until the core has taken the write.
  task automatic setup_write(input logic [6:0] address, input logic [15:0] data);
    logic [7:0] reply [4];
    int ring_edges [4];
    int strobes_before;
    strobes_before = strobes;
    message(1'b1, address, data, -1, 0.0, reply, ring_edges);
    if (reply[3] !== RESP_DONE) error($sformatf("setup write to %h answered %h", address, reply[3]));
    for (int wait_cycle = 0; wait_cycle < 40 && strobes == strobes_before; wait_cycle++) @(posedge clk_ring_t);
    if (strobes == strobes_before) error($sformatf("setup write to %h never reached the core", address));
    ring_idle(4);
  endtask

  // Waits until no switch is in progress and the mirror holds a snapshot.
  task automatic settle();
    int cycles = 0;
    while (cycles < 400 && !(u_regs.switch_state === 2'd0 && u_regs.mode === sel &&
                             (sel ? (en_b_core === 1'b1 && en_a_core === 1'b0) : (en_a_core === 1'b1 && en_b_core === 1'b0)) &&
                             u_ring.mirror_valid === 1'b1 && rst_core_ring_n === 1'b1 && rst_ring_core_n === 1'b1 &&
                             u_ring.fifo_count === 2'd0 && (write_request ^ u_ring.ack_seen) === 1'b0)) begin
      @(posedge clk_ring_t);
      cycles++;
    end
    if (cycles >= 400) error("design did not settle");
    ring_idle(4);
  endtask

  task automatic both_resets();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    swap = 1'b0;
    #(RESET_LENGTH + 20.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(8);
    settle();
  endtask

  // CORE REGISTER STATE
  typedef struct packed {
    logic [127:0] table_q;
    logic [7:0] gains_shadow;
    logic [3:0] iterations_shadow;
    logic commit_pending;
    logic [15:0] applied_count;
    logic mode;
    logic ports;
  } core_state_t;

  function automatic core_state_t core_state();
    core_state_t state;
    state.table_q = u_regs.table_q;
    state.gains_shadow = u_regs.gains_shadow;
    state.iterations_shadow = u_regs.iterations_shadow;
    state.commit_pending = u_regs.commit_pending;
    state.applied_count = u_regs.applied_count;
    state.mode = u_regs.mode;
    state.ports = u_regs.ports;
    return state;
  endfunction

  // The state once the write is applied, from the register map.
  function automatic core_state_t applied_state(input core_state_t old, input logic [6:0] address, input logic [15:0] data);
    core_state_t state;
    state = old;
    state.applied_count = old.applied_count + 16'd1;
    if (address >= REG_TABLE && address < REG_GAINS) state.table_q[address[3:0] * 8 +: 8] = data[7:0];
    else if (address == REG_GAINS) state.gains_shadow = data[7:0];
    else if (address == REG_ITERATIONS) state.iterations_shadow = data[3:0];
    else if (address == REG_COMMIT && data[0]) state.commit_pending = 1'b1;
    else if (address == REG_MODE) state.mode = data[0];
    else if (address == REG_PORTS) state.ports = data[0];
    return state;
  endfunction

  // RING RESET AROUND A CORE WRITE
  // trigger 0 asserts rst_ring_n at offset after the clk_core edge that raises wr_valid, trigger 1 at
  // offset after the clk_ring edge that sends the request into the core.
  int ring_trials = 0;
  int landed = 0;
  int dropped = 0;

  task automatic ring_reset_trial(input int kind, input int trigger, input real offset);
    logic [6:0] address;
    logic [15:0] data;
    logic [7:0] reply [4];
    int ring_edges [4];
    core_state_t old;
    core_state_t new_state;
    core_state_t after;
    int strobes_before;
    int cycles;
    bit failed;
    logic previous_request;
    real core_period;

    settle();
    if (u_regs.commit_pending === 1'b1) begin
      @(negedge clk_core);
      swap = 1'b1;
      @(negedge clk_core);
      swap = 1'b0;
    end
    if (kind == 4 && u_regs.ports === 1'b1) begin
      setup_write(REG_PORTS, 16'h0000);
      settle();
    end
    old = core_state();
    case (kind)
      0: begin
        address = REG_TABLE + 7'(random_below(16));
        data = {8'(random_below(256)), ~old.table_q[address[3:0] * 8 +: 8]};
      end
      1: begin
        address = REG_GAINS;
        data = {8'(random_below(256)), ~old.gains_shadow};
      end
      2: begin
        address = REG_ITERATIONS;
        data = {12'(random_below(4096)), ~old.iterations_shadow};
      end
      3: begin
        address = REG_COMMIT;
        data = 16'h0001;
      end
      4: begin
        address = REG_MODE;
        data = {15'd0, ~old.mode};
      end
      default: begin
        address = REG_PORTS;
        data = {15'd0, ~old.ports};
      end
    endcase
    new_state = applied_state(old, address, data);
    strobes_before = strobes;
    previous_request = write_request;
    ring_trials++;

    fork
      message(1'b1, address, data, -1, 0.0, reply, ring_edges);
      begin
        if (trigger == 0) begin
          for (cycles = 0; cycles < 400; cycles++) begin
            @(posedge clk_core);
            #(2 * INJECT);
            if (wr_valid === 1'b1) break;
          end
          #(offset - 2 * INJECT);
        end else begin
          for (cycles = 0; cycles < 40; cycles++) begin
            @(posedge clk_ring_t);
            #(2 * INJECT);
            if (write_request !== previous_request) break;
          end
          #(offset - 2 * INJECT);
        end
        rst_ring_n = 1'b0;
      end
    join
    if (reply[3] !== RESP_DONE) error($sformatf("write to %h strobes_before the ring reset answered %h", address, reply[3]));
    #(RESET_LENGTH + (random_below(40000)) * 0.001);
    rst_ring_n = 1'b1;
    ring_idle(12);
    settle();

    after = core_state();
    failed = 1'b0;
    if (after === new_state && strobes == strobes_before + 1) landed++;
    else if (after === old && strobes == strobes_before) dropped++;
    else begin
      failed = 1'b1;
      error($sformatf("ring reset %.3f ns after %s, write %h to %h: %0d strobes, state neither old nor new (table %h/%h, gains %h/%h, iterations %h/%h, commit %b/%b, applied %h/%h, mode %b/%b, ports %b/%b)",
                      offset, trigger == 0 ? "wr_valid rose" : "the request left", data, address, strobes - strobes_before,
                      after.table_q[address[3:0] * 8 +: 8], new_state.table_q[address[3:0] * 8 +: 8],
                      after.gains_shadow, new_state.gains_shadow, after.iterations_shadow, new_state.iterations_shadow,
                      after.commit_pending, new_state.commit_pending, after.applied_count, new_state.applied_count,
                      after.mode, new_state.mode, after.ports, new_state.ports));
    end
    if (after.mode !== old.mode && !(address == REG_MODE && after === new_state))
      error($sformatf("MODE changed from %b to %b without a whole applied MODE write", old.mode, after.mode));
    if (failed) both_resets();
  endtask

  // CORE RESET AROUND A RESPONSE
  // rst_core_n falls in the clk_ring cycle strobes_before the edge that sends byte 3 of a write, or byte 1 of a
  // read of STATUS or APPLIED. The node must answer as if the core ran or as if it were in reset, whole.
  int core_trials = 0;
  int write_done = 0;
  int write_retry = 0;
  int read_snapshot = 0;
  int read_reset = 0;

  // Gives APPLIED two nonzero bytes and waits for the mirror to follow.
  task automatic preset_applied();
    logic [15:0] value;
    value = {8'(random_below(255) + 1), 8'(random_below(255) + 1)};
    @(negedge clk_core);
    u_regs.applied_count = value;
    for (int cycles = 0; cycles < 40 && u_ring.mirror_applied !== value; cycles++) @(posedge clk_ring_t);
    ring_idle(2);
  endtask

  task automatic core_reset_trial(input int kind, input int byte_cycle, input real offset);
    logic [7:0] reply [4];
    int ring_edges [4];
    logic [6:0] address;
    logic [15:0] snapshot;
    logic [15:0] reset_value;
    logic [15:0] value;
    int edges;
    int cycles;

    settle();
    preset_applied();
    address = kind == 0 ? REG_TABLE + 7'(random_below(16)) : (kind == 1 ? REG_STATUS : REG_APPLIED);
    snapshot = kind == 1 ? {8'h00, u_ring.mirror_status} : u_ring.mirror_applied;
    reset_value = kind == 1 ? 16'h0003 : 16'h0000;
    core_trials++;

    // a negative byte_cycle asserts the reset that many clk_ring cycles strobes_before the message starts
    if (byte_cycle < 0) begin
      @(posedge clk_ring_t);
      #(offset);
      rst_core_n = 1'b0;
      repeat (-byte_cycle - 1) @(posedge clk_ring_t);
    end
    message(kind == 0, address, 16'(random_below(65536)), byte_cycle < 0 ? -1 : byte_cycle, offset, reply, ring_edges);
    if (kind == 0) begin
      edges = ring_edges[3];
      if (reply[3] === RESP_RETRY) write_retry++;
      else if (reply[3] === RESP_DONE && edges < 4) write_done++;
      if (edges >= 4 && reply[3] !== RESP_RETRY)
        error($sformatf("write with byte 3 on clk_ring edge %0d after rst_core_n fell answered %h, expected retry",
                        edges, reply[3]));
      else if (reply[3] !== RESP_DONE && reply[3] !== RESP_RETRY)
        error($sformatf("write with byte 3 on clk_ring edge %0d after rst_core_n fell (offset %.3f ns) answered %h",
                        edges, offset, reply[3]));
    end else begin
      edges = ring_edges[1];
      value = {reply[2], reply[1]};
      if (reply[3] !== RESP_DONE)
        error($sformatf("read of %h with byte 1 on clk_ring edge %0d after rst_core_n fell answered %h", address, edges,
                        reply[3]));
      else if (value === reset_value) read_reset++;
      else if (value === snapshot && edges < 4) read_snapshot++;
      else
        error($sformatf("read of %h with byte 1 on clk_ring edge %0d after rst_core_n fell (offset %.3f ns) gave %h, expected %s%h",
                        address, edges, offset, value, edges < 4 ? $sformatf("%h or ", snapshot) : "", reset_value));
    end

    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    ring_idle(12);
    settle();

    // A write answered done in the crossing window is discarded with the queue.
    if (u_regs.applied_count !== 16'd0 || u_regs.table_q !== TABLE_DEFAULT)
      error($sformatf("after a core reset APPLIED is %h and the table %h", u_regs.applied_count, u_regs.table_q));
  endtask

  // QUEUE READS ACROSS A CORE RESET
  // After an odd or an even number of applied writes, QUEUE reads go out back to back and rst_core_n
  // falls at offset after the first clk_ring edge of the train. Nothing is queued or in the crossing, so
  // every read, before, in and after the reset, must give 0x0000 with 0x01.
  int queue_trials = 0;
  int queue_reads = 0;
  int queue_misses = 0;
  int queue_edge [6] = '{default: 0};   // reads by the clk_ring edge of the reset that sends byte 1
  int ring_edges_since_core_fall = 0;

  always @(negedge rst_core_n) ring_edges_since_core_fall = 0;
  always @(posedge clk_ring_t) ring_edges_since_core_fall++;

  task automatic queue_reset_trial(input bit odd, input real offset);
    logic [7:0] reply [4];
    int writes;
    int least;
    int edge_index;
    bit fell;

    settle();
    writes = 0;
    least = (odd ? 1 : 2) + 2 * random_below(2);
    while (writes < least || write_ack !== odd) begin
      setup_write(REG_TABLE + 7'(random_below(16)), 16'(random_below(65536)));
      writes++;
    end
    settle();
    queue_trials++;

    fell = 1'b0;
    @(posedge clk_ring_t);
    fork
      begin
        #(offset);
        rst_core_n = 1'b0;
        fell = 1'b1;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
      end
    join_none
    #(RING_DRIVE);
    for (int read = 0; read < 14; read++) begin
      for (int index = 0; index < 4; index++) begin
        ring_in = index == 0 ? {1'b0, REG_QUEUE} : 8'h00;
        ring_in_start = index == 0;
        @(posedge clk_ring_t);
        #(RING_SAMPLE);
        reply[index] = ring_out;
        if (index == 1) edge_index = fell ? ring_edges_since_core_fall : 0;
        #(RING_DRIVE - RING_SAMPLE);
      end
      queue_reads++;
      if (edge_index >= 1 && edge_index <= 5) queue_edge[edge_index]++;
      if ({reply[2], reply[1]} !== 16'h0000 || reply[3] !== RESP_DONE) begin
        queue_misses++;
        error($sformatf("QUEUE read with byte 1 on clk_ring edge %0d of a core reset after %0d writes (%s) gave %h with %h",
                        edge_index, writes, odd ? "odd" : "even", {reply[2], reply[1]}, reply[3]));
      end
    end
    ring_in = 8'h00;
    ring_in_start = 1'b0;
    ring_idle(4);
    settle();
  endtask

  // SEQUENCE
  initial begin
    int offsets;
    real period;
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 16;
    #(RESET_LENGTH + 20.0);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_idle(8);
    settle();

    // ring reset across the wr_valid cycle, then across the whole crossing
    for (int kind = 0; kind < 6; kind++)
      for (int step = 0; step < offsets; step++) begin
        settle();
        period = sel === 1'b1 ? CLK_B_PERIOD : CLK_A_PERIOD;
        ring_reset_trial(kind, 0, EDGE_GUARD + (period - 2 * EDGE_GUARD) * (step + (random_below(1000)) * 0.001) / offsets);
      end
    for (int kind = 0; kind < 6; kind++)
      for (int step = 0; step < offsets / 2; step++)
        ring_reset_trial(kind, 1, EDGE_GUARD + (random_below(60000)) * 0.001);

    // core reset across the cycle strobes_before a write's byte 3 and a read's byte 1
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < offsets; step++)
        core_reset_trial(kind, kind == 0 ? 3 : 1,
                         EDGE_GUARD + (CLK_RING_PERIOD - 2 * EDGE_GUARD) * (step + random_below(1000) * 0.001) / offsets);

    // core reset one to six clk_ring edges ahead of the byte, for the retry bound
    for (int kind = 0; kind < 3; kind++)
      for (int cycle = -3; cycle <= (kind == 0 ? 2 : 0); cycle++)
        for (int step = 0; step < 2; step++)
          core_reset_trial(kind, cycle, EDGE_GUARD + random_below(39990) * 0.001);

    // QUEUE reads across a core reset, after odd and even write counts
    for (int step = 0; step < offsets; step++)
      for (int odd = 1; odd >= 0; odd--)
        queue_reset_trial(odd[0], 2 * CLK_RING_PERIOD + EDGE_GUARD +
                                  (4 * CLK_RING_PERIOD - 2 * EDGE_GUARD) * (step + random_below(1000) * 0.001) / offsets);

    $display("RDC FIGURES seed=%0d ring_trials=%0d landed=%0d dropped=%0d core_trials=%0d write_done=%0d write_retry=%0d read_snapshot=%0d read_reset=%0d core_crossings=%0d core_bits=%0d ring_crossings=%0d ring_bits=%0d strobes=%0d late_strobes=%0d queue_trials=%0d queue_reads=%0d queue_misses=%0d queue_edge1=%0d queue_edge2=%0d queue_edge3=%0d queue_edge4=%0d queue_edge5=%0d late_entries=%0d reset_toggles=%0d early_takes=%0d errors=%0d",
             seed, ring_trials, landed, dropped, core_trials, write_done, write_retry, read_snapshot, read_reset,
             core_crossings, core_bits, ring_crossings, ring_bits, strobes, late_strobes, queue_trials, queue_reads,
             queue_misses, queue_edge[1], queue_edge[2], queue_edge[3], queue_edge[4], queue_edge[5], late_entries,
             reset_toggles, early_takes, errors);
    if (errors == 0)
      $display("RDC PASS: seed %0d, %0d ring resets around a write (%0d landed, %0d dropped), %0d core resets around a response, %0d around QUEUE reads, %0d toggles moved by a reset and none taken early, %0d core and %0d ring crossings inside a cycle",
               seed, ring_trials, landed, dropped, core_trials, queue_trials, reset_toggles, core_crossings, ring_crossings);
    else
      $display("RDC FAIL: seed %0d, %0d errors, %0d QUEUE reads not 0, %0d toggles moved by a reset taken early, %0d core and %0d ring crossings moved inside a cycle (%0d and %0d register bits made unknown)",
               seed, errors, queue_misses, early_takes, core_crossings, ring_crossings, core_bits, ring_bits);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5_000_000.0);
    $display("RDC FAIL: seed %0d, watchdog at %.0f ns", seed, $realtime);
    $finish;
  end

endmodule
