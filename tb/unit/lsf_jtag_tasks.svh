// ----------------------------------------------------------------------------
// lsf_jtag_tasks.svh : test access port driver tasks for benches
// ----------------------------------------------------------------------------

// The including module declares tck, tms, tdi and tdo. TMS and TDI change on
// the falling edge of tck and TDO is sampled on the rising edge. Each step
// returns 1 ns after the rising edge, so that callers see its register updates.

task automatic jtag_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
  #1;
endtask

// Five cycles with TMS high, then Run-Test/Idle
task automatic jtag_reset();
  logic unused;
  repeat (5) jtag_step(1'b1, 1'b0, unused);
  jtag_step(1'b0, 1'b0, unused);
endtask

// From Run-Test/Idle through Shift-xR and back to Run-Test/Idle
task automatic jtag_shift(input bit instruction_path, input int length,
                          input logic [159:0] data_in, output logic [159:0] data_out);
  logic unused;
  data_out = '0;
  jtag_step(1'b1, 1'b0, unused);
  if (instruction_path) begin
    jtag_step(1'b1, 1'b0, unused);
  end
  jtag_step(1'b0, 1'b0, unused);
  jtag_step(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) begin
    jtag_step(i == length - 1, data_in[i], data_out[i]);
  end
  jtag_step(1'b1, 1'b0, unused);
  jtag_step(1'b0, 1'b0, unused);
endtask

task automatic jtag_instruction(input logic [3:0] code, output logic [3:0] captured);
  logic [159:0] data_out;
  jtag_shift(1'b1, 4, 160'(code), data_out);
  captured = data_out[3:0];
endtask

task automatic jtag_data(input int length, input logic [159:0] data_in,
                         output logic [159:0] data_out);
  jtag_shift(1'b0, length, data_in, data_out);
endtask

// Instruction scan, then a data scan of zeros
task automatic jtag_read(input logic [3:0] code, input int length, output logic [159:0] value);
  logic [3:0] captured;
  jtag_instruction(code, captured);
  jtag_data(length, '0, value);
endtask

task automatic jtag_mbist_request(input logic bit_value);
  logic [3:0]   captured;
  logic [159:0] unused;
  jtag_instruction(lsf_pkg::IR_MBIST_START, captured);
  jtag_data(1, 160'(bit_value), unused);
endtask
