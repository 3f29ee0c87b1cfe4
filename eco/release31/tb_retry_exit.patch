diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index cb76cc4..f768b83 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -3800,6 +3800,173 @@ module d2d_tb;
     partner.replay_timeout = 512;
   endtask
 
+  // --- nak_exit ---------------------------------------------------------------
+
+  // A partner flit arrives bad as this side leaves ACTIVE, so that its nak
+  // may still wait for a flit header at the exit. Such a nak leaves in the
+  // last IDLE or DATA flit or is dropped (interface specification, section
+  // 7.2): no TRAIN flit carries it, and after the return to ACTIVE no flit
+  // carries a nak before a partner flit has given cause for one. The retrain
+  // is written at a fixed phase of this side's pacing and clk_mgmt, which
+  // puts the exit in this side's pacing gap, where no header is sent. The
+  // partner's pacing moves by one clk_flit cycle in each case while it
+  // trains, over a direct channel, so that its flit at pacing cycle 0 asks
+  // for the nak in each of nine clk_flit cycles around the exit.
+  localparam int EXIT_CASES  = 9;
+
+  // Link cycles from this side's pacing gap to the retrain write, and to the
+  // first partner flit that may be made bad
+  localparam int EXIT_DELAY  = 16;
+  localparam int EXIT_LEAD   = 4;
+  localparam int EXIT_MARGIN = 64;
+
+  longint exit_cause_log [$];
+
+  // Partner flits that may draw a nak: bad flits and DATA flits, by the
+  // cycle they are sent in
+  task automatic exit_monitor();
+    int bad;
+    int data;
+    bad  = partner.injected_tx;
+    data = partner.data_flits;
+    forever begin
+      @(link_tick);
+      if (partner.injected_tx != bad || partner.data_flits != data)
+        exit_cause_log.push_back(cycle);
+      bad  = partner.injected_tx;
+      data = partner.data_flits;
+    end
+  endtask
+
+  // The partner's pacing cycle, set while it trains, as it stands at this
+  // side's pacing gap seen at cycle gap
+  task automatic exit_pace(longint gap, int pace);
+    do
+      links(1);
+    while ((cycle - gap) % 18 != 0);
+    partner.pace = pace;
+  endtask
+
+  task automatic exit_case(int pace, output bit nak_ahead);
+    int     mark;
+    int     train;
+    int     back;
+    int     waited;
+    longint gap;
+    longint sent;
+    longint exit;
+    longint since;
+    bit     cause;
+    string  what;
+    what = $sformatf("nak_exit, partner pacing cycle %0d at this side's gap", pace);
+    sync_adapter_pacing();
+    gap  = cycle;
+    mark = pin_log.size();
+    sent = 0;
+    fork
+      begin
+        links(EXIT_DELAY);
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+        partner.enter_train();
+        exit_pace(gap, (pace + 1) % 9);
+      end
+      begin
+        links(EXIT_LEAD);
+        while (partner.pace != 0)
+          links(1);
+        partner.corrupt_tx = 1;
+        while (partner.corrupt_tx != 0 && partner.state == LINK_ACTIVE)
+          links(1);
+        if (partner.corrupt_tx == 0)
+          sent = cycle;
+      end
+    join
+    partner.corrupt_tx = 0;
+
+    // Back in ACTIVE
+    waited = 0;
+    do begin
+      flits(1);
+      waited++;
+      back = pin_return(mark);
+    end while (back < 0 && waited < 4000);
+    if (back < 0) begin
+      fail($sformatf("%s: no return to ACTIVE on the PHY pins", what));
+      finish_test();
+    end
+    flits(100);
+
+    // Whether the bad flit's nak left ahead of the exit
+    train = pin_find(mark, FLIT_TRAIN);
+    nak_ahead = 0;
+    for (int index = mark; index < train; index++)
+      nak_ahead |= pin_log[index].nak;
+    exit = 0;
+    foreach (pattern_log[index])
+      if (exit == 0 && pattern_log[index] > gap)
+        exit = pattern_log[index];
+    if (sent == 0)
+      $display("%s: no bad flit sent ahead of the partner's retrain", what);
+    else
+      $display("%s: bad flit sent %0d link cycles before the first lane pattern word, nak ahead of the exit %0d",
+               what, exit - sent, nak_ahead);
+
+    // No nak after the return without a cause. This side is ACTIVE a few
+    // cycles before its last TRAIN flit leaves, so every bad or DATA partner
+    // flit sent from EXIT_MARGIN link cycles before that flit on counts.
+    since = pin_log[back - 1].cycle - EXIT_MARGIN;
+    for (int index = back; index < pin_log.size(); index++) begin
+      if (!pin_log[index].nak)
+        continue;
+      cause = 0;
+      foreach (exit_cause_log[entry])
+        cause |= exit_cause_log[entry] >= since && exit_cause_log[entry] < pin_log[index].cycle;
+      if (!cause) begin
+        fail($sformatf("%s: flit of type %0d with nak = 1 %0d link cycles after the return to ACTIVE, with no bad or DATA flit from the partner since",
+                       what, pin_log[index].kind, pin_log[index].cycle - pin_log[back].cycle));
+        break;
+      end
+    end
+  endtask
+
+  task automatic run_nak_exit();
+    longint gap;
+    bit     nak_ahead;
+    int     naks;
+    channel.direct = 1;
+    bring_up(0, "nak_exit");
+    rx_mode = 0;
+    pin_log_start();
+    train_nak_check = 1;
+    partner.corrupt_tx_any = 1;
+    fork
+      exit_monitor();
+    join_none
+
+    // The partner's pacing of the first case
+    sync_adapter_pacing();
+    gap = cycle;
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+    partner.enter_train();
+    exit_pace(gap, 0);
+    wait_active(4000, "nak_exit");
+
+    // The sweep must reach from naks sent ahead of the exit to bad flits
+    // that arrive too late for one
+    naks = 0;
+    for (int pace = 0; pace < EXIT_CASES; pace++) begin
+      exit_case(pace, nak_ahead);
+      naks += nak_ahead;
+    end
+    if (naks == 0 || naks == EXIT_CASES)
+      fail($sformatf("nak_exit: %0d of %0d bad flits drew a nak ahead of the exit, so the sweep missed it",
+                     naks, EXIT_CASES));
+    partner.corrupt_tx_any = 0;
+    train_nak_check = 0;
+    pin_log_on = 0;
+    drain("nak_exit");
+  endtask
+
   // --- replay_return ----------------------------------------------------------
 
   // The partner takes 40 flits and holds their acknowledgement. A timer
@@ -4298,6 +4465,7 @@ module d2d_tb;
       "crc_errors":      run_crc_errors();
       "deskew_arm":      run_deskew_arm();
       "nak_retrain":     run_nak_retrain();
+      "nak_exit":        run_nak_exit();
       "replay_return":   run_replay_return();
       "rx_ready":        run_rx_ready();
       "lanes":           run_lanes();
