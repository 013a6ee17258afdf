// ----------------------------------------------------------------------------
// lsf_sorter.sv : pipelined sorting network
// ----------------------------------------------------------------------------

module lsf_sorter #(
  parameter int COUNT     = lsf_pkg::WIDE_SAMPLES,
  parameter int SIDE_BITS = 31
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [COUNT*20-1:0]  in_keys,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic                 out_valid,
  output logic [COUNT*20-1:0]  out_keys,
  output logic [SIDE_BITS-1:0] out_side
);

  `include "lsf_sorter_network.svh"

  localparam int KEY_BITS = lsf_pkg::SAMPLE_BITS;
  localparam int LAYERS   = network_depth(COUNT);
  localparam int STAGES   = (LAYERS + 1) / 2;
  localparam int LATENCY  = STAGES;

  localparam network_ops_t               OPS   = network_ops(COUNT);
  localparam network_live_t              LIVE  = network_live(COUNT);
  localparam network_order_t             ORDER = network_order(COUNT);
  localparam logic [NETWORK_WIRES-1:0]   KEPT  = network_kept(COUNT);

  // --------------------------------------------------------------------------
  // Stage registers and layers
  // --------------------------------------------------------------------------

  logic [KEY_BITS-1:0]  layer_in   [2*STAGES][COUNT];
  logic [KEY_BITS-1:0]  layer_out  [2*STAGES][COUNT];
  logic [KEY_BITS-1:0]  stage_key  [STAGES][COUNT];
  logic [STAGES-1:0][SIDE_BITS-1:0] stage_side;
  logic [STAGES-1:0]    stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic enable;
    logic gated_clk;

    if (s == 0) begin : g_first
      assign enable = in_valid;
    end else begin : g_next
      assign enable = stage_valid[s-1];
    end

    lsf_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // Side data
    if (s == 0) begin : g_side_first
      always_ff @(posedge gated_clk) begin
        stage_side[s] <= in_side;
      end
    end else begin : g_side_next
      always_ff @(posedge gated_clk) begin
        stage_side[s] <= stage_side[s-1];
      end
    end

    // Two compare-exchange layers
    // Every layer inverts its keys, and the second of a stage orders inverted
    // keys the other way round. Each mux then ends in an AND-OR-invert gate
    // that drives the next layer or the register without an inverter.
    for (genvar l = 2 * s; l < 2 * s + 2; l++) begin : g_layer
      for (genvar w = 0; w < COUNT; w++) begin : g_wire
        localparam int PARTNER   = (l < LAYERS) ? int'(OPS[l][w][4:0]) : w;
        localparam bit TAKES_MAX = (l < LAYERS) ? OPS[l][w][5] : 1'b0;
        localparam bit INVERTED  = (l % 2 == 1);

        if (l == 0) begin : g_from_port
          assign layer_in[l][w] = in_keys[w*KEY_BITS +: KEY_BITS];
        end else if (l == 2 * s) begin : g_from_stage
          assign layer_in[l][w] = stage_key[s-1][w];
        end else begin : g_from_layer
          assign layer_in[l][w] = layer_out[l-1][w];
        end

        if (PARTNER == w) begin : g_pass
          assign layer_out[l][w] = ~layer_in[l][w];
        end else if (TAKES_MAX != INVERTED) begin : g_max
          assign layer_out[l][w] = ~((layer_in[l][PARTNER] > layer_in[l][w]) ? layer_in[l][PARTNER] : layer_in[l][w]);
        end else begin : g_min
          assign layer_out[l][w] = ~((layer_in[l][w] > layer_in[l][PARTNER]) ? layer_in[l][PARTNER] : layer_in[l][w]);
        end
      end
    end

    // Key registers
    // A wire that reaches no kept rank after this stage gets no register and
    // reads as zero, so that synthesis removes the comparators behind it.
    for (genvar w = 0; w < COUNT; w++) begin : g_key
      localparam int BOUNDARY = (2 * s + 2 < LAYERS) ? 2 * s + 2 : LAYERS;

      if (LIVE[BOUNDARY][w]) begin : g_live
        logic [KEY_BITS-1:0] key;

        always_ff @(posedge gated_clk) begin
          key <= layer_out[2*s+1][w];
        end

        assign stage_key[s][w] = key;
      end else begin : g_dead
        assign stage_key[s][w] = '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // Ranks outside the kept ranks of every class are don't care and read as
  // zero, because the comparators that would order them are pruned.
  for (genvar r = 0; r < COUNT; r++) begin : g_rank
    if (KEPT[r]) begin : g_kept
      assign out_keys[r*KEY_BITS +: KEY_BITS] = stage_key[STAGES-1][ORDER[r]];
    end else begin : g_unused
      assign out_keys[r*KEY_BITS +: KEY_BITS] = '0;
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_side  = stage_side[STAGES-1];

endmodule
