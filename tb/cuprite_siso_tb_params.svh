  // Geometry, register map and register kinds shared by the benches.
  // Included inside the bench modules cuprite_siso_tb and switchover_tb.

  // GEOMETRY
  localparam int SYMBOLS = 3780;
  localparam int ENGINES = 4;
  localparam int SPAN = SYMBOLS / ENGINES;
  localparam int MAX_CASES = 4;
  localparam int MAX_CODEWORDS = 4;
  localparam int CNT_DEPTH = 32768;
  localparam int APR_DEPTH = 16384;
  localparam int EXT_DEPTH = 32768;
  localparam int TC_DEPTH = 16;
  localparam int QUEUE_DEPTH = 256;

  // REGISTER MAP
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_STATUS = 7'h01;
  localparam logic [6:0] REG_APPLIED = 7'h02;
  localparam logic [6:0] REG_QUEUE = 7'h03;
  localparam logic [6:0] REG_TABLE = 7'h10;
  localparam logic [6:0] REG_GAINS = 7'h20;
  localparam logic [6:0] REG_ITERATIONS = 7'h21;
  localparam logic [6:0] REG_COMMIT = 7'h22;
  localparam logic [6:0] REG_MODE = 7'h30;
  localparam logic [6:0] REG_PORTS = 7'h31;
  localparam logic [15:0] CHIP_ID = 16'hC501;

  localparam logic [7:0] RESP_DONE = 8'h01;
  localparam logic [7:0] RESP_RETRY = 8'h02;
  localparam logic [7:0] RESP_BAD = 8'h03;

  localparam int ST_CLOCK_B = 3;
  localparam int ST_COMMIT = 4;

  localparam int KIND_READ_ONLY = 0;
  localparam int KIND_CORE = 1;
  localparam int KIND_BAD = 2;
