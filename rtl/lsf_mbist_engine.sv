// ----------------------------------------------------------------------------
// lsf_mbist_engine.sv : March C- engine with signature register
// ----------------------------------------------------------------------------

module lsf_mbist_engine #(
  parameter int ADDR_BITS     = 9,
  parameter int DATA_BITS     = 64,
  parameter int MEMORIES      = 3,
  parameter int READ_DELAY    = 0,
  parameter bit DOUT_CAPTURED = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          bist_mode,
  input  logic                          start,
  input  logic                          clear,
  input  logic [MEMORIES-1:0]           select,
  output logic [MEMORIES-1:0]           mem_bist_en,
  output logic                          mem_men,
  output logic                          mem_wen,
  output logic                          mem_ren,
  output logic [ADDR_BITS-1:0]          mem_addr,
  output logic [DATA_BITS-1:0]          mem_din,
  input  logic [MEMORIES*DATA_BITS-1:0] mem_dout,
  output logic [MEMORIES-1:0]           next_bist_en,
  output logic                          next_men,
  output logic                          next_wen,
  output logic                          next_ren,
  output logic [ADDR_BITS-1:0]          next_addr,
  output logic                          next_write_one,
  output logic                          busy,
  output logic                          done,
  output logic [MEMORIES-1:0]           fail,
  output logic [31:0]                   signature
);

  localparam int          SLICES         = (DATA_BITS + 31) / 32;
  localparam logic [31:0] SIGNATURE_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] SIGNATURE_SEED = 32'hFFFF_FFFF;
  localparam logic [2:0]  LAST_ELEMENT   = 3'd5;
  localparam int          RAMP_BITS      = $clog2(READ_DELAY + 2);

  typedef enum logic [1:0] {
    IDLE,
    RAMP_UP,
    MARCH,
    RAMP_DOWN
  } state_t;

  state_t               state;
  logic [RAMP_BITS-1:0] ramp_count;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;

  // ==========================================================================
  // March C- sequence
  // ==========================================================================

  // Elements 0 to 5: up w0, up r0w1, up r1w0, down r0w1, down r1w0, down r0
  logic                 element_down;
  logic                 element_single;
  logic                 op_last;
  logic                 address_end;
  logic [ADDR_BITS-1:0] address_step;

  assign element_down   = element >= 3'd3;
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign op_last        = element_single || second_op;
  assign address_end    = element_down ? (address == '0) : (&address);
  assign address_step   = element_down ? address - 1'b1 : address + 1'b1;

  state_t               state_next;
  logic [RAMP_BITS-1:0] ramp_count_next;
  logic [2:0]           element_next;
  logic                 second_op_next;
  logic [ADDR_BITS-1:0] address_next;
  logic [MEMORIES-1:0]  bist_en_next;
  logic                 done_next;

  always_comb begin
    state_next      = state;
    ramp_count_next = ramp_count;
    element_next    = element;
    second_op_next  = second_op;
    address_next    = address;
    bist_en_next    = mem_bist_en;
    done_next       = done;

    case (state)
      IDLE: begin
        if (start) begin
          state_next     = RAMP_UP;
          element_next   = '0;
          second_op_next = 1'b0;
          address_next   = '0;
          bist_en_next   = select;
          done_next      = 1'b0;
        end
      end

      // Two idle cycles after A_BIST_EN rises
      RAMP_UP: begin
        ramp_count_next = ramp_count + 1'b1;
        if (ramp_count == RAMP_BITS'(1)) begin
          ramp_count_next = '0;
          state_next      = MARCH;
        end
      end

      MARCH: begin
        if (!op_last) begin
          second_op_next = 1'b1;
        end else begin
          second_op_next = 1'b0;
          if (!address_end) begin
            address_next = address_step;
          end else if (element == LAST_ELEMENT) begin
            state_next = RAMP_DOWN;
          end else begin
            element_next = element + 1'b1;
            // The first down element starts where the last up element ended
            if (element != 3'd2) begin
              address_next = address_step;
            end
          end
        end
      end

      // Two idle cycles before A_BIST_EN falls, and the read delay, so that
      // the last read is checked before done
      RAMP_DOWN: begin
        ramp_count_next = ramp_count + 1'b1;
        if (ramp_count == RAMP_BITS'(1 + READ_DELAY)) begin
          ramp_count_next = '0;
          state_next      = IDLE;
          bist_en_next    = '0;
          done_next       = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      ramp_count  <= '0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      mem_bist_en <= '0;
      done        <= 1'b0;
    end else begin
      state       <= state_next;
      ramp_count  <= ramp_count_next;
      element     <= element_next;
      second_op   <= second_op_next;
      address     <= address_next;
      mem_bist_en <= bist_en_next;
      done        <= done_next;
    end
  end

  // Access decode
  logic write_op;
  logic write_one;
  logic expect_one;

  assign write_op   = (element == 3'd0) || second_op;
  assign write_one  = (element == 3'd1) || (element == 3'd3);
  assign expect_one = (element == 3'd2) || (element == 3'd4);

  assign mem_men  = state == MARCH;
  assign mem_wen  = mem_men && write_op;
  assign mem_ren  = mem_men && !write_op;
  assign mem_addr = address;
  assign mem_din  = {DATA_BITS{write_one}};
  assign busy     = state != IDLE;

  // The access of the next cycle, for BIST port registers beside the macros.
  logic next_write_op;

  assign next_write_op  = (element_next == 3'd0) || second_op_next;
  assign next_bist_en   = bist_en_next;
  assign next_men       = state_next == MARCH;
  assign next_wen       = next_men && next_write_op;
  assign next_ren       = next_men && !next_write_op;
  assign next_addr      = address_next;
  assign next_write_one = (element_next == 3'd1) || (element_next == 3'd3);

  // ==========================================================================
  // Read check
  // ==========================================================================

  // The macro samples a read at the edge after it is presented, its data is
  // captured one edge later with no logic in front, and checked after that.
  // READ_DELAY counts the cycles that registers at the macro add to this.
  logic [READ_DELAY:0]           read_sampled;
  logic [READ_DELAY:0]           read_sampled_one;
  logic                          read_captured;
  logic                          read_captured_one;
  logic [MEMORIES*DATA_BITS-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled      <= '0;
      read_sampled_one  <= '0;
      read_captured     <= 1'b0;
      read_captured_one <= 1'b0;
    end else begin
      read_sampled[0]     <= mem_ren;
      read_sampled_one[0] <= expect_one;
      for (int stage = 1; stage <= READ_DELAY; stage++) begin
        read_sampled[stage]     <= read_sampled[stage-1];
        read_sampled_one[stage] <= read_sampled_one[stage-1];
      end
      read_captured     <= read_sampled[READ_DELAY];
      read_captured_one <= read_sampled_one[READ_DELAY];
    end
  end

  // Data and results are clocked only in BIST mode, which is registered and
  // stays high from before the start until well after the last signature
  // step. The read flags above stay on the free clock, so they always fall.
  // The gate also opens in reset, because a two-state simulator that starts
  // with the reset low sees no edge to clear the results.
  logic result_clk;

  lsf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (bist_mode || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Capture flops beside the macros replace the read data register when
  // DOUT_CAPTURED is set. They load at the same edge, so the flags match.
  if (DOUT_CAPTURED) begin : g_captured
    assign read_data = mem_dout;
  end else begin : g_register
    always_ff @(posedge result_clk) begin
      read_data <= mem_dout;
    end
  end

  // Mismatch per memory
  logic [MEMORIES-1:0] mismatch;

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (read_captured_one) begin
        mismatch[m] = !(&read_data[m*DATA_BITS +: DATA_BITS]);
      end else begin
        mismatch[m] = |read_data[m*DATA_BITS +: DATA_BITS];
      end
    end
  end

  // Signature step
  // Every 32-bit slice of every memory word takes one step, memory 0 first and
  // low slice first. A memory not under test feeds zeros.
  logic [31:0] signature_next;

  always_comb begin
    logic [SLICES*32-1:0] word;
    signature_next = signature;
    for (int m = 0; m < MEMORIES; m++) begin
      word = '0;
      if (mem_bist_en[m]) begin
        word[DATA_BITS-1:0] = read_data[m*DATA_BITS +: DATA_BITS];
      end
      for (int s = 0; s < SLICES; s++) begin
        signature_next = {signature_next[30:0], 1'b0}
                       ^ (signature_next[31] ? SIGNATURE_POLY : 32'h0)
                       ^ word[s*32 +: 32];
      end
    end
  end

  // Results
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= '0;
      signature <= SIGNATURE_SEED;
    end else if (clear) begin
      fail      <= '0;
      signature <= SIGNATURE_SEED;
    end else if (read_captured) begin
      fail      <= fail | (mismatch & mem_bist_en);
      signature <= signature_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  start_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    start |-> state == IDLE);

  access_only_enabled : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mem_men |-> (mem_bist_en != '0) && $past(mem_bist_en != '0, 2));

endmodule
