// ----------------------------------------------------------------------------
// lsf_config.sv : top registers and configuration bus
// ----------------------------------------------------------------------------

module lsf_config
  import lsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Control words after the drain
  input  logic         command_valid,
  input  logic [79:0]  command_word,
  output logic         command_done,

  // Status sources
  input  logic         in_view,
  input  logic         buffer_valid,
  input  logic         abort_pulse,
  input  logic         drop_pulse,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic         bist_end,

  // Values leaving the log lanes, lane q in bits 16q+15 to 16q
  input  logic [3:0]   value_valid,
  input  logic [63:0]  value_data,
  output logic         sat_busy,

  // Configuration bus to the partitions
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,

  // Log table port, lane q in bit q
  output logic [3:0]   table_valid,
  output logic         table_write,
  output logic [7:0]   table_addr,
  output logic [31:0]  table_wdata,
  input  logic [127:0] table_rdata,

  // Reference through lane 0
  output logic         ref_start,
  output logic [19:0]  ref_count,
  output logic [23:0]  ref_value,
  input  logic         ref_valid,
  input  logic [23:0]  ref_result,

  // Control words to the output queue
  output logic         ctrl_valid,
  output logic [63:0]  ctrl_word
);

  // Cycles from the read at the partition port or the lane's table port to
  // its data, which is taken when the count has run down to zero.
  localparam logic [1:0] PART_READ_WAIT  = 2'd3;
  localparam logic [1:0] TABLE_READ_WAIT = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_REF,
    STATE_READ
  } state_t;

  state_t state;

  // ==========================================================================
  // Control word fields
  // ==========================================================================

  logic [3:0]  opcode;
  logic [15:0] address;
  logic [15:0] tag;
  logic [31:0] data;
  logic        table_hit;
  logic        top_hit;
  logic [1:0]  lane;

  assign opcode    = command_word[79:76];
  assign address   = command_word[63:48];
  assign tag       = command_word[47:32];
  assign data      = command_word[31:0];
  assign table_hit = address[15:10] == ADDR_LOG_BASE[15:10];
  assign top_hit   = address <= ADDR_SAT_COUNT;
  assign lane      = address[9:8];

  // ==========================================================================
  // Top registers
  // ==========================================================================

  logic [15:0] view_count;
  logic [15:0] abort_count;
  logic [15:0] drop_count;
  logic [23:0] reference;
  logic        tables_stale;
  logic [5:0]  status;
  logic [13:0] sat_count;
  logic [31:0] top_rdata;

  // Bit 3 is reserved. A READ is answered only after its drain, and BIST holds
  // in_ready low from its own drain to its end, so a running flag here would
  // only show a request that raced a pending READ.
  assign status    = {bist_fail, bist_done, 1'b0, tables_stale, buffer_valid, in_view};
  assign ref_value = reference;
  assign ref_count = command_word[19:0];

  always_comb begin
    case (address[2:0])
      3'd0:    top_rdata = ID_VALUE;
      3'd1:    top_rdata = 32'(status);
      3'd2:    top_rdata = 32'(view_count);
      3'd3:    top_rdata = 32'(abort_count);
      3'd4:    top_rdata = 32'(drop_count);
      3'd5:    top_rdata = 32'(reference);
      3'd6:    top_rdata = 32'(sat_count);
      default: top_rdata = 32'd0;
    endcase
  end

  // Every gate of a register with a reset also opens while rst_n is asserted.
  // A two-state simulator that starts with the reset already low sees no
  // falling edge, and the clock then applies the clear.
  logic in_reset;

  assign in_reset = !rst_n;

  // Counters, each clocked by its own increment
  logic view_step;
  logic view_clk;
  logic abort_clk;
  logic drop_clk;

  assign view_step = command_valid & (opcode == OP_VIEW);

  lsf_clock_gate u_view_gate (
    .clk       (clk),
    .enable    (view_step | in_reset),
    .scan_en   (scan_en),
    .gated_clk (view_clk)
  );

  lsf_clock_gate u_abort_gate (
    .clk       (clk),
    .enable    (abort_pulse | in_reset),
    .scan_en   (scan_en),
    .gated_clk (abort_clk)
  );

  lsf_clock_gate u_drop_gate (
    .clk       (clk),
    .enable    (drop_pulse | in_reset),
    .scan_en   (scan_en),
    .gated_clk (drop_clk)
  );

  always_ff @(posedge view_clk or negedge rst_n) begin
    if (!rst_n) begin
      view_count <= 16'd0;
    end else begin
      view_count <= view_count + 16'd1;
    end
  end

  always_ff @(posedge abort_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_count <= 16'd0;
    end else begin
      abort_count <= abort_count + 16'd1;
    end
  end

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Saturated values
  logic [3:0] sat_flag;
  logic [2:0] sat_sum;
  logic       sat_step;
  logic       sat_clk;

  // Flags and sum run on the free-running clock. Behind a gate, a flag left
  // at 1 after a lane's last saturated value would be added again in every
  // idle cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_flag <= 4'd0;
      sat_sum  <= 3'd0;
    end else begin
      for (int lane_index = 0; lane_index < 4; lane_index++) begin
        sat_flag[lane_index] <= value_valid[lane_index] & (value_data[16*lane_index +: 16] == 16'hFFFF);
      end
      sat_sum <= 3'(sat_flag[0]) + 3'(sat_flag[1]) + 3'(sat_flag[2]) + 3'(sat_flag[3]);
    end
  end

  // The drain waits for the flags and the sum, so that a READ sees every
  // value that left before it and a VIEW clears no value in flight.
  assign sat_busy = (sat_flag != 4'd0) | (sat_sum != 3'd0);
  assign sat_step = sat_sum != 3'd0;

  lsf_clock_gate u_sat_gate (
    .clk       (clk),
    .enable    (sat_step | view_step | in_reset),
    .scan_en   (scan_en),
    .gated_clk (sat_clk)
  );

  // A view sends at most 16,256 values and every VIEW clears the count, so
  // 14 bits never wrap.
  always_ff @(posedge sat_clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_count <= 14'd0;
    end else if (view_step) begin
      sat_count <= 14'd0;
    end else begin
      sat_count <= sat_count + 14'(sat_sum);
    end
  end

  // Reference
  logic reference_load;
  logic reference_clk;

  assign reference_load = (state == STATE_REF) & ref_valid;

  lsf_clock_gate u_reference_gate (
    .clk       (clk),
    .enable    (reference_load | in_reset),
    .scan_en   (scan_en),
    .gated_clk (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 24'd0;
    end else begin
      reference <= ref_result;
    end
  end

  // Stale tables flag
  logic stale_set;
  logic stale_clear;
  logic stale_clk;

  assign stale_set   = bist_end;
  assign stale_clear = command_valid & (opcode == OP_WRITE) & table_hit;

  lsf_clock_gate u_stale_gate (
    .clk       (clk),
    .enable    (stale_set | stale_clear | in_reset),
    .scan_en   (scan_en),
    .gated_clk (stale_clk)
  );

  // A BIST end wins over a table write in the same cycle.
  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_stale <= 1'b1;
    end else begin
      tables_stale <= stale_set;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] part_rdata;
  logic [31:0] lane_rdata;
  logic [31:0] read_data;
  logic        read_table;
  logic [1:0]  read_wait;

  always_comb begin
    part_rdata = 32'd0;
    for (int part = 0; part < 4; part++) begin
      if (cfg_rvalid[part]) begin
        part_rdata = part_rdata | cfg_rdata[32*part +: 32];
      end
    end
  end

  assign lane_rdata = table_rdata[32*lane +: 32];
  assign read_data  = read_table ? lane_rdata : part_rdata;

  // ==========================================================================
  // Control word actions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= STATE_IDLE;
      command_done <= 1'b0;
      cfg_valid    <= 1'b0;
      cfg_write    <= 1'b0;
      table_valid  <= 4'd0;
      table_write  <= 1'b0;
      ref_start    <= 1'b0;
      ctrl_valid   <= 1'b0;
      read_table   <= 1'b0;
      read_wait    <= 2'd0;
    end else begin
      command_done <= 1'b0;
      cfg_valid    <= 1'b0;
      table_valid  <= 4'd0;
      ref_start    <= 1'b0;
      ctrl_valid   <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (command_valid) begin
            case (opcode)
              OP_VIEW: begin
                ctrl_valid <= 1'b1;
                ref_start  <= 1'b1;
                state      <= STATE_REF;
              end
              OP_WRITE: begin
                command_done <= 1'b1;
                if (table_hit) begin
                  table_valid[lane] <= 1'b1;
                  table_write       <= 1'b1;
                end else if (!top_hit) begin
                  cfg_valid <= 1'b1;
                  cfg_write <= 1'b1;
                end
              end
              default: begin
                if (top_hit) begin
                  ctrl_valid   <= 1'b1;
                  command_done <= 1'b1;
                end else if (table_hit) begin
                  table_valid[lane] <= 1'b1;
                  table_write       <= 1'b0;
                  read_table        <= 1'b1;
                  read_wait         <= TABLE_READ_WAIT;
                  state             <= STATE_READ;
                end else begin
                  cfg_valid  <= 1'b1;
                  cfg_write  <= 1'b0;
                  read_table <= 1'b0;
                  read_wait  <= PART_READ_WAIT;
                  state      <= STATE_READ;
                end
              end
            endcase
          end
        end
        STATE_REF: begin
          if (ref_valid) begin
            command_done <= 1'b1;
            state        <= STATE_IDLE;
          end
        end
        STATE_READ: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            ctrl_valid   <= 1'b1;
            command_done <= 1'b1;
            state        <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Bus and word fields
  // ==========================================================================

  // Fields are loaded with each control word and held, so the spine's bus
  // toggles only once a control word.
  logic        field_clk;
  logic        ctrl_data_clk;
  logic        ctrl_response;
  logic [15:0] ctrl_tag;
  logic [31:0] ctrl_data;

  lsf_clock_gate u_field_gate (
    .clk       (clk),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  always_ff @(posedge field_clk) begin
    cfg_addr    <= address;
    cfg_wdata   <= data;
    table_addr  <= address[7:0];
    table_wdata <= data;
  end

  // View header (opcode 1) or read response (opcode 3)
  always_ff @(posedge field_clk) begin
    ctrl_response <= opcode != OP_VIEW;
    ctrl_tag      <= tag;
  end

  // Response data also follows the read in flight
  lsf_clock_gate u_ctrl_data_gate (
    .clk       (clk),
    .enable    (command_valid | (state == STATE_READ)),
    .scan_en   (scan_en),
    .gated_clk (ctrl_data_clk)
  );

  always_ff @(posedge ctrl_data_clk) begin
    if (command_valid & (opcode == OP_VIEW)) begin
      ctrl_data <= {12'd0, command_word[19:0]};
    end else if (command_valid) begin
      ctrl_data <= top_rdata;
    end else begin
      ctrl_data <= read_data;
    end
  end

  assign ctrl_word = {2'b00, ctrl_response, 1'b1, 12'd0, ctrl_tag, ctrl_data};

endmodule
