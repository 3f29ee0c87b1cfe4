--- a/rtl/adapter/d2d_adapter.sv
+++ b/rtl/adapter/d2d_adapter.sv
@@ -124,6 +124,8 @@
   logic               partner_reset_event;
 
   logic               rx_marker;
+  logic               mislock;
+  logic               rehunting;
   logic               rx_flit_good;
   logic               rx_flit_bad;
   logic [1:0]         rx_flit_type;
@@ -233,6 +235,8 @@
     .narrow          (narrow),
     .seq_clear       (seq_clear),
     .rx_marker       (rx_marker),
+    .mislock         (mislock),
+    .rehunting       (rehunting),
     .rx_flit_good    (rx_flit_good),
     .rx_flit_bad     (rx_flit_bad),
     .rx_flit_type    (rx_flit_type),
@@ -266,6 +270,8 @@
     .rst_n         (link_reset_n),
     .dsk_arm       (dsk_arm),
     .module_active (module_active),
+    .mislock       (mislock),
+    .rehunting     (rehunting),
     .ctl_dsk_arm   (ctl_dsk_arm),
     .ctl_dsk_go    (ctl_dsk_go),
     .ctl_dsk_seen  (ctl_dsk_seen),
--- a/rtl/adapter/d2d_clock_reset.sv
+++ b/rtl/adapter/d2d_clock_reset.sv
@@ -200,9 +200,18 @@
   // After an acknowledgement at the last edge before the internal reset,
   // reg_phase still changes at the first edge of the reset, so that the
   // master sees the edge at which it drops reg_req. The register block is in
-  // reset from that edge on, so reg_ack is 0 at the next one.
+  // reset from that edge on, so reg_ack is 0 at the next one. reg_ack counts
+  // only once the register block has left a reset since the dividers last
+  // stopped: after power-up its first clk_mgmt edges come with the dividers'
+  // start, before it has been reset, and reg_phase stays 0 there.
+  logic mgmt_live;
+
+  always_ff @(posedge link_clk) begin
+    mgmt_live <= !divider_hold && (mgmt_live || mgmt_reset_n);
+  end
+
   always_ff @(posedge clk_mgmt) begin
-    reg_phase <= (full_reset_n || reg_ack) && !reg_phase;
+    reg_phase <= (full_reset_n || (reg_ack && mgmt_live)) && !reg_phase;
   end
 
 endmodule
--- a/rtl/adapter/d2d_deskew_ctrl.sv
+++ b/rtl/adapter/d2d_deskew_ctrl.sv
@@ -11,6 +11,8 @@
   // From the link state machine
   input  logic               dsk_arm,
   input  logic [MODULES-1:0] module_active,
+  input  logic               mislock,
+  output logic               rehunting,
 
   // Partitions
   output logic [MODULES-1:0] ctl_dsk_arm,
@@ -71,12 +73,14 @@
 
   logic       overflow;
   logic       split;
+  logic       restart;
   logic       read_seen;
   logic       rehunted;
   logic [1:0] rehunt_count;
 
   assign overflow = |(ctl_dsk_err & ctl_dsk_arm);
   assign split    = overflow && !read_seen && !rehunted;
+  assign restart  = (split || mislock) && !rehunted;
 
   always_ff @(posedge clk) begin
     if (!rst_n || !dsk_arm) begin
@@ -87,7 +91,7 @@
       if (go) begin
         read_seen <= 1'b1;
       end
-      if (split) begin
+      if (restart) begin
         rehunted     <= 1'b1;
         rehunt_count <= 2'(REHUNT_CYCLES);
       end else if (rehunt_count != '0) begin
@@ -106,8 +110,10 @@
       ctl_dsk_go  <= '0;
       dsk_locked  <= 1'b0;
       dsk_error   <= 1'b0;
+      rehunting   <= 1'b0;
     end else begin
-      ctl_dsk_arm <= {MODULES{dsk_arm && !split && rehunt_count == '0}} & module_active;
+      rehunting   <= restart || rehunt_count != '0;
+      ctl_dsk_arm <= {MODULES{dsk_arm && !restart && rehunt_count == '0}} & module_active;
       ctl_dsk_go  <= {MODULES{go}} & ctl_dsk_arm;
       dsk_locked  <= (|ctl_dsk_arm) && ((seen_once | ctl_dsk_seen | ~ctl_dsk_arm) == '1);
       dsk_error   <= overflow && !split;
--- a/rtl/adapter/d2d_rx_capture.sv
+++ b/rtl/adapter/d2d_rx_capture.sv
@@ -13,6 +13,7 @@
 
   input  logic [1:0]                    link_state,
   input  logic                          narrow,
+  input  logic                          rehunting,
 
   // Assembled half-flit
   output logic [HALF_BITS-1:0]          half_data,
@@ -20,7 +21,8 @@
   output logic                          half_valid,
   output logic                          half_second,
 
-  output logic                          rx_marker
+  output logic                          rx_marker,
+  output logic                          mislock
 );
 
   localparam int PAIR_BITS = 2 * SLICE_BITS;
@@ -101,11 +103,19 @@
       phase_known <= 1'b0;
       second_next <= 1'b0;
       rx_marker   <= 1'b0;
+      mislock     <= 1'b0;
     end else begin
-      if (narrow && &half_rx_valid[1:0]) begin
+      if (rehunting) begin
+        upper_next <= 1'b0;
+      end else if (narrow && &half_rx_valid[1:0]) begin
         upper_next <= !upper_next;
       end
 
+      // A narrow marker carries MARKER_WORD0 twice on each module, and a
+      // lock on the second one lands a marker pair that no marker pair follows
+      mislock <= narrow && link_state == LINK_ALIGN && !phase_known && half_done
+                 && &slice_marker[1:0] && !(&slice_marker[3:2]);
+
       rx_marker <= marker_found && link_state == LINK_ALIGN;
 
       if (marker_found) begin
--- a/rtl/adapter/d2d_rx_path.sv
+++ b/rtl/adapter/d2d_rx_path.sv
@@ -25,6 +25,8 @@
 
   // Received flit summary, one pulse per flit
   output logic                         rx_marker,
+  output logic                         mislock,
+  input  logic                         rehunting,
   output logic                         rx_flit_good,
   output logic                         rx_flit_bad,
   output logic [1:0]                   rx_flit_type,
@@ -61,6 +63,8 @@
     .half_rx_valid (half_rx_valid),
     .link_state    (link_state),
     .narrow        (narrow),
+    .rehunting     (rehunting),
+    .mislock       (mislock),
     .half_data     (half_data),
     .half_done     (half_done),
     .half_valid    (half_valid),
