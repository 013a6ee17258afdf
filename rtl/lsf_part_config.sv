// ----------------------------------------------------------------------------
// lsf_part_config.sv : partition row constants, thresholds and weights
// ----------------------------------------------------------------------------

module lsf_part_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        part_id,
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [15:0]       cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,
  output logic [16*12-1:0]  row_gain,
  output logic [16*20-1:0]  row_noise,
  output logic [1:0]        force_class,
  output logic [15:0]       t_wide,
  output logic [15:0]       t_mid,
  output logic [8:0]        w_wide,
  output logic [8:0]        w_mid
);

  import lsf_pkg::*;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  // GAIN and NOISE cover rows 0 to 63, and this partition holds 16q to 16q+15.
  logic       gain_hit;
  logic       noise_hit;
  logic       own_row;
  logic [3:0] row;
  logic       force_hit;
  logic       t_wide_hit;
  logic       t_mid_hit;
  logic       w_wide_hit;
  logic       w_mid_hit;
  logic       common_hit;

  assign own_row    = (cfg_addr[5:4] == part_id);
  assign row        = cfg_addr[3:0];
  assign gain_hit   = (cfg_addr[15:6] == ADDR_GAIN_BASE[15:6]) && own_row;
  assign noise_hit  = (cfg_addr[15:6] == ADDR_NOISE_BASE[15:6]) && own_row;
  assign force_hit  = (cfg_addr == ADDR_FORCE);
  assign t_wide_hit = (cfg_addr == ADDR_T_WIDE);
  assign t_mid_hit  = (cfg_addr == ADDR_T_MID);
  assign w_wide_hit = (cfg_addr == ADDR_W_WIDE);
  assign w_mid_hit  = (cfg_addr == ADDR_W_MID);
  assign common_hit = force_hit || t_wide_hit || t_mid_hit || w_wide_hit || w_mid_hit;

  logic write;

  assign write = cfg_valid && cfg_write;

  // Every gate here also opens while rst_n is asserted. A two-state simulator
  // that starts with the reset already low sees no falling edge, and the
  // clock then applies the clear.
  logic in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Row constants
  // --------------------------------------------------------------------------

  // Row gates and registers
  for (genvar r = 0; r < 16; r++) begin : g_row
    logic gain_write;
    logic noise_write;
    logic gain_clk;
    logic noise_clk;

    assign gain_write  = write && gain_hit && row == 4'(r);
    assign noise_write = write && noise_hit && row == 4'(r);

    lsf_clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (gain_write || in_reset),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    lsf_clock_gate u_noise_gate (
      .clk       (clk),
      .enable    (noise_write || in_reset),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n)
        row_gain[r*12 +: 12] <= GAIN_RESET;
      else
        row_gain[r*12 +: 12] <= cfg_wdata[11:0];
    end

    always_ff @(posedge noise_clk or negedge rst_n) begin
      if (!rst_n)
        row_noise[r*20 +: 20] <= '0;
      else
        row_noise[r*20 +: 20] <= cfg_wdata[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Thresholds and weights
  // --------------------------------------------------------------------------

  // Bits [8:0] are taken, and a weight above 256 is stored as 256.
  logic [8:0] weight;

  assign weight = (cfg_wdata[8:0] > 9'd256) ? 9'd256 : cfg_wdata[8:0];

  // Gates by register
  logic force_clk;
  logic t_wide_clk;
  logic t_mid_clk;
  logic w_wide_clk;
  logic w_mid_clk;

  lsf_clock_gate u_force_gate (
    .clk       (clk),
    .enable    ((write && force_hit) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (force_clk)
  );

  lsf_clock_gate u_t_wide_gate (
    .clk       (clk),
    .enable    ((write && t_wide_hit) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (t_wide_clk)
  );

  lsf_clock_gate u_t_mid_gate (
    .clk       (clk),
    .enable    ((write && t_mid_hit) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (t_mid_clk)
  );

  lsf_clock_gate u_w_wide_gate (
    .clk       (clk),
    .enable    ((write && w_wide_hit) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (w_wide_clk)
  );

  lsf_clock_gate u_w_mid_gate (
    .clk       (clk),
    .enable    ((write && w_mid_hit) || in_reset),
    .scan_en   (scan_en),
    .gated_clk (w_mid_clk)
  );

  always_ff @(posedge force_clk or negedge rst_n) begin
    if (!rst_n)
      force_class <= '0;
    else
      force_class <= cfg_wdata[1:0];
  end

  always_ff @(posedge t_wide_clk or negedge rst_n) begin
    if (!rst_n)
      t_wide <= T_WIDE_RESET;
    else
      t_wide <= cfg_wdata[15:0];
  end

  always_ff @(posedge t_mid_clk or negedge rst_n) begin
    if (!rst_n)
      t_mid <= T_MID_RESET;
    else
      t_mid <= cfg_wdata[15:0];
  end

  always_ff @(posedge w_wide_clk or negedge rst_n) begin
    if (!rst_n)
      w_wide <= W_WIDE_RESET;
    else
      w_wide <= weight;
  end

  always_ff @(posedge w_mid_clk or negedge rst_n) begin
    if (!rst_n)
      w_mid <= W_MID_RESET;
    else
      w_mid <= weight;
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------

  // Only partition 0 answers for the common registers, so that exactly one
  // response reaches the top.
  logic        answer;
  logic [31:0] read_value;

  assign answer = cfg_valid && !cfg_write && (gain_hit || noise_hit || (common_hit && part_id == 2'd0));

  always_comb begin
    read_value = '0;
    if (gain_hit)
      read_value = 32'(row_gain[row*12 +: 12]);
    if (noise_hit)
      read_value = 32'(row_noise[row*20 +: 20]);
    if (force_hit)
      read_value = 32'(force_class);
    if (t_wide_hit)
      read_value = 32'(t_wide);
    if (t_mid_hit)
      read_value = 32'(t_mid);
    if (w_wide_hit)
      read_value = 32'(w_wide);
    if (w_mid_hit)
      read_value = 32'(w_mid);
  end

  // The gate opens for a request and for the cycle after an answer, so that
  // cfg_rvalid and cfg_rdata fall back to zero. It must never follow the write
  // enable, or no answer is ever loaded.
  logic response_clk;

  lsf_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (answer || cfg_rvalid || in_reset),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= answer;
      cfg_rdata  <= answer ? read_value : 32'd0;
    end
  end

endmodule
