// ----------------------------------------------------------------------------
// lsf_pkg.sv : shared parameters and codes of Jewelweed-LSF
// ----------------------------------------------------------------------------

package lsf_pkg;

  // Sizing
  parameter int WIDE_SAMPLES = 10;
  parameter int SAMPLE_BITS  = 20;
  parameter int VALUE_BITS   = 16;
  parameter int WEIGHT_BITS  = 9;

  // View geometry
  parameter int CHANNELS        = 256;
  parameter int ROWS_PER_PART   = 16;
  parameter int BEATS_PER_VIEW  = CHANNELS * ROWS_PER_PART;

  // Neighborhood classes
  typedef enum logic [1:0] {
    CLASS_SINGLE = 2'd0,
    CLASS_MID    = 2'd1,
    CLASS_WIDE   = 2'd2
  } nbhd_class_t;

  // Input control opcodes
  parameter logic [3:0] OP_VIEW  = 4'd1;
  parameter logic [3:0] OP_WRITE = 4'd2;
  parameter logic [3:0] OP_READ  = 4'd3;

  // Register map
  parameter logic [15:0] ADDR_ID          = 16'h0000;
  parameter logic [15:0] ADDR_STATUS      = 16'h0001;
  parameter logic [15:0] ADDR_VIEW_COUNT  = 16'h0002;
  parameter logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
  parameter logic [15:0] ADDR_DROP_COUNT  = 16'h0004;
  parameter logic [15:0] ADDR_REF         = 16'h0005;
  parameter logic [15:0] ADDR_SAT_COUNT   = 16'h0006;
  parameter logic [15:0] ADDR_FORCE       = 16'h0010;
  parameter logic [15:0] ADDR_T_WIDE      = 16'h0011;
  parameter logic [15:0] ADDR_T_MID       = 16'h0012;
  parameter logic [15:0] ADDR_W_WIDE      = 16'h0013;
  parameter logic [15:0] ADDR_W_MID       = 16'h0014;
  parameter logic [15:0] ADDR_GAIN_BASE   = 16'h0100;
  parameter logic [15:0] ADDR_NOISE_BASE  = 16'h0200;
  parameter logic [15:0] ADDR_LOG_BASE    = 16'h1000;

  parameter logic [31:0] ID_VALUE     = 32'h4C53_4601;
  parameter logic [31:0] IDCODE_VALUE = 32'h14C5_3001;

  // Register reset values
  parameter logic [15:0] T_WIDE_RESET = 16'h0100;
  parameter logic [15:0] T_MID_RESET  = 16'h0029;
  parameter logic [8:0]  W_WIDE_RESET = 9'd256;
  parameter logic [8:0]  W_MID_RESET  = 9'd128;
  parameter logic [11:0] GAIN_RESET   = 12'h100;

  // Log conversion
  parameter logic [19:0] LN2 = 20'd726817;

  // Test access port instructions
  parameter logic [3:0] IR_IDCODE       = 4'h1;
  parameter logic [3:0] IR_MBIST_START  = 4'h8;
  parameter logic [3:0] IR_MBIST_STATUS = 4'h9;
  parameter logic [3:0] IR_MBIST_SIG    = 4'hA;
  parameter logic [3:0] IR_BYPASS       = 4'hF;

endpackage
