diff -ruN a/rtl/top/qdec_controller.sv b/rtl/top/qdec_controller.sv
--- a/rtl/top/qdec_controller.sv	2026-12-24 20:34:59.242199371 +0000
+++ b/rtl/top/qdec_controller.sv	2026-12-24 20:43:31.437596927 +0000
@@ -14,6 +14,7 @@
   input  logic [MAX_VERTICES-1:0] round_defects,
   input  logic [TAG_W-1:0]        round_tag,
   input  logic                    round_last,
+  input  logic [5:0]              round_count,
 
   output logic                    commit_valid,
   output logic [CORR_W-1:0]       commit_word,
@@ -42,6 +43,8 @@
   output logic                    apply_ack
 );
 
+  localparam int CORR_COUNT_LSB = CORR_OVERFLOW_BIT + 1;
+
   // Record encodings
   localparam logic [1:0] LABEL_NONE = 2'd0;
   localparam logic [1:0] LABEL_MINUS = 2'd1;
@@ -307,6 +310,7 @@
   logic last_seen;
   logic [NUM_TILES-1:0][TAG_W-1:0] tags;
   logic [NUM_TILES-1:0] lasts;
+  logic [NUM_TILES-1:0][5:0] round_counts;
   logic [3:0] position;
   logic [3:0] commit_count;
   logic [80:0] flips;
@@ -505,6 +509,7 @@
             cmd_load <= round_defects;
             tags[count[2:0]] <= round_tag;
             lasts[count[2:0]] <= round_last;
+            round_counts[count[2:0]] <= round_count;
             count <= count + 4'd1;
             if (round_last) begin
               last_seen <= 1'b1;
@@ -2263,6 +2268,7 @@
             commit_word[CORR_OVERFLOW_BIT] <= overflow;
             commit_word[CORR_LAST_BIT] <= lasts[position[2:0]];
             commit_word[CORR_TAG_LSB +: TAG_W] <= tags[position[2:0]];
+            commit_word[CORR_COUNT_LSB +: 6] <= round_counts[position[2:0]];
             commit_word[80:0] <= overflow ? 81'd0 : flips[80:0];
           end else if (commit_ready) begin
             commit_valid <= 1'b0;
@@ -2282,6 +2288,7 @@
             for (int index = 0; index < 4; index++) begin
               tags[index] <= tags[index+4];
               lasts[index] <= lasts[index+4];
+              round_counts[index] <= round_counts[index+4];
             end
           end
           state <= S_IDLE;
diff -ruN a/rtl/top/qdec_ingress.sv b/rtl/top/qdec_ingress.sv
--- a/rtl/top/qdec_ingress.sv	2026-12-24 20:34:59.242254413 +0000
+++ b/rtl/top/qdec_ingress.sv	2026-12-24 20:43:31.436799909 +0000
@@ -2,6 +2,7 @@
 
 module qdec_ingress
   import qdec_pkg::*;
+  import qdec_graph_pkg::*;
 (
   input  logic             clk,
   input  logic             rst_n,
@@ -20,6 +21,8 @@
   localparam int DEPTH = 256;
   localparam int POINTER_W = 8;
   localparam int COUNT_W = POINTER_W + 1;
+  localparam int DEFECTS_W = 6;
+  localparam int HISTORY_COUNT_LSB = SYN_LAST_BIT + 1;
 
   logic                    ready_q;
   logic                    accept;
@@ -27,6 +30,8 @@
   logic [SYN_W-1:0]        beat_q;
   logic                    beat_last;
   logic [MAX_VERTICES-1:0] previous_q;
+  logic [MAX_VERTICES-1:0] defects;
+  logic [DEFECTS_W-1:0]    defect_count;
   logic [SYN_W-1:0]        entry;
   logic                    write_now;
   logic                    read_now;
@@ -62,7 +67,17 @@
 
   // Form defects against the previous round of the stream
   assign beat_last = beat_q[SYN_LAST_BIT];
-  assign entry = {{(SYN_W - SYN_LAST_BIT - 1){1'b0}}, beat_last, beat_q[SYN_TAG_LSB +: TAG_W], beat_q[MAX_VERTICES-1:0] ^ previous_q};
+  assign defects = beat_q[MAX_VERTICES-1:0] ^ previous_q;
+
+  // Count the defects of the patch's vertices
+  always_comb begin
+    defect_count = '0;
+    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
+      defect_count = defect_count + DEFECTS_W'(defects[vertex]);
+    end
+  end
+
+  assign entry = {{(SYN_W - HISTORY_COUNT_LSB - DEFECTS_W){1'b0}}, defect_count, beat_last, beat_q[SYN_TAG_LSB +: TAG_W], defects};
 
   // Compare the first round after reset or after a last round with zeros
   always_ff @(posedge clk) begin
diff -ruN a/rtl/top/qdec_loader.sv b/rtl/top/qdec_loader.sv
--- a/rtl/top/qdec_loader.sv	2026-12-24 20:34:59.242280486 +0000
+++ b/rtl/top/qdec_loader.sv	2026-12-24 20:43:31.437006856 +0000
@@ -15,10 +15,12 @@
   input  logic                    round_ready,
   output logic [MAX_VERTICES-1:0] round_defects,
   output logic [TAG_W-1:0]        round_tag,
-  output logic                    round_last
+  output logic                    round_last,
+  output logic [5:0]              round_count
 );
 
-  localparam int ROUND_W = SYN_LAST_BIT + 1;
+  localparam int COUNT_LSB = SYN_LAST_BIT + 1;
+  localparam int ROUND_W = COUNT_LSB + 6;
 
   logic               arriving_q;
   logic               head_valid_q;
@@ -72,5 +74,6 @@
   assign round_defects = head_q[MAX_VERTICES-1:0];
   assign round_tag = head_q[SYN_TAG_LSB +: TAG_W];
   assign round_last = head_q[SYN_LAST_BIT];
+  assign round_count = head_q[COUNT_LSB +: 6];
 
 endmodule
diff -ruN a/rtl/top/qdec_top.sv b/rtl/top/qdec_top.sv
--- a/rtl/top/qdec_top.sv	2026-12-24 20:34:59.242411523 +0000
+++ b/rtl/top/qdec_top.sv	2026-12-24 20:43:31.437894751 +0000
@@ -55,6 +55,7 @@
   logic [MAX_VERTICES-1:0]                   round_defects;
   logic [TAG_W-1:0]                          round_tag;
   logic                                      round_last;
+  logic [5:0]                                round_count;
 
   // Correction words
   logic                                      commit_valid;
@@ -159,7 +160,8 @@
     .round_ready   (round_ready),
     .round_defects (round_defects),
     .round_tag     (round_tag),
-    .round_last    (round_last)
+    .round_last    (round_last),
+    .round_count   (round_count)
   );
 
   // Window and blossom controller
@@ -171,6 +173,7 @@
     .round_defects (round_defects),
     .round_tag     (round_tag),
     .round_last    (round_last),
+    .round_count   (round_count),
     .commit_valid  (commit_valid),
     .commit_word   (commit_word),
     .commit_ready  (commit_ready),
