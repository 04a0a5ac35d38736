--- a/rtl/qra_ahb.sv
+++ b/rtl/qra_ahb.sv
@@ -4,7 +4,9 @@
 // the pending flag that holds BUSY until the synchronized busy is seen. DONE
 // and the cycle count are taken when the synchronized busy falls. The memory
 // BIST's registers work in the same way, with the controller's answer to a
-// START clearing their pending flag.
+// START clearing their pending flag. The interrupt registers record the end
+// of an update, of a test and the entry of the compute domain into reset, and
+// irq is their enabled OR, registered.
 module qra_ahb
   import qra_pkg::*;
 (
@@ -38,7 +40,10 @@
   input  logic bist_result_valid,
   input  logic [2:0] bist_result_bank,
   input  logic [7:0] bist_result_word,
-  input  logic [3:0] bist_result_element
+  input  logic [3:0] bist_result_element,
+
+  // interrupt
+  output logic irq
 );
 
   localparam logic [9:0] CONTROL = 10'h000;
@@ -49,6 +54,8 @@
   localparam logic [9:0] BIST_CONTROL = 10'h005;
   localparam logic [9:0] BIST_STATUS = 10'h006;
   localparam logic [9:0] BIST_FAIL = 10'h007;
+  localparam logic [9:0] IRQ_STATUS = 10'h008;
+  localparam logic [9:0] IRQ_ENABLE = 10'h009;
 
   logic crossing_reset_n;
   logic data_phase;
@@ -91,6 +98,18 @@
   logic [2:0] bist_bank;
   logic [7:0] bist_word;
   logic [3:0] bist_element;
+  logic bist_done_set;
+
+  logic compute_reset_sync;
+  logic compute_reset_seen;
+  logic update_event;
+  logic bist_event;
+  logic reset_event;
+  logic [2:0] irq_events;
+  logic irq_status_write;
+  logic irq_enable_write;
+  logic [2:0] irq_status;
+  logic [2:0] irq_enable;
 
   // Either reset clears the hclk ends of the start and busy crossings.
   assign crossing_reset_n = hresetn && compute_reset_n;
@@ -271,6 +290,64 @@
     end
   end
 
+  // interrupt sources
+  // A refused START sets UPDATE as well as ERROR, so firmware that waits on
+  // the interrupt also hears of a start that never ran.
+  assign update_event = (busy_fall && !start_accept) || (start_write && !start_accept);
+
+  assign bist_done_set = !(bist_start_accept || bist_rise) && (bist_refused || bist_fall || bist_answered);
+  assign bist_event = bist_done_set && !bist_done;
+
+  // The slave's copy of the compute reset asserts asynchronously, so it is
+  // synchronized again before its fall is taken as an event. The synchronizer
+  // and the previous sample start at "in reset", so that only a compute reset
+  // that asserts after hresetn has ended sets RESET.
+  qra_sync #(
+    .RESET_VALUE(1'b0)
+  ) u_compute_reset_sync (
+    .clk(hclk),
+    .reset_n(hresetn),
+    .d(compute_reset_n),
+    .q(compute_reset_sync)
+  );
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      compute_reset_seen <= 1'b0;
+    end else begin
+      compute_reset_seen <= compute_reset_sync;
+    end
+  end
+
+  assign reset_event = compute_reset_seen && !compute_reset_sync;
+  assign irq_events = {reset_event, bist_event, update_event};
+
+  // interrupt registers
+  // An event wins over a write-1-to-clear of the same bit in one cycle, so
+  // that no event is lost.
+  assign irq_status_write = data_phase && data_write && data_index == IRQ_STATUS;
+  assign irq_enable_write = data_phase && data_write && data_index == IRQ_ENABLE;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      irq_status <= '0;
+      irq_enable <= '0;
+      irq <= 1'b0;
+    end else begin
+      if (irq_status_write) begin
+        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | irq_events;
+      end else begin
+        irq_status <= irq_status | irq_events;
+      end
+
+      if (irq_enable_write) begin
+        irq_enable <= ahb_hwdata[2:0];
+      end
+
+      irq <= |(irq_status & irq_enable);
+    end
+  end
+
   // reads
   always_comb begin
     ahb_hrdata = '0;
@@ -283,6 +360,8 @@
         BIST_STATUS: ahb_hrdata = {16'd0, bist_banks, 4'd0, bist_refused_flag, bist_fail, bist_done,
                                    bist_status_busy};
         BIST_FAIL: ahb_hrdata = {bist_valid, 11'd0, bist_element, 5'd0, bist_bank, bist_word};
+        IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
+        IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
         default: ahb_hrdata = '0;
       endcase
     end
--- a/rtl/qra_top.sv
+++ b/rtl/qra_top.sv
@@ -2,7 +2,7 @@
 // path, read-out, memory BIST, the two streaming ports and the AHB-Lite
 // slave. The slave runs on hclk and everything else on clk, joined by the
 // start toggles, the busy levels and the held sizes, cycle count and BIST
-// results.
+// results. The slave also drives the completion interrupt.
 module qra_top
   import qra_pkg::*;
 (
@@ -33,6 +33,9 @@
   output logic ahb_hreadyout,
   output logic ahb_hresp,
 
+  // interrupt
+  output logic irq,
+
   // memory BIST
   input  logic mbist_start,
   output logic mbist_done,
@@ -122,7 +125,8 @@
     .bist_result_valid(bist_result_valid),
     .bist_result_bank(bist_result_bank),
     .bist_result_word(bist_result_word),
-    .bist_result_element(bist_result_element)
+    .bist_result_element(bist_result_element),
+    .irq(irq)
   );
 
   qra_sync u_start_sync (
