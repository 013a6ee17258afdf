// ----------------------------------------------------------------------------
// tb_lsf_part.sv : partition testbench against a reference model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_lsf_part;
  import lsf_pkg::*;

  localparam int     COUNT         = WIDE_SAMPLES;
  localparam int     LATENCY_LIMIT = 17;
  localparam longint WATCHDOG      = 200000;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real period_ns = 6.944;

  logic   clk   = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        smp_valid;
  logic [11:0] smp_beat;
  logic [19:0] smp_data;
  logic [19:0] smp_border;
  logic        smp_view_start;
  logic        smp_use_prev;
  logic [1:0]  cfg_part_id;
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic        flt_valid;
  logic [19:0] flt_data;
  logic        flt_idle;
  logic        bist_mode;
  logic        bist_start;
  logic [1:0]  bist_bank;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic [31:0] bist_signature;
  logic [2:0]  scan_out;
  logic        scan_en;
  logic        test_mode;

  lsf_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (3'd0),
    .scan_out       (scan_out),
    .smp_valid      (smp_valid),
    .smp_beat       (smp_beat),
    .smp_data       (smp_data),
    .smp_border     (smp_border),
    .smp_view_start (smp_view_start),
    .smp_use_prev   (smp_use_prev),
    .cfg_part_id    (cfg_part_id),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .flt_valid      (flt_valid),
    .flt_data       (flt_data),
    .flt_idle       (flt_idle),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_bank      (bist_bank),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_signature (bist_signature)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int part;
  int broken;
  int errors;
  int checked;
  int worst_latency;
  int class_seen [3];
  int pushed;
  int discarded;

  string verdict = "UNIT";

  logic [31:0] first_signature;
  bit          signature_known;

  int current_view  [256][64];
  int previous_view [256][64];
  int sample_class  [256][16];
  int sample_weight [256][16];
  bit use_previous;

  int force_code;
  int t_wide;
  int t_mid;
  int w_wide;
  int w_mid;
  int gain  [64];
  int noise [64];

  typedef struct {
    int     value;
    longint closed;
    int     channel;
    int     row;
  } expect_t;

  expect_t expected [$];

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic int clamp_row(int row);
    if (row < 0) begin
      return 0;
    end
    if (row > 63) begin
      return 63;
    end
    return row;
  endfunction

  // Class codes: 0 single, 1 3x3, 2 wide.
  function automatic void classify(int channel, int local_row);
    longint count;
    longint variance;
    longint square;
    int     row;
    int     code;

    row      = 16 * part + local_row;
    count    = current_view[channel][row];
    variance = ((longint'(gain[row]) * count) >> 8) + noise[row];
    square   = count * count;
    if (force_code != 0) begin
      code = force_code - 1;
    end else if (count >= 4096) begin
      code = 0;
    end else if ((variance << 12) >= longint'(t_wide) * square) begin
      code = 2;
    end else if ((variance << 12) >= longint'(t_mid) * square) begin
      code = 1;
    end else begin
      code = 0;
    end
    sample_class[channel][local_row]  = code;
    sample_weight[channel][local_row] = (code == 2) ? w_wide : (code == 1) ? w_mid : 0;
  endfunction

  function automatic int filtered(int channel, int local_row);
    int     row;
    int     code;
    int     samples;
    int     values [18];
    int     trim;
    int     keep;
    longint sum;
    longint recip;
    longint mean;
    longint orig;
    longint blended;
    int     order_row [9];
    int     order_channel [9];
    int     swap;

    order_row     = '{0, -1, 1, 0, 0, -1, -1, 1, 1};
    order_channel = '{0, 0, 0, -1, 1, -1, 1, -1, 1};
    row  = 16 * part + local_row;
    code = sample_class[channel][local_row];
    orig = current_view[channel][row];

    // Neighborhood
    if (code == 0) begin
      samples   = 1;
      values[0] = current_view[channel][row];
    end else begin
      samples = 0;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          values[samples] = current_view[channel + dc][clamp_row(row + dr)];
          samples++;
        end
      end
      if (code == 2) begin
        for (int extra = 0; extra < COUNT - 9; extra++) begin
          if (use_previous) begin
            values[samples] = previous_view[channel + order_channel[extra]][clamp_row(row + order_row[extra])];
          end else begin
            values[samples] = current_view[channel + order_channel[extra]][clamp_row(row + order_row[extra])];
          end
          samples++;
        end
      end
    end

    // Sort
    for (int outer = 0; outer < samples; outer++) begin
      for (int inner = 0; inner + 1 < samples - outer; inner++) begin
        if (values[inner] > values[inner + 1]) begin
          swap              = values[inner];
          values[inner]     = values[inner + 1];
          values[inner + 1] = swap;
        end
      end
    end

    // Trimmed mean and blend
    trim = samples >> 2;
    keep = samples - 2 * trim;
    sum  = 0;
    for (int rank = trim; rank < samples - trim; rank++) begin
      sum += values[rank];
    end
    recip = (65536 + keep / 2) / keep;
    mean  = (sum * recip + 32768) >> 16;
    if (mean > 20'hFFFFF) begin
      mean = 20'hFFFFF;
    end
    blended = orig + ((longint'(sample_weight[channel][local_row]) * (mean - orig) + 128) >>> 8);
    return int'(blended);
  endfunction

  function automatic void expect_window(int channel, int local_row);
    expect_t entry;

    class_seen[sample_class[channel][local_row]]++;
    entry.value   = filtered(channel, local_row);
    entry.closed  = cycle;
    entry.channel = channel;
    entry.row     = local_row;
    if ((broken != 0) && (channel == 100) && (local_row == 5)) begin
      entry.value = entry.value ^ 1;
    end
    expected.push_back(entry);
    pushed++;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  always @(negedge clk) begin
    if (rst_n && flt_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: unexpected value %0d", cycle, flt_data);
      end else begin
        if ((flt_data !== 20'(expected[0].value)) || ((cycle - expected[0].closed) > LATENCY_LIMIT)) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR cycle %0d: channel %0d row %0d gave %0d, expected %0d, latency %0d",
                     cycle, expected[0].channel, expected[0].row, flt_data, expected[0].value,
                     cycle - expected[0].closed);
          end
        end
        if (int'(cycle - expected[0].closed) > worst_latency) begin
          worst_latency = int'(cycle - expected[0].closed);
        end
        checked++;
        void'(expected.pop_front());
      end
    end
  end

  // Idle may lag a beat at the ports by one cycle, never more.
  always @(negedge clk) begin
    if (rst_n && flt_idle && (expected.size() != 0) && (expected[0].closed < cycle - 1)) begin
      errors++;
      $display("ERROR cycle %0d: idle with channel %0d row %0d outstanding", cycle,
               expected[0].channel, expected[0].row);
    end
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("ERROR watchdog at cycle %0d, %0d values outstanding", cycle, expected.size());
    $display("%s FAIL", verdict);
    $finish;
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  function automatic logic [19:0] noise_word();
    return 20'($urandom);
  endfunction

  task automatic idle_cycle();
    @(negedge clk);
    smp_valid      <= 1'b0;
    smp_beat       <= 12'($urandom);
    smp_data       <= noise_word();
    smp_border     <= noise_word();
    smp_view_start <= 1'b0;
    cfg_valid      <= 1'b0;
    bist_start     <= 1'b0;
  endtask

  // Register model, written in the order in which the bus presents accesses.
  // Weights take bits [8:0] and store a value above 256 as 256.
  function automatic void model_write(int addr, int data);
    if (addr == ADDR_FORCE) begin
      force_code = data & 3;
    end
    if (addr == ADDR_T_WIDE) begin
      t_wide = data & 16'hFFFF;
    end
    if (addr == ADDR_T_MID) begin
      t_mid = data & 16'hFFFF;
    end
    if (addr == ADDR_W_WIDE) begin
      w_wide = ((data & 9'h1FF) > 256) ? 256 : (data & 9'h1FF);
    end
    if (addr == ADDR_W_MID) begin
      w_mid = ((data & 9'h1FF) > 256) ? 256 : (data & 9'h1FF);
    end
    if ((addr >= ADDR_GAIN_BASE) && (addr < ADDR_GAIN_BASE + 64)) begin
      gain[addr - ADDR_GAIN_BASE] = data & 12'hFFF;
    end
    if ((addr >= ADDR_NOISE_BASE) && (addr < ADDR_NOISE_BASE + 64)) begin
      noise[addr - ADDR_NOISE_BASE] = data & 20'hFFFFF;
    end
  endfunction

  // Rows answer in their own partition, and the common registers in
  // partition 0 alone.
  function automatic bit model_read(int addr, output int data);
    data = 0;
    if ((addr >= ADDR_GAIN_BASE) && (addr < ADDR_GAIN_BASE + 64)) begin
      data = gain[addr - ADDR_GAIN_BASE];
      return (addr - ADDR_GAIN_BASE) / 16 == part;
    end
    if ((addr >= ADDR_NOISE_BASE) && (addr < ADDR_NOISE_BASE + 64)) begin
      data = noise[addr - ADDR_NOISE_BASE];
      return (addr - ADDR_NOISE_BASE) / 16 == part;
    end
    case (addr)
      ADDR_FORCE:  data = force_code;
      ADDR_T_WIDE: data = t_wide;
      ADDR_T_MID:  data = t_mid;
      ADDR_W_WIDE: data = w_wide;
      ADDR_W_MID:  data = w_mid;
      default:     return 1'b0;
    endcase
    return part == 0;
  endfunction

  task automatic config_write(int addr, int data);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr  <= 16'(addr);
    cfg_wdata <= 32'(data);
    model_write(addr, data);
    idle_cycle();
  endtask

  // A read answers exactly three cycles after it is presented.
  task automatic config_read(int addr, int data);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr  <= 16'(addr);
    cfg_wdata <= 32'($urandom);
    for (int wait_cycle = 1; wait_cycle <= 3; wait_cycle++) begin
      idle_cycle();
      if (cfg_rvalid !== (wait_cycle == 3)) begin
        errors++;
        $display("ERROR read of 0x%04x: cfg_rvalid %b %0d cycles after", addr, cfg_rvalid, wait_cycle);
      end
    end
    if (cfg_rdata !== 32'(data)) begin
      errors++;
      $display("ERROR read of 0x%04x gave 0x%08x, expected 0x%08x", addr, cfg_rdata, data);
    end
    idle_cycle();
    if (cfg_rdata !== 32'd0) begin
      errors++;
      $display("ERROR cfg_rdata 0x%08x while cfg_rvalid is low", cfg_rdata);
    end
  endtask

  task automatic drain();
    repeat (4) begin
      idle_cycle();
    end
    while ((expected.size() != 0) || !flt_idle) begin
      idle_cycle();
    end
  endtask

  task automatic start_view(bit use_prev);
    idle_cycle();
    smp_view_start <= 1'b1;
    smp_use_prev   <= use_prev;
    use_previous    = use_prev;
    repeat (3) begin
      idle_cycle();
    end
  endtask

  task automatic send_beat(int beat);
    int channel;
    int lane_row;
    int row;

    channel  = beat / 16;
    lane_row = beat % 16;
    row      = 16 * part + lane_row;

    @(negedge clk);
    smp_valid      <= 1'b1;
    smp_beat       <= 12'(beat);
    smp_data       <= 20'(current_view[channel][row]);
    smp_border     <= noise_word();
    smp_view_start <= 1'b0;
    cfg_valid      <= 1'b0;
    if ((lane_row == 0) && (part != 3)) begin
      smp_border <= 20'(current_view[channel][row + 16]);
    end
    if ((lane_row == 15) && (part != 0)) begin
      smp_border <= 20'(current_view[channel][row - 16]);
    end

    classify(channel, lane_row);

    // Windows of the channel before close in this beat
    if (channel >= 2) begin
      if ((lane_row >= 2) && (lane_row <= 14)) begin
        expect_window(channel - 1, lane_row - 1);
      end
      if (lane_row == 15) begin
        expect_window(channel - 1, 14);
        expect_window(channel - 1, 15);
        if (part != 0) begin
          expect_window(channel - 1, 0);
        end
      end
      if ((lane_row == 1) && (part == 0)) begin
        expect_window(channel - 1, 0);
      end
    end
  endtask

  function automatic void register_defaults();
    force_code = 0;
    t_wide     = T_WIDE_RESET;
    t_mid      = T_MID_RESET;
    w_wide     = W_WIDE_RESET;
    w_mid      = W_MID_RESET;
    for (int row = 0; row < 64; row++) begin
      gain[row]  = GAIN_RESET;
      noise[row] = 0;
    end
  endfunction

  // A reset of the specification's minimum length in mid-traffic loses every
  // value in flight and returns the registers to their reset values.
  task automatic reset_pulse();
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (4) begin
      idle_cycle();
    end
    discarded += expected.size();
    expected.delete();
    register_defaults();
    rst_n <= 1'b1;
    repeat (8) begin
      idle_cycle();
    end
  endtask

  task automatic next_view();
    previous_view = current_view;
  endtask

  function automatic void fill_ramp(int base);
    for (int channel = 0; channel < 256; channel++) begin
      for (int row = 0; row < 64; row++) begin
        current_view[channel][row] = base + 64 * channel + row;
      end
    end
  endfunction

  // A mix of counts that reaches every class under the row constants used.
  function automatic void fill_random();
    int pick;

    for (int channel = 0; channel < 256; channel++) begin
      for (int row = 0; row < 64; row++) begin
        pick = $urandom_range(0, 9);
        if (pick < 4) begin
          current_view[channel][row] = $urandom_range(0, 300);
        end else if (pick < 7) begin
          current_view[channel][row] = $urandom_range(301, 4095);
        end else begin
          current_view[channel][row] = $urandom_range(4096, 20'hFFFFF);
        end
      end
    end
  endfunction

  task automatic send_view(int first, int last, int gap_percent);
    for (int beat = first; beat <= last; beat++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        idle_cycle();
      end
      send_beat(beat);
    end
    idle_cycle();
  endtask

  // As at a BIST start: drain, raise bist_mode, drop smp_use_prev and test
  // the three banks in turn.
  task automatic test_pause();
    drain();
    @(negedge clk);
    bist_mode    <= 1'b1;
    smp_use_prev <= 1'b0;
    use_previous  = 1'b0;
    repeat (4) begin
      idle_cycle();
    end
    for (int bank = 0; bank < 3; bank++) begin
      @(negedge clk);
      bist_start <= 1'b1;
      bist_bank  <= 2'(bank);
      idle_cycle();
      repeat (4) begin
        idle_cycle();
      end
      if (bist_done !== 1'b0) begin
        errors++;
        $display("ERROR bist_done not cleared by the start of bank %0d", bank);
      end
      while (bist_done !== 1'b1) begin
        idle_cycle();
      end
    end
    if ((bist_fail !== 3'd0) || ($countones(bist_signature) == 0) || $isunknown(bist_signature)) begin
      errors++;
      $display("ERROR BIST result fail %b signature %08x", bist_fail, bist_signature);
    end
    $display("BIST done at cycle %0d, signature %08x", cycle, bist_signature);
    if (signature_known && (bist_signature !== first_signature)) begin
      errors++;
      $display("ERROR BIST signature %08x differs from the first run's %08x", bist_signature, first_signature);
    end
    first_signature = bist_signature;
    signature_known = 1'b1;
    repeat (4) begin
      idle_cycle();
    end
    @(negedge clk);
    bist_mode <= 1'b0;
    repeat (4) begin
      idle_cycle();
    end
  endtask

  // A WRITE and a READ of one address in consecutive cycles. The READ is
  // answered three cycles after it is presented, with the value after the
  // WRITE when the WRITE comes first and the value before it otherwise.
  task automatic write_meets_read(int addr, int old_data, int new_data, bit write_first);
    int answer_cycle;
    for (int slot = 0; slot < 2; slot++) begin
      @(negedge clk);
      cfg_valid <= 1'b1;
      cfg_write <= (slot == 0) == write_first;
      cfg_addr  <= 16'(addr);
      cfg_wdata <= ((slot == 0) == write_first) ? 32'(new_data) : 32'($urandom);
    end
    answer_cycle = write_first ? 4 : 3;
    for (int wait_cycle = 2; wait_cycle <= 5; wait_cycle++) begin
      idle_cycle();
      if (cfg_rvalid !== (wait_cycle == answer_cycle)) begin
        errors++;
        $display("ERROR read of 0x%04x next to a write: cfg_rvalid %b %0d cycles after", addr, cfg_rvalid, wait_cycle);
      end
      if (cfg_rdata !== ((wait_cycle == answer_cycle) ? 32'(write_first ? new_data : old_data) : 32'd0)) begin
        errors++;
        $display("ERROR read of 0x%04x next to a write: cfg_rdata 0x%08x %0d cycles after", addr, cfg_rdata, wait_cycle);
      end
    end
  endtask

  // ==========================================================================
  // Access order on the configuration bus
  // ==========================================================================

  // One WRITE and one READ of addr in the given cycles of the case, and a
  // READ in cycle 5 that must see the WRITE. The ports are sampled at each
  // rising edge, so that a path from an input to cfg_rdata is also seen.
  task automatic order_case(string name, int addr, int write_cycle, int read_cycle);
    localparam int SETTLED_READ = 5;

    int old_value;
    int new_value;
    int data;
    int read_answer;
    bit answered;
    bit failed;
    bit want_valid;
    int want_data;

    answered = model_read(addr, old_value);
    new_value = old_value;
    while (new_value == old_value) begin
      data = $urandom();
      model_write(addr, data);
      void'(model_read(addr, new_value));
    end
    read_answer = (write_cycle < read_cycle) ? new_value : old_value;
    failed      = 1'b0;

    for (int slot = 0; slot < SETTLED_READ + 5; slot++) begin
      idle_cycle();
      if ((slot == write_cycle) || (slot == read_cycle) || (slot == SETTLED_READ)) begin
        cfg_valid <= 1'b1;
        cfg_write <= (slot == write_cycle);
        cfg_addr  <= 16'(addr);
        cfg_wdata <= (slot == write_cycle) ? 32'(data) : 32'($urandom);
      end

      @(posedge clk);
      want_valid = answered && ((slot == read_cycle + 3) || (slot == SETTLED_READ + 3));
      want_data  = 0;
      if (want_valid) begin
        want_data = (slot == read_cycle + 3) ? read_answer : new_value;
      end
      if ((cfg_rvalid !== want_valid) || (cfg_rdata !== 32'(want_data))) begin
        failed = 1'b1;
        errors++;
        $display("ERROR order %s of 0x%04x, cycle %0d: cfg_rvalid %b cfg_rdata 0x%08x, expected %b 0x%08x",
                 name, addr, slot, cfg_rvalid, cfg_rdata, want_valid, want_data);
      end
    end

    $display("order %s of 0x%04x: %s", name, addr, failed ? "FAIL" : "PASS");
  endtask

  // Every order for a row constant and a register answered in partition 0 alone
  task automatic order_cases();
    int addresses [4];

    addresses = '{ADDR_GAIN_BASE + 16 * part + 6, ADDR_NOISE_BASE + 16 * part + 13, ADDR_T_MID, ADDR_W_WIDE};
    foreach (addresses[index]) begin
      order_case("WRITE then READ 1 cycle later", addresses[index], 0, 1);
      order_case("WRITE then READ 2 cycles later", addresses[index], 0, 2);
      order_case("READ then WRITE 1 cycle later", addresses[index], 1, 0);
      order_case("READ then WRITE 2 cycles later", addresses[index], 2, 0);
      order_case("READ then WRITE in its answer cycle", addresses[index], 3, 0);
    end
  endtask

  // A reset in the cycle after a READ is presented, so no answer may appear
  task automatic reset_in_read(int addr);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr  <= 16'(addr);
    idle_cycle();
    rst_n <= 1'b0;
    repeat (4) begin
      idle_cycle();
      if (cfg_rvalid !== 1'b0) begin
        errors++;
        $display("ERROR read of 0x%04x answered through a reset", addr);
      end
    end
    register_defaults();
    rst_n <= 1'b1;
    repeat (8) begin
      idle_cycle();
      if (cfg_rvalid !== 1'b0) begin
        errors++;
        $display("ERROR read of 0x%04x answered after a reset", addr);
      end
    end
  endtask

  // A BIST run cut by a reset in bank 1
  task automatic reset_in_bist();
    drain();
    @(negedge clk);
    bist_mode    <= 1'b1;
    smp_use_prev <= 1'b0;
    use_previous  = 1'b0;
    repeat (4) begin
      idle_cycle();
    end
    @(negedge clk);
    bist_start <= 1'b1;
    bist_bank  <= 2'd1;
    idle_cycle();
    repeat (300 + $urandom_range(0, 300)) begin
      idle_cycle();
    end
    rst_n     <= 1'b0;
    bist_mode <= 1'b0;
    bist_bank <= 2'd0;
    repeat (4) begin
      idle_cycle();
    end
    if ((bist_done !== 1'b0) || (bist_fail !== 3'd0) || (bist_signature !== 32'd0)) begin
      errors++;
      $display("ERROR BIST results not cleared by a reset in mid-run");
    end
    register_defaults();
    rst_n <= 1'b1;
    repeat (8) begin
      idle_cycle();
    end
  endtask

  // Scan shift with test_mode: every gate passes the clock while scan_en is
  // high, the chains are left with whatever they shifted, and a reset through
  // the bypass and a functional reset restore the registers.
  task automatic scan_phase();
    int scan_row;

    drain();
    @(negedge clk);
    test_mode <= 1'b1;
    idle_cycle();
    scan_en <= 1'b1;
    repeat (64) begin
      idle_cycle();
      cfg_wdata <= 32'($urandom);
    end
    scan_en <= 1'b0;
    idle_cycle();
    rst_n <= 1'b0;
    repeat (2) begin
      idle_cycle();
    end

    // With the synchronizer bypassed the partition leaves reset with rst_n,
    // so a WRITE in the first cycle after the release is taken.
    scan_row = ADDR_GAIN_BASE + 16 * part + 5;
    rst_n     <= 1'b1;
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr  <= 16'(scan_row);
    cfg_wdata <= 32'h0000_0C35;
    model_write(scan_row, 32'h0000_0C35);
    idle_cycle();
    config_read(scan_row, 32'h0000_0C35);
    test_mode <= 1'b0;
    idle_cycle();
    reset_pulse();
  endtask

  // ==========================================================================
  // Read-back on the configuration bus
  // ==========================================================================

  // With bus_checking set, every cycle is checked: an answered read shows
  // cfg_rvalid and its data exactly three cycles after it was presented,
  // and every other cycle shows cfg_rvalid low and cfg_rdata zero.
  typedef struct {
    longint due;
    int     data;
    int     addr;
  } answer_t;

  answer_t answers [$];
  bit      bus_checking = 1'b0;
  int      bus_reads;
  int      bus_answers;
  int      bus_writes;

  always @(negedge clk) begin
    if (bus_checking && rst_n) begin
      if ((answers.size() != 0) && (answers[0].due == cycle)) begin
        if ((cfg_rvalid !== 1'b1) || (cfg_rdata !== 32'(answers[0].data))) begin
          errors++;
          $display("ERROR cycle %0d: read of 0x%04x answered %b 0x%08x, expected 0x%08x", cycle,
                   answers[0].addr, cfg_rvalid, cfg_rdata, answers[0].data);
        end
        void'(answers.pop_front());
      end else if ((cfg_rvalid !== 1'b0) || (cfg_rdata !== 32'd0)) begin
        errors++;
        $display("ERROR cycle %0d: cfg_rvalid %b cfg_rdata 0x%08x with no read due", cycle, cfg_rvalid, cfg_rdata);
      end
    end
  end

  // One access in the next cycle, leaving the bus driven
  task automatic bus_access(bit write, int addr, int data);
    int expected_data;

    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= 16'(addr);
    cfg_wdata <= 32'(data);
    if (write) begin
      model_write(addr, data);
      bus_writes++;
    end else begin
      bus_reads++;
      if (model_read(addr, expected_data)) begin
        answers.push_back('{cycle + 3, expected_data, addr});
        bus_answers++;
      end
    end
  endtask

  task automatic bus_quiet();
    idle_cycle();
    while (answers.size() != 0) begin
      idle_cycle();
    end
    idle_cycle();
  endtask

  function automatic int draw_bus_address();
    case ($urandom_range(0, 9))
      0, 1, 2: return ADDR_GAIN_BASE + 16 * part + $urandom_range(0, 15);
      3, 4, 5: return ADDR_NOISE_BASE + 16 * part + $urandom_range(0, 15);
      6, 7:    return ADDR_FORCE + $urandom_range(0, 4);
      8:       return (($urandom_range(0, 1) != 0) ? ADDR_GAIN_BASE : ADDR_NOISE_BASE) + $urandom_range(0, 63);
      default: return $urandom_range(0, 16'hFFFF);
    endcase
  endfunction

  task automatic read_back_cases(string where);
    int own_gain;
    int own_noise;

    own_gain  = ADDR_GAIN_BASE + 16 * part + 7;
    own_noise = ADDR_NOISE_BASE + 16 * part + 11;
    bus_checking = 1'b1;

    // Reset values, back to back, with reads of other partitions' rows
    // between
    for (int row = 0; row < 16; row++) begin
      bus_access(1'b0, ADDR_GAIN_BASE + 16 * part + row, 0);
      bus_access(1'b0, ADDR_NOISE_BASE + 16 * part + row, 0);
      bus_access(1'b0, ADDR_GAIN_BASE + 16 * ((part + 1) % 4) + row, 0);
    end
    for (int addr = ADDR_FORCE; addr <= ADDR_W_MID; addr++) begin
      bus_access(1'b0, addr, 0);
    end
    bus_quiet();

    // READ after WRITE
    bus_access(1'b1, ADDR_T_WIDE, 16'h0200);
    bus_access(1'b1, own_gain, 12'h0ABC);
    bus_quiet();
    bus_access(1'b0, ADDR_T_WIDE, 0);
    bus_access(1'b0, own_gain, 0);
    bus_quiet();

    // WRITE in the cycle before and in the cycle after a READ of one address
    bus_access(1'b1, own_gain, 12'h0234);
    bus_access(1'b0, own_gain, 0);
    bus_access(1'b1, own_gain, 12'h0345);
    bus_access(1'b0, own_gain, 0);
    bus_access(1'b0, own_noise, 0);
    bus_access(1'b1, own_noise, 20'hF_1234);
    bus_access(1'b1, ADDR_W_WIDE, 300);
    bus_access(1'b0, ADDR_W_WIDE, 0);
    bus_access(1'b0, own_noise, 0);
    bus_quiet();

    // Random accesses on every cycle or with short gaps
    for (int access = 0; access < 400; access++) begin
      if ($urandom_range(0, 99) < 15) begin
        idle_cycle();
      end
      bus_access($urandom_range(0, 99) < 40, draw_bus_address(), $urandom());
    end
    bus_quiet();

    // Back to the reset values for what follows
    for (int row = 0; row < 64; row++) begin
      bus_access(1'b1, ADDR_GAIN_BASE + row, GAIN_RESET);
      bus_access(1'b1, ADDR_NOISE_BASE + row, 0);
    end
    bus_access(1'b1, ADDR_FORCE, 0);
    bus_access(1'b1, ADDR_T_WIDE, T_WIDE_RESET);
    bus_access(1'b1, ADDR_T_MID, T_MID_RESET);
    bus_access(1'b1, ADDR_W_WIDE, W_WIDE_RESET);
    bus_access(1'b1, ADDR_W_MID, W_MID_RESET);
    bus_quiet();
    bus_checking = 1'b0;
    $display("read-back %s: %0d reads, %0d answered, %0d writes", where, bus_reads, bus_answers, bus_writes);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    part   = 1;
    broken = 0;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("break=%d", broken));
    void'($value$plusargs("period_ns=%f", period_ns));

    // The sign-off bench list reads the verdict as BENCH PASS
    void'($value$plusargs("verdict=%s", verdict));

    errors        = 0;
    checked       = 0;
    worst_latency = 0;
    class_seen    = '{0, 0, 0};
    pushed        = 0;
    discarded     = 0;
    register_defaults();

    cfg_part_id    = 2'(part);
    smp_valid      = 1'b0;
    smp_beat       = 12'd0;
    smp_data       = 20'd0;
    smp_border     = 20'd0;
    smp_view_start = 1'b0;
    smp_use_prev   = 1'b0;
    cfg_valid      = 1'b0;
    cfg_write      = 1'b0;
    cfg_addr       = 16'd0;
    cfg_wdata      = 32'd0;
    bist_mode      = 1'b0;
    bist_start     = 1'b0;
    bist_bank      = 2'd0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;

    repeat (6) begin
      idle_cycle();
    end
    rst_n <= 1'b1;
    repeat (10) begin
      idle_cycle();
    end

    // Register path
    read_back_cases("after reset");
    config_read(ADDR_GAIN_BASE + 16 * part + 3, GAIN_RESET);
    config_write(ADDR_NOISE_BASE + 16 * part + 5, 1234);
    config_read(ADDR_NOISE_BASE + 16 * part + 5, 1234);

    // View 1: ramp, 3x3 forced, no previous view
    fill_ramp(2000);
    config_write(ADDR_FORCE, 2);
    start_view(1'b0);
    send_view(0, 4095, 0);
    drain();
    $display("view 1 done at cycle %0d, %0d values", cycle, checked);

    // View 2: ramp, wide forced, previous view from the banks
    next_view();
    fill_ramp(5000);
    config_write(ADDR_FORCE, 3);
    start_view(1'b1);
    send_view(0, 4095, 0);
    drain();
    $display("view 2 done at cycle %0d, %0d values", cycle, checked);

    // View 3: random counts by variance, gaps, mid-view writes and a BIST
    // pause. Channel 9 row 5 (a count of 100 at beat 149) is wide under its
    // gain at arrival and must stay so after the gain drops at beat 164.
    next_view();
    fill_random();
    current_view[9][16 * part + 5] = 100;
    config_write(ADDR_FORCE, 0);
    config_write(ADDR_W_WIDE, 200);
    config_write(ADDR_W_MID, 77);
    for (int row = 0; row < 64; row++) begin
      config_write(ADDR_NOISE_BASE + row, $urandom_range(0, 5000));
      config_write(ADDR_GAIN_BASE + row, $urandom_range(64, 1024));
    end
    config_write(ADDR_NOISE_BASE + 16 * part + 5, 0);
    config_write(ADDR_GAIN_BASE + 16 * part + 5, 12'h800);
    start_view(1'b1);
    send_view(0, 163, 20);
    drain();
    config_write(ADDR_GAIN_BASE + 16 * part + 5, 12'h100);
    send_view(164, 1499, 20);
    if (sample_class[9][5] != 2) begin
      errors++;
      $display("ERROR channel 9 row 5 has class %0d in the model", sample_class[9][5]);
    end
    drain();
    config_write(ADDR_T_MID, 16'h0100);
    config_write(ADDR_NOISE_BASE + 16 * part + 4, 50000);
    send_view(1500, 2999, 20);
    test_pause();
    send_view(3000, 4095, 20);
    drain();
    $display("view 3 done at cycle %0d, %0d values", cycle, checked);

    // View 4 aborted after 1000 beats, then view 5 without a previous view
    next_view();
    fill_random();
    config_write(ADDR_FORCE, 3);
    start_view(1'b0);
    send_view(0, 999, 0);
    drain();
    fill_random();
    start_view(1'b0);
    send_view(0, 4095, 5);
    drain();
    $display("view 5 done at cycle %0d, %0d values", cycle, checked);

    if (checked != 254 * 16 * 4 + 60 * 16 + (part == 0 ? 7 : 6)) begin
      errors++;
      $display("ERROR %0d values after view 5", checked);
    end

    // View 6 cut by a reset, then view 7 from the reset values
    next_view();
    fill_random();
    start_view(1'b0);
    send_view(0, 1000 + $urandom_range(0, 1000), 0);
    reset_pulse();
    read_back_cases("after the reset in view 6");
    config_read(ADDR_GAIN_BASE + 16 * part + 3, GAIN_RESET);
    fill_random();
    start_view(1'b0);
    send_view(0, 4095, 0);
    drain();
    $display("view 7 done at cycle %0d, %0d values, %0d lost to the reset", cycle, checked, discarded);

    // Register traffic: WRITE meeting READ, access order, and a reset in mid-read
    // Only partition 0 answers for the common registers.
    if (part == 0) begin
      write_meets_read(ADDR_T_WIDE, T_WIDE_RESET, 16'h0200, 1'b1);
      write_meets_read(ADDR_T_WIDE, 16'h0200, 16'h0180, 1'b0);
    end
    write_meets_read(ADDR_GAIN_BASE + 16 * part + 9, GAIN_RESET, 12'h0345, 1'b1);
    write_meets_read(ADDR_NOISE_BASE + 16 * part + 2, 0, 20'h54321, 1'b0);
    order_cases();
    reset_in_read(ADDR_GAIN_BASE + 16 * part + 9);
    config_read(ADDR_GAIN_BASE + 16 * part + 9, GAIN_RESET);
    config_read(ADDR_NOISE_BASE + 16 * part + 2, 0);

    // BIST cut by a reset, then a whole run that must repeat the first signature
    reset_in_bist();
    test_pause();

    // Scan shift, then view 8 from the reset values
    scan_phase();
    config_read(ADDR_GAIN_BASE + 16 * part + 9, GAIN_RESET);
    config_read(ADDR_NOISE_BASE + 16 * part + 2, 0);
    if (part == 0) begin
      config_read(ADDR_W_MID, W_MID_RESET);
    end
    next_view();
    fill_random();
    start_view(1'b0);
    send_view(0, 4095, 0);
    drain();
    $display("view 8 done at cycle %0d, %0d values", cycle, checked);

    repeat (10) begin
      idle_cycle();
    end

    $display("partition %0d: %0d values checked, worst latency %0d cycles, %0d errors",
             part, checked, worst_latency, errors);
    $display("windows by class: %0d single, %0d 3x3, %0d wide", class_seen[0], class_seen[1], class_seen[2]);
    if ((errors == 0) && (checked + discarded == pushed) && (expected.size() == 0)) begin
      $display("%s PASS", verdict);
    end else begin
      $display("%s FAIL", verdict);
    end
    $finish;
  end

endmodule
