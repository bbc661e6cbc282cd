--- a/tb/unit/control_tb.sv
+++ b/tb/unit/control_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] STATUS = 12'h00c;
   localparam logic [11:0] FRAME = 12'h010;
   localparam logic [11:0] COUNTER = 12'h014;
+  localparam logic [11:0] TOKEN_BEATS = 12'h030;
   localparam logic [11:0] STAGED = 12'h100;
   localparam logic [11:0] ACTIVE = 12'h200;
 
@@ -43,6 +44,7 @@
   // Core inputs from the rest of the block
   logic         closing = 1'b0;
   logic [5:0]   counter_step = '0;
+  logic         token_step = 1'b0;
   logic         learn_ready;
   logic         learn_busy;
   logic         learn_done;
@@ -133,6 +135,7 @@
     .closing      (closing),
     .learning     (learn_busy),
     .counter_step (counter_step),
+    .token_step   (token_step),
     .update       (update),
     .learned_thr  (learned_thr),
     .tree_prop    (tree_prop),
@@ -222,6 +225,7 @@
   logic [31:0] staged [NODES];
   logic [31:0] active [NODES];
   logic [31:0] counter [6];
+  logic [31:0] token_beats;
   logic        learn_enable;
   logic        pending;
   logic        rejected;
@@ -231,6 +235,7 @@
     staged = default_node;
     active = default_node;
     counter = '{default: '0};
+    token_beats = '0;
     learn_enable = 1'b0;
     pending = 1'b0;
     rejected = 1'b0;
@@ -246,6 +251,7 @@
       10'h002: return {30'd0, pending, learn_enable};
       10'h004: return frame;
       10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a: return counter[3'(word - 10'h005)];
+      10'h00c: return token_beats;
       10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045, 10'h046: return staged[3'(word - 10'h040)];
       10'h080, 10'h081, 10'h082, 10'h083, 10'h084, 10'h085, 10'h086: return active[3'(word - 10'h080)];
       default: return '0;
@@ -262,6 +268,7 @@
       end
       10'h003: if (data[4]) rejected = 1'b0;
       10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a: counter[3'(word - 10'h005)] = '0;
+      10'h00c: token_beats = '0;
       10'h040, 10'h041, 10'h042, 10'h043, 10'h044, 10'h045, 10'h046: begin
         if (pending) rejected = 1'b1;
         else staged[3'(word - 10'h040)] = data & 32'h0fff_ffff;
@@ -337,6 +344,7 @@
     check_reg(CTRL, {name, ": CTRL"});
     check_reg(FRAME, {name, ": FRAME"});
     for (int index = 0; index < 6; index++) check_reg(COUNTER + 12'(4 * index), {name, ": counter"});
+    check_reg(TOKEN_BEATS, {name, ": TOKEN_BEATS"});
     for (int node = 0; node < NODES; node++) begin
       check_reg(STAGED + 12'(4 * node), {name, ": STAGED"});
       check_reg(ACTIVE + 12'(4 * node), {name, ": ACTIVE"});
@@ -377,6 +385,19 @@
     end
   endtask
 
+  // Step the token beat counter, as the packer's registered beat strobe does
+  task automatic step_token(int count);
+    repeat (count) begin
+      @(posedge core_clk);
+      #0.5;
+      token_step = 1'b1;
+      @(posedge core_clk);
+      #0.5;
+      token_step = 1'b0;
+      if (token_beats != 32'hffff_ffff) token_beats++;
+    end
+  endtask
+
   // Run a frame boundary and wait for it to finish
   task automatic boundary(logic [167:0] learned);
     int waited;
@@ -436,6 +457,128 @@
     cfg_rst_n = 1'b1;
   endtask
 
+  // Token beat counter (ECO 1): count, reads and other writes leave it, clear, clear against a beat,
+  // saturation and core reset
+  task automatic test_token_beats();
+    logic [31:0] data;
+    $display("[%0t] token beat counter", $time);
+    step_token(9);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS counted");
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS read again");
+    step_token(4);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS counted after reads");
+    for (int index = 0; index < 6; index++) write_reg(COUNTER + 12'(4 * index), 32'h0);
+    write_reg(12'h02c, 32'hffff_ffff);
+    for (int bit_index = 2; bit_index < 12; bit_index++) write_reg(TOKEN_BEATS ^ 12'(1 << bit_index), 32'hffff_ffff);
+    write_reg(STATUS, 32'hffff_ffff);
+    check_all("TOKEN_BEATS after writes to other words");
+    write_reg(TOKEN_BEATS, 32'h0000_0001);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared");
+    step_token(3);
+    write_reg(TOKEN_BEATS + 12'd3, 32'hffff_ffff);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared with the byte offset set");
+
+    // Reads while it counts in every cycle leave the count whole
+    begin
+      int steps;
+      bit counting;
+      logic [31:0] previous;
+      steps = 0;
+      counting = 1'b1;
+      previous = '0;
+      fork
+        begin
+          @(posedge core_clk);
+          #0.5;
+          token_step = 1'b1;
+          while (counting) begin
+            @(posedge core_clk);
+            steps++;
+          end
+          #0.5;
+          token_step = 1'b0;
+        end
+        begin
+          for (int index = 0; index < 6; index++) begin
+            read_reg(TOKEN_BEATS, data);
+            if (data < previous || data > 32'(steps)) begin
+              $error("TOKEN_BEATS read %0d while counting, after %0d and with %0d steps taken", data, previous, steps);
+              errors++;
+            end
+            previous = data;
+          end
+          counting = 1'b0;
+        end
+      join
+      token_beats = 32'(steps);
+      check_reg(TOKEN_BEATS, "TOKEN_BEATS after reads while it counted");
+    end
+
+    // Let a clearing write win over a beat in the same cycle
+    begin
+      int after;
+      bit cleared;
+      after = 0;
+      cleared = 1'b0;
+      fork
+        begin
+          write_reg(TOKEN_BEATS, 32'h0);
+        end
+        begin
+          @(posedge core_clk);
+          #0.5;
+          token_step = 1'b1;
+          while (!cleared || after < 5) begin
+            @(posedge core_clk);
+            if (access && write && address == 10'h00c) begin
+              cleared = 1'b1;
+            end else if (cleared) begin
+              after++;
+            end
+          end
+          #0.5;
+          token_step = 1'b0;
+        end
+      join
+      token_beats = 32'(after);
+      check_reg(TOKEN_BEATS, "TOKEN_BEATS stepped across its clear");
+    end
+
+    // Hold at the top, then clear from there
+    @(posedge core_clk);
+    force u_regs.token_beats = 32'hffff_fffd;
+    @(posedge core_clk);
+    release u_regs.token_beats;
+    token_beats = 32'hffff_fffd;
+    step_token(5);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS saturated");
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS saturated, read again");
+    write_reg(TOKEN_BEATS, 32'h0);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS cleared from the top");
+
+    // A core reset clears it
+    step_token(6);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS before a core reset");
+    pulse_core_reset(1, 3.0);
+    expect_reset();
+    wait_ready();
+    check_all("TOKEN_BEATS after a core reset");
+    step_token(2);
+    check_reg(TOKEN_BEATS, "TOKEN_BEATS counting after a core reset");
+  endtask
+
+  // The token beat tests run in a process of their own, which the scenarios start and wait for.
+  // Inlined into the scenarios, they grow that process past the size at which Verilator 5.046 splits
+  // it into functions that lose a fork's join variable.
+  event token_start;
+  event token_done;
+
+  initial begin
+    @(token_start);
+    test_token_beats();
+    -> token_done;
+  end
+
   // Scenarios
   initial begin
     logic [31:0] data;
@@ -463,7 +606,7 @@
     check_all("reset");
     begin
       logic [11:0] unmapped[$];
-      unmapped = {12'h02c, 12'h030, 12'h0fc, 12'h11c, 12'h1fc, 12'h21c, 12'h3fc, 12'h800, 12'hffc};
+      unmapped = {12'h02c, 12'h034, 12'h0fc, 12'h11c, 12'h1fc, 12'h21c, 12'h3fc, 12'h800, 12'hffc};
       foreach (unmapped[index]) check_reg(unmapped[index], "unmapped");
       for (int offset = 1; offset < 4; offset++) check_reg(ID + 12'(offset), "ID byte offset");
     end
@@ -528,6 +671,9 @@
       check_reg(COUNTER + 12'd16, "counter stepped across its clear");
     end
 
+    -> token_start;
+    @(token_done);
+
     // Commit a staged tree, reject staged writes while pending
     $display("[%0t] commit and rejection", $time);
     for (int node = 0; node < NODES; node++) write_reg(STAGED + 12'(4 * node), {4'h0, 4'(node * 2), 24'($urandom())});
--- a/tb/unit/control_eco1.f
+++ b/tb/unit/control_eco1.f
@@ -0,0 +1,9 @@
+build/eco1/src/rtl/wpe_clock_gate.sv
+build/eco1/src/tb/cells/sg13g2_slgcp_1.v
+build/eco1/src/rtl/wpe_sync2.sv
+build/eco1/src/rtl/wpe_reset_sync.sv
+build/eco1/src/rtl/wpe_cfg_port.sv
+build/eco1/src/rtl/wpe_cfg_core.sv
+build/eco1/src/rtl/wpe_regs.sv
+build/eco1/src/rtl/wpe_frame.sv
+build/eco1/src/tb/unit/control_tb.sv
