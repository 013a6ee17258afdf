// ----------------------------------------------------------------------------
// tb_lsf_part_config.sv : unit testbench of the partition registers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_lsf_part_config;

  parameter int ACCESSES = 3000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [1:0]        part_id = '0;
  logic              cfg_valid = 1'b0;
  logic              cfg_write = 1'b0;
  logic [15:0]       cfg_addr = '0;
  logic [31:0]       cfg_wdata = '0;
  logic              cfg_rvalid;
  logic [31:0]       cfg_rdata;
  logic [16*12-1:0]  row_gain;
  logic [16*20-1:0]  row_noise;
  logic [1:0]        force_class;
  logic [15:0]       t_wide;
  logic [15:0]       t_mid;
  logic [8:0]        w_wide;
  logic [8:0]        w_mid;

  lsf_part_config dut (.*);

  always #3.90625 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [11:0] gain [16];
  logic [19:0] noise [16];
  logic [1:0]  force_model;
  logic [15:0] t_wide_model;
  logic [15:0] t_mid_model;
  logic [8:0]  w_wide_model;
  logic [8:0]  w_mid_model;

  bit          response;
  logic [31:0] response_data;
  int          errors;
  int          reads;
  int          answered;
  int          writes;

  task automatic reset_model();
    for (int r = 0; r < 16; r++) begin
      gain[r]  = 12'h100;
      noise[r] = 20'h0;
    end
    force_model  = 2'd0;
    t_wide_model = 16'h0100;
    t_mid_model  = 16'h0029;
    w_wide_model = 9'd256;
    w_mid_model  = 9'd128;
    response     = 1'b0;
  endtask

  // Returns whether this partition owns the address, and its contents.
  function automatic bit lookup(logic [15:0] address, output logic [31:0] data);
    int row;
    data = '0;
    row  = address[5:0];
    if (address >= 16'h0100 && address < 16'h0140 && row / 16 == part_id) begin
      data = 32'(gain[row % 16]);
      return 1'b1;
    end
    if (address >= 16'h0200 && address < 16'h0240 && row / 16 == part_id) begin
      data = 32'(noise[row % 16]);
      return 1'b1;
    end
    case (address)
      16'h0010: data = 32'(force_model);
      16'h0011: data = 32'(t_wide_model);
      16'h0012: data = 32'(t_mid_model);
      16'h0013: data = 32'(w_wide_model);
      16'h0014: data = 32'(w_mid_model);
      default:  return 1'b0;
    endcase
    return part_id == 2'd0;
  endfunction

  function automatic logic [8:0] weight_of(logic [31:0] data);
    return (data[8:0] > 9'd256) ? 9'd256 : data[8:0];
  endfunction

  task automatic write_model(logic [15:0] address, logic [31:0] data);
    int row;
    row = address[5:0];
    if (address >= 16'h0100 && address < 16'h0140 && row / 16 == part_id)
      gain[row % 16] = data[11:0];
    if (address >= 16'h0200 && address < 16'h0240 && row / 16 == part_id)
      noise[row % 16] = data[19:0];
    case (address)
      16'h0010: force_model  = data[1:0];
      16'h0011: t_wide_model = data[15:0];
      16'h0012: t_mid_model  = data[15:0];
      16'h0013: w_wide_model = weight_of(data);
      16'h0014: w_mid_model  = weight_of(data);
      default:  ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [15:0] draw_address();
    case ($urandom_range(0, 9))
      0, 1:    return 16'h0100 + 16'($urandom_range(0, 63));
      2, 3:    return 16'h0200 + 16'($urandom_range(0, 63));
      4, 5:    return 16'h0010 + 16'($urandom_range(0, 4));
      6:       return 16'h0140 + 16'($urandom_range(0, 191));
      7:       return 16'($urandom_range(0, 31));
      8:       return {4'($urandom), 12'h100 + 12'($urandom_range(0, 63))};
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [31:0] draw_data();
    case ($urandom_range(0, 5))
      0:       return 32'($urandom_range(250, 260));
      1:       return 32'd1 << $urandom_range(0, 31);
      default: return $urandom;
    endcase
  endfunction

  task automatic access();
    logic [31:0] data;
    cfg_valid = ($urandom_range(0, 3) != 0);
    cfg_write = $urandom_range(0, 1);
    cfg_addr  = draw_address();
    cfg_wdata = draw_data();
    response  = 1'b0;
    if (!cfg_valid)
      return;
    if (cfg_write) begin
      write_model(cfg_addr, cfg_wdata);
      writes++;
    end else begin
      response      = lookup(cfg_addr, data);
      response_data = data;
      reads++;
      answered += int'(response);
    end
  endtask

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    if (cfg_rvalid !== response || cfg_rdata !== (response ? response_data : 32'd0)) begin
      $display("ERROR partition %0d: rvalid %b rdata %h, expected %b %h",
               part_id, cfg_rvalid, cfg_rdata, response, response_data);
      errors++;
    end
    for (int r = 0; r < 16; r++) begin
      if (row_gain[r*12 +: 12] !== gain[r] || row_noise[r*20 +: 20] !== noise[r]) begin
        $display("ERROR partition %0d: row %0d gain %h noise %h, expected %h %h", part_id, r,
                 row_gain[r*12 +: 12], row_noise[r*20 +: 20], gain[r], noise[r]);
        errors++;
      end
    end
    if (force_class !== force_model || t_wide !== t_wide_model || t_mid !== t_mid_model ||
        w_wide !== w_wide_model || w_mid !== w_mid_model) begin
      $display("ERROR partition %0d: force %h thresholds %h %h weights %h %h, expected %h %h %h %h %h",
               part_id, force_class, t_wide, t_mid, w_wide, w_mid,
               force_model, t_wide_model, t_mid_model, w_wide_model, w_mid_model);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // One access in the next cycle, through the model
  task automatic present(bit is_write, logic [15:0] address, logic [31:0] data);
    logic [31:0] value;
    @(negedge clk);
    check_outputs();
    cfg_valid = 1'b1;
    cfg_write = is_write;
    cfg_addr  = address;
    cfg_wdata = data;
    response  = 1'b0;
    if (is_write) begin
      write_model(address, data);
    end else begin
      response      = lookup(address, value);
      response_data = value;
    end
  endtask

  task automatic idle();
    @(negedge clk);
    check_outputs();
    cfg_valid = 1'b0;
    response  = 1'b0;
  endtask

  task automatic directed();
    logic [15:0] gain_address;

    gain_address = 16'h0100 + 16'(16 * part_id + 7);

    // A READ right after a WRITE to the same register sees the new value,
    // and a WRITE right after a READ leaves the answer at the old one.
    present(1'b1, 16'h0011, 32'h0000_0200);
    present(1'b0, 16'h0011, 32'hFFFF_FFFF);
    present(1'b1, 16'h0011, 32'h0000_0333);
    present(1'b0, 16'h0011, 32'h0);
    present(1'b1, gain_address, 32'h0000_0ABC);
    present(1'b0, gain_address, 32'h0);
    present(1'b1, gain_address, 32'h0000_0123);
    idle();

    // The answer clears in the cycle after it, whatever follows
    present(1'b0, 16'h0014, 32'h0);
    present(1'b1, 16'h0014, 32'h0000_0077);
    present(1'b1, 16'h0013, 32'h0000_0101);
    idle();
    idle();

    // Reset in the cycle of a READ, then a READ in the first cycle after it
    present(1'b0, gain_address, 32'h0);
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_valid = 1'b0;
    reset_model();
    #1;
    check_outputs();
    @(negedge clk);
    check_outputs();
    rst_n = 1'b1;
    present(1'b0, gain_address, 32'h0);
    present(1'b0, 16'h0012, 32'h0);
    idle();

    // The scan enable opens every gate, so each register takes the write
    // data without a write.
    @(negedge clk);
    check_outputs();
    cfg_wdata = 32'h000A_5A5A;
    scan_en   = 1'b1;
    for (int r = 0; r < 16; r++) begin
      write_model(16'h0100 + 16'(16 * part_id + r), cfg_wdata);
      write_model(16'h0200 + 16'(16 * part_id + r), cfg_wdata);
    end
    for (int address = 16'h0010; address <= 16'h0014; address++) begin
      write_model(16'(address), cfg_wdata);
    end
    @(negedge clk);
    scan_en = 1'b0;
    check_outputs();
    idle();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int part = 0; part < 4; part++) begin
      @(negedge clk);
      rst_n     = 1'b0;
      cfg_valid = 1'b0;
      part_id   = 2'(part);
      reset_model();
      repeat (2) @(negedge clk);
      check_outputs();
      rst_n = 1'b1;

      for (int i = 0; i < ACCESSES; i++) begin
        @(negedge clk);
        check_outputs();
        access();
      end
      @(negedge clk);
      check_outputs();
      directed();
    end

    $display("%0d writes, %0d reads, %0d answered, %0d errors", writes, reads, answered, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
