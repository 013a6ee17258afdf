// ----------------------------------------------------------------------------
// tb_lsf_variance.sv : unit testbench of the neighborhood choice
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_variance;

  parameter int VECTORS = 4000;

  localparam int TAG_BITS = 8;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic [19:0]         in_count = '0;
  logic [3:0]          in_row = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [16*12-1:0]    row_gain = '0;
  logic [16*20-1:0]    row_noise = '0;
  logic [1:0]          force_class = '0;
  logic [15:0]         t_wide = '0;
  logic [15:0]         t_mid = '0;
  logic [8:0]          w_wide = '0;
  logic [8:0]          w_mid = '0;
  logic                out_valid;
  logic [1:0]          out_class;
  logic [8:0]          out_weight;
  logic [TAG_BITS-1:0] out_tag;

  lsf_variance #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #3.90625 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef struct {
    logic [1:0]          class_code;
    logic [8:0]          weight;
    logic [TAG_BITS-1:0] tag;
    int                  cycle;
  } entry_t;

  entry_t expected [$];
  int     errors;
  int     checked;
  int     cycle;
  int     sent;
  int     latency = -1;
  int     classes [3];

  function automatic entry_t reference();
    entry_t  entry;
    longint  count;
    longint  variance;
    longint  square;
    count    = in_count;
    variance = ((longint'(row_gain[in_row*12 +: 12]) * count) >> 8) + longint'(row_noise[in_row*20 +: 20]);
    square   = count * count;
    if (force_class != 0)
      entry.class_code = force_class - 1;
    else if (count >= 4096)
      entry.class_code = 0;
    else if (variance * 4096 >= longint'(t_wide) * square)
      entry.class_code = 2;
    else if (variance * 4096 >= longint'(t_mid) * square)
      entry.class_code = 1;
    else
      entry.class_code = 0;
    entry.weight = (entry.class_code == 2) ? w_wide : (entry.class_code == 1) ? w_mid : 9'd0;
    entry.tag    = in_tag;
    entry.cycle  = cycle;
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Counts are drawn over a log scale so that all three classes occur, and the
  // configuration changes with every sample to show that each one takes its own.
  task automatic drive(bit valid);
    int bits;
    bits     = $urandom_range(0, 20);
    in_count = (bits == 0) ? 20'd0 : 20'($urandom) & ((20'd1 << bits) - 20'd1);
    if ($urandom_range(0, 15) == 0)
      in_count = 20'($urandom_range(4094, 4097));
    in_row = 4'($urandom);
    in_tag = TAG_BITS'($urandom);
    for (int r = 0; r < 16; r++) begin
      row_gain[r*12 +: 12]  = 12'($urandom_range(0, 3) == 0 ? $urandom : $urandom_range(128, 512));
      row_noise[r*20 +: 20] = 20'($urandom) >> $urandom_range(0, 20);
    end
    force_class = ($urandom_range(0, 3) == 0) ? 2'($urandom) : 2'd0;
    t_wide      = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 16'h0400));
    t_mid       = ($urandom_range(0, 3) == 0) ? 16'($urandom) : 16'($urandom_range(0, 16'h0040));
    w_wide      = 9'($urandom_range(0, 256));
    w_mid       = 9'($urandom_range(0, 256));
    in_valid    = valid;
    if (valid) begin
      entry_t entry;
      entry = reference();
      expected.push_back(entry);
      classes[entry.class_code]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    entry_t entry;
    if (!out_valid)
      return;
    if (expected.size() == 0) begin
      $display("ERROR cycle %0d: output without input", cycle);
      errors++;
      return;
    end
    entry = expected.pop_front();
    if (latency < 0)
      latency = cycle - entry.cycle;
    if (cycle - entry.cycle != latency || out_class !== entry.class_code ||
        out_weight !== entry.weight || out_tag !== entry.tag) begin
      $display("ERROR cycle %0d: class %0d weight %0d tag %h after %0d cycles, expected %0d %0d %h",
               cycle, out_class, out_weight, out_tag, cycle - entry.cycle,
               entry.class_code, entry.weight, entry.tag);
      errors++;
    end
    checked++;
  endtask

  task automatic drop_in_flight();
    sent -= expected.size();
    expected.delete();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic next_vector();
    drive(rst_n && sent < VECTORS && $urandom_range(0, 4) != 0);
  endtask

  `include "tb/unit/lsf_vector_loop.svh"

  initial begin
    run_vectors();

    if (checked < VECTORS) begin
      $display("ERROR %0d vectors checked", checked);
      errors++;
    end
    $display("latency %0d cycles, %0d vectors (%0d single, %0d 3x3, %0d wide), %0d errors",
             latency, checked, classes[0], classes[1], classes[2], errors);
    if (errors == 0 && latency > 0 && latency <= 6)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
