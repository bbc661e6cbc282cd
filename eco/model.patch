diff -ruN a/model/wpe_model_pkg.sv b/model/wpe_model_pkg.sv
--- a/model/wpe_model_pkg.sv
+++ b/model/wpe_model_pkg.sv
@@ -386,6 +386,7 @@
   localparam int ADDR_FRAME = 'h010;
   localparam int ADDR_DROP_UNBOUND = 'h014;
   localparam int ADDR_BEAT_SHORT = 'h028;
+  localparam int ADDR_TOKEN_BEATS = 'h030;
   localparam int ADDR_STAGED = 'h100;
   localparam int ADDR_ACTIVE = 'h200;
   localparam int unsigned BLOCK_ID = 32'h5750_4531;
@@ -444,6 +445,7 @@
     bit closing;
     int unsigned frame;
     int unsigned counters[COUNTERS];
+    int unsigned token_beats;
     longint unsigned hist[NODES][256];
 
     // Dispatcher and lanes
@@ -501,6 +503,7 @@
       closing = 0;
       frame = 0;
       for (int i = 0; i < COUNTERS; i++) counters[i] = 0;
+      token_beats = 0;
       clear_histograms();
       for (int id = 0; id < STREAM_IDS; id++) stream_lane[id] = -1;
       for (int lane = 0; lane < MAX_LANES; lane++) begin
@@ -522,6 +525,11 @@
       if (counters[index] != 32'hFFFF_FFFF) counters[index]++;
     endfunction
 
+    // A token beat that the sink took, counted in TOKEN_BEATS and held at the top
+    function void take_token_beat();
+      if (token_beats != 32'hFFFF_FFFF) token_beats++;
+    endfunction
+
     // Registers
     function void write_reg(int addr, int unsigned data);
       int word;
@@ -533,6 +541,8 @@
         if (data[4]) rejected = 0;
       end else if (word >= ADDR_DROP_UNBOUND && word <= ADDR_BEAT_SHORT) begin
         counters[(word - ADDR_DROP_UNBOUND) / 4] = 0;
+      end else if (word == ADDR_TOKEN_BEATS) begin
+        token_beats = 0;
       end else if (word >= ADDR_STAGED && word < ADDR_STAGED + 4 * NODES) begin
         if (commit_pending) rejected = 1;
         else staged[(word - ADDR_STAGED) / 4] = node_from_word(data);
@@ -549,6 +559,7 @@
       if (word == ADDR_FRAME) return frame;
       if (word >= ADDR_DROP_UNBOUND && word <= ADDR_BEAT_SHORT)
         return counters[(word - ADDR_DROP_UNBOUND) / 4];
+      if (word == ADDR_TOKEN_BEATS) return token_beats;
       if (word >= ADDR_STAGED && word < ADDR_STAGED + 4 * NODES)
         return node_word(staged[(word - ADDR_STAGED) / 4]);
       if (word >= ADDR_ACTIVE && word < ADDR_ACTIVE + 4 * NODES)
