diff -ruN a/tb/tb_axil_master.sv b/tb/tb_axil_master.sv
--- a/tb/tb_axil_master.sv
+++ b/tb/tb_axil_master.sv
@@ -349,7 +349,7 @@
                         info_pending = 1'b0;
                         $display("axil: INFO reads FILTERS = %0d, REVISION = %0d", d_rdata_q[3:0], d_rdata_q[15:8]);
                         if (d_rresp_q != 2'b00 || !(d_rdata_q[3:0] inside {4'd2, 4'd3, 4'd4})
-                                || d_rdata_q[15:8] != 8'd1 || (d_rdata_q & 32'hFFFF00F0) != 0)
+                                || d_rdata_q[15:8] != 8'd2 || (d_rdata_q & 32'hFFFF00F0) != 0)
                             fail($sformatf("INFO read %h resp %0d", d_rdata_q, d_rresp_q));
                         else
                             load_ops();
