// ----------------------------------------------------------------------------
// lsf_view_buffer.sv : previous-view banks and previous-view ring
// ----------------------------------------------------------------------------

module lsf_view_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   bist_mode,
  input  logic                   beat_valid,
  input  logic [11:0]            beat,
  input  logic [4*18*20-1:0]     current_store,
  input  logic [4*18-1:0]        window_need,
  output logic [4*18*20-1:0]     previous_store,
  output logic                   busy,
  input  logic [2:0]             bist_enable,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic [63:0]            bist_din,
  output logic [3*64-1:0]        bank_dout
);

  // ==========================================================================
  // Access schedule
  // ==========================================================================

  // Word w of channel c lies in bank w mod 3 at address 2c + w / 3, so one
  // address reaches words 0 to 2 (or 3 to 5, the upper half) in the three
  // banks at once.
  logic [7:0] beat_channel;
  logic [3:0] lane_row;

  assign beat_channel = beat[11:4];
  assign lane_row     = beat[3:0];

  logic       read_now;
  logic [7:0] read_channel;
  logic       read_upper;

  // Channel 0 also reads channel 1, so that channel 1's windows find the
  // previous view's channel 0 in the ring. Reads begin at row 1, a cycle
  // behind the last window of channel c - 2, which last used the slot.
  always_comb begin
    read_now     = 1'b0;
    read_channel = beat_channel + 8'd1;
    read_upper   = lane_row[1];
    if (beat_valid) begin
      if (beat_channel == 8'd0) begin
        read_now     = (lane_row >= 4'd1) && (lane_row <= 4'd4);
        read_channel = {7'd0, lane_row >= 4'd3};
        read_upper   = !lane_row[0];
      end else if (beat_channel != 8'd255) begin
        read_now = (lane_row == 4'd1) || (lane_row == 4'd2);
      end
    end
  end

  logic       write_now;
  logic [7:0] write_channel;
  logic       write_upper;
  logic [1:0] tail_step;

  // Channel 255 is written in the two cycles after the view's last beat.
  always_comb begin
    write_now     = 1'b0;
    write_channel = beat_channel - 8'd1;
    write_upper   = (lane_row == 4'd6);
    if (tail_step != 2'd0) begin
      write_now     = 1'b1;
      write_channel = 8'd255;
      write_upper   = tail_step[1];
    end else if (beat_valid && (beat_channel != 8'd0)) begin
      write_now = (lane_row == 4'd5) || (lane_row == 4'd6);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_step <= 2'd0;
    end else if (beat_valid && (beat == 12'hFFF)) begin
      tail_step <= 2'd1;
    end else if (tail_step == 2'd1) begin
      tail_step <= 2'd2;
    end else begin
      tail_step <= 2'd0;
    end
  end

  // ==========================================================================
  // Access register
  // ==========================================================================

  logic       access_men;
  logic       access_wen;
  logic       access_ren;
  logic [8:0] access_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men <= 1'b0;
      access_wen <= 1'b0;
      access_ren <= 1'b0;
    end else begin
      access_men <= (read_now || write_now) && !bist_mode;
      access_wen <= write_now && !bist_mode;
      access_ren <= read_now && !write_now && !bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      access_addr <= {write_channel, write_upper};
    end else begin
      access_addr <= {read_channel, read_upper};
    end
  end

  // Write data comes from the finished channel's store slot, picked by the
  // access register's address. That slot is refilled only three channels
  // later, so the data needs no register of its own.
  logic [2:0][63:0] access_din;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      access_din[bank] = {4'd0, current_store[(access_addr[2:1]*18 + (access_addr[0] ? 9 : 0) + 3*bank)*20 +: 60]};
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    lsf_sram_512x64 u_sram (
      .clk       (clk),
      .men       (access_men),
      .wen       (access_wen),
      .ren       (access_ren),
      .addr      (access_addr),
      .din       (access_din[bank]),
      .dout      (bank_dout[bank*64 +: 64]),
      .bist_en   (bist_enable[bank]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  // ==========================================================================
  // Previous-view ring
  // ==========================================================================

  // The read data is valid in the cycle after the read and goes to the ring
  // flops without logic in front of them.
  logic       capture_valid;
  logic [1:0] capture_slot;
  logic       capture_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= access_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (access_ren) begin
      capture_slot  <= access_addr[2:1];
      capture_upper <= access_addr[0];
    end
  end

  logic [4*18-1:0] capture_mask;

  for (genvar slot = 0; slot < 4; slot++) begin : g_ring_slot
    for (genvar word = 0; word < 6; word++) begin : g_ring_word
      logic gated_clk;
      logic capture;

      assign capture = capture_valid && (capture_slot == 2'(slot)) && (capture_upper == (word >= 3));

      lsf_clock_gate u_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        previous_store[(slot*18 + word*3)*20 +: 60] <= bank_dout[(word % 3)*64 +: 60];
      end

      assign capture_mask[slot*18 + word*3 +: 3] = {3{capture}};
    end
  end

  assign busy = access_men || capture_valid || (tail_step != 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  ring_hazard : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (capture_mask & window_need) == '0);

  bist_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(access_men && (bist_enable != 3'd0)));

  access_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_now && write_now));

endmodule
