// ----------------------------------------------------------------------------
// sram_bist_pkg.sv : tally shared by the SRAM BIST monitors
// ----------------------------------------------------------------------------

package sram_bist_pkg;

  // Macros with A_BIST_EN high at each clock edge, keyed by time in ps
  int unsigned enabled_at [longint];
  int unsigned most_enabled = 0;

  function automatic void count_enabled(longint now_ps);
    enabled_at[now_ps]++;
    if (enabled_at[now_ps] > most_enabled)
      most_enabled = enabled_at[now_ps];
  endfunction

endpackage
