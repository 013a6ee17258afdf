// ----------------------------------------------------------------------------
// tb_lsf_trim_mean.sv : unit testbench of trimmed mean and blend
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_trim_mean;

  parameter int COUNT   = lsf_pkg::WIDE_SAMPLES;
  parameter int VECTORS = 4000;

  localparam int SIDE_BITS = 29;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 in_valid = 1'b0;
  logic [COUNT*20-1:0]  in_keys = '0;
  logic [1:0]           in_class = '0;
  logic [SIDE_BITS-1:0] in_side = '0;
  logic                 mean_valid;
  logic [19:0]          mean;
  logic [SIDE_BITS-1:0] mean_side;
  logic                 out_valid;
  logic [19:0]          out_value;

  lsf_trim_mean #(.COUNT(COUNT), .SIDE_BITS(SIDE_BITS)) u_trim_mean (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_keys   (in_keys),
    .in_class  (in_class),
    .in_side   (in_side),
    .out_valid (mean_valid),
    .out_mean  (mean),
    .out_side  (mean_side)
  );

  lsf_blend u_blend (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (mean_valid),
    .in_mean   (mean),
    .in_orig   (mean_side[19:0]),
    .in_weight (mean_side[28:20]),
    .out_valid (out_valid),
    .out_value (out_value)
  );

  always #3.90625 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef struct {
    logic [19:0]          mean;
    logic [19:0]          value;
    logic [SIDE_BITS-1:0] side;
    int                   cycle;
  } entry_t;

  entry_t means [$];
  entry_t values [$];
  int     errors;
  int     checked;
  int     cycle;
  int     sent;
  int     classes [3];

  function automatic logic [19:0] reference_mean(logic [COUNT*20-1:0] keys, int class_code);
    int      samples;
    int      lowpad;
    int      trim;
    int      keep;
    longint  sum;
    longint  recip;
    longint  scaled;
    samples = (class_code == 0) ? 1 : (class_code == 1) ? 9 : COUNT;
    lowpad  = (COUNT - samples) / 2;
    trim    = samples / 4;
    keep    = samples - 2 * trim;
    recip   = (2 * 65536 + keep) / (2 * keep);
    sum     = 0;
    for (int r = lowpad + trim; r <= lowpad + samples - 1 - trim; r++)
      sum += keys[r*20 +: 20];
    scaled = (sum * recip + 32768) / 65536;
    return (scaled > 20'hFFFFF) ? 20'hFFFFF : scaled[19:0];
  endfunction

  function automatic logic [19:0] reference_blend(logic [19:0] mean, logic [19:0] orig, int weight);
    longint difference;
    longint scaled;
    difference = longint'(mean) - longint'(orig);
    scaled = weight * difference + 128;
    if (scaled < 0)
      scaled = -((-scaled + 255) / 256);
    else
      scaled = scaled / 256;
    return 20'(longint'(orig) + scaled);
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task automatic drive(bit valid);
    entry_t      entry;
    int          style;
    int          class_code;
    int          weight;
    logic [19:0] orig;
    style      = $urandom_range(0, 5);
    class_code = $urandom_range(0, 2);
    for (int i = 0; i < COUNT; i++) begin
      case (style)
        0:       in_keys[i*20 +: 20] = 20'hFFFFF;
        1:       in_keys[i*20 +: 20] = 20'hFFFFF - 20'($urandom_range(0, 3));
        2:       in_keys[i*20 +: 20] = 20'($urandom_range(0, 15));
        default: in_keys[i*20 +: 20] = 20'($urandom);
      endcase
    end
    weight = ($urandom_range(0, 3) == 0) ? 256 * $urandom_range(0, 1) : $urandom_range(0, 256);
    orig   = ($urandom_range(0, 3) == 0) ? 20'hFFFFF * $urandom_range(0, 1) : 20'($urandom);
    in_class    = 2'(class_code);
    in_side     = {9'(weight), orig};
    in_valid    = valid;
    entry.side  = in_side;
    entry.mean  = reference_mean(in_keys, class_code);
    entry.value = reference_blend(entry.mean, orig, weight);
    entry.cycle = cycle;
    if (valid) begin
      means.push_back(entry);
      values.push_back(entry);
      classes[class_code]++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    entry_t entry;
    if ((mean_valid && means.size() == 0) || (out_valid && values.size() == 0)) begin
      $display("ERROR cycle %0d: output without input", cycle);
      errors++;
      return;
    end
    if (mean_valid) begin
      entry = means.pop_front();
      if (cycle - entry.cycle != 3 || mean !== entry.mean || mean_side !== entry.side) begin
        $display("ERROR cycle %0d: mean %h side %h after %0d cycles, expected %h side %h after 3",
                 cycle, mean, mean_side, cycle - entry.cycle, entry.mean, entry.side);
        errors++;
      end
    end
    if (out_valid) begin
      entry = values.pop_front();
      if (cycle - entry.cycle != 5 || out_value !== entry.value) begin
        $display("ERROR cycle %0d: blend %h after %0d cycles, expected %h after 5 (mean %h side %h)",
                 cycle, out_value, cycle - entry.cycle, entry.value, entry.mean, entry.side);
        errors++;
      end
      checked++;
    end
  endtask

  task automatic drop_in_flight();
    sent -= values.size();
    means.delete();
    values.delete();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic next_vector();
    scan_en = (cycle > VECTORS / 2 && $urandom_range(0, 7) == 0);
    drive(rst_n && sent < VECTORS && $urandom_range(0, 3) != 0);
  endtask

  `include "tb/unit/lsf_vector_loop.svh"

  initial begin
    run_vectors();

    if (checked < VECTORS) begin
      $display("ERROR %0d vectors checked", checked);
      errors++;
    end
    $display("COUNT %0d, %0d vectors (%0d single, %0d 3x3, %0d wide), %0d errors",
             COUNT, checked, classes[0], classes[1], classes[2], errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
