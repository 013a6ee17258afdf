// ----------------------------------------------------------------------------
// lsf_log.sv : log lane, table lookup and interpolation
// ----------------------------------------------------------------------------

module lsf_log
  import lsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // Filtered value from the partition
  input  logic        flt_valid,
  input  logic [19:0] flt_data,

  // Reference
  input  logic        ref_start,
  input  logic [19:0] ref_count,
  input  logic [23:0] ref_value,
  output logic        ref_valid,
  output logic [23:0] ref_result,

  // Attenuation value
  output logic        value_valid,
  output logic [15:0] value,
  output logic        busy,

  // Table port
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic [31:0] table_rdata,

  // Memory BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_dout
);

  // ==========================================================================
  // Spine collection
  // ==========================================================================

  logic        count_valid;
  logic        count_ref;
  logic [19:0] count;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      count_ref   <= 1'b0;
    end else begin
      count_valid <= flt_valid | ref_start;
      count_ref   <= ref_start;
    end
  end

  lsf_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (flt_valid | ref_start),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    count <= ref_start ? ref_count : flt_data;
  end

  // ==========================================================================
  // Leading-one normalization
  // ==========================================================================

  logic        count_zero;
  logic [4:0]  position;
  logic [19:0] normalized;
  logic [7:0]  index;
  logic [10:0] rest;
  logic        lookup;

  always_comb begin
    position = 5'd0;
    for (int bit_index = 1; bit_index < 20; bit_index++) begin
      if (count[bit_index]) begin
        position = 5'(bit_index);
      end
    end
  end

  assign count_zero = count == 20'd0;
  assign normalized = count << (5'd19 - position);
  assign index      = normalized[18:11];
  assign rest       = normalized[10:0];
  assign lookup     = count_valid & !count_zero;

  // ==========================================================================
  // Table port registers
  // ==========================================================================

  // Every table input comes straight from a register of this lane, so that
  // the register can be placed beside the macro. Only the enables that could
  // access the macro in scan shift are gated by test_mode after it.
  logic        table_read;
  logic        table_load;
  logic        port_men;
  logic        port_wen;
  logic        port_ren;
  logic [7:0]  port_addr;
  logic [31:0] port_din;
  logic        port_addr_clk;
  logic        port_din_clk;

  assign table_read = table_valid & !table_write;
  assign table_load = table_valid & table_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
    end else begin
      port_men <= lookup | table_valid;
      port_wen <= table_load;
      port_ren <= lookup | table_read;
    end
  end

  lsf_clock_gate u_port_addr_gate (
    .clk       (clk),
    .enable    (lookup | table_valid),
    .scan_en   (scan_en),
    .gated_clk (port_addr_clk)
  );

  always_ff @(posedge port_addr_clk) begin
    port_addr <= table_valid ? table_addr : index;
  end

  lsf_clock_gate u_port_din_gate (
    .clk       (clk),
    .enable    (table_load),
    .scan_en   (scan_en),
    .gated_clk (port_din_clk)
  );

  always_ff @(posedge port_din_clk) begin
    port_din <= table_wdata;
  end

  // BIST port registers
  // They are clocked while the engine or the register holds A_BIST_EN, so
  // the fall of the engine's enable is still taken.
  logic        port_bist_en;
  logic        port_bist_men;
  logic        port_bist_wen;
  logic        port_bist_ren;
  logic [7:0]  port_bist_addr;
  logic [31:0] port_bist_din;
  logic        port_bist_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bist_en <= 1'b0;
    end else begin
      port_bist_en <= bist_en;
    end
  end

  lsf_clock_gate u_port_bist_gate (
    .clk       (clk),
    .enable    (bist_en | port_bist_en),
    .scan_en   (scan_en),
    .gated_clk (port_bist_clk)
  );

  always_ff @(posedge port_bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bist_men <= 1'b0;
      port_bist_wen <= 1'b0;
      port_bist_ren <= 1'b0;
    end else begin
      port_bist_men <= bist_men;
      port_bist_wen <= bist_wen;
      port_bist_ren <= bist_ren;
    end
  end

  always_ff @(posedge port_bist_clk) begin
    port_bist_addr <= bist_addr;
    port_bist_din  <= bist_din;
  end

  // ==========================================================================
  // Table
  // ==========================================================================

  logic [31:0] table_dout;

  lsf_sram_256x32 u_table (
    .clk       (clk),
    .men       (port_men & !test_mode),
    .wen       (port_wen),
    .ren       (port_ren),
    .addr      (port_addr),
    .din       (port_din),
    .dout      (table_dout),
    .bist_en   (port_bist_en & !test_mode),
    .bist_men  (port_bist_men & !test_mode),
    .bist_wen  (port_bist_wen),
    .bist_ren  (port_bist_ren),
    .bist_addr (port_bist_addr),
    .bist_din  (port_bist_din)
  );

  // A read on either port is captured in the next cycle
  logic macro_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= port_bist_en ? (port_bist_men & port_bist_ren) : (port_men & port_ren);
    end
  end

  // ==========================================================================
  // Stage 1: exponent and interpolation fraction
  // ==========================================================================

  logic        norm_valid;
  logic        norm_ref;
  logic        norm_zero;
  logic [4:0]  norm_position;
  logic [10:0] norm_rest;
  logic        norm_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
      norm_ref   <= 1'b0;
    end else begin
      norm_valid <= count_valid;
      norm_ref   <= count_ref;
    end
  end

  lsf_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (count_valid),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    norm_zero     <= count_zero;
    norm_position <= position;
    norm_rest     <= rest;
  end

  // ==========================================================================
  // Stage 2: table read
  // ==========================================================================

  logic        read_valid;
  logic        read_ref;
  logic        read_zero;
  logic [4:0]  read_position;
  logic [10:0] read_rest;
  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_ref   <= 1'b0;
    end else begin
      read_valid <= norm_valid;
      read_ref   <= norm_ref;
    end
  end

  lsf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (norm_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_zero     <= norm_zero;
    read_position <= norm_position;
    read_rest     <= norm_rest;
  end

  // ==========================================================================
  // Stage 3: table word capture and exponent term
  // ==========================================================================

  // The table word is captured straight from the macro output, with nothing
  // in front of the flop, because the read takes most of the period.
  logic        segment_valid;
  logic        segment_ref;
  logic        segment_zero;
  logic [23:0] segment_base;
  logic [10:0] segment_rest;
  logic [31:0] segment_word;
  logic        segment_clk;
  logic        word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_ref   <= 1'b0;
    end else begin
      segment_valid <= read_valid;
      segment_ref   <= read_ref;
    end
  end

  lsf_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    segment_zero <= read_zero;
    segment_base <= 24'(read_position) * 24'(LN2);
    segment_rest <= read_rest;
  end

  lsf_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (macro_read),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    segment_word <= table_dout;
  end

  assign table_rdata = segment_word;
  assign bist_dout   = segment_word;

  // ==========================================================================
  // Stage 4: segment sum and interpolation product
  // ==========================================================================

  logic [11:0] slope;
  logic [22:0] product;
  logic        ln_valid;
  logic        ln_ref;
  logic        ln_zero;
  logic [23:0] ln_partial;
  logic [11:0] ln_fraction;
  logic        ln_clk;

  assign slope   = segment_word[31:20];
  assign product = slope * segment_rest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_valid <= 1'b0;
      ln_ref   <= 1'b0;
    end else begin
      ln_valid <= segment_valid;
      ln_ref   <= segment_ref;
    end
  end

  lsf_clock_gate u_ln_gate (
    .clk       (clk),
    .enable    (segment_valid),
    .scan_en   (scan_en),
    .gated_clk (ln_clk)
  );

  always_ff @(posedge ln_clk) begin
    ln_zero     <= segment_zero;
    ln_partial  <= segment_base + 24'(segment_word[19:0]);
    ln_fraction <= product[22:11];
  end

  // ==========================================================================
  // Stage 5: subtraction from REF, rounding and saturation
  // ==========================================================================

  // The rounding constant is added ahead of the subtraction so that one
  // carry chain serves both. The difference is then positive exactly when
  // the offset result exceeds 128.
  logic signed [25:0] excess;
  logic [16:0]        rounded;
  logic [15:0]        attenuation;
  logic               value_clk;
  logic               ref_clk;

  assign excess  = $signed(26'(ref_value)) + 26'sd128 - $signed(26'(ln_partial)) - $signed(26'(ln_fraction));
  assign rounded = 17'(excess >>> 8);

  always_comb begin
    if (ln_zero) begin
      attenuation = 16'hFFFF;
    end else if (excess <= 26'sd128) begin
      attenuation = 16'd0;
    end else if (rounded[16]) begin
      attenuation = 16'hFFFF;
    end else begin
      attenuation = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      ref_valid   <= 1'b0;
    end else begin
      value_valid <= ln_valid & !ln_ref;
      ref_valid   <= ln_valid & ln_ref;
    end
  end

  lsf_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (ln_valid & !ln_ref),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= attenuation;
  end

  // REF of an I0 of 0 is 0, not the 0xFFFF of a value
  lsf_clock_gate u_ref_gate (
    .clk       (clk),
    .enable    (ln_valid & ln_ref),
    .scan_en   (scan_en),
    .gated_clk (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_result <= ln_zero ? 24'd0 : ln_partial + 24'(ln_fraction);
  end

  // ==========================================================================
  // Occupancy for the drain
  // ==========================================================================

  assign busy = flt_valid | count_valid | norm_valid | read_valid | segment_valid | ln_valid | value_valid | ref_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The macro allows no access in the cycle before and the cycle after
  // A_BIST_EN changes. The engine keeps its own side idle, so only the
  // functional side is checked here, at the port registers.
  bist_edge_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (port_bist_en != $past(port_bist_en)) |-> !port_men && !$past(port_men));

  bist_edge_idle_after : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (port_bist_en != $past(port_bist_en)) |=> !port_men);

endmodule
