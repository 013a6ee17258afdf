// ----------------------------------------------------------------------------
// tb_reset_x.sv : four-state reset check of the top's outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x;

  import reset_x_pkg::*;

  localparam real CLK_PERIOD_NS = 6.944;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real TCK_OFFSET_NS = 13.1;
  localparam int  RST_CYCLES    = 4;
  localparam int  TRST_CYCLES   = 2;
  localparam int  CHECK_CYCLES  = 320;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        in_ready;
  logic        out_valid;
  logic        out_ctrl;
  logic [3:0]  out_keep;
  logic [63:0] out_data;
  logic        tdo;
  logic [15:0] scan_out;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(TCK_OFFSET_NS);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Idle inputs: no word offered and none taken
  lsf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_ctrl   (1'b0),
    .in_data   (80'h0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_ctrl  (out_ctrl),
    .out_keep  (out_keep),
    .out_data  (out_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (1'b0),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Output groups
  // ==========================================================================

  output_group input_handshake  = new("lsf_top", "input handshake", "in_ready", 1'b1);
  output_group output_handshake = new("lsf_top", "output handshake", "out_valid out_ctrl out_keep[3:0]", 1'b1);
  output_group test_port        = new("lsf_top", "test access port", "tdo", 1'b1);
  output_group output_word      = new("lsf_top", "output word", "out_data[63:0]", 1'b0);
  output_group scan_chains      = new("lsf_top", "scan chains", "scan_out[15:0]", 1'b0);

  bit     asserted = 1'b0;
  bit     clk_released = 1'b0;
  bit     tck_released = 1'b0;
  int     released_cycles = 0;

  // The core outputs are sampled mid-cycle, away from the edges that move them.
  always @(negedge clk) begin
    if (asserted && (rst_n === 1'b0 || clk_released)) begin
      automatic phase_t phase = clk_released ? RELEASED : IN_RESET;
      input_handshake.sample(phase, $isunknown(in_ready), $sformatf("in_ready %b", in_ready));
      output_handshake.sample(phase, $isunknown({out_valid, out_ctrl, out_keep}),
                              $sformatf("out_valid %b out_ctrl %b out_keep %b", out_valid, out_ctrl, out_keep));
      output_word.sample(phase, $isunknown(out_data), $sformatf("out_data %h", out_data));
      scan_chains.sample(phase, $isunknown(scan_out), $sformatf("scan_out %b", scan_out));
      if (clk_released)
        released_cycles++;
    end
  end

  // tdo moves on the falling edge of tck and is taken on the rising one.
  always @(posedge tck) begin
    if (asserted && (trst_n === 1'b0 || tck_released))
      test_port.sample(tck_released ? RELEASED : IN_RESET, $isunknown(tdo), $sformatf("tdo %b", tdo));
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are asserted together before the first clock edge, because
  // the design's assertions would fire on clock edges over the unknown start.
  // Each is then held for its minimum length.
  initial begin
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    asserted = 1'b1;
    fork
      begin
        #(CLK_PERIOD_NS * RST_CYCLES);
        rst_n = 1'b1;
        @(posedge clk);
        clk_released = 1'b1;
      end
      begin
        #(TCK_PERIOD_NS * TRST_CYCLES);
        trst_n = 1'b1;
        @(posedge tck);
        tck_released = 1'b1;
        repeat (5) @(posedge tck);
        @(negedge tck);
        tms = 1'b0;
      end
    join
    wait (released_cycles >= CHECK_CYCLES);
    finish_run();
  end

  task automatic finish_run();
    bit failed;
    input_handshake.report();
    output_handshake.report();
    test_port.report();
    output_word.report();
    scan_chains.report();
    failed = input_handshake.failed() || output_handshake.failed() || test_port.failed();
    $display("RESET-X %s", failed ? "FAIL" : "PASS");
    $finish;
  endtask

  initial begin
    #100us;
    $display("RESET-X FAIL watchdog");
    $finish;
  end

endmodule
