// ----------------------------------------------------------------------------
// tb_lsf_link.sv : unit test of the input and output links
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_link;

  // Spine to value at the output queue, so that acceptance to value is the
  // worst case that the latency bound of 28 cycles allows
  localparam int PIPE_DELAY = 24;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_ctrl = 1'b0;
  logic [79:0] in_data = '0;
  logic        beat_valid;
  logic [11:0] beat_number;
  logic [79:0] beat_data;
  logic        view_start;
  logic        use_prev;
  logic [3:0]  smp_valid;
  logic [47:0] smp_beat;
  logic [79:0] smp_data;
  logic [79:0] smp_border;
  logic [3:0]  smp_view_start;
  logic [3:0]  smp_use_prev;
  logic        queue_empty;
  logic        queue_space;
  logic        command_valid;
  logic [79:0] command_word;
  logic        command_done = 1'b0;
  logic        in_view;
  logic        buffer_valid;
  logic        abort_pulse;
  logic        drop_pulse;
  logic        drain_request = 1'b0;
  logic        drained;
  logic        bist_mode = 1'b0;
  logic        bist_begin = 1'b0;
  logic [3:0]  value_valid;
  logic [63:0] value_data;
  logic        ctrl_valid = 1'b0;
  logic [63:0] ctrl_word = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_ctrl;
  logic [3:0]  out_keep;
  logic [63:0] out_data;
  logic        part_idle;

  always #3.90625 clk = !clk;

  lsf_link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ctrl       (in_ctrl),
    .in_data       (in_data),
    .beat_valid    (beat_valid),
    .beat_number   (beat_number),
    .beat_data     (beat_data),
    .view_start    (view_start),
    .use_prev      (use_prev),
    .part_idle     ({4{part_idle}}),
    .lanes_busy    (1'b0),
    .queue_empty   (queue_empty),
    .queue_space   (queue_space),
    .command_valid (command_valid),
    .command_word  (command_word),
    .command_done  (command_done),
    .in_view       (in_view),
    .buffer_valid  (buffer_valid),
    .abort_pulse   (abort_pulse),
    .drop_pulse    (drop_pulse),
    .drain_request (drain_request),
    .drained       (drained),
    .bist_mode     (bist_mode),
    .bist_begin    (bist_begin)
  );

  lsf_distribute u_distribute (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .view_start     (view_start),
    .use_prev       (use_prev),
    .smp_valid      (smp_valid),
    .smp_beat       (smp_beat),
    .smp_data       (smp_data),
    .smp_border     (smp_border),
    .smp_view_start (smp_view_start),
    .smp_use_prev   (smp_use_prev)
  );

  lsf_link_tx u_link_tx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .value_valid (value_valid),
    .value_data  (value_data),
    .ctrl_valid  (ctrl_valid),
    .ctrl_word   (ctrl_word),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_ctrl    (out_ctrl),
    .out_keep    (out_keep),
    .out_data    (out_data),
    .queue_empty (queue_empty),
    .queue_space (queue_space)
  );

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Pipeline stand-in: every beat gives one value a lane, PIPE_DELAY later
  // ==========================================================================

  logic [PIPE_DELAY-1:0] pipe_valid;
  logic [63:0]           pipe_data [PIPE_DELAY];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DELAY-2:0], smp_valid[0]};
      for (int stage = PIPE_DELAY - 1; stage > 0; stage--) pipe_data[stage] <= pipe_data[stage - 1];
      pipe_data[0] <= {smp_data[75:60], smp_data[55:40], smp_data[35:20], smp_data[15:0]};
    end
  end

  assign value_valid = {4{pipe_valid[PIPE_DELAY-1]}};
  assign value_data  = pipe_data[PIPE_DELAY-1];
  // A partition shows a beat in flt_idle only once its window has closed,
  // three cycles after the beat is at its port.
  assign part_idle   = !(|pipe_valid[PIPE_DELAY-1:3]);

  // ==========================================================================
  // Spine checks
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && smp_valid[0]) begin
      for (int part = 0; part < 4; part++) begin
        automatic logic [19:0] want;
        automatic logic [3:0]  row = smp_beat[12*part +: 4];
        if (smp_data[20*part +: 20] !== smp_data[19:0] + 20'(part) * 20'h10000) begin
          $error("partition %0d data %h", part, smp_data[20*part +: 20]);
          errors++;
        end
        if (row == 4'd0 && part < 3) want = smp_data[20*(part+1) +: 20];
        else if (row == 4'd15 && part > 0) want = smp_data[20*(part-1) +: 20];
        else want = smp_border[20*part +: 20];
        if (smp_border[20*part +: 20] !== want) begin
          $error("partition %0d border %h at row %0d, expected %h", part, smp_border[20*part +: 20], row, want);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // Register block stand-in: headers and read responses
  // ==========================================================================

  always @(posedge clk) begin
    ctrl_valid   <= 1'b0;
    command_done <= 1'b0;
    if (command_valid) begin
      fork
        begin
          automatic logic [79:0] word = command_word;
          repeat (3) @(posedge clk);
          if (word[79:76] != 4'd2) begin
            ctrl_valid <= 1'b1;
            ctrl_word  <= {word[79:76], 12'd0, word[47:32], 32'hC0DE0000 | 32'(word[63:48])};
          end
          command_done <= 1'b1;
        end
      join_none
    end
  end

  // ==========================================================================
  // Output checks: values in order, control words where expected
  // ==========================================================================

  int unsigned next_value = 0;
  int unsigned values_sent = 0;
  logic [63:0] control_seen [$];
  int unsigned values_before [$];

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      if (out_ctrl) begin
        control_seen.push_back(out_data);
        values_before.push_back(next_value);
      end else begin
        if (out_keep !== 4'hF || out_data[15:0] !== 16'(next_value)) begin
          $error("value %h keep %b, expected %h", out_data[15:0], out_keep, 16'(next_value));
          errors++;
        end
        next_value++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int gap_percent = 0;

  task automatic send(input bit control, input logic [79:0] word);
    @(negedge clk);
    while (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) @(negedge clk);
    in_valid = 1'b1;
    in_ctrl  = control;
    in_data  = word;
    @(posedge clk);
    while (!in_ready) @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_beats(input int count);
    for (int n = 0; n < count; n++) begin
      automatic logic [15:0] sequence_value = 16'(values_sent);
      send(1'b0, {4'd3, sequence_value, 4'd2, sequence_value, 4'd1, sequence_value, 4'd0, sequence_value});
      if (in_view_at_send) values_sent++;
    end
  endtask

  bit in_view_at_send;

  task automatic send_view(input logic [15:0] number);
    send(1'b1, {4'd1, 28'd0, number, 32'd4000});
    in_view_at_send = 1'b1;
  endtask

  task automatic expect_state(input bit want_buffer, input bit want_prev, input string what);
    repeat (2) @(posedge clk);
    while (u_link_rx.state != 0) @(posedge clk);
    repeat (2) @(posedge clk);
    if (buffer_valid !== want_buffer || smp_use_prev[2] !== want_prev) begin
      $error("%s: buffer_valid %b use_prev %b, expected %b %b", what, buffer_valid, smp_use_prev[2], want_buffer, want_prev);
      errors++;
    end
  endtask

  task automatic wait_quiet();
    repeat (PIPE_DELAY + 40) @(posedge clk);
  endtask

  int low_cycles;
  int aborts = 0;
  int drops = 0;

  always @(posedge clk) begin
    aborts += abort_pulse;
    drops  += drop_pulse;
  end

  // in_ready falls three cycles after the queue holds more than 2 words, so
  // it is never high with more than 5.
  always @(posedge clk) begin
    if (rst_n && in_ready && (u_link_tx.fill + out_valid) > 5) begin
      $error("in_ready high with %0d words held", u_link_tx.fill + out_valid);
      errors++;
    end
  end

  initial begin
    // Assert the reset with an edge, so that every flop sees it
    #1 rst_n = 1'b0;
    in_view_at_send = 1'b0;
    repeat (4) @(posedge clk);
    if (out_valid !== 1'b0 || in_ready !== 1'b0) begin
      $error("outputs during reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;
    low_cycles = 0;
    while (!in_ready && low_cycles < 50) begin
      @(posedge clk);
      low_cycles++;
    end
    if (low_cycles < 8) begin
      $error("in_ready high %0d cycles after reset", low_cycles);
      errors++;
    end

    // Data before the first view is dropped
    send(1'b0, 80'd1);
    send(1'b1, {4'd7, 76'd0});

    // View 1 completes: buffer becomes valid
    send_view(16'd1);
    expect_state(1'b0, 1'b0, "first view");
    send_beats(4096);
    in_view_at_send = 1'b0;
    expect_state(1'b1, 1'b0, "first view complete");
    send(1'b0, 80'd2);

    // View 2 under output stalls, aborted after 1000 beats
    send_view(16'd2);
    expect_state(1'b1, 1'b1, "second view");
    fork
      begin
        for (int n = 0; n < 3000; n++) begin
          @(negedge clk);
          out_ready = (n % 400) > 150 && $urandom_range(0, 4) != 0;
        end
        out_ready = 1'b1;
      end
    join_none
    gap_percent = 10;
    send_beats(1000);
    send_view(16'd3);
    expect_state(1'b0, 1'b0, "view after abort");
    if (aborts != 1) begin
      $error("%0d aborts counted", aborts);
      errors++;
    end

    // READ in mid-view, then a VIEW directly after a VIEW
    send_beats(4096);
    in_view_at_send = 1'b0;
    expect_state(1'b1, 1'b0, "view after abort complete");
    send_view(16'd4);
    send_view(16'd5);
    expect_state(1'b1, 1'b1, "VIEW after VIEW");
    if (aborts != 1) begin
      $error("VIEW after VIEW counted as abort");
      errors++;
    end
    send_beats(299);
    wait_quiet();
    send_beats(1);
    send(1'b1, {4'd3, 12'd0, 16'h0001, 16'hBEEF, 32'd0});

    // BIST request in mid-view with a READ on the wire
    fork
      send(1'b1, {4'd3, 12'd0, 16'h0002, 16'hCAFE, 32'd0});
    join_none
    @(negedge clk);
    drain_request = 1'b1;
    while (!drained) @(posedge clk);
    if (!queue_empty || !part_idle || u_link_rx.state != 0) begin
      $error("drained with the pipeline busy");
      errors++;
    end
    @(negedge clk);
    drain_request = 1'b0;
    bist_mode     = 1'b1;
    bist_begin    = 1'b1;
    @(negedge clk);
    bist_begin = 1'b0;
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      if (in_ready) begin
        $error("in_ready high during BIST");
        errors++;
        break;
      end
    end
    expect_state(1'b0, 1'b0, "BIST start");
    @(negedge clk);
    bist_mode = 1'b0;
    wait fork;

    // The view goes on after BIST but leaves the buffer invalid
    send_beats(4096 - 300);
    in_view_at_send = 1'b0;
    expect_state(1'b0, 1'b0, "view across BIST complete");
    send_view(16'd6);
    send_beats(4096);
    in_view_at_send = 1'b0;
    expect_state(1'b1, 1'b0, "first view after BIST");
    wait_quiet();

    if (next_value != values_sent) begin
      $error("%0d values out of %0d", next_value, values_sent);
      errors++;
    end
    if (control_seen.size() != 8) begin
      $error("%0d control words, expected 8", control_seen.size());
      errors++;
    end else if (control_seen[5] !== {4'd3, 12'd0, 16'hBEEF, 32'hC0DE0001} || control_seen[6] !== {4'd3, 12'd0, 16'hCAFE, 32'hC0DE0002}) begin
      $error("read responses %h %h", control_seen[5], control_seen[6]);
      errors++;
    end
    // Each read response follows exactly the values of the beats before it
    if (control_seen.size() == 8 && (values_before[5] != 2 * 4096 + 1000 + 300 || values_before[6] != values_before[5])) begin
      $error("read responses after %0d and %0d values", values_before[5], values_before[6]);
      errors++;
    end
    if (drops != 3) begin
      $error("%0d drops counted, expected 3", drops);
      errors++;
    end

    $display("values %0d, control words %0d, drops %0d, aborts %0d", next_value, control_seen.size(), drops, aborts);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("UNIT FAIL (watchdog)");
    $finish;
  end

endmodule
