// ----------------------------------------------------------------------------
// tb_lsf_wrappers.sv : unit bench of SRAM, gate and synchronizer wrappers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lsf_wrappers;

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  int   errors = 0;

  always #3.90625 clk = ~clk;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] dout_wide;
  logic [31:0] dout_narrow;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;

  lsf_sram_512x64 u_wide (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout_wide),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  lsf_sram_256x32 u_narrow (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr[7:0]),
    .din       (din[31:0]),
    .dout      (dout_narrow),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  logic       gate_enable;
  logic       scan_en;
  logic       gated_clk;
  int         gated_edges = 0;

  lsf_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) gated_edges++;

  logic [2:0] sync_d;
  logic [2:0] sync_q;
  logic       rst_n_out;

  lsf_sync #(.WIDTH(3)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  lsf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // Stimulus changes on the falling edge, away from the sampling edge
  task automatic idle_ports();
    men      = 1'b0;
    wen      = 1'b0;
    ren      = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  task automatic access(input bit bist, input bit write, input logic [8:0] address,
                        input logic [63:0] data);
    if (bist) begin
      bist_men  = 1'b1;
      bist_wen  = write;
      bist_ren  = !write;
      bist_addr = address;
      bist_din  = data;
    end else begin
      men  = 1'b1;
      wen  = write;
      ren  = !write;
      addr = address;
      din  = data;
    end
    @(negedge clk);
    idle_ports();
  endtask

  // Read data must appear in the cycle after the read
  task automatic read_check(input bit bist, input logic [8:0] address,
                            input logic [63:0] expected);
    access(bist, 1'b0, address, '0);
    check(dout_wide === expected, $sformatf("512x64 read %0d gave %h, expected %h",
                                            address, dout_wide, expected));
    check(dout_narrow === expected[31:0], $sformatf("256x32 read %0d gave %h, expected %h",
                                                    address, dout_narrow, expected[31:0]));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n       = 1'b0;
    test_mode   = 1'b0;
    gate_enable = 1'b0;
    scan_en     = 1'b0;
    sync_d      = 3'b000;
    bist_en     = 1'b0;
    addr        = '0;
    din         = '0;
    bist_addr   = '0;
    bist_din    = '0;
    idle_ports();

    // Reset synchronizer and synchronizer
    repeat (3) @(posedge clk);
    #1;
    check(rst_n_out === 1'b0 && sync_q === 3'b000, "outputs not held in reset");
    rst_n = 1'b1;
    sync_d = 3'b101;
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b0 && sync_q === 3'b000, "released after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out === 1'b1 && sync_q === 3'b101, "not released after two edges");
    #1 rst_n = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0 && sync_q === 3'b000, "reset not asserted asynchronously");
    test_mode = 1'b1;
    #0.1;
    check(rst_n_out === 1'b0, "test mode bypass does not follow a low reset");
    rst_n = 1'b1;
    #0.1;
    check(rst_n_out === 1'b1, "test mode bypass does not follow a high reset");
    test_mode = 1'b0;
    #0.1;
    check(rst_n_out === 1'b0, "synchronizer not cleared by the reset in test mode");
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_out === 1'b1, "no release after test mode");

    // Clock gate
    @(negedge clk);
    gated_edges = 0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (4) @(negedge clk);
    check(gated_edges == 4, $sformatf("gated clock gave %0d edges, expected 4", gated_edges));
    gate_enable = 1'b0;
    scan_en = 1'b1;
    gated_edges = 0;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "scan enable does not open the gate");
    scan_en = 1'b0;

    // Functional port
    @(negedge clk);
    access(1'b0, 1'b1, 9'd5, 64'hDEAD_BEEF_0123_4567);
    access(1'b0, 1'b1, 9'd200, 64'h0F0F_F0F0_5A5A_A5A5);
    read_check(1'b0, 9'd5, 64'hDEAD_BEEF_0123_4567);
    read_check(1'b0, 9'd200, 64'h0F0F_F0F0_5A5A_A5A5);

    // Switch to the BIST port with idle cycles around the change
    @(negedge clk);
    bist_en = 1'b1;
    repeat (2) @(negedge clk);
    read_check(1'b1, 9'd5, 64'hDEAD_BEEF_0123_4567);
    access(1'b1, 1'b1, 9'd5, 64'h1111_2222_3333_4444);
    access(1'b0, 1'b1, 9'd5, 64'hFFFF_FFFF_FFFF_FFFF);
    read_check(1'b1, 9'd5, 64'h1111_2222_3333_4444);
    repeat (2) @(negedge clk);
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    read_check(1'b0, 9'd5, 64'h1111_2222_3333_4444);
    read_check(1'b0, 9'd200, 64'h0F0F_F0F0_5A5A_A5A5);

    repeat (4) @(posedge clk);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
