--- a/rtl/qra_ahb.sv
+++ b/rtl/qra_ahb.sv
@@ -5,8 +5,9 @@
 // and the cycle count are taken when the synchronized busy falls. The memory
 // BIST's registers work in the same way, with the controller's answer to a
 // START clearing their pending flag. The interrupt registers record the end
-// of an update, of a test and the entry of the compute domain into reset, and
-// irq is their enabled OR, registered.
+// of an update, of a test, the entry of the compute domain into reset and
+// each refused write that sets STATUS.ERROR, and irq is their enabled OR,
+// registered.
 module qra_ahb
   import qra_pkg::*;
 (
@@ -105,11 +106,12 @@
   logic update_event;
   logic bist_event;
   logic reset_event;
-  logic [2:0] irq_events;
+  logic error_event;
+  logic [3:0] irq_events;
   logic irq_status_write;
   logic irq_enable_write;
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
+  logic [3:0] irq_status;
+  logic [3:0] irq_enable;
 
   // Either reset clears the hclk ends of the start and busy crossings.
   assign crossing_reset_n = hresetn && compute_reset_n;
@@ -320,11 +322,17 @@
   end
 
   assign reset_event = compute_reset_seen && !compute_reset_sync;
-  assign irq_events = {reset_event, bist_event, update_event};
+
+  // ERROR is raised in every cycle in which STATUS.ERROR is set: a refused
+  // START or a size write refused during an update. An accepted START raises
+  // nothing here.
+  assign error_event = (start_write && !start_accept) || (sizes_write && status_busy);
+  assign irq_events = {error_event, reset_event, bist_event, update_event};
 
   // interrupt registers
   // An event wins over a write-1-to-clear of the same bit in one cycle, so
-  // that no event is lost.
+  // that no event is lost. For ERROR the two never meet: its event needs a
+  // write to CONTROL or SIZES and its clear a write to IRQ_STATUS.
   assign irq_status_write = data_phase && data_write && data_index == IRQ_STATUS;
   assign irq_enable_write = data_phase && data_write && data_index == IRQ_ENABLE;
 
@@ -335,13 +343,13 @@
       irq <= 1'b0;
     end else begin
       if (irq_status_write) begin
-        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | irq_events;
+        irq_status <= (irq_status & ~ahb_hwdata[3:0]) | irq_events;
       end else begin
         irq_status <= irq_status | irq_events;
       end
 
       if (irq_enable_write) begin
-        irq_enable <= ahb_hwdata[2:0];
+        irq_enable <= ahb_hwdata[3:0];
       end
 
       irq <= |(irq_status & irq_enable);
@@ -360,8 +368,8 @@
         BIST_STATUS: ahb_hrdata = {16'd0, bist_banks, 4'd0, bist_refused_flag, bist_fail, bist_done,
                                    bist_status_busy};
         BIST_FAIL: ahb_hrdata = {bist_valid, 11'd0, bist_element, 5'd0, bist_bank, bist_word};
-        IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
-        IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
+        IRQ_STATUS: ahb_hrdata = {28'd0, irq_status};
+        IRQ_ENABLE: ahb_hrdata = {28'd0, irq_enable};
         default: ahb_hrdata = '0;
       endcase
     end
