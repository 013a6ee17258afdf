// ----------------------------------------------------------------------------
// lsf_view_buffer.sv : previous-view banks and previous-view ring
// ----------------------------------------------------------------------------

module lsf_view_buffer (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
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
  input  logic                   bist_one,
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
  // Access control
  // ==========================================================================

  // Each bank port registers its own copy of the access. The copy here only
  // tracks reads for the ring and the busy flag.
  logic       next_men;
  logic       next_wen;
  logic       next_ren;
  logic [8:0] next_addr;

  assign next_men  = (read_now || write_now) && !bist_mode;
  assign next_wen  = write_now && !bist_mode;
  assign next_ren  = read_now && !write_now && !bist_mode;
  assign next_addr = write_now ? {write_channel, write_upper} : {read_channel, read_upper};

  logic       access_men;
  logic       access_ren;
  logic [1:0] access_slot;
  logic       access_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_men <= 1'b0;
      access_ren <= 1'b0;
    end else begin
      access_men <= next_men;
      access_ren <= next_ren;
    end
  end

  always_ff @(posedge clk) begin
    access_slot  <= next_addr[2:1];
    access_upper <= next_addr[0];
  end

  // Write data is picked from the finished channel's store slot when the
  // write is decoded, and held in each bank port until the macro samples it.
  // The slot is refilled only three channels later.
  logic [2:0][59:0] write_word;

  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      write_word[bank] = current_store[(write_channel[1:0]*18 + (write_upper ? 9 : 0) + 3*bank)*20 +: 60];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    lsf_bank_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .access_men   (next_men),
      .access_wen   (next_wen),
      .access_ren   (next_ren),
      .access_addr  (next_addr),
      .write_strobe (write_now),
      .write_word   (write_word[bank]),
      .bist_enable  (bist_enable[bank]),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_one     (bist_one),
      .read_data    (bank_dout[bank*64 +: 64])
    );
  end

  // ==========================================================================
  // Previous-view ring
  // ==========================================================================

  // The bank ports capture A_DOUT at the end of the cycle after the macro
  // samples a read, and the ring loads from their capture flops one cycle
  // later.
  logic       capture_valid;
  logic [1:0] capture_slot;
  logic       capture_upper;
  logic       load_valid;
  logic [1:0] load_slot;
  logic       load_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      load_valid    <= 1'b0;
    end else begin
      capture_valid <= access_ren;
      load_valid    <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_ren) begin
      capture_slot  <= access_slot;
      capture_upper <= access_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      load_slot  <= capture_slot;
      load_upper <= capture_upper;
    end
  end

  logic [4*18-1:0] load_mask;

  for (genvar slot = 0; slot < 4; slot++) begin : g_ring_slot
    for (genvar word = 0; word < 6; word++) begin : g_ring_word
      logic gated_clk;
      logic load;

      assign load = load_valid && (load_slot == 2'(slot)) && (load_upper == (word >= 3));

      lsf_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        previous_store[(slot*18 + word*3)*20 +: 60] <= bank_dout[(word % 3)*64 +: 60];
      end

      assign load_mask[slot*18 + word*3 +: 3] = {3{load}};
    end
  end

  // Busy leaves out the ring load, which completes on the edge where
  // flt_idle rises, so the idle timing at the ports stays as it was.
  assign busy = access_men || capture_valid || (tail_step != 2'd0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  ring_hazard : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (load_mask & window_need) == '0);

  bist_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(next_men && (bist_enable != 3'd0)));

  access_overlap : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_now && write_now));

endmodule
