// ----------------------------------------------------------------------------
// lsf_trim_mean.sv : trimmed sum and reciprocal scaling
// ----------------------------------------------------------------------------

module lsf_trim_mean #(
  parameter int COUNT     = lsf_pkg::WIDE_SAMPLES,
  parameter int SIDE_BITS = 29
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [COUNT*20-1:0]  in_keys,
  input  logic [1:0]           in_class,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [19:0]          out_mean,
  output logic [SIDE_BITS-1:0] out_side
);

  import lsf_pkg::*;

  localparam int KEY_BITS = SAMPLE_BITS;

  // --------------------------------------------------------------------------
  // Class constants
  // --------------------------------------------------------------------------

  function automatic int keep_of(input int samples);
    return samples - 2 * (samples >> 2);
  endfunction

  function automatic logic [COUNT-1:0] ranks_of(input int samples);
    logic [COUNT-1:0] mask;
    int               first;
    first = (COUNT - samples) / 2 + (samples >> 2);
    mask  = '0;
    for (int r = 0; r < COUNT; r++) begin
      if (r >= first && r < first + keep_of(samples))
        mask[r] = 1'b1;
    end
    return mask;
  endfunction

  function automatic int recip_of(input int samples);
    return (65536 + keep_of(samples) / 2) / keep_of(samples);
  endfunction

  function automatic int bits_for(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  localparam logic [COUNT-1:0] RANKS_SINGLE = ranks_of(1);
  localparam logic [COUNT-1:0] RANKS_MID    = ranks_of(9);
  localparam logic [COUNT-1:0] RANKS_WIDE   = ranks_of(COUNT);
  localparam logic [COUNT-1:0] RANKS_ANY    = RANKS_SINGLE | RANKS_MID | RANKS_WIDE;

  localparam int RECIP_BITS = 17;
  localparam logic [RECIP_BITS-1:0] RECIP_SINGLE = RECIP_BITS'(recip_of(1));
  localparam logic [RECIP_BITS-1:0] RECIP_MID    = RECIP_BITS'(recip_of(9));
  localparam logic [RECIP_BITS-1:0] RECIP_WIDE   = RECIP_BITS'(recip_of(COUNT));

  localparam int SUM_BITS     = KEY_BITS + bits_for(keep_of(COUNT));
  localparam int PRODUCT_BITS = SUM_BITS + RECIP_BITS;
  localparam int SCALED_BITS  = PRODUCT_BITS - 15;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [2:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[1:0], in_valid};
  end

  logic [2:0] stage_enable;
  logic [2:0] stage_clk;

  assign stage_enable = {stage_valid[1:0], in_valid};

  for (genvar s = 0; s < 3; s++) begin : g_gate
    lsf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Stage 1: sum of the kept ranks
  // --------------------------------------------------------------------------

  // Class code 3 is never issued and takes the wide ranks.
  logic [COUNT-1:0]    selected;
  logic [SUM_BITS-1:0] sum;

  always_comb begin
    case (in_class)
      CLASS_SINGLE: selected = RANKS_SINGLE;
      CLASS_MID:    selected = RANKS_MID;
      default:      selected = RANKS_WIDE;
    endcase
  end

  always_comb begin
    sum = '0;
    for (int r = 0; r < COUNT; r++) begin
      if (RANKS_ANY[r] && selected[r])
        sum = sum + SUM_BITS'(in_keys[r*KEY_BITS +: KEY_BITS]);
    end
  end

  logic [SUM_BITS-1:0]  sum_q;
  logic [1:0]           class_q;
  logic [SIDE_BITS-1:0] side_1;

  always_ff @(posedge stage_clk[0]) begin
    sum_q   <= sum;
    class_q <= in_class;
    side_1  <= in_side;
  end

  // --------------------------------------------------------------------------
  // Stage 2: reciprocal product
  // --------------------------------------------------------------------------

  logic [RECIP_BITS-1:0]   recip;
  logic [PRODUCT_BITS-1:0] product;

  always_comb begin
    case (class_q)
      CLASS_SINGLE: recip = RECIP_SINGLE;
      CLASS_MID:    recip = RECIP_MID;
      default:      recip = RECIP_WIDE;
    endcase
  end

  assign product = PRODUCT_BITS'(sum_q) * PRODUCT_BITS'(recip);

  // Bits below 2^15 cannot change the rounded result and are not kept.
  logic [SCALED_BITS-1:0] product_q;
  logic [SIDE_BITS-1:0]   side_2;

  always_ff @(posedge stage_clk[1]) begin
    product_q <= product[PRODUCT_BITS-1:15];
    side_2    <= side_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: rounding and clamp
  // --------------------------------------------------------------------------

  logic [SCALED_BITS:0] rounded;
  logic [19:0]          mean;

  assign rounded = ({1'b0, product_q} + 1'b1) >> 1;
  assign mean    = (rounded > (SCALED_BITS+1)'(20'hFFFFF)) ? 20'hFFFFF : rounded[19:0];

  always_ff @(posedge stage_clk[2]) begin
    out_mean <= mean;
    out_side <= side_2;
  end

  assign out_valid = stage_valid[2];

endmodule
