diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index f768b83..307de34 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -3464,7 +3464,8 @@ module d2d_tb;
   // The adapter's flits are parsed from its PHY pins from the first word of
   // ALIGN on, ahead of any marker, which the partner cannot do. Each slot is
   // two words in lockstep on the four modules, and a flit never spans an
-  // empty slot.
+  // empty slot. While the partner runs narrow, a half is two slots on
+  // modules 0 and 1, slices 0 and 1 first.
   localparam int PIN_MARKER = 4;
 
   typedef struct {
@@ -3486,6 +3487,10 @@ module d2d_tb;
   half_t     pin_first = '0;
   bit        pin_second = 0;
   longint    pin_first_cycle = 0;
+  bit        pin_upper = 0;
+  bit [2*SLICE_BITS-1:0] pin_lower = '0;
+  longint    pin_lower_cycle = 0;
+  longint    pin_half_cycle = 0;
 
   always @(link_tick)
     if (pin_log_on) begin
@@ -3509,11 +3514,28 @@ module d2d_tb;
           slot_done |= m == 0;
         end
       end
-      if (phy_tx_valid[0] !== 1)
+      if (phy_tx_valid[0] !== 1) begin
         pin_second = 0;
+        pin_upper  = 0;
+      end
+
+      // Narrow halves
+      pin_half_cycle = cycle - 1;
+      if (slot_done && partner.narrow) begin
+        if (!pin_upper) begin
+          pin_lower       = pin_half[2*SLICE_BITS-1:0];
+          pin_lower_cycle = cycle - 1;
+          pin_upper       = 1;
+          slot_done       = 0;
+        end else begin
+          pin_half       = {pin_half[2*SLICE_BITS-1:0], pin_lower};
+          pin_half_cycle = pin_lower_cycle;
+          pin_upper      = 0;
+        end
+      end
 
       if (slot_done) begin
-        entry.cycle = cycle - 1;
+        entry.cycle = pin_half_cycle;
         if (is_marker_slice(pin_half[SLICE_BITS-1:0])) begin
           entry.kind    = PIN_MARKER;
           entry.nak     = 0;
@@ -3523,7 +3545,7 @@ module d2d_tb;
           pin_second = 0;
         end else if (!pin_second) begin
           pin_first       = pin_half;
-          pin_first_cycle = cycle - 1;
+          pin_first_cycle = pin_half_cycle;
           pin_second      = 1;
         end else begin
           pin_second = 0;
@@ -3552,6 +3574,7 @@ module d2d_tb;
     pattern_log.delete();
     rx_marker_log.delete();
     pin_second = 0;
+    pin_upper  = 0;
     for (int m = 0; m < MODULES; m++)
       pin_have[m] = 0;
     pin_log_on = 1;
@@ -3592,16 +3615,27 @@ module d2d_tb;
   localparam int ARM_FIRST_LEN = 46;
   localparam int ARM_LAST_LEN  = 58;
 
-  task automatic arm_case(int skew, int phase, int length, output bit failed);
+  // With two modules (LINK_CTRL.narrow on both sides) each module takes a
+  // marker half-flit as two pairs of marker words, and the markers come
+  // every 72 clk_flit cycles instead of 36. The partner's marker that the
+  // wide sweep meets at TRAIN_LEN 52 is then met at 88, so TRAIN_LEN 82 to
+  // 94 at both phases covers each link cycle from 12 before to 12 after it,
+  // at skews 0 and 1. At DEPTH minus 2 every second step is taken.
+  localparam int ARM_NARROW_FIRST_LEN = 82;
+  localparam int ARM_NARROW_LAST_LEN  = 94;
+
+  task automatic arm_case(bit narrow, int skew, int phase, int length, output bit failed);
     bit [31:0] events;
     int        mark;
     int        align;
     longint    active;
     string     what;
-    what   = $sformatf("deskew_arm skew %0d phase %0d TRAIN_LEN %0d", skew, phase, length);
+    what   = $sformatf("deskew_arm %s skew %0d phase %0d TRAIN_LEN %0d", narrow ? "narrow" : "wide", skew, phase,
+                       length);
     failed = 0;
-    reg_wr(REG_LINK_CTRL, 0);
+    reg_wr(REG_LINK_CTRL, narrow ? CTRL_NARROW : 0);
     partner.enable = 0;
+    partner.narrow = narrow;
     flits(8);
     for (int m = 0; m < MODULES; m++)
       channel.skew[m] = (m % 2 == 1) ? skew : 0;
@@ -3614,7 +3648,7 @@ module d2d_tb;
     sync_partner_pacing();
     partner.enable = 1;
     mark = pin_log.size();
-    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | (narrow ? CTRL_NARROW : 0));
     wait_active(4000, what);
     active = cycle;
 
@@ -3659,23 +3693,44 @@ module d2d_tb;
     errors = 0;
     for (int phase = 0; phase < 2; phase++)
       for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length++) begin
-        arm_case(1, phase, length, failed);
+        arm_case(0, 1, phase, length, failed);
         cases++;
         errors += failed;
       end
     for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length += 4) begin
-      arm_case(DEPTH - 2, 0, length, failed);
+      arm_case(0, DEPTH - 2, 0, length, failed);
       cases++;
       errors += failed;
     end
-    $display("deskew_arm: %0d of %0d link-ups with a deskew error", errors, cases);
+    $display("deskew_arm: %0d of %0d wide link-ups failed", errors, cases);
+
+    // Narrow link-ups
+    cases  = 0;
+    errors = 0;
+    for (int skew = 0; skew < 2; skew++)
+      for (int phase = 0; phase < 2; phase++)
+        for (int length = ARM_NARROW_FIRST_LEN; length <= ARM_NARROW_LAST_LEN; length++) begin
+          arm_case(1, skew, phase, length, failed);
+          cases++;
+          errors += failed;
+        end
+    for (int phase = 0; phase < 2; phase++)
+      for (int length = ARM_NARROW_FIRST_LEN; length <= ARM_NARROW_LAST_LEN; length += 2) begin
+        arm_case(1, DEPTH - 2, phase, length, failed);
+        cases++;
+        errors += failed;
+      end
+    $display("deskew_arm: %0d of %0d narrow link-ups failed", errors, cases);
 
+    // Back to four modules
     pin_log_on = 0;
     partner.train_len = 64;
+    partner.narrow    = 0;
     for (int m = 0; m < MODULES; m++)
       channel.skew[m] = 0;
     reg_wr(REG_TRAIN_LEN, 32);
-    retrain_both("deskew_arm end");
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    partner.enter_train();
     channel.flush();
     wait_active(4000, "deskew_arm end");
     traffic(60, 60, 200);
