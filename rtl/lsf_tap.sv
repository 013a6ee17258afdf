// ----------------------------------------------------------------------------
// lsf_tap.sv : IEEE 1149.1 test access port controller
// ----------------------------------------------------------------------------

module lsf_tap
  import lsf_pkg::*;
(
  input  logic         tck,
  input  logic         trst_n,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         bist_toggle,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic [15:0]  mbist_fail,
  input  logic [159:0] mbist_signature
);

  localparam int DATA_BITS = 160;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic tap_rst_n;
  logic core_rst_n;

  lsf_reset_sync u_tap_reset (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tap_rst_n)
  );

  // The request toggle and the status copies follow the core reset, so that
  // neither reset alone can make a request edge or leave a stale done.
  lsf_reset_sync u_core_reset (
    .clk       (tck),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Controller
  // ==========================================================================

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The update stages load on the falling edge in Update-IR and Update-DR,
  // as IEEE 1149.1 requires.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ==========================================================================
  // BIST status from the core clock
  // ==========================================================================

  logic running_synced;
  logic done_synced;

  lsf_sync #(.WIDTH(2)) u_status_sync (
    .clk   (tck),
    .rst_n (core_rst_n),
    .d     ({mbist_running, mbist_done}),
    .q     ({running_synced, done_synced})
  );

  // Fail flags and signatures are held still while done is set, so they are
  // only sampled behind the synchronized done and read as zero otherwise.
  logic [15:0]  fail_qualified;
  logic [159:0] signature_qualified;

  assign fail_qualified      = done_synced ? mbist_fail : 16'h0;
  assign signature_qualified = done_synced ? mbist_signature : 160'h0;

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // One shift register serves every data register, with TDI entering at the
  // top bit of the selected one.
  logic [DATA_BITS-1:0] data_shift;
  logic [DATA_BITS-1:0] data_capture;
  logic [DATA_BITS-1:0] data_shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE:       data_capture = DATA_BITS'(IDCODE_VALUE);
      IR_MBIST_STATUS: data_capture = DATA_BITS'({fail_qualified, running_synced, done_synced});
      IR_MBIST_SIG:    data_capture = signature_qualified;
      default:         data_capture = '0;
    endcase
  end

  always_comb begin
    data_shifted = {tdi, data_shift[DATA_BITS-1:1]};
    case (instruction)
      IR_IDCODE:       data_shifted[31] = tdi;
      IR_MBIST_STATUS: data_shifted[17] = tdi;
      IR_MBIST_SIG:    ;
      default:         data_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // The request flips on the falling edge in Update-DR, so that a trst_n
  // arriving later in that state cannot cancel a request already made.
  always_ff @(negedge tck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_START && data_shift[0]) begin
      bist_toggle <= !bist_toggle;
    end
  end

  // ==========================================================================
  // Test data out
  // ==========================================================================

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
