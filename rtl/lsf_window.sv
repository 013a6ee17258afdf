// ----------------------------------------------------------------------------
// lsf_window.sv : neighborhood gather and sorter padding
// ----------------------------------------------------------------------------

module lsf_window
  import lsf_pkg::*;
#(
  parameter int COUNT = WIDE_SAMPLES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic [1:0]             issue_slot,
  input  logic [3:0]             issue_row,
  input  logic [1:0]             issue_class,
  input  logic [8:0]             issue_weight,
  input  logic                   use_prev,
  input  logic [4*18*20-1:0]     current_store,
  input  logic [4*18*20-1:0]     previous_store,
  output logic                   gather_valid,
  output logic [COUNT*20-1:0]    gather_keys,
  output logic [30:0]            gather_side
);

  // Previous-view samples by 3x3 position (3 * row + channel, row above
  // first): center, above, below, before, after, then the four corners.
  localparam int ORDER [9] = '{4, 1, 7, 3, 5, 0, 2, 6, 8};

  // ==========================================================================
  // Row selection within each slot
  // ==========================================================================

  // Shifting the slot down by the row in four binary steps and keeping the
  // three lowest entries shares the muxes of the three rows.
  function automatic logic [2:0][19:0] window_rows(input logic [18*20-1:0] column, input logic [3:0] row);
    logic [17:0][19:0] shifted;

    shifted = column;
    for (int step = 3; step >= 0; step--) begin
      if (row[step]) begin
        for (int index = 0; index + (1 << step) < 18; index++) begin
          shifted[index] = shifted[index + (1 << step)];
        end
      end
    end
    return shifted[2:0];
  endfunction

  logic [3:0][2:0][19:0] current_rows;
  logic [3:0][2:0][19:0] previous_rows;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      current_rows[slot]  = window_rows(current_store[slot*360 +: 360], issue_row);
      previous_rows[slot] = window_rows(previous_store[slot*360 +: 360], issue_row);
    end
  end

  // ==========================================================================
  // Channel selection
  // ==========================================================================

  logic [8:0][19:0] current_block;
  logic [8:0][19:0] previous_block;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int channel = 0; channel < 3; channel++) begin
        current_block[3*row + channel]  = current_rows[2'(issue_slot + 2'(channel) - 2'd1)][row];
        previous_block[3*row + channel] = previous_rows[2'(issue_slot + 2'(channel) - 2'd1)][row];
      end
    end
  end

  // ==========================================================================
  // Padding by class
  // ==========================================================================

  // A single sample keeps key 4 and a 3x3 window keys 0 to 8. The other
  // keys take the low pads first, then the high pads.
  function automatic bit single_low(int key);
    int place;
    place = (key < 4) ? key : key - 1;
    return place < (COUNT - 1) / 2;
  endfunction

  function automatic bit mid_low(int key);
    return (key - 9) < (COUNT - 9) / 2;
  endfunction

  logic [COUNT-1:0][19:0] keys;

  always_comb begin
    for (int key = 0; key < COUNT; key++) begin
      if (key < 9) begin
        keys[key] = current_block[key];
      end else if (use_prev) begin
        keys[key] = previous_block[ORDER[key - 9]];
      end else begin
        keys[key] = current_block[ORDER[key - 9]];
      end

      if (issue_class == CLASS_SINGLE) begin
        if (key != 4) begin
          keys[key] = single_low(key) ? 20'h00000 : 20'hFFFFF;
        end
      end else if (issue_class == CLASS_MID) begin
        if (key >= 9) begin
          keys[key] = mid_low(key) ? 20'h00000 : 20'hFFFFF;
        end
      end
    end
  end

  // ==========================================================================
  // Gather register
  // ==========================================================================

  logic gated_clk;

  lsf_clock_gate u_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gather_keys <= keys;
    gather_side <= {issue_class, issue_weight, current_block[4]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= issue_valid;
    end
  end

endmodule
