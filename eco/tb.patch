diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -35,6 +35,7 @@
   localparam bit [31:0] CTRL_HOLD    = 32'h2;
   localparam bit [31:0] CTRL_NARROW  = 32'h4;
   localparam bit [31:0] CTRL_RETRAIN = 32'h8;
+  localparam bit [31:0] CTRL_INJECT  = 32'h10;
 
   localparam bit [31:0] EVENT_CRC           = 32'h01;
   localparam bit [31:0] EVENT_DESKEW        = 32'h02;
@@ -251,6 +252,13 @@
   bit         rq_resample = 0;
   longint     block_reset_last = -1000;
 
+  // CRC error injection: partner counts at the start of a case, and the
+  // collisions that the monitor has met
+  int         hit_mark = 0;
+  int         crc_mark = 0;
+  int         nak_mark = 0;
+  int         pins_mark = 0;
+
   // ===========================================================================
   // Helpers
   // ===========================================================================
@@ -836,6 +844,102 @@
     reg_wr(REG_EVENTS, 32'h1F);
   endtask
 
+  // --- CRC error injection ----------------------------------------------------
+
+  // Software sets bit 4 by reading LINK_CTRL and writing it back
+  task automatic arm_injection();
+    bit [31:0] control;
+    reg_rd(REG_LINK_CTRL, control);
+    reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
+  endtask
+
+  task automatic expect_armed(bit armed, string what);
+    expect_reg(REG_LINK_CTRL, CTRL_INJECT, armed ? CTRL_INJECT : 0, what);
+  endtask
+
+  // Partner counts, REPLAYS and NAKS_SENT from here on
+  task automatic mark_counts();
+    reg_wr(REG_REPLAYS, 0);
+    reg_wr(REG_NAKS_SENT, 0);
+    crc_mark  = partner.crc_errors;
+    nak_mark  = partner.naks_sent;
+    pins_mark = partner.pins_bad;
+  endtask
+
+  task automatic inject_start();
+    mark_counts();
+    hit_mark = partner.injections;
+  endtask
+
+  // Once traffic has drained: injections since inject_start, and since
+  // mark_counts as many bad flits at the partner, its naks, the replays here
+  // and the naks sent from here
+  task automatic inject_outcome(int hits, int naks, int replays, int adapter_naks, string what);
+    if (partner.injections - hit_mark != hits)
+      fail($sformatf("%s: %0d injected flits at the partner, %0d expected", what, partner.injections - hit_mark, hits));
+    if (partner.crc_errors - crc_mark != hits)
+      fail($sformatf("%s: partner CRC_ERRORS rose by %0d, %0d expected", what, partner.crc_errors - crc_mark, hits));
+    if (partner.pins_bad != pins_mark)
+      fail($sformatf("%s: %0d bad flits at the partner that no injection at bit %0d explains",
+                     what, partner.pins_bad - pins_mark, INJECT_BIT));
+    if (partner.naks_sent - nak_mark != naks)
+      fail($sformatf("%s: partner sent %0d naks, %0d expected", what, partner.naks_sent - nak_mark, naks));
+    if (partner.hit_first.size() != 0)
+      fail($sformatf("%s: %0d injected flits never replayed", what, partner.hit_first.size()));
+    expect_reg(REG_REPLAYS, 32'hFFFF, replays, {what, ": REPLAYS"});
+    expect_reg(REG_NAKS_SENT, 32'hFFFF, adapter_naks, {what, ": NAKS_SENT"});
+    expect_armed(0, {what, ": LINK_CTRL.inject_crc at the end"});
+  endtask
+
+  // Injection number index must fall on the first new DATA flit, from flit
+  // first on, whose header carries no nak
+  task automatic expect_hit_from(bit [7:0] first, int index, string what);
+    bit [7:0] want;
+    want = first;
+    while (partner.new_nak[want] && want != partner.new_seq)
+      want++;
+    if (partner.hit_seq.size() <= index)
+      fail($sformatf("%s: no injected flit, flit %0d expected", what, want));
+    else if (partner.hit_seq[index] != want)
+      fail($sformatf("%s: injection hit flit %0d, flit %0d expected", what, partner.hit_seq[index], want));
+  endtask
+
+  // Sweeps start at a fixed phase of the pacing and of clk_mgmt. While IDLE
+  // flits fill every slot, the adapter's pacing gap is the only pair of link
+  // cycles without a word on the PHY pins.
+  task automatic sync_adapter_pacing();
+    int run;
+    run = 0;
+    forever begin
+      links(1);
+      if (phy_tx_valid[0] === 1) begin
+        run++;
+      end else begin
+        if (run >= 4 && cycle - last_mgmt_edge < 2)
+          return;
+        run = 0;
+      end
+    end
+  endtask
+
+  task automatic sync_partner_pacing();
+    do
+      links(1);
+    while (!(partner.pace == 0 && (cycle % 2) == partner_phase && cycle - last_mgmt_edge < 2));
+  endtask
+
+  task automatic poll_state(bit [1:0] state, string what);
+    bit [31:0] status;
+    int        waited;
+    waited = 0;
+    do begin
+      reg_rd(REG_LINK_STATUS, status);
+      waited++;
+    end while (status[1:0] != state && waited < 400);
+    if (status[1:0] != state)
+      fail($sformatf("%s: LINK_STATUS state %0d, %0d expected", what, status[1:0], state));
+  endtask
+
   // ===========================================================================
   // Register map after reset
   // ===========================================================================
@@ -843,7 +947,7 @@
   task automatic check_register_map();
     bit [31:0] rdata;
     expect_reg(REG_ID, '1, 32'h4B44_0001, "ID");
-    expect_reg(REG_LINK_CTRL, 32'hF, 0, "LINK_CTRL after reset");
+    expect_reg(REG_LINK_CTRL, 32'h1F, 0, "LINK_CTRL after reset");
     expect_reg(REG_LINK_STATUS, 32'h3, LINK_RESET, "LINK_STATUS after reset");
     expect_reg(REG_TRAIN_LEN, 32'hFFFF, 64, "TRAIN_LEN after reset");
     expect_reg(REG_REPLAY_TIMEOUT, 32'hFFFF, 512, "REPLAY_TIMEOUT after reset");
@@ -1035,6 +1139,376 @@
     drain("crc_errors");
     if (partner.retrains != 0)
       fail("partner had to retrain");
+
+    // Transmit CRC error injection
+    inject_in_traffic();
+    inject_waits();
+    inject_collisions();
+    inject_drops();
+  endtask
+
+  // --- crc_errors: transmit CRC error injection -------------------------------
+
+  task automatic inject_in_traffic();
+    string what;
+    for (int narrow = 0; narrow < 2; narrow++) begin
+      what = narrow ? "injection on two modules" : "injection on four modules";
+      if (narrow) begin
+        partner.check_pins = 0;
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
+        partner.narrow = 1;
+        partner.enter_train();
+        wait_active(4000, what);
+      end
+      partner.check_pins = 1;
+      traffic(60, 60, 100);
+      inject_start();
+      arm_injection();
+      flits(200);
+      drain(what);
+      inject_outcome(1, 1, 1, 0, what);
+    end
+    partner.check_pins = 0;
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    partner.narrow = 0;
+    partner.enter_train();
+    wait_active(4000, "injection, widen");
+  endtask
+
+  task automatic inject_waits();
+    bit [31:0] status;
+    bit [7:0]  first;
+    int        waited;
+    int        naks;
+    int        passes;
+    string     what;
+
+    // Armed in ACTIVE with no traffic, then written 1 again
+    for (int writes = 1; writes < 3; writes++) begin
+      what = (writes == 1) ? "armed in ACTIVE with no traffic" : "armed by two writes of 1";
+      partner.check_pins = 1;
+      traffic(0, 50, 20);
+      inject_start();
+      arm_injection();
+      expect_armed(1, what);
+      flits(300);
+      if (writes == 2)
+        arm_injection();
+      expect_armed(1, {what, ", 300 cycles on"});
+      if (partner.injections != hit_mark)
+        fail($sformatf("%s: injected flit with no traffic", what));
+      first = partner.new_seq;
+      traffic(100, 50, 300);
+      drain(what);
+      expect_hit_from(first, hit_mark, what);
+      inject_outcome(1, 1, 1, 0, what);
+    end
+
+    // Armed in TRAIN, with traffic waiting for the link
+    what = "armed in TRAIN";
+    partner.check_pins = 0;
+    partner.hold_train = 1;
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_HOLD | CTRL_RETRAIN);
+    partner.enter_train();
+    flits(20);
+    inject_start();
+    arm_injection();
+    expect_reg(REG_LINK_STATUS, 32'h3, LINK_TRAIN, {what, ": LINK_STATUS"});
+    expect_armed(1, what);
+    tx_percent = 100;
+    flits(50);
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    partner.hold_train = 0;
+    expect_armed(1, {what, ", after a write with bit 4 = 0"});
+    wait_active(4000, what);
+    partner.check_pins   = 1;
+    partner.send_percent = 50;
+    flits(300);
+    drain(what);
+    inject_outcome(1, 1, 1, 0, what);
+
+    // Armed in ALIGN, with traffic waiting. In the second round the adapter
+    // goes ACTIVE on TRAIN flits with aligned = 1 while the partner stays in
+    // ALIGN and drops DATA flits, so nothing may be injected until a good
+    // IDLE or DATA flit has come back. The partner's nak for the first flit
+    // past the dropped ones may cover the injected flit or come before it.
+    for (int eager = 0; eager < 2; eager++) begin
+      what = eager ? "armed in ALIGN, partner late" : "armed in ALIGN";
+      partner.check_pins = 0;
+      partner.hold_align = 1;
+      retrain_both(what);
+      poll_state(LINK_ALIGN, what);
+      inject_start();
+      arm_injection();
+      expect_armed(1, what);
+      expect_reg(REG_LINK_STATUS, 32'h3, LINK_ALIGN, {what, ": LINK_STATUS"});
+      tx_percent = 100;
+      if (eager) begin
+        partner.eager_align = 1;
+        poll_state(LINK_ACTIVE, what);
+        flits(100);
+        if (partner.state != LINK_ALIGN)
+          fail($sformatf("%s: partner left ALIGN", what));
+        expect_armed(1, {what, ", adapter ACTIVE"});
+        if (partner.injections != hit_mark)
+          fail($sformatf("%s: injected flit before the partner was ACTIVE", what));
+      end
+
+      // A TRAIN flit with aligned = 0 would retrain the adapter, so the
+      // partner keeps sending aligned = 1 until it is ACTIVE
+      partner.hold_align = 0;
+      waited = 0;
+      while (partner.state != LINK_ACTIVE && waited < 2000) begin
+        links(1);
+        waited++;
+      end
+      partner.eager_align = 0;
+      wait_active(4000, what);
+      partner.check_pins   = 1;
+      partner.send_percent = 50;
+      flits(300);
+      drain(what);
+      naks = partner.naks_sent - nak_mark;
+      $display("%s: %0d naks from the partner", what, naks);
+      if (naks < 1 || naks > 1 + eager)
+        fail($sformatf("%s: partner sent %0d naks", what, naks));
+      inject_outcome(1, naks, naks, 0, what);
+    end
+
+    // Armed during a replay of a full window, which a nak starts while
+    // acknowledgements are withheld
+    what = "armed during a replay";
+    reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
+    partner.check_pins = 1;
+    inject_start();
+    partner.hold_ack = 1;
+    tx_percent       = 100;
+    waited = 0;
+    while (tx_stall_run < 40 && waited < 4000) begin
+      flits(1);
+      waited++;
+    end
+    partner.forced_nak = 1;
+    waited = 0;
+    do begin
+      reg_rd(REG_LINK_STATUS, status);
+      waited++;
+    end while (!status[5] && waited < 100);
+    arm_injection();
+    reg_rd(REG_LINK_STATUS, status);
+    if (!status[5])
+      fail($sformatf("%s: replay over before the injection was armed", what));
+    expect_armed(1, what);
+    first = partner.new_seq;
+    partner.hold_ack = 0;
+    flits(300);
+    drain(what);
+    expect_hit_from(first, hit_mark, what);
+    inject_outcome(1, 1, 2, 0, what);
+    reg_wr(REG_REPLAY_TIMEOUT, 512);
+
+    // Armed with a nak due here, swept so that the nak rides on the first
+    // new DATA flit, which is then passed over
+    what   = "armed with a nak pending";
+    passes = 0;
+    for (int offset = 4; offset < 28; offset++) begin
+      inject_start();
+      reg_wr(REG_CRC_ERRORS, 0);
+      arm_injection();
+      expect_armed(1, what);
+      first = partner.new_seq;
+      @(flit_tick);
+      partner.send_percent = 100;
+      partner.corrupt_tx   = 1;
+      links(offset);
+      tx_percent = 100;
+      flits(100);
+      drain(what);
+      expect_hit_from(first, hit_mark, what);
+      inject_outcome(1, 1, 1, 1, what);
+      expect_reg(REG_CRC_ERRORS, 32'hFFFF, 1, {what, ": CRC_ERRORS"});
+      if (partner.new_nak[first])
+        passes++;
+    end
+    $display("%s: %0d DATA flits carrying a nak passed over", what, passes);
+    if (passes == 0)
+      fail($sformatf("%s: no DATA flit carrying a nak met the armed injection", what));
+  endtask
+
+  task automatic inject_collisions();
+    bit [31:0] control;
+    bit [7:0]  first;
+    int        hits;
+    int        naks;
+    bit [1:0]  seen;
+    bit        armed;
+    string     what;
+
+    // Write of 1 swept across the cycle in which the armed injection fires:
+    // one injection if it comes first or in that cycle, two if later. Each
+    // row moves the write by one clk_mgmt cycle against the pacing. The ports
+    // do not show which write met the firing cycle itself, so only the
+    // outcome of each write is judged; a probe inside the adapter, used while
+    // the test was written and since removed, saw the first row meet it.
+    what = "write of 1 as the injection fires";
+    seen = '0;
+    partner.check_pins = 1;
+    for (int row = 0; row < 2; row++) begin
+      for (int offset = 0; offset < 16; offset += 2) begin
+        inject_start();
+        arm_injection();
+        expect_armed(1, what);
+        first = partner.new_seq;
+        sync_adapter_pacing();
+        @(mgmt_tick);
+        links(4 * row);
+        fork
+          begin
+            links(offset);
+            tx_percent = 100;
+          end
+        join_none
+        links(8);
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_INJECT);
+        flits(100);
+        drain(what);
+        hits = partner.injections - hit_mark;
+        naks = partner.naks_sent - nak_mark;
+        $display("%s: row %0d offset %0d, %0d injections, %0d naks", what, row, offset, hits, naks);
+        if (hits < 1 || hits > 2)
+          fail($sformatf("%s: %0d injections", what, hits));
+        else
+          seen[hits - 1] = 1;
+        if (naks < 1 || naks > hits)
+          fail($sformatf("%s: %0d naks for %0d injections", what, naks, hits));
+        expect_hit_from(first, hit_mark, what);
+        inject_outcome(hits, naks, naks, 0, what);
+      end
+    end
+    if (seen != 2'b11)
+      fail($sformatf("%s: outcomes seen %b, both expected", what, seen));
+
+    // Write of 1 swept across the cycle in which the link leaves ACTIVE on the
+    // partner's retrain, which the adapter sees some 87 link cycles later:
+    // armed in TRAIN if the write comes later, nothing armed otherwise. Rows
+    // as above; the probe saw the fourth row meet the cycle.
+    what = "write of 1 as the link leaves ACTIVE";
+    seen = '0;
+    for (int row = 0; row < 5; row++) begin
+      for (int offset = 0; offset < 24; offset += 2) begin
+        partner.check_pins = 0;
+        inject_start();
+        sync_partner_pacing();
+        @(mgmt_tick);
+        links(4 * row);
+        fork
+          begin
+            links(offset);
+            partner.enter_train();
+          end
+        join_none
+        links(84);
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_INJECT);
+        wait_active(4000, what);
+        reg_rd(REG_LINK_CTRL, control);
+        armed = control[4];
+        $display("%s: row %0d offset %0d, armed %0d", what, row, offset, armed);
+        seen[armed] = 1;
+        partner.check_pins = 1;
+        mark_counts();
+        first = partner.new_seq;
+        traffic(100, 50, 200);
+        drain(what);
+        if (armed)
+          expect_hit_from(first, hit_mark, what);
+        inject_outcome(armed, armed, armed, 0, what);
+      end
+    end
+    if (seen != 2'b11)
+      fail($sformatf("%s: outcomes seen %b, both expected", what, seen));
+
+    // Writes of 1 that take the link out of ACTIVE themselves, with retrain
+    // or with enable = 0, and a write of 1 with enable = 0 in RESET: none
+    // arms an injection
+    for (int kind = 0; kind < 3; kind++) begin
+      what = (kind == 0) ? "write of 1 with retrain" : (kind == 1) ? "write of 1 with enable = 0"
+                                                                 : "write of 1 with enable = 0 in RESET";
+      partner.check_pins = 0;
+      if (kind == 2) begin
+        reg_wr(REG_LINK_CTRL, 0);
+        partner.enable = 0;
+        flits(20);
+      end
+      inject_start();
+      reg_wr(REG_LINK_CTRL, CTRL_INJECT | ((kind == 0) ? CTRL_ENABLE | CTRL_RETRAIN : 0));
+      if (kind == 0)
+        partner.enter_train();
+      else
+        partner.enable = 0;
+      reg_rd(REG_LINK_CTRL, control);
+      armed = control[4];
+      if (control[3:0] != ((kind == 0) ? CTRL_ENABLE : 0))
+        fail($sformatf("%s: LINK_CTRL reads %08h", what, control));
+      if (armed)
+        fail($sformatf("%s: LINK_CTRL.inject_crc reads 1", what));
+      if (kind != 0) begin
+        flits(20);
+        partner.enable = 1;
+        configure(0, 0);
+      end
+      wait_active(4000, what);
+      expect_armed(armed, {what, ", link ACTIVE again"});
+      partner.check_pins = 1;
+      mark_counts();
+      first = partner.new_seq;
+      traffic(100, 50, 200);
+      drain(what);
+      if (armed)
+        expect_hit_from(first, hit_mark, what);
+      inject_outcome(armed, armed, armed, 0, what);
+    end
+  endtask
+
+  // Retrain, the partner's retrain and enable = 0 drop an armed injection
+  task automatic inject_drops();
+    string names [3] = '{"retrain", "partner's retrain", "enable = 0"};
+    string what;
+    for (int kind = 0; kind < 3; kind++) begin
+      what = {"injection armed across ", names[kind]};
+      partner.check_pins = 0;
+      traffic(0, 50, 20);
+      inject_start();
+      arm_injection();
+      expect_armed(1, what);
+      case (kind)
+        0: begin
+          reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+          partner.enter_train();
+        end
+        1: begin
+          partner.enter_train();
+          poll_state(LINK_TRAIN, what);
+        end
+        default: begin
+          reg_wr(REG_LINK_CTRL, 0);
+          partner.enable = 0;
+        end
+      endcase
+      expect_reg(REG_LINK_CTRL, '1, (kind == 2) ? 0 : CTRL_ENABLE, {what, ": LINK_CTRL out of ACTIVE"});
+      if (kind == 2) begin
+        flits(20);
+        partner.enable = 1;
+        configure(0, 0);
+      end
+      wait_active(4000, what);
+      expect_armed(0, {what, ", link ACTIVE again"});
+      partner.check_pins = 1;
+      mark_counts();
+      traffic(100, 50, 200);
+      drain(what);
+      inject_outcome(0, 0, 0, 0, what);
+    end
+    partner.check_pins = 0;
   endtask
 
   // --- rx_ready ---------------------------------------------------------------
@@ -1494,6 +1968,37 @@
     expect_reg(REG_REPLAYS, 32'hFFFF, 1, "REPLAYS after one nak");
     drain("window");
     window_check = 0;
+    inject_window_full();
+  endtask
+
+  // An injection armed while the window is full waits for a new DATA flit
+  task automatic inject_window_full();
+    bit [7:0] first;
+    int       stalled;
+    string    what;
+    what = "armed with the retry window full";
+    partner.check_pins = 1;
+    inject_start();
+    partner.hold_ack = 1;
+    tx_percent = 100;
+    stalled = 0;
+    while (tx_stall_run < 100 && stalled < 4000) begin
+      flits(1);
+      stalled++;
+    end
+    arm_injection();
+    expect_armed(1, what);
+    flits(100);
+    expect_armed(1, {what, ", 100 cycles on"});
+    if (partner.injections != hit_mark)
+      fail($sformatf("%s: injected flit before the window opened", what));
+    first = partner.new_seq;
+    partner.hold_ack = 0;
+    flits(300);
+    drain(what);
+    expect_hit_from(first, hit_mark, what);
+    inject_outcome(1, 1, 1, 0, what);
+    partner.check_pins = 0;
   endtask
 
   // --- module_stop ------------------------------------------------------------
@@ -1586,6 +2091,53 @@
     bring_up(0, "module_stop end");
     traffic(50, 50, 100);
     drain("module_stop");
+    inject_width_changes();
+  endtask
+
+  // A width change retrains the link and drops an armed injection. A write
+  // of 1 in the write that changes the width meets the link leaving ACTIVE.
+  task automatic inject_width_changes();
+    bit [31:0] control;
+    bit [31:0] want;
+    bit [7:0]  first;
+    bit        narrow;
+    bit        same_write;
+    bit        armed;
+    string     what;
+    rx_mode = 0;
+    for (int round = 0; round < 4; round++) begin
+      narrow     = round % 2 == 0;
+      same_write = round >= 2;
+      what = $sformatf("injection %s %s", same_write ? "written with" : "armed across", narrow ? "narrowing" : "widening");
+      partner.check_pins = 0;
+      traffic(0, 50, 20);
+      inject_start();
+      if (!same_write) begin
+        arm_injection();
+        expect_armed(1, what);
+      end
+      want = CTRL_ENABLE | (narrow ? CTRL_NARROW : 0);
+      reg_wr(REG_LINK_CTRL, want | (same_write ? CTRL_INJECT : 0));
+      partner.narrow = narrow;
+      partner.enter_train();
+      reg_rd(REG_LINK_CTRL, control);
+      armed = control[4];
+      if (control[3:0] != want)
+        fail($sformatf("%s: LINK_CTRL reads %08h", what, control));
+      if (armed)
+        fail($sformatf("%s: injection armed after the link left ACTIVE", what));
+      wait_active(4000, what);
+      expect_armed(armed, {what, ", link ACTIVE again"});
+      partner.check_pins = 1;
+      mark_counts();
+      first = partner.new_seq;
+      traffic(100, 50, 200);
+      drain(what);
+      if (armed)
+        expect_hit_from(first, hit_mark, what);
+      inject_outcome(armed, armed, armed, 0, what);
+    end
+    partner.check_pins = 0;
   endtask
 
   // --- skew -------------------------------------------------------------------
@@ -1847,7 +2399,7 @@
   task automatic recover_after(int kind, string what);
     bit [31:0] value;
     if (kind != 1) begin
-      expect_reg(REG_LINK_CTRL, 32'hF, 0, {what, ": LINK_CTRL cleared"});
+      expect_reg(REG_LINK_CTRL, 32'h1F, 0, {what, ": LINK_CTRL cleared"});
       configure(0, 0);
     end
     wait_active(4000, what);
@@ -2057,6 +2609,89 @@
       channel.stuck[m] = '0;
       partner.rx_stuck[m] = '0;
     end
+    inject_resets();
+  endtask
+
+  // Every reset drops an armed injection, and LINK_CTRL reads as the reset
+  // table gives it at once after the reset
+  task automatic inject_resets();
+    string names [3] = '{"rst_n", "rst_link_n", "rst_mgmt_n"};
+    string what;
+    bring_up(0, "injection resets");
+    rx_mode = 0;
+
+    for (int kind = 0; kind < 2; kind++) begin
+      what = $sformatf("%s with an injection armed", names[kind]);
+      traffic(0, 50, 20);
+      inject_start();
+      arm_injection();
+      expect_armed(1, what);
+      pulse_reset(kind, 8);
+      expect_reg(REG_LINK_CTRL, '1, (kind == 1) ? CTRL_ENABLE : 0, {what, ": LINK_CTRL after the reset"});
+      recover_after(kind, what);
+      expect_armed(0, {what, ", link ACTIVE again"});
+      mark_counts();
+      traffic(100, 50, 200);
+      drain(what);
+      inject_outcome(0, 0, 0, 0, what);
+    end
+
+    // rst_mgmt_n in ACTIVE and in TRAIN after one or two arming writes,
+    // asserted in each link cycle of the two clk_mgmt cycles from the last
+    // write's acknowledge, so that it meets the request on its way
+    for (int train = 0; train < 2; train++) begin
+      for (int arms = 1; arms < 3; arms++) begin
+        for (int offset = 0; offset < 8; offset++) begin
+          bit [31:0] control;
+          what = $sformatf("rst_mgmt_n %0d link cycles after %0d arming write%s in %s",
+                           offset, arms, (arms == 2) ? "s" : "", train ? "TRAIN" : "ACTIVE");
+          control = CTRL_ENABLE;
+          if (train) begin
+            control |= CTRL_HOLD;
+            partner.hold_train = 1;
+            reg_wr(REG_LINK_CTRL, control | CTRL_RETRAIN);
+            partner.enter_train();
+            flits(10);
+          end else begin
+            traffic(0, 50, 20);
+          end
+          inject_start();
+          if (arms == 2) begin
+            reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
+            expect_armed(1, what);
+          end
+          held_done = 0;
+          fork
+            begin
+              reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
+              held_done = 1;
+            end
+          join_none
+          do
+            @(mgmt_tick);
+          while (reg_ack !== 1);
+          links(offset);
+          pulse_reset(2, 4 + (offset + arms) % 4);
+          while (!held_done)
+            links(1);
+          expect_reg(REG_LINK_CTRL, '1, 0, {what, ": LINK_CTRL at once after the reset"});
+          flits(20);
+          expect_reg(REG_LINK_CTRL, '1, 0, {what, ": LINK_CTRL 20 cycles on"});
+          if (partner.injections != hit_mark)
+            fail($sformatf("%s: injected flit", what));
+          partner.hold_train = 0;
+          configure(0, 0);
+          wait_active(4000, what);
+          expect_armed(0, {what, ", link ACTIVE again"});
+          mark_counts();
+          traffic(100, 50, 200);
+          drain(what);
+          inject_outcome(0, 0, 0, 0, what);
+        end
+      end
+    end
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
   endtask
 
   // --- retry_model ------------------------------------------------------------
diff -ruN a/tb/d2d_tb_pkg.sv b/tb/d2d_tb_pkg.sv
--- a/tb/d2d_tb_pkg.sv
+++ b/tb/d2d_tb_pkg.sv
@@ -177,6 +177,9 @@
     return int'(first[63:32]);
   endfunction
 
+  // Bit of the first half that the adapter's CRC error injection inverts
+  localparam int INJECT_BIT = 32;
+
   function automatic bit is_marker_slice(slice_t slice);
     return slice[127:0] == MARKER_WORD0 && slice[255:128] == MARKER_WORD1;
   endfunction
@@ -798,6 +801,16 @@
     bit       checkers_on = 0;
     lane_checker lane_check [MODULES];
 
+    // CRC error injection of the adapter. A bad flit that checks once bit 32
+    // of its first half is inverted back is an injection. Each one is kept
+    // until its replayed copy arrives, which must match it but for that bit.
+    int       injections = 0;
+    bit [7:0] new_seq = '0;
+    bit       new_nak [256] = '{default: 0};
+    bit [7:0] hit_seq [$];
+    half_t    hit_first [int];
+    half_t    hit_second [int];
+
     rng_t       gen;
     flit_board  to_adapter;
     flit_board  from_adapter;
@@ -912,6 +925,9 @@
       nak_out      = 0;
       nak_pending  = 0;
       dut_ack_valid = 0;
+      new_seq      = 0;
+      hit_first.delete();
+      hit_second.delete();
       fresh        = 1;
       clears++;
       epoch_pending = 1;
@@ -1231,6 +1247,68 @@
       end
     endfunction
 
+    // --------------------------------------------------------------------------
+    // Injected flits
+    // --------------------------------------------------------------------------
+
+    // The adapter numbers new DATA flits in order, so a flit at or ahead of
+    // the next number is new and one behind it is replayed
+    function bit track_data(bit [7:0] seq, bit nak);
+      if (int'(8'(seq - new_seq)) >= 128)
+        return 0;
+      new_seq      = seq + 8'd1;
+      new_nak[seq] = nak;
+      return 1;
+    endfunction
+
+    function half_t without_ack(half_t half);
+      half[HDR_ACK_BIT]          = 0;
+      half[HDR_NAK_BIT]          = 0;
+      half[HDR_ACK_SEQ_LSB +: 8] = '0;
+      half[1023:1008]            = '0;
+      return half;
+    endfunction
+
+    function void injection_seen(half_t first, half_t second);
+      bit [1:0] kind;
+      bit [7:0] seq;
+      kind = first[HDR_TYPE_LSB +: 2];
+      seq  = first[HDR_SEQ_LSB +: 8];
+      injections++;
+      if (verbose)
+        $display("cycle %0d partner rx: injected flit type %0d seq %0d nak %0d", now_cycle, kind, seq,
+                 first[HDR_NAK_BIT]);
+      if (kind != FLIT_DATA) begin
+        fail($sformatf("injection hit a flit of type %0d, a new DATA flit expected", kind));
+        return;
+      end
+      if (first[HDR_NAK_BIT])
+        fail($sformatf("injection hit flit %0d, whose header carries a nak", seq));
+      if (!track_data(seq, first[HDR_NAK_BIT]))
+        fail($sformatf("injection hit flit %0d, a replayed flit (next new flit %0d)", seq, new_seq));
+      if (state != LINK_ACTIVE)
+        fail($sformatf("injected flit %0d reached the partner in state %0d, where it is lost without a nak",
+                       seq, state));
+      hit_seq.push_back(seq);
+      hit_first[seq]  = first;
+      hit_second[seq] = second;
+    endfunction
+
+    // A good DATA flit; the copy of an injected one must differ in bit 32 only
+    function void data_seen(bit [7:0] seq, half_t first, half_t second);
+      bit fresh_flit;
+      fresh_flit = track_data(seq, first[HDR_NAK_BIT]);
+      if (!hit_first.exists(seq))
+        return;
+      if (fresh_flit)
+        fail($sformatf("flit %0d, hit by an injection, was never replayed", seq));
+      else if (without_ack(first) != without_ack(hit_first[seq]) || without_ack(second) != without_ack(hit_second[seq]))
+        fail($sformatf("flit %0d, hit by an injection, differs from its replayed copy in more than bit %0d",
+                       seq, INJECT_BIT));
+      hit_first.delete(seq);
+      hit_second.delete(seq);
+    endfunction
+
     function void receive_flit(half_t first, half_t second);
       bit       good;
       bit [1:0] kind;
@@ -1243,9 +1321,16 @@
       int       flip;
 
       if (!(half_ok(first) && half_ok(second))) begin
-        pins_bad++;
-        if (check_pins)
-          fail($sformatf("flit on the adapter's PHY pins fails its CRC (header %08h)", first[31:0]));
+        half_t restored;
+        restored = first;
+        restored[INJECT_BIT] ^= 1'b1;
+        if (half_ok(restored) && half_ok(second)) begin
+          injection_seen(restored, second);
+        end else begin
+          pins_bad++;
+          if (check_pins)
+            fail($sformatf("flit on the adapter's PHY pins fails its CRC (header %08h)", first[31:0]));
+        end
       end
       kind = first[HDR_TYPE_LSB +: 2];
       if (corrupt_rx > 0 && (!corrupt_rx_data_only || kind == FLIT_DATA) && !(spare_naks && first[HDR_NAK_BIT])) begin
@@ -1285,6 +1370,8 @@
         fail($sformatf("non-DATA flit with seq %0d", seq));
       if (kind == FLIT_IDLE)
         idle_flits++;
+      if (kind == FLIT_DATA)
+        data_seen(seq, first, second);
 
       // Own sequence state restarts on the adapter's init. TRAIN flits with
       // aligned set were sent before the adapter saw this side go ACTIVE.
