diff -ruN a/tb/tb_axil_master.sv b/tb/tb_axil_master.sv
--- a/tb/tb_axil_master.sv
+++ b/tb/tb_axil_master.sv
@@ -46,6 +46,7 @@
     int           axi_op;
     int           reset_op;
     string        test;
+    string        cases;
     logic         verbose;
 
     // transaction in progress
@@ -155,6 +156,8 @@
         d_rresp_q = '0;
         if (!$value$plusargs("test=%s", test))
             test = "none";
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases";
         verbose = $test$plusargs("verbose");
     end
 
@@ -344,8 +347,9 @@
                     if (info_pending) begin
                         filters = d_rdata_q[3:0];
                         info_pending = 1'b0;
-                        $display("axil: INFO reads FILTERS = %0d", d_rdata_q);
-                        if (d_rresp_q != 2'b00 || !(d_rdata_q inside {32'd2, 32'd3, 32'd4}))
+                        $display("axil: INFO reads FILTERS = %0d, REVISION = %0d", d_rdata_q[3:0], d_rdata_q[15:8]);
+                        if (d_rresp_q != 2'b00 || !(d_rdata_q[3:0] inside {4'd2, 4'd3, 4'd4})
+                                || d_rdata_q[15:8] != 8'd1 || (d_rdata_q & 32'hFFFF00F0) != 0)
                             fail($sformatf("INFO read %h resp %0d", d_rdata_q, d_rresp_q));
                         else
                             load_ops();
@@ -448,7 +452,7 @@
     end
 
     task automatic load_ops();
-        $readmemh($sformatf("tests/cases/%0s/cfg_f%0d.hex", test, filters), ops);
+        $readmemh($sformatf("%0s/%0s/cfg_f%0d.hex", cases, test, filters), ops);
         op_count = int'(ops[0][31:0]);
         if (op_count <= 0 || op_count > OPS || ops[op_count][95:92] != END) begin
             fail($sformatf("no op list for test %0s FILTERS %0d", test, filters));
diff -ruN a/tb/tb_stream_sink.sv b/tb/tb_stream_sink.sv
--- a/tb/tb_stream_sink.sv
+++ b/tb/tb_stream_sink.sv
@@ -33,6 +33,7 @@
     int unsigned  row_first;
     int           row_beats;
     string        test;
+    string        cases;
 
     initial begin
         errors = 0;
@@ -50,6 +51,8 @@
         m_axis_tready = 1'b1;
         if (!$value$plusargs("test=%s", test))
             test = "none";
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases";
     end
 
     function automatic int unsigned due(input int index);
@@ -63,7 +66,7 @@
         logic         present;
 
         if (start && !loaded) begin
-            $readmemh($sformatf("tests/cases/%0s/out_f%0d.hex", test, filters), expected);
+            $readmemh($sformatf("%0s/%0s/out_f%0d.hex", cases, test, filters), expected);
             beat_count = int'(expected[0]);
             loaded = 1'b1;
             if (beat_count < 0 || beat_count > BEATS) begin
diff -ruN a/tb/tb_stream_source.sv b/tb/tb_stream_source.sv
--- a/tb/tb_stream_source.sv
+++ b/tb/tb_stream_source.sv
@@ -28,6 +28,7 @@
     logic        expect_ready;
     logic        checking;
     string       test;
+    string       cases;
 
     initial begin
         errors = 0;
@@ -45,8 +46,10 @@
         s_axis_tlast = 1'b0;
         if (!$value$plusargs("test=%s", test))
             test = "none";
-        $readmemh($sformatf("tests/cases/%0s/stim.hex", test), stim);
-        $readmemh($sformatf("tests/cases/%0s/ready.hex", test), ready_trace);
+        if (!$value$plusargs("cases=%s", cases))
+            cases = "tests/cases";
+        $readmemh($sformatf("%0s/%0s/stim.hex", cases, test), stim);
+        $readmemh($sformatf("%0s/%0s/ready.hex", cases, test), ready_trace);
         beat_count = int'(stim[0]);
         ready_count = int'(ready_trace[0]);
         if (beat_count <= 0 || beat_count > BEATS || ready_count <= 0 || ready_count > TRANSITIONS) begin
