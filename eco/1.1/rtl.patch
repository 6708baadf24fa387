--- a/rtl/hdr_csr.sv
+++ b/rtl/hdr_csr.sv
@@ -55,6 +55,8 @@
     output logic [3:0]             knee_shift,
     output logic [16:0]            motion_threshold,
     output logic [FILTERS*72-1:0]  coeff,
+    output logic [47:0]            phase_black,
+    output logic                   phase_enable,
     output logic                   update_pending,
     output logic                   shadow_ack_busy
 );
@@ -70,6 +72,8 @@
     localparam logic [5:0] WORD_KNEE            = 6'd7;
     localparam logic [5:0] WORD_MOTION          = 6'd8;
     localparam logic [5:0] WORD_INFO            = 6'd9;
+    localparam logic [5:0] WORD_PHASE_LEVELS0   = 6'd13;
+    localparam logic [5:0] WORD_PHASE_LEVELS1   = 6'd14;
     localparam logic [5:0] WORD_COEFF           = 6'd16;
 
     // reset values
@@ -86,6 +90,8 @@
     localparam logic [11:0] RESET_KNEE            = 12'd3584;
     localparam logic [3:0]  RESET_KNEE_SHIFT      = 4'd3;
     localparam logic [16:0] RESET_MOTION          = 17'd512;
+    localparam logic [11:0] RESET_PHASE_BLACK     = 12'd64;
+    localparam logic [7:0]  REVISION              = 8'd1;
 
     // coefficient c_j of filter k in byte 9k + j
     localparam logic [287:0] RESET_COEFF_ALL = {
@@ -194,6 +200,11 @@
     logic [3:0]            knee_shift_q;
     logic [16:0]           motion_q;
     logic [FILTERS*72-1:0] coeff_q;
+    logic [11:0]           black_p0_q;
+    logic [11:0]           black_p1_q;
+    logic [11:0]           black_p2_q;
+    logic [11:0]           black_p3_q;
+    logic                  phase_enable_q;
     logic [6:0]            status_q;
     logic                  shadow_ack_q;
 
@@ -206,6 +217,9 @@
     logic [31:0] knee_image;
     logic [31:0] motion_image;
     logic [31:0] status_image;
+    logic [31:0] phase_levels0_image;
+    logic [31:0] phase_levels1_image;
+    logic [31:0] info_image;
 
     assign frame_size_image      = {5'd0, height_q, 7'd0, width4_q};
     assign levels_image          = {4'd0, clip_q, 4'd0, black_q};
@@ -215,6 +229,9 @@
     assign knee_image            = {12'd0, knee_shift_q, 4'd0, knee_q};
     assign motion_image          = {15'd0, motion_q};
     assign status_image          = {22'd0, frame_open, configured, 1'b0, status_q};
+    assign phase_levels0_image   = {phase_enable_q, 3'd0, black_p1_q, 4'd0, black_p0_q};
+    assign phase_levels1_image   = {4'd0, black_p3_q, 4'd0, black_p2_q};
+    assign info_image            = {16'd0, REVISION, 8'(FILTERS)};
 
     // write decode and refusal
     logic        coeff_word_hit;
@@ -233,7 +250,10 @@
         end
     end
 
-    assign config_word_hit   = (write_word >= WORD_FRAME_SIZE && write_word <= WORD_MOTION) | coeff_word_hit;
+    assign config_word_hit   = (write_word >= WORD_FRAME_SIZE && write_word <= WORD_MOTION)
+                             | write_word == WORD_PHASE_LEVELS0
+                             | write_word == WORD_PHASE_LEVELS1
+                             | coeff_word_hit;
     assign frame_size_merged = apply_strobe(frame_size_image, write_data, write_strobe);
     assign frame_size_bad    = frame_size_merged[8:0] < 9'd2
                              || frame_size_merged[8:0] > 9'd320
@@ -287,6 +307,8 @@
     logic alias_threshold_clk;
     logic knee_clk;
     logic motion_clk;
+    logic phase_levels0_clk;
+    logic phase_levels1_clk;
 
     hdr_clock_gate u_frame_size_gate (
         .clk      (cfg_clk),
@@ -337,12 +359,28 @@
         .gated_clk(motion_clk)
     );
 
+    hdr_clock_gate u_phase_levels0_gate (
+        .clk      (cfg_clk),
+        .enable   ((write_accept && write_word == WORD_PHASE_LEVELS0) || !cfg_rst_n),
+        .scan_en  (scan_en),
+        .gated_clk(phase_levels0_clk)
+    );
+
+    hdr_clock_gate u_phase_levels1_gate (
+        .clk      (cfg_clk),
+        .enable   ((write_accept && write_word == WORD_PHASE_LEVELS1) || !cfg_rst_n),
+        .scan_en  (scan_en),
+        .gated_clk(phase_levels1_clk)
+    );
+
     logic [31:0] levels_merged;
     logic [31:0] ratio_merged;
     logic [31:0] alias_merged;
     logic [31:0] alias_threshold_merged;
     logic [31:0] knee_merged;
     logic [31:0] motion_merged;
+    logic [31:0] phase_levels0_merged;
+    logic [31:0] phase_levels1_merged;
 
     assign levels_merged          = apply_strobe(levels_image, write_data, write_strobe);
     assign ratio_merged           = apply_strobe(ratio_image, write_data, write_strobe);
@@ -350,6 +388,8 @@
     assign alias_threshold_merged = apply_strobe(alias_threshold_image, write_data, write_strobe);
     assign knee_merged            = apply_strobe(knee_image, write_data, write_strobe);
     assign motion_merged          = apply_strobe(motion_image, write_data, write_strobe);
+    assign phase_levels0_merged   = apply_strobe(phase_levels0_image, write_data, write_strobe);
+    assign phase_levels1_merged   = apply_strobe(phase_levels1_image, write_data, write_strobe);
 
     always_ff @(posedge frame_size_clk) begin
         if (!cfg_rst_n) begin
@@ -419,6 +459,28 @@
         end
     end
 
+    always_ff @(posedge phase_levels0_clk) begin
+        if (!cfg_rst_n) begin
+            black_p0_q     <= RESET_PHASE_BLACK;
+            black_p1_q     <= RESET_PHASE_BLACK;
+            phase_enable_q <= 1'b0;
+        end else begin
+            black_p0_q     <= phase_levels0_merged[11:0];
+            black_p1_q     <= phase_levels0_merged[27:16];
+            phase_enable_q <= phase_levels0_merged[31];
+        end
+    end
+
+    always_ff @(posedge phase_levels1_clk) begin
+        if (!cfg_rst_n) begin
+            black_p2_q <= RESET_PHASE_BLACK;
+            black_p3_q <= RESET_PHASE_BLACK;
+        end else begin
+            black_p2_q <= phase_levels1_merged[11:0];
+            black_p3_q <= phase_levels1_merged[27:16];
+        end
+    end
+
     // coefficient words: m = 0 and 1 hold four coefficients, m = 2 only c8
     for (genvar k = 0; k < FILTERS; k++) begin : g_filter
         for (genvar m = 0; m < 3; m++) begin : g_word
@@ -483,7 +545,9 @@
             WORD_ALIAS_THRESHOLD: read_image = alias_threshold_image;
             WORD_KNEE:            read_image = knee_image;
             WORD_MOTION:          read_image = motion_image;
-            WORD_INFO:            read_image = 32'(FILTERS);
+            WORD_INFO:            read_image = info_image;
+            WORD_PHASE_LEVELS0:   read_image = phase_levels0_image;
+            WORD_PHASE_LEVELS1:   read_image = phase_levels1_image;
             default: begin
                 read_hit = 1'b0;
                 for (int k = 0; k < FILTERS; k++) begin
@@ -587,6 +651,8 @@
             knee_shift       <= RESET_KNEE_SHIFT;
             motion_threshold <= RESET_MOTION;
             coeff            <= RESET_COEFF;
+            phase_black      <= {4{RESET_PHASE_BLACK}};
+            phase_enable     <= 1'b0;
         end else begin
             width4           <= width4_q;
             height           <= height_q;
@@ -602,6 +668,8 @@
             knee_shift       <= knee_shift_q;
             motion_threshold <= motion_q;
             coeff            <= coeff_q;
+            phase_black      <= {black_p3_q, black_p2_q, black_p1_q, black_p0_q};
+            phase_enable     <= phase_enable_q;
         end
     end
 
--- a/rtl/hdr_ingress.sv
+++ b/rtl/hdr_ingress.sv
@@ -21,6 +21,8 @@
     input  logic [10:0] height,
     input  logic [11:0] black,
     input  logic [11:0] clip,
+    input  logic [47:0] phase_black,
+    input  logic        phase_enable,
     input  logic        update_pending,
     input  logic        shadow_ack_busy,
     output logic        shadow_load,
@@ -443,11 +445,20 @@
         delay_raw_q         <= beat_raw_q;
     end
 
+    // black level of the sample's Bayer phase
+    logic [1:0]  bayer_phase;
+    logic [11:0] phase_level;
+    logic [11:0] sample_black;
+
+    assign bayer_phase  = {delay_row_q[0], delay_column_q[0]};
+    assign phase_level  = phase_black[12 * bayer_phase +: 12];
+    assign sample_black = phase_enable ? phase_level : black;
+
     // black level and clip
     logic [12:0] above_black;
     logic [11:0] level;
 
-    assign above_black = {1'b0, delay_raw_q} - {1'b0, black};
+    assign above_black = {1'b0, delay_raw_q} - {1'b0, sample_black};
 
     always_comb begin
         if (delay_zero_q) begin
--- a/rtl/pennon_hdr.sv
+++ b/rtl/pennon_hdr.sv
@@ -62,6 +62,8 @@
     logic [10:0]           height;
     logic [11:0]           black;
     logic [11:0]           clip;
+    logic [47:0]           phase_black;
+    logic                  phase_enable;
     logic [10:0]           ratio;
     logic [3:0]            shift_a;
     logic [3:0]            shift_b;
@@ -110,6 +112,8 @@
         .height          (height),
         .black           (black),
         .clip            (clip),
+        .phase_black     (phase_black),
+        .phase_enable    (phase_enable),
         .update_pending  (update_pending),
         .shadow_ack_busy (shadow_ack_busy),
         .shadow_load     (shadow_load),
@@ -367,6 +371,8 @@
         .knee_shift      (knee_shift),
         .motion_threshold(motion_threshold),
         .coeff           (coeff),
+        .phase_black     (phase_black),
+        .phase_enable    (phase_enable),
         .update_pending  (update_pending),
         .shadow_ack_busy (shadow_ack_busy)
     );
