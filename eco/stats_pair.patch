diff --git a/rtl/fhlt_port.sv b/rtl/fhlt_port.sv
index 9f722af..5c7cd08 100644
--- a/rtl/fhlt_port.sv
+++ b/rtl/fhlt_port.sv
@@ -68,6 +68,7 @@ module fhlt_port #(
     logic                     tx_en;
     logic                     rx_en;
     logic                     hist_rc;
+    logic                     stats_pair;
     logic [8:0]               tx_tag;
     logic [8:0]               rx_tag;
     logic [4:0]               hist_base;
@@ -159,6 +160,7 @@ module fhlt_port #(
         .cfg_rx_tag    (rx_tag),
         .cfg_hist_base (hist_base),
         .cfg_hist_rc   (hist_rc),
+        .cfg_stats_pair (stats_pair),
         .reg_req       (stats_req),
         .reg_write     (stats_write),
         .reg_addr      (stats_addr),
@@ -204,6 +206,7 @@ module fhlt_port #(
         .tx_en           (tx_en),
         .rx_en           (rx_en),
         .hist_rc         (hist_rc),
+        .stats_pair      (stats_pair),
         .tx_tag          (tx_tag),
         .rx_tag          (rx_tag),
         .hist_base       (hist_base),
diff --git a/rtl/port_regs.sv b/rtl/port_regs.sv
index f39beb6..4b01246 100644
--- a/rtl/port_regs.sv
+++ b/rtl/port_regs.sv
@@ -37,6 +37,7 @@ module port_regs #(
     output logic                     tx_en,
     output logic                     rx_en,
     output logic                     hist_rc,
+    output logic                     stats_pair,
     output logic [8:0]               tx_tag,
     output logic [8:0]               rx_tag,
     output logic [4:0]               hist_base,
@@ -139,6 +140,7 @@ module port_regs #(
             tx_en <= 1'b0;
             rx_en <= 1'b0;
             hist_rc <= 1'b0;
+            stats_pair <= 1'b0;
             tx_tag <= '0;
             rx_tag <= '0;
             hist_base <= '0;
@@ -149,6 +151,7 @@ module port_regs #(
                     tx_en <= req_wdata[0];
                     rx_en <= req_wdata[1];
                     hist_rc <= req_wdata[2];
+                    stats_pair <= req_wdata[3];
                 end
                 4'd3: tx_tag <= req_wdata[8:0];
                 4'd4: rx_tag <= req_wdata[8:0];
@@ -207,8 +210,8 @@ module port_regs #(
         local_err = 1'b0;
         if (control_hit) begin
             case (entry)
-                4'd0: local_rdata = {20'd0, 4'(STREAMS), 6'd0, port_id};
-                4'd1: local_rdata = {29'd0, hist_rc, rx_en, tx_en};
+                4'd0: local_rdata = {19'd0, 1'b1, 4'(STREAMS), 6'd0, port_id};
+                4'd1: local_rdata = {28'd0, stats_pair, hist_rc, rx_en, tx_en};
                 4'd2: local_rdata = {29'd0, rx_locked, tx_locked, hist_ready};
                 4'd3: local_rdata = {23'd0, tx_tag};
                 4'd4: local_rdata = {23'd0, rx_tag};
diff --git a/rtl/rx_stats.sv b/rtl/rx_stats.sv
index 0476fd9..baa6ef0 100644
--- a/rtl/rx_stats.sv
+++ b/rtl/rx_stats.sv
@@ -21,6 +21,7 @@ module rx_stats #(
     input  logic [8:0]   cfg_rx_tag,
     input  logic [4:0]   cfg_hist_base,
     input  logic         cfg_hist_rc,
+    input  logic         cfg_stats_pair,
 
     input  logic         reg_req,
     input  logic         reg_write,
@@ -165,6 +166,7 @@ module rx_stats #(
     logic                   stats_take;
     logic [31:0]            stats_data;
     logic [31:0]            stats_high;
+    logic [63:0]            stats_sum;
     logic                   stats_latency_valid;
     logic                   stats_delay_valid;
     logic [STREAM_BITS-1:0] stats_stream;
@@ -198,6 +200,7 @@ module rx_stats #(
         .rd_take           (stats_take),
         .rd_data           (stats_data),
         .rd_high           (stats_high),
+        .rd_sum            (stats_sum),
         .out_latency_valid (stats_latency_valid),
         .out_delay_valid   (stats_delay_valid),
         .out_stream        (stats_stream),
@@ -346,6 +349,47 @@ module rx_stats #(
         end
     end
 
+    // Pair latch, loaded by a COUNT read with the sum of the same cycle
+    logic        pair_load;
+    logic        pair_hit;
+    logic [63:0] pair_sum;
+    logic [2:0]  pair_stream;
+    logic        pair_dv;
+    logic        pair_valid;
+    logic        pair_clk;
+
+    clock_gate u_pair_gate (
+        .clk         (clk),
+        .enable      (pair_load),
+        .test_enable (scan_en),
+        .gated_clk   (pair_clk)
+    );
+
+    always_ff @(posedge pair_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pair_sum    <= '0;
+            pair_stream <= '0;
+            pair_dv     <= 1'b0;
+        end else begin
+            pair_sum    <= stats_sum;
+            pair_stream <= block_stream;
+            pair_dv     <= block_word == 4'd5;
+        end
+    end
+
+    // Clearing STATS_PAIR drops the latch, so a later set waits for a new COUNT read
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            pair_valid <= 1'b0;
+        end else begin
+            pair_valid <= cfg_stats_pair & (pair_load | pair_valid);
+        end
+    end
+
+    // SUM reads of the stream and kind of the last COUNT read
+    assign pair_hit = cfg_stats_pair & pair_valid & (pair_stream == block_stream) & (pair_dv == block_word[3]) &
+                      (block_word == 4'd3 || block_word == 4'd4 || block_word == 4'd8 || block_word == 4'd9);
+
     // Response
     logic        response_error;
     logic [31:0] response_data;
@@ -359,6 +403,7 @@ module rx_stats #(
         stats_read     = 1'b0;
         hist_access    = 1'b0;
         latch_load     = 1'b0;
+        pair_load      = 1'b0;
         if (clear_busy[2]) begin
             respond = 1'b1;
         end else if (request_pending) begin
@@ -375,6 +420,9 @@ module rx_stats #(
             end else if (block_mapped) begin
                 if (request_write) begin
                     respond = 1'b1;
+                end else if (pair_hit) begin
+                    respond       = 1'b1;
+                    response_data = (block_word == 4'd4 || block_word == 4'd9) ? pair_sum[63:32] : pair_sum[31:0];
                 end else if (block_word == 4'd4 || block_word == 4'd9) begin
                     respond       = 1'b1;
                     response_data = sum_latch;
@@ -383,6 +431,7 @@ module rx_stats #(
                     respond       = stats_take;
                     response_data = stats_data;
                     latch_load    = stats_take & (block_word == 4'd3 || block_word == 4'd8);
+                    pair_load     = stats_take & cfg_stats_pair & (block_word == 4'd0 || block_word == 4'd5);
                 end
             end else if (is_hist && hist_ready) begin
                 hist_access = ~hist_issued;
diff --git a/rtl/stream_stats.sv b/rtl/stream_stats.sv
index bbb7088..fb22748 100644
--- a/rtl/stream_stats.sv
+++ b/rtl/stream_stats.sv
@@ -35,6 +35,7 @@ module stream_stats #(
     output logic                   rd_take,
     output logic [31:0]            rd_data,
     output logic [31:0]            rd_high,
+    output logic [63:0]            rd_sum,
 
     output logic                   out_latency_valid,
     output logic                   out_delay_valid,
@@ -307,6 +308,7 @@ module stream_stats #(
     // Software read
     assign rd_take = rd_valid & ~update_valid & (select == rd_stream);
     assign rd_high = rd_word[3] ? current.dv_sum[63:32] : current.lat_sum[63:32];
+    assign rd_sum  = (rd_word == 4'd5) ? current.dv_sum : current.lat_sum;
 
     always_comb begin
         case (rd_word)
