// ----------------------------------------------------------------------------
// tb_lsf_tap.sv : unit bench of the test access port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lsf_tap;

  import lsf_pkg::*;

  logic tck = 1'b0;
  logic trst_n;
  logic rst_n;
  logic test_mode;
  logic tms;
  logic tdi;
  logic tdo;
  int   errors = 0;

  always #25 tck = ~tck;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         bist_toggle;
  logic         mbist_running;
  logic         mbist_done;
  logic [15:0]  mbist_fail;
  logic [159:0] mbist_signature;

  lsf_tap dut (
    .tck             (tck),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_toggle     (bist_toggle),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_signature (mbist_signature)
  );

  `include "tb/unit/lsf_jtag_tasks.svh"

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // TDO may change only on a falling edge of tck, or under trst_n
  always @(tdo) begin
    if (trst_n === 1'b1 && tck !== 1'b0) begin
      errors++;
      $error("tdo changed while tck is high");
    end
  end

  int toggle_count = 0;

  always @(bist_toggle) begin
    if (rst_n === 1'b1) begin
      toggle_count++;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic read_data(input logic [3:0] code, input int length,
                           output logic [159:0] value);
    logic [3:0] captured;
    jtag_instruction(code, captured);
    check(captured == 4'b0001, $sformatf("instruction capture %b", captured));
    jtag_data(length, '0, value);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [159:0] value;
  logic [159:0] pattern;
  logic [3:0]   captured;
  logic         unused;
  int           count_before;

  initial begin
    trst_n          = 1'b0;
    rst_n           = 1'b0;
    test_mode       = 1'b0;
    tms             = 1'b1;
    tdi             = 1'b0;
    mbist_running   = 1'b0;
    mbist_done      = 1'b0;
    mbist_fail      = 16'hA5C3;
    mbist_signature = {32'h1111_2222, 32'h3333_4444, 32'h5555_6666, 32'h7777_8888, 32'h9999_AAAA};

    // Both resets at their minimum length
    repeat (2) @(posedge tck);
    #3;
    trst_n = 1'b1;
    rst_n  = 1'b1;
    check(bist_toggle === 1'b0, "toggle not cleared by reset");

    // The controller leaves reset two tck cycles after the release
    repeat (2) jtag_step(1'b1, 1'b0, unused);

    // IDCODE is selected after reset
    jtag_step(1'b0, 1'b0, unused);
    jtag_data(32, '0, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset %h", value[31:0]));
    read_data(IR_IDCODE, 32, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", value[31:0]));

    // Bypass, by its code and by unlisted codes
    pattern = 160'h5A3;
    foreach (pattern[i]) begin
      if (i >= 12) begin
        pattern[i] = 1'b0;
      end
    end
    for (int code = 0; code < 16; code++) begin
      if (4'(code) inside {IR_IDCODE, IR_MBIST_START, IR_MBIST_STATUS, IR_MBIST_SIG}) begin
        continue;
      end
      jtag_instruction(4'(code), captured);
      jtag_data(13, pattern, value);
      check(value[12:0] == {pattern[11:0], 1'b0},
            $sformatf("code %h: bypass gave %h", code, value[12:0]));
    end

    // Status and signatures before a run report nothing
    mbist_running = 1'b1;
    repeat (3) @(posedge tck);
    read_data(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == 18'b10, $sformatf("status while running %h", value[17:0]));
    read_data(IR_MBIST_SIG, 160, value);
    check(value == '0, "signatures read while not done");

    // Status and signatures once done is set
    mbist_running = 1'b0;
    mbist_done    = 1'b1;
    repeat (3) @(posedge tck);
    read_data(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == {16'hA5C3, 2'b01}, $sformatf("status when done %h", value[17:0]));
    read_data(IR_MBIST_SIG, 160, value);
    check(value == mbist_signature, $sformatf("signatures %h", value));

    // One toggle for each update with a 1
    check(bist_toggle === 1'b0, "toggle moved before any request");
    count_before = toggle_count;
    jtag_mbist_request(1'b1);
    check(bist_toggle === 1'b1 && toggle_count == count_before + 1, "first request");
    jtag_mbist_request(1'b0);
    check(bist_toggle === 1'b1 && toggle_count == count_before + 1, "update with 0 toggled");
    jtag_mbist_request(1'b1);
    check(bist_toggle === 1'b0 && toggle_count == count_before + 2, "second request");

    // Update through Pause-DR and Exit2-DR toggles once
    jtag_instruction(IR_MBIST_START, captured);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b1, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    check(bist_toggle === 1'b1 && toggle_count == count_before + 3, "request through Pause-DR");

    // Update without a shift captures 0 and does not toggle
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    check(toggle_count == count_before + 3, "update without shift toggled");

    // trst_n alone resets the controller and keeps the toggle
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #3;
    trst_n = 1'b1;
    check(bist_toggle === 1'b1, "trst_n changed the toggle");
    repeat (2) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_data(32, '0, value);
    check(value[31:0] == IDCODE_VALUE, "IDCODE not selected after trst_n");
    read_data(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == {16'hA5C3, 2'b01}, "status lost by trst_n");

    // rst_n alone clears the toggle at once and the status copies with it
    #7;
    rst_n = 1'b0;
    #1;
    check(bist_toggle === 1'b0, "rst_n did not clear the toggle at once");
    read_data(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == 18'h0, $sformatf("status during rst_n %h", value[17:0]));
    count_before = toggle_count;
    jtag_mbist_request(1'b1);
    check(bist_toggle === 1'b0, "request taken during rst_n");

    // An update within two tck cycles of the release is ignored
    jtag_instruction(IR_MBIST_START, captured);
    jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_step(1'b1, 1'b1, unused);
    @(negedge tck);
    tms = 1'b1;
    rst_n = 1'b1;
    @(posedge tck);
    jtag_step(1'b0, 1'b0, unused);
    check(bist_toggle === 1'b0, "update within the release was taken");
    jtag_mbist_request(1'b1);
    check(bist_toggle === 1'b1, "request after the release was lost");

    // Scan test mode bypasses both reset synchronizers
    test_mode = 1'b1;
    @(negedge tck);
    trst_n = 1'b0;
    rst_n  = 1'b0;
    #1;
    trst_n = 1'b1;
    rst_n  = 1'b1;
    #1;
    check(dut.tap_rst_n === 1'b1 && dut.core_rst_n === 1'b1, "test mode did not bypass");
    test_mode = 1'b0;

    repeat (4) @(posedge tck);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
