// ----------------------------------------------------------------------------
// lsf_column.sv : current-view store and window issue scheduler
// ----------------------------------------------------------------------------

module lsf_column (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             part_id,
  input  logic                   view_start,
  input  logic                   beat_valid,
  input  logic [11:0]            beat,
  input  logic [19:0]            sample,
  input  logic [19:0]            border,
  input  logic                   class_valid,
  input  logic [5:0]             class_tag,
  input  logic [1:0]             class_code,
  input  logic [8:0]             class_weight,
  output logic [4*18*20-1:0]     store,
  output logic [4*18-1:0]        window_need,
  output logic                   issue_valid,
  output logic [1:0]             issue_slot,
  output logic [3:0]             issue_row,
  output logic [1:0]             issue_class,
  output logic [8:0]             issue_weight,
  output logic                   queue_busy
);

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [7:0] beat_channel;
  logic [3:0] lane_row;
  logic [1:0] beat_slot;

  assign beat_channel = beat[11:4];
  assign lane_row     = beat[3:0];
  assign beat_slot    = beat_channel[1:0];

  // ==========================================================================
  // Current-view store
  // ==========================================================================

  // Store index i holds local row i - 1, so rows -1 to 16 sit at 0 to 17.
  logic [17:0][19:0] write_data;
  logic [4*18-1:0]   write_enable;

  always_comb begin
    for (int index = 1; index <= 16; index++) begin
      write_data[index] = sample;
    end
    write_data[0]  = (part_id == 2'd0) ? sample : border;
    write_data[17] = (part_id == 2'd3) ? sample : border;
  end

  // Partition 0 copies row 0 into row -1 and partition 3 copies row 15
  // into row 16, because those border lanes do not exist.
  always_comb begin
    write_enable = '0;
    if (beat_valid) begin
      write_enable[beat_slot*18 + lane_row + 1] = 1'b1;
      if (lane_row == 4'd0) begin
        if (part_id == 2'd0) begin
          write_enable[beat_slot*18] = 1'b1;
        end
        if (part_id != 2'd3) begin
          write_enable[beat_slot*18 + 17] = 1'b1;
        end
      end
      if (lane_row == 4'd15) begin
        if (part_id != 2'd0) begin
          write_enable[beat_slot*18] = 1'b1;
        end
        if (part_id == 2'd3) begin
          write_enable[beat_slot*18 + 17] = 1'b1;
        end
      end
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_store_slot
    for (genvar index = 0; index < 18; index++) begin : g_store_row
      logic gated_clk;

      lsf_clock_gate u_gate (
        .clk       (clk),
        .enable    (write_enable[slot*18 + index]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        store[(slot*18 + index)*20 +: 20] <= write_data[index];
      end
    end
  end

  // ==========================================================================
  // Class and weight store
  // ==========================================================================

  // Entry 16 * slot + row, written when the sample's class returns.
  logic [63:0][10:0] class_store;

  for (genvar entry = 0; entry < 64; entry++) begin : g_class
    logic gated_clk;
    logic class_write;

    assign class_write = class_valid && (class_tag == 6'(entry));

    lsf_clock_gate u_gate (
      .clk       (clk),
      .enable    (class_write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      class_store[entry] <= {class_code, class_weight};
    end
  end

  // ==========================================================================
  // Window closing
  // ==========================================================================

  // A beat of channel c + 1 closes windows of channel c. Rows 14, 15 and 0
  // close together at row 15 and enter in that order.
  logic [2:0][5:0] close_entry;
  logic [1:0]      close_count;
  logic [1:0]      close_slot;

  assign close_slot = beat_slot - 2'd1;

  always_comb begin
    close_entry = {3{close_slot, 4'd0}};
    close_count = 2'd0;
    if (beat_valid && (beat_channel >= 8'd2)) begin
      if ((lane_row >= 4'd2) && (lane_row <= 4'd14)) begin
        close_entry[0] = {close_slot, lane_row - 4'd1};
        close_count    = 2'd1;
      end
      if (lane_row == 4'd15) begin
        close_entry[0] = {close_slot, 4'd14};
        close_entry[1] = {close_slot, 4'd15};
        close_entry[2] = {close_slot, 4'd0};
        close_count    = (part_id == 2'd0) ? 2'd2 : 2'd3;
      end
      if ((lane_row == 4'd1) && (part_id == 2'd0)) begin
        close_entry[0] = {close_slot, 4'd0};
        close_count    = 2'd1;
      end
    end
  end

  // ==========================================================================
  // Closing queue
  // ==========================================================================

  logic [2:0][5:0] queue_entry;
  logic [1:0]      queue_count;
  logic [2:0][5:0] next_entry;
  logic [1:0]      remaining;
  logic [2:0]      total;

  assign remaining = (queue_count == 2'd0) ? 2'd0 : queue_count - 2'd1;
  assign total     = 3'(remaining) + 3'(close_count);

  always_comb begin
    next_entry = queue_entry;
    if (queue_count != 2'd0) begin
      next_entry[0] = queue_entry[1];
      next_entry[1] = queue_entry[2];
    end
    case (remaining)
      2'd0: begin
        next_entry = close_entry;
      end
      2'd1: begin
        next_entry[1] = close_entry[0];
        next_entry[2] = close_entry[1];
      end
      default: begin
        next_entry[2] = close_entry[0];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (view_start) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= total[1:0];
    end
  end

  always_ff @(posedge clk) begin
    queue_entry <= next_entry;
  end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The head issues in the cycle it reaches the front, and the gather reads
  // the store in that cycle.
  assign issue_valid  = (queue_count != 2'd0);
  assign issue_slot   = queue_entry[0][5:4];
  assign issue_row    = queue_entry[0][3:0];
  assign issue_class  = class_store[queue_entry[0]][10:9];
  assign issue_weight = class_store[queue_entry[0]][8:0];
  assign queue_busy   = issue_valid;

  // ==========================================================================
  // Store hazard check
  // ==========================================================================

  // Locations read by every queued window, the issuing head included.
  always_comb begin
    window_need = '0;
    for (int position = 0; position < 3; position++) begin
      if (position < queue_count) begin
        for (int offset = 0; offset < 3; offset++) begin
          for (int row = 0; row < 3; row++) begin
            window_need[2'(queue_entry[position][5:4] + 2'(offset) - 2'd1)*18 + int'(queue_entry[position][3:0]) + row] = 1'b1;
          end
        end
      end
    end
  end

  store_hazard : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (write_enable & window_need) == '0);

  queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) view_start || (total <= 3'd3));

endmodule
