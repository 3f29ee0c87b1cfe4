--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1171,6 +1171,38 @@
 
   // --- crc_errors -------------------------------------------------------------
 
+  // A write to a counter clears that counter alone (interface specification,
+  // section 9.1). The four counters (0 CRC_ERRORS, 1 NAKS_SENT, 2 REPLAYS,
+  // 3 LOST_FLITS) are written one at a time in the order that ORDER gives,
+  // and all four are read after each write. Those that NONZERO names must be
+  // above 0 beforehand. A write that misses its counter is seen where that
+  // counter is above 0, and a write that clears another counter as well is
+  // seen where that counter is above 0 and written later. The three calls
+  // (crc_errors twice, then partner_reset) together have each counter above
+  // 0 before a write to each of the other three.
+  task automatic clear_each_counter(bit [3:0] nonzero, int order [4], string what);
+    bit [31:0] value;
+    bit [15:0] count [4];
+    bit [15:0] address;
+    for (int index = 0; index < 4; index++) begin
+      reg_rd(REG_CRC_ERRORS + 16'(4 * index), value);
+      count[index] = value[15:0];
+      if (nonzero[index] && count[index] == 0)
+        fail($sformatf("%s: counter at %04h reads 0 before the writes, above 0 expected",
+                       what, REG_CRC_ERRORS + 16'(4 * index)));
+    end
+    $display("%s: counters %0d %0d %0d %0d before their writes", what, count[0], count[1], count[2], count[3]);
+    foreach (order[step]) begin
+      address = REG_CRC_ERRORS + 16'(4 * order[step]);
+      reg_wr(address, 0);
+      count[order[step]] = 0;
+      for (int index = 0; index < 4; index++)
+        expect_reg(REG_CRC_ERRORS + 16'(4 * index), 32'hFFFF, count[index],
+                   $sformatf("%s: counter at %04h after a write to %04h", what,
+                             REG_CRC_ERRORS + 16'(4 * index), address));
+    end
+  endtask
+
   task automatic run_crc_errors();
     bit [31:0] value;
     int        base_replays;
@@ -1210,6 +1242,7 @@
     if (value[15:0] > 4)
       fail($sformatf("adapter started %0d replays for 4 naks", value[15:0]));
     drain("crc_errors idle adapter");
+    clear_each_counter(4'b0011, '{3, 2, 1, 0}, "crc_errors idle adapter");
     clear_counters();
     expect_reg(REG_EVENTS, 32'h3F, 0, "EVENTS after write of ones");
     expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, "CRC_ERRORS after a write");
@@ -1239,6 +1272,8 @@
     expect_reg(REG_REPLAYS, 32'hFFFF, 4, "REPLAYS after 4 naks");
     expect_reg(REG_CRC_ERRORS, 32'hFFFF, 4, "CRC_ERRORS after 4 errors");
     expect_reg(REG_NAKS_SENT, 32'hFFFF, 1, "NAKS_SENT with no DATA flit expected");
+    drain("crc_errors idle partner");
+    clear_each_counter(4'b0111, '{3, 0, 1, 2}, "crc_errors idle partner");
 
     // Both ways at once, naks hit too, so some recoveries wait for the replay timer
     partner.spare_naks = 0;
@@ -4348,6 +4383,7 @@
       expect_reg(REG_LINK_STATUS, 32'h13, LINK_ACTIVE, "LINK_STATUS after the restart");
     end
     drain("partner_reset");
+    clear_each_counter(4'b1000, '{0, 1, 2, 3}, "partner_reset");
   endtask
 
   // ===========================================================================
