// ----------------------------------------------------------------------------
// lsf_reset_sync.sv : asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module lsf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan test takes the reset straight from the pin. A kit multiplexer keeps
  // the bypass one cell, so synthesis cannot build it of gates that could
  // pulse the clears when test_mode and the reset change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage[1]),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
