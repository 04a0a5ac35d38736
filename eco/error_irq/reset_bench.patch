--- a/tb/qra_reset_tb.sv
+++ b/tb/qra_reset_tb.sv
@@ -8,6 +8,8 @@
   localparam real HCLK_PERIOD = 15.0;
   localparam real RESET_LENGTH = 60.0;
   localparam int CHECK_CYCLES = 40;
+  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
+  localparam logic [3:0] ALL_SOURCES = 4'b1111;
 
   // Both resets are asserted from the start and held for the shortest
   // length the specification allows. hresetn rises just after an hclk
@@ -38,7 +40,51 @@
     hresetn = 1'b1;
   end
 
-  // device under test, with every input idle
+  // AHB-Lite master
+  logic ahb_hsel;
+  logic [11:0] ahb_haddr;
+  logic [1:0] ahb_htrans;
+  logic ahb_hwrite;
+  logic [31:0] ahb_hwdata;
+
+  // Address and write data change at falling edges of hclk. The task
+  // returns at the falling edge after the data phase.
+  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
+    @(negedge hclk);
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 1'b1;
+    ahb_haddr = address;
+
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_haddr = 12'h000;
+    ahb_hwdata = data;
+
+    @(negedge hclk);
+    ahb_hwdata = 32'd0;
+  endtask
+
+  // Every interrupt source is enabled in the first transfer after both
+  // resets, because with IRQ_ENABLE at zero a status bit that the reset
+  // leaves unknown never reaches irq.
+  bit sources_enabled;
+
+  initial begin
+    ahb_hsel = 1'b0;
+    ahb_haddr = 12'h000;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = 32'd0;
+    sources_enabled = 0;
+    wait (rst_n === 1'b1 && hresetn === 1'b1);
+    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES));
+    sources_enabled = 1;
+  end
+
+  // device under test, every other input idle
   logic factor_ready;
   logic prior_valid;
   logic [31:0] prior_data;
@@ -61,12 +107,12 @@
     .prior_valid(prior_valid),
     .prior_data(prior_data),
     .prior_ready(1'b1),
-    .ahb_hsel(1'b0),
-    .ahb_haddr(12'd0),
-    .ahb_htrans(2'd0),
-    .ahb_hwrite(1'b0),
+    .ahb_hsel(ahb_hsel),
+    .ahb_haddr(ahb_haddr),
+    .ahb_htrans(ahb_htrans),
+    .ahb_hwrite(ahb_hwrite),
     .ahb_hsize(3'd2),
-    .ahb_hwdata(32'd0),
+    .ahb_hwdata(ahb_hwdata),
     .ahb_hready(1'b1),
     .ahb_hrdata(ahb_hrdata),
     .ahb_hreadyout(ahb_hreadyout),
@@ -83,7 +129,10 @@
 
   // Outputs are sampled before every rising clk edge, in reset and after.
   // A control output that is ever X or Z fails. The others are listed.
+  // With idle inputs no event can set a status bit, so irq must also stay
+  // low once every source is enabled.
   int control_faults;
+  int irq_faults;
   int other_faults;
   string unknown_others [string];
 
@@ -105,6 +154,7 @@
 
   initial begin
     control_faults = 0;
+    irq_faults = 0;
     other_faults = 0;
     #(CLK_PERIOD / 4.0);
     repeat ($rtoi(RESET_LENGTH / CLK_PERIOD) + CHECK_CYCLES) begin
@@ -115,6 +165,12 @@
       control("mbist_done", mbist_done);
       control("mbist_fail", mbist_fail);
       control("irq", irq);
+      if (sources_enabled && irq === 1'b1) begin
+        if (irq_faults < 10) begin
+          $display("irq is high at %0.2f ns with every source enabled", $realtime);
+        end
+        irq_faults++;
+      end
       other("prior_data", prior_data);
       other("ahb_hrdata", ahb_hrdata);
       other("scan_out", 32'(scan_out));
@@ -127,11 +183,14 @@
     if (unknown_others.size() == 0) begin
       $display("every output known");
     end
-    if (control_faults == 0) begin
+    if (!sources_enabled) begin
+      $display("RESET FAIL the write of IRQ_ENABLE did not end");
+      $error("IRQ_ENABLE not written");
+    end else if (control_faults == 0 && irq_faults == 0) begin
       $display("RESET PASS");
     end else begin
-      $display("RESET FAIL %0d unknown control samples", control_faults);
-      $error("control outputs unknown after reset");
+      $display("RESET FAIL %0d unknown control samples, %0d samples of irq high", control_faults, irq_faults);
+      $error("control outputs unknown or irq high after reset");
     end
     $finish;
   end
