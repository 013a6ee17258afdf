// ----------------------------------------------------------------------------
// tb_lsf_top.sv : self-checking top-level testbench
// ----------------------------------------------------------------------------

module tb_lsf_top;

  timeunit 1ns;
  timeprecision 1ps;

  import lsf_tb_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic        in_ready;
  logic        in_ctrl;
  logic [79:0] in_data;
  logic        out_valid;
  logic        out_ready;
  logic        out_ctrl;
  logic [3:0]  out_keep;
  logic [63:0] out_data;
  logic        tck;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        trst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Run settings and state
  // ==========================================================================

  string       test_name;
  string       case_names [$];
  string       case_dir;
  int          seed;
  real         period_ns;
  real         tck_offset_ns;
  int          gap_percent;
  bit          ready_random;
  bit          strict_latency;
  bit          workload_run;
  bit          reset_case;
  bit          sweep_case;
  bit          random_start;
  bit          clocks_ready;
  bit          trace;
  longint      cycle_limit;

  int unsigned rng_state [4];

  // Vectors
  logic [87:0] stim_mem [STIM_DEPTH];
  logic [79:0] exp_mem  [EXP_DEPTH];
  int          stim_lines;
  int          next_special [STIM_DEPTH];
  longint      accept_cycle [STIM_DEPTH];
  bit          accepted     [STIM_DEPTH];

  // Expected output, one queue per lane and one for control words
  int          lane_count   [4];
  int          lane_ptr     [4];
  int          lane_index   [4][LANE_DEPTH];
  logic [15:0] lane_value   [4][LANE_DEPTH];
  int          lane_epoch   [4][LANE_DEPTH];
  int          lane_barrier [4][LANE_DEPTH];
  int          ctrl_count;
  int          ctrl_ptr;
  logic [63:0] ctrl_word    [CTRL_DEPTH];
  int          ctrl_barrier [CTRL_DEPTH];
  int          barrier_count;
  int          barriers_done;
  int          barrier_ctrl_pos [BARRIER_DEPTH];
  int          barrier_lane_pos [BARRIER_DEPTH][4];
  int          barrier_mode;

  // Monitor
  bit          armed;
  longint      cycle;
  real         last_posedge_ns;
  int          offer_line;
  int          last_accepted_line;
  int          since_release;
  bit          hold_pending;
  logic        held_ctrl;
  logic [3:0]  held_keep;
  logic [63:0] held_data;
  int          ready_low_run;
  int          hold_left;
  bit          hold_backlog;
  bit          bist_window;
  int          bist_low_max;
  longint      idle_cycles;
  longint      last_output_cycle;
  int          tap_steps;
  int          tap_steps_seen;

  // Results
  int          errors;
  int          values_checked;
  int          ctrl_checked;
  int          value_mismatches;
  int          lost_values;
  int          lost_ctrl;
  int          max_latency;
  int          view_count;
  longint      view_cycle [VIEW_DEPTH];
  real         first_view_ns;
  real         last_value_ns;
  int          bist_runs;

  // Memory BIST state as the test access port should report it
  bit          bist_done_known;
  logic [15:0] bist_fail_known;
  logic [159:0] sig_known;
  bit          sig_valid;

  // Test access port
  bit          tap_busy;
  bit          tap_unknown;
  bit          tap_releasing;
  int          update_count;
  bit          park_started;
  bit          parked;
  int          pending_checks;
  int          core_resets;
  int          transfer_slot;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    else if (errors == 41)
      $display("ERROR %s: further errors are counted but not printed", test_name);
  endtask

  bit summary_done;

  task automatic case_summary();
    $display("SUMMARY %s seed %0d: %0d values and %0d control words checked, %0d value mismatches, %0d values and %0d control words lost at resets, worst latency %0d cycles, %0d BIST runs, %0d cycles",
             test_name, seed, values_checked, ctrl_checked, value_mismatches, lost_values, lost_ctrl,
             max_latency, bist_runs, cycle);
    summary_done = 1'b1;
  endtask

  task automatic finish_run();
    if (!summary_done)
      case_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic int unsigned next_random(input int stream);
    rng_state[stream] = next_state(rng_state[stream]);
    return rng_state[stream];
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The test clock starts at a seeded odd offset in picoseconds, so its edges
  // drift against clk instead of repeating one phase.
  initial begin
    tck = 1'b0;
    wait (clocks_ready);
    #(tck_offset_ns);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // ==========================================================================
  // Output ready
  // ==========================================================================

  bit ready_state;
  int ready_left;

  always @(posedge clk) begin
    if (!ready_random) begin
      out_ready <= 1'b1;
    end else begin
      if (ready_left == 0) begin
        int unsigned draw;
        draw = next_random(STREAM_READY);
        if (ready_state) begin
          ready_state = 1'b0;
          if (draw % 40 == 0)
            ready_left = 100 + (draw >> 8) % 300;
          else
            ready_left = 1 + (draw >> 8) % 16;
        end else begin
          ready_state = 1'b1;
          ready_left = 1 + (draw >> 8) % 48;
        end
      end
      ready_left--;
      out_ready <= ready_state;
    end
    if (hold_left > 0) begin
      hold_left--;
      out_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  task automatic record_accept();
    if (offer_line < 0) begin
      fail("input word accepted twice");
      return;
    end
    accept_cycle[offer_line] = cycle;
    accepted[offer_line] = 1'b1;
    last_accepted_line = offer_line;
    if (trace)
      $display("TRACE %0d in  line %0d %s 0x%020h", cycle, offer_line, in_ctrl ? "control" : "data", in_data);
    offer_line = -1;
    idle_cycles = 0;
    if (in_ctrl && in_data[79:76] == OPCODE_VIEW) begin
      if (view_count == 0)
        first_view_ns = $realtime;
      if (view_count < VIEW_DEPTH)
        view_cycle[view_count] = cycle;
      view_count++;
    end
  endtask

  task automatic monitor_reset_cycle();
    since_release = 0;
    hold_pending = 1'b0;
    ready_low_run = 0;
    if (in_ready !== 1'b0)
      fail("in_ready not low while rst_n is asserted");
    if (out_valid !== 1'b0)
      fail("out_valid not low while rst_n is asserted");
    if (in_valid && in_ready === 1'b1)
      record_accept();
  endtask

  task automatic monitor_input();
    if (since_release <= RELEASE_QUIET)
      since_release++;
    if (in_ready !== 1'b0 && in_ready !== 1'b1)
      fail("in_ready is unknown");
    else if (since_release <= RELEASE_QUIET && in_ready)
      fail($sformatf("in_ready high in cycle %0d after rst_n release", since_release));

    if (in_ready === 1'b0)
      ready_low_run++;
    else
      ready_low_run = 0;
    if (bist_window && ready_low_run > bist_low_max)
      bist_low_max = ready_low_run;
    if (!bist_window && ready_low_run == STALL_LIMIT)
      fail($sformatf("in_ready low for %0d cycles with no memory BIST requested", STALL_LIMIT));

    if (in_valid && in_ready === 1'b1)
      record_accept();
  endtask

  task automatic check_value(input int lane, input logic [15:0] got);
    int position;
    int index;
    int latency;
    values_checked++;
    last_value_ns = $realtime;
    if (lane_ptr[lane] >= lane_count[lane]) begin
      fail($sformatf("lane %0d value 0x%04h after its expected list is exhausted", lane, got));
      return;
    end
    position = lane_ptr[lane];
    index = lane_index[lane][position];
    lane_ptr[lane]++;

    if (lane_barrier[lane][position] > barriers_done)
      fail($sformatf("lane %0d index %0d: value expected after a reset left before it", lane, index));
    if (lane_epoch[lane][position] > ctrl_ptr)
      fail($sformatf("lane %0d index %0d: value left ahead of control word %0d that precedes it",
                     lane, index, lane_epoch[lane][position] - 1));

    if (got !== lane_value[lane][position]) begin
      value_mismatches++;
      fail($sformatf("lane %0d index %0d (value %0d of the lane): expected 0x%04h got 0x%04h",
                     lane, index, position, lane_value[lane][position], got));
    end

    if (index < 0 || index >= STIM_DEPTH || !accepted[index]) begin
      fail($sformatf("lane %0d index %0d: value left before its closing word was accepted", lane, index));
    end else begin
      latency = int'(cycle - accept_cycle[index]);
      if (latency > max_latency)
        max_latency = latency;
      if (strict_latency && !hold_backlog && latency > LATENCY_LIMIT)
        fail($sformatf("lane %0d index %0d: latency %0d cycles over the limit of %0d",
                       lane, index, latency, LATENCY_LIMIT));
    end
  endtask

  task automatic check_control();
    ctrl_checked++;
    if (out_keep !== 4'b1111)
      fail($sformatf("out_keep 0x%h on a control word", out_keep));
    if (ctrl_ptr >= ctrl_count) begin
      fail($sformatf("control word 0x%016h after the expected list is exhausted", out_data));
      return;
    end
    if (ctrl_barrier[ctrl_ptr] > barriers_done)
      fail($sformatf("control word %0d: expected after a reset, left before it", ctrl_ptr));
    for (int lane = 0; lane < 4; lane++) begin
      int position;
      position = lane_ptr[lane];
      if (position < lane_count[lane] && lane_epoch[lane][position] <= ctrl_ptr)
        fail($sformatf("control word %0d left ahead of lane %0d index %0d, which precedes it",
                       ctrl_ptr, lane, lane_index[lane][position]));
    end
    if (out_data !== ctrl_word[ctrl_ptr])
      fail($sformatf("control word %0d: expected 0x%016h got 0x%016h", ctrl_ptr, ctrl_word[ctrl_ptr], out_data));
    ctrl_ptr++;
  endtask

  task automatic monitor_output();
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      fail("out_valid is unknown");
      hold_pending = 1'b0;
      return;
    end
    if (since_release == 1 && out_valid)
      fail("out_valid high in the first cycle after rst_n release");

    // Held word
    if (hold_pending && (out_valid !== 1'b1 || out_ctrl !== held_ctrl || out_keep !== held_keep || out_data !== held_data))
      fail("output word changed or withdrawn while out_ready was low");
    hold_pending = out_valid && !out_ready;
    held_ctrl = out_ctrl;
    held_keep = out_keep;
    held_data = out_data;

    // Values queued behind a hold leave late until the queue has emptied
    if (hold_backlog && hold_left == 0 && !out_valid)
      hold_backlog = 1'b0;

    if (out_valid && out_ready) begin
      if (trace)
        $display("TRACE %0d out %s keep %b 0x%016h", cycle, out_ctrl ? "control" : "data", out_keep, out_data);
      idle_cycles = 0;
      last_output_cycle = cycle;
      if (out_ctrl === 1'b1) begin
        check_control();
      end else if (out_ctrl === 1'b0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (out_keep[lane] === 1'bx || out_keep[lane] === 1'bz)
            fail($sformatf("out_keep[%0d] is unknown", lane));
          else if (out_keep[lane])
            check_value(lane, out_data[16*lane +: 16]);
        end
      end else begin
        fail("out_ctrl is unknown");
      end
    end
  endtask

  task automatic watchdog();
    idle_cycles++;
    if (tap_steps != tap_steps_seen) begin
      tap_steps_seen = tap_steps;
      idle_cycles = 0;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR %s: run stopped after %0d errors", test_name, errors);
      finish_run();
    end
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run limit of %0d cycles reached at stimulus line %0d", cycle_limit, last_accepted_line + 1));
      finish_run();
    end
    if (!bist_window && idle_cycles >= longint'(IDLE_LIMIT)) begin
      fail($sformatf("watchdog: no transfer for %0d cycles after stimulus line %0d (test access port %s, %0d checks pending)",
                     IDLE_LIMIT, last_accepted_line, tap_busy ? "busy" : "free", pending_checks));
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_posedge_ns = $realtime;
    if (armed) begin
      if (rst_n !== 1'b1) begin
        monitor_reset_cycle();
      end else begin
        monitor_input();
        monitor_output();
      end
      watchdog();
    end
  end

  // ==========================================================================
  // Expected output bookkeeping at a reset
  // ==========================================================================

  task automatic apply_barrier();
    int b;
    b = barriers_done;
    if (b >= barrier_count) begin
      fail("reset with no reset barrier left in the expected list");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_ptr[lane] < barrier_lane_pos[b][lane]) begin
        lost_values += barrier_lane_pos[b][lane] - lane_ptr[lane];
        lane_ptr[lane] = barrier_lane_pos[b][lane];
      end
    end
    if (ctrl_ptr < barrier_ctrl_pos[b]) begin
      lost_ctrl += barrier_ctrl_pos[b] - ctrl_ptr;
      ctrl_ptr = barrier_ctrl_pos[b];
    end
    barriers_done++;
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  task automatic tap_acquire();
    while (tap_busy)
      @(posedge tck);
    tap_busy = 1'b1;
  endtask

  task automatic tap_release();
    tap_busy = 1'b0;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tap_steps++;
  endtask

  // Registers update on the falling edge in Update-DR and Update-IR. That
  // edge starts a tck-to-clk transfer and is counted in update_count.
  task automatic tap_update();
    @(negedge tck);
    update_count++;
    tms = 1'b0;
    tdi = 1'b0;
    @(posedge tck);
    tap_steps++;
  endtask

  // After trst_n the controller stays in reset through its release
  // synchronizer, so the first steps are idle ones.
  task automatic tap_settle();
    logic unused;
    if (tap_releasing) begin
      tap_releasing = 1'b0;
      for (int i = 0; i < TAP_RELEASE_STEPS; i++)
        tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_tms_reset();
    logic unused;
    tap_settle();
    for (int i = 0; i < 6; i++)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_unknown = 1'b0;
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic       bit_out;
    logic [3:0] captured;
    tap_settle();
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured 0x%h, low bits must be 01", captured));
  endtask

  task automatic dr_scan(input int width, input logic [159:0] data_in, output logic [159:0] data_out,
                         input bit park);
    logic bit_out;
    data_out = '0;
    tap_settle();
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    if (park) begin
      tap_step(1'b0, 1'b0, bit_out);
      return;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
  endtask

  task automatic tap_resume_update();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_update();
  endtask

  task automatic check_idcode(input string where);
    logic [159:0] value;
    dr_scan(32, '0, value, 1'b0);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", where, value[31:0], IDCODE_VALUE));
  endtask

  task automatic read_status(output logic [17:0] status);
    logic [159:0] value;
    ir_scan(IR_MBIST_STATUS);
    dr_scan(STATUS_BITS, '0, value, 1'b0);
    status = value[17:0];
    if ($isunknown(status))
      fail($sformatf("MBIST_STATUS has unknown bits: %b", status));
  endtask

  task automatic read_signatures(output logic [159:0] sig);
    ir_scan(IR_MBIST_SIG);
    dr_scan(SIG_BITS, '0, sig, 1'b0);
    if ($isunknown(sig))
      fail($sformatf("MBIST_SIG has unknown bits: 0x%040h", sig));
  endtask

  task automatic request_bist(input bit park);
    logic [159:0] unused;
    ir_scan(IR_MBIST_START);
    dr_scan(1, 160'h1, unused, park);
  endtask

  // After rst_n, done and running must read 0 and no run may start.
  task automatic check_core_status(input string where);
    logic [17:0] status;
    read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS %s: done %b running %b, expected 0 and 0", where, status[0], status[1]));
  endtask

  // After trst_n alone the last run's results must read unchanged.
  task automatic check_kept_status(input string where);
    logic [17:0]  status;
    logic [159:0] sig;
    int           resets_before;
    bit           sig_expected;
    resets_before = core_resets;
    sig_expected = sig_valid;
    read_status(status);
    if (core_resets != resets_before)
      return;
    if (status[1] !== 1'b0)
      fail($sformatf("MBIST_STATUS %s: running is set with no run requested", where));
    if (status[0] !== bist_done_known)
      fail($sformatf("MBIST_STATUS %s: done %b, expected %b", where, status[0], bist_done_known));
    else if (bist_done_known && status[17:2] !== bist_fail_known)
      fail($sformatf("MBIST_STATUS %s: fail 0x%04h, expected 0x%04h", where, status[17:2], bist_fail_known));
    if (sig_expected) begin
      read_signatures(sig);
      if (core_resets == resets_before && sig !== sig_known)
        fail($sformatf("MBIST_SIG %s changed: 0x%040h, was 0x%040h", where, sig, sig_known));
    end
  endtask

  // Scans through the pause states. An instruction shifted in two halves
  // around Pause-IR must load as one, IDCODE read in two halves around
  // Pause-DR must read whole, and a scan with no Shift-DR state changes
  // nothing.
  task automatic pause_checks();
    logic [3:0]   code;
    logic [3:0]   captured;
    logic [31:0]  value;
    logic         bit_out;
    logic [159:0] bypass_out;

    // IDCODE in two halves of Shift-IR, from BYPASS
    ir_scan(IR_BYPASS);
    code = IR_IDCODE;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, code[0], captured[0]);
    tap_step(1'b1, code[1], captured[1]);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, code[2], captured[2]);
    tap_step(1'b1, code[3], captured[3]);
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured 0x%h across Pause-IR, low bits must be 01", captured));

    // IDCODE in two halves of Shift-DR
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 12; i++)
      tap_step(i == 11, 1'b0, value[i]);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 12; i < 32; i++)
      tap_step(i == 31, 1'b0, value[i]);
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE read across Pause-DR gave 0x%08h, expected 0x%08h", value, IDCODE_VALUE));

    // Capture-DR straight to Exit1-DR, then BYPASS loaded through Exit2-IR
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
    check_idcode("after a scan without Shift-DR");
    code = IR_BYPASS;
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_update();
    if (captured[1:0] !== 2'b01)
      fail($sformatf("instruction register captured 0x%h before Exit2-IR, low bits must be 01", captured));
    dr_scan(8, 160'h96, bypass_out, 1'b0);
    if (bypass_out[7:0] !== 8'h2C)
      fail($sformatf("BYPASS loaded through Exit2-IR returned 0x%02h for 0x96, expected 0x2C", bypass_out[7:0]));
  endtask

  task automatic startup_tap_check();
    logic [159:0] value;
    logic [17:0]  status;
    tap_tms_reset();
    check_idcode("after Test-Logic-Reset");
    ir_scan(IR_IDCODE);
    check_idcode("by instruction");
    ir_scan(IR_BYPASS);
    dr_scan(8, 160'hA5, value, 1'b0);
    if (value[7:0] !== 8'h4A)
      fail($sformatf("BYPASS returned 0x%02h for 0xA5, expected 0x4A", value[7:0]));
    ir_scan(IR_UNLISTED);
    dr_scan(8, 160'h3C, value, 1'b0);
    if (value[7:0] !== 8'h78)
      fail($sformatf("unlisted instruction 0x%h returned 0x%02h for 0x3C, expected BYPASS 0x78",
                     IR_UNLISTED, value[7:0]));
    pause_checks();
    ir_scan(IR_MBIST_START);
    dr_scan(1, 160'h0, value, 1'b0);
    repeat (CHECK_DELAY) @(posedge clk);
    check_core_status("after reset and an MBIST_START update with 0");
  endtask

  // ==========================================================================
  // Input words
  // ==========================================================================

  task automatic offer(input int line);
    offer_line = line;
    in_valid <= 1'b1;
    in_ctrl <= (stim_mem[line][87:84] == STIM_CTRL);
    in_data <= stim_mem[line][79:0];
  endtask

  task automatic send_word(input int line, input bit allow_gap);
    if (allow_gap && gap_percent > 0 && next_random(STREAM_GAP) % 100 < gap_percent) begin
      int unsigned draw;
      int          gap;
      draw = next_random(STREAM_GAP);
      if (draw % 25 == 0)
        gap = 20 + (draw >> 8) % 60;
      else
        gap = 1 + (draw >> 8) % 6;
      in_valid <= 1'b0;
      repeat (gap) @(posedge clk);
      // Drive a little after the edge, so that no simulator lets the
      // monitor see the new word in the cycle of the old one.
      #0.1;
    end
    if (offer_line != line)
      offer(line);
    wait (last_accepted_line == line);
    in_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic real phase_delay(input real span);
    int unsigned draw;
    draw = next_random(STREAM_PHASE);
    return span * (0.15 + 0.7 * real'(draw % 1000) / 1000.0);
  endfunction

  // Waits from the current clk cycle into cycle k of a transfer that started
  // now, at a random point away from both edges. When the transfer starts
  // within a quarter period of a clk edge, cycle 0 is too short to hit
  // safely and the reset lands one cycle later, which placed reports.
  task automatic place_in_cycle(input int k, output int placed);
    real remaining;
    placed = k;
    remaining = last_posedge_ns + period_ns - $realtime;
    if (remaining < 0.25 * period_ns || remaining > period_ns) begin
      @(posedge clk);
      placed = k + 1;
      remaining = period_ns;
    end
    if (k > 0) begin
      repeat (k) @(posedge clk);
      remaining = period_ns;
    end
    #(phase_delay(remaining));
  endtask

  task automatic place_at_random();
    repeat (next_random(STREAM_PHASE) % 4) @(posedge clk);
    @(posedge clk);
    #(phase_delay(period_ns));
  endtask

  // From a random start a reset synchronizer can already hold 0, so its
  // flops see no edge and clear only at the first clk edge. The port checks
  // therefore begin after that edge.
  task automatic arm_after_edge();
    fork
      begin
        @(posedge clk);
        #0.1;
        armed = 1'b1;
      end
    join_none
  endtask

  // Asserts the resets of one stimulus line together, each for its own length,
  // and offers next_line (if any) through the reset for the first access after
  // release.
  task automatic pulse_resets(input logic [87:0] word, input int next_line, input bit first_pulse);
    bit  pulse_rst;
    bit  pulse_trst;
    int  rst_cycles;
    int  trst_cycles;
    real rst_ns;
    real trst_ns;
    pulse_rst = word[0];
    pulse_trst = word[1];
    rst_cycles = int'(word[15:8]);
    trst_cycles = int'(word[15:8]);
    if (rst_cycles == 0)
      rst_cycles = RST_MIN_CYCLES;
    if (trst_cycles == 0)
      trst_cycles = TRST_MIN_CYCLES;
    rst_ns = period_ns * real'(rst_cycles);
    trst_ns = TCK_PERIOD_NS * real'(trst_cycles);

    if (first_pulse && (barrier_mode == 2 || (pulse_rst && (barrier_mode == 1 || armed))))
      apply_barrier();
    if (pulse_rst) begin
      core_resets++;
      bist_done_known = 1'b0;
      sig_valid = 1'b0;
    end
    if (pulse_rst && !armed)
      arm_after_edge();
    if (next_line >= 0 && pulse_rst)
      offer(next_line);

    if (pulse_rst)
      rst_n = 1'b0;
    if (pulse_trst)
      trst_n = 1'b0;
    #0.2;
    if (pulse_rst && in_ready !== 1'b0)
      fail("in_ready not low right after rst_n assertion");
    if (pulse_rst && out_valid !== 1'b0)
      fail("out_valid not low right after rst_n assertion");

    fork
      if (pulse_rst) begin
        #(rst_ns - 0.2);
        rst_n = 1'b1;
      end
      if (pulse_trst) begin
        #(trst_ns - 0.2);
        trst_n = 1'b1;
        tap_unknown = 1'b0;
        tap_releasing = 1'b1;
      end
    join
  endtask

  task automatic reset_checks(input bit core, input bit test, input bit tap_held);
    pending_checks++;
    fork
      begin
        if (!tap_held)
          tap_acquire();
        if (test)
          check_idcode("right after trst_n release");
        if (core) begin
          repeat (CHECK_DELAY) @(posedge clk);
          check_core_status("after rst_n");
        end else begin
          check_kept_status("after trst_n alone");
        end
        tap_release();
        pending_checks--;
      end
    join_none
  endtask

  task automatic plain_reset(input int line);
    logic [87:0] word;
    int          next_line;
    word = stim_mem[line];
    next_line = (stim_mem[line + 1][87:84] inside {STIM_DATA, STIM_CTRL}) ? line + 1 : -1;

    // trst_n alone runs beside the stream, so the data path is seen to go on.
    if (!word[0]) begin
      tap_acquire();
      pending_checks++;
      fork
        begin
          place_at_random();
          $display("INFO %s line %0d: trst_n alone at %0.3f ns", test_name, line, $realtime);
          pulse_resets(word, -1, 1'b1);
          check_idcode("right after trst_n release");
          check_kept_status("after trst_n alone");
          tap_release();
          pending_checks--;
        end
      join_none
      return;
    end

    if (word[1])
      tap_acquire();
    place_at_random();
    $display("INFO %s line %0d: %s at %0.3f ns", test_name, line, word[1] ? "rst_n and trst_n" : "rst_n alone", $realtime);
    pulse_resets(word, next_line, 1'b1);
    reset_checks(1'b1, word[1], word[1]);
  endtask

  // rst_n placed in every clk cycle of an MBIST_START transfer in turn. The
  // first request is parked in Pause-DR beforehand so that the first reset
  // meets traffic in flight.
  task automatic sweep_reset(input int line);
    logic [87:0]  word;
    logic [159:0] unused;
    int           next_line;
    int           target;
    word = stim_mem[line];
    next_line = (stim_mem[line + 1][87:84] inside {STIM_DATA, STIM_CTRL}) ? line + 1 : -1;

    if (!park_started) begin
      wait (pending_checks == 0);
      tap_acquire();
      if (tap_unknown)
        tap_tms_reset();
      request_bist(1'b1);
      parked = 1'b1;
    end
    wait (parked);

    for (int n = 0; n < TRANSFER_CYCLES; n++) begin
      int k;
      k = (transfer_slot + n) % TRANSFER_CYCLES;
      if (n > 0) begin
        if (tap_unknown)
          tap_tms_reset();
        ir_scan(IR_MBIST_START);
      end
      target = update_count + 1;
      fork
        if (n == 0)
          tap_resume_update();
        else
          dr_scan(1, 160'h1, unused, 1'b0);
        begin
          int placed;
          wait (update_count >= target);
          place_in_cycle(k, placed);
          $display("INFO %s line %0d: %s in cycle %0d of an MBIST_START transfer",
                   test_name, line, word[1] ? "rst_n and trst_n" : "rst_n", placed);
          pulse_resets(word, (n == TRANSFER_CYCLES - 1) ? next_line : -1, n == 0);
        end
      join
    end
    transfer_slot++;
    park_started = 1'b0;
    parked = 1'b0;
    reset_checks(1'b1, word[1], 1'b1);
  endtask

  task automatic reset_line(input int line);
    if (sweep_case && stim_mem[line][0] && !(line == 0 && random_start))
      sweep_reset(line);
    else
      plain_reset(line);
    if (line == 0 && random_start) begin
      pending_checks++;
      fork
        begin
          tap_acquire();
          startup_tap_check();
          tap_release();
          pending_checks--;
        end
      join_none
    end
  endtask

  // Starts the parked MBIST_START request of the next swept reset while the
  // stream still runs.
  task automatic maybe_park(input int line);
    int target_line;
    if (!sweep_case || park_started || pending_checks != 0 || tap_busy)
      return;
    if (!(stim_mem[line][87:84] inside {STIM_DATA, STIM_CTRL}))
      return;
    target_line = next_special[line];
    if (target_line <= line || target_line >= stim_lines)
      return;
    if (stim_mem[target_line][87:84] != STIM_RESET || !stim_mem[target_line][0])
      return;
    if (stim_mem[target_line - 1][87:84] == STIM_BIST)
      return;
    tap_acquire();
    park_started = 1'b1;
    fork
      begin
        if (tap_unknown)
          tap_tms_reset();
        request_bist(1'b1);
        parked = 1'b1;
      end
    join_none
  endtask

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  task automatic complete_bist(input bit expect_fail, input longint request_cycle);
    logic [17:0]  status;
    logic [159:0] sig;
    logic [159:0] value;
    bit           seen_running;
    bit           finished;
    seen_running = 1'b0;
    finished = 1'b0;
    repeat (BIST_FIRST_POLL) @(posedge clk);
    ir_scan(IR_MBIST_STATUS);
    while (!finished) begin
      dr_scan(STATUS_BITS, '0, value, 1'b0);
      status = value[17:0];
      if ($isunknown(status))
        fail($sformatf("MBIST_STATUS has unknown bits: %b", status));
      if (status[1] === 1'b1)
        seen_running = 1'b1;
      if (status[0] === 1'b1 && status[1] === 1'b0)
        finished = 1'b1;
      else if (cycle - request_cycle > longint'(BIST_TIMEOUT)) begin
        fail($sformatf("memory BIST not done %0d cycles after its request", BIST_TIMEOUT));
        return;
      end
    end
    bist_runs++;
    $display("INFO %s: memory BIST done, seen %0d cycles after the request, running %s seen, in_ready low for %0d cycles, fail 0x%04h",
             test_name, cycle - request_cycle, seen_running ? "was" : "not", bist_low_max, status[17:2]);

    if (expect_fail && status[17:2] == 16'h0)
      fail("memory BIST passed where a fail was expected");
    if (!expect_fail && status[17:2] != 16'h0)
      fail($sformatf("memory BIST failed: fail flags 0x%04h", status[17:2]));
    if (bist_low_max < BIST_MIN_HOLD)
      fail($sformatf("in_ready low for only %0d cycles during memory BIST", bist_low_max));

    read_signatures(sig);
    $display("INFO %s: signatures 0x%08h 0x%08h 0x%08h 0x%08h, tables 0x%08h",
             test_name, sig[31:0], sig[63:32], sig[95:64], sig[127:96], sig[159:128]);
    if (!expect_fail) begin
      if (sig[63:32] !== sig[31:0] || sig[95:64] !== sig[31:0] || sig[127:96] !== sig[31:0])
        fail("partition signatures differ");
      if (sig[31:0] !== PART_SIGNATURE || sig[159:128] !== TABLE_SIGNATURE)
        fail($sformatf("signatures 0x%08h and 0x%08h, expected 0x%08h and 0x%08h for memories without faults",
                       sig[31:0], sig[159:128], PART_SIGNATURE, TABLE_SIGNATURE));
      if (sig_valid && bist_fail_known == 16'h0 && sig !== sig_known)
        fail($sformatf("signatures differ from the previous run: 0x%040h, was 0x%040h", sig, sig_known));
    end
    bist_done_known = 1'b1;
    bist_fail_known = status[17:2];
    sig_known = sig;
    sig_valid = 1'b1;
  endtask

  task automatic run_bist(input int line, output int consumed);
    bit     expect_fail;
    bit     control_next;
    int     target;
    longint request_cycle;
    expect_fail = stim_mem[line][0];
    control_next = (stim_mem[line + 1][87:84] == STIM_CTRL);
    consumed = control_next ? 2 : 1;

    wait (pending_checks == 0);
    tap_acquire();
    if (tap_unknown)
      tap_tms_reset();
    bist_low_max = 0;
    bist_window = 1'b1;
    request_cycle = cycle;
    target = update_count + 2;

    // The control word after a BIST line is offered at once or around the
    // request, so that it can be taken either before or after the run.
    fork
      begin
        request_bist(1'b0);
        request_cycle = cycle;
        complete_bist(expect_fail, request_cycle);
      end
      if (control_next) begin
        int unsigned draw;
        draw = next_random(STREAM_CHOICE);
        if (draw % 3 != 0) begin
          wait (update_count >= target);
          repeat ((draw >> 4) % 16) @(posedge clk);
          #0.1;
        end
        send_word(line + 1, 1'b0);
      end
    join
    if (control_next)
      $display("INFO %s line %0d: control word beside memory BIST accepted %0d cycles after the MBIST_START update",
               test_name, line + 1, accept_cycle[line + 1] - request_cycle);
    bist_window = 1'b0;
    tap_release();
  endtask

  // A BIST line followed by a reset line, in a reset case, puts the reset in
  // cycle k of the request's transfer. rst_n must cancel the run, trst_n alone
  // must leave it running to the end.
  task automatic bist_with_reset(input int line);
    logic [87:0]  word;
    logic [159:0] unused;
    bit           expect_fail;
    int           next_line;
    int           target;
    int           k;
    longint       request_cycle;
    expect_fail = stim_mem[line][0];
    word = stim_mem[line + 1];
    next_line = (stim_mem[line + 2][87:84] inside {STIM_DATA, STIM_CTRL}) ? line + 2 : -1;
    k = transfer_slot % TRANSFER_CYCLES;
    transfer_slot++;

    wait (pending_checks == 0);
    tap_acquire();
    if (tap_unknown)
      tap_tms_reset();
    bist_low_max = 0;
    bist_window = 1'b1;
    ir_scan(IR_MBIST_START);
    target = update_count + 1;
    fork
      dr_scan(1, 160'h1, unused, 1'b0);
      begin
        int placed;
        wait (update_count >= target);
        request_cycle = cycle;
        place_in_cycle(k, placed);
        $display("INFO %s line %0d: %s in cycle %0d of the BIST request transfer",
                 test_name, line + 1, word[0] ? (word[1] ? "rst_n and trst_n" : "rst_n") : "trst_n", placed);
        pulse_resets(word, word[0] ? next_line : -1, 1'b1);
      end
    join

    if (word[0]) begin
      bist_window = 1'b0;
      reset_checks(1'b1, word[1], 1'b1);
    end else begin
      check_idcode("right after trst_n release");
      complete_bist(expect_fail, request_cycle);
      bist_window = 1'b0;
      tap_release();
    end
  endtask

  // ==========================================================================
  // Set-up
  // ==========================================================================

  // +test takes one case or several separated by commas, played in turn
  task automatic configure();
    string tests;
    int    start;
    if (!$value$plusargs("test=%s", tests))
      tests = "";
    start = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        if (i > start)
          case_names.push_back(tests.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.8125;
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    for (int stream = 0; stream < 4; stream++)
      rng_state[stream] = stream_seed(seed, stream + 1);
    tck_offset_ns = real'(2 * (next_random(STREAM_PHASE) % 25000) + 1) / 1000.0;
    transfer_slot = next_random(STREAM_CHOICE) % TRANSFER_CYCLES;
  endtask

  task automatic case_settings();
    workload_run = (test_name == "workload");
    reset_case = (test_name.len() >= 6 && test_name.substr(0, 5) == "reset_");
    sweep_case = (test_name == "reset_min");
    case (test_name)
      "workload", "mbist": begin
        gap_percent = 0;
        ready_random = 1'b0;
      end
      "ramp_forced", "row_constants", "bist_midview", "sat_count": begin
        gap_percent = 10;
        ready_random = 1'b0;
      end
      default: begin
        gap_percent = 20;
        ready_random = 1'b1;
      end
    endcase

    // Overrides for debugging a failing case
    if ($value$plusargs("gaps=%d", gap_percent))
      $display("INFO %s: input gaps set to %0d%% by plusarg", test_name, gap_percent);
    if ($test$plusargs("ready_high"))
      ready_random = 1'b0;
    if ($test$plusargs("ready_random"))
      ready_random = 1'b1;
    trace = $test$plusargs("trace");
    strict_latency = !ready_random;
  endtask

  task automatic clear_case_state();
    for (int lane = 0; lane < 4; lane++)
      lane_ptr[lane] = 0;
    ctrl_ptr = 0;
    barriers_done = 0;
    for (int i = 0; i < STIM_DEPTH; i++)
      accepted[i] = 1'b0;
    offer_line = -1;
    last_accepted_line = -1;
    hold_left = 0;
    hold_backlog = 1'b0;
    values_checked = 0;
    ctrl_checked = 0;
    value_mismatches = 0;
    lost_values = 0;
    lost_ctrl = 0;
    max_latency = 0;
    view_count = 0;
    bist_runs = 0;
    summary_done = 1'b0;
  endtask

  task automatic load_vectors();
    int view_lines;
    int data_lines;
    int ctrl_lines;
    int bist_lines;
    int reset_lines;
    int core_reset_lines;
    int exp_lines;
    int first_core;

    for (int i = 0; i < STIM_DEPTH; i++)
      stim_mem[i] = '0;
    for (int i = 0; i < EXP_DEPTH; i++)
      exp_mem[i] = '0;
    $readmemh({case_dir, "/", test_name, ".stim"}, stim_mem);
    $readmemh({case_dir, "/", test_name, ".exp"}, exp_mem);

    // Stimulus
    stim_lines = STIM_DEPTH;
    data_lines = 0;
    ctrl_lines = 0;
    view_lines = 0;
    bist_lines = 0;
    reset_lines = 0;
    core_reset_lines = 0;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      logic [3:0] kind;
      kind = stim_mem[i][87:84];
      if (kind == STIM_END || $isunknown(kind)) begin
        stim_lines = i;
        break;
      end
      case (kind)
        STIM_DATA:
          data_lines++;
        STIM_CTRL: begin
          ctrl_lines++;
          if (stim_mem[i][79:76] == OPCODE_VIEW)
            view_lines++;
        end
        STIM_BIST:
          bist_lines++;
        STIM_RESET: begin
          reset_lines++;
          if (stim_mem[i][0])
            core_reset_lines++;
        end
        STIM_IDLE, STIM_HOLD: begin
        end
        default:
          fail($sformatf("stimulus line %0d has unknown kind %0d", i, kind));
      endcase
    end
    next_special[STIM_DEPTH - 1] = stim_lines;
    for (int i = STIM_DEPTH - 2; i >= 0; i--) begin
      if (i + 1 >= stim_lines || stim_mem[i + 1][87:84] inside {STIM_BIST, STIM_RESET})
        next_special[i] = i + 1;
      else
        next_special[i] = next_special[i + 1];
    end

    // Expected output
    exp_lines = EXP_DEPTH;
    ctrl_count = 0;
    barrier_count = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_count[lane] = 0;
    for (int i = 0; i < EXP_DEPTH; i++) begin
      logic [3:0] kind;
      kind = exp_mem[i][79:76];
      if (kind == EXP_END || $isunknown(kind)) begin
        exp_lines = i;
        break;
      end
      case (kind)
        EXP_VALUE: begin
          int lane;
          int index;
          lane = int'(exp_mem[i][73:72]);
          index = exp_mem[i][63:32];
          if (index >= stim_lines || stim_mem[index][87:84] != STIM_DATA)
            fail($sformatf("expected line %0d closes on stimulus line %0d, which is not a data word", i, index));
          lane_index[lane][lane_count[lane]] = index;
          lane_value[lane][lane_count[lane]] = exp_mem[i][15:0];
          lane_epoch[lane][lane_count[lane]] = ctrl_count;
          lane_barrier[lane][lane_count[lane]] = barrier_count;
          lane_count[lane]++;
        end
        EXP_CTRL: begin
          ctrl_word[ctrl_count] = exp_mem[i][63:0];
          ctrl_barrier[ctrl_count] = barrier_count;
          ctrl_count++;
        end
        EXP_BARRIER: begin
          barrier_ctrl_pos[barrier_count] = ctrl_count;
          for (int lane = 0; lane < 4; lane++)
            barrier_lane_pos[barrier_count][lane] = lane_count[lane];
          barrier_count++;
        end
        default:
          fail($sformatf("expected line %0d has unknown kind %0d", i, kind));
      endcase
    end

    // Reset barriers stand for the rst_n resets, leaving out the first one of
    // a case that opens with a reset unless the list counts it, or for every
    // reset line if that is the count that fits.
    first_core = (stim_mem[0][87:84] == STIM_RESET && stim_mem[0][0]) ? 1 : 0;
    if (barrier_count == core_reset_lines - first_core) begin
      barrier_mode = 0;
    end else if (barrier_count == core_reset_lines) begin
      barrier_mode = 1;
    end else if (barrier_count == reset_lines) begin
      barrier_mode = 2;
    end else begin
      barrier_mode = 0;
      fail($sformatf("%0d reset barriers expected for %0d rst_n resets in the stimulus", barrier_count, core_reset_lines));
    end

    $display("INFO %s seed %0d: period %0.4f ns, tck offset %0.3f ns, gaps %0d%%, out_ready %s",
             test_name, seed, period_ns, tck_offset_ns, gap_percent, ready_random ? "random" : "high");
    $display("INFO %s: %0d stimulus lines (%0d data, %0d control with %0d VIEW, %0d BIST, %0d reset), %0d expected lines (%0d/%0d/%0d/%0d values, %0d control words, %0d barriers)",
             test_name, stim_lines, data_lines, ctrl_lines, view_lines, bist_lines, reset_lines, exp_lines,
             lane_count[0], lane_count[1], lane_count[2], lane_count[3], ctrl_count, barrier_count);
    if (stim_lines == 0)
      fail($sformatf("no stimulus read from %s/%s.stim", case_dir, test_name));
    if (exp_lines == 0)
      fail($sformatf("no expected output read from %s/%s.exp", case_dir, test_name));

    cycle_limit = cycle + 20000 + 8 * longint'(stim_lines) + 40000 * longint'(bist_lines) + 5000 * longint'(reset_lines);
  endtask

  // The reset cases start at the minimum lengths, the others at twice
  // those.
  task automatic power_on_reset();
    int rst_cycles;
    int trst_cycles;
    rst_cycles = reset_case ? RST_MIN_CYCLES : 2 * RST_MIN_CYCLES;
    trst_cycles = reset_case ? TRST_MIN_CYCLES : 2 * TRST_MIN_CYCLES;
    // Both resets are asserted before the first clk edge, so that no flop or
    // assertion sees a clock edge on the start state. The release phase is
    // random.
    rst_n = 1'b1;
    trst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    core_resets++;
    bist_done_known = 1'b0;
    sig_valid = 1'b0;

    arm_after_edge();
    #(phase_delay(period_ns));
    fork
      begin
        #(period_ns * real'(rst_cycles));
        rst_n = 1'b1;
      end
      begin
        #(TCK_PERIOD_NS * real'(trst_cycles));
        trst_n = 1'b1;
        tap_releasing = 1'b1;
      end
    join
    tap_acquire();
    pending_checks++;
    fork
      begin
        startup_tap_check();
        tap_release();
        pending_checks--;
      end
    join_none
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  function automatic bit all_consumed();
    for (int lane = 0; lane < 4; lane++)
      if (lane_ptr[lane] < lane_count[lane])
        return 1'b0;
    return ctrl_ptr >= ctrl_count;
  endfunction

  task automatic end_of_case();
    int     longest_view;
    longint drain_start;

    in_valid <= 1'b0;
    wait (pending_checks == 0);
    drain_start = cycle;
    while (!all_consumed() && cycle - ((last_output_cycle > drain_start) ? last_output_cycle : drain_start) < longint'(DRAIN_LIMIT))
      @(posedge clk);
    repeat (QUIET_TAIL) @(posedge clk);

    for (int lane = 0; lane < 4; lane++) begin
      if (lane_ptr[lane] < lane_count[lane])
        fail($sformatf("lane %0d: %0d expected values never left, the first index %0d expected 0x%04h",
                       lane, lane_count[lane] - lane_ptr[lane], lane_index[lane][lane_ptr[lane]],
                       lane_value[lane][lane_ptr[lane]]));
    end
    if (ctrl_ptr < ctrl_count)
      fail($sformatf("%0d expected control words never left, the first 0x%016h", ctrl_count - ctrl_ptr,
                     ctrl_word[ctrl_ptr]));
    if (values_checked + ctrl_checked == 0)
      fail("no output word was checked");

    // Figures of the sustained workload
    if (workload_run) begin
      longest_view = 0;
      for (int v = 1; v < view_count && v < VIEW_DEPTH; v++)
        if (view_cycle[v] - view_cycle[v - 1] > longint'(longest_view))
          longest_view = int'(view_cycle[v] - view_cycle[v - 1]);
      if (view_count < 2)
        fail("fewer than two VIEW words accepted, so no view time was measured");
      else if (longest_view > VIEW_CYCLE_LIMIT)
        fail($sformatf("%0d cycles between VIEW words, over the limit of %0d", longest_view, VIEW_CYCLE_LIMIT));
      if (max_latency > LATENCY_LIMIT)
        fail($sformatf("worst latency %0d cycles, over the limit of %0d", max_latency, LATENCY_LIMIT));
      $display("FIGURE view_cycles %0d", longest_view);
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE workload_start_ns %0d", longint'(first_view_ns));
      $display("FIGURE workload_end_ns %0d", longint'(last_value_ns));
    end
    case_summary();
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task automatic play_case();
    int line;
    int consumed;
    line = 0;
    while (line < stim_lines) begin
      logic [3:0] kind;
      kind = stim_mem[line][87:84];
      maybe_park(line);
      case (kind)
        STIM_DATA, STIM_CTRL: begin
          send_word(line, !(line > 0 && stim_mem[line - 1][87:84] == STIM_RESET) && !stim_mem[line][STIM_AT_ONCE]);
          line++;
        end
        STIM_BIST: begin
          if (reset_case && stim_mem[line + 1][87:84] == STIM_RESET) begin
            bist_with_reset(line);
            line += 2;
          end else begin
            run_bist(line, consumed);
            line += consumed;
          end
        end
        STIM_RESET: begin
          reset_line(line);
          line++;
        end
        STIM_IDLE: begin
          in_valid <= 1'b0;
          repeat (int'(stim_mem[line][15:0])) @(posedge clk);
          #0.1;
          line++;
        end
        STIM_HOLD: begin
          hold_left = int'(stim_mem[line][15:0]);
          hold_backlog = 1'b1;
          line++;
        end
        default: begin
          line++;
        end
      endcase
    end
  endtask

  initial begin : sequencer
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_valid = 1'b0;
    in_ctrl = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    since_release = RELEASE_QUIET + 1;
    last_posedge_ns = 0.0;
    ready_state = 1'b1;
    ready_left = 0;

    configure();
    if (case_names.size() == 0)
      case_names.push_back("");

    // A first case that opens with a reset line starts from whatever state
    // the simulator gave the design, and that line is its first reset. Every
    // later case starts with both resets, as at power-on.
    foreach (case_names[number]) begin
      test_name = case_names[number];
      case_settings();
      clear_case_state();
      load_vectors();
      random_start = (stim_mem[0][87:84] == STIM_RESET && stim_mem[0][0]);
      if (number == 0) begin
        clocks_ready = 1'b1;
        if (test_name == "") begin
          fail("no +test=NAME given");
          finish_run();
        end
      end else if (stim_mem[0][87:84] == STIM_RESET) begin
        fail("a case after the first of a run opens with a reset line");
        random_start = 1'b0;
      end

      if (random_start) begin
        tap_unknown = 1'b1;
        repeat (16) @(posedge clk);
      end else begin
        power_on_reset();
      end
      play_case();
      end_of_case();
    end

    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
