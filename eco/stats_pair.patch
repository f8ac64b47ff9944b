diff --git a/model/fhlt_model.sv b/model/fhlt_model.sv
index ddc7419..77f5684 100644
--- a/model/fhlt_model.sv
+++ b/model/fhlt_model.sv
@@ -464,7 +464,7 @@ package fhlt_model_pkg;
     int          streams;
     int          stream_bins;
 
-    logic [2:0]  ctrl;
+    logic [3:0]  ctrl;
     logic [8:0]  tx_tag;
     logic [8:0]  rx_tag;
     logic [4:0]  hist_base;
@@ -478,6 +478,13 @@ package fhlt_model_pkg;
     logic [31:0] tx_seq [MAX_STREAMS];
     logic [31:0] sum_latch;
     stream_t     stream [MAX_STREAMS];
+
+    // pair latch of STATS_PAIR
+    bit          pair_valid;
+    logic [63:0] pair_sum;
+    int          pair_stream;
+    bit          pair_dv;
+
     logic [31:0] lat_hist [HIST_WORDS];
     logic [31:0] dv_hist [HIST_WORDS];
     bit          hist_ready;
@@ -541,6 +548,10 @@ package fhlt_model_pkg;
       tag_errors = '0;
       id_errors  = '0;
       sum_latch  = '0;
+      pair_valid  = 0;
+      pair_sum    = '0;
+      pair_stream = 0;
+      pair_dv     = 0;
       for (int p = 0; p < PLACES; p++) begin
         tx_place[p]  = '0;
         rx_place[p]  = '0;
@@ -876,6 +887,11 @@ package fhlt_model_pkg;
       return 0;
     endfunction
 
+    // A SUM read that the pair latch answers
+    function bit pair_hit(int s, int i);
+      return ctrl[3] && pair_valid && pair_stream == s && pair_dv == (i >= 5);
+    endfunction
+
     function void read(int offset, bit effect, output logic [31:0] value, output logic [1:0] resp);
       int s;
       int i;
@@ -903,9 +919,19 @@ package fhlt_model_pkg;
       if (offset >= 16'h100) begin
         s = (offset - 16'h100) / 16'h40;
         i = ((offset - 16'h100) % 16'h40) / 4;
+        if ((i == 3 || i == 4 || i == 8 || i == 9) && pair_hit(s, i)) begin
+          value = (i == 3 || i == 8) ? pair_sum[31:0] : pair_sum[63:32];
+          return;
+        end
         value = stream_value(stream[s], i, sum_latch);
         if (effect && i == 3) sum_latch = stream[s].lat_sum[63:32];
         if (effect && i == 8) sum_latch = stream[s].dv_sum[63:32];
+        if (effect && ctrl[3] && (i == 0 || i == 5)) begin
+          pair_valid  = 1;
+          pair_sum    = (i == 5) ? stream[s].dv_sum : stream[s].lat_sum;
+          pair_stream = s;
+          pair_dv     = (i == 5);
+        end
         return;
       end
       if (offset >= 16'h0C0) begin
@@ -921,8 +947,8 @@ package fhlt_model_pkg;
         return;
       end
       case (offset)
-        16'h000: value = {20'd0, 4'(streams), 6'd0, index[1:0]};
-        16'h004: value = {29'd0, ctrl};
+        16'h000: value = {19'd0, 1'b1, 4'(streams), 6'd0, index[1:0]};
+        16'h004: value = {28'd0, ctrl};
         16'h008: value = {29'd0, rx_locked, tx_locked, hist_ready};
         16'h00C: value = {23'd0, tx_tag};
         16'h010: value = {23'd0, rx_tag};
@@ -975,7 +1001,11 @@ package fhlt_model_pkg;
         return;
       end
       case (offset)
-        16'h004: ctrl       = data[2:0];
+        16'h004: begin
+          ctrl = data[3:0];
+          if (!ctrl[3])
+            pair_valid = 0;
+        end
         16'h00C: tx_tag     = data[8:0];
         16'h010: rx_tag     = data[8:0];
         16'h014: hist_base  = data[4:0];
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
diff --git a/tb/fhlt_tb.sv b/tb/fhlt_tb.sv
index 019277f..cb3afc5 100644
--- a/tb/fhlt_tb.sv
+++ b/tb/fhlt_tb.sv
@@ -2653,6 +2653,520 @@ module fhlt_tb;
     check_all(4);
   endtask
 
+  // STATS_PAIR: count and sum of one stream read as a pair
+
+  typedef struct {
+    logic [31:0] count;
+    logic [63:0] sum;
+    longint      at;
+  } pair_state_t;
+
+  bit          pair_track_on = 0;
+  int          pair_track_port;
+  int          pair_track_stream;
+  bit          pair_track_dv;
+  pair_state_t pair_states[$];
+  int          pair_sequences = 0;
+  int          pair_moved = 0;
+  int          pair_split = 0;
+  logic [31:0] pair_seq [4][MAX_STREAMS];
+
+  // Every (count, sum) that the model holds for the tracked stream and kind
+  always @(negedge clk)
+    if (pair_track_on) begin
+      stream_t st;
+      pair_state_t t;
+      st = model.port[pair_track_port].stream[pair_track_stream];
+      t.count = pair_track_dv ? st.dv_count : st.lat_count;
+      t.sum   = pair_track_dv ? st.dv_sum : st.lat_sum;
+      t.at    = cyc;
+      if (pair_states.size() == 0 || pair_states[$].count != t.count || pair_states[$].sum != t.sum)
+        pair_states.push_back(t);
+    end
+
+  // Index of the state that the model held in cycle c
+  function automatic int pair_state_at(longint c);
+    int k;
+    k = 0;
+    foreach (pair_states[i])
+      if (pair_states[i].at <= c)
+        k = i;
+    return k;
+  endfunction
+
+  // COUNT, then SUM_LO and SUM_HI of one stream and kind during traffic. Detour 1 reads the sum
+  // of another stream or kind in between, detour 2 the SUM_HI of the other kind.
+  task automatic pair_sequence(int p, int s, bit dv, int detour);
+    logic [31:0] count;
+    logic [31:0] lo;
+    logic [31:0] hi;
+    logic [31:0] v;
+    logic [31:0] again [3];
+    logic [1:0] resp;
+    logic [1:0] lo_resp;
+    logic [1:0] hi_resp;
+    logic [15:0] count_addr;
+    logic [15:0] lo_addr;
+    logic [15:0] hi_addr;
+    longint count_first;
+    longint count_last;
+    longint lo_first;
+    longint lo_last;
+    bit pair;
+    bit hi_first;
+    bit found;
+    int other;
+    int k;
+    int from;
+    int to;
+    string name;
+    pair = model.port[p].ctrl[3];
+    if (dv)
+      name = $sformatf("port %0d stream %0d DV", p, s);
+    else
+      name = $sformatf("port %0d stream %0d LAT", p, s);
+    count_addr = port_addr(p, stream_offset(s, dv ? 5 : 0));
+    lo_addr = count_addr + 16'd12;
+    hi_addr = count_addr + 16'd16;
+    hi_first = pair && $urandom_range(0, 3) == 0;
+    pair_track_port = p;
+    pair_track_stream = s;
+    pair_track_dv = dv;
+    pair_states.delete();
+    pair_track_on = 1;
+    wait_cycles(32);
+
+    reg_read(count_addr, count, resp);
+    count_first = read_started_cycle;
+    count_last = read_response_cycle;
+    if (resp != OKAY)
+      fail($sformatf("%s: COUNT read during traffic answered %0d", name, resp));
+
+    if (detour == 1) begin
+      other = $urandom_range(0, streams - 1);
+      if (other == s)
+        read_in_flight(port_addr(p, stream_offset(s, dv ? 3 : 8)), v);
+      else
+        read_in_flight(port_addr(p, stream_offset(other, $urandom_range(0, 1) ? 8 : 3)), v);
+    end else if (detour == 2) begin
+      reg_read(port_addr(p, stream_offset(s, dv ? 4 : 9)), v, resp);
+      if (resp != OKAY || v !== model.port[p].sum_latch)
+        fail($sformatf("%s: SUM_HI of the other kind after COUNT reads %08h, expected the upper-half latch %08h",
+                       name, v, model.port[p].sum_latch));
+    end
+
+    // half of the sequences leave time for more updates before the sum
+    if ($urandom_range(0, 1))
+      wait_cycles(40);
+
+    if (hi_first) begin
+      reg_read(hi_addr, hi, hi_resp);
+      reg_read(lo_addr, lo, lo_resp);
+      lo_first = read_started_cycle;
+      lo_last = read_response_cycle;
+    end else begin
+      reg_read(lo_addr, lo, lo_resp);
+      lo_first = read_started_cycle;
+      lo_last = read_response_cycle;
+      reg_read(hi_addr, hi, hi_resp);
+    end
+    if (lo_resp != OKAY || hi_resp != OKAY)
+      fail($sformatf("%s: SUM reads during traffic answered %0d and %0d", name, lo_resp, hi_resp));
+
+    // with STATS_PAIR, the same pair again
+    if (pair) begin
+      reg_read(lo_addr, again[0], resp);
+      reg_read(hi_addr, again[1], resp);
+      reg_read(lo_addr, again[2], resp);
+    end
+    wait_cycles(2);
+    pair_track_on = 0;
+    pair_sequences++;
+
+    // count and sum against the model's states
+    from = pair_state_at(count_first - 32);
+    to = pair_state_at(count_last);
+    k = -1;
+    for (int i = from; i <= to; i++)
+      if (pair_states[i].count == count && (k < 0 || (pair && pair_states[i].sum == {hi, lo})))
+        k = i;
+    if (k < 0) begin
+      fail($sformatf("%s: COUNT %0d was never the model's value (%0d to %0d in the window)", name, count,
+                     pair_states[from].count, pair_states[to].count));
+    end else if (pair && pair_states[k].sum != {hi, lo}) begin
+      fail($sformatf("%s with STATS_PAIR: COUNT %0d read with SUM %016h, which belongs to no update of that count (the model's sum at count %0d is %016h, %0d states in the window)",
+                     name, count, {hi, lo}, count, pair_states[k].sum, to - from + 1));
+    end else if (!pair) begin
+      found = 0;
+      for (int i = pair_state_at(lo_first - 32); i <= pair_state_at(lo_last); i++)
+        if (pair_states[i].sum == {hi, lo})
+          found = 1;
+      if (!found)
+        fail($sformatf("%s: SUM %016h was never the model's value during the SUM_LO read", name, {hi, lo}));
+      if (pair_states[k].sum != {hi, lo})
+        pair_split++;
+    end
+    if (pair && (again[0] !== lo || again[1] !== hi || again[2] !== lo))
+      fail($sformatf("%s: SUM read again gives %08h, %08h and %08h after %08h_%08h", name, again[0], again[1],
+                     again[2], hi, lo));
+
+    // sequences that a release 1.1 read would fail
+    if (k >= 0) begin
+      from = pair_state_at(lo_first - 32);
+      to = pair_state_at(lo_last);
+      found = from > k;
+      for (int i = from; i <= to; i++)
+        if (pair_states[i].sum == pair_states[k].sum)
+          found = 0;
+      if (found)
+        pair_moved++;
+    end
+
+    if (pair) begin
+      model.port[p].pair_valid  = 1;
+      model.port[p].pair_sum    = {hi, lo};
+      model.port[p].pair_stream = s;
+      model.port[p].pair_dv     = dv;
+    end else begin
+      model.port[p].sum_latch = hi;
+    end
+  endtask
+
+  // Workload traffic on every port. Crafted signatures first put every latency sum just below 2^32
+  // and, with the first looped signature, every delay-variation sum at -1, so that the upper halves
+  // change during the reads.
+  task automatic pair_traffic(bit pair, int sequences);
+    int delays [4];
+    int p;
+    int s;
+    places_t pl;
+    craft_sig_t sigs[$];
+    logic [8:0] tag;
+    delays = '{19, 33, 47, 71};
+    for (int q = 0; q < 4; q++)
+      delays[q] += $urandom_range(0, 8);
+    for (int q = 0; q < 4; q++) begin
+      port_tag[q] = 9'($urandom);
+      port_places[q] = places_tiled(q == 0 ? streams - 1 : -1);
+    end
+
+    // sums near the wrap of the low half
+    tag = 9'h0C6;
+    pl = '{default: 16'h0};
+    pl[0] = rx_entry(0);
+    pl[1] = rx_entry(16);
+    for (int q = 0; q < 4; q++) begin
+      port_write(q, 16'h010, {23'd0, tag});
+      write_places(q, 0, pl);
+      port_write(q, 16'h004, 32'h2);
+      rx_mode[q] = RX_CRAFT;
+      for (int i = 0; i < streams; i++) begin
+        sigs.delete();
+        sigs.push_back(csig(0, i, 1, 0, tag));
+        sigs.push_back(csig(16, i, 2, 64'hFFFF_8000 + 64'(i), tag));
+        craft_frame(q, sigs);
+      end
+    end
+    craft_wait();
+
+    // port 0 on one stream, as in workload
+    for (int q = 0; q < 4; q++) begin
+      link(q, (q + 1) % 4, port_places[q], port_tag[q]);
+      port_write(q, 16'h014, $urandom_range(0, 3));
+      for (int i = 0; i < streams; i++)
+        port_write(q, 16'h0C0 + 4 * i, 32'd3);
+    end
+    for (int q = 0; q < 4; q++) begin
+      port_write(q, 16'h004, pair ? 32'hB : 32'h3);
+      loop_on(q, (q + 1) % 4, delays[q]);
+    end
+    @(negedge clk);
+    for (int q = 0; q < 4; q++)
+      traffic(q, -1);
+    wait_cycles(400);
+
+    // every third sequence on the stream that port 1 receives from port 0
+    for (int i = 0; i < sequences; i++) begin
+      p = (i % 3 == 0) ? 1 : $urandom_range(0, 3);
+      s = int'(port_places[(p + 3) % 4][$urandom_range(0, PLACES - 1)][6:4]);
+      pair_sequence(p, s, $urandom_range(0, 1), ($urandom_range(0, 2) == 0) ? $urandom_range(1, 2) : 0);
+    end
+    for (int q = 0; q < 4; q++)
+      gen[q].frames_left = 0;
+    wait_traffic_done();
+    drain();
+    if (pair)
+      note($sformatf("%0d sequences with STATS_PAIR, in %0d of them an update fell between COUNT and SUM_LO",
+                     pair_sequences, pair_moved));
+    else
+      note($sformatf("%0d sequences with STATS_PAIR clear, in %0d of them an update fell between COUNT and SUM_LO, in %0d COUNT and SUM came from different updates",
+                     pair_sequences, pair_moved, pair_split));
+    if (pair_moved == 0)
+      fail("bench: no update fell between a COUNT read and its SUM_LO read");
+    if (!pair && pair_split == 0)
+      fail("STATS_PAIR clear: COUNT and SUM always came from one update, not as in release 1.1");
+    check_all();
+  endtask
+
+  // Crafted signatures, one a frame at offset 0, on every port
+  task automatic pair_craft_setup(logic [31:0] ctrl);
+    places_t pl;
+    pl = '{default: 16'h0};
+    pl[0] = rx_entry(0);
+    for (int p = 0; p < 4; p++) begin
+      port_write(p, 16'h004, ctrl);
+      port_write(p, 16'h010, 32'h0C6);
+      write_places(p, 0, pl);
+      port_write(p, 16'h02C, 32'h0FF);
+      rx_mode[p] = RX_CRAFT;
+      for (int s = 0; s < MAX_STREAMS; s++)
+        pair_seq[p][s] = 1;
+    end
+  endtask
+
+  task automatic pair_update(int s, logic [63:0] latency);
+    for (int p = 0; p < 4; p++) begin
+      craft_one(p, csig(0, s, pair_seq[p][s], latency, 9'h0C6));
+      pair_seq[p][s]++;
+    end
+    craft_wait();
+  endtask
+
+  task automatic pair_check(int s, int index, string what = "");
+    for (int p = 0; p < 4; p++)
+      port_check(p, stream_offset(s, index), what);
+  endtask
+
+  task automatic pair_ctrl(logic [31:0] ctrl);
+    for (int p = 0; p < 4; p++)
+      port_write(p, 16'h004, ctrl);
+  endtask
+
+  // STATS_CLEAR and a COUNT read offered on one edge. The serving order follows the last transfer.
+  task automatic pair_clear_next_to_count(int s, bit write_last);
+    bit read_first;
+    logic [63:0] sum_before;
+    for (int p = 0; p < 4; p++) begin
+      if (write_last)
+        port_write(p, 16'h01C, 32'h0);
+      else
+        port_check(p, 16'h004);
+      sum_before = model.port[p].stream[s].lat_sum;
+      axi_pair(port_addr(p, 16'h02C), 32'(1 << s), port_addr(p, stream_offset(s, 0)), read_first);
+      if (read_first != write_last)
+        fail($sformatf("port %0d: STATS_CLEAR and COUNT served in the wrong order", p));
+      if (read_first)
+        model.port[p].pair_sum = sum_before;
+      if (read_first)
+        port_check(p, stream_offset(s, 3), "LAT_SUM_LO of the count read before STATS_CLEAR");
+      else
+        port_check(p, stream_offset(s, 3), "LAT_SUM_LO of the count read after STATS_CLEAR");
+      port_check(p, stream_offset(s, 4));
+    end
+  endtask
+
+  // pair: STATS_PAIR under workload traffic, then the cases that meet, from crafted signatures
+  task automatic test_pair();
+    int a;
+    int b;
+    logic [31:0] ctrls [4];
+    watchdog_cycles = 150000;
+    wait_hist_ready();
+    pair_traffic(1, 48);
+    for (int p = 0; p < 4; p++) begin
+      port_check(p, 16'h000, "PORT_INFO");
+      port_check(p, 16'h004, "PORT_CTRL with STATS_PAIR");
+    end
+
+    a = 0;
+    b = streams - 1;
+    pair_craft_setup(32'hA);
+    ctrls = '{32'h2, 32'hE, 32'h8, 32'hA};
+    foreach (ctrls[i])
+      for (int p = 0; p < 4; p++) begin
+        port_write(p, 16'h004, ctrls[i]);
+        port_check(p, 16'h004, "PORT_CTRL");
+      end
+
+    // sums above 2^32 of both kinds
+    pair_update(a, 32'hF000_0000);
+    pair_update(a, 32'hF000_0100);
+    pair_update(a, 32'h0001_2345);
+    pair_update(b, 32'hC000_0000);
+    pair_update(b, 32'hC000_0003);
+
+    // the sum of the count read before an update, as often as it is read
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'hA000_0000);
+    pair_check(a, 3, "LAT_SUM_LO after an update");
+    pair_check(a, 4, "LAT_SUM_HI after an update");
+    pair_check(a, 4, "LAT_SUM_HI again");
+    pair_check(a, 3, "LAT_SUM_LO again");
+    pair_check(a, 5, "DV_COUNT");
+    pair_update(a, 32'h0000_0100);
+    pair_check(a, 9, "DV_SUM_HI before DV_SUM_LO");
+    pair_check(a, 8, "DV_SUM_LO after an update");
+    pair_check(a, 8, "DV_SUM_LO again");
+    pair_check(a, 9, "DV_SUM_HI again");
+
+    // a SUM of another stream or kind reads as in release 1.1 and leaves the pair latch
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'hB000_0000);
+    pair_update(b, 32'hD000_0000);
+    pair_check(b, 3, "LAT_SUM_LO of another stream");
+    pair_check(b, 4, "LAT_SUM_HI of another stream");
+    pair_check(a, 4, "LAT_SUM_HI after another stream");
+    pair_check(a, 8, "DV_SUM_LO of the other kind");
+    pair_check(a, 9, "DV_SUM_HI of the other kind");
+    pair_check(a, 3, "LAT_SUM_LO after the other kind");
+    pair_check(b, 9, "DV_SUM_HI of another stream");
+
+    // a COUNT read leaves the upper-half latch
+    pair_check(b, 8, "DV_SUM_LO of another stream");
+    pair_check(a, 5, "DV_COUNT");
+    pair_check(a, 4, "LAT_SUM_HI after DV_COUNT");
+    pair_check(a, 9, "DV_SUM_HI after DV_COUNT");
+
+    // a COUNT read of another stream takes the pair latch over
+    pair_check(a, 0, "LAT_COUNT");
+    pair_check(b, 0, "LAT_COUNT of another stream");
+    pair_update(a, 32'hB000_0100);
+    pair_update(b, 32'hD000_0100);
+    pair_check(a, 3, "LAT_SUM_LO after a COUNT read of another stream");
+    pair_check(b, 4, "LAT_SUM_HI of the last COUNT read");
+    pair_check(b, 3, "LAT_SUM_LO of the last COUNT read");
+
+    // STATS_PAIR cleared, or cleared and set again, between COUNT and SUM
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'h9000_0000);
+    pair_ctrl(32'h2);
+    pair_ctrl(32'hA);
+    pair_check(a, 4, "LAT_SUM_HI after STATS_PAIR cleared and set");
+    pair_check(a, 3, "LAT_SUM_LO after STATS_PAIR cleared and set");
+    pair_check(a, 4, "LAT_SUM_HI after STATS_PAIR cleared and set");
+    pair_check(a, 5, "DV_COUNT");
+    pair_update(a, 32'h0000_0200);
+    pair_ctrl(32'h2);
+    pair_check(a, 8, "DV_SUM_LO after STATS_PAIR cleared");
+    pair_check(a, 9, "DV_SUM_HI after STATS_PAIR cleared");
+    pair_ctrl(32'hA);
+    pair_check(a, 8, "DV_SUM_LO after STATS_PAIR set");
+
+    // STATS_CLEAR between COUNT and SUM
+    pair_check(b, 0, "LAT_COUNT");
+    for (int p = 0; p < 4; p++)
+      port_write(p, 16'h02C, 32'(1 << b));
+    pair_check(b, 3, "LAT_SUM_LO after STATS_CLEAR");
+    pair_check(b, 4, "LAT_SUM_HI after STATS_CLEAR");
+    pair_check(b, 0, "LAT_COUNT after STATS_CLEAR");
+    pair_check(b, 3, "LAT_SUM_LO of the cleared count");
+    pair_check(a, 5, "DV_COUNT");
+    for (int p = 0; p < 4; p++)
+      port_write(p, 16'h02C, 32'(1 << a));
+    pair_check(a, 9, "DV_SUM_HI after STATS_CLEAR");
+    pair_check(a, 8, "DV_SUM_LO after STATS_CLEAR");
+
+    // STATS_CLEAR on the edge of the COUNT read, in both orders
+    pair_update(b, 32'hE000_0000);
+    pair_update(b, 32'hE000_0001);
+    pair_clear_next_to_count(b, 0);
+    pair_update(b, 32'hE000_0002);
+    pair_update(b, 32'hE000_0003);
+    pair_clear_next_to_count(b, 1);
+
+    // a refused COUNT read and writes to the stream blocks load nothing
+    pair_update(a, 32'h8000_0000);
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'h7000_0000);
+    for (int p = 0; p < 4; p++) begin
+      if (streams < MAX_STREAMS) begin
+        port_check(p, stream_offset(streams, 0), "LAT_COUNT of a stream at STREAMS");
+        port_check(p, stream_offset(streams, 5), "DV_COUNT of a stream at STREAMS");
+      end
+      port_write(p, stream_offset(a, 0), $urandom);
+      port_write(p, stream_offset(a, 5), $urandom);
+      port_write(p, stream_offset(b, 0), $urandom);
+    end
+    pair_check(a, 3, "LAT_SUM_LO after a refused COUNT read and stream block writes");
+    pair_check(a, 4, "LAT_SUM_HI after a refused COUNT read and stream block writes");
+    pair_ctrl(32'h2);
+    pair_ctrl(32'hA);
+    for (int p = 0; p < 4; p++)
+      port_write(p, stream_offset(a, 0), $urandom);
+    pair_update(a, 32'h6000_0000);
+    pair_check(a, 3, "LAT_SUM_LO after a COUNT write");
+    pair_check(a, 4, "LAT_SUM_HI after a COUNT write");
+
+    // core reset between COUNT and SUM, with every stream counting
+    for (int s = 0; s < streams; s++)
+      pair_update(s, 32'd1000 + s);
+    pair_check(a, 0, "LAT_COUNT");
+    core_reset_pulse(16);
+    wait_core_ready();
+    wait_hist_ready();
+    for (int p = 0; p < 4; p++) begin
+      port_check(p, 16'h004, "PORT_CTRL after core reset");
+      for (int s = 0; s < streams; s++)
+        check_stream(p, s);
+    end
+    pair_craft_setup(32'h2);
+    pair_update(a, 32'h5000_0000);
+    pair_ctrl(32'hA);
+    pair_check(a, 3, "LAT_SUM_LO after core reset");
+    pair_check(a, 4, "LAT_SUM_HI after core reset");
+
+    check_all(8);
+  endtask
+
+  // pair_off: the same traffic with STATS_PAIR clear, and COUNT reads that load nothing
+  task automatic test_pair_off();
+    int a;
+    int b;
+    watchdog_cycles = 120000;
+    wait_hist_ready();
+    pair_traffic(0, 36);
+
+    a = 0;
+    b = streams - 1;
+    pair_craft_setup(32'h2);
+    for (int p = 0; p < 4; p++) begin
+      port_check(p, 16'h000, "PORT_INFO");
+      port_check(p, 16'h004, "PORT_CTRL");
+    end
+    pair_update(a, 32'hF000_0000);
+    pair_update(a, 32'hF000_0100);
+    pair_update(a, 32'h0001_2345);
+    pair_update(b, 32'hC000_0000);
+
+    // SUM_LO gives the live sum and loads the upper-half latch
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'hA000_0000);
+    pair_check(a, 4, "LAT_SUM_HI before LAT_SUM_LO");
+    pair_check(a, 3, "LAT_SUM_LO after an update");
+    pair_check(a, 4, "LAT_SUM_HI after an update");
+    pair_check(a, 5, "DV_COUNT");
+    pair_update(a, 32'h0000_0100);
+    pair_check(a, 9, "DV_SUM_HI before DV_SUM_LO");
+    pair_check(a, 8, "DV_SUM_LO after an update");
+    pair_check(b, 4, "LAT_SUM_HI of another stream");
+
+    // COUNT reads with STATS_PAIR clear leave nothing for STATS_PAIR set later
+    pair_check(a, 0, "LAT_COUNT");
+    pair_update(a, 32'hB000_0000);
+    pair_ctrl(32'hA);
+    pair_check(a, 4, "LAT_SUM_HI after STATS_PAIR set");
+    pair_check(a, 3, "LAT_SUM_LO after STATS_PAIR set");
+    pair_ctrl(32'h2);
+    pair_check(b, 5, "DV_COUNT");
+    pair_update(b, 32'hC000_0100);
+    pair_ctrl(32'hA);
+    pair_check(b, 8, "DV_SUM_LO after STATS_PAIR set");
+    pair_check(b, 9, "DV_SUM_HI after STATS_PAIR set");
+    pair_ctrl(32'h2);
+
+    check_all(8);
+  endtask
+
   // passthrough: capture stream and TX words with TX_EN low
   task automatic test_passthrough();
     watchdog_cycles = 60000;
@@ -3196,10 +3710,27 @@ module fhlt_tb;
     end
   end
 
+  initial begin
+    wait (bench_ready);
+    if (test_name == "pair") begin
+      test_pair();
+      run_done = 1;
+    end
+  end
+
+  initial begin
+    wait (bench_ready);
+    if (test_name == "pair_off") begin
+      test_pair_off();
+      run_done = 1;
+    end
+  end
+
   initial begin
     string known [$];
     bit found;
-    known = '{"workload", "random", "errors", "time", "hist", "regs", "passthrough", "reset_core", "reset_axi", "reset_both"};
+    known = '{"workload", "random", "errors", "time", "hist", "regs", "passthrough", "reset_core", "reset_axi", "reset_both",
+             "pair", "pair_off"};
     wait (bench_ready);
     wait_cycles(1);
     found = 0;
