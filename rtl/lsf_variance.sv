// ----------------------------------------------------------------------------
// lsf_variance.sv : variance, neighborhood class and blend weight
// ----------------------------------------------------------------------------

module lsf_variance #(
  parameter int TAG_BITS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [19:0]         in_count,
  input  logic [3:0]          in_row,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [16*12-1:0]    row_gain,
  input  logic [16*20-1:0]    row_noise,
  input  logic [1:0]          force_class,
  input  logic [15:0]         t_wide,
  input  logic [15:0]         t_mid,
  input  logic [8:0]          w_wide,
  input  logic [8:0]          w_mid,
  output logic                out_valid,
  output logic [1:0]          out_class,
  output logic [8:0]          out_weight,
  output logic [TAG_BITS-1:0] out_tag
);

  import lsf_pkg::*;

  localparam int LATENCY = 4;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
  end

  assign out_valid = stage_valid[LATENCY-1];

  // --------------------------------------------------------------------------
  // Stage 0: sample and its row constants
  // --------------------------------------------------------------------------

  logic [19:0]         count_0;
  logic [11:0]         gain_0;
  logic [19:0]         noise_0;
  logic [1:0]          force_0;
  logic [15:0]         t_wide_0;
  logic [15:0]         t_mid_0;
  logic [8:0]          w_wide_0;
  logic [8:0]          w_mid_0;
  logic [TAG_BITS-1:0] tag_0;

  always_ff @(posedge clk) begin
    count_0  <= in_count;
    gain_0   <= row_gain[in_row*12 +: 12];
    noise_0  <= row_noise[in_row*20 +: 20];
    force_0  <= force_class;
    t_wide_0 <= t_wide;
    t_mid_0  <= t_mid;
    w_wide_0 <= w_wide;
    w_mid_0  <= w_mid;
    tag_0    <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Stage 1: gain product and square
  // --------------------------------------------------------------------------

  // The square is needed only below 4096, so only the low 12 bits are squared.
  logic [31:0]         gained_1;
  logic [23:0]         square_1;
  logic                bright_1;
  logic [19:0]         noise_1;
  logic [1:0]          force_1;
  logic [15:0]         t_wide_1;
  logic [15:0]         t_mid_1;
  logic [8:0]          w_wide_1;
  logic [8:0]          w_mid_1;
  logic [TAG_BITS-1:0] tag_1;

  always_ff @(posedge clk) begin
    gained_1 <= 32'(gain_0) * 32'(count_0);
    square_1 <= 24'(count_0[11:0]) * 24'(count_0[11:0]);
    bright_1 <= |count_0[19:12];
    noise_1  <= noise_0;
    force_1  <= force_0;
    t_wide_1 <= t_wide_0;
    t_mid_1  <= t_mid_0;
    w_wide_1 <= w_wide_0;
    w_mid_1  <= w_mid_0;
    tag_1    <= tag_0;
  end

  // --------------------------------------------------------------------------
  // Stage 2: variance and threshold products
  // --------------------------------------------------------------------------

  logic [24:0]         variance_2;
  logic [39:0]         wide_limit_2;
  logic [39:0]         mid_limit_2;
  logic                bright_2;
  logic [1:0]          force_2;
  logic [8:0]          w_wide_2;
  logic [8:0]          w_mid_2;
  logic [TAG_BITS-1:0] tag_2;

  always_ff @(posedge clk) begin
    variance_2   <= 25'(gained_1[31:8]) + 25'(noise_1);
    wide_limit_2 <= 40'(t_wide_1) * 40'(square_1);
    mid_limit_2  <= 40'(t_mid_1) * 40'(square_1);
    bright_2     <= bright_1;
    force_2      <= force_1;
    w_wide_2     <= w_wide_1;
    w_mid_2      <= w_mid_1;
    tag_2        <= tag_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: class and weight
  // --------------------------------------------------------------------------

  logic [39:0] scaled;
  logic [1:0]  class_code;

  assign scaled = {3'b000, variance_2, 12'h000};

  always_comb begin
    if (force_2 != 2'd0)
      class_code = force_2 - 2'd1;
    else if (bright_2)
      class_code = CLASS_SINGLE;
    else if (scaled >= wide_limit_2)
      class_code = CLASS_WIDE;
    else if (scaled >= mid_limit_2)
      class_code = CLASS_MID;
    else
      class_code = CLASS_SINGLE;
  end

  always_ff @(posedge clk) begin
    out_class <= class_code;
    out_tag   <= tag_2;
    case (class_code)
      CLASS_WIDE: out_weight <= w_wide_2;
      CLASS_MID:  out_weight <= w_mid_2;
      default:    out_weight <= 9'd0;
    endcase
  end

endmodule
