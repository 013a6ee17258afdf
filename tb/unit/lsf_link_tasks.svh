// ----------------------------------------------------------------------------
// lsf_link_tasks.svh : link words and transfers for benches of lsf_top
// ----------------------------------------------------------------------------

// The including module declares clk, in_valid, in_ready, in_ctrl and in_data,
// and includes lsf_log_model.svh first.

function automatic logic [79:0] write_word(input logic [15:0] address, input logic [31:0] data);
  return {4'd2, 12'd0, address, 16'd0, data};
endfunction

function automatic logic [79:0] read_word(input logic [15:0] address, input logic [15:0] tag);
  return {4'd3, 12'd0, address, tag, 32'd0};
endfunction

function automatic logic [79:0] view_word(input logic [15:0] number, input logic [19:0] reference_count);
  return {4'd1, 28'd0, number, 12'd0, reference_count};
endfunction

function automatic logic [63:0] response(input logic [15:0] tag, input logic [31:0] data);
  return {4'd3, 12'd0, tag, data};
endfunction

// Offers a word from the next falling edge and returns after the rising
// edge that takes it, with in_valid still high.
task automatic offer_word(input bit control, input logic [79:0] word);
  @(negedge clk);
  in_valid = 1'b1;
  in_ctrl  = control;
  in_data  = word;
  @(posedge clk);
  while (!in_ready) @(posedge clk);
endtask

task automatic end_offer();
  @(negedge clk);
  in_valid = 1'b0;
  in_ctrl  = 1'b0;
endtask

task automatic send_word(input bit control, input logic [79:0] word);
  offer_word(control, word);
  end_offer();
endtask

task automatic send_write(input logic [15:0] address, input logic [31:0] data);
  send_word(1'b1, write_word(address, data));
endtask

task automatic send_read(input logic [15:0] address, input logic [15:0] tag);
  send_word(1'b1, read_word(address, tag));
endtask

task automatic send_view(input logic [15:0] number, input logic [19:0] reference_count);
  send_word(1'b1, view_word(number, reference_count));
endtask

// Every lane's table from the model
task automatic write_tables();
  for (int lane = 0; lane < 4; lane++) begin
    for (int i = 0; i < 256; i++) begin
      send_write(lsf_pkg::ADDR_LOG_BASE + 16'(256 * lane + i), table_model[i]);
    end
  end
endtask
