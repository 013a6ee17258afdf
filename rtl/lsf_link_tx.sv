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
  // flight when in_ready falls. in_ready falls two cycles after the fill that
  // caused it (the space flop here, then the in_ready flop), so words accepted
  // up to one cycle after the fill is seen still come. Each of them leaves the
  // pipeline within the 28-cycle latency bound, and at most one beat a cycle
  // is written, so 29 words can arrive after the fill is seen. With 32 queue
  // entries and the output register the capacity is 33, and in_ready stays
  // high while at most 4 words are held.
  localparam int DEPTH     = 32;
  localparam int CAPACITY  = DEPTH + 1;
  localparam int IN_FLIGHT = 29;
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
  logic [DEPTH-1:0] entry_clk;

  assign queue_held = fill != 6'd0;
  assign out_load   = !out_valid | out_ready;
  assign queue_pop  = out_load & queue_held;
  assign queue_push = push & !(out_load & !queue_held);

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic [WIDTH-1:0] stored;

    lsf_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (queue_push & (write_pointer == 5'(slot))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    always_ff @(posedge entry_clk[slot]) begin
      stored <= incoming;
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      fill          <= 6'd0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill <= fill + 6'(queue_push) - 6'(queue_pop);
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
  assert property (@(posedge clk) disable iff (!rst_n) !(ctrl_valid && (|value_valid)));
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && !queue_pop && fill == 6'(DEPTH)));

endmodule
