// ----------------------------------------------------------------------------
// lsf_bank_port.sv : registered pins and read capture of one bank
// ----------------------------------------------------------------------------

module lsf_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        access_men,
  input  logic        access_wen,
  input  logic        access_ren,
  input  logic [8:0]  access_addr,
  input  logic        write_strobe,
  input  logic [59:0] write_word,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_one,
  output logic [63:0] read_data
);

  // ==========================================================================
  // Functional access register
  // ==========================================================================

  logic       port_men;
  logic       port_wen;
  logic       port_ren;
  logic [8:0] port_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else begin
      port_men <= access_men;
      port_wen <= access_wen;
      port_ren <= access_ren;
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= access_addr;
  end

  // Write data register
  logic        write_clk;
  logic [59:0] port_din;

  lsf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_strobe),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_din <= write_word;
  end

  // ==========================================================================
  // BIST access register
  // ==========================================================================

  // The clock runs while this bank's test runs and one cycle after, so the
  // enables are loaded with 0 before it stops.
  logic       bist_clk;
  logic       port_bist_en;
  logic       port_bist_men;
  logic       port_bist_wen;
  logic       port_bist_ren;
  logic [8:0] port_bist_addr;
  logic       port_bist_one;

  lsf_clock_gate u_bist_gate (
    .clk       (clk),
    .enable    (bist_enable || port_bist_en || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bist_en  <= 1'b0;
      port_bist_men <= 1'b0;
      port_bist_wen <= 1'b0;
      port_bist_ren <= 1'b0;
    end else begin
      port_bist_en  <= bist_enable;
      port_bist_men <= bist_men;
      port_bist_wen <= bist_wen;
      port_bist_ren <= bist_ren;
    end
  end

  // The March words are all zeros or all ones, so one flop drives the whole
  // BIST data bus through buffers.
  always_ff @(posedge bist_clk) begin
    port_bist_addr <= bist_addr;
    port_bist_one  <= bist_one;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  logic [63:0] macro_dout;

  // Nothing but the test_mode gate on the three enables sits between a
  // register and the macro, because the bank clock leads the registers.
  // The gate keeps scan shift from accessing the macro.
  lsf_sram_512x64 u_sram (
    .clk       (clk),
    .men       (port_men && !test_mode),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       ({4'd0, port_din}),
    .dout      (macro_dout),
    .bist_en   (port_bist_en && !test_mode),
    .bist_men  (port_bist_men && !test_mode),
    .bist_wen  (port_bist_wen),
    .bist_ren  (port_bist_ren),
    .bist_addr (port_bist_addr),
    .bist_din  ({64{port_bist_one}})
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // A_DOUT is valid in the cycle after the macro samples a read and goes
  // straight into the capture flops at the end of that cycle.
  logic read_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (port_men && port_ren) || (port_bist_en && port_bist_men && port_bist_ren);
    end
  end

  lsf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  bist_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(port_men && port_bist_en));

  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes.
  bist_edge_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (port_bist_en != $past(port_bist_en)) |-> !port_men && !$past(port_men) && !port_bist_men && !$past(port_bist_men));

  bist_edge_idle_after : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (port_bist_en != $past(port_bist_en)) |=> !port_men && !port_bist_men);

endmodule
