// ----------------------------------------------------------------------------
// sram_bist_monitor.sv : BIST port activity of one SRAM macro
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sram_bist_monitor #(
  parameter int ADDR_BITS = 9
) (
  input logic                 clock,
  input logic                 bist_en,
  input logic                 men,
  input logic                 wen,
  input logic                 ren,
  input logic [ADDR_BITS-1:0] addr
);

  localparam int WORDS = 1 << ADDR_BITS;

  longint writes = 0;
  longint reads = 0;
  longint unknown_cycles = 0;
  bit     written [WORDS];
  bit     read    [WORDS];

  longint last_edge_ps = -1;

  // Counts only what the macro takes through its BIST port, once a time step.
  // A gated clock can rise more than once in a step of a netlist without
  // delays, and an edge from or to an unknown level is no access.
  always @(posedge clock) begin
    automatic longint now_ps = longint'($realtime * 1000.0);
    if (clock === 1'b1 && now_ps != last_edge_ps && bist_en === 1'b1) begin
      last_edge_ps = now_ps;
      sram_bist_pkg::count_enabled(now_ps);
      if ($isunknown({men, wen, ren}) || (men === 1'b1 && $isunknown(addr))) begin
        unknown_cycles++;
      end else if (men) begin
        if (wen) begin
          writes++;
          written[addr] = 1'b1;
        end else if (ren) begin
          reads++;
          read[addr] = 1'b1;
        end
      end
    end
  end

  function automatic int covered(input bit seen [WORDS]);
    int count = 0;
    foreach (seen[i])
      count += seen[i];
    return count;
  endfunction

  final begin
    $display("SRAM-BIST %m words %0d writes %0d reads %0d written %0d read %0d unknown %0d most_enabled %0d",
             WORDS, writes, reads, covered(written), covered(read), unknown_cycles,
             sram_bist_pkg::most_enabled);
  end

endmodule
