// ----------------------------------------------------------------------------
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv : 512x64 SRAM model with a stuck bit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [512];
  logic [63:0] read_register;

  bit          faulty = 1'b0;
  int          fault_address = 171;
  int          fault_bit = 37;
  int          fault_value = 1;

  // ==========================================================================
  // Fault selection
  // ==========================================================================

  // The instance whose path holds every comma-separated part of
  // +fault_instance gets one cell stuck at +fault_value, in word
  // +fault_address and bit +fault_bit. Without +fault_instance the model is
  // fault-free and follows the operation table of the macro's datasheet.

  function automatic bit path_holds(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) begin
      return part.len() == 0;
    end
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string parts;
    string path;
    int    first;
    path = $sformatf("%m");
    if ($value$plusargs("fault_instance=%s", parts)) begin
      faulty = 1'b1;
      first  = 0;
      for (int i = 0; i <= parts.len(); i++) begin
        if (i == parts.len() || parts[i] == ",") begin
          if (!path_holds(path, parts.substr(first, i - 1))) begin
            faulty = 1'b0;
          end
          first = i + 1;
        end
      end
    end
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_value=%d", fault_value));
    if (faulty) begin
      $display("planted fault: %s word %0d bit %0d stuck at %0d", path, fault_address,
               fault_bit, fault_value);
    end
  end

  // ==========================================================================
  // Port selection by A_BIST_EN
  // ==========================================================================

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // ==========================================================================
  // Array
  // ==========================================================================

  // The stuck cell keeps its value whatever is written to it
  function automatic logic [63:0] with_fault(logic [63:0] word, logic [8:0] word_address);
    if (faulty && int'(word_address) == fault_address) begin
      word[fault_bit] = fault_value[0];
    end
    return word;
  endfunction

  // Write, read and write-through, with the bit mask on writes
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= with_fault((memory[address] & ~mask) | (data & mask), address);
      if (read) begin
        read_register <= with_fault((memory[address] & ~mask) | (data & mask), address);
      end
    end else if (enable && read) begin
      read_register <= with_fault(memory[address], address);
    end
  end

  assign A_DOUT = read_register;

endmodule
