diff -ruN a/tb/d2d_tb.sv b/tb/d2d_tb.sv
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -259,6 +259,25 @@
   int         nak_mark = 0;
   int         pins_mark = 0;
 
+  // EVENTS sweeps: event pulses and firings seen inside the adapter, at the
+  // cycle that sees their clk_flit edge, and the first link word of the
+  // watched half on module 0
+  bit         edge_watch = 0;
+  longint     event_log [$];
+  longint     drop_start = 0;
+  longint     drop_edge = 0;
+  longint     mgmt_low_edge = 0;
+  int         fire_with_drop = 0;
+  int         fire_in_reset = 0;
+  bit         pin_watch = 0;
+  bit [127:0] pin_expect = '0;
+  int         pin_hits = 0;
+  longint     pin_hit_cycle = 0;
+  longint     pin_clean_cycle = 0;
+  int         edges_met [3] = '{default: 0};
+  bit         cause_done = 0;
+  bit         offer_done = 0;
+
   // ===========================================================================
   // Helpers
   // ===========================================================================
@@ -714,6 +733,77 @@
   endtask
 
   // ===========================================================================
+  // Event and firing monitor
+  // ===========================================================================
+
+  // Read from inside the adapter only to aim the EVENTS sweeps and to show
+  // which clk_flit edges they met. Outcomes are judged from the register
+  // port and the PHY pins.
+  always @(posedge dut.clk_flit)
+    if (edge_watch) begin
+      bit [5:0] pulses;
+      pulses = {dut.u_tx.inject_fire === 1'b1, dut.u_status.rx_full === 1'b1,
+                dut.u_status.retrain === 1'b1, dut.u_status.partner_reset === 1'b1,
+                dut.u_status.deskew_error === 1'b1, dut.u_status.crc_error === 1'b1};
+      for (int kind = 0; kind < 6; kind++)
+        if (pulses[kind])
+          event_log.push_back(8 * (cycle + 1) + kind);
+      if (drop_edge == 0 && dut.u_tx.inject_armed === 1'b1
+          && (dut.u_tx.inject_drop === 1'b1 || dut.u_tx.rst_n === 1'b0))
+        drop_edge = cycle + 1;
+      if (mgmt_low_edge == 0 && dut.mgmt_reset_n === 1'b0)
+        mgmt_low_edge = cycle + 1;
+      if (pulses[5] && dut.u_tx.inject_drop === 1'b1)
+        fire_with_drop++;
+      if (pulses[5] && dut.u_tx.rst_n === 1'b0)
+        fire_in_reset++;
+    end
+
+  // First link word of the watched half on module 0, with bit 32 inverted
+  // or as sent
+  always @(posedge clk_link)
+    if (pin_watch && phy_tx_valid[0] === 1'b1) begin
+      word_t word;
+      word = rx_remap(phy_tx_data[0], partner.rx_map[0]);
+      if (word[127:INJECT_BIT+1] == pin_expect[127:INJECT_BIT+1]) begin
+        if (word[INJECT_BIT] != pin_expect[INJECT_BIT]) begin
+          if (pin_hits == 0)
+            pin_hit_cycle = cycle;
+          pin_hits++;
+        end else if (pin_clean_cycle == 0) begin
+          pin_clean_cycle = cycle;
+        end
+      end
+    end
+
+  function automatic void watch_events();
+    event_log.delete();
+    drop_edge      = 0;
+    mgmt_low_edge  = 0;
+    fire_with_drop = 0;
+    fire_in_reset  = 0;
+    edge_watch     = 1;
+  endfunction
+
+  // Edges of one kind in the log: the last one between two cycles, the first
+  // one after a cycle
+  function automatic longint last_event(int kind, longint low, longint high);
+    longint found;
+    found = 0;
+    foreach (event_log[index])
+      if (event_log[index] % 8 == kind && event_log[index] / 8 > low && event_log[index] / 8 < high)
+        found = event_log[index] / 8;
+    return found;
+  endfunction
+
+  function automatic longint first_event(int kind, longint low);
+    foreach (event_log[index])
+      if (event_log[index] % 8 == kind && event_log[index] / 8 > low)
+        return event_log[index] / 8;
+    return 0;
+  endfunction
+
+  // ===========================================================================
   // Test steps
   // ===========================================================================
 
@@ -841,7 +931,7 @@
     reg_wr(REG_NAKS_SENT, 0);
     reg_wr(REG_REPLAYS, 0);
     reg_wr(REG_LOST_FLITS, 0);
-    reg_wr(REG_EVENTS, 32'h1F);
+    reg_wr(REG_EVENTS, 32'h3F);
   endtask
 
   // --- CRC error injection ----------------------------------------------------
@@ -951,7 +1041,7 @@
     expect_reg(REG_LINK_STATUS, 32'h3, LINK_RESET, "LINK_STATUS after reset");
     expect_reg(REG_TRAIN_LEN, 32'hFFFF, 64, "TRAIN_LEN after reset");
     expect_reg(REG_REPLAY_TIMEOUT, 32'hFFFF, 512, "REPLAY_TIMEOUT after reset");
-    expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after reset");
+    expect_reg(REG_EVENTS, 32'h3F, 0, "EVENTS after reset");
     for (bit [15:0] addr = REG_CRC_ERRORS; addr <= REG_LOST_FLITS; addr += 4)
       expect_reg(addr, 32'hFFFF, 0, "counter after reset");
     expect_reg(16'h0028, '1, 0, "unmapped top address");
@@ -1099,7 +1189,7 @@
       fail($sformatf("adapter started %0d replays for 4 naks", value[15:0]));
     drain("crc_errors idle adapter");
     clear_counters();
-    expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after write of ones");
+    expect_reg(REG_EVENTS, 32'h3F, 0, "EVENTS after write of ones");
     expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, "CRC_ERRORS after a write");
 
     // Partner idle, adapter sends, with stale acknowledgements
@@ -1145,6 +1235,10 @@
     inject_waits();
     inject_collisions();
     inject_drops();
+    injected_widths();
+    events_at_clears();
+    for (int kind = 0; kind < 4; kind++)
+      drop_sweep(kind);
   endtask
 
   // --- crc_errors: transmit CRC error injection -------------------------------
@@ -1511,6 +1605,579 @@
     partner.check_pins = 0;
   endtask
 
+  // --- crc_errors: EVENTS clears met by events --------------------------------
+
+  function automatic string event_name(int kind);
+    case (kind)
+      0:       return "crc_error";
+      1:       return "deskew_error";
+      2:       return "partner_reset";
+      3:       return "retrain";
+      4:       return "rx_full";
+      default: return "injected";
+    endcase
+  endfunction
+
+  task automatic wait_until(longint target);
+    while (cycle < target)
+      links(1);
+  endtask
+
+  task automatic partner_sends(int count);
+    int target;
+    target = partner.data_flits + count;
+    partner.send_percent = 100;
+    while (partner.data_flits < target)
+      links(1);
+    partner.send_percent = 0;
+  endtask
+
+  // One flit from the protocol side, whose first half is watched on the pins
+  task automatic protocol_flit();
+    half_t first;
+    half_t second;
+    int    waited;
+    make_payload(tx_tag, first, second);
+    pin_expect      = first[127:0];
+    pin_hits        = 0;
+    pin_hit_cycle   = 0;
+    pin_clean_cycle = 0;
+    pin_watch       = 1;
+    tx_percent      = 100;
+    waited = 0;
+    while (!tx_half && tx_percent != 0 && waited < 8000) begin
+      links(1);
+      waited++;
+    end
+    tx_percent = 0;
+  endtask
+
+  // Module 1 overflows its deskew buffer while the words of the others wait
+  // in the PHY, which sends them afterwards
+  task automatic deskew_overflow_once();
+    int mark;
+    mark = channel.passed[1];
+    for (int m = 0; m < MODULES; m++)
+      channel.hold[m] = m != 1;
+    while (channel.passed[1] - mark < DEPTH + 3)
+      links(1);
+    for (int m = 0; m < MODULES; m++)
+      channel.hold[m] = 0;
+  endtask
+
+  task automatic event_setup(int kind);
+    if (kind == 4) begin
+      rx_hold = 1;
+      partner_sends(2);
+      flits(60);
+    end
+    if (kind == 5) begin
+      inject_start();
+      arm_injection();
+    end
+    reg_wr(REG_EVENTS, 32'h3F);
+  endtask
+
+  task automatic event_sync(int kind);
+    if (kind == 5)
+      sync_adapter_pacing();
+    else
+      sync_partner_pacing();
+  endtask
+
+  task automatic event_cause(int kind);
+    case (kind)
+      0:       partner.corrupt_tx = 1;
+      1:       deskew_overflow_once();
+      2:       partner.link_reset();
+      3:       partner.enter_train();
+      4:       partner_sends(1);
+      default: protocol_flit();
+    endcase
+  endtask
+
+  // The full receive buffer is given room once the rejected flit has been
+  // seen, so that its replay is taken
+  task automatic event_settle(int kind, string what);
+    int waited;
+    case (kind)
+      1, 2, 3: begin
+        flits(100);
+        wait_active(8000, what);
+        flits(60);
+      end
+      4: begin
+        waited = 0;
+        while (first_event(4, 0) == 0 && waited < 400) begin
+          flits(1);
+          waited++;
+        end
+        rx_hold = 0;
+        drain(what);
+      end
+      5: begin
+        flits(100);
+        drain(what);
+        inject_outcome(1, 1, 1, 0, what);
+        pin_watch = 0;
+      end
+      default: flits(60);
+    endcase
+  endtask
+
+  // The event alone: its link cycles from the sync point to its last clk_flit
+  // edge, then a write of 1 with no event
+  task automatic clear_probe(int kind, int offset, output longint lag);
+    bit [31:0] value;
+    longint    start;
+    string     what;
+    what = $sformatf("EVENTS.%s, cause %0d link cycles after the sync point", event_name(kind), 16 + offset);
+    event_setup(kind);
+    event_sync(kind);
+    start = cycle;
+    watch_events();
+    links(16 + offset);
+    event_cause(kind);
+    event_settle(kind, what);
+    lag = last_event(kind, start, cycle + 1) - start;
+    if (lag <= 0)
+      fail($sformatf("%s: no event seen", what));
+    reg_rd(REG_EVENTS, value);
+    if (!value[kind])
+      fail($sformatf("%s: EVENTS reads %08h after the event", what, value));
+    reg_wr(REG_EVENTS, 32'(1) << kind);
+    reg_rd(REG_EVENTS, value);
+    if (value[kind])
+      fail($sformatf("%s: EVENTS reads %08h after a write of 1 with no event", what, value));
+    edge_watch = 0;
+  endtask
+
+  // The same cause with a write of 1 whose clear meets the event at the
+  // first or the second clk_flit edge of its clk_mgmt cycle, whichever lies
+  // on a clk_mgmt edge. The acknowledge edge launches the clear, and its
+  // first clk_flit edge follows 2 link cycles later.
+  task automatic clear_met(int kind, int offset, longint lag, output bit aimed);
+    bit [31:0] value;
+    longint    start;
+    longint    mgmt_base;
+    longint    launch;
+    longint    read_edge;
+    longint    decisive;
+    string     what;
+    what = $sformatf("EVENTS.%s cleared as the event comes, cause %0d link cycles after the sync point",
+                     event_name(kind), 16 + offset);
+    event_setup(kind);
+    event_sync(kind);
+    start     = cycle;
+    mgmt_base = last_mgmt_edge;
+    watch_events();
+    cause_done = 0;
+    fork
+      begin
+        links(16 + offset);
+        event_cause(kind);
+        cause_done = 1;
+      end
+    join_none
+    launch = start + lag - 2;
+    if ((launch - mgmt_base) % 4 != 0)
+      launch -= 2;
+    wait_until(launch - 12);
+    if (reg_state != 0 || last_mgmt_edge != cycle)
+      fail($sformatf("%s: register port not idle at a clk_mgmt edge for the write", what));
+    reg_wr(REG_EVENTS, 32'(1) << kind);
+    if (rq_sample + 4 != launch)
+      fail($sformatf("%s: write acknowledged at cycle %0d, %0d intended", what, rq_sample + 4, launch));
+    rx_hold = 0;
+    reg_rd(REG_EVENTS, value);
+    read_edge = rq_sample + 4;
+    while (!cause_done)
+      links(1);
+    event_settle(kind, what);
+    edge_watch = 0;
+
+    // The last event before the read decides. A case whose event came
+    // earlier than the probe's, at or before the launching edge, missed its
+    // aim and is run again.
+    decisive = last_event(kind, start, read_edge);
+    aimed    = decisive > launch;
+    if (verbose || !aimed)
+      $display("%s: clear launched at %0d, event at %0d, %0d link cycles on from the probe's", what, launch,
+               decisive, decisive - start - lag);
+    if (!aimed)
+      return;
+    case (decisive - launch)
+      2:       edges_met[0]++;
+      4:       edges_met[1]++;
+      default: edges_met[2]++;
+    endcase
+    if (!value[kind])
+      fail($sformatf("%s: EVENTS reads %08h, the event %0d link cycles after the launching edge lost", what,
+                     value, decisive - launch));
+    if (kind == 1 && !value[3])
+      fail($sformatf("%s: EVENTS reads %08h, retrain cleared by a write of 0", what, value));
+  endtask
+
+  task automatic clear_sweep(int kind, int offsets, int step);
+    longint lag;
+    bit     aimed;
+    int     missed;
+    edges_met = '{default: 0};
+    missed    = 0;
+    for (int offset = 0; offset < offsets; offset += step) begin
+      aimed = 0;
+      for (int attempt = 0; attempt < 3 && !aimed; attempt++) begin
+        clear_probe(kind, offset, lag);
+        clear_met(kind, offset, lag, aimed);
+      end
+      if (!aimed)
+        missed++;
+    end
+    $display("EVENTS.%s cleared as the event comes: %0d at the clear's first clk_flit edge, %0d at its second, %0d later, %0d causes never after the clear",
+             event_name(kind), edges_met[0], edges_met[1], edges_met[2], missed);
+    if (edges_met[0] == 0 || edges_met[1] == 0)
+      fail($sformatf("EVENTS.%s: the sweep met the clear's first edge %0d times and its second %0d times",
+                     event_name(kind), edges_met[0], edges_met[1]));
+  endtask
+
+  task automatic events_at_clears();
+    rx_mode = 0;
+    partner.check_pins = 0;
+    partner.corrupt_tx_any = 1;
+    clear_sweep(0, 36, 2);
+    partner.corrupt_tx_any = 0;
+    clear_sweep(1, 8, 1);
+    clear_sweep(2, 36, 2);
+    clear_sweep(3, 36, 2);
+    clear_sweep(4, 36, 2);
+    partner.check_pins = 1;
+    clear_sweep(5, 36, 2);
+    partner.check_pins = 0;
+  endtask
+
+  // --- crc_errors: EVENTS.injected ------------------------------------------
+
+  // Set by a fired injection at both widths, kept while armed and across a
+  // drop, cleared by a write of 1
+  task automatic injected_widths();
+    bit [31:0] value;
+    string     what;
+    for (int narrow = 0; narrow < 2; narrow++) begin
+      what = narrow ? "EVENTS.injected on two modules" : "EVENTS.injected on four modules";
+      if (narrow) begin
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
+        partner.narrow = 1;
+        partner.enter_train();
+        wait_active(4000, what);
+      end
+      partner.check_pins = 1;
+      traffic(0, 50, 40);
+      reg_wr(REG_EVENTS, 32'h3F);
+      inject_start();
+      arm_injection();
+      flits(100);
+      expect_armed(1, what);
+      expect_reg(REG_EVENTS, 32'h20, 0, {what, ": armed with no traffic"});
+      traffic(60, 60, 200);
+      drain(what);
+      inject_outcome(1, 1, 1, 0, what);
+      expect_reg(REG_EVENTS, 32'h20, 32'h20, {what, ": after the injection"});
+
+      // Armed again and dropped by a retrain before any flit
+      partner.check_pins = 0;
+      arm_injection();
+      reg_wr(REG_LINK_CTRL, CTRL_ENABLE | (narrow ? CTRL_NARROW : 0) | CTRL_RETRAIN);
+      partner.enter_train();
+      wait_active(4000, what);
+      expect_armed(0, {what, ", dropped"});
+      expect_reg(REG_EVENTS, 32'h20, 32'h20, {what, ": after a drop"});
+      reg_wr(REG_EVENTS, 32'h20);
+      expect_reg(REG_EVENTS, 32'h20, 0, {what, ": after a write of 1"});
+      inject_start();
+      traffic(60, 60, 100);
+      drain(what);
+      inject_outcome(0, 0, 0, 0, {what, ", dropped"});
+      expect_reg(REG_EVENTS, 32'h20, 0, {what, ": traffic after the drop"});
+    end
+    partner.check_pins = 0;
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    partner.narrow = 0;
+    partner.enter_train();
+    wait_active(4000, "EVENTS.injected, widen");
+    injected_nak_passed();
+  endtask
+
+  // A first DATA flit whose header carries a nak is passed over and leaves
+  // the bit as it was. The adapter's nak is due from a bad IDLE flit of the
+  // partner, swept against the one protocol flit, and a retrain then drops
+  // the injection before any other flit. Each case starts with DATA flits
+  // from the partner, since the adapter sends no new nak until it has taken
+  // the expected flit.
+  task automatic injected_nak_passed();
+    bit [31:0] value;
+    int        passed;
+    string     what;
+    passed = 0;
+    partner.check_pins = 0;
+    for (int offset = 8; offset < 58; offset += 2) begin
+      what = $sformatf("EVENTS.injected with a nak due, flit offered %0d link cycles after a bad flit", offset);
+      traffic(0, 50, 40);
+      drain(what);
+      reg_wr(REG_EVENTS, 32'h20);
+      inject_start();
+      arm_injection();
+      @(flit_tick);
+      partner.corrupt_tx     = 1;
+      partner.corrupt_tx_any = 1;
+      links(offset);
+      protocol_flit();
+      flits(40);
+      partner.corrupt_tx_any = 0;
+      reg_rd(REG_EVENTS, value);
+      if (value[5] != (pin_hits > 0))
+        fail($sformatf("%s: EVENTS.injected reads %0d, %0d halves left with bit %0d inverted", what, value[5],
+                       pin_hits, INJECT_BIT));
+      if (pin_hits == 0 && pin_clean_cycle != 0)
+        passed++;
+      reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+      partner.enter_train();
+      wait_active(4000, what);
+      expect_armed(0, {what, ", after a retrain"});
+      drain(what);
+      pin_watch = 0;
+    end
+    $display("EVENTS.injected with a nak due: %0d first DATA flits passed over", passed);
+    if (passed == 0)
+      fail("EVENTS.injected with a nak due: no first DATA flit passed over");
+  endtask
+
+  // --- crc_errors and resets: drops met by the firing -----------------------
+
+  function automatic string drop_name(int kind);
+    case (kind)
+      0:       return "enable written 0";
+      1:       return "retrain";
+      2:       return "width change";
+      3:       return "deskew error";
+      4:       return "rst_link_n";
+      5:       return "rst_n";
+      default: return "rst_mgmt_n";
+    endcase
+  endfunction
+
+  // Writes start at the clk_mgmt edge that the caller has waited for
+  task automatic drop_apply(int kind);
+    case (kind)
+      0: begin
+        reg_wr(REG_LINK_CTRL, 0);
+        partner.enable = 0;
+      end
+      1: begin
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+        partner.enter_train();
+      end
+      2: begin
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
+        partner.narrow = 1;
+        partner.enter_train();
+      end
+      3:       deskew_overflow_once();
+      4:       pulse_reset(1, 4);
+      5:       pulse_reset(0, 4);
+      default: pulse_reset(2, 4);
+    endcase
+  endtask
+
+  task automatic drop_recover(int kind, string what);
+    int waited;
+    case (kind)
+      0: begin
+        flits(20);
+        partner.enable = 1;
+        configure(0, 0);
+        wait_active(4000, what);
+      end
+      2: begin
+        wait_active(8000, what);
+        reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+        partner.narrow = 0;
+        partner.enter_train();
+        wait_active(4000, what);
+      end
+      4:       recover_after(1, what);
+
+      // The partner must be in ALIGN before the adapter trains again, or
+      // it may take the adapter's TRAIN flits only once they say aligned
+      // and so miss its init
+      5: begin
+        waited = 0;
+        while (partner.state != LINK_ALIGN && waited < 4000) begin
+          flits(1);
+          waited++;
+        end
+        recover_after(0, what);
+      end
+      6:       recover_after(2, what);
+      default: wait_active(8000, what);
+    endcase
+  endtask
+
+  // An injection armed in an idle ACTIVE link, the first protocol flit
+  // offered `offer` link cycles after the sync point (none if negative) and
+  // the drop begun `delay` link cycles after it (none if negative). A half
+  // that left corrupted shows on the pins. The results are left in the
+  // monitor's variables and in `injected`.
+  task automatic drop_case(int kind, int offer, int delay, string what, output longint start,
+                           output bit injected);
+    bit [31:0] value;
+    longint    mgmt_base;
+    int        waited;
+    partner.check_pins = 0;
+    reg_wr(REG_EVENTS, 32'h20);
+    inject_start();
+    arm_injection();
+    pin_hits        = 0;
+    pin_hit_cycle   = 0;
+    pin_clean_cycle = 0;
+    sync_adapter_pacing();
+    start     = cycle;
+    mgmt_base = last_mgmt_edge;
+    watch_events();
+    offer_done = offer < 0;
+    if (offer >= 0)
+      fork
+        begin
+          links(16 + offer);
+          protocol_flit();
+          offer_done = 1;
+        end
+      join_none
+    if (delay >= 0) begin
+      wait_until(start + delay);
+      while (kind < 3 && last_mgmt_edge != cycle)
+        links(1);
+      drop_start = cycle;
+      drop_apply(kind);
+    end
+    flits(40);
+
+    // Reset kinds read EVENTS in the first access after the reset
+    reg_rd(REG_EVENTS, value);
+    injected = value[5];
+    if (delay >= 0 && kind == 6 && (value & 32'h3F) != 0)
+      fail($sformatf("%s: EVENTS reads %08h after rst_mgmt_n", what, value));
+    if (delay >= 0 && kind >= 5 && injected)
+      fail($sformatf("%s: EVENTS.injected reads 1 after %s", what, drop_name(kind)));
+    if ((delay < 0 || kind < 5) && injected != (pin_hits > 0))
+      fail($sformatf("%s: EVENTS.injected reads %0d, %0d halves left with bit %0d inverted", what, injected,
+                     pin_hits, INJECT_BIT));
+    if (delay >= 0)
+      drop_recover(kind, what);
+    waited = 0;
+    while (!offer_done && waited < 4000) begin
+      flits(1);
+      waited++;
+    end
+    edge_watch = 0;
+    expect_armed(0, {what, ": LINK_CTRL.inject_crc afterwards"});
+    traffic(60, 60, 60);
+    drain(what);
+    pin_watch = 0;
+    if (pin_hits > 1)
+      fail($sformatf("%s: %0d halves left with bit %0d inverted", what, pin_hits, INJECT_BIT));
+    if (partner.injections - hit_mark > pin_hits)
+      fail($sformatf("%s: partner saw %0d injected flits", what, partner.injections - hit_mark));
+  endtask
+
+  // The drop is centred on the firing of the flit offered in the middle of
+  // the sweep, found from a case with the flit alone and one with the drop
+  // alone. Offers span two pacing cycles, whose flit starts lie on opposite
+  // clk_flit edges of clk_mgmt, and the drop moves by whole clk_flit cycles:
+  // by two for register writes, which start at clk_mgmt edges.
+  task automatic drop_sweep(int kind);
+    longint start;
+    longint fire_lag;
+    longint pipe_lag;
+    longint drop_lag;
+    longint fired;
+    int     delay;
+    int     phases;
+    int     same;
+    int     seen [2];
+    int     cleared;
+    int     guarded;
+    bit     injected;
+    string  what;
+    string  name;
+    name    = drop_name(kind);
+    seen    = '{default: 0};
+    same    = 0;
+    cleared = 0;
+    guarded = 0;
+
+    what = $sformatf("%s sweep, flit alone", name);
+    drop_case(kind, 0, -1, what, start, injected);
+    fire_lag = first_event(5, start) - start;
+    pipe_lag = pin_hit_cycle - (start + fire_lag);
+    if (!injected || fire_lag <= 0)
+      fail($sformatf("%s: no injection", what));
+
+    what = $sformatf("%s sweep, drop alone", name);
+    drop_case(kind, -1, 16, what, start, injected);
+    drop_lag = drop_edge - drop_start;
+    if (drop_edge == 0)
+      fail($sformatf("%s: armed injection not dropped", what));
+    if (verbose)
+      $display("%s sweep: firing %0d and drop %0d link cycles after their start, pins %0d after the firing",
+               name, fire_lag, drop_lag, pipe_lag);
+
+    phases = (kind == 6) ? 4 : 2;
+    for (int phase = 0; phase < phases; phase++) begin
+      delay = int'(fire_lag + 18 - drop_lag) + ((kind < 3) ? 4 : 2) * phase;
+      if (delay < 0)
+        delay = 2 * phase;
+      for (int offer = 0; offer < 36; offer += 2) begin
+        what = $sformatf("%s %0d link cycles after the sync point, flit offered at %0d", name, delay, 16 + offer);
+        drop_case(kind, offer, delay, what, start, injected);
+        fired = first_event(5, start);
+        seen[injected]++;
+        if (pin_hits > 0 && !injected)
+          cleared++;
+        case (kind)
+          0, 1, 2, 3: same += fire_with_drop;
+          4, 5:       same += fire_in_reset;
+          default:    same += fired == mgmt_low_edge;
+        endcase
+        if (verbose)
+          $display("%s: firing at %0d, drop at %0d, management reset low at %0d, pins %0d clean %0d, EVENTS.injected %0d",
+                   what, fired ? fired - start : -1, drop_edge - start, mgmt_low_edge ? mgmt_low_edge - start : -1,
+                   pin_hits ? pin_hit_cycle - start : -1, pin_clean_cycle ? pin_clean_cycle - start : -1, injected);
+
+        // rst_mgmt_n: no half corrupted from its second clk_flit edge on,
+        // where a first half planned for that edge or the next leaves clean
+        if (kind == 6 && pin_hits > 0 && pin_hit_cycle - pipe_lag > mgmt_low_edge)
+          fail($sformatf("%s: a half left with bit %0d inverted from clk_flit edge %0d, the management reset low from edge %0d",
+                         what, INJECT_BIT, pin_hit_cycle - pipe_lag - start, mgmt_low_edge - start));
+        if (kind == 6 && pin_hits == 0 && pin_clean_cycle - pipe_lag >= mgmt_low_edge + 2
+            && pin_clean_cycle - pipe_lag <= mgmt_low_edge + 4)
+          guarded++;
+      end
+    end
+    $display("%s sweep: firing in the drop's cycle %0d times, EVENTS.injected 0 in %0d cases and 1 in %0d",
+             name, same, seen[0], seen[1]);
+    if (same == 0)
+      fail($sformatf("%s sweep: no firing in the drop's cycle", name));
+    if (kind < 5 && (seen[0] == 0 || seen[1] == 0))
+      fail($sformatf("%s sweep: EVENTS.injected 0 in %0d cases and 1 in %0d", name, seen[0], seen[1]));
+    if (kind >= 5 && cleared == 0)
+      fail($sformatf("%s sweep: no half corrupted before the reset", name));
+    if (kind == 6) begin
+      $display("%s sweep: %0d first halves planned after the drop left clean", name, guarded);
+      if (guarded == 0)
+        fail($sformatf("%s sweep: no first half planned after the drop", name));
+    end
+  endtask
+
   // --- rx_ready ---------------------------------------------------------------
 
   task automatic run_rx_ready();
@@ -2610,6 +3277,7 @@
       partner.rx_stuck[m] = '0;
     end
     inject_resets();
+    injected_resets();
   endtask
 
   // Every reset drops an armed injection, and LINK_CTRL reads as the reset
@@ -2693,6 +3361,61 @@
     reg_wr(REG_LINK_CTRL, 0);
     partner.enable = 0;
   endtask
+
+  // --- resets: EVENTS across the resets --------------------------------------
+
+  // rst_link_n keeps every EVENTS bit; rst_mgmt_n and rst_n clear them
+  task automatic events_across_resets();
+    bit [31:0] set_bits;
+    bit [31:0] kept;
+    int        kind;
+    string     what;
+    string     names [3] = '{"rst_n", "rst_link_n", "rst_mgmt_n"};
+    int        order [3] = '{1, 2, 0};
+    bring_up(0, "EVENTS across resets");
+    rx_mode = 0;
+    partner.check_pins = 0;
+    for (int index = 0; index < 3; index++) begin
+      kind = order[index];
+      what = $sformatf("EVENTS across %s", names[kind]);
+      traffic(0, 50, 20);
+      reg_wr(REG_EVENTS, 32'h3F);
+
+      // crc_error, retrain and injected
+      partner.corrupt_tx     = 1;
+      partner.corrupt_tx_any = 1;
+      flits(60);
+      partner.corrupt_tx_any = 0;
+      retrain_both(what);
+      wait_active(4000, what);
+      inject_start();
+      arm_injection();
+      traffic(60, 60, 100);
+      drain(what);
+      reg_rd(REG_EVENTS, set_bits);
+      if ((set_bits & 32'h29) != 32'h29)
+        fail($sformatf("%s: EVENTS reads %08h before the reset", what, set_bits));
+      pulse_reset(kind, 8);
+      reg_rd(REG_EVENTS, kept);
+      if (kind == 1 && (kept & set_bits) != set_bits)
+        fail($sformatf("%s: EVENTS reads %08h, %08h before the reset", what, kept, set_bits));
+      if (kind != 1 && (kept & 32'h3F) != 0)
+        fail($sformatf("%s: EVENTS reads %08h after the reset", what, kept));
+      recover_after(kind, what);
+      traffic(60, 60, 100);
+      drain(what);
+    end
+    reg_wr(REG_EVENTS, 32'h3F);
+  endtask
+
+  task automatic injected_resets();
+    events_across_resets();
+    rx_mode = 0;
+    for (int kind = 4; kind < 7; kind++)
+      drop_sweep(kind);
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
+  endtask
 
   // --- retry_model ------------------------------------------------------------
 
