--- a/tb/qra_top_tb.sv
+++ b/tb/qra_top_tb.sv
@@ -33,7 +33,8 @@
   localparam int UPDATE = 0;
   localparam int BIST = 1;
   localparam int COMPUTE_RESET = 2;
-  localparam logic [2:0] ALL_SOURCES = 3'b111;
+  localparam int REFUSAL = 3;
+  localparam logic [3:0] ALL_SOURCES = 4'b1111;
 
   localparam int ANY = -1;
   localparam int CASE_WORDS = 4096;
@@ -447,7 +448,7 @@
   // after t, so irq after t + 1 must be their OR under the enables that the
   // bench has written.
   logic irq_samples [HISTORY];
-  logic [2:0] irq_enabled;
+  logic [3:0] irq_enabled;
   bit irq_expected [int];
   int irq_rises;
 
@@ -461,7 +462,7 @@
       if (hresetn !== 1'b1 && irq !== 1'b0)
         fail("irq high while hresetn is asserted");
       if (irq_expected.exists(hclk_ticks) && irq !== irq_expected[hclk_ticks])
-        fail($sformatf("irq %b after hclk edge %0d, expected %b from the IRQ_STATUS read before and IRQ_ENABLE %03b",
+        fail($sformatf("irq %b after hclk edge %0d, expected %b from the IRQ_STATUS read before and IRQ_ENABLE %04b",
                        irq, hclk_ticks, irq_expected[hclk_ticks], irq_enabled));
       if (irq === 1'b1 && previous === 1'b0)
         irq_rises++;
@@ -491,13 +492,13 @@
     status_read = !write && address[11:2] == REG_IRQ_STATUS[11:2];
     enable_read = !write && address[11:2] == REG_IRQ_ENABLE[11:2];
     if (write && address[11:2] == REG_IRQ_ENABLE[11:2])
-      irq_enabled = data[2:0];
-    if ((status_read || enable_read) && data[31:3] !== 29'h0)
-      fail($sformatf("%s read %08h, bits 31:3 not zero", status_read ? "IRQ_STATUS" : "IRQ_ENABLE", data));
-    if (enable_read && data[2:0] !== irq_enabled)
-      fail($sformatf("IRQ_ENABLE read %08h, written %03b", data, irq_enabled));
+      irq_enabled = data[3:0];
+    if ((status_read || enable_read) && data[31:4] !== 28'h0)
+      fail($sformatf("%s read %08h, bits 31:4 not zero", status_read ? "IRQ_STATUS" : "IRQ_ENABLE", data));
+    if (enable_read && data[3:0] !== irq_enabled)
+      fail($sformatf("IRQ_ENABLE read %08h, written %04b", data, irq_enabled));
     if (status_read && !test_mode)
-      irq_expected[tick + 1] = |(data[2:0] & irq_enabled);
+      irq_expected[tick + 1] = |(data[3:0] & irq_enabled);
   endtask
 
   // AHB-Lite master
@@ -644,13 +645,13 @@
   endtask
 
   // interrupt registers
-  task automatic expect_irq(input string where, input logic [2:0] status, input logic [2:0] enable);
+  task automatic expect_irq(input string where, input logic [3:0] status, input logic [3:0] enable);
     ahb_add(1'b0, REG_IRQ_STATUS);
     ahb_add(1'b0, REG_IRQ_ENABLE);
     ahb_run();
-    if (transfer_rdata[0] !== {29'h0, status} || transfer_rdata[1] !== {29'h0, enable})
+    if (transfer_rdata[0] !== {28'h0, status} || transfer_rdata[1] !== {28'h0, enable})
       fail($sformatf("%s: IRQ_STATUS %08h and IRQ_ENABLE %08h, expected %08h and %08h", where,
-                     transfer_rdata[0], transfer_rdata[1], {29'h0, status}, {29'h0, enable}));
+                     transfer_rdata[0], transfer_rdata[1], {28'h0, status}, {28'h0, enable}));
   endtask
 
   // irq after edge TICK, at which a register changed, and after the next
@@ -1121,7 +1122,7 @@
     wait_on_irq = 1;
     run_case("workload", 0, 0);
     wait_on_irq = 0;
-    expect_irq("after the workload", 3'b000, 3'b001);
+    expect_irq("after the workload", 4'b0000, 4'b0001);
     ahb_read(REG_CONFIG, config_value);
     check_value("CONFIG", config_value, expected_config());
     $display("FIGURE tiles %0d", config_value[7:0]);
@@ -1256,29 +1257,36 @@
     finish_update(0, 20000);
     $display("STATUS read right after START passed");
 
-    // a SIZES write right after START
+    // a SIZES write right after START, which sets ERROR alone
     prepare_case("rand4", 0, 0);
+    ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_SIZES, case_sizes);
     ahb_add(1'b1, REG_CONTROL, 32'h1);
     ahb_add(1'b1, REG_SIZES, 32'h0000_0101);
     ahb_add(1'b0, REG_SIZES);
     ahb_add(1'b0, REG_STATUS);
+    ahb_add(1'b0, REG_IRQ_STATUS);
     arm_start();
     ahb_run();
     check_value("SIZES written right after START", transfer_rdata[2], case_sizes);
     check_status("after a SIZES write right after START", transfer_rdata[3], 1, 0, 1, 0);
+    check_value("IRQ_STATUS after a SIZES write right after START", transfer_rdata[4], 32'(1) << REFUSAL);
     finish_update(1, 20000);
     $display("SIZES write right after START passed");
 
-    // a second START right after START
+    // a second START right after START, which sets UPDATE and ERROR
     prepare_case("rand4", 0, 0);
+    ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_SIZES, case_sizes);
     ahb_add(1'b1, REG_CONTROL, 32'h1);
     ahb_add(1'b1, REG_CONTROL, 32'h1);
     ahb_add(1'b0, REG_STATUS);
+    ahb_add(1'b0, REG_IRQ_STATUS);
     arm_start();
     ahb_run();
     check_status("after a second START right after START", transfer_rdata[2], 1, 0, 1, 0);
+    check_value("IRQ_STATUS after a second START right after START", transfer_rdata[3],
+                32'(1) << UPDATE | 32'(1) << REFUSAL);
     finish_update(1, 20000);
     quiet(QUIET_CYCLES);
     expect_status("after the second START", 0, 1, 1, 0);
@@ -1350,6 +1358,7 @@
     // in each cycle of the start handshake
     for (int step = 0; step < SWEEP_STEPS; step++) begin
       prepare_case("rand4", 0, 0);
+      ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
       ahb_write(REG_SIZES, case_sizes);
       arm_start();
       fork
@@ -1376,9 +1385,9 @@
         else
           check_status("after rst_n in the handshake, START abandoned", status, 0, 0, 0, 0);
 
-        // a refused START sets UPDATE, one taken and abandoned does not
+        // a refused START sets UPDATE and ERROR, one taken and abandoned neither
         expect_irq($sformatf("after rst_n at step %0d of the start handshake", step),
-                   {1'b1, 1'b0, status[ERROR]}, 3'b000);
+                   {status[ERROR], 1'b1, 1'b0, status[ERROR]}, 4'b0000);
         ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
         start_after_quiet(status[DONE], status[ERROR]);
       end
@@ -1586,6 +1595,7 @@
       ahb_add(1'b1, REG_SIZES, case_sizes);
       ahb_add(1'b0, REG_SIZES);
       ahb_add(1'b0, REG_STATUS);
+      ahb_add(1'b0, REG_IRQ_STATUS);
       ahb_run();
       sizes_read = transfer_rdata[1];
       quiet(40);
@@ -1593,6 +1603,7 @@
 
       // busy is not back from the compute domain yet, so the SIZES write is taken in either case
       check_value("SIZES written in the first transfer after hresetn", sizes_read, case_sizes);
+      check_value("IRQ_STATUS after the SIZES write in the first transfer after hresetn", transfer_rdata[3], 32'h0);
       if (started) begin
         check_status("after hresetn in the handshake, update going on", transfer_rdata[2], ANY, 0, 0, 0);
         finish_update(0, 20000);
@@ -1994,7 +2005,7 @@
     quiet(QUIET_CYCLES);
     expect_bist("during a test from the pin", bist_word(1, 0, 0, 0, 8'h0), 32'h0);
     expect_register("STATUS during a test", REG_STATUS, status);
-    expect_irq("during a test from the pin", 3'b000, 3'b010);
+    expect_irq("during a test from the pin", 4'b0000, 4'b0010);
     wait (clk_cycle >= accept + BIST_CYCLES - 4);
     poll_bit(REG_BIST_STATUS, DONE, 32, done_tick, reads, value);
     if (reads < 2)
@@ -2005,10 +2016,10 @@
     pin_release();
     wait_bist_idle("after the test from the pin");
     expect_bist("after the test from the pin", bist_word(0, 1, 0, 0, 8'h0), 32'h0);
-    expect_irq("after a test from the pin", 3'b010, 3'b010);
+    expect_irq("after a test from the pin", 4'b0010, 4'b0010);
 
     // from BIST_CONTROL, with BIST disabled
-    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES & ~(3'b1 << BIST)));
+    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES & ~(4'b1 << BIST)));
     ahb_write(REG_IRQ_STATUS, 32'(1) << BIST);
     rises = irq_rises;
     poll_test("test from BIST_CONTROL", bist_word(0, 1, 0, 0, 8'h0), 32'h0);
@@ -2586,11 +2597,11 @@
       choice = choose_below(6);
       case (choice)
         0: begin
-          value = 32'(choose_below(8));
+          value = 32'(choose_below(16));
           ahb_write(REG_IRQ_ENABLE, value);
         end
         1: begin
-          value = 32'hFFFF_FFF8 | 32'(choose_below(8));
+          value = 32'hFFFF_FFF0 | 32'(choose_below(16));
           ahb_write(REG_IRQ_STATUS, value);
         end
         2: ahb_read(REG_IRQ_STATUS, value);
@@ -2610,15 +2621,28 @@
     end
   endtask
 
+  // A SIZES write that the running update refuses sets ERROR and nothing
+  // else. ERROR is then enabled beside what the bench has enabled.
+  task automatic refuse_during_update(input string where);
+    ahb_add(1'b0, REG_IRQ_STATUS);
+    ahb_add(1'b1, REG_SIZES, 32'h0000_0101);
+    ahb_add(1'b0, REG_IRQ_STATUS);
+    ahb_add(1'b1, REG_IRQ_ENABLE, 32'(irq_enabled | 4'(1) << REFUSAL));
+    ahb_run();
+    if (transfer_rdata[2] !== (transfer_rdata[0] | 32'(1) << REFUSAL))
+      fail($sformatf("%s: IRQ_STATUS %08h, then %08h after a SIZES write while busy", where,
+                     transfer_rdata[0], transfer_rdata[2]));
+  endtask
+
   // Waits until no event is on its way and reads both registers.
-  task automatic settle_irq(output logic [2:0] status, output logic [2:0] enable);
+  task automatic settle_irq(output logic [3:0] status, output logic [3:0] enable);
     repeat (16) @(posedge hclk);
     #(OUTPUT_DELAY);
     ahb_add(1'b0, REG_IRQ_STATUS);
     ahb_add(1'b0, REG_IRQ_ENABLE);
     ahb_run();
-    status = transfer_rdata[0][2:0];
-    enable = transfer_rdata[1][2:0];
+    status = transfer_rdata[0][3:0];
+    enable = transfer_rdata[1][3:0];
   endtask
 
   // An event sets bit SOURCE at edge SET, and a write of 1 to the bit takes
@@ -2637,7 +2661,7 @@
   endtask
 
   // Sets every bit of IRQ_STATUS: BIST by a START of BIST_CONTROL refused
-  // during rand4, UPDATE by a START with N = 0, RESET by rst_n.
+  // during rand4, UPDATE and ERROR by a START with N = 0, RESET by rst_n.
   task automatic set_all_sources();
     bit hooks;
     hooks = irq_hooks;
@@ -2667,34 +2691,34 @@
     ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
     prepare_case("rand4", 0, 0);
     start_update();
-    expect_irq("after an accepted START", 3'b000, 3'b001);
+    expect_irq("after an accepted START", 4'b0000, 4'b0001);
     poll_bit(REG_STATUS, DONE, 20000, done_tick, reads, status);
     if (reads < 2)
       fail("bench: rand4 ended before the poll");
     check_status("first read with DONE", status, 0, 1, 0, 0);
     expect_irq_edge("UPDATE enabled, end of rand4", done_tick, 1'b0, 1'b1);
     finish_update(0, 20000);
-    expect_irq("after rand4 with UPDATE enabled", 3'b001, 3'b001);
+    expect_irq("after rand4 with UPDATE enabled", 4'b0001, 4'b0001);
     ahb_write(REG_IRQ_STATUS, 32'h1);
     expect_irq_edge("UPDATE cleared", hclk_ticks, 1'b1, 1'b0);
 
-    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES & 3'b110));
+    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES & ~(4'b1 << UPDATE)));
     rises = irq_rises;
     run_case("rand4", 0, 0);
     if (irq_rises != rises)
       fail("irq rose at the end of an update with UPDATE disabled");
-    expect_irq("after rand4 with UPDATE disabled", 3'b001, 3'b110);
+    expect_irq("after rand4 with UPDATE disabled", 4'b0001, 4'b1110);
     ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES));
     expect_irq_edge("IRQ_ENABLE written with UPDATE set", hclk_ticks, 1'b0, 1'b1);
     ahb_write(REG_IRQ_ENABLE, 32'h6);
     expect_irq_edge("UPDATE disabled while set", hclk_ticks, 1'b1, 1'b0);
-    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF9);
-    expect_irq_edge("UPDATE enabled with ones above bit 2", hclk_ticks, 1'b0, 1'b1);
+    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF1);
+    expect_irq_edge("UPDATE enabled with ones above bit 3", hclk_ticks, 1'b0, 1'b1);
     ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFE);
     expect_irq_edge("write of 0 to UPDATE", hclk_ticks, 1'b1, 1'b1);
     ahb_write(REG_IRQ_STATUS, 32'h1);
     expect_irq_edge("write of 1 to UPDATE", hclk_ticks, 1'b1, 1'b0);
-    expect_irq("after UPDATE cleared", 3'b000, 3'b001);
+    expect_irq("after UPDATE cleared", 4'b0000, 4'b0001);
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     irq_hooks = 1;
     $display("UPDATE enabled and disabled passed");
@@ -2705,46 +2729,47 @@
   task automatic test_irq_registers();
     logic [11:0] aliases [12] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h060, 12'h064, 12'h0A0, 12'h0A4,
                                   12'h120, 12'h224, 12'h820, 12'hFE4};
-    logic [31:0] patterns [9] = '{32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'h1, 32'h2, 32'h4, 32'h3, 32'h5, 32'h6, 32'h0};
+    logic [31:0] patterns [11] = '{32'hFFFF_FFFF, 32'hFFFF_FFF8, 32'hFFFF_FFF0, 32'h1, 32'h2, 32'h4, 32'h8, 32'h3,
+                                   32'h5, 32'h6, 32'h0};
     logic [11:0] read_only [5] = '{REG_STATUS, REG_CONFIG, REG_CYCLES, REG_BIST_STATUS, REG_BIST_FAIL};
-    logic [2:0] status;
-    logic [2:0] enable;
+    logic [3:0] status;
+    logic [3:0] enable;
     logic level;
 
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     foreach (patterns[i]) begin
       ahb_write(REG_IRQ_ENABLE, patterns[i]);
-      expect_irq($sformatf("IRQ_ENABLE written with %08h", patterns[i]), 3'b000, patterns[i][2:0]);
+      expect_irq($sformatf("IRQ_ENABLE written with %08h", patterns[i]), 4'b0000, patterns[i][3:0]);
     end
     ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
-    expect_irq("IRQ_STATUS written with ones", 3'b000, 3'b000);
+    expect_irq("IRQ_STATUS written with ones", 4'b0000, 4'b0000);
 
     // writes elsewhere reach neither register, and the aliases read zero
     set_all_sources();
-    ahb_write(REG_IRQ_ENABLE, 32'h5);
+    ahb_write(REG_IRQ_ENABLE, 32'hD);
     foreach (aliases[i])
       ahb_write(aliases[i], 32'hFFFF_FFFF);
     foreach (read_only[i])
       ahb_write(read_only[i], 32'hFFFF_FFFF);
-    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
+    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF0);
     ahb_write(REG_IRQ_STATUS, 32'h0);
     foreach (aliases[i])
       expect_register($sformatf("unmapped %03h with the interrupt registers set", aliases[i]), aliases[i], 32'h0);
-    expect_irq("after writes elsewhere", 3'b111, 3'b101);
+    expect_irq("after writes elsewhere", 4'b1111, 4'b1101);
 
-    // Every enable against the bits 111, 110, 100 and 000, cleared one at
-    // a time. irq changes one edge after each write.
-    status = 3'b111;
-    enable = 3'b101;
-    for (int cleared = 0; cleared <= 3; cleared++) begin
-      for (int value = 0; value < 8; value++) begin
+    // Every enable against the bits 1111, 1110, 1100, 1000 and 0000, cleared
+    // one at a time. irq changes one edge after each write.
+    status = 4'b1111;
+    enable = 4'b1101;
+    for (int cleared = 0; cleared <= 4; cleared++) begin
+      for (int value = 0; value < 16; value++) begin
         level = |(status & enable);
-        enable = 3'(value);
+        enable = 4'(value);
         ahb_write(REG_IRQ_ENABLE, 32'(enable));
-        expect_irq_edge($sformatf("IRQ_ENABLE %03b with IRQ_STATUS %03b", enable, status), hclk_ticks, level,
+        expect_irq_edge($sformatf("IRQ_ENABLE %04b with IRQ_STATUS %04b", enable, status), hclk_ticks, level,
                         |(status & enable));
       end
-      if (cleared < 3) begin
+      if (cleared < 4) begin
         level = |(status & enable);
         status[cleared] = 1'b0;
         ahb_write(REG_IRQ_STATUS, 32'(1) << cleared);
@@ -2753,24 +2778,27 @@
       end
     end
 
-    // the other order, with writes of 0 and of ones above bit 2 between
+    // the other order, with writes of 0 and of ones above bit 3 between
     set_all_sources();
     ahb_write(REG_IRQ_ENABLE, 32'h0);
     ahb_write(REG_IRQ_STATUS, 32'h4);
-    expect_irq("after a write of 1 to RESET", 3'b011, 3'b000);
-    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF8);
+    expect_irq("after a write of 1 to RESET", 4'b1011, 4'b0000);
+    ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFF0);
     ahb_write(REG_IRQ_STATUS, 32'h0);
-    expect_irq("after writes of 0", 3'b011, 3'b000);
+    expect_irq("after writes of 0", 4'b1011, 4'b0000);
     ahb_write(REG_IRQ_STATUS, 32'h2);
-    expect_irq("after a write of 1 to BIST", 3'b001, 3'b000);
+    expect_irq("after a write of 1 to BIST", 4'b1001, 4'b0000);
     ahb_write(REG_IRQ_STATUS, 32'h1);
-    expect_irq("after a write of 1 to UPDATE", 3'b000, 3'b000);
+    expect_irq("after a write of 1 to UPDATE", 4'b1000, 4'b0000);
+    ahb_write(REG_IRQ_STATUS, 32'h8);
+    expect_irq("after a write of 1 to ERROR", 4'b0000, 4'b0000);
     $display("interrupt registers passed");
   endtask
 
-  // Every kind of refused START sets UPDATE at the end of its data phase,
-  // also with ERROR already set. SIZES writes while busy and refused or
-  // ignored memory test starts set no UPDATE.
+  // Every kind of refused START sets UPDATE and ERROR at the end of its data
+  // phase, also with STATUS.ERROR already set. A SIZES write while busy sets
+  // ERROR alone, and an accepted START neither. Refused or ignored memory
+  // test starts set no UPDATE.
   task automatic test_irq_refusals();
     logic [31:0] bad_sizes [6] = '{32'h0000_0031, 32'h0000_2100, 32'h0031_0000, 32'h0005_0000, 32'h0000_0000,
                                    32'h00FF_FFFF};
@@ -2778,6 +2806,7 @@
     int tick;
     int reads;
     int accept;
+    int rises;
 
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
@@ -2787,27 +2816,67 @@
         ahb_write(REG_CONTROL, 32'h1);
         expect_irq_edge($sformatf("START with sizes %08h", bad_sizes[i]), hclk_ticks, 1'b0, 1'b1);
         expect_status($sformatf("START with sizes %08h", bad_sizes[i]), 0, ANY, 1, 0);
-        expect_irq($sformatf("START with sizes %08h", bad_sizes[i]), 3'b001, 3'b001);
+        expect_irq($sformatf("START with sizes %08h", bad_sizes[i]), 4'b1001, 4'b0001);
         ahb_write(REG_IRQ_STATUS, 32'h1);
         expect_irq_edge("UPDATE cleared after a refused START", hclk_ticks, 1'b1, 1'b0);
       end
+
+      // ERROR alone: enabled while set, cleared, set again by the next refusal
+      ahb_write(REG_IRQ_ENABLE, 32'(1) << REFUSAL);
+      expect_irq_edge("ERROR enabled while set", hclk_ticks, 1'b0, 1'b1);
+      ahb_write(REG_IRQ_STATUS, 32'(1) << REFUSAL);
+      expect_irq_edge("write of 1 to ERROR", hclk_ticks, 1'b1, 1'b0);
+      expect_irq("after a write of 1 to ERROR", 4'b0000, 4'b1000);
+      ahb_write(REG_CONTROL, 32'h1);
+      expect_irq_edge($sformatf("START with sizes %08h, ERROR enabled", bad_sizes[i]), hclk_ticks, 1'b0, 1'b1);
+      expect_irq($sformatf("START with sizes %08h, ERROR enabled", bad_sizes[i]), 4'b1001, 4'b1000);
+      ahb_write(REG_IRQ_STATUS, 32'(1) << UPDATE);
+      expect_irq_edge("write of 1 to UPDATE with ERROR enabled", hclk_ticks, 1'b1, 1'b1);
+      ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
+      expect_irq_edge("ERROR disabled while set", hclk_ticks, 1'b1, 1'b0);
+      ahb_write(REG_IRQ_STATUS, 32'(1) << REFUSAL);
     end
 
-    // START while busy, and SIZES writes while busy
+    // An accepted START with every bit enabled and STATUS.ERROR set before it
+    ahb_write(REG_IRQ_ENABLE, 32'(ALL_SOURCES));
+    rises = irq_rises;
     prepare_case("p0", 0, 0);
     start_update();
-    expect_irq("after an accepted START", 3'b000, 3'b001);
+    expect_irq("after an accepted START", 4'b0000, 4'b1111);
+    if (irq_rises != rises || irq !== 1'b0)
+      fail($sformatf("irq %b after an accepted START, with every bit enabled", irq));
+
+    // SIZES writes while busy
+    ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
     ahb_write(REG_SIZES, 32'h0000_0101);
     ahb_write(REG_SIZES, 32'h0000_0000);
     expect_status("after SIZES writes while busy", 1, 0, 1, 0);
-    expect_irq("after SIZES writes while busy", 3'b000, 3'b001);
+    expect_irq("after SIZES writes while busy", 4'b1000, 4'b0001);
+    ahb_write(REG_IRQ_STATUS, 32'(1) << REFUSAL);
+    ahb_write(REG_IRQ_ENABLE, 32'(1) << REFUSAL);
+    ahb_write(REG_SIZES, 32'h0000_0101);
+    expect_irq_edge("SIZES write while busy, ERROR enabled", hclk_ticks, 1'b0, 1'b1);
+    expect_irq("after a SIZES write while busy, ERROR enabled", 4'b1000, 4'b1000);
+    expect_register("SIZES after writes while busy", REG_SIZES, case_sizes);
+    ahb_write(REG_IRQ_STATUS, 32'(1) << REFUSAL);
+    expect_irq_edge("write of 1 to ERROR during an update", hclk_ticks, 1'b1, 1'b0);
+
+    // START while busy, on UPDATE and then on ERROR
+    ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
     for (int attempt = 0; attempt < 2; attempt++) begin
       ahb_write(REG_CONTROL, 32'h1);
       expect_irq_edge("START while busy", hclk_ticks, 1'b0, 1'b1);
-      expect_irq("after START while busy", 3'b001, 3'b001);
+      expect_irq("after START while busy", 4'b1001, 4'b0001);
       ahb_write(REG_IRQ_STATUS, 32'h1);
       expect_irq_edge("UPDATE cleared after START while busy", hclk_ticks, 1'b1, 1'b0);
     end
+    ahb_write(REG_IRQ_STATUS, 32'(1) << REFUSAL);
+    ahb_write(REG_IRQ_ENABLE, 32'(1) << REFUSAL);
+    ahb_write(REG_CONTROL, 32'h1);
+    expect_irq_edge("START while busy, ERROR enabled", hclk_ticks, 1'b0, 1'b1);
+    expect_irq("after START while busy, ERROR enabled", 4'b1001, 4'b1000);
+    ahb_write(REG_IRQ_STATUS, 32'h9);
+    expect_irq_edge("UPDATE and ERROR cleared during an update", hclk_ticks, 1'b1, 1'b0);
 
     // A START of BIST_CONTROL refused for the update sets BIST with
     // BIST_STATUS.DONE. A refused pin start sets nothing.
@@ -2818,31 +2887,37 @@
       fail("bench: BIST_STATUS.DONE set before the poll");
     check_bist("first read with DONE after a refused START", value, bist_word(0, 1, 1, 1, 8'h0));
     expect_irq_edge("BIST enabled, refused START of BIST_CONTROL", tick, 1'b0, 1'b1);
-    expect_irq("after a refused START of BIST_CONTROL", 3'b010, 3'b010);
+    expect_irq("after a refused START of BIST_CONTROL", 4'b0010, 4'b0010);
     ahb_write(REG_IRQ_STATUS, 32'h2);
     snapshot_pins();
     pin_start(accept);
     expect_refused_pins("pin start during p0", accept, accept + 1);
     pin_release();
     quiet(QUIET_CYCLES);
-    expect_irq("after a refused pin start", 3'b000, 3'b010);
+    expect_irq("after a refused pin start", 4'b0000, 4'b0010);
     if (sink_index >= sink_count)
       fail("bench: p0 ended before the refusals");
     finish_update(1, 200000);
 
-    // START while STATUS.RESET: UPDATE at the end of its data phase
+    // START while STATUS.RESET: UPDATE and ERROR at the end of its data
+    // phase, seen on each in turn
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
     compute_reset_with_checks(1);
     expect_irq_edge("START while STATUS.RESET", transfer_tick[1] + 1, 1'b0, 1'b1);
-    expect_irq("after START while STATUS.RESET", 3'b101, 3'b001);
+    expect_irq("after START while STATUS.RESET", 4'b1101, 4'b0001);
+    ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
+    ahb_write(REG_IRQ_ENABLE, 32'(1) << REFUSAL);
+    compute_reset_with_checks(1);
+    expect_irq_edge("START while STATUS.RESET, ERROR enabled", transfer_tick[1] + 1, 1'b0, 1'b1);
+    expect_irq("after START while STATUS.RESET, ERROR enabled", 4'b1101, 4'b1000);
 
     // a START of BIST_CONTROL while STATUS.RESET is ignored
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_IRQ_ENABLE, 32'(1) << BIST);
     bist_reset_with_checks();
     quiet(QUIET_CYCLES);
-    expect_irq("after START of BIST_CONTROL while STATUS.RESET", 3'b100, 3'b010);
+    expect_irq("after START of BIST_CONTROL while STATUS.RESET", 4'b0100, 4'b0010);
     expect_bist("after START of BIST_CONTROL while STATUS.RESET", 32'h0, 32'h0);
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
     ahb_write(REG_IRQ_ENABLE, 32'h0);
@@ -2888,21 +2963,21 @@
                       tick, 1'b0, 1'b1);
       if (phase == 0)
         latency = tick - fall_tick;
-      expect_irq("first access after rst_n alone", 3'b100, 3'b100);
+      expect_irq("first access after rst_n alone", 4'b0100, 4'b0100);
       $display("rst_n %.1f ns after an hclk edge: RESET at edge %0d after the fall", OUTPUT_DELAY + phase * 3.3,
                tick - fall_tick);
     end
 
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
-    ahb_write(REG_IRQ_ENABLE, 32'h3);
+    ahb_write(REG_IRQ_ENABLE, 32'hB);
     rises = irq_rises;
     compute_reset_at(0.0);
     repeat (4) @(posedge hclk);
     #(OUTPUT_DELAY);
     if (irq_rises != rises)
       fail("irq rose for rst_n with RESET disabled");
-    expect_irq("rst_n alone with RESET disabled", 3'b100, 3'b011);
-    ahb_write(REG_IRQ_ENABLE, 32'h7);
+    expect_irq("rst_n alone with RESET disabled", 4'b0100, 4'b1011);
+    ahb_write(REG_IRQ_ENABLE, 32'hF);
     expect_irq_edge("IRQ_ENABLE written with RESET set", hclk_ticks, 1'b0, 1'b1);
 
     for (int offset = -2; offset <= 2; offset++) begin
@@ -2941,7 +3016,7 @@
         end
       join
       expect_irq_edge($sformatf("START %0d edges from rst_n's set of RESET", offset), fall_tick + latency, 1'b0, 1'b1);
-      expect_irq($sformatf("START %0d edges from rst_n's set of RESET", offset), 3'b101, 3'b100);
+      expect_irq($sformatf("START %0d edges from rst_n's set of RESET", offset), 4'b1101, 4'b0100);
       expect_status($sformatf("START %0d edges from rst_n's set of RESET", offset), 0, ANY, 1, ANY);
     end
     ahb_write(REG_IRQ_STATUS, 32'(ALL_SOURCES));
@@ -2958,8 +3033,8 @@
       bit from_pin;
       int accept;
       int before_tick;
-      logic [2:0] status;
-      logic [2:0] enable;
+      logic [3:0] status;
+      logic [3:0] enable;
       logic level;
       real offset;
 
@@ -2985,6 +3060,8 @@
         quiet(choose_below(2000));
       end
       random_irq_traffic(running, 4 + choose_below(6));
+      if (running == 1)
+        refuse_during_update("before rst_n during p0");
       settle_irq(status, enable);
       if (running == 2 && status[BIST])
         fail($sformatf("IRQ_STATUS %03b: BIST set by a START of BIST_CONTROL during a test", status));
@@ -2997,12 +3074,12 @@
       @(posedge clk);
       #(OUTPUT_DELAY + offset);
       assert_compute_reset();
-      expect_irq($sformatf("first access after rst_n alone during %s", kinds[running]), status | 3'b100, enable);
+      expect_irq($sformatf("first access after rst_n alone during %s", kinds[running]), status | 4'b0100, enable);
       for (int t = before_tick; t < hclk_ticks - 1; t++)
         if (level && irq_after(t) !== 1'b1)
           fail($sformatf("irq fell after hclk edge %0d, during rst_n alone", t));
       quiet(QUIET_CYCLES);
-      expect_irq($sformatf("after rst_n alone during %s", kinds[running]), status | 3'b100, enable);
+      expect_irq($sformatf("after rst_n alone during %s", kinds[running]), status | 4'b0100, enable);
       if (running == 1)
         expect_status("after rst_n alone during p0", 0, 0, ANY, 0);
       if (running == 2) begin
@@ -3021,8 +3098,8 @@
   // with nothing enabled. Then hresetn in each half cycle around the end of
   // an update: UPDATE and STATUS.DONE must agree.
   task automatic test_irq_fabric_reset();
-    logic [2:0] status;
-    logic [2:0] enable;
+    logic [3:0] status;
+    logic [3:0] enable;
     logic [31:0] value;
     int rises;
     int accept;
@@ -3041,6 +3118,8 @@
       settle_irq(status, enable);
       if (!status[UPDATE] || irq !== 1'b1)
         fail("bench: irq not high before hresetn");
+      if (!status[REFUSAL])
+        fail($sformatf("IRQ_STATUS %04b after START while busy, ERROR not set", status));
       quiet(choose_below(1000));
       @(posedge hclk);
       assert_fabric_reset();
@@ -3057,7 +3136,7 @@
       irq_hooks = 1;
       if (irq_rises != rises)
         fail("irq rose at the end of an update after hresetn, with nothing enabled");
-      expect_irq("end of an update after hresetn", 3'b001, 3'b000);
+      expect_irq("end of an update after hresetn", 4'b0001, 4'b0000);
       ahb_write(REG_IRQ_ENABLE, 32'(1) << UPDATE);
       expect_irq_edge("UPDATE enabled after an update went on through hresetn", hclk_ticks, 1'b0, 1'b1);
       $display("hresetn during p0 from IRQ_STATUS %03b and IRQ_ENABLE %03b passed", status, enable);
@@ -3096,7 +3175,7 @@
     pin_release();
     if (irq_rises != rises)
       fail("irq rose at the end of a test after hresetn, with nothing enabled");
-    expect_irq("end of a test after hresetn", 3'b010, 3'b000);
+    expect_irq("end of a test after hresetn", 4'b0010, 4'b0000);
     ahb_write(REG_IRQ_ENABLE, 32'(1) << BIST);
     expect_irq_edge("BIST enabled after a test went on through hresetn", hclk_ticks, 1'b0, 1'b1);
     $display("hresetn during a test from IRQ_STATUS %03b and IRQ_ENABLE %03b passed", status, enable);
@@ -3197,7 +3276,7 @@
       ahb_write(REG_CONTROL, 32'h1);
       expect_irq_edge($sformatf("START while busy %0d edges from a BIST refusal", offset), written + latency,
                       1'b0, 1'b1);
-      expect_irq($sformatf("START while busy %0d edges from a BIST refusal", offset), 3'b011, 3'b010);
+      expect_irq($sformatf("START while busy %0d edges from a BIST refusal", offset), 4'b1011, 4'b0010);
       wait_bist_idle("refused START during p0");
     end
     if (sink_index >= sink_count)
@@ -3241,6 +3320,8 @@
         cycles = choose_below(1000);
       end
       random_irq_traffic(in_test ? 2 : 1, 4 + choose_below(6));
+      if (!in_test)
+        refuse_during_update("before both resets during an update");
       quiet(cycles);
       offset = choose_below(7000) / 1000.0;
       #(offset);
@@ -3267,7 +3348,7 @@
       rises = irq_rises;
       repeat (16) @(posedge hclk);
       #(OUTPUT_DELAY);
-      expect_irq("16 hclk cycles after both resets", 3'b000, 3'b111);
+      expect_irq("16 hclk cycles after both resets", 4'b0000, 4'b1111);
       if (irq_rises != rises)
         fail("irq rose after both resets");
       ahb_write(REG_IRQ_ENABLE, 32'h0);
@@ -3576,7 +3657,7 @@
     monitor_on = 0;
     clk_cycle = 0;
     hclk_ticks = 0;
-    irq_enabled = 3'b000;
+    irq_enabled = 4'b0000;
     irq_rises = 0;
     irq_hooks = 1;
     wait_on_irq = 0;
@@ -3659,7 +3740,7 @@
     expect_status("after power-on reset", 0, 0, 0, 0);
     expect_register("SIZES after power-on reset", REG_SIZES, 32'h0);
     expect_register("CYCLES after power-on reset", REG_CYCLES, 32'h0);
-    expect_irq("after power-on reset", 3'b000, 3'b000);
+    expect_irq("after power-on reset", 4'b0000, 4'b0000);
     ahb_read(REG_CONFIG, transfer_rdata[0]);
     tiles = transfer_rdata[0][7:0];
     check_value("CONFIG", transfer_rdata[0], expected_config());
