diff --git a/tb/d2d_tb.sv b/tb/d2d_tb.sv
index dc193c0..c9e6a22 100644
--- a/tb/d2d_tb.sv
+++ b/tb/d2d_tb.sv
@@ -3446,6 +3446,464 @@ module d2d_tb;
     flits(40);
   endtask
 
+  // --- flits on the transmit pins --------------------------------------------
+
+  // The adapter's flits are parsed from its PHY pins from the first word of
+  // ALIGN on, ahead of any marker, which the partner cannot do. Each slot is
+  // two words in lockstep on the four modules, and a flit never spans an
+  // empty slot.
+  localparam int PIN_MARKER = 4;
+
+  typedef struct {
+    longint   cycle;
+    int       kind;
+    bit       nak;
+    bit [7:0] seq;
+    bit [7:0] ack_seq;
+  } pin_flit_t;
+
+  bit        pin_log_on = 0;
+  bit        train_nak_check = 0;
+  pin_flit_t pin_log [$];
+  longint    pattern_log [$];
+  longint    rx_marker_log [$];
+  bit        pin_have [MODULES] = '{default: 0};
+  word_t     pin_word [MODULES];
+  half_t     pin_half = '0;
+  half_t     pin_first = '0;
+  bit        pin_second = 0;
+  longint    pin_first_cycle = 0;
+
+  always @(link_tick)
+    if (pin_log_on) begin
+      pin_flit_t entry;
+      bit        slot_done;
+      if (phy_rx_valid[0] && phy_rx_data[0][WORD_BITS-1:0] == MARKER_WORD0)
+        rx_marker_log.push_back(cycle);
+      if (phy_tx_valid[0] === 1 && phy_tx_data[0] === runs.start_word)
+        pattern_log.push_back(cycle);
+
+      slot_done = 0;
+      for (int m = 0; m < MODULES; m++) begin
+        if (phy_tx_valid[m] !== 1) begin
+          pin_have[m] = 0;
+        end else if (!pin_have[m]) begin
+          pin_word[m] = rx_remap(phy_tx_data[m], partner.rx_map[m]);
+          pin_have[m] = 1;
+        end else begin
+          pin_half[SLICE_BITS*m +: SLICE_BITS] = {rx_remap(phy_tx_data[m], partner.rx_map[m]), pin_word[m]};
+          pin_have[m] = 0;
+          slot_done |= m == 0;
+        end
+      end
+      if (phy_tx_valid[0] !== 1)
+        pin_second = 0;
+
+      if (slot_done) begin
+        entry.cycle = cycle - 1;
+        if (is_marker_slice(pin_half[SLICE_BITS-1:0])) begin
+          entry.kind    = PIN_MARKER;
+          entry.nak     = 0;
+          entry.seq     = 0;
+          entry.ack_seq = 0;
+          pin_log.push_back(entry);
+          pin_second = 0;
+        end else if (!pin_second) begin
+          pin_first       = pin_half;
+          pin_first_cycle = cycle - 1;
+          pin_second      = 1;
+        end else begin
+          pin_second = 0;
+          if (half_ok(pin_first) && half_ok(pin_half) && pin_first[HDR_TYPE_LSB +: 2] != 2'd3) begin
+            entry.cycle   = pin_first_cycle;
+            entry.kind    = int'(pin_first[HDR_TYPE_LSB +: 2]);
+            entry.nak     = pin_first[HDR_NAK_BIT];
+            entry.seq     = pin_first[HDR_SEQ_LSB +: 8];
+            entry.ack_seq = pin_first[HDR_ACK_SEQ_LSB +: 8];
+            pin_log.push_back(entry);
+            if (verbose)
+              $display("cycle %0d: pins send type %0d seq %0d nak %0d", entry.cycle, entry.kind, entry.seq,
+                       entry.nak);
+            // A side that is not ACTIVE sends no nak (interface specification,
+            // section 7.2), and a TRAIN flit ahead of the first marker can't be
+            // parsed by the partner anyway
+            if (train_nak_check && entry.kind == FLIT_TRAIN && entry.nak)
+              fail("TRAIN flit with nak = 1 on the PHY pins");
+          end
+        end
+      end
+    end
+
+  function automatic void pin_log_start();
+    pin_log.delete();
+    pattern_log.delete();
+    rx_marker_log.delete();
+    pin_second = 0;
+    for (int m = 0; m < MODULES; m++)
+      pin_have[m] = 0;
+    pin_log_on = 1;
+  endfunction
+
+  // First logged flit of a kind from an index on, -1 if none
+  function automatic int pin_find(int first, int kind);
+    for (int index = first; index < pin_log.size(); index++)
+      if (pin_log[index].kind == kind)
+        return index;
+    return -1;
+  endfunction
+
+  // First IDLE or DATA flit after the first TRAIN flit from an index on,
+  // which marks the return to ACTIVE after a retrain
+  function automatic int pin_return(int first);
+    int train;
+    train = pin_find(first, FLIT_TRAIN);
+    if (train < 0)
+      return -1;
+    for (int index = train + 1; index < pin_log.size(); index++)
+      if (pin_log[index].kind == FLIT_IDLE || pin_log[index].kind == FLIT_DATA)
+        return index;
+    return -1;
+  endfunction
+
+  // --- deskew_arm -------------------------------------------------------------
+
+  // Modules 1 and 3 get every word a fixed number of link cycles after
+  // modules 0 and 2, with no gaps but the partner's own. The partner trains
+  // for 16 clk_flit cycles only, so it sends markers when this side enters
+  // ALIGN. From the common start below, each TRAIN_LEN step moves that entry
+  // by 2 link cycles against the partner's markers, and TRAIN_LEN 46 to 58
+  // at both clk_flit phases of the partner puts it on each link cycle from
+  // 12 before to 12 after one marker. A skew of DEPTH minus 2 splits a
+  // marker over as many link cycles, so every fourth step is enough there.
+  // Any of these entries must bring the link up at the first try.
+  localparam int ARM_FIRST_LEN = 46;
+  localparam int ARM_LAST_LEN  = 58;
+
+  task automatic arm_case(int skew, int phase, int length, output bit failed);
+    bit [31:0] events;
+    int        mark;
+    int        align;
+    longint    active;
+    string     what;
+    what   = $sformatf("deskew_arm skew %0d phase %0d TRAIN_LEN %0d", skew, phase, length);
+    failed = 0;
+    reg_wr(REG_LINK_CTRL, 0);
+    partner.enable = 0;
+    flits(8);
+    for (int m = 0; m < MODULES; m++)
+      channel.skew[m] = (m % 2 == 1) ? skew : 0;
+    channel.flush();
+    partner_phase = phase;
+    reg_wr(REG_TRAIN_LEN, length);
+    reg_wr(REG_EVENTS, EVENT_DESKEW | EVENT_RETRAIN);
+
+    // Both sides leave RESET at one phase of the partner's pacing and clk_mgmt
+    sync_partner_pacing();
+    partner.enable = 1;
+    mark = pin_log.size();
+    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
+    wait_active(4000, what);
+    active = cycle;
+
+    // One entry into ALIGN: no lane pattern after its first flit or marker
+    align = mark;
+    while (align < pin_log.size() && pin_log[align].kind != FLIT_TRAIN && pin_log[align].kind != PIN_MARKER)
+      align++;
+    if (align >= pin_log.size()) begin
+      fail($sformatf("%s: no ALIGN flit on the PHY pins", what));
+      failed = 1;
+    end else begin
+      foreach (pattern_log[index])
+        if (pattern_log[index] > pin_log[align].cycle && pattern_log[index] < active) begin
+          fail($sformatf("%s: link returned from ALIGN to TRAIN at cycle %0d", what, pattern_log[index]));
+          failed = 1;
+          break;
+        end
+      if (verbose)
+        foreach (rx_marker_log[index])
+          if (rx_marker_log[index] > pin_log[align].cycle - 100 && rx_marker_log[index] < pin_log[align].cycle + 100)
+            $display("%s: partner marker on the PHY inputs %0d link cycles from the first ALIGN slot",
+                     what, rx_marker_log[index] - pin_log[align].cycle);
+    end
+    reg_rd(REG_EVENTS, events);
+    if (events & EVENT_DESKEW) begin
+      fail($sformatf("%s: EVENTS.deskew_error set at link-up", what));
+      failed = 1;
+    end
+  endtask
+
+  task automatic run_deskew_arm();
+    int cases;
+    int errors;
+    bit failed;
+    bring_up(0, "deskew_arm");
+    rx_mode = 0;
+    channel.direct    = 1;
+    partner.train_len = 16;
+    pin_log_start();
+
+    cases  = 0;
+    errors = 0;
+    for (int phase = 0; phase < 2; phase++)
+      for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length++) begin
+        arm_case(1, phase, length, failed);
+        cases++;
+        errors += failed;
+      end
+    for (int length = ARM_FIRST_LEN; length <= ARM_LAST_LEN; length += 4) begin
+      arm_case(DEPTH - 2, 0, length, failed);
+      cases++;
+      errors += failed;
+    end
+    $display("deskew_arm: %0d of %0d link-ups with a deskew error", errors, cases);
+
+    pin_log_on = 0;
+    partner.train_len = 64;
+    for (int m = 0; m < MODULES; m++)
+      channel.skew[m] = 0;
+    reg_wr(REG_TRAIN_LEN, 32);
+    retrain_both("deskew_arm end");
+    channel.flush();
+    wait_active(4000, "deskew_arm end");
+    traffic(60, 60, 200);
+    drain("deskew_arm");
+  endtask
+
+  // --- nak_retrain ------------------------------------------------------------
+
+  // Partner flits arrive bad just ahead of a retrain, so that the nak asked
+  // for them is still outstanding as the link leaves ACTIVE, and the
+  // partner's replay timer is long. Once both sides are ACTIVE again, every
+  // partner flit sent before the retrain must arrive here on a nak. Counted
+  // in clk_flit cycles from this side's first IDLE or DATA flit on the pins:
+  // a partner flit ahead of the expected one is checked within 12, the nak
+  // leaves in a header within 12 more and reaches the partner within 4, its
+  // replay starts within 3 and sends up to 32 owed flits in 72, and the last
+  // one is on fdi_rx within 14 of channel and receive latency, 117 in all.
+  localparam int NAK_RETRAIN_TIMEOUT = 4000;
+  localparam int NAK_RETRAIN_BOUND   = 160;
+  localparam int NAK_RETRAIN_OWED    = 32;
+
+  // Round N corrupts N partner flits, and the retrain is written the given
+  // number of link cycles after the partner is told to
+  localparam int NAK_ROUNDS = 6;
+  localparam int NAK_DELAYS [NAK_ROUNDS] = '{0, 4, 8, 12, 16, 20};
+
+  // Whether a nak logged from an index on was still outstanding as the link
+  // left ACTIVE: no later IDLE or DATA flit ahead of the first TRAIN flit
+  // acknowledges more than the nak did
+  function automatic bit nak_left_outstanding(int first);
+    int       nak;
+    bit [7:0] ack_seq;
+    nak = -1;
+    for (int index = first; index < pin_log.size(); index++) begin
+      if (pin_log[index].kind == FLIT_TRAIN)
+        return nak >= 0 || pin_log[index].nak;
+      if (pin_log[index].kind != FLIT_IDLE && pin_log[index].kind != FLIT_DATA)
+        continue;
+      if (nak < 0 && pin_log[index].nak) begin
+        nak     = index;
+        ack_seq = pin_log[index].ack_seq;
+      end else if (nak >= 0 && pin_log[index].ack_seq != ack_seq) begin
+        nak = -1;
+      end
+    end
+    return 0;
+  endfunction
+
+  task automatic run_nak_retrain();
+    int     mark;
+    int     back;
+    int     owed;
+    int     delivered;
+    int     waited;
+    int     exercised;
+    bit     outstanding;
+    string  what;
+    bring_up(0, "nak_retrain");
+    rx_mode = 0;
+    partner.replay_timeout = NAK_RETRAIN_TIMEOUT;
+    pin_log_start();
+    train_nak_check = 1;
+    traffic(60, 100, 200);
+
+    exercised = 0;
+    for (int round = 0; round < NAK_ROUNDS; round++) begin
+      what = $sformatf("nak_retrain, %0d bad flits", round + 1);
+      traffic(60, 100, 150);
+
+      // A stall in the round before leaves the partner's window full
+      waited = 0;
+      while (partner.outstanding > 16 && waited < 4000) begin
+        flits(1);
+        waited++;
+      end
+
+      // Bad flits, then the retrain on both sides
+      sync_partner_pacing();
+      mark = pin_log.size();
+      partner.corrupt_tx = round + 1;
+      links(NAK_DELAYS[round]);
+      reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+      partner.enter_train();
+      partner.corrupt_tx = 0;
+      owed      = p2d.expected.size();
+      delivered = p2d.delivered;
+      if (owed > NAK_RETRAIN_OWED)
+        fail($sformatf("%s: %0d partner flits owed at the retrain, the bound allows %0d", what, owed,
+                       NAK_RETRAIN_OWED));
+
+      // Back in ACTIVE
+      waited = 0;
+      do begin
+        flits(1);
+        waited++;
+        back = pin_return(mark);
+      end while (back < 0 && waited < 4000);
+      if (back < 0) begin
+        fail($sformatf("%s: no return to ACTIVE on the PHY pins", what));
+        finish_test();
+      end
+      outstanding = nak_left_outstanding(mark);
+      exercised  += outstanding;
+
+      // Every flit owed, in order, within the bound
+      while (p2d.delivered - delivered < owed && cycle < pin_log[back].cycle + 2 * NAK_RETRAIN_BOUND)
+        flits(1);
+      $display("%s: nak outstanding at the retrain %0d, %0d of %0d flits owed delivered %0d link cycles after the return to ACTIVE",
+               what, outstanding, p2d.delivered - delivered, owed, cycle - pin_log[back].cycle);
+      if (p2d.delivered - delivered < owed) begin
+        fail($sformatf("%s: %0d of %0d partner flits owed at the retrain delivered within %0d clk_flit cycles of the return to ACTIVE",
+                       what, p2d.delivered - delivered, owed, NAK_RETRAIN_BOUND));
+        while (p2d.delivered - delivered < owed && cycle < pin_log[back].cycle + 4 * NAK_RETRAIN_TIMEOUT)
+          flits(1);
+      end
+    end
+    if (exercised == 0)
+      fail("nak_retrain: no retrain met a nak outstanding");
+    drain("nak_retrain");
+    train_nak_check = 0;
+    pin_log_on = 0;
+    partner.replay_timeout = 512;
+  endtask
+
+  // --- replay_return ----------------------------------------------------------
+
+  // The partner takes 40 flits and holds their acknowledgement. A timer
+  // replay of them is cut by a retrain, and the replay at the return to
+  // ACTIVE must send exactly these flits again, oldest first and in order.
+  // The timer is set long while the link trains, so that no later timer
+  // replay mixes in. This side comes up on the partner's first flit in
+  // ACTIVE, so the partner's pacing cycle is moved by one clk_flit cycle in
+  // each round, over a direct channel, to meet each phase of this side's
+  // pacing. The retrain goes 13 link cycles further into the replay in each
+  // round.
+  localparam int RETURN_FLITS  = 40;
+  localparam int RETURN_ROUNDS = 9;
+  localparam int RETURN_STEP   = 13;
+
+  task automatic run_replay_return();
+    int       base;
+    int       mark;
+    int       first;
+    int       replay;
+    int       back;
+    int       waited;
+    int       sent;
+    bit [7:0] oldest;
+    bit [7:0] want;
+    bit       wrong;
+    string    what;
+    channel.direct = 1;
+    bring_up(0, "replay_return");
+    rx_mode = 0;
+    reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
+    pin_log_start();
+    traffic(50, 50, 100);
+
+    for (int round = 0; round < RETURN_ROUNDS; round++) begin
+      what = $sformatf("replay_return, retrain %0d link cycles into the replay", RETURN_STEP * round);
+      quiesce(what);
+
+      // New flits, held unacknowledged
+      partner.hold_ack = 1;
+      mark = pin_log.size();
+      base = int'(tx_taken);
+      tx_percent = 100;
+      while (int'(tx_taken) - base < RETURN_FLITS)
+        flits(1);
+      tx_percent = 0;
+      flits(40);
+      first = pin_find(mark, FLIT_DATA);
+      if (first < 0) begin
+        fail($sformatf("%s: no DATA flit on the PHY pins", what));
+        finish_test();
+      end
+      oldest = pin_log[first].seq;
+
+      // Timer replay, cut by the retrain
+      reg_wr(REG_REPLAY_TIMEOUT, 64);
+      waited = 0;
+      do begin
+        links(1);
+        waited++;
+        replay = -1;
+        for (int index = first + 1; index < pin_log.size() && replay < 0; index++)
+          if (pin_log[index].kind == FLIT_DATA && pin_log[index].seq == oldest)
+            replay = index;
+      end while (replay < 0 && waited < 2000);
+      if (replay < 0) begin
+        fail($sformatf("%s: no timer replay", what));
+        finish_test();
+      end
+      while (cycle < pin_log[replay].cycle + RETURN_STEP * round)
+        links(1);
+      mark = pin_log.size();
+      reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
+      partner.enter_train();
+      partner.pace = (partner.pace + 1) % 9;
+      reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
+
+      // Replay at the return: the 40 flits from the oldest, once each
+      waited = 0;
+      do begin
+        flits(1);
+        waited++;
+        back = pin_return(mark);
+      end while (back < 0 && waited < 4000);
+      if (back < 0) begin
+        fail($sformatf("%s: no return to ACTIVE on the PHY pins", what));
+        finish_test();
+      end
+      flits(2 * RETURN_FLITS + 100);
+      sent  = 0;
+      want  = oldest;
+      wrong = 0;
+      for (int index = back; index < pin_log.size() && !wrong; index++) begin
+        if (pin_log[index].kind != FLIT_DATA)
+          continue;
+        if (sent >= RETURN_FLITS) begin
+          fail($sformatf("%s: DATA flit %0d sent after the replay of %0d at the return to ACTIVE",
+                         what, pin_log[index].seq, RETURN_FLITS));
+          wrong = 1;
+        end else if (pin_log[index].seq != want) begin
+          fail($sformatf("%s: DATA flit %0d of the replay at the return to ACTIVE has seq %0d, %0d expected (oldest unacknowledged %0d)",
+                         what, sent, pin_log[index].seq, want, oldest));
+          wrong = 1;
+        end
+        sent++;
+        want++;
+      end
+      if (!wrong && sent < RETURN_FLITS)
+        fail($sformatf("%s: %0d DATA flits replayed at the return to ACTIVE, %0d expected", what, sent,
+                       RETURN_FLITS));
+      partner.hold_ack = 0;
+    end
+    drain("replay_return");
+    pin_log_on = 0;
+    reg_wr(REG_REPLAY_TIMEOUT, 512);
+  endtask
+
   task automatic run_retry_model();
     bit [31:0] value;
     int        base;
@@ -3624,6 +4082,9 @@ module d2d_tb;
       "workload":        run_workload();
       "latency":         run_latency();
       "crc_errors":      run_crc_errors();
+      "deskew_arm":      run_deskew_arm();
+      "nak_retrain":     run_nak_retrain();
+      "replay_return":   run_replay_return();
       "rx_ready":        run_rx_ready();
       "lanes":           run_lanes();
       "window":          run_window();
