// ----------------------------------------------------------------------------
// lsf_distribute.sv : lane and border routing along the spine
// ----------------------------------------------------------------------------

module lsf_distribute (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Beats from the input register
  input  logic        beat_valid,
  input  logic [11:0] beat_number,
  input  logic [79:0] beat_data,
  input  logic        view_start,
  input  logic        use_prev,

  // Partition sample ports, partition q in slice q
  output logic [3:0]  smp_valid,
  output logic [47:0] smp_beat,
  output logic [79:0] smp_data,
  output logic [79:0] smp_border,
  output logic [3:0]  smp_view_start,
  output logic [3:0]  smp_use_prev
);

  logic [3:0] row;
  logic       lower_border;
  logic       upper_border;

  assign row          = beat_number[3:0];
  assign lower_border = beat_valid & (row == 4'd0);
  assign upper_border = beat_valid & (row == 4'd15);

  // One register set a partition, so that each can be placed at its pins
  for (genvar part = 0; part < 4; part++) begin : g_part
    logic [19:0] border;
    logic [11:0] beat_register;
    logic [19:0] data_register;
    logic [19:0] border_register;
    logic        data_clk;
    logic        border_clk;

    // Rows 16q+16 and 16q-1 come from the neighboring lanes. The outer
    // partitions have no neighbor there and get zero, which they ignore.
    if (part == 0) begin : g_first
      assign border = lower_border ? beat_data[20*(part+1) +: 20] : 20'd0;
    end else if (part == 3) begin : g_last
      assign border = upper_border ? beat_data[20*(part-1) +: 20] : 20'd0;
    end else begin : g_middle
      assign border = lower_border ? beat_data[20*(part+1) +: 20] : beat_data[20*(part-1) +: 20];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_valid[part]      <= 1'b0;
        smp_view_start[part] <= 1'b0;
        smp_use_prev[part]   <= 1'b0;
      end else begin
        smp_valid[part]      <= beat_valid;
        smp_view_start[part] <= view_start;
        smp_use_prev[part]   <= use_prev;
      end
    end

    lsf_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (beat_valid),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat_register <= beat_number;
      data_register <= beat_data[20*part +: 20];
    end

    lsf_clock_gate u_border_gate (
      .clk       (clk),
      .enable    (lower_border | upper_border),
      .scan_en   (scan_en),
      .gated_clk (border_clk)
    );

    always_ff @(posedge border_clk) begin
      border_register <= border;
    end

    assign smp_beat[12*part +: 12]   = beat_register;
    assign smp_data[20*part +: 20]   = data_register;
    assign smp_border[20*part +: 20] = border_register;
  end

endmodule
