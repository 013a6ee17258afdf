// ----------------------------------------------------------------------------
// tb_lsf_log.sv : unit test of the log lane arithmetic
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_log;

  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        flt_valid = 1'b0;
  logic [19:0] flt_data = '0;
  logic        ref_start = 1'b0;
  logic [19:0] ref_count = '0;
  logic [23:0] ref_value = '0;
  logic        ref_valid;
  logic [23:0] ref_result;
  logic        value_valid;
  logic [15:0] value;
  logic        busy;
  logic        table_valid = 1'b0;
  logic        table_write = 1'b0;
  logic [7:0]  table_addr = '0;
  logic [31:0] table_wdata = '0;
  logic [31:0] table_rdata;
  logic [31:0] bist_dout;

  always #3.90625 clk = !clk;

  lsf_log dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .flt_valid   (flt_valid),
    .flt_data    (flt_data),
    .ref_start   (ref_start),
    .ref_count   (ref_count),
    .ref_value   (ref_value),
    .ref_valid   (ref_valid),
    .ref_result  (ref_result),
    .value_valid (value_valid),
    .value       (value),
    .busy        (busy),
    .table_valid (table_valid),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata),
    .bist_en     (1'b0),
    .bist_men    (1'b0),
    .bist_wen    (1'b0),
    .bist_ren    (1'b0),
    .bist_addr   (8'd0),
    .bist_din    (32'd0),
    .bist_dout   (bist_dout)
  );

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  int     errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  `include "tb/unit/lsf_log_model.svh"

  function automatic longint ref_model(input int unsigned count);
    return (count == 0) ? 0 : ln_model(count);
  endfunction

  // ==========================================================================
  // Output checking
  // ==========================================================================

  int unsigned expected_value [$];
  longint      expected_cycle [$];
  int unsigned expected_count [$];
  int          checked = 0;
  int          saturated = 0;
  int          clipped = 0;

  always @(posedge clk) begin
    if (rst_n && value_valid) begin
      if (expected_value.size() == 0) begin
        $error("value %h with none expected", value);
        errors++;
      end else begin
        automatic int unsigned want = expected_value.pop_front();
        automatic longint      due  = expected_cycle.pop_front();
        automatic int unsigned sent = expected_count.pop_front();
        if (value !== want[15:0]) begin
          $error("value %h, expected %h", value, want[15:0]);
          errors++;
        end
        if (cycle != due) begin
          $error("value at cycle %0d, expected at %0d", cycle, due);
          errors++;
        end
        checked++;
        if (want == 16'hFFFF && sent != 0) saturated++;
        if (want == 0) clipped++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic write_table(input bit spec_values);
    if (spec_values) begin
      build_table();
    end else begin
      for (int i = 0; i < 256; i++) begin
        table_model[i] = $urandom();
      end
    end
    for (int i = 0; i < 256; i++) begin
      @(negedge clk);
      table_valid = 1'b1;
      table_write = 1'b1;
      table_addr  = 8'(i);
      table_wdata = table_model[i];
    end
    @(negedge clk);
    table_valid = 1'b0;
    table_write = 1'b0;
  endtask

  task automatic read_table(input int entry);
    @(negedge clk);
    table_valid = 1'b1;
    table_write = 1'b0;
    table_addr  = 8'(entry);
    @(negedge clk);
    table_valid = 1'b0;
    repeat (2) @(negedge clk);
    if (table_rdata !== table_model[entry]) begin
      $error("table entry %0d reads %h, expected %h", entry, table_rdata, table_model[entry]);
      errors++;
    end
  endtask

  task automatic compute_ref(input int unsigned count);
    longint want;
    int     waited;
    want = ref_model(count);
    @(negedge clk);
    ref_start = 1'b1;
    ref_count = 20'(count);
    @(negedge clk);
    ref_start = 1'b0;
    waited = 1;
    while (!ref_valid && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (!ref_valid || ref_result !== 24'(want) || waited != LATENCY) begin
      $error("REF of %0d: %h after %0d cycles, expected %h after %0d", count, ref_result, waited, 24'(want), LATENCY);
      errors++;
    end
  endtask

  task automatic send(input int unsigned count);
    @(negedge clk);
    flt_valid = 1'b1;
    flt_data  = 20'(count);
    expected_value.push_back(value_model(count, longint'(ref_value)));
    expected_cycle.push_back(cycle + LATENCY);
    expected_count.push_back(count);
    @(negedge clk);
    flt_valid = 1'b0;
  endtask

  task automatic send_stream(input int length, input bit gaps);
    for (int n = 0; n < length; n++) begin
      automatic int unsigned count;
      automatic int          kind = $urandom_range(0, 9);
      case (kind)
        0:       count = 0;
        1:       count = 1 << $urandom_range(0, 19);
        2:       count = $urandom_range(1, 15);
        3:       count = 20'hFFFFF;
        default: count = $urandom_range(0, 20'hFFFFF);
      endcase
      @(negedge clk);
      flt_valid = 1'b1;
      flt_data  = 20'(count);
      expected_value.push_back(value_model(count, longint'(ref_value)));
      expected_cycle.push_back(cycle + LATENCY);
    expected_count.push_back(count);
      if (gaps && $urandom_range(0, 3) == 0) begin
        @(negedge clk);
        flt_valid = 1'b0;
      end
    end
    @(negedge clk);
    flt_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (LATENCY + 3) @(negedge clk);
    if (busy) begin
      $error("lane busy after its last value");
      errors++;
    end
  endtask

  initial begin
    // Assert the reset with an edge, so that every flop sees it
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Tables as the interface document gives them
    write_table(1'b1);
    for (int entry = 0; entry < 256; entry += 37) begin
      read_table(entry);
    end
    read_table(255);

    // REF from I0, including I0 of 0 and full scale
    compute_ref(0);
    compute_ref(1);
    compute_ref(4000);
    compute_ref(20'hFFFFF);
    compute_ref(20'h80000);

    // Flat field of 1000 under I0 4000, about ln 4 in units of 2^-12
    ref_value = 24'(ref_model(4000));
    send(1000);
    send(0);
    send(4000);
    send(4001);
    send(1);
    settle();

    // Back-to-back random values against a realistic REF
    send_stream(2000, 1'b0);
    settle();

    // REF of 0: every nonzero value clips to 0
    ref_value = 24'd0;
    send_stream(200, 1'b1);
    settle();

    // REF equal to a value's own ln gives exactly 0
    ref_value = 24'(ln_model(12345));
    send(12345);
    send(12344);
    settle();

    // Full-scale REF saturates small counts
    ref_value = 24'hFFFFFF;
    send(1);
    send(2);
    send(3);
    send_stream(300, 1'b1);
    settle();

    // Free table contents, every slope and value bit in use
    write_table(1'b0);
    read_table(0);
    read_table(200);
    for (int n = 0; n < 4; n++) begin
      ref_value = 24'($urandom());
      send_stream(1000, n[0]);
      settle();
    end
    compute_ref(20'h12345);
    compute_ref(1);

    if (expected_value.size() != 0) begin
      $error("%0d values never came out", expected_value.size());
      errors++;
    end
    if (saturated == 0 || clipped == 0) begin
      $error("saturation (%0d) or clipping (%0d) not reached", saturated, clipped);
      errors++;
    end

    $display("checked %0d values, %0d saturated, %0d clipped", checked, saturated, clipped);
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
