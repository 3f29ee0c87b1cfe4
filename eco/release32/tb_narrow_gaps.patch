diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index 307de34..981b016 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -3481,6 +3481,7 @@ module d2d_tb;
   pin_flit_t pin_log [$];
   longint    pattern_log [$];
   longint    rx_marker_log [$];
+  longint    rx_pattern_log [$];
   bit        pin_have [MODULES] = '{default: 0};
   word_t     pin_word [MODULES];
   half_t     pin_half = '0;
@@ -3500,6 +3501,8 @@ module d2d_tb;
         rx_marker_log.push_back(cycle);
       if (phy_tx_valid[0] === 1 && phy_tx_data[0] === runs.start_word)
         pattern_log.push_back(cycle);
+      if (phy_rx_valid[0] && phy_rx_data[0] == runs.start_word)
+        rx_pattern_log.push_back(cycle);
 
       slot_done = 0;
       for (int m = 0; m < MODULES; m++) begin
@@ -3573,6 +3576,7 @@ module d2d_tb;
     pin_log.delete();
     pattern_log.delete();
     rx_marker_log.delete();
+    rx_pattern_log.delete();
     pin_second = 0;
     pin_upper  = 0;
     for (int m = 0; m < MODULES; m++)
@@ -3624,35 +3628,55 @@ module d2d_tb;
   localparam int ARM_NARROW_FIRST_LEN = 82;
   localparam int ARM_NARROW_LAST_LEN  = 94;
 
-  task automatic arm_case(bit narrow, int skew, int phase, int length, output bit failed);
+  // With receive gaps the channel's FIFO delays the partner's words by 3 or
+  // 4 link cycles more, so TRAIN_LEN 83 to 96 at both phases covers each link
+  // cycle from 13 before to 13 after the same marker. A gap comes every 9
+  // link cycles and the narrow marker period is 144, so a gap phase keeps its
+  // place against the marker and sets how many word pairs reach the adapter
+  // between the lock, the drop of the arms and the next marker. Five gap
+  // phases at both partner phases put the gap at five places against the
+  // marker, each at both clk_flit phases.
+  localparam int ARM_GAP_FIRST_LEN = 83;
+  localparam int ARM_GAP_LAST_LEN  = 96;
+  localparam int ARM_GAP_PHASES [5] = '{0, 2, 4, 6, 8};
+
+  task automatic arm_case(bit narrow, int skew, int gap, int phase, int length, output bit failed);
     bit [31:0] events;
     int        mark;
     int        align;
     longint    active;
     string     what;
-    what   = $sformatf("deskew_arm %s skew %0d phase %0d TRAIN_LEN %0d", narrow ? "narrow" : "wide", skew, phase,
-                       length);
+    what   = $sformatf("deskew_arm %s skew %0d %s phase %0d TRAIN_LEN %0d", narrow ? "narrow" : "wide", skew,
+                       gap < 0 ? "no gaps" : $sformatf("gap phase %0d", gap), phase, length);
     failed = 0;
     reg_wr(REG_LINK_CTRL, narrow ? CTRL_NARROW : 0);
     partner.enable = 0;
     partner.narrow = narrow;
     flits(8);
-    for (int m = 0; m < MODULES; m++)
+    for (int m = 0; m < MODULES; m++) begin
       channel.skew[m] = (m % 2 == 1) ? skew : 0;
+      if (gap >= 0)
+        channel.gap_phase[m] = gap;
+    end
+    channel.direct = gap < 0;
     channel.flush();
     partner_phase = phase;
     reg_wr(REG_TRAIN_LEN, length);
     reg_wr(REG_EVENTS, EVENT_DESKEW | EVENT_RETRAIN);
 
-    // Both sides leave RESET at one phase of the partner's pacing and clk_mgmt
+    // Both sides leave RESET at one phase of the partner's pacing and clk_mgmt,
+    // and the gaps start at one phase of that pacing
     sync_partner_pacing();
+    for (int m = 0; m < MODULES; m++)
+      channel.gap_count[m] = 0;
     partner.enable = 1;
     mark = pin_log.size();
     reg_wr(REG_LINK_CTRL, CTRL_ENABLE | (narrow ? CTRL_NARROW : 0));
     wait_active(4000, what);
     active = cycle;
 
-    // One entry into ALIGN: no lane pattern after its first flit or marker
+    // One entry into ALIGN on both sides: no lane pattern in either direction
+    // after this side's first ALIGN flit or marker
     align = mark;
     while (align < pin_log.size() && pin_log[align].kind != FLIT_TRAIN && pin_log[align].kind != PIN_MARKER)
       align++;
@@ -3666,6 +3690,16 @@ module d2d_tb;
           failed = 1;
           break;
         end
+
+      // The partner entered ALIGN earlier, so its timeout can end a late lock
+      // before this side's does
+      foreach (rx_pattern_log[index])
+        if (rx_pattern_log[index] > pin_log[align].cycle && rx_pattern_log[index] < active) begin
+          fail($sformatf("%s: partner returned from ALIGN to TRAIN, lane pattern on the PHY inputs at cycle %0d",
+                         what, rx_pattern_log[index]));
+          failed = 1;
+          break;
+        end
       if (verbose)
         foreach (rx_marker_log[index])
           if (rx_marker_log[index] > pin_log[align].cycle - 100 && rx_marker_log[index] < pin_log[align].cycle + 100)
@@ -3693,12 +3727,12 @@ module d2d_tb;
     errors = 0;
     for (int phase = 0; phase < 2; phase++)
       for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length++) begin
-        arm_case(0, 1, phase, length, failed);
+        arm_case(0, 1, -1, phase, length, failed);
         cases++;
         errors += failed;
       end
     for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length += 4) begin
-      arm_case(0, DEPTH - 2, 0, length, failed);
+      arm_case(0, DEPTH - 2, -1, 0, length, failed);
       cases++;
       errors += failed;
     end
@@ -3710,18 +3744,38 @@ module d2d_tb;
     for (int skew = 0; skew < 2; skew++)
       for (int phase = 0; phase < 2; phase++)
         for (int length = ARM_NARROW_FIRST_LEN; length <= ARM_NARROW_LAST_LEN; length++) begin
-          arm_case(1, skew, phase, length, failed);
+          arm_case(1, skew, -1, phase, length, failed);
           cases++;
           errors += failed;
         end
     for (int phase = 0; phase < 2; phase++)
       for (int length = ARM_NARROW_FIRST_LEN; length <= ARM_NARROW_LAST_LEN; length += 2) begin
-        arm_case(1, DEPTH - 2, phase, length, failed);
+        arm_case(1, DEPTH - 2, -1, phase, length, failed);
         cases++;
         errors += failed;
       end
     $display("deskew_arm: %0d of %0d narrow link-ups failed", errors, cases);
 
+    // Narrow link-ups with receive gaps
+    cases  = 0;
+    errors = 0;
+    foreach (ARM_GAP_PHASES[gap])
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int length = ARM_GAP_FIRST_LEN; length <= ARM_GAP_LAST_LEN; length++)
+          for (int skew = 0; skew < 2; skew++) begin
+            arm_case(1, skew, ARM_GAP_PHASES[gap], phase, length, failed);
+            cases++;
+            errors += failed;
+          end
+        for (int length = ARM_GAP_FIRST_LEN; length <= ARM_GAP_LAST_LEN; length += 2) begin
+          arm_case(1, DEPTH - 2, ARM_GAP_PHASES[gap], phase, length, failed);
+          cases++;
+          errors += failed;
+        end
+      end
+    $display("deskew_arm: %0d of %0d narrow link-ups with receive gaps failed", errors, cases);
+    channel.direct = 1;
+
     // Back to four modules
     pin_log_on = 0;
     partner.train_len = 64;
