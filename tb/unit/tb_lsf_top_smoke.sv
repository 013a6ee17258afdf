// ----------------------------------------------------------------------------
// tb_lsf_top_smoke.sv : first smoke run of the whole top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_top_smoke;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        trst_n = 1'b1;
  logic [15:0] scan_out;

  always #3.90625 clk = !clk;
  always #25 tck = !tck;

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
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Expected arithmetic
  // ==========================================================================

  int errors = 0;
  int values_per_lane = 254 * 16;

  `include "tb/unit/lsf_log_model.svh"

  // ==========================================================================
  // Input side
  // ==========================================================================

  `include "tb/unit/lsf_link_tasks.svh"

  // ==========================================================================
  // Output side
  // ==========================================================================

  logic [63:0] control_words [$];
  int          lane_count [4];
  int unsigned expected_flat;
  bit          view_open = 1'b0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      if (out_ctrl) begin
        if (out_keep !== 4'hF) begin
          $error("control word with keep %b", out_keep);
          errors++;
        end
        control_words.push_back(out_data);
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (out_keep[lane]) begin
            lane_count[lane]++;
            if (view_open && out_data[16*lane +: 16] !== 16'(expected_flat)) begin
              $error("lane %0d value %h, expected %h", lane, out_data[16*lane +: 16], 16'(expected_flat));
              errors++;
            end
          end
        end
      end
    end
  end

  task automatic expect_control(input logic [63:0] word, input string what);
    int waited = 0;
    while (control_words.size() == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (control_words.size() == 0) begin
      $error("%s never came", what);
      errors++;
    end else begin
      automatic logic [63:0] seen = control_words.pop_front();
      if (seen !== word) begin
        $error("%s: %h, expected %h", what, seen, word);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Test access port, resets and scan
  // ==========================================================================

  `include "tb/unit/lsf_jtag_tasks.svh"

  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // Start a run and poll MBIST_STATUS until done
  task automatic bist_run(input string what);
    logic [159:0] value;
    int           polls;
    jtag_mbist_request(1'b1);
    polls = 0;
    do begin
      repeat (200) @(posedge tck);
      jtag_read(IR_MBIST_STATUS, 18, value);
      polls++;
    end while (!value[0] && polls < 40);
    if (value[17:0] !== 18'h1) begin
      $error("%s: MBIST_STATUS %h after %0d polls", what, value[17:0], polls);
      errors++;
    end
  endtask

  // The core reset alone, with an edge so that every flop sees it
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int low_cycles;

  initial begin
    // Assert the reset with an edge, so that every flop sees it
    #1 rst_n = 1'b0;
    trst_n = 1'b0;
    if (!$value$plusargs("values_per_lane=%d", values_per_lane)) values_per_lane = 254 * 16;

    // Reset, then in_ready must stay low for at least 8 cycles
    repeat (6) @(posedge clk);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    low_cycles = 0;
    while (!in_ready && low_cycles < 100) begin
      @(posedge clk);
      low_cycles++;
    end
    if (low_cycles < 8 || out_valid) begin
      $error("in_ready rose %0d cycles after reset", low_cycles);
      errors++;
    end

    // Identity and default status
    send_read(16'h0000, 16'h0A01);
    expect_control(response(16'h0A01, 32'h4C534601), "ID");
    send_read(16'h0001, 16'h0A02);
    expect_control(response(16'h0A02, 32'h04), "STATUS after reset");

    // Log tables as the interface document gives them, lane q offset by q
    build_table();
    write_tables();
    send_read(16'h1000 + 16'(256 * 2 + 77), 16'h0B01);
    expect_control(response(16'h0B01, table_model[77]), "table read");
    send_read(16'h0001, 16'h0B02);
    expect_control(response(16'h0B02, 32'h00), "STATUS after table load");

    // Partition registers
    send_read(16'h0011, 16'h0C01);
    expect_control(response(16'h0C01, 32'h0100), "T_WIDE");
    send_write(16'h0010, 32'd0);
    send_read(16'h0105, 16'h0C02);
    expect_control(response(16'h0C02, 32'h0100), "GAIN[5]");
    send_read(16'h0150, 16'h0C03);
    expect_control(response(16'h0C03, 32'h0), "unmapped address");

    // One view of a flat field, count 1000 under I0 4000
    expected_flat = value_model(1000, ln_model(4000));
    $display("flat field value %0d, REF %0d", expected_flat, ln_model(4000));
    send_view(16'd7, 20'd4000);
    expect_control({4'd1, 12'd0, 16'd7, 12'd0, 20'd4000}, "view header");
    send_read(16'h0005, 16'h0D01);
    expect_control(response(16'h0D01, 32'(ln_model(4000))), "REF");
    view_open = 1'b1;
    for (int beat = 0; beat < 4096; beat++) begin
      send_word(1'b0, {4{20'd1000}});
      if (beat == 165) begin
        // READ mid-view: the drain must complete with open windows left
        send_read(16'h0001, 16'h0E01);
        expect_control(response(16'h0E01, 32'h01), "STATUS mid-view");
      end
      if (beat == 2000) begin
        fork
          begin
            for (int n = 0; n < 600; n++) begin
              @(negedge clk);
              out_ready = ($urandom_range(0, 3) != 0) && (n < 100 || n > 300);
            end
            out_ready = 1'b1;
          end
        join_none
      end
    end
    send_read(16'h0002, 16'h0E02);
    expect_control(response(16'h0E02, 32'd1), "VIEW_COUNT");
    send_read(16'h0001, 16'h0E03);
    expect_control(response(16'h0E03, 32'h02), "STATUS after the view");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_count[lane] != values_per_lane) begin
        $error("lane %0d gave %0d values, expected %0d", lane, lane_count[lane], values_per_lane);
        errors++;
      end
    end
    view_open = 1'b0;

    // Data outside a view and an unknown opcode
    send_word(1'b0, 80'd5);
    send_word(1'b1, {4'd9, 76'd0});
    send_read(16'h0004, 16'h0F01);
    expect_control(response(16'h0F01, 32'd2), "DROP_COUNT");

    // BIST marks the tables stale until they are written again
    jtag_reset();
    bist_run("first BIST run");
    send_read(16'h0001, 16'h1001);
    expect_control(response(16'h1001, 32'h14), "STATUS after BIST");
    write_tables();
    send_read(16'h0001, 16'h1002);
    expect_control(response(16'h1002, 32'h10), "STATUS after BIST and a table load");
    bist_run("second BIST run");
    send_read(16'h0001, 16'h1003);
    expect_control(response(16'h1003, 32'h14), "STATUS after the second BIST");

    // Core reset while a partition READ is in flight, then a READ in the
    // first cycle that in_ready allows
    fork
      send_read(16'h0105, 16'h1101);
      begin
        repeat (3) @(posedge clk);
        core_reset(4);
      end
    join
    control_words.delete();
    send_read(16'h0002, 16'h1102);
    expect_control(response(16'h1102, 32'd0), "VIEW_COUNT after a reset in mid-read");
    send_read(16'h0001, 16'h1103);
    expect_control(response(16'h1103, 32'h04), "STATUS after a reset in mid-read");
    send_read(16'h0105, 16'h1104);
    expect_control(response(16'h1104, 32'h0100), "GAIN[5] after a reset in mid-read");

    // Scan shift with test_mode, then a reset through the bypass and a
    // functional one. No transfer is taken while the chains shift.
    out_ready = 1'b0;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (64) @(negedge clk);
    scan_en = 1'b0;
    core_reset(2);
    @(negedge clk);
    test_mode = 1'b0;
    core_reset(6);
    out_ready = 1'b1;
    repeat (20) @(posedge clk);
    control_words.delete();
    send_read(16'h0001, 16'h1201);
    expect_control(response(16'h1201, 32'h04), "STATUS after scan");
    send_read(16'h0011, 16'h1202);
    expect_control(response(16'h1202, 32'h0100), "T_WIDE after scan");
    send_read(16'h0005, 16'h1203);
    expect_control(response(16'h1203, 32'h0), "REF after scan");

    if (control_words.size() != 0) begin
      $error("%0d unexpected control words", control_words.size());
      errors++;
    end
    $display("lane values %0d %0d %0d %0d", lane_count[0], lane_count[1], lane_count[2], lane_count[3]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $error("watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
