diff -ruN a/rtl/hdr_csr.sv b/rtl/hdr_csr.sv
index c827bc5..da3ff15 100644
--- a/rtl/hdr_csr.sv
+++ b/rtl/hdr_csr.sv
@@ -3,6 +3,7 @@
 // and a start of frame in the pixel domain copies them all into the shadows while
 // UPDATE holds the configuration still. STATUS bits live in the pixel domain, and
 // every signal that crosses between the clocks comes straight from a register.
+// CONTROL.LOCK (release 1.3) refuses configuration writes until cfg_rst_n.
 module hdr_csr #(
     parameter int FILTERS = 3
 ) (
@@ -91,7 +92,7 @@ module hdr_csr #(
     localparam logic [3:0]  RESET_KNEE_SHIFT      = 4'd3;
     localparam logic [16:0] RESET_MOTION          = 17'd512;
     localparam logic [11:0] RESET_PHASE_BLACK     = 12'd64;
-    localparam logic [7:0]  REVISION              = 8'd1;
+    localparam logic [7:0]  REVISION              = 8'd2;
 
     // coefficient c_j of filter k in byte 9k + j
     localparam logic [287:0] RESET_COEFF_ALL = {
@@ -186,6 +187,7 @@ module hdr_csr #(
 
     // configuration registers
     logic                  update_q;
+    logic                  lock_q;
     logic [8:0]            width4_q;
     logic [10:0]           height_q;
     logic [11:0]           black_q;
@@ -264,7 +266,7 @@ module hdr_csr #(
             write_refused = 1'b0;
         end else if (!config_word_hit) begin
             write_refused = 1'b1;
-        end else if (update_q) begin
+        end else if (update_q || lock_q) begin
             write_refused = 1'b1;
         end else begin
             write_refused = (write_word == WORD_FRAME_SIZE) && frame_size_bad;
@@ -286,6 +288,20 @@ module hdr_csr #(
         end
     end
 
+    // LOCK, set by software and cleared only by cfg_rst_n. Its reset acts as
+    // the synchronized reset falls, which no transfer can see before e3.
+    logic lock_set;
+
+    assign lock_set = write_fire && write_word == WORD_CONTROL && write_strobe[0] && write_data[1];
+
+    always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
+        if (!cfg_rst_n) begin
+            lock_q <= 1'b0;
+        end else if (lock_set) begin
+            lock_q <= 1'b1;
+        end
+    end
+
     // STATUS clear request, high for one cfg_clk cycle
     logic [6:0] status_clear_q;
 
@@ -536,7 +552,7 @@ module hdr_csr #(
         read_image = 32'd0;
         read_hit   = 1'b1;
         case (read_word)
-            WORD_CONTROL:         read_image = {31'd0, update_q};
+            WORD_CONTROL:         read_image = {30'd0, lock_q, update_q};
             WORD_STATUS:          read_image = status_image;
             WORD_FRAME_SIZE:      read_image = frame_size_image;
             WORD_LEVELS:          read_image = levels_image;
