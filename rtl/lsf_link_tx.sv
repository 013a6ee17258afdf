// ----------------------------------------------------------------------------
// lsf_link_tx.sv : output queue and output word register
// ----------------------------------------------------------------------------

module lsf_link_tx
  import lsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Values of the four log lanes, one issue cycle
  input  logic [3:0]  value_valid,
  input  logic [63:0] value_data,

  // Control words
  input  logic        ctrl_valid,
  input  logic [63:0] ctrl_word,

  // Output link
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_ctrl,
  output logic [3:0]  out_keep,
  output logic [63:0] out_data,

  // Flow control
  output logic        queue_empty,
  output logic        queue_space
);

  // The pipeline never stalls, so the queue must take every value that is in
  // flight when in_ready falls. The fill reaches in_ready through three
  // registers (the space flop here, the relay at the west end of the spine
  // and in_ready itself), so in_ready in cycle t+3 still follows the fill of
  // cycle t. A word accepted then leaves within the 28-cycle latency bound,
  // which holds the pin register and the table port register, so its value is
  // written by cycle t+30. At most one beat a cycle is written, so 31 values
  // can arrive after the fill of cycle t. With 32 queue entries and the output
  // register the capacity is 33, and in_ready stays high while at most 2
  // words are held.
  localparam int DEPTH     = 32;
  localparam int CAPACITY  = DEPTH + 1;
  localparam int IN_FLIGHT = 31;
  localparam int WIDTH     = 69;

  // ==========================================================================
  // Incoming word
  // ==========================================================================

  logic [63:0]      masked_values;
  logic [WIDTH-1:0] incoming;
  logic             push;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      masked_values[16*lane +: 16] = value_valid[lane] ? value_data[16*lane +: 16] : 16'd0;
    end
  end

  assign push     = (|value_valid) | ctrl_valid;
  assign incoming = ctrl_valid ? {1'b1, 4'hF, ctrl_word} : {1'b0, value_valid, masked_values};

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [WIDTH-1:0] entry [DEPTH];
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [5:0]       fill;
  logic             queue_held;
  logic             out_load;
  logic             queue_pop;
  logic             queue_push;
  logic             push_queued;
  logic             push_waiting;
  logic [DEPTH-1:0] entry_clk;

  // out_ready arrives late in the cycle, so each decision that it takes part
  // in is formed for both of its values and picked by it last. A word is
  // queued when the queue holds words, or when the output register is full
  // and not taken this cycle.
  assign queue_held   = fill != 6'd0;
  assign out_load     = !out_valid | out_ready;
  assign push_queued  = push & queue_held;
  assign push_waiting = push & !queue_held & out_valid;
  assign queue_pop    = out_load & queue_held;
  assign queue_push   = push_queued | (push_waiting & !out_ready);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] stored;

    // Kept apart, so that synthesis leaves out_ready one gate from each
    // entry's clock gate, whose clock arrives 1.2 ns before the registers'
    (* keep *) logic slot_queued;
    (* keep *) logic slot_waiting;

    assign slot_queued  = push_queued & (write_pointer == 5'(slot));
    assign slot_waiting = push_waiting & (write_pointer == 5'(slot));

    lsf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (slot_queued | (slot_waiting & !out_ready)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= incoming;
    end

    assign entry[slot] = stored;
  end

  // Pointers and fill for out_ready high and low
  logic [4:0] write_pointer_ready;
  logic [4:0] write_pointer_stalled;
  logic [4:0] read_pointer_ready;
  logic [4:0] read_pointer_stalled;
  logic [5:0] fill_ready;
  logic [5:0] fill_stalled;

  assign write_pointer_ready   = write_pointer + 5'(push_queued);
  assign write_pointer_stalled = write_pointer + 5'(push_queued | push_waiting);
  assign read_pointer_ready    = read_pointer + 5'(queue_held);
  assign read_pointer_stalled  = read_pointer + 5'(queue_held & !out_valid);
  assign fill_ready            = fill + 6'(push_queued) - 6'(queue_held);
  assign fill_stalled          = fill + 6'(push_queued | push_waiting) - 6'(queue_held & !out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 6'd0;
    end else begin
      write_pointer <= out_ready ? write_pointer_ready : write_pointer_stalled;
      read_pointer  <= out_ready ? read_pointer_ready : read_pointer_stalled;
      fill          <= out_ready ? fill_ready : fill_stalled;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [WIDTH-1:0] next_word;
  logic             out_clk;

  assign next_word = queue_held ? entry[read_pointer] : incoming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= queue_held | push;
    end
  end

  lsf_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load & (queue_held | push)),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ctrl <= 1'b0;
      out_keep <= 4'd0;
      out_data <= 64'd0;
    end else begin
      out_ctrl <= next_word[68];
      out_keep <= next_word[67:64];
      out_data <= next_word[63:0];
    end
  end

  // ==========================================================================
  // Flow control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_space <= 1'b0;
    end else begin
      queue_space <= (7'(fill) + 7'(out_valid)) <= 7'(CAPACITY - IN_FLIGHT);
    end
  end

  assign queue_empty = !queue_held & !out_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Control words are only made after a drain, so they never meet a value.
  control_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ctrl_valid && (|value_valid)));
  // A write to a full queue means that IN_FLIGHT is below the values in flight
  queue_write_when_full : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(queue_push && !queue_pop && fill == 6'(DEPTH)));

endmodule
