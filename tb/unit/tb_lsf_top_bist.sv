// ----------------------------------------------------------------------------
// tb_lsf_top_bist.sv : BIST, status and resets at the top's ports
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_top_bist;

  localparam real         PERIOD          = 6.944;
  localparam int          IDLE_CYCLES     = 50000;
  localparam int          POLL_LIMIT      = 40000;
  localparam logic [31:0] PART_SIGNATURE  = 32'h3F6F_F118;
  localparam logic [31:0] TABLE_SIGNATURE = 32'h91DE_3D48;

  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FORCE  = 16'h0010;
  localparam logic [15:0] ADDR_T_WIDE = 16'h0011;
  localparam logic [15:0] ADDR_T_MID  = 16'h0012;
  localparam logic [15:0] ADDR_W_WIDE = 16'h0013;
  localparam logic [15:0] ADDR_W_MID  = 16'h0014;
  localparam logic [15:0] ADDR_GAIN   = 16'h0100;
  localparam logic [15:0] ADDR_NOISE  = 16'h0200;
  localparam logic [15:0] ADDR_LOG    = 16'h1000;

  // One row of each partition
  localparam int SAMPLE_ROWS [4] = '{0, 21, 42, 63};

  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_SIG    = 4'hA;

  // STATUS bits
  localparam logic [31:0] BUFFER_VALID = 32'h02;
  localparam logic [31:0] TABLES_STALE = 32'h04;
  localparam logic [31:0] BIST_DONE    = 32'h10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_ctrl = 1'b0;
  logic [79:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_ctrl;
  logic [3:0]  out_keep;
  logic [63:0] out_data;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        trst_n = 1'b1;
  logic [15:0] scan_out;

  always #(PERIOD / 2.0) clk = !clk;

  // tck starts off the clk grid, so its edges drift against clk
  initial begin
    #3.217;
    forever #25 tck = !tck;
  end

  lsf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_ctrl   (in_ctrl),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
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
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  `include "lsf_jtag_tasks.svh"

  int     errors = 0;
  longint cycle = 0;
  int     epoch = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Log table and flat field model
  // ==========================================================================

  `include "lsf_log_model.svh"

  // ==========================================================================
  // Input words
  // ==========================================================================

  `include "lsf_link_tasks.svh"

  int taken_latest = 0;

  // Two control words, the second offered in the cycle after the first is taken
  task automatic send_pair(input logic [79:0] first, input logic [79:0] second);
    offer_word(1'b1, first);
    offer_word(1'b1, second);
    end_offer();
  endtask

  // ==========================================================================
  // Output words
  // ==========================================================================

  typedef struct {
    logic [63:0] word;
    longint      cycle;
    int          epoch;
  } control_t;

  control_t    control_words [$];
  int          lane_count [4];
  int unsigned expected_flat;
  bit          view_open = 1'b0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_ctrl) begin
        if (out_keep !== 4'hF) fail($sformatf("control word with keep %b", out_keep));
        control_words.push_back('{out_data, cycle, epoch});
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (out_keep[lane]) begin
            lane_count[lane]++;
            if (!view_open) begin
              fail($sformatf("lane %0d value outside a view", lane));
            end else if (out_data[16*lane +: 16] !== 16'(expected_flat)) begin
              fail($sformatf("lane %0d value %h, expected %h", lane, out_data[16*lane +: 16], 16'(expected_flat)));
            end
          end
        end
      end
    end
  end

  task automatic expect_control(input logic [63:0] word, input string what);
    int waited = 0;
    while (control_words.size() == 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (control_words.size() == 0) begin
      fail($sformatf("%s never came", what));
    end else begin
      automatic control_t seen = control_words.pop_front();
      if (seen.word !== word) fail($sformatf("%s: %h, expected %h", what, seen.word, word));
    end
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] data, input string what);
    automatic logic [15:0] tag = 16'($urandom);
    send_read(address, tag);
    expect_control(response(tag, data), what);
  endtask

  task automatic expect_quiet(input string where);
    repeat (50) @(posedge clk);
    while (control_words.size() != 0) begin
      automatic control_t seen = control_words.pop_front();
      fail($sformatf("%s: unexpected control word %h", where, seen.word));
    end
  endtask

  // ==========================================================================
  // Register groups
  // ==========================================================================

  task automatic check_reset_values(input string where);
    check_read(ADDR_STATUS, TABLES_STALE, {"STATUS ", where});
    check_read(ADDR_FORCE, 32'h0, {"FORCE ", where});
    check_read(ADDR_T_WIDE, 32'h0100, {"T_WIDE ", where});
    check_read(ADDR_T_MID, 32'h0029, {"T_MID ", where});
    check_read(ADDR_W_WIDE, 32'h0100, {"W_WIDE ", where});
    check_read(ADDR_W_MID, 32'h0080, {"W_MID ", where});
    foreach (SAMPLE_ROWS[i]) begin
      check_read(ADDR_GAIN + 16'(SAMPLE_ROWS[i]), 32'h0100, $sformatf("GAIN[%0d] %s", SAMPLE_ROWS[i], where));
      check_read(ADDR_NOISE + 16'(SAMPLE_ROWS[i]), 32'h0, $sformatf("NOISE[%0d] %s", SAMPLE_ROWS[i], where));
    end
  endtask

  // ==========================================================================
  // Memory BIST at the test access port
  // ==========================================================================

  logic [159:0] first_signatures;
  bit           first_run_seen = 1'b0;
  int           ready_low_run;
  int           ready_low_longest;

  always @(posedge clk) begin
    if (!in_ready) begin
      ready_low_run++;
      if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
  end

  task automatic mbist_status(output logic [17:0] status);
    logic [159:0] data_out;
    jtag_read(IR_MBIST_STATUS, 18, data_out);
    status = data_out[17:0];
  endtask

  // Polls from 2000 cycles after the request until done and not running,
  // then checks the fail flags and every signature against the
  // specification and against the first run.
  task automatic complete_bist(input string what);
    logic [17:0]  status;
    logic [159:0] signatures;
    longint       requested;
    bit           running_seen;

    requested         = cycle;
    running_seen      = 1'b0;
    ready_low_longest = 0;
    repeat (2000) @(posedge clk);
    mbist_status(status);
    while (!(status[0] === 1'b1 && status[1] === 1'b0) && cycle - requested < POLL_LIMIT) begin
      running_seen |= (status[1] === 1'b1);
      repeat (500) @(posedge clk);
      mbist_status(status);
    end
    if (!(status[0] === 1'b1 && status[1] === 1'b0)) begin
      fail($sformatf("%s: MBIST_STATUS %b after %0d cycles, done never read", what, status, cycle - requested));
      return;
    end
    if (!running_seen) fail($sformatf("%s: running never read during the run", what));
    if (status[17:2] !== 16'h0) fail($sformatf("%s: fail flags %h", what, status[17:2]));
    if (ready_low_longest < 10000) fail($sformatf("%s: in_ready low for only %0d cycles", what, ready_low_longest));

    jtag_read(IR_MBIST_SIG, 160, signatures);
    if (signatures !== {TABLE_SIGNATURE, {4{PART_SIGNATURE}}}) begin
      fail($sformatf("%s: signatures %h", what, signatures));
    end
    if (first_run_seen && signatures !== first_signatures) begin
      fail($sformatf("%s: signatures %h differ from the first run's %h", what, signatures, first_signatures));
    end
    if (!first_run_seen) begin
      first_signatures = signatures;
      first_run_seen   = 1'b1;
    end
    $display("%s: done read %0d cycles after the request, signatures %h", what, cycle - requested, signatures);
  endtask

  // ==========================================================================
  // Core reset in mid-traffic
  // ==========================================================================

  // rst_n at its minimum of 4 cycles, asserted off the clock edge, with a
  // control word offered from the assertion on. in_ready must stay low
  // through the reset and for 8 edges after the release.
  task automatic core_reset(input logic [79:0] word);
    #(PERIOD * 0.3);
    rst_n    = 1'b0;
    in_valid = 1'b1;
    in_ctrl  = 1'b1;
    in_data  = word;
    epoch++;
    repeat (4) begin
      @(posedge clk);
      if (in_ready !== 1'b0) fail("in_ready high during rst_n");
    end
    #(PERIOD * 0.3);
    rst_n = 1'b1;
    repeat (8) begin
      @(posedge clk);
      if (in_ready !== 1'b0) fail("in_ready high within 8 cycles of the release");
    end
  endtask

  // The interface document gives no upper bound for in_ready after a
  // reset. The limit of 100 cycles only tells an aborted run from one that
  // goes on, which would hold in_ready low for thousands of cycles.
  task automatic wait_taken(input string what);
    longint offered;
    longint accepted_cycle;
    bit     taken;
    offered = cycle;
    do @(posedge clk); while (!in_ready && cycle - offered < 100);
    taken          = in_ready;
    accepted_cycle = cycle;
    end_offer();
    if (!taken) fail($sformatf("%s: not taken within 100 cycles of the eighth edge", what));
    if (accepted_cycle - offered > taken_latest) taken_latest = int'(accepted_cycle - offered);
  endtask

  // A word of the epoch before the reset may only be the response of the
  // access that the reset met, and only if it left before the reset.
  task automatic drop_old_words(input bit allowed, input logic [63:0] word);
    while (control_words.size() != 0 && control_words[0].epoch < epoch) begin
      automatic control_t seen = control_words.pop_front();
      if (!allowed || seen.word !== word) fail($sformatf("control word %h from before the reset", seen.word));
    end
  endtask

  task automatic bist_with_reset(input int delay, input string what);
    automatic logic [15:0] tag = 16'hA000 + 16'(delay);
    logic [159:0] unused;

    // Delay counted from the fall of in_ready for the run's drain
    jtag_mbist_request(1'b1);
    for (int waited = 0; in_ready !== 1'b0 && waited < 100; waited++) @(posedge clk);
    repeat (delay) @(posedge clk);
    if (in_ready !== 1'b0) fail($sformatf("%s: no run in progress at the reset", what));
    core_reset(read_word(ADDR_STATUS, tag));
    wait_taken({"READ after ", what});
    drop_old_words(1'b0, 64'h0);
    expect_control(response(tag, TABLES_STALE), {"STATUS after ", what});

    // MBIST_START is still the instruction, so the next request is a DR
    // scan alone.
    jtag_data(1, 160'd1, unused);
    complete_bist({"run after ", what});
    check_read(ADDR_STATUS, BIST_DONE | TABLES_STALE, {"STATUS after the run after ", what});
  endtask

  // rst_n asserted in cycle delay after the cycle that took a WRITE or READ
  task automatic access_with_reset(input int delay, input bit write);
    automatic logic [15:0] tag = 16'hB000 + 16'(delay);
    automatic logic [15:0] gain_address = ADDR_GAIN + 16'(5 + 16 * (delay % 4));
    automatic string       what = $sformatf("%s with rst_n %0d cycles after it", write ? "WRITE" : "READ", delay);

    if (write) begin
      offer_word(1'b1, write_word(ADDR_T_WIDE, 32'h0200 + 32'(delay)));
    end else begin
      offer_word(1'b1, read_word(gain_address, tag));
    end
    end_offer();
    repeat (delay) @(posedge clk);
    if (write) begin
      core_reset(read_word(ADDR_T_WIDE, tag));
    end else begin
      core_reset(read_word(gain_address, tag + 16'h0800));
    end
    wait_taken({"READ after ", what});
    drop_old_words(!write, response(tag, 32'h0100));
    if (write) begin
      expect_control(response(tag, 32'h0100), {"T_WIDE after ", what});
    end else begin
      expect_control(response(tag + 16'h0800, 32'h0100), {"GAIN after ", what});
    end
    expect_quiet(what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    build_table();

    // Both resets from the start
    #1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(PERIOD * 0.3);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    jtag_reset();
    wait (in_ready === 1'b1);

    // Read-back of the partition registers
    check_reset_values("after reset");
    send_write(ADDR_T_WIDE, 32'h0200);
    check_read(ADDR_T_WIDE, 32'h0200, "T_WIDE after a WRITE");
    send_pair(write_word(ADDR_GAIN + 16'd37, 32'h0ABC), read_word(ADDR_GAIN + 16'd37, 16'h0101));
    expect_control(response(16'h0101, 32'h0ABC), "GAIN[37] read in the cycle after its WRITE");
    send_pair(read_word(ADDR_NOISE + 16'd50, 16'h0102), write_word(ADDR_NOISE + 16'd50, 32'h0F_1234));
    expect_control(response(16'h0102, 32'h0), "NOISE[50] read in the cycle before its WRITE");
    check_read(ADDR_NOISE + 16'd50, 32'h0F_1234, "NOISE[50] after the WRITE");
    send_pair(read_word(ADDR_W_MID, 16'h0103), read_word(ADDR_GAIN + 16'd37, 16'h0104));
    expect_control(response(16'h0103, 32'h0080), "W_MID, first of two back-to-back READs");
    expect_control(response(16'h0104, 32'h0ABC), "GAIN[37], second of two back-to-back READs");
    send_write(ADDR_T_WIDE, 32'h0100);
    send_write(ADDR_GAIN + 16'd37, 32'h0100);
    send_write(ADDR_NOISE + 16'd50, 32'h0);

    // Tables written, then a long idle ahead of the first request
    write_tables();
    check_read(ADDR_STATUS, 32'h0, "STATUS after the tables are written");
    repeat (IDLE_CYCLES) @(posedge clk);
    jtag_mbist_request(1'b1);
    complete_bist("BIST after a long idle");

    // Tables stale between the run and the rewrite
    check_read(ADDR_STATUS, BIST_DONE | TABLES_STALE, "STATUS after the first run");
    check_read(ADDR_LOG + 16'(256 + 77), 32'h0, "table entry after the first run");
    write_tables();
    check_read(ADDR_STATUS, BIST_DONE, "STATUS after the tables are written again");
    check_read(ADDR_LOG + 16'(512 + 200), table_model[200], "table entry after the rewrite");

    // A flat view through the rewritten tables
    expected_flat = value_model(1000, ln_model(4000));
    send_view(16'd3, 20'd4000);
    expect_control({4'd1, 12'd0, 16'd3, 12'd0, 20'd4000}, "view header after the rewrite");
    view_open = 1'b1;
    for (int beat = 0; beat < 4096; beat++) begin
      send_word(1'b0, {4{20'd1000}});
    end
    check_read(ADDR_STATUS, BIST_DONE | BUFFER_VALID, "STATUS after the view");
    view_open = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_count[lane] != 254 * 16) fail($sformatf("lane %0d gave %0d values", lane, lane_count[lane]));
    end

    // Second run without a reset between, then one table entry written
    jtag_mbist_request(1'b1);
    complete_bist("second BIST");
    check_read(ADDR_STATUS, BIST_DONE | TABLES_STALE, "STATUS after the second run");
    send_write(ADDR_LOG + 16'(768 + 9), table_model[9]);
    check_read(ADDR_STATUS, BIST_DONE, "STATUS after one table entry is written");

    // Core reset in the drain, bank 0, bank 1 and the last bank
    bist_with_reset(1, "rst_n in the BIST drain");
    bist_with_reset(3000, "rst_n in bank 0");
    bist_with_reset(8000, "rst_n in bank 1");
    bist_with_reset(14000, "rst_n in bank 2");

    // Core reset in each cycle after a configuration access
    for (int delay = 0; delay < 12; delay++) begin
      access_with_reset(delay, 1'b1);
      access_with_reset(delay, 1'b0);
    end
    check_reset_values("after the resets");

    expect_quiet("end of run");
    $display("%0d cycles, words offered through a reset taken at most %0d cycles after the eighth edge",
             cycle, taken_latest);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
