diff -ruN a/rtl/adapter/d2d_adapter.sv b/rtl/adapter/d2d_adapter.sv
--- a/rtl/adapter/d2d_adapter.sv
+++ b/rtl/adapter/d2d_adapter.sv
@@ -101,6 +101,8 @@
   logic               hold_train;
   logic               narrow_request;
   logic               retrain_toggle;
+  logic               inject_request;
+  logic               inject_armed;
   logic [15:0]        train_len;
   logic [15:0]        replay_timeout;
 
@@ -192,6 +194,12 @@
     .fresh          (fresh),
     .seq_clear      (seq_clear),
     .replay_timeout (replay_timeout),
+    .mgmt_reset_n   (mgmt_reset_n),
+    .link_enable    (link_enable),
+    .inject_request (inject_request),
+    .rx_flit_good   (rx_flit_good),
+    .rx_flit_type   (rx_flit_type),
+    .inject_armed   (inject_armed),
     .ack_seq_out    (ack_seq_out),
     .nak_request    (nak_request),
     .rx_ack_valid   (rx_ack_valid),
@@ -310,6 +318,8 @@
     .hold_train      (hold_train),
     .narrow_request  (narrow_request),
     .retrain_toggle  (retrain_toggle),
+    .inject_request  (inject_request),
+    .inject_armed    (inject_armed),
     .train_len       (train_len),
     .replay_timeout  (replay_timeout),
     .link_state      (link_state),
diff -ruN a/rtl/adapter/d2d_reg_block.sv b/rtl/adapter/d2d_reg_block.sv
--- a/rtl/adapter/d2d_reg_block.sv
+++ b/rtl/adapter/d2d_reg_block.sv
@@ -22,6 +22,8 @@
   output logic                         hold_train,
   output logic                         narrow_request,
   output logic                         retrain_toggle,
+  output logic                         inject_request,
+  input  logic                         inject_armed,
   output logic [15:0]                  train_len,
   output logic [15:0]                  replay_timeout,
 
@@ -173,6 +175,7 @@
 
   logic [15:0] train_len_q;
   logic [15:0] replay_timeout_q;
+  logic        inject_armed_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -180,13 +183,15 @@
       hold_train       <= 1'b0;
       narrow_request   <= 1'b0;
       retrain_toggle   <= 1'b0;
+      inject_request   <= 1'b0;
       train_len_q      <= TRAIN_LEN_RESET;
       replay_timeout_q <= REPLAY_TIMEOUT_RESET;
       counter_clear    <= '0;
       event_clear      <= '0;
     end else begin
-      counter_clear <= '0;
-      event_clear   <= '0;
+      counter_clear  <= '0;
+      event_clear    <= '0;
+      inject_request <= 1'b0;
 
       if (top_write) begin
         case (top_index)
@@ -194,6 +199,7 @@
             link_enable    <= wdata_q[0];
             hold_train     <= wdata_q[1];
             narrow_request <= wdata_q[2];
+            inject_request <= wdata_q[4];
             if (wdata_q[3]) begin
               retrain_toggle <= !retrain_toggle;
             end
@@ -211,6 +217,17 @@
     end
   end
 
+  // The armed state of the transmit path comes back for the read. A read
+  // follows a write by at least two cycles of the port, which covers the
+  // crossing there and back.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inject_armed_q <= 1'b0;
+    end else begin
+      inject_armed_q <= inject_armed;
+    end
+  end
+
   assign train_len      = (train_len_q < TRAIN_LEN_MIN) ? TRAIN_LEN_MIN : train_len_q;
   assign replay_timeout = (replay_timeout_q < REPLAY_TIMEOUT_MIN) ? REPLAY_TIMEOUT_MIN
                                                                   : replay_timeout_q;
@@ -222,7 +239,8 @@
   always_comb begin
     case (top_index)
       ADDR_ID:             top_rdata = ID_VALUE;
-      ADDR_LINK_CTRL:      top_rdata = {29'd0, narrow_request, hold_train, link_enable};
+      ADDR_LINK_CTRL:      top_rdata = {27'd0, inject_armed_q, 1'b0, narrow_request, hold_train,
+                                        link_enable};
       ADDR_LINK_STATUS:    top_rdata = {20'd0, clock_running, 2'd0, replaying, fresh,
                                         partner_aligned, rx_aligned, link_state};
       ADDR_EVENTS:         top_rdata = {27'd0, events};
diff -ruN a/rtl/adapter/d2d_tx_path.sv b/rtl/adapter/d2d_tx_path.sv
--- a/rtl/adapter/d2d_tx_path.sv
+++ b/rtl/adapter/d2d_tx_path.sv
@@ -21,6 +21,14 @@
   input  logic                         seq_clear,
   input  logic [15:0]                  replay_timeout,
 
+  // CRC error injection
+  input  logic                         mgmt_reset_n,
+  input  logic                         link_enable,
+  input  logic                         inject_request,
+  input  logic                         rx_flit_good,
+  input  logic [1:0]                   rx_flit_type,
+  output logic                         inject_armed,
+
   // From the receive path
   input  logic [7:0]                   ack_seq_out,
   input  logic                         nak_request,
@@ -57,8 +65,9 @@
   logic        data_planned;
   logic        claim_slot;
   logic        stamp_nak;
-  localparam int BANKS     = 8;
-  localparam int BANK_BITS = HALF_BITS / BANKS;
+  localparam int BANKS      = 8;
+  localparam int INJECT_BIT = 32;
+  localparam int BANK_BITS  = HALF_BITS / BANKS;
 
   logic [BANKS-1:0][2:0] sel_entry;
   logic [BANKS-1:0] sel_replay;
@@ -278,6 +287,70 @@
   end
 
   // ---------------------------------------------------------------------------
+  // CRC error injection
+  // ---------------------------------------------------------------------------
+
+  // The request is a pulse of clk_mgmt, two cycles here, so only its first
+  // cycle arms. Both ends of the crossing are reset by rst_mgmt_n.
+  logic inject_reset_n_q;
+  logic inject_seen_q;
+  logic active_q;
+  logic partner_active_q;
+  logic inject_candidate_q;
+  logic inject_drop;
+  logic inject_fire;
+
+  assign inject_drop = !inject_reset_n_q || !link_enable || (active_q && link_state != LINK_ACTIVE);
+  assign inject_fire = inject_armed && inject_candidate_q && !nak_sent;
+
+  always_ff @(posedge clk) begin
+    inject_reset_n_q <= mgmt_reset_n;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!inject_reset_n_q) begin
+      inject_seen_q <= 1'b0;
+    end else begin
+      inject_seen_q <= inject_request;
+    end
+  end
+
+  // A good idle or data flit in ACTIVE shows that the partner is ACTIVE too
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      active_q         <= 1'b0;
+      partner_active_q <= 1'b0;
+    end else begin
+      active_q <= link_state == LINK_ACTIVE;
+      if (link_state != LINK_ACTIVE) begin
+        partner_active_q <= 1'b0;
+      end else if (rx_flit_good && rx_flit_type != FLIT_TRAIN) begin
+        partner_active_q <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || inject_drop) begin
+      inject_armed <= 1'b0;
+    end else if (inject_armed) begin
+      inject_armed <= !inject_fire;
+    end else begin
+      inject_armed <= inject_request && !inject_seen_q;
+    end
+  end
+
+  // The first half of a new data flit is planned here, and is in flit_q in
+  // the next cycle, when nak_sent tells whether its header carries a nak
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      inject_candidate_q <= 1'b0;
+    end else begin
+      inject_candidate_q <= inject_armed && partner_active_q && plan_store && !plan_second;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // CRC and striping
   // ---------------------------------------------------------------------------
 
@@ -298,6 +371,8 @@
       half_tx_data[part*BANK_BITS +: BANK_BITS] <= upper_q[part] ? flit_out[HALF_BITS/2 + part*BANK_BITS +: BANK_BITS]
                                                                  : flit_out[part*BANK_BITS +: BANK_BITS];
     end
+    half_tx_data[INJECT_BIT] <= (upper_q[0] ? flit_out[HALF_BITS/2 + INJECT_BIT] : flit_out[INJECT_BIT])
+                                ^ inject_fire;
   end
 
   always_ff @(posedge clk) begin
