// ----------------------------------------------------------------------------
// tb_lsf_sorter.sv : unit testbench of the sorter
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_sorter;

  parameter int COUNT   = lsf_pkg::WIDE_SAMPLES;
  parameter int VECTORS = 4000;

  localparam int SIDE_BITS = 31;
  localparam int KEY_BITS  = 20;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  in_valid = 1'b0;
  logic [COUNT*20-1:0]   in_keys = '0;
  logic [SIDE_BITS-1:0]  in_side = '0;
  logic                  out_valid;
  logic [COUNT*20-1:0]   out_keys;
  logic [SIDE_BITS-1:0]  out_side;

  lsf_sorter #(.COUNT(COUNT), .SIDE_BITS(SIDE_BITS)) dut (.*);

  always #3.90625 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  typedef logic [KEY_BITS-1:0] key_t;

  typedef struct {
    key_t                 ranks [COUNT];
    logic [SIDE_BITS-1:0] side;
    int                   cycle;
  } entry_t;

  entry_t expected [$];
  int     errors;
  int     checked;
  int     latency = -1;
  int     cycle;
  int     sent;

  function automatic bit kept(int rank);
    int sizes [3];
    sizes[0] = 1;
    sizes[1] = 9;
    sizes[2] = COUNT;
    for (int i = 0; i < 3; i++) begin
      int lowpad;
      int trim;
      lowpad = (COUNT - sizes[i]) / 2;
      trim   = sizes[i] >> 2;
      if (rank >= lowpad + trim && rank <= lowpad + sizes[i] - 1 - trim)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void sort_keys(ref key_t keys [COUNT]);
    for (int i = 1; i < COUNT; i++) begin
      key_t value;
      int   j;
      value = keys[i];
      j = i - 1;
      while (j >= 0 && keys[j] > value) begin
        keys[j+1] = keys[j];
        j--;
      end
      keys[j+1] = value;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic key_t draw_key(int style, int index);
    case (style)
      0:       return key_t'($urandom);
      1:       return key_t'($urandom_range(0, 3));
      2:       return ($urandom_range(0, 1) != 0) ? 20'hFFFFF : 20'h00000;
      3:       return key_t'(index * 1000 + 7);
      4:       return key_t'((COUNT - index) * 1000);
      default: begin
        if (index < (COUNT - 9) / 2)
          return 20'h00000;
        if (index >= (COUNT - 9) / 2 + 9)
          return 20'hFFFFF;
        return key_t'($urandom_range(0, 20'hFFFFF));
      end
    endcase
  endfunction

  task automatic drive(bit valid);
    entry_t entry;
    int     style;
    style = $urandom_range(0, 9);
    for (int i = 0; i < COUNT; i++) begin
      entry.ranks[i] = draw_key(style > 5 ? 0 : style, i);
      in_keys[i*KEY_BITS +: KEY_BITS] = entry.ranks[i];
    end
    entry.side  = SIDE_BITS'({$urandom, $urandom});
    entry.cycle = cycle;
    in_side     = entry.side;
    in_valid    = valid;
    if (valid) begin
      sort_keys(entry.ranks);
      expected.push_back(entry);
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
    if (cycle - entry.cycle != latency) begin
      $display("ERROR cycle %0d: latency %0d, first was %0d", cycle, cycle - entry.cycle, latency);
      errors++;
    end
    if (out_side !== entry.side) begin
      $display("ERROR cycle %0d: side %h, expected %h", cycle, out_side, entry.side);
      errors++;
    end
    for (int r = 0; r < COUNT; r++) begin
      if (kept(r) && out_keys[r*KEY_BITS +: KEY_BITS] !== entry.ranks[r]) begin
        $display("ERROR cycle %0d: rank %0d is %h, expected %h", cycle, r,
                 out_keys[r*KEY_BITS +: KEY_BITS], entry.ranks[r]);
        errors++;
      end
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
    scan_en = (cycle > VECTORS / 2 && $urandom_range(0, 7) == 0);
    drive(rst_n && sent < VECTORS && ($urandom_range(0, 3) != 0 || cycle < VECTORS / 2));
  endtask

  `include "tb/unit/lsf_vector_loop.svh"

  initial begin
    run_vectors();

    if (checked < VECTORS) begin
      $display("ERROR %0d vectors checked, %0d outstanding", checked, expected.size());
      errors++;
    end
    $display("COUNT %0d, latency %0d cycles, %0d vectors, %0d errors", COUNT, latency, checked, errors);
    if (errors == 0 && latency > 0 && latency <= 6)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
