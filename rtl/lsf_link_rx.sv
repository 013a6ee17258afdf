// ----------------------------------------------------------------------------
// lsf_link_rx.sv : input register, beat counting and drain control
// ----------------------------------------------------------------------------

module lsf_link_rx
  import lsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Input link
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_ctrl,
  input  logic [79:0] in_data,

  // Beats to the spine
  output logic        beat_valid,
  output logic [11:0] beat_number,
  output logic [79:0] beat_data,
  output logic        view_start,
  output logic        use_prev,

  // Pipeline state for the drain
  input  logic [3:0]  part_idle,
  input  logic        lanes_busy,
  input  logic        queue_empty,
  input  logic        queue_space,

  // Control words to the register block
  output logic        command_valid,
  output logic [79:0] command_word,
  input  logic        command_done,

  // Status
  output logic        in_view,
  output logic        buffer_valid,
  output logic        abort_pulse,
  output logic        drop_pulse,

  // Memory BIST
  input  logic        drain_request,
  output logic        drained,
  input  logic        bist_mode,
  input  logic        bist_begin
);

  // A beat shows in flt_idle four cycles after it is decoded (input register,
  // spine register, partition input register, idle flop). The drain waits
  // twice that long after the last data beat before it trusts flt_idle. A
  // control word puts nothing into the partitions, so back-to-back control
  // words do not wait again.
  localparam int SETTLE_CYCLES  = 8;
  localparam int STARTUP_CYCLES = 8;

  typedef enum logic [1:0] {
    STATE_OPEN,
    STATE_DRAIN,
    STATE_ACT
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  // The input word is taken at the pins with no logic in front, and decoded
  // in the next cycle. pin_ready is in_ready as the word was offered.
  logic        pin_valid;
  logic        pin_ready;
  logic        pin_ctrl;
  logic [79:0] pin_data;
  logic        pin_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      pin_ready <= in_ready;
    end
  end

  lsf_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_ctrl <= in_ctrl;
    pin_data <= in_data;
  end

  // ==========================================================================
  // Acceptance and decode
  // ==========================================================================

  logic       accept;
  logic [3:0] opcode;
  logic       known_opcode;
  logic       accept_command;
  logic       accept_beat;
  logic       accept_drop;

  assign accept         = pin_valid & pin_ready;
  assign opcode         = pin_data[79:76];
  assign known_opcode   = (opcode == OP_VIEW) | (opcode == OP_WRITE) | (opcode == OP_READ);
  assign accept_command = accept & pin_ctrl & known_opcode;
  assign accept_beat    = accept & !pin_ctrl & in_view;
  assign accept_drop    = accept & (pin_ctrl ? !known_opcode : !in_view);

  // A control word at the pins drops in_ready at once, since the state
  // machine sees it one cycle later. Without this the next word would be
  // taken before the control word acts.
  logic [3:0] pin_opcode;
  logic       pin_command;

  assign pin_opcode  = in_data[79:76];
  assign pin_command = in_valid & in_ready & in_ctrl & ((pin_opcode == OP_VIEW) | (pin_opcode == OP_WRITE) | (pin_opcode == OP_READ));

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [11:0] beat_count;
  logic        word_clk;

  lsf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept_beat | accept_command),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    beat_data   <= pin_data;
    beat_number <= beat_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      beat_valid <= accept_beat;
      drop_pulse <= accept_drop;
    end
  end

  // The control word stays in the input register until it has acted, because
  // in_ready is low from its acceptance on.
  assign command_word = beat_data;

  // ==========================================================================
  // Drain
  // ==========================================================================

  logic [3:0] settle_count;
  logic       settle_done;
  logic       pipeline_empty;
  logic       command_issue;
  logic       command_view;
  logic       abort;

  assign settle_done = settle_count == 4'(SETTLE_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (accept_beat) begin
      settle_count <= 4'd0;
    end else if (!settle_done) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign pipeline_empty = settle_done & (&part_idle) & !lanes_busy & queue_empty;
  assign command_issue  = (state == STATE_DRAIN) & pipeline_empty;
  assign command_view   = beat_data[79:76] == OP_VIEW;
  assign abort          = command_issue & command_view & in_view & (beat_count != 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= drain_request & (state == STATE_OPEN) & !in_ready & !accept & pipeline_empty;
    end
  end

  // ==========================================================================
  // Control word sequence
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      STATE_OPEN: begin
        if (accept_command) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (pipeline_empty) begin
          state_next = STATE_ACT;
        end
      end
      STATE_ACT: begin
        if (command_done) begin
          state_next = STATE_OPEN;
        end
      end
      default: begin
        state_next = STATE_OPEN;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_OPEN;
      command_valid <= 1'b0;
      view_start    <= 1'b0;
      abort_pulse   <= 1'b0;
    end else begin
      state         <= state_next;
      command_valid <= command_issue;
      view_start    <= command_issue & command_view;
      abort_pulse   <= abort;
    end
  end

  // ==========================================================================
  // Beat counter and view buffer state
  // ==========================================================================

  logic view_clean;
  logic view_complete;

  assign view_complete = accept_beat & (beat_count == 12'd4095);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 12'd0;
      in_view    <= 1'b0;
    end else if (command_issue & command_view) begin
      beat_count <= 12'd0;
      in_view    <= 1'b1;
    end else if (accept_beat) begin
      beat_count <= beat_count + 12'd1;
      if (view_complete) begin
        in_view <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      view_clean   <= 1'b0;
      use_prev     <= 1'b0;
    end else if (bist_begin) begin
      buffer_valid <= 1'b0;
      view_clean   <= 1'b0;
      use_prev     <= 1'b0;
    end else if (command_issue & command_view) begin
      buffer_valid <= buffer_valid & !abort;
      view_clean   <= 1'b1;
      use_prev     <= buffer_valid & !abort;
    end else if (view_complete) begin
      buffer_valid <= view_clean;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  logic [3:0] startup_count;
  logic       startup_done;

  assign startup_done = startup_count == 4'(STARTUP_CYCLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= 4'd0;
    end else if (!startup_done) begin
      startup_count <= startup_count + 4'd1;
    end
  end

  // The free space of the output queue crosses the spine through one
  // register stage, which the queue's threshold counts.
  logic space_relay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      space_relay <= 1'b0;
    end else begin
      space_relay <= queue_space;
    end
  end

  // drained keeps in_ready low for the cycle in which the BIST controller
  // may drop its request before bist_mode is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= startup_done & (state_next == STATE_OPEN) & !pin_command & !drain_request & !drained & !bist_mode & space_relay;
    end
  end

endmodule
