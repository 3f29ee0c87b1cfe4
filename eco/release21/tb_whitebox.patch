diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv	2026-12-25 04:47:07.139115618 +0000
+++ b/tb/d2d_tb.sv	2026-12-25 04:47:18.423054057 +0000
@@ -737,6 +737,10 @@
   // Event and firing monitor
   // ===========================================================================
 
+  // The sweeps of EVENTS clears and of the drops read inside the adapter,
+  // which a testbench for the netlist can't, so they run only in the
+  // simulation of the RTL with D2D_TB_WHITEBOX defined
+`ifdef D2D_TB_WHITEBOX
   // Read from inside the adapter only to aim the EVENTS sweeps and to show
   // which clk_flit edges they met. Outcomes are judged from the register
   // port and the PHY pins.
@@ -761,6 +765,7 @@
       if (pulses[5] && dut.u_tx.rst_n === 1'b0)
         fire_in_reset++;
     end
+`endif
 
   // First link word of the watched half on module 0, with bit 32 inverted
   // or as sent
@@ -1240,9 +1245,11 @@
     inject_collisions();
     inject_drops();
     injected_widths();
+`ifdef D2D_TB_WHITEBOX
     events_at_clears();
     for (int kind = 0; kind < 4; kind++)
       drop_sweep(kind);
+`endif
   endtask
 
   // --- crc_errors: transmit CRC error injection -------------------------------
@@ -3240,7 +3247,14 @@
       partner.rx_stuck[m] = '0;
     end
     inject_resets();
+`ifdef D2D_TB_WHITEBOX
     injected_resets();
+`else
+    events_across_resets();
+    rx_mode = 0;
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
+`endif
   endtask
 
   // Every reset drops an armed injection, and LINK_CTRL reads as the reset
