// ----------------------------------------------------------------------------
// lsf_log_model.svh : log table and attenuation model for benches
// ----------------------------------------------------------------------------

localparam int LN2 = 726817;

logic [31:0] table_model [256];

// Segment values and slopes as the interface document gives them
task automatic build_table();
  real segment [257];
  for (int i = 0; i <= 256; i++) begin
    segment[i] = $floor($ln(1.0 + real'(i) / 256.0) * 1048576.0 + 0.5);
  end
  for (int i = 0; i < 256; i++) begin
    table_model[i][19:0]  = 20'(longint'(segment[i]));
    table_model[i][31:20] = (i == 255) ? 12'(LN2 - longint'(segment[255]))
                                       : 12'(longint'(segment[i + 1] - segment[i]));
  end
endtask

function automatic longint ln_model(input int unsigned count);
  int     position;
  int     normalized;
  longint word;
  position = 0;
  for (int bit_index = 0; bit_index < 20; bit_index++) begin
    if (count[bit_index]) position = bit_index;
  end
  normalized = (count << (19 - position)) & 32'hFFFFF;
  word       = table_model[(normalized >> 11) & 8'hFF];
  return longint'(position) * LN2 + (word & 32'hFFFFF) + (((word >> 20) * (normalized & 11'h7FF)) >> 11);
endfunction

function automatic int unsigned value_model(input int unsigned count, input longint reference);
  longint difference;
  if (count == 0) return 16'hFFFF;
  difference = reference - ln_model(count);
  if (difference <= 0) return 0;
  difference = (difference + 128) >> 8;
  return (difference > 16'hFFFF) ? 16'hFFFF : int'(difference);
endfunction
