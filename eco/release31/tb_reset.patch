diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index 0f059ac..1f27691 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -3631,6 +3631,207 @@ module d2d_tb;
     end
   endfunction
 
+  // --- ack_init ---------------------------------------------------------------
+
+  // After its own link reset, or its clear on the partner's init, this side
+  // has accepted nothing, so its flits carry ack = 0 until ack_seq can name a
+  // flit that the partner has sent since its own restart (interface
+  // specification, sections 4.4 and 6.4)
+  bit         ack_open = 0;
+  bit         ack_restarted = 0;
+  bit         ack_partner_reset = 0;
+  int         ack_clears = 0;
+  string      ack_cause = "";
+
+  function automatic void ack_judge(bit [31:0] header);
+    bit [1:0] kind;
+    bit [7:0] ack_seq;
+    int       sent;
+    kind    = header[HDR_TYPE_LSB +: 2];
+    ack_seq = header[HDR_ACK_SEQ_LSB +: 8];
+    if (partner.clears != ack_clears)
+      ack_restarted = 1;
+    if (!ack_open || !header[HDR_ACK_BIT])
+      return;
+
+    // TRAIN flits without aligned may still come from before this side's clear
+    if (ack_partner_reset && kind == FLIT_TRAIN && !header[HDR_ALIGNED_BIT])
+      return;
+    sent = ack_restarted ? int'(partner.next_seq) : 0;
+    if (int'(ack_seq) < sent) begin
+      ack_open = 0;
+      return;
+    end
+    fail($sformatf("flit of type %0d after %s carries ack = 1 with ack_seq %0d, with %0d flits sent by the partner since its restart",
+                   kind, ack_cause, ack_seq, sent));
+  endfunction
+
+  task automatic ack_monitor();
+    forever begin
+      @(link_tick);
+      while (partner.headers.size() > 0)
+        ack_judge(partner.headers.pop_front());
+    end
+  endtask
+
+  // Headers decoded before the call may be of flits sent before the reset
+  function automatic void ack_watch(string cause, bit partner_reset);
+    partner.headers.delete();
+    ack_cause         = cause;
+    ack_partner_reset = partner_reset;
+    ack_restarted     = partner_reset;
+    ack_clears        = partner.clears;
+    ack_open          = 1;
+  endfunction
+
+  task automatic ack_settled(string what);
+    wait_active(4000, what);
+    traffic(70, 90, 200);
+    if (ack_open)
+      fail($sformatf("%s: no valid acknowledgement in 200 flit cycles of traffic", what));
+    ack_open = 0;
+  endtask
+
+  task automatic run_ack_init();
+    int lost_mark;
+    int counted_mark;
+    int waited;
+    bring_up(0, "ack_init");
+    rx_mode = 0;
+    partner.keep_headers = 1;
+    partner.ack_first    = 1;
+    fork
+      ack_monitor();
+    join_none
+    lost_mark    = p2d.lost;
+    counted_mark = partner.lost_flits;
+
+    // rst_link_n of the minimum length while the partner's oldest
+    // unacknowledged flit is near the wrap of the sequence numbers, so that
+    // an ack_seq of 255 taken ahead of the init rule would free flits
+    for (int round = 0; round < 5; round++) begin
+      traffic(70, 90, 100);
+      waited = 0;
+      while (!(partner.outstanding > 0 && partner.oldest >= 8'd244) && waited < 4000) begin
+        links(1);
+        waited++;
+      end
+      $display("rst_link_n at cycle %0d with flits %0d to %0d unacknowledged at the partner",
+               cycle + 1, partner.oldest, 8'(partner.next_seq - 8'd1));
+      pulse_reset(1, 4);
+      links(8);
+      ack_watch("rst_link_n", 0);
+      ack_settled("ack_init after rst_link_n");
+    end
+
+    // Clear on the partner's link reset
+    for (int round = 0; round < 2; round++) begin
+      traffic(70, 90, gen.range(100, 300));
+      $display("partner link reset at cycle %0d", cycle);
+      partner.link_reset();
+      ack_watch("the clear on the partner's init", 1);
+      ack_settled("ack_init after the partner's link reset");
+    end
+    drain("ack_init");
+
+    // Lost flits against the partner's LOST_FLITS
+    $display("flits from the partner lost %0d, counted by the partner %0d",
+             p2d.lost - lost_mark, partner.lost_flits - counted_mark);
+    if (p2d.lost - lost_mark > partner.lost_flits - counted_mark)
+      fail($sformatf("%0d flits from the partner lost, but only %0d counted in its LOST_FLITS",
+                     p2d.lost - lost_mark, partner.lost_flits - counted_mark));
+    partner.keep_headers = 0;
+    partner.ack_first    = 0;
+  endtask
+
+  // --- reg_reset --------------------------------------------------------------
+
+  // reg_ack as the master samples it, at the clk_link edges after which
+  // reg_phase has changed
+  bit         reg_ack_count = 0;
+  longint     reg_ack_cycles [$];
+
+  task automatic reg_ack_monitor();
+    forever begin
+      @(mgmt_tick);
+      if (reg_ack_count && reg_ack === 1)
+        reg_ack_cycles.push_back(cycle);
+    end
+  endtask
+
+  // A request acknowledged just as rst_n falls is acknowledged once
+  // (interface specification, sections 1, 8.1 and 9.1)
+  task automatic run_reg_reset();
+    bit [31:0] wdata;
+    bit [31:0] rdata;
+    longint    fall;
+    longint    rise;
+    int        landed;
+    bit        served;
+    int        early;
+    string     access;
+    string     what;
+    fork
+      reg_ack_monitor();
+    join_none
+    early = 0;
+    for (int write = 0; write < 2; write++) begin
+      for (int length = 4; length < 7; length++) begin
+        for (int target = 1; target < 5; target++) begin
+          access = "read";
+          if (write)
+            access = "write";
+          what  = $sformatf("%s of TRAIN_LEN with reg_ack aimed at edge %0d of rst_n held %0d link cycles",
+                            access, target, length);
+          wdata = 32'h100 + 32'(16 * length + target);
+          links(8);
+
+          // Presented at the next clk_mgmt edge, sampled at the one after and
+          // acknowledged at the third, 12 link cycles from here
+          @(mgmt_tick);
+          reg_ack_cycles.delete();
+          reg_ack_count = 1;
+          held_done     = 0;
+          fork
+            begin
+              reg_rw(write, REG_TRAIN_LEN, wdata, rdata);
+              held_done = 1;
+            end
+          join_none
+          links(11 - target);
+          fall = cycle + 1;
+          assert_resets(1);
+          links(length);
+          release_resets(1);
+          reset_released(1, 1);
+          rise = cycle + 1;
+          while (!held_done || cycle < rise + 40)
+            links(1);
+          reg_ack_count = 0;
+
+          landed = (reg_ack_cycles.size() > 0) ? int'(reg_ack_cycles[0] - fall) : 0;
+          if (verbose)
+            $display("%s: %0d reg_ack, the first at edge %0d", what, reg_ack_cycles.size(), landed);
+          if (reg_ack_cycles.size() != 1)
+            fail($sformatf("%s: %0d reg_ack for one request, the first at edge %0d after the fall of rst_n",
+                           what, reg_ack_cycles.size(), landed));
+
+          // A write acknowledged before rst_n rose is undone by the reset
+          served = reg_ack_cycles.size() > 0 && reg_ack_cycles[0] <= rise;
+          if (served)
+            early++;
+          if (write)
+            expect_reg(REG_TRAIN_LEN, 32'hFFFF, served ? 64 : wdata,
+                       $sformatf("%s, first reg_ack at edge %0d", what, landed));
+        end
+      end
+    end
+    $display("%0d of 24 requests acknowledged before rst_n rose", early);
+    if (early == 0)
+      fail("no request acknowledged before rst_n rose, so the sweep missed the fall of rst_n");
+    reg_wr(REG_TRAIN_LEN, 64);
+  endtask
+
   task automatic run_test(string name);
     $display("test %s from cycle %0d", name, cycle);
     case (name)
@@ -3646,6 +3847,8 @@ module d2d_tb;
       "resets":          run_resets();
       "lane_errors":     run_lane_errors();
       "partner_reset":   run_partner_reset();
+      "ack_init":        run_ack_init();
+      "reg_reset":       run_reg_reset();
       "retry_model":     run_retry_model();
       default:           fail($sformatf("unknown test %s", name));
     endcase
diff --git a/tb/d2d_tb_pkg.sv b/tb/d2d_tb_pkg.sv
index 09c7d2a..7cb35d4 100644
--- a/tb/d2d_tb_pkg.sv
+++ b/tb/d2d_tb_pkg.sv
@@ -710,6 +710,13 @@ package d2d_tb_pkg;
     repair_t rx_map [MODULES] = '{default: '0};
     bit [PHY_LANES-1:0] rx_stuck [MODULES] = '{default: '0};
 
+    // Order of the init rule and the acknowledgement of one flit, which the
+    // interface specification leaves open, and headers of good flits kept
+    // for a test to judge
+    bit      ack_first = 0;
+    bit      keep_headers = 0;
+    bit [31:0] headers [$];
+
     // Protocol layer of the far die
     int      send_percent = 0;
     int      drain_percent = 0;
@@ -1320,6 +1327,14 @@ package d2d_tb_pkg;
       bit [7:0] ack_seq;
       int       flip;
 
+      if (half_ok(first) && half_ok(second) && first[HDR_TYPE_LSB +: 2] != 2'd3) begin
+        if (keep_headers)
+          headers.push_back(first[31:0]);
+        if (ack_first && first[HDR_ACK_BIT] && first[HDR_TYPE_LSB +: 2] == FLIT_TRAIN
+            && first[HDR_INIT_BIT] && !first[HDR_ALIGNED_BIT] && !fresh)
+          process_ack(first[HDR_ACK_SEQ_LSB +: 8]);
+      end
+
       if (!(half_ok(first) && half_ok(second))) begin
         half_t restored;
         restored = first;
