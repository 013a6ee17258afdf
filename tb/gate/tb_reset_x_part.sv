// ----------------------------------------------------------------------------
// tb_reset_x_part.sv : four-state reset check of the partition's outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x_part;

  import reset_x_pkg::*;

  localparam real CLK_PERIOD_NS = 6.944;
  localparam int  RST_CYCLES    = 4;
  localparam int  CHECK_CYCLES  = 320;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [2:0]  scan_out;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        flt_valid;
  logic [19:0] flt_data;
  logic        flt_idle;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [31:0] bist_signature;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Idle inputs, as partition 0
  lsf_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (3'h0),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_beat       (12'h0),
    .smp_data       (20'h0),
    .smp_border     (20'h0),
    .smp_view_start (1'b0),
    .smp_use_prev   (1'b0),
    .cfg_part_id    (2'd0),
    .cfg_valid      (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (16'h0),
    .cfg_wdata      (32'h0),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .flt_valid      (flt_valid),
    .flt_data       (flt_data),
    .flt_idle       (flt_idle),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_bank      (2'd0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature)
  );

  // ==========================================================================
  // Output groups
  // ==========================================================================

  output_group filtered_output = new("lsf_part", "filtered output", "flt_valid flt_idle", 1'b1);
  output_group config_read     = new("lsf_part", "configuration read", "cfg_rvalid cfg_rdata[31:0]", 1'b1);
  output_group memory_bist     = new("lsf_part", "memory BIST", "bist_done bist_fail[2:0] bist_signature", 1'b1);
  output_group filtered_value  = new("lsf_part", "filtered value", "flt_data[19:0]", 1'b0);
  output_group scan_chains     = new("lsf_part", "scan chains", "scan_out[2:0]", 1'b0);

  bit asserted = 1'b0;
  bit released = 1'b0;
  int released_cycles = 0;

  always @(negedge clk) begin
    if (asserted && (rst_n === 1'b0 || released)) begin
      automatic phase_t phase = released ? RELEASED : IN_RESET;
      filtered_output.sample(phase, $isunknown({flt_valid, flt_idle}),
                             $sformatf("flt_valid %b flt_idle %b", flt_valid, flt_idle));
      config_read.sample(phase, $isunknown({cfg_rvalid, cfg_rdata}),
                         $sformatf("cfg_rvalid %b cfg_rdata %h", cfg_rvalid, cfg_rdata));
      memory_bist.sample(phase, $isunknown({bist_done, bist_fail, bist_signature}),
                         $sformatf("bist_done %b bist_fail %b bist_signature %h", bist_done, bist_fail,
                                   bist_signature));
      filtered_value.sample(phase, $isunknown(flt_data), $sformatf("flt_data %h", flt_data));
      scan_chains.sample(phase, $isunknown(scan_out), $sformatf("scan_out %b", scan_out));
      if (released)
        released_cycles++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The reset is asserted before the first clock edge, because the design's
  // assertions would fire on clock edges over the unknown start.
  initial begin
    #1.0;
    rst_n = 1'b0;
    asserted = 1'b1;
    #(CLK_PERIOD_NS * RST_CYCLES);
    rst_n = 1'b1;
    @(posedge clk);
    released = 1'b1;
    wait (released_cycles >= CHECK_CYCLES);
    filtered_output.report();
    config_read.report();
    memory_bist.report();
    filtered_value.report();
    scan_chains.report();
    $display("RESET-X %s", (filtered_output.failed() || config_read.failed() || memory_bist.failed()) ?
             "FAIL" : "PASS");
    $finish;
  end

  initial begin
    #100us;
    $display("RESET-X FAIL watchdog");
    $finish;
  end

endmodule
