// ----------------------------------------------------------------------------
// lsf_mbist_engine.sv : March C- engine with signature register
// ----------------------------------------------------------------------------

module lsf_mbist_engine #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64,
  parameter int MEMORIES  = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,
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
  output logic                          busy,
  output logic                          done,
  output logic [MEMORIES-1:0]           fail,
  output logic [31:0]                   signature
);

  localparam int          SLICES         = (DATA_BITS + 31) / 32;
  localparam logic [31:0] SIGNATURE_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] SIGNATURE_SEED = 32'hFFFF_FFFF;
  localparam logic [2:0]  LAST_ELEMENT   = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    RAMP_UP,
    MARCH,
    RAMP_DOWN
  } state_t;

  state_t               state;
  logic                 ramp_count;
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
  logic [ADDR_BITS-1:0] address_next;

  assign element_down   = element >= 3'd3;
  assign element_single = (element == 3'd0) || (element == LAST_ELEMENT);
  assign op_last        = element_single || second_op;
  assign address_end    = element_down ? (address == '0) : (&address);
  assign address_next   = element_down ? address - 1'b1 : address + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      ramp_count  <= 1'b0;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      mem_bist_en <= '0;
      done        <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state       <= RAMP_UP;
            element     <= '0;
            second_op   <= 1'b0;
            address     <= '0;
            mem_bist_en <= select;
            done        <= 1'b0;
          end
        end

        // Two idle cycles after A_BIST_EN rises
        RAMP_UP: begin
          ramp_count <= !ramp_count;
          if (ramp_count) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!op_last) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_end) begin
              address <= address_next;
            end else if (element == LAST_ELEMENT) begin
              state <= RAMP_DOWN;
            end else begin
              element <= element + 1'b1;
              // The first down element starts where the last up element ended
              if (element != 3'd2) begin
                address <= address_next;
              end
            end
          end
        end

        // Two idle cycles before A_BIST_EN falls
        RAMP_DOWN: begin
          ramp_count <= !ramp_count;
          if (ramp_count) begin
            state       <= IDLE;
            mem_bist_en <= '0;
            done        <= 1'b1;
          end
        end
      endcase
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

  // ==========================================================================
  // Read check
  // ==========================================================================

  // The macro samples a read at the edge after it is presented, its data is
  // captured one edge later with no logic in front, and checked after that.
  logic                          read_sampled;
  logic                          read_sampled_one;
  logic                          read_captured;
  logic                          read_captured_one;
  logic [MEMORIES*DATA_BITS-1:0] read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled      <= 1'b0;
      read_sampled_one  <= 1'b0;
      read_captured     <= 1'b0;
      read_captured_one <= 1'b0;
    end else begin
      read_sampled      <= mem_ren;
      read_sampled_one  <= expect_one;
      read_captured     <= read_sampled;
      read_captured_one <= read_sampled_one;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= mem_dout;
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
  always_ff @(posedge clk or negedge rst_n) begin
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
