--- a/tb/qra_reset_tb.sv
+++ b/tb/qra_reset_tb.sv
@@ -48,6 +48,7 @@
   logic [5:0] scan_out;
   logic mbist_done;
   logic mbist_fail;
+  logic irq;
 
   qra_top dut (
     .clk(clk),
@@ -73,6 +74,7 @@
     .mbist_start(1'b0),
     .mbist_done(mbist_done),
     .mbist_fail(mbist_fail),
+    .irq(irq),
     .test_mode(1'b0),
     .scan_en(1'b0),
     .scan_in(6'd0),
@@ -112,6 +114,7 @@
       control("ahb_hresp", ahb_hresp);
       control("mbist_done", mbist_done);
       control("mbist_fail", mbist_fail);
+      control("irq", irq);
       other("prior_data", prior_data);
       other("ahb_hrdata", ahb_hrdata);
       other("scan_out", 32'(scan_out));
