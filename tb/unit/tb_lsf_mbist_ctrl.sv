// ----------------------------------------------------------------------------
// tb_lsf_mbist_ctrl.sv : memory BIST through the test access port
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lsf_mbist_ctrl;

  import lsf_pkg::*;

  localparam logic [31:0] PART_SIGNATURE  = 32'h3F6F_F118;
  localparam logic [31:0] TABLE_SIGNATURE = 32'h91DE_3D48;
  localparam int          RUN_CYCLES      = 3 * (10 * 512 + 4) + 100;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  int   errors = 0;
  int   cycle = 0;

  always #3.90625 clk = ~clk;
  initial begin
    #11.3;
    forever #25 tck = ~tck;
  end
  always @(posedge clk) cycle++;

  // ==========================================================================
  // Test access port and sequencer
  // ==========================================================================

  logic         core_rst_n;
  logic         bist_toggle;
  logic         drain_request;
  logic         drained;
  logic         bist_mode;
  logic         bist_start;
  logic [1:0]   bist_bank;
  logic [3:0]   part_done;
  logic [11:0]  part_fail;
  logic [127:0] part_signature;
  logic         table_start;
  logic         table_clear;
  logic         table_done;
  logic [3:0]   table_fail;
  logic [31:0]  table_signature;
  logic         mbist_running;
  logic         mbist_done;
  logic [15:0]  mbist_fail;
  logic [159:0] mbist_signature;
  logic         bist_begin;
  logic         bist_end;

  lsf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  lsf_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_toggle     (bist_toggle),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_signature (mbist_signature)
  );

  lsf_mbist_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .bist_toggle     (bist_toggle),
    .drain_request   (drain_request),
    .drained         (drained),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_bank       (bist_bank),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .part_signature  (part_signature),
    .table_start     (table_start),
    .table_clear     (table_clear),
    .table_done      (table_done),
    .table_fail      (table_fail),
    .table_signature (table_signature),
    .running         (mbist_running),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .signature       (mbist_signature),
    .bist_begin      (bist_begin),
    .bist_end        (bist_end)
  );

  `include "tb/unit/lsf_jtag_tasks.svh"

  // ==========================================================================
  // Drain stand-in
  // ==========================================================================

  // The drain completes 8 to 23 cycles after the request
  int drain_count;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drained     <= 1'b0;
      drain_count <= 0;
    end else if (!drain_request) begin
      drained     <= 1'b0;
      drain_count <= 8 + ($urandom % 16);
    end else if (drain_count > 0) begin
      drain_count <= drain_count - 1;
    end else begin
      drained <= 1'b1;
    end
  end

  // ==========================================================================
  // Partition stand-ins
  // ==========================================================================

  // Registered ports, an engine and three banks with functional traffic
  // while BIST mode is low, as in a partition
  logic [11:0] bank_bist_en;

  for (genvar q = 0; q < 4; q++) begin : g_part
    logic         part_rst_n;
    logic         mode_in;
    logic         start_in;
    logic [1:0]   bank_in;
    logic [2:0]   test_enable;
    logic         test_men;
    logic         test_wen;
    logic         test_ren;
    logic [8:0]   test_addr;
    logic [63:0]  test_din;
    logic [191:0] bank_dout;
    logic         test_done;
    logic [2:0]   test_fail;
    logic [31:0]  test_signature;
    logic         done_out;
    logic [2:0]   fail_out;
    logic [31:0]  signature_out;
    logic         access_men;
    logic         access_wen;
    logic         access_ren;
    logic [8:0]   access_addr;
    logic [63:0]  access_din;

    lsf_reset_sync u_reset (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (1'b0),
      .rst_n_out (part_rst_n)
    );

    always @(posedge clk or negedge part_rst_n) begin
      if (!part_rst_n) begin
        mode_in               <= 1'b0;
        start_in              <= 1'b0;
        bank_in               <= 2'd0;
        done_out              <= 1'b0;
        fail_out              <= 3'd0;
        signature_out         <= 32'd0;
        access_men            <= 1'b0;
        access_wen            <= 1'b0;
        access_ren            <= 1'b0;
      end else begin
        mode_in               <= bist_mode;
        start_in              <= bist_start;
        bank_in               <= bist_bank;
        done_out              <= test_done;
        fail_out              <= test_fail;
        signature_out         <= test_signature;
        access_men            <= ($urandom % 4 != 0) && !mode_in;
        access_wen            <= 1'($urandom);
        access_ren            <= 1'($urandom);
      end
    end

    always @(posedge clk) begin
      access_addr <= 9'($urandom);
      access_din  <= {$urandom, $urandom};
    end

    lsf_mbist_engine #(
      .ADDR_BITS (9),
      .DATA_BITS (64),
      .MEMORIES  (3)
    ) u_mbist (
      .clk         (clk),
      .rst_n       (part_rst_n),
      .scan_en     (1'b0),
      .bist_mode   (mode_in),
      .start       (start_in),
      .clear       (start_in && bank_in == 2'd0),
      .select      (3'b001 << bank_in),
      .mem_bist_en (test_enable),
      .mem_men     (test_men),
      .mem_wen     (test_wen),
      .mem_ren     (test_ren),
      .mem_addr    (test_addr),
      .mem_din     (test_din),
      .mem_dout    (bank_dout),
      .busy        (),
      .done        (test_done),
      .fail        (test_fail),
      .signature   (test_signature)
    );

    for (genvar b = 0; b < 3; b++) begin : g_bank
      lsf_sram_512x64 u_sram (
        .clk       (clk),
        .men       (access_men),
        .wen       (access_wen),
        .ren       (access_ren),
        .addr      (access_addr),
        .din       (access_din),
        .dout      (bank_dout[64*b +: 64]),
        .bist_en   (test_enable[b]),
        .bist_men  (test_men),
        .bist_wen  (test_wen),
        .bist_ren  (test_ren),
        .bist_addr (test_addr),
        .bist_din  (test_din)
      );
    end

    assign bank_bist_en[3*q +: 3]     = test_enable;
    assign part_done[q]               = done_out;
    assign part_fail[3*q +: 3]        = fail_out;
    assign part_signature[32*q +: 32] = signature_out;
  end

  // ==========================================================================
  // Log tables and their engine
  // ==========================================================================

  logic [3:0]   table_bist_en;
  logic         table_men;
  logic         table_wen;
  logic         table_ren;
  logic [7:0]   table_addr;
  logic [31:0]  table_din;
  logic [127:0] table_dout;

  lsf_mbist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .MEMORIES  (4)
  ) u_table_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (1'b0),
    .bist_mode   (bist_mode),
    .start       (table_start),
    .clear       (table_clear),
    .select      (4'hF),
    .mem_bist_en (table_bist_en),
    .mem_men     (table_men),
    .mem_wen     (table_wen),
    .mem_ren     (table_ren),
    .mem_addr    (table_addr),
    .mem_din     (table_din),
    .mem_dout    (table_dout),
    .busy        (),
    .done        (table_done),
    .fail        (table_fail),
    .signature   (table_signature)
  );

  for (genvar t = 0; t < 4; t++) begin : g_table
    lsf_sram_256x32 u_sram (
      .clk       (clk),
      .men       (1'b0),
      .wen       (1'b0),
      .ren       (1'b0),
      .addr      (8'd0),
      .din       (32'd0),
      .dout      (table_dout[32*t +: 32]),
      .bist_en   (table_bist_en[t]),
      .bist_men  (table_men),
      .bist_wen  (table_wen),
      .bist_ren  (table_ren),
      .bist_addr (table_addr),
      .bist_din  (table_din)
    );
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int run_count = 0;
  int end_count = 0;
  bit bist_en_seen = 1'b0;
  bit drain_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      if ($countones({bank_bist_en, table_bist_en}) > 8) begin
        errors++;
        $error("%0d macros under test at once", $countones({bank_bist_en, table_bist_en}));
      end
      if (bist_begin !== (bist_mode && !$past(bist_mode))) begin
        errors++;
        $error("bist_begin does not mark the rise of bist_mode");
      end
      if (bist_end !== (!bist_mode && $past(bist_mode))) begin
        errors++;
        $error("bist_end does not mark the fall of bist_mode");
      end
      if (bist_begin) begin
        run_count++;
      end
      if (bist_end) begin
        end_count++;
      end
    end
    if ({bank_bist_en, table_bist_en} != '0) begin
      bist_en_seen = 1'b1;
    end
    if (drain_request === 1'b1) begin
      drain_seen = 1'b1;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  logic [15:0] expect_fail = 16'h0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  task automatic pulse_rst_n(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n(input int cycles);
    logic unused;
    @(negedge tck);
    trst_n = 1'b0;
    repeat (cycles) @(negedge tck);
    trst_n = 1'b1;
    repeat (2) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
  endtask

  // Poll the status until done, then check flags and signatures
  task automatic finish_run(input string what);
    logic [159:0] value;
    int           polls = 0;
    do begin
      repeat (200) @(posedge tck);
      jtag_read(IR_MBIST_STATUS, 18, value);
      polls++;
    end while (!value[0] && polls < RUN_CYCLES / 1200 + 10);
    check(value[1:0] == 2'b01, $sformatf("%s: status %h after %0d polls", what, value[17:0], polls));
    check(value[17:2] == expect_fail,
          $sformatf("%s: fail %h, expected %h", what, value[17:2], expect_fail));
    jtag_read(IR_MBIST_SIG, 160, value);
    for (int q = 0; q < 4; q++) begin
      if (expect_fail[3*q +: 3] == 3'b000) begin
        check(value[32*q +: 32] == PART_SIGNATURE,
              $sformatf("%s: partition %0d signature %h", what, q, value[32*q +: 32]));
      end else begin
        check(value[32*q +: 32] != PART_SIGNATURE,
              $sformatf("%s: faulty partition %0d has a clean signature", what, q));
      end
    end
    check(value[159:128] == TABLE_SIGNATURE,
          $sformatf("%s: table signature %h", what, value[159:128]));
  endtask

  task automatic expect_no_run(input string what);
    int runs_before = run_count;
    drain_seen = 1'b0;
    repeat (400) @(posedge clk);
    check(run_count == runs_before && !drain_seen && !bist_mode && !mbist_running,
          $sformatf("%s: a BIST run started", what));
  endtask

  // The toggle flips at the last step of the request, 1 ns before it returns
  task automatic request_then_wait(input int cycles);
    logic toggle_before = bist_toggle;
    jtag_mbist_request(1'b1);
    check(bist_toggle !== toggle_before, "request did not flip the toggle");
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [159:0] value;
  logic         unused;
  int           runs_before;

  initial begin
    void'($value$plusargs("expect_fail=%h", expect_fail));
    rst_n  = 1'b0;
    trst_n = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;

    // Both resets at their minimum lengths
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) jtag_step(1'b1, 1'b0, unused);
    jtag_step(1'b0, 1'b0, unused);
    jtag_read(IR_IDCODE, 32, value);
    check(value[31:0] == IDCODE_VALUE, $sformatf("IDCODE %h", value[31:0]));
    jtag_read(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == 18'h0, "status after reset");

    // One run
    bist_en_seen = 1'b0;
    jtag_mbist_request(1'b1);
    finish_run("first run");
    check(run_count == 1 && end_count == 1, $sformatf("%0d runs", run_count));
    check(bist_en_seen, "no macro was tested");

    // rst_n alone after a run starts nothing and clears done
    pulse_rst_n(4);
    expect_no_run("rst_n alone");
    jtag_read(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == 18'h0, $sformatf("status after rst_n %h", value[17:0]));

    // A new request still runs
    jtag_mbist_request(1'b1);
    finish_run("run after rst_n");
    check(run_count == 2, "second run missing");

    // trst_n alone after a run starts nothing and keeps the results
    pulse_trst_n(2);
    expect_no_run("trst_n alone");
    jtag_read(IR_MBIST_STATUS, 18, value);
    check(value[1:0] == 2'b01 && value[17:2] == expect_fail, "results lost by trst_n");

    // Both together at their minimum lengths
    fork
      pulse_rst_n(4);
      pulse_trst_n(2);
    join
    expect_no_run("both resets");
    jtag_mbist_request(1'b1);
    finish_run("run after both resets");
    check(run_count == 3, "third run missing");

    // rst_n in each cycle of the request's transfer cancels it
    for (int k = 0; k < 6; k++) begin
      bist_en_seen = 1'b0;
      runs_before  = run_count;
      request_then_wait(k);
      pulse_rst_n(4);
      expect_no_run($sformatf("rst_n %0d cycles into the transfer", k));
      check(!bist_en_seen && run_count == runs_before,
            $sformatf("rst_n %0d cycles into the transfer: macros tested", k));
      jtag_read(IR_MBIST_STATUS, 18, value);
      check(value[17:0] == 18'h0, "done not cleared by rst_n in the transfer");
    end

    // trst_n in each cycle of the request's transfer leaves exactly one run
    for (int k = 0; k < 6; k++) begin
      runs_before = run_count;
      request_then_wait(k);
      pulse_trst_n(2);
      finish_run($sformatf("trst_n %0d cycles into the transfer", k));
      check(run_count == runs_before + 1,
            $sformatf("trst_n %0d cycles into the transfer: %0d runs", k, run_count - runs_before));
    end

    // trst_n in the middle of a run does not stop it
    runs_before = run_count;
    jtag_mbist_request(1'b1);
    repeat (4000) @(posedge clk);
    check(bist_mode, "run not in progress");
    pulse_trst_n(2);
    finish_run("trst_n during a run");
    check(run_count == runs_before + 1 && end_count == run_count, "run cut by trst_n");

    // rst_n in the middle of a run aborts it and drops every A_BIST_EN
    jtag_mbist_request(1'b1);
    repeat (4000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check({bank_bist_en, table_bist_en} == '0 && !bist_mode, "rst_n did not stop the run");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    expect_no_run("rst_n during a run");
    jtag_read(IR_MBIST_STATUS, 18, value);
    check(value[17:0] == 18'h0, "status after an aborted run");

    repeat (10) @(posedge clk);
    $display("FIGURE bist_runs %0d", run_count);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
