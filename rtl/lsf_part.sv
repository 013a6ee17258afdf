// ----------------------------------------------------------------------------
// lsf_part.sv : filter partition, sixteen rows of one sector
// ----------------------------------------------------------------------------

module lsf_part
  import lsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out,
  input  logic         smp_valid,
  input  logic [11:0]  smp_beat,
  input  logic [19:0]  smp_data,
  input  logic [19:0]  smp_border,
  input  logic         smp_view_start,
  input  logic         smp_use_prev,
  input  logic [1:0]   cfg_part_id,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         flt_valid,
  output logic [19:0]  flt_data,
  output logic         flt_idle,
  input  logic         bist_mode,
  input  logic         bist_start,
  input  logic [1:0]   bist_bank,
  output logic         bist_done,
  output logic [2:0]   bist_fail,
  output logic [31:0]  bist_signature
);

  // Scan chains are stitched in the flow.
  assign scan_out = 3'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic reset_n;

  lsf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_n)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic         beat_valid;
  logic [11:0]  beat;
  logic [19:0]  beat_sample;
  logic [19:0]  beat_border;
  logic         view_start;
  logic         use_prev;
  logic [1:0]   part_id;
  logic         config_valid;
  logic         config_write;
  logic [15:0]  config_addr;
  logic [31:0]  config_wdata;
  logic         test_active;
  logic         test_start;
  logic [1:0]   test_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid   <= 1'b0;
      view_start   <= 1'b0;
      use_prev     <= 1'b0;
      part_id      <= 2'd0;
      config_valid <= 1'b0;
      test_active  <= 1'b0;
      test_start   <= 1'b0;
      test_bank    <= 2'd0;
    end else begin
      beat_valid   <= smp_valid;
      view_start   <= smp_view_start;
      use_prev     <= smp_use_prev;
      part_id      <= cfg_part_id;
      config_valid <= cfg_valid;
      test_active  <= bist_mode;
      test_start   <= bist_start;
      test_bank    <= bist_bank;
    end
  end

  always_ff @(posedge clk) begin
    beat         <= smp_beat;
    beat_sample  <= smp_data;
    beat_border  <= smp_border;
    config_write <= cfg_write;
    config_addr  <= cfg_addr;
    config_wdata <= cfg_wdata;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [16*12-1:0] row_gain;
  logic [16*20-1:0] row_noise;
  logic [1:0]       force_class;
  logic [15:0]      t_wide;
  logic [15:0]      t_mid;
  logic [8:0]       w_wide;
  logic [8:0]       w_mid;
  logic             read_valid;
  logic [31:0]      read_data;

  lsf_part_config u_config (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .part_id     (part_id),
    .cfg_valid   (config_valid),
    .cfg_write   (config_write),
    .cfg_addr    (config_addr),
    .cfg_wdata   (config_wdata),
    .cfg_rvalid  (read_valid),
    .cfg_rdata   (read_data),
    .row_gain    (row_gain),
    .row_noise   (row_noise),
    .force_class (force_class),
    .t_wide      (t_wide),
    .t_mid       (t_mid),
    .w_wide      (w_wide),
    .w_mid       (w_mid)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= 32'd0;
    end else begin
      cfg_rvalid <= read_valid;
      cfg_rdata  <= read_valid ? read_data : 32'd0;
    end
  end

  // ==========================================================================
  // Variance and neighborhood class
  // ==========================================================================

  // Overlap channels are never window centers, so they skip classification.
  logic       variance_valid;
  logic       class_valid;
  logic [1:0] class_code;
  logic [8:0] class_weight;
  logic [5:0] class_tag;

  assign variance_valid = beat_valid && (beat[11:4] != 8'd0) && (beat[11:4] != 8'd255);

  lsf_variance #(
    .TAG_BITS (6)
  ) u_variance (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (variance_valid),
    .in_count    (beat_sample),
    .in_row      (beat[3:0]),
    .in_tag      ({beat[5:4], beat[3:0]}),
    .row_gain    (row_gain),
    .row_noise   (row_noise),
    .force_class (force_class),
    .t_wide      (t_wide),
    .t_mid       (t_mid),
    .w_wide      (w_wide),
    .w_mid       (w_mid),
    .out_valid   (class_valid),
    .out_class   (class_code),
    .out_weight  (class_weight),
    .out_tag     (class_tag)
  );

  logic [2:0] variance_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      variance_pending <= 3'd0;
    end else begin
      variance_pending <= variance_pending + 3'(variance_valid) - 3'(class_valid);
    end
  end

  // ==========================================================================
  // Current view and window issue
  // ==========================================================================

  logic [4*18*20-1:0] current_store;
  logic [4*18-1:0]    window_need;
  logic               issue_valid;
  logic [1:0]         issue_slot;
  logic [3:0]         issue_row;
  logic [1:0]         issue_class;
  logic [8:0]         issue_weight;
  logic               queue_busy;

  lsf_column u_column (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .part_id      (part_id),
    .view_start   (view_start),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .sample       (beat_sample),
    .border       (beat_border),
    .class_valid  (class_valid),
    .class_tag    (class_tag),
    .class_code   (class_code),
    .class_weight (class_weight),
    .store        (current_store),
    .window_need  (window_need),
    .issue_valid  (issue_valid),
    .issue_slot   (issue_slot),
    .issue_row    (issue_row),
    .issue_class  (issue_class),
    .issue_weight (issue_weight),
    .queue_busy   (queue_busy)
  );

  // ==========================================================================
  // Previous view
  // ==========================================================================

  logic [4*18*20-1:0] previous_store;
  logic               buffer_busy;
  logic [2:0]         test_enable;
  logic               test_men;
  logic               test_wen;
  logic               test_ren;
  logic [8:0]         test_addr;
  logic               test_one;
  logic [3*64-1:0]    bank_dout;

  lsf_view_buffer u_view_buffer (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .bist_mode      (test_active),
    .beat_valid     (beat_valid),
    .beat           (beat),
    .current_store  (current_store),
    .window_need    (window_need),
    .previous_store (previous_store),
    .busy           (buffer_busy),
    .bist_enable    (test_enable),
    .bist_men       (test_men),
    .bist_wen       (test_wen),
    .bist_ren       (test_ren),
    .bist_addr      (test_addr),
    .bist_one       (test_one),
    .bank_dout      (bank_dout)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic [2:0]  test_select;
  logic        test_done;
  logic [2:0]  test_fail;
  logic [31:0] test_signature;

  assign test_select = 3'b001 << test_bank;

  // The bank ports register the engine's next access and capture the read
  // data, so the macros see the same cycles as from the engine's own pins.
  lsf_mbist_engine #(
    .ADDR_BITS     (9),
    .DATA_BITS     (64),
    .MEMORIES      (3),
    .DOUT_CAPTURED (1'b1)
  ) u_mbist (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (test_active),
    .start          (test_start),
    .clear          (test_start && (test_bank == 2'd0)),
    .select         (test_select),
    .mem_bist_en    (),
    .mem_men        (),
    .mem_wen        (),
    .mem_ren        (),
    .mem_addr       (),
    .mem_din        (),
    .mem_dout       (bank_dout),
    .next_bist_en   (test_enable),
    .next_men       (test_men),
    .next_wen       (test_wen),
    .next_ren       (test_ren),
    .next_addr      (test_addr),
    .next_write_one (test_one),
    .busy           (),
    .done           (test_done),
    .fail           (test_fail),
    .signature      (test_signature)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_done      <= 1'b0;
      bist_fail      <= 3'd0;
      bist_signature <= 32'd0;
    end else begin
      bist_done      <= test_done;
      bist_fail      <= test_fail;
      bist_signature <= test_signature;
    end
  end

  // ==========================================================================
  // Gather, sort, trimmed mean and blend
  // ==========================================================================

  localparam int COUNT = WIDE_SAMPLES;

  logic                gather_valid;
  logic [COUNT*20-1:0] gather_keys;
  logic [30:0]         gather_side;

  lsf_window #(
    .COUNT (COUNT)
  ) u_window (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_slot     (issue_slot),
    .issue_row      (issue_row),
    .issue_class    (issue_class),
    .issue_weight   (issue_weight),
    .use_prev       (use_prev),
    .current_store  (current_store),
    .previous_store (previous_store),
    .gather_valid   (gather_valid),
    .gather_keys    (gather_keys),
    .gather_side    (gather_side)
  );

  logic                sorted_valid;
  logic [COUNT*20-1:0] sorted_keys;
  logic [30:0]         sorted_side;

  lsf_sorter #(
    .COUNT     (COUNT),
    .SIDE_BITS (31)
  ) u_sorter (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (gather_valid),
    .in_keys   (gather_keys),
    .in_side   (gather_side),
    .out_valid (sorted_valid),
    .out_keys  (sorted_keys),
    .out_side  (sorted_side)
  );

  logic        mean_valid;
  logic [19:0] mean;
  logic [28:0] mean_side;

  lsf_trim_mean #(
    .COUNT     (COUNT),
    .SIDE_BITS (29)
  ) u_trim_mean (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (sorted_valid),
    .in_keys   (sorted_keys),
    .in_class  (sorted_side[30:29]),
    .in_side   (sorted_side[28:0]),
    .out_valid (mean_valid),
    .out_mean  (mean),
    .out_side  (mean_side)
  );

  logic        blend_valid;
  logic [19:0] blend_value;

  lsf_blend u_blend (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .in_valid  (mean_valid),
    .in_mean   (mean),
    .in_orig   (mean_side[19:0]),
    .in_weight (mean_side[28:20]),
    .out_valid (blend_valid),
    .out_value (blend_value)
  );

  // ==========================================================================
  // Output and idle
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flt_valid <= 1'b0;
      flt_data  <= 20'd0;
    end else begin
      flt_valid <= blend_valid;
      if (blend_valid) begin
        flt_data <= blend_value;
      end
    end
  end

  // Windows from the gather register to the blend output
  logic [3:0] pipe_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pipe_pending <= 4'd0;
    end else begin
      pipe_pending <= pipe_pending + 4'(gather_valid) - 4'(blend_valid);
    end
  end

  // Idle falls two cycles after a beat at the ports and rises two cycles
  // after the last value and bank access.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flt_idle <= 1'b0;
    end else begin
      flt_idle <= !beat_valid
               && !queue_busy
               && !gather_valid
               && (pipe_pending == 4'd0)
               && !flt_valid
               && (variance_pending == 3'd0)
               && !buffer_busy;
    end
  end

  pipe_overflow : assert property (@(posedge clk) disable iff (reset_n !== 1'b1) !((pipe_pending == 4'd15) && gather_valid));

endmodule
