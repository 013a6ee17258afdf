// ----------------------------------------------------------------------------
// lsf_tb_pkg.sv : testbench constants and random streams
// ----------------------------------------------------------------------------

package lsf_tb_pkg;

  // Stimulus line kinds
  localparam logic [3:0] STIM_END   = 4'd0;
  localparam logic [3:0] STIM_DATA  = 4'd1;
  localparam logic [3:0] STIM_CTRL  = 4'd2;
  localparam logic [3:0] STIM_BIST  = 4'd3;
  localparam logic [3:0] STIM_RESET = 4'd4;
  localparam logic [3:0] STIM_IDLE  = 4'd5;
  localparam logic [3:0] STIM_HOLD  = 4'd6;

  // Data and control lines with this bit set are offered without a gap
  localparam int STIM_AT_ONCE = 80;

  // Expected line kinds
  localparam logic [3:0] EXP_END     = 4'd0;
  localparam logic [3:0] EXP_VALUE   = 4'd1;
  localparam logic [3:0] EXP_CTRL    = 4'd2;
  localparam logic [3:0] EXP_BARRIER = 4'd3;

  // Input opcodes
  localparam logic [3:0] OPCODE_VIEW = 4'd1;

  // Limits of the specification
  localparam int LATENCY_LIMIT    = 28;
  localparam int VIEW_CYCLE_LIMIT = 4200;
  localparam int RST_MIN_CYCLES   = 4;
  localparam int TRST_MIN_CYCLES  = 2;
  localparam int RELEASE_QUIET    = 8;

  // Test access port
  localparam real         TCK_PERIOD_NS     = 50.0;
  localparam logic [3:0]  IR_IDCODE         = 4'h1;
  localparam logic [3:0]  IR_MBIST_START    = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'h9;
  localparam logic [3:0]  IR_MBIST_SIG      = 4'hA;
  localparam logic [31:0] PART_SIGNATURE    = 32'h3F6F_F118;
  localparam logic [31:0] TABLE_SIGNATURE   = 32'h91DE_3D48;
  localparam logic [3:0]  IR_BYPASS         = 4'hF;
  localparam logic [3:0]  IR_UNLISTED       = 4'h5;
  localparam logic [31:0] IDCODE_VALUE      = 32'h14C5_3001;
  localparam int          STATUS_BITS       = 18;
  localparam int          SIG_BITS          = 160;
  localparam int          TAP_RELEASE_STEPS = 2;

  // Bench timing, in clk cycles
  localparam int STALL_LIMIT     = 2000;
  localparam int IDLE_LIMIT      = 30000;
  localparam int BIST_FIRST_POLL = 2000;
  localparam int BIST_TIMEOUT    = 40000;
  localparam int BIST_MIN_HOLD   = 10000;
  localparam int CHECK_DELAY     = 100;
  localparam int TRANSFER_CYCLES = 8;
  localparam int DRAIN_LIMIT     = 5000;
  localparam int QUIET_TAIL      = 200;
  localparam int ERROR_LIMIT     = 1000;

  // Vector store sizes
  localparam int STIM_DEPTH    = 65536;
  localparam int EXP_DEPTH     = 262144;
  localparam int LANE_DEPTH    = 65536;
  localparam int CTRL_DEPTH    = 16384;
  localparam int BARRIER_DEPTH = 256;
  localparam int VIEW_DEPTH    = 1024;

  // Random streams
  localparam int STREAM_GAP    = 0;
  localparam int STREAM_READY  = 1;
  localparam int STREAM_PHASE  = 2;
  localparam int STREAM_CHOICE = 3;

  function automatic int unsigned next_state(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned stream_seed(input int seed, input int stream);
    int unsigned state;
    state = seed * 32'h9E37_79B9 + stream * 32'h85EB_CA6B + 32'h2545_F491;
    if (state == 0)
      state = 32'h1;
    for (int i = 0; i < 8; i++)
      state = next_state(state);
    return state;
  endfunction

endpackage
