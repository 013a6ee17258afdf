// ----------------------------------------------------------------------------
// lsf_mbist_ctrl.sv : memory BIST sequencing in the core clock
// ----------------------------------------------------------------------------

module lsf_mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_toggle,
  output logic         drain_request,
  input  logic         drained,
  output logic         bist_mode,
  output logic         bist_start,
  output logic [1:0]   bist_bank,
  input  logic [3:0]   part_done,
  input  logic [11:0]  part_fail,
  input  logic [127:0] part_signature,
  output logic         table_start,
  output logic         table_clear,
  input  logic         table_done,
  input  logic [3:0]   table_fail,
  input  logic [31:0]  table_signature,
  output logic         running,
  output logic         done,
  output logic [15:0]  fail,
  output logic [159:0] signature,
  output logic         bist_begin,
  output logic         bist_end
);

  localparam logic [1:0] LAST_BANK = 2'd2;

  // ==========================================================================
  // Request from the test access port
  // ==========================================================================

  logic toggle_synced;
  logic toggle_seen;
  logic request;

  lsf_sync u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_toggle),
    .q     (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign request = toggle_synced != toggle_seen;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENTER,
    SETTLE,
    BANK_WAIT,
    LEAVE
  } state_t;

  state_t state;
  logic   idle_count;
  logic   all_done;
  logic   none_done;

  // Done flags still show the previous phase for a few cycles after a start,
  // so a phase ends only after every flag it restarted has been seen low.
  assign all_done  = (&part_done) && table_done;
  assign none_done = (part_done == 4'h0) && (bist_bank != 2'd0 || !table_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      idle_count    <= 1'b0;
      drain_request <= 1'b0;
      bist_mode     <= 1'b0;
      bist_start    <= 1'b0;
      bist_bank     <= 2'd0;
      table_start   <= 1'b0;
      running       <= 1'b0;
      done          <= 1'b0;
      bist_begin    <= 1'b0;
      bist_end      <= 1'b0;
    end else begin
      bist_start  <= 1'b0;
      table_start <= 1'b0;
      bist_begin  <= 1'b0;
      bist_end    <= 1'b0;

      case (state)
        // A request during a run is dropped
        IDLE: begin
          if (request) begin
            state         <= DRAIN;
            drain_request <= 1'b1;
            running       <= 1'b1;
            done          <= 1'b0;
          end
        end

        DRAIN: begin
          if (drained) begin
            state         <= ENTER;
            drain_request <= 1'b0;
            bist_mode     <= 1'b1;
            bist_begin    <= 1'b1;
          end
        end

        // Two idle cycles in BIST mode before the first start
        ENTER: begin
          idle_count <= !idle_count;
          if (idle_count) begin
            state       <= SETTLE;
            bist_start  <= 1'b1;
            bist_bank   <= 2'd0;
            table_start <= 1'b1;
          end
        end

        SETTLE: begin
          if (none_done) begin
            state <= BANK_WAIT;
          end
        end

        BANK_WAIT: begin
          if (all_done) begin
            if (bist_bank == LAST_BANK) begin
              state <= LEAVE;
            end else begin
              state      <= SETTLE;
              bist_start <= 1'b1;
              bist_bank  <= bist_bank + 1'b1;
            end
          end
        end

        // Two idle cycles after the last done before BIST mode ends
        LEAVE: begin
          idle_count <= !idle_count;
          if (idle_count) begin
            state     <= IDLE;
            bist_mode <= 1'b0;
            bist_end  <= 1'b1;
            running   <= 1'b0;
            done      <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The table engine's results are cleared whenever it starts
  assign table_clear = table_start;

  // ==========================================================================
  // Results
  // ==========================================================================

  // Loaded once at the end of a run and held, so the test access port can
  // sample them behind its synchronized copy of done. The load falls on the
  // edge on which bist_mode falls, so the gate is still open for it. The gate
  // also opens in reset, because a two-state simulator that starts with the
  // reset low sees no edge to clear the results.
  logic result_clk;

  lsf_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (bist_mode || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= '0;
      signature <= '0;
    end else if (state == LEAVE && idle_count) begin
      fail      <= {table_fail, part_fail};
      signature <= {table_signature, part_signature};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Starts only in BIST mode, after at least two idle cycles
  start_after_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bist_start |-> bist_mode && $past(bist_mode) && $past(bist_mode, 2));

  start_bank_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bist_start |-> bist_bank <= LAST_BANK);

  tables_with_bank_zero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    table_start |-> bist_start && bist_bank == 2'd0);

  // A new phase starts only from entry or after the previous phase has ended
  // in every partition and the table engine. One bank a partition and the
  // four tables are therefore the most that run at once, eight macros.
  start_after_phase : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bist_start |-> $past(state == ENTER) || $past(state == BANK_WAIT && all_done));

  no_start_while_running : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bist_start && bist_bank != 2'd0 |-> all_done);

  // BIST mode ends at least two idle cycles after the last done
  leave_after_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $fell(bist_mode) |-> $past(all_done) && $past(all_done, 2) && $past(all_done, 3));

  mode_after_drain : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $rose(bist_mode) |-> $past(drained) && $past(drain_request));

  results_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    done && $past(done) |-> $stable(fail) && $stable(signature));

endmodule
