--- a/tb/wpe_tb.sv
+++ b/tb/wpe_tb.sv
@@ -15,6 +15,7 @@
   localparam int DROP_EARLY = 'h020;
   localparam int BEAT_LONG = 'h024;
   localparam int BEAT_SHORT = 'h028;
+  localparam int TOKEN_BEATS = 'h030;
   localparam int STAGED = 'h100;
   localparam int ACTIVE = 'h200;
 
@@ -189,6 +190,15 @@
   longint first_accept = -1;
   longint last_token = -1;
   longint token_beats = 0;
+
+  // Beats the sink took since the core reset. Since the last clear or core reset TOKEN_BEATS holds
+  // the beats the sink took after some point P in this count, with P from token_base_low to
+  // token_base_high: the sink's count when a clear was asked for (cfg_req) and when it was
+  // acknowledged (cfg_ack), equal after a core reset or a clear with the stream idle. A read
+  // returns the count of some core cycle between its cfg_req and its cfg_ack.
+  longint sink_beats = 0;
+  longint token_base_low = 0;
+  longint token_base_high = 0;
   longint release_cycle = 0;
   bit awaiting_first = 1'b0;
   bit awaiting_ready = 1'b0;
@@ -292,6 +302,7 @@
         sb.got(m_tok_tid, m_tok_tdata, m_tok_tuser, m_tok_tlast);
         last_token = cycle;
         token_beats++;
+        sink_beats++;
       end else begin
         tok_stalled = 1'b1;
         tok_held = {m_tok_tdata, m_tok_tid, m_tok_tuser, m_tok_tlast};
@@ -311,6 +322,9 @@
 
   always @(negedge core_rst_n) begin
     core_epoch++;
+    sink_beats = 0;
+    token_base_low = 0;
+    token_base_high = 0;
     tok_stalled = 1'b0;
     awaiting_first = 1'b0;
     awaiting_ready = 1'b0;
@@ -749,6 +763,7 @@
     reg_check(DROP_EARLY, 32'hFFFFFFFF, {"DROP_EARLY ", label});
     reg_check(BEAT_LONG, 32'hFFFFFFFF, {"BEAT_LONG ", label});
     reg_check(BEAT_SHORT, 32'hFFFFFFFF, {"BEAT_SHORT ", label});
+    reg_check(TOKEN_BEATS, 32'hFFFFFFFF, {"TOKEN_BEATS ", label});
   endtask
 
   // Compare a counter with the count the scenario itself implies
@@ -839,6 +854,7 @@
     sb.flush();
     check_trees("after the workload frame");
     check_counters("after the workload");
+    expect_token_beats("after the workload");
   endtask
 
   // Random gaps upstream and random backpressure downstream
@@ -1237,6 +1253,7 @@
     // Clear it again while quiet, so the model agrees
     reg_write(DROP_UNBOUND, 0);
     check_counters("after the clear while counting");
+    expect_token_beats("after the drops");
   endtask
 
   // Staged writes mid-group and during the learner's passes, commit and rejection
@@ -1689,6 +1706,185 @@
     test_mode = 1'b0;
   endtask
 
+  // One access to TOKEN_BEATS with the sink's count at cfg_req and at cfg_ack rising
+  task automatic token_access(bit we, output int unsigned data, output longint at_request, output longint at_ack);
+    int unsigned expected;
+    bit done;
+    at_request = -1;
+    at_ack = -1;
+    fork
+      cfg_access(we, TOKEN_BEATS, we ? $urandom : 0, 1'b0, data, expected, done);
+      begin
+        wait (cfg_req === 1'b1);
+        at_request = sink_beats;
+        wait (cfg_ack === 1'b1);
+        at_ack = sink_beats;
+      end
+    join
+    if (!done) fail($sformatf("%s of TOKEN_BEATS abandoned", access_name(we)));
+  endtask
+
+  // Read TOKEN_BEATS while beats may flow and hold it to the window of cfg_req to cfg_ack
+  task automatic token_window_read(string label, output int unsigned data);
+    longint at_request;
+    longint at_ack;
+    longint low;
+    longint high;
+    token_access(1'b0, data, at_request, at_ack);
+    low = at_request - token_base_high;
+    high = at_ack - token_base_low;
+    if (low < 0) low = 0;
+    if (longint'(data) < low || longint'(data) > high) begin
+      fail($sformatf("%s: TOKEN_BEATS reads %0d, outside %0d to %0d (sink %0d at cfg_req, %0d at cfg_ack, cleared at %0d to %0d)%s",
+                     label, data, low, high, at_request, at_ack, token_base_low, token_base_high, timing_text()));
+    end
+  endtask
+
+  // Clear TOKEN_BEATS while beats may flow; the model is left alone until a clear with the stream idle
+  task automatic token_window_clear();
+    int unsigned data;
+    longint at_request;
+    longint at_ack;
+    token_access(1'b1, data, at_request, at_ack);
+    token_base_low = at_request;
+    token_base_high = at_ack;
+  endtask
+
+  // Clear TOKEN_BEATS with the stream idle, in the block and in the model
+  task automatic token_quiet_clear();
+    reg_write(TOKEN_BEATS, $urandom);
+    token_base_low = sink_beats;
+    token_base_high = sink_beats;
+  endtask
+
+  // With the stream idle: TOKEN_BEATS equals the beats the sink took since the clear and the model's count
+  task automatic expect_token_beats(string label);
+    int unsigned data;
+    int unsigned expected;
+    if (token_base_low != token_base_high) begin
+      fail($sformatf("TOKEN_BEATS %s: no exact count after a clear while beats flowed", label));
+      return;
+    end
+    reg_read(TOKEN_BEATS, data, expected);
+    if (data != expected) fail($sformatf("TOKEN_BEATS %s: model %0d, block %0d", label, expected, data));
+    if (longint'(data) != sink_beats - token_base_low) begin
+      fail($sformatf("TOKEN_BEATS %s: the sink took %0d beats, block %0d", label, sink_beats - token_base_low, data));
+    end
+    note($sformatf("TOKEN_BEATS %s: %0d beats, as the sink and the model count", label, data));
+  endtask
+
+  // Token beat counter: reads and clears while beats flow under random backpressure, a core reset
+  // in mid-traffic, and exact counts with the stream idle
+  task automatic test_tokens();
+    wpe_tb_group set[$];
+    int unsigned data;
+    int unsigned last_data;
+    int reads;
+    int clears;
+    bit flowing;
+    note("tokens: TOKEN_BEATS read and cleared while beats flow, a core reset in mid-traffic");
+    watchdog_limit = cycle + 90000;
+    gap_percent = 0;
+    ready_percent = 100;
+    ready_burst = 0;
+    reg_check(TOKEN_BEATS, 32'hFFFFFFFF, "after reset");
+    reg_check('h02C, 32'hFFFFFFFF, "unmapped");
+    expect_token_beats("after reset");
+    reg_write(CTRL, 1);
+
+    // Reads and clears while the sink takes beats at random; the stream stalls for long spells too
+    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, i % 4, 1300 + i, 1'b0, (i + 1) % 5));
+    flowing = 1'b1;
+    reads = 0;
+    clears = 0;
+    fork
+      begin
+        bit complete;
+        send_set(set, "tokens traffic 1", complete);
+        idle_input();
+        while (!sb.idle()) @(posedge core_clk);
+        flowing = 1'b0;
+      end
+      begin
+        int percents[6] = '{0, 30, 55, 80, 95, 100};
+        while (flowing) begin
+          ready_percent = percents[$urandom_range(5)];
+          ready_burst = $urandom_range(1) ? 0 : $urandom_range(24);
+          repeat ($urandom_range(200, 900)) @(posedge core_clk);
+        end
+      end
+      begin
+        while (token_beats < 40) @(posedge core_clk);
+        last_data = 0;
+        while (flowing) begin
+          if (reads % 40 == 39) begin
+            token_window_clear();
+            clears++;
+            last_data = 0;
+          end else begin
+            token_window_read($sformatf("read %0d while beats flow", reads), data);
+            if (data < last_data) fail($sformatf("TOKEN_BEATS fell from %0d to %0d with no clear", last_data, data));
+            last_data = data;
+          end
+          reads++;
+          if ($urandom_range(3) == 0) repeat ($urandom_range(1, 60)) @(posedge core_clk);
+        end
+      end
+    join
+    ready_percent = 100;
+    ready_burst = 0;
+    note($sformatf("tokens: %0d reads and %0d clears while %0d beats flowed", reads - clears, clears, sink_beats));
+    if (clears < 2 || reads - clears < 40) fail($sformatf("tokens: only %0d reads and %0d clears while beats flowed",
+                                                            reads - clears, clears));
+
+    // With the stream idle the count lies in the window of the last clear, and stays
+    token_window_read("with the stream idle after a clear while beats flowed", data);
+    reg_peek(TOKEN_BEATS, last_data);
+    if (last_data != data) fail($sformatf("TOKEN_BEATS read %0d, then %0d with the stream idle", data, last_data));
+    note($sformatf("tokens: %0d beats counted after the last clear, which came %0d to %0d beats into the run",
+                   data, token_base_low, token_base_high));
+    token_quiet_clear();
+    expect_token_beats("after a clear with the stream idle");
+
+    // A core reset in mid-traffic clears the count, reads before it counted
+    set.delete();
+    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 2) % 4, 1310 + i, 1'b0, (i + 3) % 5));
+    start_traffic(set, "tokens traffic 2");
+    ready_percent = 70;
+    ready_burst = 6;
+    for (int k = 0; k < 8; k++) token_window_read($sformatf("read %0d before the core reset", k), data);
+    #(core_period * $urandom_range(3, 40) + 0.29);
+    note("tokens: core reset in mid-traffic");
+    pulse_core_reset($urandom_range(4, 12));
+    ready_percent = 100;
+    ready_burst = 0;
+    while (traffic_busy) @(posedge core_clk);
+    wait_ready();
+    expect_token_beats("after a core reset in mid-traffic");
+    if (sink_beats != 0) fail($sformatf("tokens: the sink took %0d beats after the core reset", sink_beats));
+
+    // Traffic again to the end of every group, then exact counts
+    set.delete();
+    for (int i = 0; i < lanes; i++) set.push_back(new_group(i, (i + 1) % 4, 1320 + i, i == lanes - 1, (i + 4) % 5));
+    begin
+      bit complete;
+      fork
+        send_set(set, "tokens traffic 3", complete);
+        for (int k = 0; k < 6; k++) token_window_read($sformatf("read %0d after the core reset", k), data);
+      join
+    end
+    idle_input();
+    wait_drained("tokens traffic 3", 40000);
+    wait_boundary("tokens traffic 3");
+    sb.flush();
+    expect_token_beats("after traffic to the end of every group");
+
+    // Writes to each word one address bit away from TOKEN_BEATS leave it
+    for (int bit_index = 2; bit_index < 12; bit_index++) reg_write(TOKEN_BEATS ^ (1 << bit_index), $urandom);
+    expect_token_beats("after writes to the words one address bit away");
+    check_counters("after the tokens run");
+  endtask
+
   // Sequence
   initial begin
     #0.05;
@@ -1707,6 +1903,7 @@
     if (has_test("resets")) test_resets();
     if (has_test("bins")) test_bins();
     if (has_test("bypass")) test_bypass();
+    if (has_test("tokens")) test_tokens();
 
     // Nothing may be left over
     sb.flush();
--- a/tb/wpe_tb_scoreboard.sv
+++ b/tb/wpe_tb_scoreboard.sv
@@ -62,6 +62,7 @@
 
   // Take one token beat seen on the output
   function void got(int lane, bit [255:0] data, bit [15:0] user, bit last);
+    model.take_token_beat();
     if (lane >= lanes) begin
       fail($sformatf("token beat on m_tok_tid %0d, but the block has %0d lanes", lane, lanes));
       return;
