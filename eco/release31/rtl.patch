diff --git a/rtl/adapter/d2d_adapter.sv b/rtl/adapter/d2d_adapter.sv
index 1753bbe..5b02102 100644
--- a/rtl/adapter/d2d_adapter.sv
+++ b/rtl/adapter/d2d_adapter.sv
@@ -90,7 +90,8 @@ module d2d_adapter
     .module_link_reset_n (module_link_reset_n),
     .module_cfg_reset_n  (module_cfg_reset_n),
     .fdi_phase           (fdi_phase),
-    .reg_phase           (reg_phase)
+    .reg_phase           (reg_phase),
+    .reg_ack             (reg_ack)
   );
 
   // ---------------------------------------------------------------------------
@@ -171,6 +172,7 @@ module d2d_adapter
   logic [MODULES*SLICE_BITS-1:0] half_rx_data;
   logic [MODULES-1:0]            half_rx_valid;
 
+  logic                          ack_valid_out;
   logic [7:0]                    ack_seq_out;
   logic                          nak_request;
   logic                          rx_ack_valid;
@@ -202,6 +204,7 @@ module d2d_adapter
     .rx_flit_type   (rx_flit_type),
     .inject_armed   (inject_armed),
     .inject_sent    (inject_sent),
+    .ack_valid_out  (ack_valid_out),
     .ack_seq_out    (ack_seq_out),
     .nak_request    (nak_request),
     .rx_ack_valid   (rx_ack_valid),
@@ -235,6 +238,7 @@ module d2d_adapter
     .rx_flit_type    (rx_flit_type),
     .rx_flit_aligned (rx_flit_aligned),
     .rx_flit_init    (rx_flit_init),
+    .ack_valid_out   (ack_valid_out),
     .ack_seq_out     (ack_seq_out),
     .nak_request     (nak_request),
     .rx_ack_valid    (rx_ack_valid),
diff --git a/rtl/adapter/d2d_clock_reset.sv b/rtl/adapter/d2d_clock_reset.sv
index ac1aa31..093aca0 100644
--- a/rtl/adapter/d2d_clock_reset.sv
+++ b/rtl/adapter/d2d_clock_reset.sv
@@ -34,7 +34,10 @@ module d2d_clock_reset
 
   // Phase outputs
   output logic               fdi_phase,
-  output logic               reg_phase
+  output logic               reg_phase,
+
+  // Register port
+  input  logic               reg_ack
 );
 
   localparam int STRETCH = 15;
@@ -194,8 +197,12 @@ module d2d_clock_reset
     fdi_phase <= full_reset_n && !fdi_phase;
   end
 
+  // After an acknowledgement at the last edge before the internal reset,
+  // reg_phase still changes at the first edge of the reset, so that the
+  // master sees the edge at which it drops reg_req. The register block is in
+  // reset from that edge on, so reg_ack is 0 at the next one.
   always_ff @(posedge clk_mgmt) begin
-    reg_phase <= full_reset_n && !reg_phase;
+    reg_phase <= (full_reset_n || reg_ack) && !reg_phase;
   end
 
 endmodule
diff --git a/rtl/adapter/d2d_deskew_ctrl.sv b/rtl/adapter/d2d_deskew_ctrl.sv
index 0e7f4d4..267fa8e 100644
--- a/rtl/adapter/d2d_deskew_ctrl.sv
+++ b/rtl/adapter/d2d_deskew_ctrl.sv
@@ -58,6 +58,44 @@ module d2d_deskew_ctrl
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Second hunt
+  // ---------------------------------------------------------------------------
+
+  // The arm rises at any phase of the partner's markers. Where it rises
+  // within the skew of a marker, the modules that saw the marker word before
+  // their arm lock on the next one, 16 flits later, and the others overflow.
+  // The first overflow before any read since the arm rose therefore drops
+  // every arm for REHUNT_CYCLES and hunts again, long before the next marker.
+  localparam int REHUNT_CYCLES = 3;
+
+  logic       overflow;
+  logic       split;
+  logic       read_seen;
+  logic       rehunted;
+  logic [1:0] rehunt_count;
+
+  assign overflow = |(ctl_dsk_err & ctl_dsk_arm);
+  assign split    = overflow && !read_seen && !rehunted;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !dsk_arm) begin
+      read_seen    <= 1'b0;
+      rehunted     <= 1'b0;
+      rehunt_count <= '0;
+    end else begin
+      if (go) begin
+        read_seen <= 1'b1;
+      end
+      if (split) begin
+        rehunted     <= 1'b1;
+        rehunt_count <= 2'(REHUNT_CYCLES);
+      end else if (rehunt_count != '0) begin
+        rehunt_count <= rehunt_count - 2'd1;
+      end
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Control outputs
   // ---------------------------------------------------------------------------
@@ -69,10 +107,10 @@ module d2d_deskew_ctrl
       dsk_locked  <= 1'b0;
       dsk_error   <= 1'b0;
     end else begin
-      ctl_dsk_arm <= {MODULES{dsk_arm}} & module_active;
+      ctl_dsk_arm <= {MODULES{dsk_arm && !split && rehunt_count == '0}} & module_active;
       ctl_dsk_go  <= {MODULES{go}} & ctl_dsk_arm;
       dsk_locked  <= (|ctl_dsk_arm) && ((seen_once | ctl_dsk_seen | ~ctl_dsk_arm) == '1);
-      dsk_error   <= |(ctl_dsk_err & ctl_dsk_arm);
+      dsk_error   <= overflow && !split;
     end
   end
 
diff --git a/rtl/adapter/d2d_rx_check.sv b/rtl/adapter/d2d_rx_check.sv
index 00b3d37..6bb9652 100644
--- a/rtl/adapter/d2d_rx_check.sv
+++ b/rtl/adapter/d2d_rx_check.sv
@@ -29,6 +29,7 @@ module d2d_rx_check
   output logic                 rx_flit_init,
 
   // To the transmit path
+  output logic                 ack_valid_out,
   output logic [7:0]           ack_seq_out,
   output logic                 nak_request,
   output logic                 rx_ack_valid,
@@ -135,17 +136,21 @@ module d2d_rx_check
 
   always_ff @(posedge clk) begin
     if (!rst_n || seq_clear) begin
-      expected    <= 8'd0;
-      ack_seq_out <= 8'hFF;
-      nak_pending <= 1'b0;
+      expected      <= 8'd0;
+      ack_valid_out <= 1'b0;
+      ack_seq_out   <= 8'hFF;
+      nak_pending   <= 1'b0;
     end else begin
       if (accept) begin
-        expected    <= expected + 8'd1;
-        ack_seq_out <= expected;
+        expected      <= expected + 8'd1;
+        ack_valid_out <= 1'b1;
+        ack_seq_out   <= expected;
       end
+      // A nak outstanding when the link leaves ACTIVE is void, since the
+      // partner replays from the oldest unacknowledged flit on its return
       if (nak_needed) begin
         nak_pending <= 1'b1;
-      end else if (accept) begin
+      end else if (accept || !link_active) begin
         nak_pending <= 1'b0;
       end
     end
diff --git a/rtl/adapter/d2d_rx_path.sv b/rtl/adapter/d2d_rx_path.sv
index 840b336..a5e0ab9 100644
--- a/rtl/adapter/d2d_rx_path.sv
+++ b/rtl/adapter/d2d_rx_path.sv
@@ -32,6 +32,7 @@ module d2d_rx_path
   output logic                         rx_flit_init,
 
   // To the transmit path
+  output logic                         ack_valid_out,
   output logic [7:0]                   ack_seq_out,
   output logic                         nak_request,
   output logic                         rx_ack_valid,
@@ -86,6 +87,7 @@ module d2d_rx_path
     .rx_flit_type    (rx_flit_type),
     .rx_flit_aligned (rx_flit_aligned),
     .rx_flit_init    (rx_flit_init),
+    .ack_valid_out   (ack_valid_out),
     .ack_seq_out     (ack_seq_out),
     .nak_request     (nak_request),
     .rx_ack_valid    (rx_ack_valid),
diff --git a/rtl/adapter/d2d_tx_path.sv b/rtl/adapter/d2d_tx_path.sv
index 773218c..b436075 100644
--- a/rtl/adapter/d2d_tx_path.sv
+++ b/rtl/adapter/d2d_tx_path.sv
@@ -31,6 +31,7 @@ module d2d_tx_path
   output logic                         inject_sent,
 
   // From the receive path
+  input  logic                         ack_valid_out,
   input  logic [7:0]                   ack_seq_out,
   input  logic                         nak_request,
   input  logic                         rx_ack_valid,
@@ -251,7 +252,7 @@ module d2d_tx_path
 
     header_base = hdr_base | ({16{sel_replay[0]}} & replay_data[15:0]);
     if (hdr_insert) begin
-      flit_next[31:0] = {8'h00, ack_seq_out, header_base[15:4], header_base[3:2] | {stamp_nak, 1'b1}, header_base[1:0]};
+      flit_next[31:0] = {8'h00, ack_seq_out, header_base[15:4], header_base[3:2] | {stamp_nak, ack_valid_out}, header_base[1:0]};
     end
   end
 
diff --git a/rtl/adapter/d2d_tx_retry.sv b/rtl/adapter/d2d_tx_retry.sv
index d9579b7..ac60bde 100644
--- a/rtl/adapter/d2d_tx_retry.sv
+++ b/rtl/adapter/d2d_tx_retry.sv
@@ -140,8 +140,9 @@ module d2d_tx_retry
   assign claim_live    = slot_distance < outstanding && !(ack_taken && freed > slot_distance);
   assign replay_claim  = claim_slot_q && claim_live;
 
-  // Reads wait until the last new half has been written
-  assign claim = replay_active && active && claim_slot && store_wait == 2'd0 && !seq_clear;
+  // Reads wait until the last new half has been written. A start moves the
+  // pointer to the oldest flit at this edge, so no read is claimed with it.
+  assign claim = replay_active && active && claim_slot && store_wait == 2'd0 && !seq_clear && !start;
 
   assign ptr_claimed = claim ? replay_ptr + 8'd1 : replay_ptr;
 
diff --git a/rtl/adapter/d2d_tx_sched.sv b/rtl/adapter/d2d_tx_sched.sv
index aa14d41..52e4ea4 100644
--- a/rtl/adapter/d2d_tx_sched.sv
+++ b/rtl/adapter/d2d_tx_sched.sv
@@ -209,6 +209,7 @@ module d2d_tx_sched
   logic       raw_next;
   logic       store_next;
   logic       hold_next;
+  logic       nak_slot;
 
   assign second_next = narrow_next ? position_next[1] : position_next[0];
   assign load_next   = !(narrow_next && position_next[0]);
@@ -280,6 +281,7 @@ module d2d_tx_sched
       sel_hold     <= '1;
       hdr_insert   <= 1'b0;
       hdr_base     <= 16'h0000;
+      nak_slot     <= 1'b0;
       plan_valid   <= 1'b0;
       plan_mode    <= 1'b0;
       plan_raw     <= 1'b0;
@@ -304,6 +306,7 @@ module d2d_tx_sched
       sel_hold     <= {COPIES{hold_next}};
       hdr_insert   <= hdr_insert_next;
       hdr_base     <= hdr_base_next;
+      nak_slot     <= kind_next != SLOT_TRAIN;
       plan_valid   <= valid_next;
       plan_mode    <= kind_next == SLOT_PATTERN || (kind_next == SLOT_NONE && link_state == LINK_TRAIN);
       plan_raw     <= raw_next;
@@ -317,17 +320,19 @@ module d2d_tx_sched
   // Nak flag
   // ---------------------------------------------------------------------------
 
-  // A request in the cycle of a header goes into that header
+  // A request in the cycle of a header goes into that header. Outside ACTIVE
+  // a nak is void and is never stamped into a TRAIN flit, which a partner
+  // can't parse ahead of its first marker.
   logic nak_waiting;
 
-  assign stamp_nak = hdr_insert && (nak_waiting || nak_request);
+  assign stamp_nak = hdr_insert && nak_slot && (nak_waiting || nak_request);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       nak_waiting <= 1'b0;
       nak_sent    <= 1'b0;
     end else begin
-      nak_waiting <= (nak_waiting || nak_request) && !hdr_insert && !seq_clear;
+      nak_waiting <= (nak_waiting || nak_request) && !stamp_nak && !seq_clear && link_state == LINK_ACTIVE;
       nak_sent    <= stamp_nak;
     end
   end
