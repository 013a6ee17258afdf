// ----------------------------------------------------------------------------
// lsf_blend.sv : weighted blend of mean and original
// ----------------------------------------------------------------------------

module lsf_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [19:0] in_mean,
  input  logic [19:0] in_orig,
  input  logic [8:0]  in_weight,
  output logic        out_valid,
  output logic [19:0] out_value
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [1:0] stage_valid;
  logic [1:0] stage_enable;
  logic [1:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[0], in_valid};
  end

  assign stage_enable = {stage_valid[0], in_valid};

  for (genvar s = 0; s < 2; s++) begin : g_gate
    lsf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: weighted difference
  // --------------------------------------------------------------------------

  logic signed [20:0] difference;
  logic signed [30:0] product;

  assign difference = signed'({1'b0, in_mean}) - signed'({1'b0, in_orig});
  assign product    = difference * signed'({1'b0, in_weight});

  logic signed [30:0] product_q;
  logic [19:0]        orig_q;

  always_ff @(posedge stage_clk[0]) begin
    product_q <= product;
    orig_q    <= in_orig;
  end

  // --------------------------------------------------------------------------
  // Stage 2: rounding and sum
  // --------------------------------------------------------------------------

  // With a weight of at most 256 the result lies between original and mean,
  // so the sum needs no clamp.
  logic signed [22:0] step;
  logic signed [22:0] value;

  assign step  = 23'((product_q + 31'sd128) >>> 8);
  assign value = signed'({3'b000, orig_q}) + step;

  always_ff @(posedge stage_clk[1]) begin
    out_value <= value[19:0];
  end

  assign out_valid = stage_valid[1];

endmodule
