--- a/model/fhlt_model.sv
+++ b/model/fhlt_model.sv
@@ -278,8 +278,16 @@
     logic [1:0]  epoch;
   } segment_t;
 
+  // An applied step: the cycle it was asked for, its first cycle and its guard
+  typedef struct {
+    longint      asked;
+    longint      at;
+    logic [31:0] guard;
+  } step_t;
+
   class tod_model;
     segment_t    segments[$];
+    step_t       steps[$];
     bit          pending;
     bit          pending_step;
     bit          pending_rate;
@@ -289,6 +297,7 @@
     longint      pending_lo;
     longint      pending_hi;
     logic [31:0] pending_guard;
+    longint      pending_asked;
     longint      last_step;
     longint      guard_end;
 
@@ -305,6 +314,7 @@
       s.epoch = 2'd0;
       segments.delete();
       segments.push_back(s);
+      steps.delete();
       pending = 0;
       candidates.delete();
       last_step = -1;
@@ -394,13 +404,14 @@
     endfunction
 
     function void request(bit step, bit rate, logic [63:0] offset, logic [39:0] incr,
-                          logic [31:0] guard, longint lo, longint hi);
+                          logic [31:0] guard, longint asked, longint lo, longint hi);
       pending        = 1;
       pending_step   = step;
       pending_rate   = rate;
       pending_offset = offset;
       pending_incr   = incr;
       pending_guard  = guard;
+      pending_asked  = asked;
       pending_lo     = lo;
       pending_hi     = hi;
       candidates.delete();
@@ -416,6 +427,22 @@
       candidates = left;
     endfunction
 
+    // TOD_STATUS fields of cycle c. A step shows STEP_PENDING from the cycle after it was asked for
+    // until the cycle before it shows in A, and GUARD for TOD_GUARD cycles from that one. An open
+    // step counts as pending throughout, as its cycle is not known yet.
+    function void status(longint c, output logic [1:0] epoch, output bit step_pending, output bit guard);
+      tod_t v;
+      committed(c, v, epoch);
+      step_pending = pending && pending_step && c > pending_asked;
+      guard = 0;
+      foreach (steps[i]) begin
+        if (c > steps[i].asked && c < steps[i].at)
+          step_pending = 1;
+        if (c >= steps[i].at && c < steps[i].at + longint'(steps[i].guard))
+          guard = 1;
+      end
+    endfunction
+
     function void commit();
       segment_t s;
       longint at;
@@ -427,6 +454,7 @@
       if (pending_step) begin
         last_step = at;
         guard_end = at + longint'(pending_guard);
+        steps.push_back('{asked: pending_asked, at: at, guard: pending_guard});
       end
       pending = 0;
       candidates.delete();
@@ -1088,6 +1116,14 @@
       return tod.pending && tod.pending_step;
     endfunction
 
+    function bit step_pending_at(longint c);
+      logic [1:0] e;
+      bit step_open;
+      bit guard_on;
+      tod.status(c, e, step_open, guard_on);
+      return step_open;
+    endfunction
+
     function logic [9:0] irq_status();
       logic [9:0] v;
       v = '0;
@@ -1114,8 +1150,9 @@
     function void read(logic [15:0] addr, bit effect, longint now, output logic [31:0] value,
                        output logic [1:0] resp);
       int offset;
-      tod_t v;
       logic [1:0] e;
+      bit step_open;
+      bit guard_on;
       offset = int'(addr) & 16'hFFFC;
       value = '0;
       resp  = OKAY;
@@ -1147,8 +1184,8 @@
         16'h118: value = step_lo;
         16'h11C: value = step_hi;
         16'h124: begin
-          tod.committed(now, v, e);
-          value = {26'd0, now < tod.guard_end, step_pending(), 2'd0, e};
+          tod.status(now, e, step_open, guard_on);
+          value = {26'd0, guard_on, step_open, 2'd0, e};
         end
         16'h128: value = guard;
         16'h130: begin
--- a/rtl/fhlt_core.sv
+++ b/rtl/fhlt_core.sv
@@ -226,7 +226,7 @@
     logic [63:0] tod_ns;
     logic [31:0] tod_frac;
     logic [1:0]  tod_epoch;
-    logic        step_pending;
+    logic        step_held;
     logic        guard_active;
     logic        step_applied;
     logic [7:0]  incr_ns;
@@ -252,7 +252,7 @@
         .tod_ns           (tod_ns),
         .tod_frac         (tod_frac),
         .tod_epoch        (tod_epoch),
-        .step_pending     (step_pending),
+        .step_pending     (step_held),
         .guard_active     (guard_active),
         .step_applied     (step_applied)
     );
@@ -283,7 +283,7 @@
         .tod_ns       (tod_ns),
         .tod_frac     (tod_frac),
         .tod_epoch    (tod_epoch),
-        .step_pending (step_pending),
+        .step_held    (step_held),
         .guard_active (guard_active),
         .step_applied (step_applied),
         .incr_ns      (incr_ns),
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -19,7 +19,7 @@
     input  logic [63:0] tod_ns,
     input  logic [31:0] tod_frac,
     input  logic [1:0]  tod_epoch,
-    input  logic        step_pending,
+    input  logic        step_held,
     input  logic        guard_active,
     input  logic        step_applied,
     output logic [7:0]  incr_ns,
@@ -73,6 +73,14 @@
     logic        write_ok;
     logic        clear_pps;
     logic        clear_step;
+    logic        step_pending;
+
+    // Step pending
+    // A step is pending from the cycle after its write until A shows it. The
+    // counter's held flag drops in the cycle that takes the step, which then
+    // sits in the addend for one more cycle (step_applied), so the request,
+    // the flag and that cycle together make STEP_PENDING.
+    assign step_pending = step_request || step_held || step_applied;
 
     // Read decode
     always_comb begin
--- a/tb/fhlt_tb.sv
+++ b/tb/fhlt_tb.sv
@@ -558,6 +558,8 @@
 
   longint write_handshake_cycle;
   longint write_response_cycle;
+  longint write_started_cycle;
+  longint read_handshake_cycle;
   longint read_response_cycle;
   longint read_started_cycle;
   bit     axi_jitter = 1;
@@ -617,6 +619,7 @@
     ok = 0;
     resp = 2'b11;
     drive_point();
+    write_started_cycle = cyc;
     forever begin
       if (!s_axi_aresetn) begin
         axi_idle();
@@ -714,6 +717,8 @@
         axi_idle();
         return;
       end
+      if (ar_now)
+        read_handshake_cycle = cyc;
       ar_done |= ar_now;
       if (r_done)
         break;
@@ -752,12 +757,12 @@
     if (step && model.tod.guard_end >= 0 && h + 16 < model.tod.guard_end) begin
       if (rate)
         fail("bench: rate with a held step is not modelled");
-      model.tod.request(1, 0, {model.step_hi, model.step_lo}, incr, model.guard,
+      model.tod.request(1, 0, {model.step_hi, model.step_lo}, incr, model.guard, h,
                         model.tod.guard_end, model.tod.guard_end + 2);
     end else if (step && model.tod.guard_end >= 0 && h <= model.tod.guard_end + 2) begin
       fail("bench: step requested at the end of the guard");
     end else begin
-      model.tod.request(step, rate, {model.step_hi, model.step_lo}, incr, model.guard, h, h + 16);
+      model.tod.request(step, rate, {model.step_hi, model.step_lo}, incr, model.guard, h, h, h + 16);
     end
   endfunction
 
@@ -3625,6 +3630,220 @@
     end
   endtask
 
+  // step_hold: TOD_STATUS and the step writes in every cycle around the end of a guard with a held step
+
+  // An access reaches the top registers a fixed number of clk cycles after its AXI handshake, because
+  // aclk is synchronous to clk and the bridge carries one transfer at a time. The run takes that number
+  // from a TOD_NS_LO read, whose value names its cycle, and uses it for reads and writes alike.
+  localparam int HOLD_GUARD = 151;
+  localparam int HOLD_BEFORE = 4;
+  localparam int HOLD_AFTER = 5;
+
+  longint      hold_landing;
+  longint      hold_lead [2];
+  longint      hold_step_lag;
+  longint      hold_edge_parity;
+  logic [15:0] hold_addr [4] = '{16'h0124, 16'h0118, 16'h011C, 16'h0120};
+  string       hold_name [4] = '{"TOD_STATUS read", "TOD_STEP_LO write", "TOD_STEP_HI write", "TOD_CTRL STEP write"};
+
+  function automatic string signed_text(longint d);
+    return $sformatf("%s%0d", (d < 0) ? "-" : "+", (d < 0) ? -d : d);
+  endfunction
+
+  task automatic hold_calibrate();
+    logic [31:0] data;
+    logic [1:0] resp;
+    tod_t v;
+    logic [1:0] e;
+    longint sampled;
+    int fits;
+
+    // TOD_NS_LO sampling cycle
+    reg_read(16'h0100, data, resp);
+    fits = 0;
+    for (longint c = read_started_cycle; c <= read_response_cycle; c++) begin
+      model.tod.committed(c, v, e);
+      if (v[63:32] == data) begin
+        sampled = c;
+        fits++;
+        model.tod_latch_ns_hi = v[95:64];
+        model.tod_latch_frac = v[31:0];
+      end
+    end
+    if (resp !== OKAY || fits != 1) begin
+      fail($sformatf("bench: TOD_NS_LO %08h (response %0d) fits %0d cycles of its read", data, resp, fits));
+      return;
+    end
+    hold_landing = sampled - read_handshake_cycle;
+    hold_lead[0] = read_handshake_cycle - read_started_cycle;
+    hold_edge_parity = read_started_cycle % 2;
+
+    // write lead and unheld step
+    reg_write(16'h0128, HOLD_GUARD);
+    hold_lead[1] = write_handshake_cycle - write_started_cycle;
+    reg_write(16'h0118, 32'd1000);
+    reg_write(16'h011C, 32'd0);
+    reg_write(16'h0120, 32'h1);
+    wait_tod_settled();
+    hold_step_lag = model.tod.last_step - write_handshake_cycle;
+    note($sformatf("accesses land %0d cycles after their handshake; an unheld step shows %0d cycles after its write lands",
+                   hold_landing, hold_step_lag - hold_landing));
+  endtask
+
+  task automatic hold_guard_over();
+    wait_tod_settled();
+    while (cyc < model.tod.guard_end + 20)
+      @(negedge clk);
+  endtask
+
+  // One access, started on the aclk edge that opens cycle start
+  task automatic hold_offer(int kind, longint start, logic [31:0] offered, output longint handshake,
+                            output logic [1:0] resp, output logic [31:0] data);
+    bit ok;
+    handshake = -1;
+    data = '0;
+    if (start % 2 != hold_edge_parity || cyc >= start)
+      fail($sformatf("bench: %s cannot start in cycle %0d", hold_name[kind], start));
+    while (cyc < start - 1)
+      @(negedge clk);
+    if (kind == 0) begin
+      axi_read_op(hold_addr[kind], data, resp, ok);
+      handshake = read_handshake_cycle;
+    end else begin
+      axi_write_op(hold_addr[kind], offered, 4'hF, resp, ok);
+      handshake = write_handshake_cycle;
+    end
+    if (!ok)
+      fail($sformatf("bench: %s did not complete", hold_name[kind]));
+  endtask
+
+  // Judged once the steps around the access are resolved. The model follows the response, so that
+  // one wrong answer is reported once and not again by every stamp that follows.
+  task automatic hold_judge(int kind, longint handshake, logic [1:0] resp, logic [31:0] data,
+                            logic [31:0] offered, string where);
+    logic [31:0] expected;
+    logic [1:0] expected_resp;
+    longint landed;
+    landed = handshake + hold_landing;
+    if (kind == 0) begin
+      model.read(hold_addr[kind], 0, landed, expected, expected_resp);
+      reads_checked++;
+      if (resp !== expected_resp || data !== expected)
+        fail($sformatf("TOD_STATUS sampled in cycle %0d (%s): %08h response %0d, expected %08h", landed, where,
+                       data, resp, expected));
+      return;
+    end
+    expected_resp = model.step_pending_at(landed) ? SLVERR : OKAY;
+    if (resp !== expected_resp)
+      fail($sformatf("%s landing in cycle %0d (%s): response %0d, expected %0d", hold_name[kind], landed, where,
+                     resp, expected_resp));
+    if (resp === OKAY) begin
+      model.write(hold_addr[kind], offered);
+      if (kind == 3)
+        tod_ctrl_handshake(offered, handshake);
+    end
+    if (kind == 3)
+      reg_check(16'h0124, "after a TOD_CTRL STEP write");
+    else
+      reg_check(hold_addr[kind], "after a step write");
+    tod_read_check();
+  endtask
+
+  task automatic test_step_hold();
+    bit reached [4][HOLD_BEFORE + HOLD_AFTER + 1];
+    longint guard_end;
+    longint start;
+    longint handshake;
+    longint landed;
+    longint asked;
+    logic [31:0] offered;
+    logic [31:0] data;
+    logic [1:0] resp;
+    int guard;
+    int lead;
+    int missing;
+    watchdog_cycles = cyc + 80000;
+    axi_jitter = 0;
+    wait_hist_ready();
+    ring_setup(60, 90, 120, 200, 1);
+    cover_traffic(-1);
+    wait_cycles(300);
+    hold_calibrate();
+    reached = '{default: '{default: 0}};
+
+    // held step, each access in each cycle of the window
+    for (int kind = 0; kind < 4; kind++)
+      for (int d = -HOLD_BEFORE; d <= HOLD_AFTER; d++) begin
+        lead = int'(hold_lead[kind != 0]);
+        offered = (kind == 1) ? 32'(7000 + d) : (kind == 2) ? 32'(16 + d) : 32'h1;
+        hold_guard_over();
+
+        // An access can only start on an aclk edge, which reaches every second cycle. The guard
+        // length takes the parity that puts the chosen cycle in reach.
+        guard = HOLD_GUARD + int'((hold_step_lag + d - hold_landing - lead + HOLD_GUARD) & 1);
+        reg_write(16'h0128, guard);
+        reg_write(16'h0118, 32'd1000);
+        reg_write(16'h011C, 32'd0);
+        reg_write(16'h0120, 32'h1);
+        wait_tod_settled();
+        guard_end = model.tod.guard_end;
+
+        reg_write(16'h0118, 32'd3000);
+        reg_write(16'h0120, 32'h1);
+        if (!model.step_pending())
+          fail("bench: second step not held");
+
+        start = guard_end + d - hold_landing - lead;
+        hold_offer(kind, start, offered, handshake, resp, data);
+        wait_tod_settled();
+        landed = handshake + hold_landing;
+        hold_judge(kind, handshake, resp, data, offered,
+                   $sformatf("guard %0d, guard end %s, held step %s", guard, signed_text(landed - guard_end),
+                             signed_text(landed - model.tod.last_step)));
+        if (landed - guard_end >= -HOLD_BEFORE && landed - guard_end <= HOLD_AFTER)
+          reached[kind][landed - guard_end + HOLD_BEFORE] = 1;
+      end
+
+    missing = 0;
+    foreach (reached[kind, i])
+      if (!reached[kind][i]) begin
+        fail($sformatf("bench: no %s landed %0d cycles from the guard end", hold_name[kind], i - HOLD_BEFORE));
+        missing++;
+      end
+    if (missing == 0)
+      note($sformatf("held step: each access landed in every cycle from %0d to +%0d of the guard end", -HOLD_BEFORE,
+                     HOLD_AFTER));
+
+    // unheld step, each access as early as the bridge allows
+    reg_write(16'h0128, HOLD_GUARD);
+    for (int kind = 0; kind < 4; kind++)
+      for (int k = 0; k < 2; k++) begin
+        offered = (kind == 1) ? 32'(9000 + k) : (kind == 2) ? 32'(32 + k) : 32'h1;
+        hold_guard_over();
+        reg_write(16'h0118, 32'd1000);
+        reg_write(16'h011C, 32'd0);
+        reg_write(16'h0120, 32'h1);
+        asked = write_handshake_cycle;
+        start = write_response_cycle + 2 + 2 * k;
+        hold_offer(kind, start, offered, handshake, resp, data);
+        wait_tod_settled();
+        landed = handshake + hold_landing;
+        if (kind == 0 && k == 0)
+          note($sformatf("unheld step: the write lands %0d cycles before the step, the next access %0d after it",
+                         model.tod.last_step - asked - hold_landing, landed - model.tod.last_step));
+        hold_judge(kind, handshake, resp, data, offered,
+                   $sformatf("unheld step %s", signed_text(landed - model.tod.last_step)));
+      end
+
+    hold_guard_over();
+    reg_check(16'h0124, "TOD_STATUS");
+    for (int p = 0; p < 4; p++)
+      gen[p].frames_left = 0;
+    wait_traffic_done();
+    drain();
+    check_all(4);
+  endtask
+
   // Each run in its own process
 
   bit bench_ready = 0;
@@ -3658,6 +3877,7 @@
     wait (bench_ready);
     if (test_name == "time") begin
       test_time();
+      test_step_hold();
       run_done = 1;
     end
   end
