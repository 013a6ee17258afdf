// ----------------------------------------------------------------------------
// lsf_vector_loop.svh : vector loop of the data-path unit benches
// ----------------------------------------------------------------------------

// The including module declares clk, rst_n, in_valid, cycle, checked, sent
// and VECTORS, and the tasks check_outputs, drop_in_flight and next_vector.

task automatic run_vectors();
  repeat (3) @(negedge clk);
  rst_n = 1'b1;

  for (cycle = 0; checked < VECTORS && cycle < 4 * VECTORS; cycle++) begin
    @(negedge clk);
    check_outputs();

    // Reset in mid-traffic drops every vector in flight
    rst_n = (cycle != VECTORS / 4);
    if (!rst_n) begin
      drop_in_flight();
    end

    next_vector();
    sent += int'(in_valid);
  end
endtask
