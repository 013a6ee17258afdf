diff -ruN a/rtl/lsf_config.sv b/rtl/lsf_config.sv
--- a/rtl/lsf_config.sv
+++ b/rtl/lsf_config.sv
@@ -23,6 +23,11 @@
   input  logic         bist_fail,
   input  logic         bist_end,
 
+  // Values leaving the log lanes, lane q in bits 16q+15 to 16q
+  input  logic [3:0]   value_valid,
+  input  logic [63:0]  value_data,
+  output logic         sat_busy,
+
   // Configuration bus to the partitions
   output logic         cfg_valid,
   output logic         cfg_write,
@@ -80,7 +85,7 @@
   assign tag       = command_word[47:32];
   assign data      = command_word[31:0];
   assign table_hit = address[15:10] == ADDR_LOG_BASE[15:10];
-  assign top_hit   = address <= ADDR_REF;
+  assign top_hit   = address <= ADDR_SAT_COUNT;
   assign lane      = address[9:8];
 
   // ==========================================================================
@@ -93,6 +98,7 @@
   logic [23:0] reference;
   logic        tables_stale;
   logic [5:0]  status;
+  logic [13:0] sat_count;
   logic [31:0] top_rdata;
 
   // Bit 3 is reserved. A READ is answered only after its drain, and BIST holds
@@ -110,6 +116,7 @@
       3'd3:    top_rdata = 32'(abort_count);
       3'd4:    top_rdata = 32'(drop_count);
       3'd5:    top_rdata = 32'(reference);
+      3'd6:    top_rdata = 32'(sat_count);
       default: top_rdata = 32'd0;
     endcase
   end
@@ -174,6 +181,51 @@
     end
   end
 
+  // Saturated values
+  logic [3:0] sat_flag;
+  logic [2:0] sat_sum;
+  logic       sat_step;
+  logic       sat_clk;
+
+  // Flags and sum run on the free-running clock. Behind a gate, a flag left
+  // at 1 after a lane's last saturated value would be added again in every
+  // idle cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_flag <= 4'd0;
+      sat_sum  <= 3'd0;
+    end else begin
+      for (int lane_index = 0; lane_index < 4; lane_index++) begin
+        sat_flag[lane_index] <= value_valid[lane_index] & (value_data[16*lane_index +: 16] == 16'hFFFF);
+      end
+      sat_sum <= 3'(sat_flag[0]) + 3'(sat_flag[1]) + 3'(sat_flag[2]) + 3'(sat_flag[3]);
+    end
+  end
+
+  // The drain waits for the flags and the sum, so that a READ sees every
+  // value that left before it and a VIEW clears no value in flight.
+  assign sat_busy = (sat_flag != 4'd0) | (sat_sum != 3'd0);
+  assign sat_step = sat_sum != 3'd0;
+
+  lsf_clock_gate u_sat_gate (
+    .clk       (clk),
+    .enable    (sat_step | view_step | in_reset),
+    .scan_en   (scan_en),
+    .gated_clk (sat_clk)
+  );
+
+  // A view sends at most 16,256 values and every VIEW clears the count, so
+  // 14 bits never wrap.
+  always_ff @(posedge sat_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_count <= 14'd0;
+    end else if (view_step) begin
+      sat_count <= 14'd0;
+    end else begin
+      sat_count <= sat_count + 14'(sat_sum);
+    end
+  end
+
   // Reference
   logic reference_load;
   logic reference_clk;
diff -ruN a/rtl/lsf_pkg.sv b/rtl/lsf_pkg.sv
--- a/rtl/lsf_pkg.sv
+++ b/rtl/lsf_pkg.sv
@@ -34,6 +34,7 @@
   parameter logic [15:0] ADDR_ABORT_COUNT = 16'h0003;
   parameter logic [15:0] ADDR_DROP_COUNT  = 16'h0004;
   parameter logic [15:0] ADDR_REF         = 16'h0005;
+  parameter logic [15:0] ADDR_SAT_COUNT   = 16'h0006;
   parameter logic [15:0] ADDR_FORCE       = 16'h0010;
   parameter logic [15:0] ADDR_T_WIDE      = 16'h0011;
   parameter logic [15:0] ADDR_T_MID       = 16'h0012;
diff -ruN a/rtl/lsf_top.sv b/rtl/lsf_top.sv
--- a/rtl/lsf_top.sv
+++ b/rtl/lsf_top.sv
@@ -62,6 +62,7 @@
   logic        drop_pulse;
   logic        drain_request;
   logic        drained;
+  logic        sat_busy;
   logic        bist_mode;
   logic        bist_begin;
   logic        bist_end;
@@ -80,7 +81,7 @@
     .view_start    (view_start),
     .use_prev      (use_prev),
     .part_idle     (flt_idle),
-    .lanes_busy    (|lane_busy),
+    .lanes_busy    ((|lane_busy) | sat_busy),
     .queue_empty   (queue_empty),
     .queue_space   (queue_space),
     .command_valid (command_valid),
@@ -146,6 +147,8 @@
   logic [23:0]  ref_result;
   logic         ctrl_valid;
   logic [63:0]  ctrl_word;
+  logic [3:0]   value_valid;
+  logic [63:0]  value_data;
   logic         mbist_running;
   logic         mbist_done;
   logic [15:0]  mbist_fail;
@@ -165,6 +168,9 @@
     .bist_done     (mbist_done),
     .bist_fail     (|mbist_fail),
     .bist_end      (bist_end),
+    .value_valid   (value_valid),
+    .value_data    (value_data),
+    .sat_busy      (sat_busy),
     .cfg_valid     (cfg_valid),
     .cfg_write     (cfg_write),
     .cfg_addr      (cfg_addr),
@@ -328,8 +334,6 @@
   // Log lanes
   // ==========================================================================
 
-  logic [3:0]   value_valid;
-  logic [63:0]  value_data;
   logic [3:0]   table_bist_en;
   logic         table_bist_men;
   logic         table_bist_wen;
