// ----------------------------------------------------------------------------
// lsf_part_config.sv : partition row constants, thresholds and weights
// ----------------------------------------------------------------------------

module lsf_part_config (
  input  logic              clk,
  input  logic              rst_n,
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

  // --------------------------------------------------------------------------
  // Row constants
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < 16; r++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_gain[r*12 +: 12]  <= GAIN_RESET;
        row_noise[r*20 +: 20] <= '0;
      end else if (write && row == 4'(r)) begin
        if (gain_hit)
          row_gain[r*12 +: 12] <= cfg_wdata[11:0];
        if (noise_hit)
          row_noise[r*20 +: 20] <= cfg_wdata[19:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Thresholds and weights
  // --------------------------------------------------------------------------

  // Bits [8:0] are taken, and a weight above 256 is stored as 256.
  logic [8:0] weight;

  assign weight = (cfg_wdata[8:0] > 9'd256) ? 9'd256 : cfg_wdata[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_class <= '0;
      t_wide      <= T_WIDE_RESET;
      t_mid       <= T_MID_RESET;
      w_wide      <= W_WIDE_RESET;
      w_mid       <= W_MID_RESET;
    end else if (write) begin
      if (force_hit)
        force_class <= cfg_wdata[1:0];
      if (t_wide_hit)
        t_wide <= cfg_wdata[15:0];
      if (t_mid_hit)
        t_mid <= cfg_wdata[15:0];
      if (w_wide_hit)
        w_wide <= weight;
      if (w_mid_hit)
        w_mid <= weight;
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= answer;
      cfg_rdata  <= answer ? read_value : 32'd0;
    end
  end

endmodule
