diff -ruN a/rtl/adapter/d2d_adapter.sv b/rtl/adapter/d2d_adapter.sv
--- a/rtl/adapter/d2d_adapter.sv
+++ b/rtl/adapter/d2d_adapter.sv
@@ -103,6 +103,7 @@
   logic               retrain_toggle;
   logic               inject_request;
   logic               inject_armed;
+  logic               inject_sent;
   logic [15:0]        train_len;
   logic [15:0]        replay_timeout;
 
@@ -200,6 +201,7 @@
     .rx_flit_good   (rx_flit_good),
     .rx_flit_type   (rx_flit_type),
     .inject_armed   (inject_armed),
+    .inject_sent    (inject_sent),
     .ack_seq_out    (ack_seq_out),
     .nak_request    (nak_request),
     .rx_ack_valid   (rx_ack_valid),
@@ -289,13 +291,13 @@
   // Registers and status
   // ---------------------------------------------------------------------------
 
-  logic [4:0]          events;
+  logic [5:0]          events;
   logic [15:0]         crc_errors;
   logic [15:0]         naks_sent;
   logic [15:0]         replays;
   logic [15:0]         lost_count;
   logic [3:0]          counter_clear;
-  logic [4:0]          event_clear;
+  logic [5:0]          event_clear;
 
   logic [MODULES-1:0]    cfg_req;
   logic [MODULES-1:0]    cfg_write;
@@ -358,8 +360,10 @@
     .partner_reset (partner_reset_event),
     .retrain       (retrain_event),
     .rx_full       (rx_full),
+    .inject_sent   (inject_sent),
     .counter_clear (counter_clear),
     .event_clear   (event_clear),
+    .mgmt_phase    (reg_phase),
     .crc_errors    (crc_errors),
     .naks_sent     (naks_sent),
     .replays       (replays),
diff -ruN a/rtl/adapter/d2d_reg_block.sv b/rtl/adapter/d2d_reg_block.sv
--- a/rtl/adapter/d2d_reg_block.sv
+++ b/rtl/adapter/d2d_reg_block.sv
@@ -36,13 +36,13 @@
   input  logic [MODULES-1:0]           clock_running,
 
   // Status unit
-  input  logic [4:0]                   events,
+  input  logic [5:0]                   events,
   input  logic [15:0]                  crc_errors,
   input  logic [15:0]                  naks_sent,
   input  logic [15:0]                  replays,
   input  logic [15:0]                  lost_count,
   output logic [3:0]                   counter_clear,
-  output logic [4:0]                   event_clear,
+  output logic [5:0]                   event_clear,
 
   // Module clock state
   input  logic [MODULES-1:0]           module_off,
@@ -204,7 +204,7 @@
               retrain_toggle <= !retrain_toggle;
             end
           end
-          ADDR_EVENTS:         event_clear      <= wdata_q[4:0];
+          ADDR_EVENTS:         event_clear      <= wdata_q[5:0];
           ADDR_TRAIN_LEN:      train_len_q      <= wdata_q[15:0];
           ADDR_REPLAY_TIMEOUT: replay_timeout_q <= wdata_q[15:0];
           ADDR_CRC_ERRORS:     counter_clear[0] <= 1'b1;
@@ -243,7 +243,7 @@
                                         link_enable};
       ADDR_LINK_STATUS:    top_rdata = {20'd0, clock_running, 2'd0, replaying, fresh,
                                         partner_aligned, rx_aligned, link_state};
-      ADDR_EVENTS:         top_rdata = {27'd0, events};
+      ADDR_EVENTS:         top_rdata = {26'd0, events};
       ADDR_TRAIN_LEN:      top_rdata = {16'd0, train_len_q};
       ADDR_REPLAY_TIMEOUT: top_rdata = {16'd0, replay_timeout_q};
       ADDR_CRC_ERRORS:     top_rdata = {16'd0, crc_errors};
diff -ruN a/rtl/adapter/d2d_status.sv b/rtl/adapter/d2d_status.sv
--- a/rtl/adapter/d2d_status.sv
+++ b/rtl/adapter/d2d_status.sv
@@ -16,17 +16,20 @@
   input  logic        partner_reset,
   input  logic        retrain,
   input  logic        rx_full,
+  input  logic        inject_sent,
 
-  // From the register block, one management cycle long
+  // From the register block, one management cycle long, and the phase
+  // register of clk_mgmt, which changes at every clk_mgmt edge
   input  logic [3:0]  counter_clear,
-  input  logic [4:0]  event_clear,
+  input  logic [5:0]  event_clear,
+  input  logic        mgmt_phase,
 
   // Register values
   output logic [15:0] crc_errors,
   output logic [15:0] naks_sent,
   output logic [15:0] replays,
   output logic [15:0] lost_count,
-  output logic [4:0]  events
+  output logic [5:0]  events
 );
 
   function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [7:0] step);
@@ -70,16 +73,26 @@
   // Event bits
   // ---------------------------------------------------------------------------
 
-  // A new event wins over a write of 1 in the same cycle
-  logic [4:0] event_in;
+  // A new event wins over a write of 1 in the same cycle. The clear is 1
+  // at both clk_flit edges of its clk_mgmt cycle and acts at the first
+  // only, where mgmt_phase differs from its value at the edge before, so
+  // that an event at either edge stays.
+  logic [5:0] event_in;
+  logic       phase_q;
+  logic       clear_first;
 
-  assign event_in = {rx_full, retrain, partner_reset, deskew_error, crc_error};
+  assign event_in    = {inject_sent, rx_full, retrain, partner_reset, deskew_error, crc_error};
+  assign clear_first = mgmt_phase ^ phase_q;
+
+  always_ff @(posedge clk) begin
+    phase_q <= mgmt_phase;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       events <= '0;
     end else begin
-      events <= event_in | (events & ~event_clear);
+      events <= event_in | (events & ~(event_clear & {6{clear_first}}));
     end
   end
 
diff -ruN a/rtl/adapter/d2d_tx_path.sv b/rtl/adapter/d2d_tx_path.sv
--- a/rtl/adapter/d2d_tx_path.sv
+++ b/rtl/adapter/d2d_tx_path.sv
@@ -28,6 +28,7 @@
   input  logic                         rx_flit_good,
   input  logic [1:0]                   rx_flit_type,
   output logic                         inject_armed,
+  output logic                         inject_sent,
 
   // From the receive path
   input  logic [7:0]                   ack_seq_out,
@@ -303,6 +304,10 @@
   assign inject_drop = !inject_reset_n_q || !link_enable || (active_q && link_state != LINK_ACTIVE);
   assign inject_fire = inject_armed && inject_candidate_q && !nak_sent;
 
+  // The corrupted half leaves when the terms that set half_tx_valid for
+  // the next cycle hold: out of link reset, a valid half, state not RESET
+  assign inject_sent = inject_fire && rst_n && valid_q && link_state != LINK_RESET;
+
   always_ff @(posedge clk) begin
     inject_reset_n_q <= mgmt_reset_n;
   end
