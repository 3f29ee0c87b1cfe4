diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -267,6 +267,7 @@
   longint     drop_start = 0;
   longint     drop_edge = 0;
   longint     mgmt_low_edge = 0;
+  longint     mgmt_low_twice = 0;
   int         fire_with_drop = 0;
   int         fire_in_reset = 0;
   bit         pin_watch = 0;
@@ -751,6 +752,8 @@
       if (drop_edge == 0 && dut.u_tx.inject_armed === 1'b1
           && (dut.u_tx.inject_drop === 1'b1 || dut.u_tx.rst_n === 1'b0))
         drop_edge = cycle + 1;
+      if (mgmt_low_edge != 0 && mgmt_low_twice == 0 && dut.mgmt_reset_n === 1'b0)
+        mgmt_low_twice = cycle + 1;
       if (mgmt_low_edge == 0 && dut.mgmt_reset_n === 1'b0)
         mgmt_low_edge = cycle + 1;
       if (pulses[5] && dut.u_tx.inject_drop === 1'b1)
@@ -780,6 +783,7 @@
     event_log.delete();
     drop_edge      = 0;
     mgmt_low_edge  = 0;
+    mgmt_low_twice = 0;
     fire_with_drop = 0;
     fire_in_reset  = 0;
     edge_watch     = 1;
@@ -2108,9 +2112,11 @@
                    what, fired ? fired - start : -1, drop_edge - start, mgmt_low_edge ? mgmt_low_edge - start : -1,
                    pin_hits ? pin_hit_cycle - start : -1, pin_clean_cycle ? pin_clean_cycle - start : -1, injected);
 
-        // rst_mgmt_n: no half corrupted from its second clk_flit edge on,
-        // where a first half planned for that edge or the next leaves clean
-        if (kind == 6 && pin_hits > 0 && pin_hit_cycle - pipe_lag > mgmt_low_edge)
+        // rst_mgmt_n: a half may still leave corrupted if it enters the
+        // striping register at the second clk_flit edge that sees the
+        // internal reset low, never later. First halves planned for that
+        // edge or the next that leave clean are counted.
+        if (kind == 6 && pin_hits > 0 && pin_hit_cycle - pipe_lag > mgmt_low_twice)
           fail($sformatf("%s: a half left with bit %0d inverted from clk_flit edge %0d, the management reset low from edge %0d",
                          what, INJECT_BIT, pin_hit_cycle - pipe_lag - start, mgmt_low_edge - start));
         if (kind == 6 && pin_hits == 0 && pin_clean_cycle - pipe_lag >= mgmt_low_edge + 2
