// ----------------------------------------------------------------------------
// tb_scan_shift.sv : shift a marker and pattern through every chain
// ----------------------------------------------------------------------------

module tb_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 3;
`endif

  // Shift runs at 20 MHz. Inputs change a quarter period after the rising
  // edge and outputs are sampled at seven eighths, after the falling edge, so
  // that a chain ending in falling-edge flops is seen in the same cycle.
  localparam realtime PERIOD = 50ns;

  // The marker enters first and the pattern follows it, bit 0 first.
  localparam int                PATTERN_BITS = 32;
  localparam [PATTERN_BITS-1:0] PATTERN      = 32'hA5C3_3C5A;

  logic              clk;
  logic              tck;
  logic              rst_n;
  logic              trst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design, functional inputs held low
  // ==========================================================================

`ifdef SCAN_TOP
  lsf_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_ctrl   (1'b0),
    .in_data   (80'd0),
    .out_valid (),
    .out_ready (1'b0),
    .out_ctrl  (),
    .out_keep  (),
    .out_data  (),
    .tck       (tck),
    .tms       (1'b0),
    .tdi       (1'b0),
    .tdo       (),
    .trst_n    (trst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  lsf_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_valid      (1'b0),
    .smp_beat       (12'd0),
    .smp_data       (20'd0),
    .smp_border     (20'd0),
    .smp_view_start (1'b0),
    .smp_use_prev   (1'b0),
    .cfg_part_id    (2'd0),
    .cfg_valid      (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (16'd0),
    .cfg_wdata      (32'd0),
    .cfg_rvalid     (),
    .cfg_rdata      (),
    .flt_valid      (),
    .flt_data       (),
    .flt_idle       (),
    .bist_mode      (1'b0),
    .bist_start     (1'b0),
    .bist_bank      (2'd0),
    .bist_done      (),
    .bist_fail      (),
    .bist_signature ()
  );
`endif

  // ==========================================================================
  // Macro enables
  // ==========================================================================

  // The probe module is written for each netlist from its macros. It counts
  // every rise of A_MEN, A_BIST_MEN and A_BIST_EN while watching is high.
  logic watching;

  tb_scan_enables enables (
    .clk      (clk),
    .watching (watching)
  );

  // ==========================================================================
  // Shift clocks, in phase
  // ==========================================================================

  initial begin
    clk = 1'b0;
    tck = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk = !clk;
      tck = !tck;
    end
  end

  // ==========================================================================
  // One shift cycle
  // ==========================================================================

  // Called a quarter period after a rising edge, it drives the bits for the
  // next edge and returns what the chains showed after the last one.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    #(PERIOD * 5 / 8);
    seen = scan_out;
    #(PERIOD * 3 / 8);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  int                expected [CHAINS];
  int                measured [CHAINS];
  int                received [CHAINS];
  int                wrong    [CHAINS];
  int                longest;
  int                failures;
  logic [CHAINS-1:0] seen;
  logic              stream;

  initial begin
    longest  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $error("no expected length for chain %0d", chain);
        $finish;
      end
      if (expected[chain] > longest) longest = expected[chain];
      measured[chain] = 0;
      received[chain] = 0;
      wrong[chain]    = 0;
    end

    // Reset with the synchronizers bypassed, then align to the shift cycle
    watching  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    rst_n     = 1'b0;
    trst_n    = 1'b0;
    scan_in   = '0;
    repeat (2) @(posedge clk);
    #(PERIOD / 4);
    rst_n    = 1'b1;
    trst_n   = 1'b1;
    watching = 1'b1;

    // Flush
    repeat (longest + 16) shift('0, seen);

    // Marker, pattern, then zeros. The first one out of a flushed chain is
    // the marker, and the cycle that brings it is the chain's length.
    for (int cycle = 1; cycle <= longest + PATTERN_BITS + 17; cycle++) begin
      if (cycle == 1) stream = 1'b1;
      else if (cycle <= PATTERN_BITS + 1) stream = PATTERN[cycle - 2];
      else stream = 1'b0;
      shift({CHAINS{stream}}, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == 1) begin
          if (seen[chain] !== 1'b0) begin
            $display("chain %0d shows %b after the flush", chain, seen[chain]);
            wrong[chain]++;
          end
        end else if (measured[chain] == 0) begin
          if (seen[chain] === 1'b1) measured[chain] = cycle - 1;
          else if (seen[chain] !== 1'b0) wrong[chain]++;
        end else begin
          received[chain]++;
          if (received[chain] <= PATTERN_BITS) begin
            if (seen[chain] !== PATTERN[received[chain] - 1]) wrong[chain]++;
          end else if (seen[chain] !== 1'b0) begin
            wrong[chain]++;
          end
        end
      end
    end

    // Results
    watching = 1'b0;
    enables.report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d expected %0d wrong bits %0d", chain, measured[chain], expected[chain], wrong[chain]);
      if (measured[chain] != expected[chain] || wrong[chain] != 0) failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL on %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
