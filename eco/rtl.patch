diff -ruN a/rtl/wpe.sv b/rtl/wpe.sv
--- a/rtl/wpe.sv
+++ b/rtl/wpe.sv
@@ -66,6 +66,7 @@
   logic         dispatch_idle;
   logic         boundary_end;
   logic [5:0]   counter_step;
+  logic         token_beat;
 
   logic         learn_ready;
   logic         learn_busy;
@@ -166,7 +167,8 @@
     .m_tok_tready (m_tok_tready),
     .m_tok_tid    (m_tok_tid),
     .m_tok_tuser  (m_tok_tuser),
-    .m_tok_tlast  (m_tok_tlast)
+    .m_tok_tlast  (m_tok_tlast),
+    .token_beat   (token_beat)
   );
 
   // Tree learner
@@ -269,6 +271,7 @@
     .closing      (closing),
     .learning     (learn_busy),
     .counter_step (counter_step),
+    .token_step   (token_beat),
     .update       (boundary_end),
     .learned_thr  (learned_thr),
     .tree_prop    (tree_prop),
diff -ruN a/rtl/wpe_packer.sv b/rtl/wpe_packer.sv
--- a/rtl/wpe_packer.sv
+++ b/rtl/wpe_packer.sv
@@ -18,7 +18,9 @@
   input  logic                 m_tok_tready,
   output logic [2:0]           m_tok_tid,
   output logic [15:0]          m_tok_tuser,
-  output logic                 m_tok_tlast
+  output logic                 m_tok_tlast,
+
+  output logic                 token_beat
 );
 
   localparam int BEAT_BITS = 256 + 3 + 16 + 1;
@@ -118,4 +120,13 @@
   // out of X.
   assign m_tok_tlast = held_last && m_tok_tvalid;
 
+  // Register each beat taken at the port for the beat counter
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      token_beat <= 1'b0;
+    end else begin
+      token_beat <= m_tok_tvalid && m_tok_tready;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/wpe_regs.sv b/rtl/wpe_regs.sv
--- a/rtl/wpe_regs.sv
+++ b/rtl/wpe_regs.sv
@@ -16,6 +16,7 @@
   input  logic         closing,
   input  logic         learning,
   input  logic [5:0]   counter_step,
+  input  logic         token_step,
 
   input  logic         update,
   input  logic [167:0] learned_thr,
@@ -34,6 +35,7 @@
   localparam logic [9:0] ADDR_STATUS = 10'h003;
   localparam logic [9:0] ADDR_FRAME = 10'h004;
   localparam logic [9:0] ADDR_COUNTER = 10'h005;
+  localparam logic [9:0] ADDR_TOKEN_BEATS = 10'h00C;
   localparam logic [9:0] ADDR_STAGED = 10'h040;
   localparam logic [9:0] ADDR_ACTIVE = 10'h080;
 
@@ -114,6 +116,30 @@
     assign counters[32*index +: 32] = value;
   end
 
+  // Token beat counter
+  logic        token_clear;
+  logic        token_clk;
+  logic [31:0] token_beats;
+
+  assign token_clear = write_access && address == ADDR_TOKEN_BEATS;
+
+  wpe_clock_gate u_token_gate (
+    .clk     (clk),
+    .enable  (token_clear || token_step || !rst_n),
+    .scan_en (scan_en),
+    .gclk    (token_clk)
+  );
+
+  always_ff @(posedge token_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      token_beats <= '0;
+    end else if (token_clear) begin
+      token_beats <= '0;
+    end else if (!(&token_beats)) begin
+      token_beats <= token_beats + 32'd1;
+    end
+  end
+
   // Staged tree
   logic [NODES*4-1:0]  staged_prop;
   logic [NODES*24-1:0] staged_thr;
@@ -198,6 +224,7 @@
       ADDR_CTRL: read_data = {30'd0, pending, learn_enable};
       ADDR_STATUS: read_data = {27'd0, rejected, pending, learning, closing, ready};
       ADDR_FRAME: read_data = frame;
+      ADDR_TOKEN_BEATS: read_data = token_beats;
       default: begin
         for (int index = 0; index < COUNTERS; index++) begin
           if (address == ADDR_COUNTER + 10'(index)) begin
