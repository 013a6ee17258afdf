// ----------------------------------------------------------------------------
// reset_x_pkg.sv : unknown-value tally of output groups
// ----------------------------------------------------------------------------

package reset_x_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    IN_RESET,
    RELEASED
  } phase_t;

  class output_group;

    string   level;
    string   name;
    string   signals;
    bit      judged;
    int      samples [2];
    int      unknown [2];
    realtime first_unknown_ns;
    string   first_value;

    function new(string level, string name, string signals, bit judged);
      this.level   = level;
      this.name    = name;
      this.signals = signals;
      this.judged  = judged;
      first_unknown_ns = -1.0;
    endfunction

    // The value comes as text, so one tally serves groups of any width.
    function void sample(phase_t phase, bit is_unknown, string value);
      samples[phase]++;
      if (is_unknown) begin
        unknown[phase]++;
        if (first_unknown_ns < 0.0) begin
          first_unknown_ns = $realtime;
          first_value = value;
        end
      end
    endfunction

    // Left-aligned columns without the non-standard minus flag
    static function string pad(string text, int width);
      string padded = text;
      while (padded.len() < width)
        padded = {padded, " "};
      return padded;
    endfunction

    function bit failed();
      return judged && (unknown[IN_RESET] != 0 || unknown[RELEASED] != 0 || samples[RELEASED] == 0);
    endfunction

    function void report();
      string verdict;
      if (!judged)
        verdict = "data, not judged";
      else
        verdict = failed() ? "FAIL" : "pass";
      $display("%s %s %s unknown in reset %s released %s %s", pad(level, 8), pad(name, 20), pad(signals, 40),
               pad($sformatf("%0d/%0d", unknown[IN_RESET], samples[IN_RESET]), 7),
               pad($sformatf("%0d/%0d", unknown[RELEASED], samples[RELEASED]), 9), verdict);
      if (first_unknown_ns >= 0.0)
        $display("%s %s first unknown at %0d ps: %s", pad(level, 8), pad(name, 20),
                 longint'(first_unknown_ns * 1000.0), first_value);
    endfunction

  endclass

endpackage
