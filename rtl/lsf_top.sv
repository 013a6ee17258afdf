// ----------------------------------------------------------------------------
// lsf_top.sv : Jewelweed-LSF top level
// ----------------------------------------------------------------------------

module lsf_top
  import lsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_ctrl,
  input  logic [79:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_ctrl,
  output logic [3:0]  out_keep,
  output logic [63:0] out_data,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  lsf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Input link
  // ==========================================================================

  logic        beat_valid;
  logic [11:0] beat_number;
  logic [79:0] beat_data;
  logic        view_start;
  logic        use_prev;
  logic [3:0]  flt_idle;
  logic [3:0]  lane_busy;
  logic        queue_empty;
  logic        queue_space;
  logic        command_valid;
  logic [79:0] command_word;
  logic        command_done;
  logic        in_view;
  logic        buffer_valid;
  logic        abort_pulse;
  logic        drop_pulse;
  logic        drain_request;
  logic        drained;
  logic        sat_busy;
  logic        bist_mode;
  logic        bist_begin;
  logic        bist_end;

  lsf_link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_ctrl       (in_ctrl),
    .in_data       (in_data),
    .beat_valid    (beat_valid),
    .beat_number   (beat_number),
    .beat_data     (beat_data),
    .view_start    (view_start),
    .use_prev      (use_prev),
    .part_idle     (flt_idle),
    .lanes_busy    ((|lane_busy) | sat_busy),
    .queue_empty   (queue_empty),
    .queue_space   (queue_space),
    .command_valid (command_valid),
    .command_word  (command_word),
    .command_done  (command_done),
    .in_view       (in_view),
    .buffer_valid  (buffer_valid),
    .abort_pulse   (abort_pulse),
    .drop_pulse    (drop_pulse),
    .drain_request (drain_request),
    .drained       (drained),
    .bist_mode     (bist_mode),
    .bist_begin    (bist_begin)
  );

  // ==========================================================================
  // Spine distribution
  // ==========================================================================

  logic [3:0]  smp_valid;
  logic [47:0] smp_beat;
  logic [79:0] smp_data;
  logic [79:0] smp_border;
  logic [3:0]  smp_view_start;
  logic [3:0]  smp_use_prev;

  lsf_distribute u_distribute (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .view_start     (view_start),
    .use_prev       (use_prev),
    .smp_valid      (smp_valid),
    .smp_beat       (smp_beat),
    .smp_data       (smp_data),
    .smp_border     (smp_border),
    .smp_view_start (smp_view_start),
    .smp_use_prev   (smp_use_prev)
  );

  // ==========================================================================
  // Registers and configuration bus
  // ==========================================================================

  logic         cfg_valid;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic [3:0]   table_valid;
  logic         table_write;
  logic [7:0]   table_addr;
  logic [31:0]  table_wdata;
  logic [127:0] table_rdata;
  logic         ref_start;
  logic [19:0]  ref_count;
  logic [23:0]  ref_value;
  logic         ref_valid;
  logic [23:0]  ref_result;
  logic         ctrl_valid;
  logic [63:0]  ctrl_word;
  logic [3:0]   value_valid;
  logic [63:0]  value_data;
  logic         mbist_running;
  logic         mbist_done;
  logic [15:0]  mbist_fail;
  logic [159:0] mbist_signature;

  lsf_config u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_word  (command_word),
    .command_done  (command_done),
    .in_view       (in_view),
    .buffer_valid  (buffer_valid),
    .abort_pulse   (abort_pulse),
    .drop_pulse    (drop_pulse),
    .bist_done     (mbist_done),
    .bist_fail     (|mbist_fail),
    .bist_end      (bist_end),
    .value_valid   (value_valid),
    .value_data    (value_data),
    .sat_busy      (sat_busy),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .table_valid   (table_valid),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .ref_start     (ref_start),
    .ref_count     (ref_count),
    .ref_value     (ref_value),
    .ref_valid     (ref_valid),
    .ref_result    (ref_result),
    .ctrl_valid    (ctrl_valid),
    .ctrl_word     (ctrl_word)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  logic [3:0]   flt_valid;
  logic [79:0]  flt_data;
  logic         bist_start;
  logic [1:0]   bist_bank;
  logic [3:0]   part_done;
  logic [11:0]  part_fail;
  logic [127:0] part_signature;

  lsf_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0]),
    .smp_valid      (smp_valid[0]),
    .smp_beat       (smp_beat[11:0]),
    .smp_data       (smp_data[19:0]),
    .smp_border     (smp_border[19:0]),
    .smp_view_start (smp_view_start[0]),
    .smp_use_prev   (smp_use_prev[0]),
    .cfg_part_id    (2'd0),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[0]),
    .cfg_rdata      (cfg_rdata[31:0]),
    .flt_valid      (flt_valid[0]),
    .flt_data       (flt_data[19:0]),
    .flt_idle       (flt_idle[0]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_bank      (bist_bank),
    .bist_done      (part_done[0]),
    .bist_fail      (part_fail[2:0]),
    .bist_signature (part_signature[31:0])
  );

  lsf_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3]),
    .smp_valid      (smp_valid[1]),
    .smp_beat       (smp_beat[23:12]),
    .smp_data       (smp_data[39:20]),
    .smp_border     (smp_border[39:20]),
    .smp_view_start (smp_view_start[1]),
    .smp_use_prev   (smp_use_prev[1]),
    .cfg_part_id    (2'd1),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[1]),
    .cfg_rdata      (cfg_rdata[63:32]),
    .flt_valid      (flt_valid[1]),
    .flt_data       (flt_data[39:20]),
    .flt_idle       (flt_idle[1]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_bank      (bist_bank),
    .bist_done      (part_done[1]),
    .bist_fail      (part_fail[5:3]),
    .bist_signature (part_signature[63:32])
  );

  lsf_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6]),
    .smp_valid      (smp_valid[2]),
    .smp_beat       (smp_beat[35:24]),
    .smp_data       (smp_data[59:40]),
    .smp_border     (smp_border[59:40]),
    .smp_view_start (smp_view_start[2]),
    .smp_use_prev   (smp_use_prev[2]),
    .cfg_part_id    (2'd2),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[2]),
    .cfg_rdata      (cfg_rdata[95:64]),
    .flt_valid      (flt_valid[2]),
    .flt_data       (flt_data[59:40]),
    .flt_idle       (flt_idle[2]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_bank      (bist_bank),
    .bist_done      (part_done[2]),
    .bist_fail      (part_fail[8:6]),
    .bist_signature (part_signature[95:64])
  );

  lsf_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9]),
    .smp_valid      (smp_valid[3]),
    .smp_beat       (smp_beat[47:36]),
    .smp_data       (smp_data[79:60]),
    .smp_border     (smp_border[79:60]),
    .smp_view_start (smp_view_start[3]),
    .smp_use_prev   (smp_use_prev[3]),
    .cfg_part_id    (2'd3),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid[3]),
    .cfg_rdata      (cfg_rdata[127:96]),
    .flt_valid      (flt_valid[3]),
    .flt_data       (flt_data[79:60]),
    .flt_idle       (flt_idle[3]),
    .bist_mode      (bist_mode),
    .bist_start     (bist_start),
    .bist_bank      (bist_bank),
    .bist_done      (part_done[3]),
    .bist_fail      (part_fail[11:9]),
    .bist_signature (part_signature[127:96])
  );

  // Chains 12 to 15 are the top's own and are stitched in the flow
  assign scan_out[15:12] = 4'd0;

  // ==========================================================================
  // Log lanes
  // ==========================================================================

  logic [3:0]   table_bist_en;
  logic         table_bist_men;
  logic         table_bist_wen;
  logic         table_bist_ren;
  logic [7:0]   table_bist_addr;
  logic [31:0]  table_bist_din;
  logic [127:0] table_bist_dout;

  // Lane 0 also turns I0 into REF at a VIEW word, the other lanes never do.
  lsf_log u_log0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .flt_valid   (flt_valid[0]),
    .flt_data    (flt_data[19:0]),
    .ref_start   (ref_start),
    .ref_count   (ref_count),
    .ref_value   (ref_value),
    .ref_valid   (ref_valid),
    .ref_result  (ref_result),
    .value_valid (value_valid[0]),
    .value       (value_data[15:0]),
    .busy        (lane_busy[0]),
    .table_valid (table_valid[0]),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata[31:0]),
    .bist_en     (table_bist_en[0]),
    .bist_men    (table_bist_men),
    .bist_wen    (table_bist_wen),
    .bist_ren    (table_bist_ren),
    .bist_addr   (table_bist_addr),
    .bist_din    (table_bist_din),
    .bist_dout   (table_bist_dout[31:0])
  );

  lsf_log u_log1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .flt_valid   (flt_valid[1]),
    .flt_data    (flt_data[39:20]),
    .ref_start   (1'b0),
    .ref_count   (20'd0),
    .ref_value   (ref_value),
    .ref_valid   (),
    .ref_result  (),
    .value_valid (value_valid[1]),
    .value       (value_data[31:16]),
    .busy        (lane_busy[1]),
    .table_valid (table_valid[1]),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata[63:32]),
    .bist_en     (table_bist_en[1]),
    .bist_men    (table_bist_men),
    .bist_wen    (table_bist_wen),
    .bist_ren    (table_bist_ren),
    .bist_addr   (table_bist_addr),
    .bist_din    (table_bist_din),
    .bist_dout   (table_bist_dout[63:32])
  );

  lsf_log u_log2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .flt_valid   (flt_valid[2]),
    .flt_data    (flt_data[59:40]),
    .ref_start   (1'b0),
    .ref_count   (20'd0),
    .ref_value   (ref_value),
    .ref_valid   (),
    .ref_result  (),
    .value_valid (value_valid[2]),
    .value       (value_data[47:32]),
    .busy        (lane_busy[2]),
    .table_valid (table_valid[2]),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata[95:64]),
    .bist_en     (table_bist_en[2]),
    .bist_men    (table_bist_men),
    .bist_wen    (table_bist_wen),
    .bist_ren    (table_bist_ren),
    .bist_addr   (table_bist_addr),
    .bist_din    (table_bist_din),
    .bist_dout   (table_bist_dout[95:64])
  );

  lsf_log u_log3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .flt_valid   (flt_valid[3]),
    .flt_data    (flt_data[79:60]),
    .ref_start   (1'b0),
    .ref_count   (20'd0),
    .ref_value   (ref_value),
    .ref_valid   (),
    .ref_result  (),
    .value_valid (value_valid[3]),
    .value       (value_data[63:48]),
    .busy        (lane_busy[3]),
    .table_valid (table_valid[3]),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata[127:96]),
    .bist_en     (table_bist_en[3]),
    .bist_men    (table_bist_men),
    .bist_wen    (table_bist_wen),
    .bist_ren    (table_bist_ren),
    .bist_addr   (table_bist_addr),
    .bist_din    (table_bist_din),
    .bist_dout   (table_bist_dout[127:96])
  );

  // ==========================================================================
  // Output link
  // ==========================================================================

  lsf_link_tx u_link_tx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .value_valid (value_valid),
    .value_data  (value_data),
    .ctrl_valid  (ctrl_valid),
    .ctrl_word   (ctrl_word),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_ctrl    (out_ctrl),
    .out_keep    (out_keep),
    .out_data    (out_data),
    .queue_empty (queue_empty),
    .queue_space (queue_space)
  );

  // ==========================================================================
  // Test access port and memory BIST
  // ==========================================================================

  logic bist_toggle;
  logic table_start;
  logic table_clear;
  logic table_done;
  logic [3:0]  table_fail;
  logic [31:0] table_signature;

  lsf_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .bist_toggle     (bist_toggle),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_signature (mbist_signature)
  );

  lsf_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_toggle     (bist_toggle),
    .drain_request   (drain_request),
    .drained         (drained),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_bank       (bist_bank),
    .part_done       (part_done),
    .part_fail       (part_fail),
    .part_signature  (part_signature),
    .table_start     (table_start),
    .table_clear     (table_clear),
    .table_done      (table_done),
    .table_fail      (table_fail),
    .table_signature (table_signature),
    .running         (mbist_running),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .signature       (mbist_signature),
    .bist_begin      (bist_begin),
    .bist_end        (bist_end)
  );

  // The table's port and capture registers add two cycles to a BIST read
  lsf_mbist_engine #(
    .ADDR_BITS  (8),
    .DATA_BITS  (32),
    .MEMORIES   (4),
    .READ_DELAY (2)
  ) u_table_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .start       (table_start),
    .clear       (table_clear),
    .select      (4'hF),
    .mem_bist_en (table_bist_en),
    .mem_men     (table_bist_men),
    .mem_wen     (table_bist_wen),
    .mem_ren     (table_bist_ren),
    .mem_addr    (table_bist_addr),
    .mem_din     (table_bist_din),
    .mem_dout    (table_bist_dout),
    .busy        (),
    .done        (table_done),
    .fail        (table_fail),
    .signature   (table_signature)
  );

endmodule
