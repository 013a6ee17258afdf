// ----------------------------------------------------------------------------
// tb_lsf_planted_fault.sv : memory BIST of lsf_top with a planted fault
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lsf_planted_fault;

  import lsf_pkg::*;

  localparam logic [31:0] PART_SIGNATURE  = 32'h3F6F_F118;
  localparam logic [31:0] TABLE_SIGNATURE = 32'h91DE_3D48;

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        in_ready;
  logic        out_valid;
  logic        out_ctrl;
  logic [3:0]  out_keep;
  logic [63:0] out_data;
  logic [15:0] scan_out;
  int          errors = 0;

  always #3.90625 clk = ~clk;
  initial begin
    #13.1;
    forever #25 tck = ~tck;
  end

  lsf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_ctrl   (1'b0),
    .in_data   (80'h0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_ctrl  (out_ctrl),
    .out_keep  (out_keep),
    .out_data  (out_data),
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .trst_n    (trst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0),
    .scan_out  (scan_out)
  );

  `include "tb/unit/lsf_jtag_tasks.svh"

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic read_register(input logic [3:0] code, input int length,
                               output logic [159:0] value);
    logic [3:0] captured;
    jtag_instruction(code, captured);
    jtag_data(length, '0, value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [15:0]  expect_fail = 16'h0;
  logic [159:0] value;
  logic [3:0]   captured;
  logic         unused;
  int           polls = 0;

  initial begin
    void'($value$plusargs("expect_fail=%h", expect_fail));
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    repeat (3) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    repeat (20) @(posedge clk);

    read_register(IR_IDCODE, 32, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", value[31:0]));

    // Request one run and poll the status until done
    jtag_instruction(IR_MBIST_START, captured);
    jtag_data(1, 160'h1, value);
    do begin
      repeat (100) @(posedge tck);
      read_register(IR_MBIST_STATUS, 18, value);
      polls++;
    end while (!value[0] && polls < 100);
    $display("status %h after %0d polls", value[17:0], polls);
    check(value[1:0] == 2'b01, "memory BIST did not finish");
    check(value[17:2] == expect_fail,
          $sformatf("fail flags %h, expected %h", value[17:2], expect_fail));

    // Signatures: clean where no flag is set
    read_register(IR_MBIST_SIG, 160, value);
    for (int q = 0; q < 4; q++) begin
      if (expect_fail[3*q +: 3] == 3'b000) begin
        check(value[32*q +: 32] == PART_SIGNATURE,
              $sformatf("partition %0d signature %h", q, value[32*q +: 32]));
      end else begin
        check(value[32*q +: 32] != PART_SIGNATURE,
              $sformatf("faulty partition %0d has a clean signature", q));
      end
    end
    if (expect_fail[15:12] == 4'h0) begin
      check(value[159:128] == TABLE_SIGNATURE,
            $sformatf("table signature %h", value[159:128]));
    end

    if (errors == 0) begin
      $display("FAULT PASS");
    end else begin
      $display("FAULT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $display("FAULT FAIL watchdog");
    $finish;
  end

endmodule
