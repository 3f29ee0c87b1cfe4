// -----------------------------------------------------------------------------
// d2d_tb_pkg.sv: reference model, link partner and scoreboards
// -----------------------------------------------------------------------------

package d2d_tb_pkg;

  import d2d_pkg::*;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef bit [HALF_BITS-1:0]  half_t;
  typedef bit [SLICE_BITS-1:0] slice_t;
  typedef bit [WORD_BITS-1:0]  word_t;
  typedef bit [PHY_BITS-1:0]   phy_t;

  typedef struct packed {
    bit       fail1_en;
    bit [5:0] fail1;
    bit       fail0_en;
    bit [5:0] fail0;
  } repair_t;

  // One word of a PHY module, with the flit it belongs to for latency
  typedef struct {
    phy_t data;
    int   tag;
    bit   first;
  } lane_word_t;

  typedef struct {
    bit     valid;
    bit     pattern;
    slice_t slice [MODULES];
    int     tag;
    bit     first;
  } slot_t;

  // ===========================================================================
  // Failure log
  // ===========================================================================

  int     error_count = 0;
  string  first_error = "";
  longint now_cycle   = 0;

  string  last_kind   = "";
  int     printed     = 0;

  // Repeats of one kind of message are printed once after the first twenty
  function automatic void fail(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if ((error_count <= 20 || message.substr(0, 24) != last_kind) && printed < 200) begin
      $display("ERROR cycle %0d: %s", now_cycle, message);
      printed++;
    end
    last_kind = message.substr(0, 24);
  endfunction

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  class rng_t;
    bit [31:0] state = 32'h1234_5678;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // Probability in percent
    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ===========================================================================
  // CRC-16 and flit fields
  // ===========================================================================

  bit [15:0] crc_table [256] = '{default: '0};
  bit        crc_table_ready = 0;

  function automatic void crc_init();
    bit [15:0] value;
    for (int byte_value = 0; byte_value < 256; byte_value++) begin
      value = 16'(byte_value) << 8;
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[15] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[byte_value] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [15:0] crc16(half_t half);
    bit [15:0] state;
    if (!crc_table_ready)
      crc_init();
    state = CRC_INIT;
    for (int index = 0; index < CRC_LSB / 8; index++)
      state = (state << 8) ^ crc_table[state[15:8] ^ half[8*index +: 8]];
    return state;
  endfunction

  function automatic half_t seal(half_t half);
    bit [15:0] crc;
    crc = crc16(half);
    half[1015:1008] = crc[15:8];
    half[1023:1016] = crc[7:0];
    return half;
  endfunction

  function automatic bit half_ok(half_t half);
    bit [15:0] crc;
    crc = crc16(half);
    return half[1015:1008] == crc[15:8] && half[1023:1016] == crc[7:0];
  endfunction

  function automatic bit crc_self_test();
    half_t half;
    half = '0;
    for (int index = 0; index < 9; index++)
      half[8*index +: 8] = 8'h31 + 8'(index);
    return crc16(half) == 16'h5A85;
  endfunction

  function automatic bit [31:0] header_word(bit [1:0] kind, bit ack, bit nak, bit aligned,
                                            bit init, bit [7:0] seq, bit [7:0] ack_seq);
    bit [31:0] header;
    header = '0;
    header[HDR_TYPE_LSB +: 2]    = kind;
    header[HDR_ACK_BIT]          = ack;
    header[HDR_NAK_BIT]          = nak;
    header[HDR_ALIGNED_BIT]      = aligned;
    header[HDR_INIT_BIT]         = init;
    header[HDR_SEQ_LSB +: 8]     = seq;
    header[HDR_ACK_SEQ_LSB +: 8] = ack_seq;
    return header;
  endfunction

  // Payload of a flit, made from its tag; reserved bytes are 0
  function automatic void make_payload(int tag, output half_t first, output half_t second);
    rng_t  gen;
    gen = new(32'(tag) * 32'h9E37_79B9 + 32'h7F4A_7C15);
    for (int index = 0; index < HALF_BITS / 32; index++) begin
      first[32*index +: 32]  = gen.next();
      second[32*index +: 32] = gen.next();
    end
    first[31:0]       = '0;
    first[63:32]      = 32'(tag);
    first[1023:1008]  = '0;
    second[1023:1008] = '0;
  endfunction

  function automatic half_t clear_reserved(half_t half, bit first);
    if (first)
      half[31:0] = '0;
    half[1023:1008] = '0;
    return half;
  endfunction

  function automatic int payload_tag(half_t first);
    return int'(first[63:32]);
  endfunction

  // Bit of the first half that the adapter's CRC error injection inverts
  localparam int INJECT_BIT = 32;

  function automatic bit is_marker_slice(slice_t slice);
    return slice[127:0] == MARKER_WORD0 && slice[255:128] == MARKER_WORD1;
  endfunction

  // ===========================================================================
  // Register access times
  // ===========================================================================

  // clk_mgmt edges from the edge that samples reg_req to reg_ack
  localparam int ACK_TOP     = 1;
  localparam int ACK_STOPPED = 2;
  localparam int ACK_MODULE  = 4;

  // A held request is sampled from this link edge after the release of rst_n
  // or rst_mgmt_n on: two synchronizer stages and the stretch of 16
  localparam int RESET_SAMPLE_EDGE = 18;

  function automatic bit module_window(bit [15:0] addr);
    return addr[15:10] == 6'b000100;
  endfunction

  // Modules 2 and 3 stop while the link is narrow, run during every reset and
  // stop again after it. Around such a change either answer is right, and a
  // restart may hold the access for the 8 link cycles of the divider sync.
  class access_timing;
    bit     narrow       = 0;
    longint settle_until = 0;

    function void width_written(bit value, longint cycle);
      if (value != narrow && settle_until < cycle + 16)
        settle_until = cycle + 16;
      narrow = value;
    endfunction

    function void reset_low(bit clears_control, longint cycle);
      if (clears_control)
        narrow = 0;
      settle_until = cycle + 32;
    endfunction

    function void edges(bit [15:0] addr, longint cycle, ref int allowed [$]);
      int m;
      allowed.delete();
      if (!module_window(addr)) begin
        allowed.push_back(ACK_TOP);
        return;
      end
      m = int'(addr[9:8]);
      if (m >= 2 && cycle < settle_until) begin
        allowed = '{ACK_STOPPED, ACK_MODULE, ACK_MODULE + 1, ACK_MODULE + 2};
        return;
      end
      allowed.push_back((m >= 2 && narrow) ? ACK_STOPPED : ACK_MODULE);
    endfunction
  endclass

  // ===========================================================================
  // Lane repair and PRBS-23
  // ===========================================================================

  function automatic bit [PHY_LANES-1:0] failed_lanes(repair_t map);
    bit [PHY_LANES-1:0] failed;
    failed = '0;
    if (map.fail0_en && map.fail0 < PHY_LANES)
      failed[map.fail0] = 1;
    if (map.fail0_en && map.fail1_en && map.fail1 > map.fail0 && map.fail1 < PHY_LANES)
      failed[map.fail1] = 1;
    return failed;
  endfunction

  function automatic word_t rx_remap(phy_t physical, repair_t map);
    bit [PHY_LANES-1:0] failed;
    word_t logical;
    int    lane;
    failed  = failed_lanes(map);
    logical = '0;
    lane    = 0;
    for (int p = 0; p < PHY_LANES; p++) begin
      if (!failed[p] && lane < LANES) begin
        logical[4*lane +: 4] = physical[4*p +: 4];
        lane++;
      end
    end
    return logical;
  endfunction

  function automatic phy_t tx_remap(word_t logical, repair_t map);
    bit [PHY_LANES-1:0] failed;
    phy_t physical;
    int   lane;
    failed   = failed_lanes(map);
    physical = '0;
    lane     = 0;
    for (int p = 0; p < PHY_LANES; p++) begin
      if (!failed[p] && lane < LANES) begin
        physical[4*p +: 4] = logical[4*lane +: 4];
        lane++;
      end
    end
    return physical;
  endfunction

  // Four bits of one lane, first in bit 0; returns {new history, bits}
  function automatic bit [26:0] prbs_step(bit [22:0] history);
    bit [3:0] bits;
    for (int k = 0; k < 4; k++) begin
      bits[k] = history[22] ^ history[17];
      history = {history[21:0], bits[k]};
    end
    return {history, bits};
  endfunction

  // Pattern checkers of one module's 34 physical lanes
  class lane_checker;
    bit [22:0] history [PHY_LANES]  = '{default: '0};
    int        received [PHY_LANES] = '{default: 0};
    int        errors [PHY_LANES]   = '{default: 0};
    int        words [PHY_LANES]    = '{default: 0};

    function void clear_history();
      for (int p = 0; p < PHY_LANES; p++) begin
        history[p]  = '0;
        received[p] = 0;
      end
    endfunction

    function void clear_counts();
      for (int p = 0; p < PHY_LANES; p++) begin
        errors[p] = 0;
        words[p]  = 0;
      end
    endfunction

    function new();
      clear_history();
      clear_counts();
    endfunction

    function void check(phy_t physical);
      bit [3:0] bits;
      bit       wrong;
      for (int p = 0; p < PHY_LANES; p++) begin
        bits  = physical[4*p +: 4];
        wrong = 0;
        for (int k = 0; k < 4; k++) begin
          // Stuck lane: the 23 bits held when the word's first bit is predicted
          if (received[p] >= 23 && (k == 0 || received[p] == 23) && history[p] == '0)
            wrong = 1;
          if (received[p] >= 23 && bits[k] != (history[p][22] ^ history[p][17]))
            wrong = 1;
          history[p] = {history[p][21:0], bits[k]};
          received[p]++;
        end
        if (received[p] >= 27)
          words[p]++;
        if (wrong)
          errors[p]++;
      end
    endfunction
  endclass

  // ===========================================================================
  // Lane source: PHY input words made by the bench
  // ===========================================================================

  // Each lane sends the 23 bits of its start value, oldest first, and then
  // continues them as PRBS-23. Planned flips change the wire only, and a
  // model checker per module counts what the adapter's checkers must count.
  class lane_source;
    bit          valid   = 0;
    bit          stuck   = 0;
    bit          counted = 1;
    int          words   = 0;
    bit [22:0]   start [MODULES][PHY_LANES]   = '{default: '{default: '0}};
    bit [22:0]   history [MODULES][PHY_LANES] = '{default: '{default: '0}};
    phy_t        flips [int];
    lane_checker model [MODULES];

    function new();
      for (int m = 0; m < MODULES; m++)
        model[m] = new();
    endfunction

    // Half of the lanes hold 0 in bits 21 to 23, so that the first checked
    // word meets the stuck rule with 20 bits held
    function void restart(int round, bit keep_counts, rng_t gen);
      words = 0;
      flips.delete();
      for (int m = 0; m < MODULES; m++) begin
        model[m].clear_history();
        if (!keep_counts)
          model[m].clear_counts();
        for (int p = 0; p < PHY_LANES; p++) begin
          if ((m + p + round / 2) % 2 == 0)
            start[m][p] = {20'(gen.next() | 32'h1), 3'b000};
          else
            start[m][p] = 23'(gen.next() | 32'h1);
          history[m][p] = '0;
        end
      end

      // One flip in the first 30 bits and up to three later ones, per lane
      for (int m = 0; m < MODULES; m++) begin
        for (int p = 0; p < PHY_LANES; p++) begin
          flip(m, p, (7 * p + 5 * m + round) % 30);
          for (int index = 0; index < (p + m + round) % 4; index++)
            flip(m, p, 4 * (16 + 12 * index + p % 3) + (p + index) % 4);
        end
      end
    endfunction

    function void flip(int m, int p, int bit_index);
      phy_t mask;
      int   key;
      key  = (bit_index / 4) * MODULES + m;
      mask = flips.exists(key) ? flips[key] : '0;
      mask[4*p + bit_index % 4] ^= 1'b1;
      flips[key] = mask;
    endfunction

    function phy_t word(int m);
      phy_t data;
      bit   value;
      data = '0;
      if (!stuck) begin
        for (int p = 0; p < PHY_LANES; p++) begin
          for (int k = 0; k < 4; k++) begin
            if (4 * words + k < 23)
              value = start[m][p][22 - (4 * words + k)];
            else
              value = history[m][p][22] ^ history[m][p][17];
            history[m][p] = {history[m][p][21:0], value};
            data[4*p + k] = value;
          end
        end
      end
      if (flips.exists(words * MODULES + m))
        data ^= flips[words * MODULES + m];
      if (counted)
        model[m].check(data);
      return data;
    endfunction
  endclass

  // ===========================================================================
  // Runs of lane patterns on one module's transmit lanes
  // ===========================================================================

  // A run starts from the seeds, since the generators are loaded with them
  // outside pattern mode. The first pacing gap inside a run is kept.
  class pattern_runs;
    bit        on      = 0;
    bit        in_run  = 0;
    bit        gap_due = 0;
    longint    first   = 0;
    longint    last    = 0;
    longint    gap     = -1;
    longint    gap_at  = 0;
    bit [22:0] history [PHY_LANES] = '{default: '0};
    phy_t      start_word = '0;
    longint    run_first [$];
    longint    run_last [$];
    longint    run_gap [$];

    function new();
      bit [22:0] seeds [PHY_LANES];
      for (int p = 0; p < PHY_LANES; p++)
        seeds[p] = PRBS_SEED_BASE + 23'(p);
      start_word = next_word(seeds);
    endfunction

    function phy_t next_word(ref bit [22:0] state [PHY_LANES]);
      phy_t      data;
      bit [26:0] step;
      for (int p = 0; p < PHY_LANES; p++) begin
        step = prbs_step(state[p]);
        state[p] = step[26:4];
        data[4*p +: 4] = step[3:0];
      end
      return data;
    endfunction

    function void clear();
      run_first.delete();
      run_last.delete();
      run_gap.delete();
      in_run = 0;
    endfunction

    function void sample(longint cycle, bit valid, phy_t data);
      bit [22:0] state [PHY_LANES];
      if (!valid) begin
        if (in_run && !gap_due && last == cycle - 1) begin
          gap_due = 1;
          gap_at  = cycle;
        end
        return;
      end
      if (in_run) begin
        state = history;
        if (data == next_word(state)) begin
          history = state;
          last    = cycle;
          if (gap_due && gap < 0)
            gap = gap_at;
          gap_due = 0;
          return;
        end
        close();
      end
      if (data == start_word) begin
        for (int p = 0; p < PHY_LANES; p++)
          state[p] = PRBS_SEED_BASE + 23'(p);
        void'(next_word(state));
        history = state;
        in_run  = 1;
        first   = cycle;
        last    = cycle;
        gap     = -1;
        gap_due = 0;
      end
    endfunction

    function void close();
      if (in_run) begin
        run_first.push_back(first);
        run_last.push_back(last);
        run_gap.push_back(gap);
      end
      in_run  = 0;
      gap_due = 0;
    endfunction
  endclass

  // ===========================================================================
  // Scoreboard of one direction
  // ===========================================================================

  class flit_board;
    string name      = "";
    int    expected [$];
    int    lossable  = 0;
    int    lost      = 0;
    int    delivered = 0;

    function new(string board_name);
      name = board_name;
    endfunction

    function void add(int tag);
      expected.push_back(tag);
    endfunction

    // Flits queued now may be lost by a reset; any that arrive still come in order
    int    keep_first = 0;

    function void allow_loss();
      lossable   = expected.size();
      keep_first = 0;
    endfunction

    // The first keep flits must still arrive; the rest may be lost
    function void allow_loss_after(int keep);
      if (keep < 0)
        keep = 0;
      keep_first = keep;
      lossable   = expected.size() - keep;
    endfunction

    function void deliver(half_t first, half_t second, bit exact);
      int    tag;
      half_t want_first;
      half_t want_second;
      tag = payload_tag(first);
      while (keep_first == 0 && lossable > 0 && expected.size() > 0 && expected[0] != tag) begin
        void'(expected.pop_front());
        lossable--;
        lost++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("%s: flit %08h delivered, none expected", name, tag));
        return;
      end
      if (expected[0] != tag) begin
        fail($sformatf("%s: flit %08h delivered, %08h expected (lost, repeated or out of order)",
                       name, tag, expected[0]));
        return;
      end
      make_payload(tag, want_first, want_second);
      if (!exact) begin
        first  = clear_reserved(first, 1);
        second = clear_reserved(second, 0);
      end
      if (first != want_first || second != want_second)
        fail($sformatf("%s: flit %08h payload differs", name, tag));
      void'(expected.pop_front());
      if (keep_first > 0)
        keep_first--;
      else if (lossable > 0)
        lossable--;
      delivered++;
    endfunction
  endclass

  // ===========================================================================
  // PHY channel from the partner to the adapter
  // ===========================================================================

  // Each module has a FIFO (the PHY's own) that takes the paced words and
  // gives one word a cycle except a one-cycle gap in about nine at a phase of
  // the module's own, then a delay of whole valid words for skew.
  class phy_channel;
    lane_word_t fifo [MODULES][$];
    lane_word_t delay_line [MODULES][$];
    bit         priming [MODULES]   = '{default: 1};
    int         gap_phase [MODULES] = '{default: 0};
    int         gap_count [MODULES] = '{default: 0};
    int         skew [MODULES]      = '{default: 0};
    int         prime_level         = 4;
    bit         gaps_on             = 1;
    bit         direct              = 0;
    bit [PHY_LANES-1:0] stuck [MODULES] = '{default: '0};
    rng_t       gen;
    int         noise_lanes         = 0;

    // A module that drops its words loses them at the PHY. One that is held
    // keeps them in its FIFO and afterwards sends in its gap cycles until
    // the backlog is gone.
    bit         drop [MODULES]      = '{default: 0};
    bit         hold [MODULES]      = '{default: 0};
    bit         catching [MODULES]  = '{default: 0};
    int         passed [MODULES]    = '{default: 0};

    function new(bit [31:0] seed);
      gen         = new(seed);
      prime_level = 4;
      gaps_on     = 1;
      for (int m = 0; m < MODULES; m++) begin
        gap_phase[m] = gen.range(0, 8);
        gap_count[m] = 0;
        skew[m]      = 0;
        stuck[m]     = '0;
        priming[m]   = 1;
      end
    endfunction

    function void flush();
      for (int m = 0; m < MODULES; m++) begin
        fifo[m].delete();
        delay_line[m].delete();
        priming[m] = 1;
      end
    endfunction

    function void push(int m, lane_word_t word);
      fifo[m].push_back(word);
    endfunction

    function phy_t apply_faults(int m, phy_t data);
      for (int p = 0; p < PHY_LANES; p++)
        if (stuck[m][p])
          data[4*p +: 4] = noise_lanes ? 4'(gen.next()) : 4'h0;
      return data;
    endfunction

    // One link cycle; direct mode passes the partner's words straight through
    function void step(output bit valid [MODULES], output lane_word_t word [MODULES]);
      lane_word_t filler;
      filler.data  = '0;
      filler.tag   = -1;
      filler.first = 0;
      for (int m = 0; m < MODULES; m++) begin
        valid[m] = 0;
        word[m]  = filler;
        gap_count[m] = (gap_count[m] == 8) ? 0 : gap_count[m] + 1;
        if (direct) begin
          if (fifo[m].size() > 0) begin
            valid[m] = 1;
            word[m]  = fifo[m].pop_front();
          end
        end else begin
          if (fifo[m].size() == 0)
            priming[m] = 1;
          else if (priming[m] && fifo[m].size() >= prime_level)
            priming[m] = 0;
          if (hold[m])
            catching[m] = 1;
          else if (catching[m] && fifo[m].size() <= prime_level)
            catching[m] = 0;
          if (!priming[m] && !hold[m] && !(gaps_on && !catching[m] && gap_count[m] == gap_phase[m])
              && fifo[m].size() > 0) begin
            valid[m] = 1;
            word[m]  = fifo[m].pop_front();
          end
        end

        // Skew in whole valid words
        if (valid[m] && skew[m] > 0) begin
          while (delay_line[m].size() < skew[m])
            delay_line[m].push_back(filler);
          delay_line[m].push_back(word[m]);
          word[m] = delay_line[m].pop_front();
        end
        if (valid[m] && drop[m]) begin
          valid[m] = 0;
          word[m]  = filler;
        end
        if (valid[m]) begin
          word[m].data = apply_faults(m, word[m].data);
          passed[m]++;
        end
      end
    endfunction
  endclass

  // ===========================================================================
  // Link partner: the far die's adapter, with its own retry state
  // ===========================================================================

  class link_partner;
    // Configuration, as the far die's software sets it
    bit      enable = 0;
    bit      narrow = 0;
    bit      hold_train = 0;
    int      train_len = 0;
    int      replay_timeout = 0;
    repair_t tx_map [MODULES] = '{default: '0};
    repair_t rx_map [MODULES] = '{default: '0};
    bit [PHY_LANES-1:0] rx_stuck [MODULES] = '{default: '0};

    // Protocol layer of the far die
    int      send_percent = 0;
    int      drain_percent = 0;
    bit      hold_ack = 0;
    int      stale_ack_percent = 0;
    bit      no_idle = 0;
    bit      eager_align = 0;
    bit      hold_align = 0;
    bit      forced_ack = 0;
    bit [7:0] forced_ack_seq = '0;
    bit      forced_nak = 0;
    int      duplicates = 0;
    bit [7:0] last_duplicate = '0;
    longint  last_duplicate_cycle = 0;

    // Error injection
    int      corrupt_tx = 0;
    bit      corrupt_tx_any = 0;
    bit      spare_naks = 0;
    int      corrupt_rx = 0;
    bit      corrupt_rx_data_only = 0;

    // Link state
    bit [1:0] state = '0;
    bit       fresh = 0;
    bit       locked = 0;
    bit       good_after_marker = 0;
    bit       partner_ok = 0;
    int       state_count = 0;
    int       bad_in_row = 0;
    int       no_good = 0;
    int       active_entries = 0;
    int       retrains = 0;

    // Transmit side
    int       pace = 0;
    slot_t    slots [$];
    slot_t    current;
    bit       word_index = 0;
    int       flits_since_marker = 0;
    bit [22:0] prbs [MODULES][PHY_LANES] = '{default: '{default: '0}};
    bit [7:0] next_seq = '0;
    bit [7:0] oldest = '0;
    int       outstanding = 0;
    int       retry_tag [256] = '{default: 0};
    bit       replaying = 0;
    bit [7:0] replay_ptr = '0;
    int       replay_timer = 0;
    int       next_tag = 0;

    // Receive side
    slice_t   slice_queue [MODULES][$];
    bit       have_first [MODULES] = '{default: '0};
    word_t    first_word [MODULES] = '{default: '0};
    bit       half_index = 0;
    half_t    first_half = '0;
    bit [7:0] expected_seq = '0;
    int       rx_buffer [$];
    half_t    rx_first [$];
    half_t    rx_second [$];
    bit       nak_pending = 0;
    bit       nak_out = 0;
    bit       dut_ack_valid = 0;
    bit [7:0] dut_ack_seq = '0;
    bit       dut_seen_ack = 0;
    int       dut_acked_total = 0;
    int       acked_sent = 0;
    int       tx_window [18][MODULES] = '{default: '{default: 0}};
    int       window_index = 0;

    // Counters and checks
    int       crc_errors = 0;
    int       naks_sent = 0;
    int       naks_received = 0;
    int       replays = 0;
    int       lost_flits = 0;
    int       clears = 0;
    int       pins_bad = 0;
    int       good_flits = 0;
    int       idle_flits = 0;
    int       data_flits = 0;
    int       injected_tx = 0;
    int       injected_rx = 0;
    bit       epoch_pending = 0;
    bit       buffer_lost = 0;
    bit       check_pins = 0;
    bit       pacing_check = 0;
    bit       verbose = 0;
    bit       checkers_on = 0;
    lane_checker lane_check [MODULES];

    // CRC error injection of the adapter. A bad flit that checks once bit 32
    // of its first half is inverted back is an injection. Each one is kept
    // until its replayed copy arrives, which must match it but for that bit.
    int       injections = 0;
    bit [7:0] new_seq = '0;
    bit       new_nak [256] = '{default: 0};
    bit [7:0] hit_seq [$];
    half_t    hit_first [int];
    half_t    hit_second [int];

    rng_t       gen;
    flit_board  to_adapter;
    flit_board  from_adapter;

    function new(bit [31:0] seed, flit_board p2d, flit_board d2p);
      gen          = new(seed);
      to_adapter   = p2d;
      from_adapter = d2p;
      train_len      = 64;
      replay_timeout = 512;
      send_percent   = 0;
      drain_percent  = 100;
      next_tag       = 32'h2000_0000;
      for (int m = 0; m < MODULES; m++) begin
        tx_map[m]   = '0;
        rx_map[m]   = '0;
        rx_stuck[m] = '0;
        lane_check[m]  = new();
      end
      current.valid   = 0;
      current.pattern = 0;
      current.tag     = -1;
      current.first   = 0;
      for (int m = 0; m < MODULES; m++)
        current.slice[m] = '0;
      fresh = 1;
      state = LINK_RESET;
      reset_prbs();
    endfunction

    function int active_modules();
      return narrow ? 2 : MODULES;
    endfunction

    function void reset_prbs();
      for (int m = 0; m < MODULES; m++)
        for (int p = 0; p < PHY_LANES; p++)
          prbs[m][p] = PRBS_SEED_BASE + 23'(p);
    endfunction

    // --------------------------------------------------------------------------
    // Link state
    // --------------------------------------------------------------------------

    function void rx_unlock();
      locked            = 0;
      good_after_marker = 0;
      partner_ok        = 0;
      half_index        = 0;
      for (int m = 0; m < MODULES; m++) begin
        slice_queue[m].delete();
        have_first[m] = 0;
      end
    endfunction

    function void enter_train();
      if (state == LINK_ACTIVE)
        retrains++;
      state       = LINK_TRAIN;
      state_count = 0;
      slots.delete();
      rx_unlock();
    endfunction

    function void enter_align();
      state              = LINK_ALIGN;
      state_count        = 0;
      flits_since_marker = 16;
      slots.delete();
    endfunction

    function void start_replay();
      if (outstanding > 0) begin
        replaying    = 1;
        replay_ptr   = oldest;
        replay_timer = 0;
        replays++;
      end
    endfunction

    function void enter_active();
      state       = LINK_ACTIVE;
      state_count = 0;
      no_good     = 0;
      bad_in_row  = 0;
      fresh       = 0;
      active_entries++;
      dut_ack_valid = 0;
      buffer_lost   = 0;
      if (epoch_pending) begin
        from_adapter.allow_loss();
        epoch_pending = 0;
      end
      start_replay();
    endfunction

    // Sequence, acknowledgement and retry state, as on a partner's init. The
    // adapter keeps the flits it has acknowledged through rst_link_n, so they
    // still arrive; its rst_n empties the buffer and loses them.
    function void clear_sequence();
      if (buffer_lost)
        to_adapter.allow_loss();
      else
        to_adapter.allow_loss_after(to_adapter.expected.size() - outstanding);
      buffer_lost = 0;
      next_seq     = 0;
      oldest       = 0;
      outstanding  = 0;
      replaying    = 0;
      replay_timer = 0;
      expected_seq = 0;
      nak_out      = 0;
      nak_pending  = 0;
      dut_ack_valid = 0;
      new_seq      = 0;
      hit_first.delete();
      hit_second.delete();
      fresh        = 1;
      clears++;
      epoch_pending = 1;
    endfunction

    // The far die's own rst_link_n
    function void link_reset();
      clear_sequence();
      clears--;
      rx_buffer.delete();
      rx_first.delete();
      rx_second.delete();
      state = LINK_RESET;
      slots.delete();
      rx_unlock();
    endfunction

    function void request_nak();
      if (!nak_pending) begin
        nak_pending = 1;
        nak_out     = 1;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Transmit
    // --------------------------------------------------------------------------

    function bit [31:0] stamp(bit [1:0] kind, bit [7:0] seq);
      bit       ack;
      bit [7:0] ack_seq;
      bit       nak;
      ack     = state == LINK_ACTIVE && !hold_ack;
      ack_seq = expected_seq - 8'd1;
      if (forced_ack && state == LINK_ACTIVE) begin
        ack        = 1;
        ack_seq    = forced_ack_seq;
        forced_ack = 0;
      end
      if (ack && stale_ack_percent > 0 && gen.chance(stale_ack_percent))
        ack_seq = ack_seq - 8'(gen.range(1, 100));
      if (ack)
        acked_sent = dut_acked_total;
      nak = (nak_out && !hold_ack) || (forced_nak && state == LINK_ACTIVE);
      if (forced_nak && state == LINK_ACTIVE) begin
        forced_nak = 0;
        naks_sent--;
      end
      if (nak) begin
        nak_out = 0;
        naks_sent++;
        if (verbose)
          $display("cycle %0d partner sends nak, ack_seq %0d", now_cycle, ack_seq);
      end
      return header_word(kind, ack, nak, state == LINK_ACTIVE || (eager_align && locked && good_after_marker),
                         fresh, seq, ack ? ack_seq : 8'd0);
    endfunction

    function void push_flit(half_t first, half_t second, int tag);
      slot_t slot;
      int    flip;
      slot.valid   = 1;
      slot.pattern = 0;
      slot.tag     = tag;
      if (corrupt_tx > 0 && (tag >= 0 || corrupt_tx_any) && !(spare_naks && first[HDR_NAK_BIT])) begin
        corrupt_tx--;
        injected_tx++;
        flip = gen.range(64, 1007);
        first[flip] ^= 1'b1;
      end
      if (!narrow) begin
        for (int m = 0; m < MODULES; m++)
          slot.slice[m] = first[SLICE_BITS*m +: SLICE_BITS];
        slot.first = 1;
        slots.push_back(slot);
        for (int m = 0; m < MODULES; m++)
          slot.slice[m] = second[SLICE_BITS*m +: SLICE_BITS];
        slot.first = 0;
        slots.push_back(slot);
      end else begin
        for (int part = 0; part < 4; part++) begin
          half_t half;
          half = (part < 2) ? first : second;
          slot.slice[0] = half[SLICE_BITS*(2*(part%2))   +: SLICE_BITS];
          slot.slice[1] = half[SLICE_BITS*(2*(part%2)+1) +: SLICE_BITS];
          slot.slice[2] = '0;
          slot.slice[3] = '0;
          slot.first    = part == 0;
          slots.push_back(slot);
        end
      end
    endfunction

    function void push_marker();
      slot_t slot;
      slot_t empty;
      slot.valid   = 1;
      slot.pattern = 0;
      slot.tag     = -1;
      slot.first   = 0;
      for (int m = 0; m < MODULES; m++)
        slot.slice[m] = {MARKER_WORD1, MARKER_WORD0};
      empty       = slot;
      empty.valid = 0;
      slots.push_back(slot);
      if (narrow)
        slots.push_back(slot);
      slots.push_back(empty);
      if (narrow)
        slots.push_back(empty);
    endfunction

    function void send_flit();
      half_t first;
      half_t second;
      int    tag;
      bit [1:0] kind;
      bit [7:0] seq;
      tag  = -1;
      seq  = 0;
      kind = FLIT_IDLE;
      first  = '0;
      second = '0;
      if (state == LINK_ALIGN) begin
        kind = FLIT_TRAIN;
        flits_since_marker++;
      end else if (replaying || (no_idle && outstanding > 0 && !(send_percent > 0 && outstanding < 128))) begin
        if (!replaying)
          start_replay();
        kind = FLIT_DATA;
        seq  = replay_ptr;
        tag  = retry_tag[replay_ptr];
        replay_ptr++;
        if (replay_ptr == next_seq)
          replaying = 0;
      end else if (outstanding < 128 && send_percent > 0 && gen.chance(send_percent)) begin
        kind = FLIT_DATA;
        seq  = next_seq;
        tag  = next_tag++;
        retry_tag[next_seq] = tag;
        next_seq++;
        outstanding++;
        to_adapter.add(tag);
      end
      if (kind == FLIT_DATA) begin
        if (verbose)
          $display("cycle %0d partner sends DATA seq %0d tag %08h oldest %0d outstanding %0d replaying %0d",
                   now_cycle, seq, tag, oldest, outstanding, replaying);
        make_payload(tag, first, second);
        data_flits++;
      end
      first[31:0] = stamp(kind, seq);
      push_flit(seal(first), seal(second), tag);
    endfunction

    // One partner flit-clock cycle: choose the next slot
    function void schedule();
      int  cycle;
      bit  start;
      slot_t empty;
      empty.valid   = 0;
      empty.pattern = 0;
      empty.tag     = -1;
      empty.first   = 0;
      cycle = pace;
      pace  = (pace == 8) ? 0 : pace + 1;
      tick_state();
      current = empty;
      if (slots.size() > 0) begin
        current = slots.pop_front();
        return;
      end
      if (cycle == 8)
        return;
      case (state)
        LINK_TRAIN: begin
          current.valid   = 1;
          current.pattern = 1;
        end
        LINK_ALIGN, LINK_ACTIVE: begin
          start = narrow ? (cycle % 4 == 0) : (cycle % 2 == 0);
          if (state == LINK_ALIGN && flits_since_marker >= 16) begin
            if (cycle % 4 == 0) begin
              push_marker();
              flits_since_marker = 0;
            end
          end else if (start) begin
            send_flit();
          end
          if (slots.size() > 0)
            current = slots.pop_front();
        end
        default: ;
      endcase
    endfunction

    function void tick_state();
      state_count++;
      if (!enable) begin
        if (state != LINK_RESET) begin
          state = LINK_RESET;
          slots.delete();
          rx_unlock();
        end
        return;
      end
      case (state)
        LINK_RESET: enter_train();
        LINK_TRAIN:
          if (hold_train)
            state_count = 0;
          else if (state_count >= train_len)
            enter_align();
        LINK_ALIGN:
          if (state_count >= 1024 && !(hold_align && locked && good_after_marker))
            enter_train();
        LINK_ACTIVE: begin
          no_good++;
          if (no_good >= 64)
            enter_train();
          if (outstanding > 0) begin
            replay_timer++;
            if (replay_timer >= replay_timeout) begin
              replay_timer = 0;
              start_replay();
            end
          end else begin
            replay_timer = 0;
          end
        end
      endcase

      // Protocol layer takes a flit from the receive buffer
      if (rx_buffer.size() > 0 && gen.chance(drain_percent)) begin
        void'(rx_buffer.pop_front());
        from_adapter.deliver(rx_first.pop_front(), rx_second.pop_front(), 0);
      end
    endfunction

    // One link cycle of the transmitter
    function void transmit(bit flit_edge, output bit valid [MODULES], output lane_word_t word [MODULES]);
      word_t logical;
      if (flit_edge) begin
        schedule();
        word_index = 0;
      end else begin
        word_index = 1;
      end
      for (int m = 0; m < MODULES; m++) begin
        valid[m]      = 0;
        word[m].data  = '0;
        word[m].tag   = current.tag;
        word[m].first = current.first && word_index == 0;
        if (state != LINK_TRAIN)
          for (int p = 0; p < PHY_LANES; p++)
            prbs[m][p] = PRBS_SEED_BASE + 23'(p);
        if (current.valid && m < active_modules()) begin
          valid[m] = 1;
          if (current.pattern) begin
            for (int p = 0; p < PHY_LANES; p++) begin
              bit [26:0] step;
              step = prbs_step(prbs[m][p]);
              prbs[m][p] = step[26:4];
              word[m].data[4*p +: 4] = step[3:0];
            end
          end else begin
            logical = current.slice[m][WORD_BITS*word_index +: WORD_BITS];
            word[m].data = tx_remap(logical, tx_map[m]);
          end
        end
      end
    endfunction

    // --------------------------------------------------------------------------
    // Receive
    // --------------------------------------------------------------------------

    function void process_ack(bit [7:0] ack_seq);
      int freed;
      int pointer_distance;
      freed = int'(8'(ack_seq + 8'd1 - oldest));
      if (freed > 0 && freed <= outstanding) begin
        pointer_distance = int'(8'(replay_ptr - oldest));
        oldest       = oldest + 8'(freed);
        outstanding -= freed;
        replay_timer = 0;
        if (replaying) begin
          if (outstanding == 0)
            replaying = 0;
          else if (pointer_distance < freed)
            replay_ptr = oldest;
        end
      end
    endfunction

    function void receive_data(bit [7:0] seq, half_t first, half_t second);
      int distance;
      distance = int'(8'(seq - expected_seq));
      if (distance == 0) begin
        if (rx_buffer.size() < 2) begin
          rx_buffer.push_back(payload_tag(first));
          rx_first.push_back(first);
          rx_second.push_back(second);
          expected_seq++;
          nak_pending = 0;
          dut_acked_total++;
        end else begin
          nak_pending = 1;
          nak_out     = 1;
        end
      end else if (distance < 128) begin
        request_nak();
      end else begin
        duplicates++;
        last_duplicate       = seq;
        last_duplicate_cycle = now_cycle;
      end
    endfunction

    // --------------------------------------------------------------------------
    // Injected flits
    // --------------------------------------------------------------------------

    // The adapter numbers new DATA flits in order, so a flit at or ahead of
    // the next number is new and one behind it is replayed
    function bit track_data(bit [7:0] seq, bit nak);
      if (int'(8'(seq - new_seq)) >= 128)
        return 0;
      new_seq      = seq + 8'd1;
      new_nak[seq] = nak;
      return 1;
    endfunction

    function half_t without_ack(half_t half);
      half[HDR_ACK_BIT]          = 0;
      half[HDR_NAK_BIT]          = 0;
      half[HDR_ACK_SEQ_LSB +: 8] = '0;
      half[1023:1008]            = '0;
      return half;
    endfunction

    function void injection_seen(half_t first, half_t second);
      bit [1:0] kind;
      bit [7:0] seq;
      kind = first[HDR_TYPE_LSB +: 2];
      seq  = first[HDR_SEQ_LSB +: 8];
      injections++;
      if (verbose)
        $display("cycle %0d partner rx: injected flit type %0d seq %0d nak %0d", now_cycle, kind, seq,
                 first[HDR_NAK_BIT]);
      if (kind != FLIT_DATA) begin
        fail($sformatf("injection hit a flit of type %0d, a new DATA flit expected", kind));
        return;
      end
      if (first[HDR_NAK_BIT])
        fail($sformatf("injection hit flit %0d, whose header carries a nak", seq));
      if (!track_data(seq, first[HDR_NAK_BIT]))
        fail($sformatf("injection hit flit %0d, a replayed flit (next new flit %0d)", seq, new_seq));
      if (state != LINK_ACTIVE)
        fail($sformatf("injected flit %0d reached the partner in state %0d, where it is lost without a nak",
                       seq, state));
      hit_seq.push_back(seq);
      hit_first[seq]  = first;
      hit_second[seq] = second;
    endfunction

    // A good DATA flit; the copy of an injected one must differ in bit 32 only
    function void data_seen(bit [7:0] seq, half_t first, half_t second);
      bit fresh_flit;
      fresh_flit = track_data(seq, first[HDR_NAK_BIT]);
      if (!hit_first.exists(seq))
        return;
      if (fresh_flit)
        fail($sformatf("flit %0d, hit by an injection, was never replayed", seq));
      else if (without_ack(first) != without_ack(hit_first[seq]) || without_ack(second) != without_ack(hit_second[seq]))
        fail($sformatf("flit %0d, hit by an injection, differs from its replayed copy in more than bit %0d",
                       seq, INJECT_BIT));
      hit_first.delete(seq);
      hit_second.delete(seq);
    endfunction

    function void receive_flit(half_t first, half_t second);
      bit       good;
      bit [1:0] kind;
      bit       ack;
      bit       nak;
      bit       aligned;
      bit       init;
      bit [7:0] seq;
      bit [7:0] ack_seq;
      int       flip;

      if (!(half_ok(first) && half_ok(second))) begin
        half_t restored;
        restored = first;
        restored[INJECT_BIT] ^= 1'b1;
        if (half_ok(restored) && half_ok(second)) begin
          injection_seen(restored, second);
        end else begin
          pins_bad++;
          if (check_pins)
            fail($sformatf("flit on the adapter's PHY pins fails its CRC (header %08h)", first[31:0]));
        end
      end
      kind = first[HDR_TYPE_LSB +: 2];
      if (corrupt_rx > 0 && (!corrupt_rx_data_only || kind == FLIT_DATA) && !(spare_naks && first[HDR_NAK_BIT])) begin
        corrupt_rx--;
        injected_rx++;
        flip = gen.range(0, 1007);
        second[flip] ^= 1'b1;
      end

      good = half_ok(first) && half_ok(second) && kind != 2'd3;
      if (verbose)
        $display("cycle %0d partner rx: good %0d type %0d seq %0d ack %0d/%0d nak %0d expected %0d nak_pending %0d",
                 now_cycle, good, kind, first[HDR_SEQ_LSB +: 8], first[HDR_ACK_BIT], first[HDR_ACK_SEQ_LSB +: 8],
                 first[HDR_NAK_BIT], expected_seq, nak_pending);
      if (!good) begin
        crc_errors++;
        bad_in_row++;
        if (state == LINK_ACTIVE) begin
          request_nak();
          if (bad_in_row >= 16)
            enter_train();
        end
        return;
      end
      good_flits++;
      bad_in_row = 0;
      no_good    = 0;
      ack     = first[HDR_ACK_BIT];
      nak     = first[HDR_NAK_BIT];
      aligned = first[HDR_ALIGNED_BIT];
      init    = first[HDR_INIT_BIT];
      seq     = first[HDR_SEQ_LSB +: 8];
      ack_seq = first[HDR_ACK_SEQ_LSB +: 8];
      if (first[7:6] != 0 || first[31:24] != 0)
        fail($sformatf("reserved header bits set: %08h", first[31:0]));
      if (kind != FLIT_DATA && seq != 0)
        fail($sformatf("non-DATA flit with seq %0d", seq));
      if (kind == FLIT_IDLE)
        idle_flits++;
      if (kind == FLIT_DATA)
        data_seen(seq, first, second);

      // Own sequence state restarts on the adapter's init. TRAIN flits with
      // aligned set were sent before the adapter saw this side go ACTIVE.
      if (kind == FLIT_TRAIN && init && !fresh && !aligned) begin
        lost_flits += outstanding;
        clear_sequence();
        if (state == LINK_ACTIVE)
          enter_train();
      end

      // Acknowledgements from the adapter only move forward
      if (ack && state == LINK_ACTIVE && kind != FLIT_TRAIN) begin
        if (dut_ack_valid && int'(8'(ack_seq - dut_ack_seq)) >= 128)
          fail($sformatf("adapter's ack_seq moved back from %0d to %0d", dut_ack_seq, ack_seq));
        if (int'(8'(ack_seq + 8'd1 - oldest)) > outstanding && int'(8'(ack_seq + 8'd1 - oldest)) < 128)
          fail($sformatf("adapter acknowledged %0d, beyond the last flit sent (%0d)", ack_seq, next_seq - 8'd1));
        dut_ack_valid = 1;
        dut_ack_seq   = ack_seq;
      end
      if (ack)
        process_ack(ack_seq);
      if (nak) begin
        naks_received++;
        start_replay();
      end

      partner_ok = kind != FLIT_TRAIN || aligned;
      if (state == LINK_ALIGN && locked) begin
        good_after_marker = 1;
        if (partner_ok && !hold_align)
          enter_active();
      end else if (state == LINK_ACTIVE) begin
        if (kind == FLIT_DATA)
          receive_data(seq, first, second);
        // A TRAIN flit without aligned means that the adapter trains again
        if (kind == FLIT_TRAIN && !aligned)
          enter_train();
      end
    endfunction

    function void assemble();
      int    need;
      int    count;
      half_t half;
      bit    all_marker;
      slice_t slice;
      count = active_modules();
      need  = narrow ? 2 : 1;
      forever begin
        if (!locked)
          for (int m = 0; m < count; m++)
            while (slice_queue[m].size() > 0 && !is_marker_slice(slice_queue[m][0]))
              void'(slice_queue[m].pop_front());
        for (int m = 0; m < count; m++)
          if (slice_queue[m].size() < need)
            return;
        all_marker = 1;
        for (int part = 0; part < MODULES; part++) begin
          slice = slice_queue[part % count].pop_front();
          half[SLICE_BITS*part +: SLICE_BITS] = slice;
          all_marker &= is_marker_slice(slice);
        end
        if (all_marker) begin
          if (!locked)
            good_after_marker = 0;
          locked     = 1;
          half_index = 0;
          continue;
        end
        if (!locked)
          continue;
        if (half_index == 0) begin
          first_half = half;
          half_index = 1;
        end else begin
          half_index = 0;
          receive_flit(first_half, half);
        end
      end
    endfunction

    // One link cycle of the receiver, with the adapter's PHY outputs
    function void receive(bit valid [MODULES], phy_t data [MODULES]);
      phy_t  physical;
      word_t logical;
      window_index = (window_index == 17) ? 0 : window_index + 1;
      for (int m = 0; m < MODULES; m++) begin
        tx_window[window_index][m] = valid[m];
        if (valid[m]) begin
          if (checkers_on)
            lane_check[m].check(data[m]);
          physical = data[m];
          for (int p = 0; p < PHY_LANES; p++)
            if (rx_stuck[m][p])
              physical[4*p +: 4] = 4'h0;
          logical = rx_remap(physical, rx_map[m]);
          if (!have_first[m]) begin
            first_word[m] = logical;
            have_first[m] = 1;
          end else begin
            if (m < active_modules() && state != LINK_RESET)
              slice_queue[m].push_back({logical, first_word[m]});
            have_first[m] = 0;
          end
        end else begin
          have_first[m] = 0;
        end
      end

      // Pacing: at most 16 valid words in any 18 link cycles
      for (int m = 0; m < active_modules(); m++) begin
        int total;
        total = 0;
        for (int k = 0; k < 18; k++)
          total += tx_window[k][m];
        if (total > 16 && pacing_check)
          fail($sformatf("module %0d sends %0d words in 18 link cycles", m, total));
      end
      if (state != LINK_RESET)
        assemble();
    endfunction
  endclass

endpackage
