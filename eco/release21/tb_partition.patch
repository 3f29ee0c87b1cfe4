diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -1692,6 +1692,7 @@
       drain("lanes");
     end
     run_link_states();
+    lane_clear_in_stream();
   endtask
 
   // --- lane_errors ------------------------------------------------------------
@@ -2355,6 +2356,7 @@
     drain("deskew_overflow");
     for (int m = 0; m < MODULES; m++)
       expect_reg(module_addr(m, MOD_DESKEW_STATUS), 32'h3, 32'h1, $sformatf("module %0d DESKEW_STATUS after recovery", m));
+    overflow_read_out();
   endtask
 
   // --- resets -----------------------------------------------------------------
@@ -2938,4 +2940,131 @@
     finish_test();
   end
 
+  // ===========================================================================
+  // Partition cases seen at the top
+  // ===========================================================================
+
+  // --- lane counter clear in a running stream --------------------------------
+
+  // A stuck-at-0 stream makes every lane count an error in every link cycle,
+  // so a clear followed at once by a read of the same counter reads the link
+  // cycles between the two. The four modules are one partition behind one
+  // access timing, so each must read the same count.
+  task automatic lane_clear_in_stream();
+    bit [31:0] value;
+    int        counts [MODULES];
+    int        lane;
+    longint    start;
+    int        span;
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
+    source_on = 1;
+    links(40);
+    set_check(1);
+    start_stream(5);
+    source.flips.delete();
+    source.stuck   = 1;
+    source.counted = 0;
+    source.valid   = 1;
+    links(40);
+
+    for (int round = 0; round < 3; round++) begin
+      lane = gen.range(0, PHY_LANES - 1);
+      for (int m = 0; m < MODULES; m++) begin
+        start = cycle;
+        reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * lane)), 0);
+        reg_rd(module_addr(m, MOD_LANE_ERRORS + 8'(4 * lane)), value);
+        span      = int'(cycle - start);
+        counts[m] = int'(value);
+        if (counts[m] == 0 || counts[m] > span)
+          fail($sformatf("module %0d lane %0d reads %0d right after its clear, in a stuck stream of %0d link cycles",
+                         m, lane, counts[m], span));
+      end
+      $display("lane %0d cleared in a stuck stream: module counts %0d %0d %0d %0d",
+               lane, counts[0], counts[1], counts[2], counts[3]);
+      for (int m = 1; m < MODULES; m++)
+        if (counts[m] != counts[0])
+          fail($sformatf("module %0d lane %0d reads %0d right after its clear, module 0 reads %0d",
+                         m, lane, counts[m], counts[0]));
+    end
+
+    source.valid   = 0;
+    source.stuck   = 0;
+    source.counted = 1;
+    links(8);
+    set_check(0);
+    source_on = 0;
+  endtask
+
+  // --- deskew buffer after an overflow ---------------------------------------
+
+  // In ALIGN with a silent partner, module m gets its marker DEPTH - 1 valid
+  // words ahead of the others and a word in every link cycle after it. Its
+  // (DEPTH + 1)th word overflows the buffer just before the others' markers
+  // start the reads, so the top reads m's buffer in every cycle from then
+  // until ctl_dsk_arm falls, while m writes nothing. A DESKEW_STATUS read in
+  // those few cycles shows error with the occupancy below DEPTH. The marker
+  // is swept across the read one link cycle at a time.
+  localparam int READ_OUT_OFFSETS = 24;
+  localparam int READ_OUT_WORDS   = DEPTH + 24;
+
+  // Driven after each link tick, over the idle channel of the silent partner
+  task automatic skewed_markers(int m);
+    for (int index = 0; index < READ_OUT_WORDS; index++) begin
+      @(link_tick);
+      for (int other = 0; other < MODULES; other++) begin
+        phy_rx_valid[other] = other == m || index >= DEPTH - 1;
+        phy_rx_data[other]  = '0;
+        if ((other == m && index == 0) || (other != m && index == DEPTH - 1))
+          phy_rx_data[other][WORD_BITS-1:0] = MARKER_WORD0;
+      end
+    end
+  endtask
+
+  task automatic overflow_read_out();
+    bit [31:0] deskew;
+    int        reading;
+    int        full;
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
+    flits(20);
+    channel.flush();
+    reg_wr(REG_TRAIN_LEN, 16);
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+
+    for (int m = 0; m < MODULES; m++) begin
+      reading = 0;
+      full    = 0;
+      for (int offset = 0; offset < READ_OUT_OFFSETS; offset++) begin
+        poll_state(LINK_ALIGN, "overflow read-out");
+        @(mgmt_tick);
+        fork
+          begin
+            links(READ_OUT_OFFSETS / 2);
+            reg_rd(module_addr(m, MOD_DESKEW_STATUS), deskew);
+          end
+          begin
+            links(offset);
+            skewed_markers(m);
+          end
+        join
+        if (verbose)
+          $display("module %0d marker offset %0d: DESKEW_STATUS %08h", m, offset, deskew);
+        if (deskew[1] && deskew[7:4] < DEPTH)
+          reading++;
+        else if (deskew[1])
+          full++;
+      end
+      $display("module %0d overflow: %0d DESKEW_STATUS reads with error below depth, %0d at depth",
+               m, reading, full);
+      if (reading == 0)
+        fail($sformatf("module %0d: no DESKEW_STATUS read after its overflow shows the buffer read below depth %0d (%0d at depth), so words were written after the overflow",
+                       m, DEPTH, full));
+    end
+
+    reg_wr(REG_LINK_CTRL, 0);
+    reg_wr(REG_TRAIN_LEN, 64);
+    flits(20);
+  endtask
+
 endmodule
