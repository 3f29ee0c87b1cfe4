// -----------------------------------------------------------------------------
// module_tb.sv: self-checking testbench of the partition d2d_module
// -----------------------------------------------------------------------------

module module_tb;

  import d2d_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam bit [7:0]  RX_REPAIR     = 8'h00;
  localparam bit [7:0]  TX_REPAIR     = 8'h04;
  localparam bit [7:0]  PATTERN_CTRL  = 8'h08;
  localparam bit [7:0]  DESKEW_STATUS = 8'h0C;
  localparam bit [7:0]  LANE_ERRORS   = 8'h40;

  localparam bit [31:0] REPAIR_BITS   = 32'h0000_7F7F;
  localparam int        DEPTH         = DESKEW_DEPTH_DEFAULT;
  localparam real       SCAN_PERIOD   = 10.0;
  localparam longint    MAX_CYCLES    = 400_000;

  typedef bit [WORD_BITS-1:0]  word_t;
  typedef bit [PHY_BITS-1:0]   phy_t;
  typedef bit [SLICE_BITS-1:0] slice_t;

  typedef struct packed {
    bit     valid;
    word_t  word;
    phy_t   filler;
  } rx_entry_t;

  typedef struct packed {
    bit     valid;
    bit     mode;
    slice_t data;
  } slice_entry_t;

  typedef struct packed {
    bit     reload;
    bit     pattern;
    bit     second;
    phy_t   data;
  } tx_entry_t;

  typedef struct packed {
    bit        write;
    bit [7:0]  addr;
    bit [31:0] wdata;
  } cfg_job_t;

  typedef struct packed {
    phy_t        phy_tx_data;
    bit          phy_tx_valid;
    slice_t      half_rx_data;
    bit          half_rx_valid;
    bit          cfg_ack;
    bit [31:0]   cfg_rdata;
    bit          ctl_dsk_seen;
    bit          ctl_dsk_err;
  } outputs_t;

  // ===========================================================================
  // Ports of the partition
  // ===========================================================================

  logic                     clk_link = 0;
  logic                     rst_link_n = 0;
  logic                     rst_cfg_n = 0;
  logic [PHY_BITS-1:0]      phy_rx_data = '0;
  logic                     phy_rx_valid = 0;
  logic [PHY_BITS-1:0]      phy_tx_data;
  logic                     phy_tx_valid;
  logic [SLICE_BITS-1:0]    half_rx_data;
  logic                     half_rx_valid;
  logic [SLICE_BITS-1:0]    half_tx_data = '0;
  logic                     half_tx_valid = 0;
  logic                     half_tx_mode = 0;
  logic                     cfg_req = 0;
  logic                     cfg_write = 0;
  logic [7:0]               cfg_addr = '0;
  logic [31:0]              cfg_wdata = '0;
  logic                     cfg_ack;
  logic [31:0]              cfg_rdata;
  logic                     ctl_clk_en = 1;
  logic                     ctl_div_sync = 1;
  logic                     ctl_phase = 1;
  logic                     ctl_dsk_arm = 0;
  logic                     ctl_dsk_go = 0;
  logic                     ctl_dsk_seen;
  logic                     ctl_dsk_err;
  logic                     scan_clk = 0;
  logic                     scan_mode = 0;
  logic                     scan_en = 0;
  logic [MODULE_CHAINS-1:0] scan_in = '0;
  logic [MODULE_CHAINS-1:0] scan_out;

  d2d_module dut (
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .rst_cfg_n     (rst_cfg_n),
    .phy_rx_data   (phy_rx_data),
    .phy_rx_valid  (phy_rx_valid),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_valid  (phy_tx_valid),
    .half_rx_data  (half_rx_data),
    .half_rx_valid (half_rx_valid),
    .half_tx_data  (half_tx_data),
    .half_tx_valid (half_tx_valid),
    .half_tx_mode  (half_tx_mode),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .ctl_clk_en    (ctl_clk_en),
    .ctl_div_sync  (ctl_div_sync),
    .ctl_phase     (ctl_phase),
    .ctl_dsk_arm   (ctl_dsk_arm),
    .ctl_dsk_go    (ctl_dsk_go),
    .ctl_dsk_seen  (ctl_dsk_seen),
    .ctl_dsk_err   (ctl_dsk_err),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clock and watchdog
  // ===========================================================================

  real    period_ns = 0.88889;
  longint link_edges = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_link = ~clk_link;
    end
  end

  always @(posedge clk_link) begin
    link_edges++;
    if (link_edges > MAX_CYCLES) begin
      $display("ERROR watchdog: %0d link cycles without an end", link_edges);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string     test_name = "";
  longint    cycle = 0;
  int        errors = 0;
  longint    checks = 0;
  bit [63:0] rng_state = 64'h2545_F491_4F6C_DD1D;

  // Clocking as the partition should see it
  bit        judging = 0;
  bit        phase_known = 0;
  bit        scan_active = 0;
  bit        half_level = 0;
  bit        flit_level = 0;
  bit        half_rose = 0;
  bit        edge_enabled = 1;
  bit        flit_hold = 0;
  int        flit_hold_left = 0;
  int        sync_left = 0;
  bit        clock_want = 1;
  int        link_reset_age = 0;
  int        config_reset_age = 0;
  int        link_settle = 0;
  int        arm_age = 0;
  outputs_t  previous;

  // Register port
  cfg_job_t    cfg_jobs [$];
  bit [31:0]   cfg_results [$];
  cfg_job_t    cfg_current;
  int          cfg_state = 0;
  int          cfg_wait = 0;
  int          cfg_timeout = 12;
  bit          cfg_reset_seen = 0;
  bit [31:0]   rx_repair = '0;
  bit [31:0]   tx_repair = '0;

  // Transmit path
  slice_entry_t tx_queue [$];
  tx_entry_t    tx_expected [$];
  bit [22:0]    tx_history [PHY_LANES];
  bit           tx_second_due = 0;
  int           tx_pending = 0;
  longint       tx_words = 0;

  // Receive path
  rx_entry_t rx_queue [$];
  word_t     rx_expected [$];
  bit        rx_locked = 0;
  bit        rx_data_check = 1;
  bit        rx_count_check = 1;
  longint    rx_expected_total = 0;
  longint    seen_total = 0;
  longint    rx_slices = 0;

  // Deskew control of the top, with a second module lagging by skew cycles
  int        dsk_count = 0;
  int        dsk_lag_count = 0;
  bit        dsk_go_next = 0;
  bit        dsk_block = 0;
  bit        dsk_lag_on = 0;
  int        dsk_skew = 0;
  bit [63:0] seen_line = '0;

  // Lane pattern source and checker model
  bit        prbs_on = 0;
  int        prbs_gap_percent = 0;
  int        prbs_error_percent = 0;
  bit [33:0] stuck_low = '0;
  bit [33:0] stuck_high = '0;
  bit [22:0] rx_prbs [PHY_LANES];
  bit        check_model = 0;
  bit [22:0] lane_history [PHY_LANES];
  int        lane_held [PHY_LANES];
  int        lane_count [PHY_LANES];

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic word_t random_word();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic phy_t random_phy();
    return {random32(), random32(), random32(), random32(), random32()};
  endfunction

  function automatic outputs_t sample();
    outputs_t now;
    now.phy_tx_data   = phy_tx_data;
    now.phy_tx_valid  = phy_tx_valid;
    now.half_rx_data  = half_rx_data;
    now.half_rx_valid = half_rx_valid;
    now.cfg_ack       = cfg_ack;
    now.cfg_rdata     = cfg_rdata;
    now.ctl_dsk_seen  = ctl_dsk_seen;
    now.ctl_dsk_err   = ctl_dsk_err;
    return now;
  endfunction

  function automatic bit [SLICE_BITS+33:0] half_part(outputs_t outputs);
    return {outputs.half_rx_data, outputs.half_rx_valid, outputs.cfg_ack, outputs.cfg_rdata};
  endfunction

  // ===========================================================================
  // Lane repair and patterns
  // ===========================================================================

  // Failed physical lanes of a repair register value
  function automatic bit [PHY_LANES-1:0] failed_lanes(bit [31:0] repair);
    bit [5:0] fail0 = repair[5:0];
    bit       fail0_en = repair[6];
    bit [5:0] fail1 = repair[13:8];
    bit       fail1_en = repair[14];
    bit [PHY_LANES-1:0] failed = '0;
    if (fail0_en && fail0 < 6'(PHY_LANES))
      failed[fail0] = 1;
    if (fail0_en && fail1_en && fail1 > fail0 && fail1 < 6'(PHY_LANES))
      failed[fail1] = 1;
    return failed;
  endfunction

  // Logical word onto the physical lanes; failed and spare lanes carry filler
  function automatic phy_t place_word(word_t word, bit [31:0] repair, phy_t filler);
    bit [PHY_LANES-1:0] failed = failed_lanes(repair);
    phy_t phy = filler;
    int   logical = 0;
    for (int lane = 0; lane < PHY_LANES; lane++)
      if (!failed[lane] && logical < LANES) begin
        phy[LANE_BITS*lane +: LANE_BITS] = word[LANE_BITS*logical +: LANE_BITS];
        logical++;
      end
    return phy;
  endfunction

  // Logical word of a physical word, after the receive remap
  function automatic word_t take_word(phy_t phy, bit [31:0] repair);
    bit [PHY_LANES-1:0] failed = failed_lanes(repair);
    word_t word = '0;
    int    logical = 0;
    for (int lane = 0; lane < PHY_LANES; lane++)
      if (!failed[lane] && logical < LANES) begin
        word[LANE_BITS*logical +: LANE_BITS] = phy[LANE_BITS*lane +: LANE_BITS];
        logical++;
      end
    return word;
  endfunction

  // Next four bits of a PRBS-23 lane, first bit in bit 0
  function automatic bit [26:0] prbs_advance(bit [22:0] history);
    bit [3:0] bits;
    for (int index = 0; index < LANE_BITS; index++) begin
      bits[index] = history[22] ^ history[17];
      history     = {history[21:0], bits[index]};
    end
    return {history, bits};
  endfunction

  function automatic bit [22:0] lane_seed(int lane);
    return PRBS_SEED_BASE + 23'(lane);
  endfunction

  // Lane checker model: one valid word of a lane
  // against the bits held, returns {history, bits held, error}
  function automatic bit [28:0] checker_step(bit [22:0] history, bit [4:0] held, bit [3:0] bits);
    bit wrong = 0;
    for (int index = 0; index < LANE_BITS; index++) begin
      if (held >= 5'd23 && (bits[index] != (history[22] ^ history[17]) || history == '0))
        wrong = 1;
      history = {history[21:0], bits[index]};
      if (held < 5'd23)
        held++;
    end
    return {history, held, wrong};
  endfunction

  function automatic void checker_word(int lane, bit [3:0] bits);
    bit [28:0] next = checker_step(lane_history[lane], 5'(lane_held[lane]), bits);
    lane_history[lane] = next[28:6];
    lane_held[lane]    = int'(next[5:1]);
    if (next[0] && lane_count[lane] < 16'hFFFF)
      lane_count[lane]++;
  endfunction

  function automatic void checker_empty();
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      lane_history[lane] = '0;
      lane_held[lane]    = 0;
    end
  endfunction

  // ===========================================================================
  // Transmit model and checker
  // ===========================================================================

  function automatic void tx_reload();
    for (int lane = 0; lane < PHY_LANES; lane++)
      tx_history[lane] = lane_seed(lane);
  endfunction

  function automatic void tx_pattern_word(output phy_t word);
    bit [26:0] next;
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      next = prbs_advance(tx_history[lane]);
      tx_history[lane] = next[26:4];
      word[LANE_BITS*lane +: LANE_BITS] = next[3:0];
    end
  endfunction

  function automatic void tx_expect(slice_entry_t slice);
    tx_entry_t entry;
    if (link_settle > 0)
      return;
    if (!slice.mode && (tx_expected.size() == 0 || !tx_expected[$].reload)) begin
      entry = '0;
      entry.reload = 1;
      tx_expected.push_back(entry);
    end
    if (slice.valid) begin
      entry = '0;
      entry.pattern = slice.mode;
      entry.data    = slice.mode ? '0 : place_word(slice.data[WORD_BITS-1:0], tx_repair, '0);
      tx_expected.push_back(entry);
      tx_pending   += 2;
      entry.second  = 1;
      entry.data    = slice.mode ? '0 : place_word(slice.data[SLICE_BITS-1:WORD_BITS], tx_repair, '0);
      tx_expected.push_back(entry);
    end
  endfunction

  function automatic void tx_check(outputs_t now);
    tx_entry_t entry;
    phy_t      expected;
    if (!now.phy_tx_valid) begin
      if (tx_second_due)
        fail("second link word of a slice missing on phy_tx");
      tx_second_due = 0;
      return;
    end
    while (tx_expected.size() > 0 && tx_expected[0].reload) begin
      tx_reload();
      void'(tx_expected.pop_front());
    end
    if (tx_expected.size() == 0) begin
      fail("phy_tx_valid without a slice sent");
      tx_second_due = 0;
      return;
    end
    entry = tx_expected.pop_front();
    tx_pending--;
    if (entry.second != tx_second_due)
      fail($sformatf("phy_tx word %0d of a slice out of order", entry.second ? 2 : 1));
    tx_second_due = !entry.second;
    expected = entry.data;
    if (entry.pattern)
      tx_pattern_word(expected);
    checks++;
    if (now.phy_tx_data != expected)
      fail($sformatf("phy_tx_data %h, expected %h (mode %0d, word %0d)", now.phy_tx_data, expected,
                     entry.pattern, entry.second ? 2 : 1));
    tx_words++;
  endfunction

  // ===========================================================================
  // Receive model and checkers
  // ===========================================================================

  function automatic void rx_model(phy_t data);
    word_t word = take_word(data, rx_repair);
    if (!ctl_dsk_arm || link_settle > 0)
      return;
    if (arm_age < 3) begin
      fail("bench: valid word sent while ctl_dsk_arm settles");
      return;
    end
    if (!rx_locked && word == MARKER_WORD0)
      rx_locked = 1;
    if (rx_locked) begin
      rx_expected.push_back(word);
      rx_expected_total++;
    end
  endfunction

  function automatic void rx_flush();
    rx_expected.delete();
    rx_locked         = 0;
    rx_expected_total = 0;
    seen_total        = 0;
    dsk_count         = 0;
    dsk_lag_count     = 0;
    dsk_go_next       = 0;
    seen_line         = '0;
  endfunction

  function automatic void rx_source();
    rx_entry_t entry;
    bit [26:0] next;
    bit [3:0]  bits;
    int        lane;
    phy_t      data;
    if (rx_queue.size() > 0) begin
      entry = rx_queue.pop_front();
      data  = entry.valid ? place_word(entry.word, rx_repair, entry.filler) : entry.filler;
      phy_rx_valid = entry.valid;
      phy_rx_data  = data;
      if (entry.valid)
        rx_model(data);
    end else if (prbs_on && below(100) >= prbs_gap_percent) begin
      for (lane = 0; lane < PHY_LANES; lane++) begin
        next = prbs_advance(rx_prbs[lane]);
        rx_prbs[lane] = next[26:4];
        bits = next[3:0];
        if (stuck_low[lane])
          bits = 4'h0;
        if (stuck_high[lane])
          bits = 4'hF;
        data[LANE_BITS*lane +: LANE_BITS] = bits;
      end
      if (below(100) < prbs_error_percent) begin
        lane = LANE_BITS * below(PHY_LANES) + below(LANE_BITS);
        data[lane] = !data[lane];
      end
      phy_rx_valid = 1;
      phy_rx_data  = data;
    end else begin
      phy_rx_valid = 0;
      phy_rx_data  = random_phy();
    end
    if (phy_rx_valid && check_model)
      for (lane = 0; lane < PHY_LANES; lane++)
        checker_word(lane, phy_rx_data[LANE_BITS*lane +: LANE_BITS]);
  endfunction

  // Deskew control: counts ctl_dsk_seen and reads when every count is
  // nonzero, registered as in the top, so the round trip is two link cycles
  function automatic void deskew_control(outputs_t now);
    int  count_in;
    int  lag_in;
    bit  go;
    ctl_dsk_go = dsk_go_next;
    seen_line  = {seen_line[62:0], now.ctl_dsk_seen};
    if (!ctl_dsk_arm || !rst_link_n) begin
      dsk_count     = 0;
      dsk_lag_count = 0;
      dsk_go_next   = 0;
      return;
    end
    count_in = dsk_count + int'(now.ctl_dsk_seen);
    lag_in   = dsk_lag_count + int'(seen_line[dsk_skew]);
    go       = count_in != 0 && (!dsk_lag_on || lag_in != 0) && !dsk_block;
    dsk_count     = count_in - int'(go);
    dsk_lag_count = dsk_lag_on ? lag_in - int'(go) : 0;
    dsk_go_next   = go;
  endfunction

  function automatic void rx_check(outputs_t now);
    word_t first;
    word_t second;
    if (!now.half_rx_valid)
      return;
    rx_slices++;
    if (!rx_data_check)
      return;
    if (rx_expected.size() < 2) begin
      fail("half_rx_valid without two words received from the marker on");
      return;
    end
    first  = rx_expected.pop_front();
    second = rx_expected.pop_front();
    checks++;
    if (now.half_rx_data != {second, first})
      fail($sformatf("half_rx_data %h, expected %h", now.half_rx_data, {second, first}));
  endfunction

  // ===========================================================================
  // Register port master
  // ===========================================================================

  // Driven as a mod_half register of the top: what it sees at the end of one
  // cycle reaches the port in the next
  localparam int CFG_IDLE = 0;
  localparam int CFG_WAIT = 1;
  localparam int CFG_HOLD = 2;
  localparam int CFG_GAP  = 3;

  function automatic void cfg_start();
    cfg_current = cfg_jobs.pop_front();
    cfg_req     = 1;
    cfg_write   = cfg_current.write;
    cfg_addr    = cfg_current.addr;
    cfg_wdata   = cfg_current.wdata;
    cfg_wait    = 0;
    cfg_reset_seen = config_reset_age > 0;
    cfg_state   = CFG_WAIT;
  endfunction

  function automatic void cfg_agent(outputs_t now);
    bit [31:0] filler;
    case (cfg_state)
      CFG_IDLE: begin
        if (judging && now.cfg_ack)
          fail("cfg_ack without a request");
        if (cfg_jobs.size() > 0)
          cfg_start();
      end
      CFG_WAIT: begin
        cfg_reset_seen |= config_reset_age > 0;
        if (now.cfg_ack) begin
          if (cfg_wait != 1 && !cfg_reset_seen)
            fail($sformatf("cfg_ack in mod_half cycle %0d after the request, 2 expected", cfg_wait + 1));
          cfg_results.push_back(now.cfg_rdata);
          cfg_state = CFG_HOLD;
        end else if (config_reset_age == 0 && cfg_wait >= cfg_timeout) begin
          fail($sformatf("no cfg_ack within %0d mod_half cycles (address %h)", cfg_timeout, cfg_current.addr));
          cfg_results.push_back('0);
          cfg_req   = 0;
          cfg_state = CFG_GAP;
        end else begin
          cfg_wait++;
        end
      end
      CFG_HOLD: begin
        if (now.cfg_ack)
          fail("cfg_ack longer than one cycle");
        filler    = random32();
        cfg_req   = 0;
        cfg_write = filler[8];
        cfg_addr  = filler[7:0];
        cfg_wdata = random32();
        cfg_state = CFG_GAP;
      end
      default: begin
        if (now.cfg_ack)
          fail("second cfg_ack for one request");
        cfg_state = CFG_IDLE;
        if (cfg_jobs.size() > 0)
          cfg_start();
      end
    endcase
  endfunction

  // ===========================================================================
  // Cycle step: sampled and driven at the falling edge of clk_link
  // ===========================================================================

  function automatic void edge_passed();
    bit level;
    edge_enabled = ctl_clk_en;
    half_rose    = 0;
    if (ctl_clk_en) begin
      level     = ctl_div_sync ? ctl_phase : !half_level;
      half_rose = level && !half_level;
      half_level = level;
      if (ctl_div_sync)
        phase_known = 1;
    end
    if (!flit_hold)
      flit_level = !flit_level;
    link_reset_age   = rst_link_n ? 0 : link_reset_age + 1;
    config_reset_age = rst_cfg_n ? 0 : config_reset_age + 1;
    arm_age          = ctl_dsk_arm ? arm_age + 1 : 0;
    if (!rst_link_n)
      link_settle = 8;
    else if (link_settle > 0)
      link_settle--;
  endfunction

  function automatic void monitor(outputs_t now);
    if (!judging)
      return;
    if ($isunknown({phy_tx_valid, half_rx_valid, cfg_ack, ctl_dsk_seen, ctl_dsk_err}))
      fail("unknown value on a valid, acknowledge or deskew output");
    if (!edge_enabled && now != previous)
      fail("output changed at a link edge while ctl_clk_en was 0");
    if (phase_known && !half_rose && half_part(now) != half_part(previous))
      fail("half_ or cfg_ output changed at a link edge where mod_half does not rise");
    if (link_reset_age >= 4 && (now.phy_tx_valid || now.ctl_dsk_seen || now.ctl_dsk_err))
      fail($sformatf("phy_tx_valid %b ctl_dsk_seen %b ctl_dsk_err %b in link reset",
                     now.phy_tx_valid, now.ctl_dsk_seen, now.ctl_dsk_err));
    if (link_reset_age >= 6 && now.half_rx_valid)
      fail("half_rx_valid in link reset");
    if (config_reset_age >= 6 && now.cfg_ack)
      fail("cfg_ack in configuration reset");
    checks++;
  endfunction

  function automatic void clock_control();
    bit next_level;
    if (clock_want != ctl_clk_en && !flit_level) begin
      ctl_clk_en = clock_want;
      if (clock_want)
        sync_left = 8;
    end
    flit_hold = flit_hold_left > 0;
    if (flit_hold)
      flit_hold_left--;
    ctl_div_sync = !rst_link_n || sync_left > 0;
    if (sync_left > 0)
      sync_left--;
    ctl_phase = flit_hold ? flit_level : !flit_level;
  endfunction

  function automatic bit rise_ahead();
    return ctl_clk_en && !half_level && (ctl_div_sync ? ctl_phase : 1'b1);
  endfunction

  function automatic void tx_feed();
    slice_entry_t slice;
    if (tx_queue.size() > 0) begin
      slice = tx_queue.pop_front();
    end else begin
      slice.valid = 0;
      slice.mode  = 0;
      slice.data  = {random_word(), random_word()};
    end
    half_tx_valid = slice.valid;
    half_tx_mode  = slice.mode;
    half_tx_data  = slice.data;
    tx_expect(slice);
  endfunction

  event stepped;

  always @(negedge clk_link) begin
    if (!scan_active)
      cycle_work();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  function automatic void cycle_work();
    outputs_t now;
    cycle++;
    edge_passed();
    now = sample();
    monitor(now);
    previous = now;

    // Link-rate agents
    if (!rst_link_n) begin
      rx_flush();
      tx_expected.delete();
      tx_pending    = 0;
      tx_second_due = 0;
      tx_reload();
    end
    if (now.ctl_dsk_seen)
      seen_total++;
    if (judging && rx_count_check && seen_total > rx_expected_total)
      fail($sformatf("ctl_dsk_seen pulse %0d for %0d words sent from the marker on", seen_total, rx_expected_total));
    deskew_control(now);
    if (judging)
      tx_check(now);
    rx_source();

    // Half-rate agents, at the end of a mod_half cycle
    clock_control();
    if (rise_ahead()) begin
      if (judging)
        rx_check(now);
      cfg_agent(now);
      tx_feed();
    end
  endfunction

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // ===========================================================================
  // Test tasks
  // ===========================================================================

  task automatic start_up();
    judging     = 0;
    phase_known = 0;
    scan_active = 0;
    scan_mode   = 0;
    scan_en     = 0;
    scan_clk    = 0;
    clock_want  = 1;
    ctl_clk_en  = 1;
    ctl_dsk_arm = 0;
    rst_link_n  = 0;
    rst_cfg_n   = 0;
    cfg_jobs.delete();
    cfg_results.delete();
    cfg_state   = CFG_IDLE;
    cfg_req     = 0;
    tx_queue.delete();
    rx_queue.delete();
    rx_repair   = '0;
    tx_repair   = '0;
    checker_empty();
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      lane_count[lane] = 0;
      rx_prbs[lane]    = 23'h7FFFFF - 23'(lane * 977);
    end
    run(12);
    rst_link_n = 1;
    rst_cfg_n  = 1;
    run(16);
    judging = 1;
  endtask

  task automatic cfg_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    cfg_job_t job;
    job.write = write;
    job.addr  = addr;
    job.wdata = wdata;
    cfg_jobs.push_back(job);
    while (cfg_results.size() == 0)
      step();
    rdata = cfg_results.pop_front();
  endtask

  task automatic cfg_write_reg(bit [7:0] addr, bit [31:0] wdata);
    bit [31:0] ignored;
    cfg_access(1, addr, wdata, ignored);
  endtask

  task automatic expect_read(bit [7:0] addr, bit [31:0] value, string what);
    bit [31:0] rdata;
    cfg_access(0, addr, random32(), rdata);
    checks++;
    if (rdata != value)
      fail($sformatf("%s: offset %h reads %h, expected %h", what, addr, rdata, value));
  endtask

  task automatic set_rx_repair(bit [31:0] value);
    cfg_write_reg(RX_REPAIR, value);
    rx_repair = value & REPAIR_BITS;
    run(4);
  endtask

  task automatic set_tx_repair(bit [31:0] value);
    cfg_write_reg(TX_REPAIR, value);
    tx_repair = value & REPAIR_BITS;
    run(4);
  endtask

  task automatic set_check(bit enable);
    cfg_write_reg(PATTERN_CTRL, 32'(enable));
    run(8);
    check_model = enable;
    if (!enable)
      checker_empty();
  endtask

  function automatic void push_slice(bit valid, bit mode, slice_t data);
    slice_entry_t slice;
    slice.valid = valid;
    slice.mode  = mode;
    slice.data  = data;
    tx_queue.push_back(slice);
  endfunction

  task automatic tx_drain();
    int waited = 0;
    while ((tx_queue.size() > 0 || tx_pending > 0) && waited < 400) begin
      step();
      waited++;
    end
    if (tx_pending > 0)
      fail($sformatf("%0d link words sent on half_tx never left on phy_tx", tx_pending));
    run(8);
  endtask

  function automatic void push_rx(bit valid, word_t word);
    rx_entry_t entry;
    entry.valid  = valid;
    entry.word   = word;
    entry.filler = random_phy();
    rx_queue.push_back(entry);
  endfunction

  // Valid words with gaps: none, one in nine at a fixed phase, or random
  function automatic void push_rx_words(int count, int gaps);
    word_t word;
    for (int index = 0; index < count; index++) begin
      if ((gaps == 1 && index % 8 == 3) || (gaps == 2 && below(100) < 25))
        push_rx(0, '0);
      do
        word = random_word();
      while (word == MARKER_WORD0);
      push_rx(1, word);
    end
  endfunction

  task automatic rx_drain();
    int waited = 0;
    while ((rx_queue.size() > 0 || seen_total != rx_expected_total || dsk_count != 0 || rx_expected.size() > 1)
           && waited < 400) begin
      step();
      waited++;
    end
    run(8);
    checks++;
    if (rx_count_check && seen_total != rx_expected_total)
      fail($sformatf("%0d ctl_dsk_seen pulses for %0d words from the marker on", seen_total, rx_expected_total));
    if (rx_data_check && rx_expected.size() > 1)
      fail($sformatf("%0d received words never left on half_rx", rx_expected.size()));
  endtask

  task automatic rx_send();
    while (rx_queue.size() > 0)
      step();
    run(6);
  endtask

  task automatic arm(bit value);
    ctl_dsk_arm = value;
    run(6);
    if (!value)
      rx_flush();
  endtask

  task automatic read_counters(string what);
    for (int lane = 0; lane < PHY_LANES; lane++)
      expect_read(LANE_ERRORS + 8'(4 * lane), 32'(lane_count[lane]), $sformatf("%s, lane %0d", what, lane));
  endtask

  task automatic prbs_run(int cycles);
    prbs_on = 1;
    run(cycles);
    prbs_on = 0;
    run(8);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Repair register values: none, one lane, two lanes, and entries to ignore
  bit [31:0] repair_list [13] = '{
    32'h0000_0000, 32'h0000_0040, 32'h0000_0045, 32'h0000_0061, 32'h0000_0060,
    32'h0000_5443, 32'h0000_605F, 32'h0000_4140, 32'h0000_4754, 32'h0000_4C09,
    32'h0000_4C4C, 32'h0000_6160, 32'hFFFF_C9C5
  };

  task automatic test_registers();
    bit [31:0] value;
    bit [7:0]  unmapped [7] = '{8'h10, 8'h14, 8'h20, 8'h3C, 8'hC8, 8'hCC, 8'hFC};
    start_up();

    // Reset values
    expect_read(RX_REPAIR, 0, "after reset");
    expect_read(TX_REPAIR, 0, "after reset");
    expect_read(PATTERN_CTRL, 0, "after reset");
    expect_read(DESKEW_STATUS, 0, "after reset");
    read_counters("after reset");

    // Read and write
    for (int round = 0; round < 8; round++) begin
      value = round == 0 ? 32'hFFFF_FFFF : random32();
      cfg_write_reg(RX_REPAIR, value);
      cfg_write_reg(TX_REPAIR, ~value);
      cfg_write_reg(PATTERN_CTRL, value);
      expect_read(RX_REPAIR, value & REPAIR_BITS, "RX_REPAIR");
      expect_read(TX_REPAIR, ~value & REPAIR_BITS, "TX_REPAIR");
      expect_read(PATTERN_CTRL, value & 32'h1, "PATTERN_CTRL");
    end
    cfg_write_reg(RX_REPAIR | 8'h3, 32'h0000_1B05);
    expect_read(RX_REPAIR | 8'h2, 32'h0000_1B05, "byte address bits [1:0] ignored");
    cfg_write_reg(DESKEW_STATUS, 32'hFFFF_FFFF);
    expect_read(DESKEW_STATUS, 0, "DESKEW_STATUS read-only");

    // Unmapped offsets read 0 and ignore writes
    cfg_write_reg(TX_REPAIR, 32'h0000_2A11);
    cfg_write_reg(PATTERN_CTRL, 1);
    foreach (unmapped[index]) begin
      cfg_write_reg(unmapped[index], 32'hFFFF_FFFF);
      expect_read(unmapped[index], 0, "unmapped offset");
    end
    expect_read(RX_REPAIR, 32'h0000_1B05, "after writes to unmapped offsets");
    expect_read(TX_REPAIR, 32'h0000_2A11, "after writes to unmapped offsets");
    expect_read(PATTERN_CTRL, 1, "after writes to unmapped offsets");

    // Requests with the shortest gap between them
    for (int index = 0; index < 6; index++)
      cfg_jobs.push_back({1'b1, RX_REPAIR, 32'(index * 32'h0101)});
    for (int index = 0; index < 6; index++)
      cfg_jobs.push_back({1'b0, RX_REPAIR, 32'h0});
    while (cfg_results.size() < 12)
      step();
    checks++;
    if (cfg_results[11] != 32'h0000_0505)
      fail($sformatf("RX_REPAIR after a burst of writes reads %h, expected 00000505", cfg_results[11]));
    cfg_results.delete();

    // The link reset keeps the registers and leaves the port working
    rst_link_n = 0;
    run(6);
    expect_read(RX_REPAIR, 32'h0000_0505, "under rst_link_n");
    cfg_write_reg(TX_REPAIR, 32'h0000_3F7F);
    expect_read(TX_REPAIR, 32'h0000_3F7F, "written under rst_link_n");
    rst_link_n = 1;
    run(10);
    expect_read(PATTERN_CTRL, 1, "after rst_link_n");
    expect_read(TX_REPAIR, 32'h0000_3F7F, "after rst_link_n");

    // The configuration reset clears them; a request held across it is
    // served once it has ended
    cfg_timeout = 40;
    cfg_jobs.push_back({1'b1, PATTERN_CTRL, 32'h0});
    step();
    rst_cfg_n = 0;
    run(10);
    rst_cfg_n = 1;
    while (cfg_results.size() == 0)
      step();
    cfg_results.delete();
    cfg_timeout = 12;
    expect_read(RX_REPAIR, 0, "after rst_cfg_n");
    expect_read(TX_REPAIR, 0, "after rst_cfg_n");
    expect_read(PATTERN_CTRL, 0, "write held across rst_cfg_n");
    cfg_jobs.push_back({1'b1, PATTERN_CTRL, 32'h1});
    step();
    rst_cfg_n = 0;
    run(10);
    rst_cfg_n = 1;
    cfg_timeout = 40;
    while (cfg_results.size() == 0)
      step();
    cfg_results.delete();
    cfg_timeout = 12;
    expect_read(PATTERN_CTRL, 1, "write held across rst_cfg_n");
  endtask

  task automatic test_transmit();
    start_up();

    // Data mode under each repair map, back to back and with gaps
    foreach (repair_list[index]) begin
      set_tx_repair(repair_list[index]);
      for (int count = 0; count < 24; count++)
        push_slice(index % 2 == 0 || below(100) < 75, 0, {random_word(), random_word()});
      tx_drain();
    end
    for (int round = 0; round < 4; round++) begin
      bit [5:0] fail0 = 6'(below(PHY_LANES - 1));
      bit [5:0] fail1 = fail0 + 6'(1 + below(PHY_LANES - 1 - int'(fail0)));
      set_tx_repair({17'h0, 1'b1, fail1, 1'b0, 1'b1, fail0});
      for (int count = 0; count < 24; count++)
        push_slice(1, 0, {random_word(), random_word()});
      tx_drain();
    end

    // Lane patterns, seeded while in data mode, held through empty slices
    set_tx_repair(0);
    for (int count = 0; count < 40; count++)
      push_slice(1, 1, {random_word(), random_word()});
    for (int count = 0; count < 40; count++)
      push_slice(below(100) < 60, 1, {random_word(), random_word()});
    tx_drain();
    push_slice(0, 0, '0);
    for (int count = 0; count < 20; count++)
      push_slice(1, 1, '0);
    push_slice(1, 0, {random_word(), random_word()});
    for (int count = 0; count < 20; count++)
      push_slice(1, 1, '0);
    tx_drain();

    // Spare and failed lanes carry their own pattern too
    set_tx_repair(32'h0000_5145);
    push_slice(0, 0, '0);
    for (int count = 0; count < 30; count++)
      push_slice(1, 1, '0);
    for (int count = 0; count < 10; count++)
      push_slice(1, 0, {random_word(), random_word()});
    tx_drain();
  endtask

  task automatic test_lanes();
    start_up();

    // Checking off: nothing counted
    prbs_error_percent = 50;
    prbs_gap_percent   = 11;
    prbs_run(200);
    read_counters("check_en 0");

    // Clean patterns
    set_check(1);
    prbs_error_percent = 0;
    prbs_run(400);
    read_counters("clean patterns");

    // Single bit errors
    prbs_error_percent = 8;
    prbs_run(600);
    read_counters("bit errors");

    // Lanes stuck at 0 and at 1
    stuck_low[7]   = 1;
    stuck_high[30] = 1;
    prbs_run(150);
    stuck_low  = '0;
    stuck_high = '0;
    prbs_run(100);
    read_counters("stuck lanes");

    // Clearing check_en keeps the counts and empties the history
    set_check(0);
    prbs_error_percent = 30;
    prbs_run(100);
    read_counters("after check_en cleared");
    set_check(1);
    prbs_error_percent = 5;
    prbs_run(300);
    read_counters("after check_en set again");

    // A write clears one counter
    cfg_write_reg(LANE_ERRORS + 8'(4 * 7), 32'hFFFF_FFFF);
    lane_count[7] = 0;
    cfg_write_reg(LANE_ERRORS + 8'(4 * 33), 32'h0);
    lane_count[33] = 0;
    read_counters("after counter writes");

    // Saturation at 0xFFFF
    prbs_error_percent = 0;
    prbs_gap_percent   = 0;
    stuck_low[2]       = 1;
    prbs_run(65_600);
    stuck_low = '0;
    checks++;
    if (lane_count[2] != 16'hFFFF)
      fail("bench: saturation run too short");
    read_counters("saturated");
  endtask

  task automatic test_receive();
    start_up();

    // Not armed: nothing is written
    push_rx(1, MARKER_WORD0);
    push_rx_words(6, 0);
    push_rx(1, MARKER_WORD0);
    run(24);
    checks++;
    if (seen_total != 0 || rx_slices != 0)
      fail("deskew buffer written while ctl_dsk_arm is 0");

    // Armed: words ahead of the marker are not written, then every valid word
    arm(1);
    push_rx_words(5, 0);
    push_rx(1, MARKER_WORD1);
    push_rx(1, MARKER_WORD0 ^ (128'h1 << 77));
    push_rx(1, MARKER_WORD0 ^ (128'h8 << 124));
    push_rx(0, '0);
    run(24);
    checks++;
    if (seen_total != 0 || rx_slices != 0)
      fail("deskew buffer written ahead of the marker");
    push_rx(1, MARKER_WORD0);
    push_rx_words(60, 2);
    rx_drain();
    expect_read(DESKEW_STATUS, 32'h1, "locked and drained");

    // A second marker in the stream is an ordinary word
    push_rx(1, MARKER_WORD0);
    push_rx_words(21, 1);
    rx_drain();

    // Disarmed: the buffer is emptied and nothing more is written
    arm(0);
    expect_read(DESKEW_STATUS, 0, "disarmed");
    push_rx(1, MARKER_WORD0);
    push_rx_words(8, 0);
    run(24);
    checks++;
    if (seen_total != 0)
      fail("deskew buffer written after ctl_dsk_arm fell");

    // The marker is found after the receive remap
    foreach (repair_list[index]) begin
      set_rx_repair(repair_list[index]);
      arm(1);
      push_rx_words(3, 0);
      push_rx(1, MARKER_WORD0);
      push_rx_words(24, index % 3);
      rx_drain();
      arm(0);
    end
    set_rx_repair(0);

    // Occupancy while the reads are held back
    arm(1);
    dsk_block = 1;
    push_rx(1, MARKER_WORD0);
    push_rx_words(6, 2);
    run(30);
    expect_read(DESKEW_STATUS, 32'h71, "seven words held");
    dsk_block = 0;
    rx_drain();
    expect_read(DESKEW_STATUS, 32'h1, "held words read");

    // A skew of DESKEW_DEPTH - 2 link cycles is absorbed
    dsk_lag_on = 1;
    dsk_skew   = DEPTH - 2;
    seen_line  = '0;
    push_rx_words(160, 0);
    push_rx_words(90, 1);
    rx_drain();
    expect_read(DESKEW_STATUS, 32'h1, "after a skew of DESKEW_DEPTH - 2");
    checks++;
    if (ctl_dsk_err)
      fail("ctl_dsk_err at a skew of DESKEW_DEPTH - 2");
    dsk_lag_on = 0;
    arm(0);
  endtask

  task automatic test_overflow();
    longint seen_at_error;
    start_up();

    // A full buffer is not an error
    arm(1);
    dsk_block = 1;
    push_rx(1, MARKER_WORD0);
    push_rx_words(DEPTH - 1, 0);
    run(20);
    checks++;
    if (ctl_dsk_err)
      fail("ctl_dsk_err with DESKEW_DEPTH words in the buffer");
    expect_read(DESKEW_STATUS, 32'((DEPTH << 4) | 1), "full buffer");

    // One more write overflows, and the error is held until ctl_dsk_arm falls
    push_rx_words(1, 0);
    run(6);
    checks++;
    if (ctl_dsk_err !== 1)
      fail("no ctl_dsk_err after a write to a full buffer");
    rx_count_check = 0;
    rx_data_check  = 0;
    seen_at_error  = seen_total;
    push_rx_words(5, 0);
    run(10);
    expect_read(DESKEW_STATUS, 32'((DEPTH << 4) | 3), "after overflow, occupancy at most DESKEW_DEPTH");
    dsk_block = 0;
    push_rx_words(30, 2);
    for (int count = 0; count < 60; count++) begin
      step();
      if (ctl_dsk_err !== 1)
        fail("ctl_dsk_err fell while ctl_dsk_arm is 1");
    end
    checks++;
    if (seen_total != seen_at_error)
      fail($sformatf("%0d ctl_dsk_seen pulses after the overflow", seen_total - seen_at_error));
    arm(0);
    checks++;
    if (ctl_dsk_err !== 0)
      fail("ctl_dsk_err held after ctl_dsk_arm fell");
    expect_read(DESKEW_STATUS, 0, "after ctl_dsk_arm fell");

    // Armed again, the partition works as before
    rx_count_check = 1;
    rx_data_check  = 1;
    arm(1);
    push_rx_words(4, 0);
    push_rx(1, MARKER_WORD0);
    push_rx_words(40, 2);
    rx_drain();
    expect_read(DESKEW_STATUS, 32'h1, "armed again after an overflow");
  endtask

  task automatic test_resets();
    start_up();

    // Registers and counters to keep
    set_rx_repair(32'h0000_4A43);
    set_tx_repair(32'h0000_5C5A);
    set_check(1);
    stuck_low[11] = 1;
    prbs_run(40);
    stuck_low = '0;
    set_check(0);

    // Locked, with words in the buffer
    arm(1);
    push_rx_words(2, 0);
    push_rx(1, MARKER_WORD0);
    push_rx_words(30, 2);
    rx_drain();
    dsk_block = 1;
    push_rx_words(3, 0);
    run(12);
    expect_read(DESKEW_STATUS, 32'h31, "three words held before rst_link_n");

    // The link reset clears the deskew while ctl_dsk_arm stays 1
    rst_link_n = 0;
    run(6);
    expect_read(DESKEW_STATUS, 0, "under rst_link_n with ctl_dsk_arm at 1");
    push_slice(1, 0, {random_word(), random_word()});
    push_slice(1, 1, '0);
    push_rx_words(6, 0);
    run(16);
    expect_read(RX_REPAIR, 32'h0000_4A43, "under rst_link_n");
    expect_read(TX_REPAIR, 32'h0000_5C5A, "under rst_link_n");
    expect_read(PATTERN_CTRL, 0, "under rst_link_n");
    read_counters("under rst_link_n");
    rst_link_n = 1;
    dsk_block  = 0;
    run(12);

    // After it, the partition hunts for the marker again
    expect_read(DESKEW_STATUS, 0, "after rst_link_n with ctl_dsk_arm at 1");
    push_rx_words(12, 1);
    run(20);
    checks++;
    if (seen_total != 0)
      fail("words ahead of the marker written after rst_link_n");
    push_rx(1, MARKER_WORD0);
    push_rx_words(40, 2);
    rx_drain();
    expect_read(DESKEW_STATUS, 32'h1, "locked after rst_link_n");
    for (int count = 0; count < 8; count++)
      push_slice(1, 0, {random_word(), random_word()});
    tx_drain();

    // The link reset clears a deskew error
    dsk_block = 1;
    push_rx_words(DEPTH + 1, 0);
    rx_send();
    checks++;
    if (ctl_dsk_err !== 1)
      fail("no ctl_dsk_err after a write to a full buffer");
    rst_link_n = 0;
    run(8);
    rst_link_n = 1;
    dsk_block  = 0;
    run(12);
    checks++;
    if (ctl_dsk_err !== 0)
      fail("ctl_dsk_err after rst_link_n");
    expect_read(DESKEW_STATUS, 0, "deskew error cleared by rst_link_n");
    push_rx(1, MARKER_WORD0);
    push_rx_words(20, 0);
    rx_drain();

    // The configuration reset clears registers and counters, not the deskew
    rst_cfg_n = 0;
    run(10);
    rst_cfg_n = 1;
    run(4);
    rx_repair = '0;
    tx_repair = '0;
    for (int lane = 0; lane < PHY_LANES; lane++)
      lane_count[lane] = 0;
    expect_read(RX_REPAIR, 0, "after rst_cfg_n");
    expect_read(TX_REPAIR, 0, "after rst_cfg_n");
    expect_read(PATTERN_CTRL, 0, "after rst_cfg_n");
    read_counters("after rst_cfg_n");
    expect_read(DESKEW_STATUS, 32'h1, "deskew kept through rst_cfg_n");
  endtask

  task automatic test_clocks();
    start_up();
    set_tx_repair(32'h0000_0043);
    cfg_write_reg(PATTERN_CTRL, 1);

    // Stopped clock: no output moves, registers are kept
    for (int round = 0; round < 3; round++) begin
      for (int count = 0; count < 6; count++)
        push_slice(1, 0, {random_word(), random_word()});
      tx_drain();
      clock_want = 0;
      run(20 + round * 7);
      checks++;
      if (ctl_clk_en !== 0)
        fail("bench: clock not stopped");
      clock_want = 1;
      run(12);
      expect_read(TX_REPAIR, 32'h0000_0043, "after a clock stop");
      expect_read(PATTERN_CTRL, 1, "after a clock stop");
    end

    // Receive path across a stop
    arm(1);
    push_rx(1, MARKER_WORD0);
    push_rx_words(17, 0);
    rx_drain();
    clock_want = 0;
    run(16);
    clock_want = 1;
    run(12);
    push_rx_words(30, 2);
    rx_drain();
    arm(0);

    // mod_half takes ctl_phase while ctl_div_sync is 1: the emulated top's
    // flit clock skips edges under the link reset, as it does under rst_n
    for (int hold = 1; hold <= 3; hold++) begin
      rst_link_n = 0;
      run(4);
      flit_hold_left = hold;
      run(8);
      rst_link_n = 1;
      run(12);
      expect_read(TX_REPAIR, 32'h0000_0043, "after a phase change");
      for (int count = 0; count < 10; count++)
        push_slice(below(100) < 80, 0, {random_word(), random_word()});
      tx_drain();
      arm(1);
      push_rx(1, MARKER_WORD0);
      push_rx_words(25, 2);
      rx_drain();
      arm(0);
    end
  endtask

  // Scan mode: clocks from scan_clk alone, inputs changed while it is low
  outputs_t scan_low;

  task automatic scan_cycle(output outputs_t high);
    outputs_t earlier;
    outputs_t during;
    outputs_t later;
    earlier = sample();
    checks++;
    if (earlier != scan_low)
      fail("output changed in scan mode without a scan_clk edge");
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1;
    #(SCAN_PERIOD / 8.0);
    high = sample();
    #(SCAN_PERIOD / 4.0);
    during = sample();
    if (during != high)
      fail("output changed in scan mode while scan_clk was high");
    #(SCAN_PERIOD / 8.0);
    scan_clk = 0;
    #(SCAN_PERIOD / 8.0);
    later = sample();
    if (later != during)
      fail("output changed in scan mode at a falling edge of scan_clk");
    #(SCAN_PERIOD / 8.0);
    scan_low = sample();
  endtask

  task automatic scan_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    outputs_t high;
    bit       acked = 0;
    cfg_req   = 1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    for (int count = 0; count < 6 && !acked; count++) begin
      scan_cycle(high);
      acked = high.cfg_ack;
      if (acked && count != 1)
        fail($sformatf("cfg_ack in scan_clk cycle %0d after the request in scan mode, 2 expected", count + 1));
    end
    checks++;
    if (!acked)
      fail($sformatf("no cfg_ack in scan mode (offset %h)", addr));
    rdata = high.cfg_rdata;
    scan_cycle(high);
    if (high.cfg_ack)
      fail("cfg_ack longer than one cycle in scan mode");
    cfg_req = 0;
    scan_cycle(high);
    if (high.cfg_ack)
      fail("second cfg_ack in scan mode");
  endtask

  task automatic test_scan();
    outputs_t  high;
    bit [31:0] rdata;
    bit        sent = 0;
    start_up();
    set_rx_repair(32'h0000_4B06);
    cfg_write_reg(PATTERN_CTRL, 1);
    run(6);

    // Into scan mode with scan_clk low, in the low phase of clk_link
    judging     = 0;
    scan_active = 1;
    scan_en     = 0;
    scan_mode   = 1;
    #(period_ns / 8.0);
    scan_low = sample();
    repeat (3)
      scan_cycle(high);

    // Register port clocked by scan_clk
    scan_access(0, RX_REPAIR, '0, rdata);
    if (rdata != 32'h0000_4B06)
      fail($sformatf("RX_REPAIR reads %h in scan mode, expected 00004b06", rdata));
    scan_access(1, PATTERN_CTRL, 32'h0, rdata);
    scan_access(0, PATTERN_CTRL, '0, rdata);
    if (rdata != 0)
      fail($sformatf("PATTERN_CTRL reads %h in scan mode after a write of 0", rdata));

    // ctl_clk_en does not stop scan_clk
    ctl_clk_en = 0;
    scan_access(0, RX_REPAIR, '0, rdata);
    if (rdata != 32'h0000_4B06)
      fail($sformatf("RX_REPAIR reads %h in scan mode with ctl_clk_en at 0", rdata));

    // Transmit path clocked by scan_clk
    half_tx_valid = 1;
    half_tx_mode  = 0;
    half_tx_data  = {random_word(), random_word()};
    scan_cycle(high);
    half_tx_valid = 0;
    for (int count = 0; count < 4; count++) begin
      scan_cycle(high);
      sent |= high.phy_tx_valid;
    end
    checks++;
    if (!sent)
      fail("no phy_tx_valid from a half_tx slice in scan mode");

    // Back to function, with every reset
    @(negedge clk_link);
    scan_mode  = 0;
    ctl_clk_en = 1;
    start_up();
    expect_read(RX_REPAIR, 0, "after scan mode and reset");
    cfg_write_reg(RX_REPAIR, 32'h0000_0021);
    expect_read(RX_REPAIR, 32'h0000_0021, "in function after scan mode");
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int seed = 1;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      rng_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    tx_reload();

    case (test_name)
      "registers": test_registers();
      "transmit":  test_transmit();
      "lanes":     test_lanes();
      "receive":   test_receive();
      "overflow":  test_overflow();
      "resets":    test_resets();
      "clocks":    test_clocks();
      "scan":      test_scan();
      default:     fail($sformatf("unknown test '%s'", test_name));
    endcase

    run(4);
    $display("test %s: %0d checks, %0d link words sent, %0d slices received, %0d cycles",
             test_name, checks, tx_words, rx_slices, cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
