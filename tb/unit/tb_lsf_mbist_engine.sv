// ----------------------------------------------------------------------------
// tb_lsf_mbist_engine.sv : unit bench of the March C- engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// ============================================================================
// One engine against behavioral memories
// ============================================================================

module tb_lsf_mbist_engine_run #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter int MEMORIES  = 3
) (
  output bit finished,
  output int errors
);

  localparam int          WORDS          = 1 << ADDR_BITS;
  localparam int          SLICES         = (DATA_BITS + 31) / 32;
  localparam logic [31:0] SIGNATURE_POLY = 32'h04C1_1DB7;

  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #3.90625 clk = ~clk;
  always @(posedge clk) cycle++;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                          scan_en;
  logic                          bist_mode;
  logic                          start;
  logic                          clear;
  logic [MEMORIES-1:0]           select;
  logic [MEMORIES-1:0]           mem_bist_en;
  logic                          mem_men;
  logic                          mem_wen;
  logic                          mem_ren;
  logic [ADDR_BITS-1:0]          mem_addr;
  logic [DATA_BITS-1:0]          mem_din;
  logic [MEMORIES*DATA_BITS-1:0] mem_dout;
  logic                          busy;
  logic                          done;
  logic [MEMORIES-1:0]           fail;
  logic [31:0]                   signature;

  lsf_mbist_engine #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS),
    .MEMORIES  (MEMORIES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .start       (start),
    .clear       (clear),
    .select      (select),
    .mem_bist_en (mem_bist_en),
    .mem_men     (mem_men),
    .mem_wen     (mem_wen),
    .mem_ren     (mem_ren),
    .mem_addr    (mem_addr),
    .mem_din     (mem_din),
    .mem_dout    (mem_dout),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .signature   (signature)
  );

  // ==========================================================================
  // Behavioral memories with an optional stuck bit
  // ==========================================================================

  logic [DATA_BITS-1:0] memory [MEMORIES][WORDS];
  logic [DATA_BITS-1:0] read_register [MEMORIES];
  int                   stuck_memory = -1;
  int                   stuck_address;
  int                   stuck_bit;
  logic                 stuck_value;
  int                   access_count [MEMORIES];

  function automatic logic [DATA_BITS-1:0] stored(int m, int address);
    logic [DATA_BITS-1:0] word = memory[m][address];
    if (m == stuck_memory && address == stuck_address) begin
      word[stuck_bit] = stuck_value;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (mem_bist_en[m] && mem_men) begin
        access_count[m]++;
        if (mem_wen) begin
          memory[m][mem_addr] <= mem_din;
        end else if (mem_ren) begin
          read_register[m] <= stored(m, int'(mem_addr));
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      mem_dout[m*DATA_BITS +: DATA_BITS] = read_register[m];
    end
  end

  // Datasheet rule: no access in the cycle before and after A_BIST_EN changes
  logic [MEMORIES-1:0] bist_en_before;
  logic                men_before;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (mem_bist_en[m] != bist_en_before[m] && (mem_men || men_before)) begin
          errors++;
          $error("memory %0d accessed next to an A_BIST_EN change", m);
        end
      end
    end
    bist_en_before <= mem_bist_en;
    men_before     <= mem_men;
  end

  always @(posedge clk) begin
    if (rst_n && bist_en_before != '0 && mem_bist_en != '0 && bist_en_before != mem_bist_en) begin
      errors++;
      $error("A_BIST_EN changed between memories during a run");
    end
  end

  // ==========================================================================
  // Reference sequence
  // ==========================================================================

  typedef struct {
    bit                   write;
    bit                   one;
    logic [ADDR_BITS-1:0] address;
  } access_t;

  access_t expected [$];
  int      first_access_cycle;
  int      last_access_cycle;
  int      bist_en_rise_cycle;
  int      bist_en_fall_cycle;

  task automatic build_march();
    // Elements: direction, then up to two operations as {write, one}
    bit      down    [6] = '{0, 0, 0, 1, 1, 1};
    int      ops     [6] = '{1, 2, 2, 2, 2, 1};
    bit      write0  [6] = '{1, 0, 0, 0, 0, 0};
    bit      one0    [6] = '{0, 0, 1, 0, 1, 0};
    bit      one1    [6] = '{0, 1, 0, 1, 0, 0};
    expected.delete();
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < WORDS; i++) begin
        access_t a;
        a.address = down[e] ? ADDR_BITS'(WORDS - 1 - i) : ADDR_BITS'(i);
        a.write   = write0[e];
        a.one     = one0[e];
        expected.push_back(a);
        if (ops[e] == 2) begin
          a.write = 1'b1;
          a.one   = one1[e];
          expected.push_back(a);
        end
      end
    end
  endtask

  // Every access must follow the reference sequence
  always @(posedge clk) begin
    if (rst_n && mem_men) begin
      if (expected.size() == 0) begin
        errors++;
        $error("access beyond the end of the march");
      end else begin
        automatic access_t a = expected.pop_front();
        if (mem_wen !== a.write || mem_ren !== !a.write || mem_addr !== a.address
            || (a.write && mem_din !== {DATA_BITS{a.one}})) begin
          errors++;
          $error("access %0s %0d data %h, expected %0s %0d of %0d",
                 mem_wen ? "write" : "read", mem_addr, mem_din,
                 a.write ? "write" : "read", a.address, a.one);
        end
      end
      if (first_access_cycle < 0) begin
        first_access_cycle = cycle;
      end
      last_access_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst_n && mem_bist_en != '0 && bist_en_before == '0) begin
      bist_en_rise_cycle = cycle;
    end
    if (rst_n && mem_bist_en == '0 && bist_en_before != '0) begin
      bist_en_fall_cycle = cycle;
    end
  end

  // Signature of a clean run, from the reference sequence
  function automatic logic [31:0] step(logic [31:0] value, logic [31:0] slice);
    return {value[30:0], 1'b0} ^ (value[31] ? SIGNATURE_POLY : 32'h0) ^ slice;
  endfunction

  function automatic logic [31:0] clean_signature(logic [31:0] seed, logic [MEMORIES-1:0] tested);
    bit      down    [6] = '{0, 0, 0, 1, 1, 1};
    int      reads   [6] = '{0, 1, 1, 1, 1, 1};
    bit      one     [6] = '{0, 0, 1, 0, 1, 0};
    logic [31:0] value = seed;
    for (int e = 0; e < 6; e++) begin
      for (int i = 0; i < WORDS * reads[e]; i++) begin
        for (int m = 0; m < MEMORIES; m++) begin
          for (int s = 0; s < SLICES; s++) begin
            logic [31:0] slice = '0;
            if (tested[m]) begin
              for (int b = 0; b < 32; b++) begin
                if (s * 32 + b < DATA_BITS) begin
                  slice[b] = one[e];
                end
              end
            end
            value = step(value, slice);
          end
        end
      end
    end
    return value;
  endfunction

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
  task automatic run(input logic [MEMORIES-1:0] memories, input bit with_clear);
    int start_cycle;
    int done_cycle;
    int timeout;
    build_march();
    first_access_cycle = -1;
    for (int m = 0; m < MEMORIES; m++) begin
      access_count[m] = 0;
    end
    @(negedge clk);
    bist_mode = 1'b1;
    @(negedge clk);
    start  = 1'b1;
    clear  = with_clear;
    select = memories;
    @(negedge clk);
    start_cycle = cycle;
    start  = 1'b0;
    clear  = 1'b0;
    select = '0;
    check(busy && !done, "busy not raised or done not cleared by start");
    timeout = 0;
    while (!done && timeout < 12 * WORDS + 100) begin
      @(negedge clk);
      check(busy || done, "busy dropped before done");
      timeout++;
    end
    check(done && !busy, "run did not finish");
    done_cycle = cycle;
    @(negedge clk);
    bist_mode = 1'b0;
    check(expected.size() == 0, $sformatf("%0d accesses missing", expected.size()));
    check(first_access_cycle - bist_en_rise_cycle == 2,
          $sformatf("first access %0d cycles after A_BIST_EN rose, expected 2",
                    first_access_cycle - bist_en_rise_cycle));
    check(bist_en_fall_cycle - last_access_cycle == 3,
          $sformatf("A_BIST_EN fell %0d cycles after the last access, expected 3",
                    bist_en_fall_cycle - last_access_cycle));
    check(done_cycle - start_cycle == 10 * WORDS + 4,
          $sformatf("run took %0d cycles, expected %0d", done_cycle - start_cycle, 10 * WORDS + 4));
    for (int m = 0; m < MEMORIES; m++) begin
      check(access_count[m] == (memories[m] ? 10 * WORDS : 0),
            $sformatf("memory %0d took %0d accesses", m, access_count[m]));
    end
  endtask

  task automatic hold_results(input int cycles);
    logic [MEMORIES-1:0] fail_held = fail;
    logic [31:0]         signature_held = signature;
    repeat (cycles) begin
      @(negedge clk);
      check(done && fail === fail_held && signature === signature_held,
            "results changed while done");
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [MEMORIES-1:0] all_memories;
  logic [31:0]         expected_signature;
  logic [31:0]         clean_all;

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    bist_mode = 1'b0;
    start     = 1'b0;
    clear     = 1'b0;
    select    = '0;
    all_memories = '1;
    for (int m = 0; m < MEMORIES; m++) begin
      read_register[m] = '0;
      for (int i = 0; i < WORDS; i++) begin
        memory[m][i] = {DATA_BITS{1'b1}} ^ DATA_BITS'(i * 7 + m);
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !done && fail == '0 && signature == 32'hFFFF_FFFF, "reset values");
    check(mem_bist_en == '0 && !mem_men, "memories enabled after reset");

    // Clean run on every memory
    run(all_memories, 1'b1);
    clean_all = clean_signature(32'hFFFF_FFFF, all_memories);
    check(fail == '0, $sformatf("clean run failed %b", fail));
    check(signature == clean_all,
          $sformatf("signature %h, expected %h", signature, clean_all));
    $display("%m: clean signature, all memories in parallel: %h", signature);
    hold_results(20);

    // One memory at a time, accumulating as a partition does
    expected_signature = 32'hFFFF_FFFF;
    for (int m = 0; m < MEMORIES; m++) begin
      automatic logic [MEMORIES-1:0] one_memory = '0;
      one_memory[m] = 1'b1;
      run(one_memory, m == 0);
      expected_signature = clean_signature(expected_signature, one_memory);
      check(fail == '0, $sformatf("clean run of memory %0d failed %b", m, fail));
      check(signature == expected_signature,
            $sformatf("signature %h after memory %0d, expected %h", signature, m,
                      expected_signature));
    end
    $display("%m: clean signature, one memory at a time: %h", signature);

    // Stuck-at-1 in the last memory, stuck-at-0 in the first
    stuck_memory  = MEMORIES - 1;
    stuck_address = WORDS / 3;
    stuck_bit     = DATA_BITS - 5;
    stuck_value   = 1'b1;
    run(all_memories, 1'b1);
    check(fail == (1 << (MEMORIES - 1)),
          $sformatf("stuck-at-1 in memory %0d gave fail %b", MEMORIES - 1, fail));
    check(signature != clean_all, "stuck-at-1 left the signature clean");
    hold_results(5);

    stuck_memory  = 0;
    stuck_address = WORDS - 1;
    stuck_bit     = 0;
    stuck_value   = 1'b0;
    run(all_memories, 1'b1);
    check(fail == 1, $sformatf("stuck-at-0 in memory 0 gave fail %b", fail));

    // A fault outside the selected memories is not seen
    if (MEMORIES > 1) begin
      run({{(MEMORIES - 1){1'b0}}, 1'b0} | 2, 1'b1);
      check(fail == '0, $sformatf("unselected faulty memory gave fail %b", fail));
    end

    // Fail is sticky across runs without clear, and clear alone resets it
    run(all_memories, 1'b0);
    check(fail == 1, "second faulty run lost the fail flag");
    stuck_memory = -1;
    run(all_memories, 1'b0);
    check(fail == 1, "fail flag not sticky across runs");
    @(negedge clk);
    bist_mode = 1'b1;
    clear     = 1'b1;
    @(negedge clk);
    bist_mode = 1'b0;
    clear     = 1'b0;
    check(fail == '0 && signature == 32'hFFFF_FFFF && done, "clear did not reset the results");

    // Outside BIST mode the results ignore a clear, and the read data is held
    // unless the scan enable opens the gate.
    run(all_memories, 1'b1);
    clean_all = signature;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    check(fail == '0 && signature == clean_all, "clear acted with the gate closed");
    for (int m = 0; m < MEMORIES; m++) begin
      read_register[m] = DATA_BITS'(m + 5);
    end
    @(negedge clk);
    check(dut.read_data != mem_dout, "read data loaded with the gate closed");
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    check(dut.read_data == mem_dout, "scan enable did not open the gate");

    // Reset during a run stops it and drops A_BIST_EN at once
    build_march();
    @(negedge clk);
    bist_mode = 1'b1;
    @(negedge clk);
    start  = 1'b1;
    select = all_memories;
    @(negedge clk);
    start  = 1'b0;
    repeat (WORDS) @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(mem_bist_en == '0 && !mem_men && !busy && !done, "reset did not stop the run");
    check(fail == '0 && signature == 32'hFFFF_FFFF, "reset did not clear the gated results");
    @(negedge clk);
    rst_n     = 1'b1;
    bist_mode = 1'b0;
    expected.delete();
    repeat (4) @(negedge clk);

    // A clean run straight after the reset, so that no read flag is left over
    run(all_memories, 1'b1);
    check(fail == '0 && signature == clean_signature(32'hFFFF_FFFF, all_memories),
          $sformatf("run after a reset in mid-run gave fail %b signature %h", fail, signature));
    finished = 1'b1;
  end

endmodule

// ============================================================================
// Partition and table configurations
// ============================================================================

module tb_lsf_mbist_engine;

  bit bank_finished;
  bit table_finished;
  int bank_errors;
  int table_errors;

  tb_lsf_mbist_engine_run #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .MEMORIES  (3)
  ) u_banks (
    .finished (bank_finished),
    .errors   (bank_errors)
  );

  tb_lsf_mbist_engine_run #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .MEMORIES  (4)
  ) u_tables (
    .finished (table_finished),
    .errors   (table_errors)
  );

  initial begin
    wait (bank_finished && table_finished);
    if (bank_errors + table_errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", bank_errors + table_errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
