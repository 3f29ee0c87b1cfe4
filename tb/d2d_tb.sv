// -----------------------------------------------------------------------------
// d2d_tb.sv: self-checking testbench of the adapter
// -----------------------------------------------------------------------------

module d2d_tb;

  import d2d_pkg::*;
  import d2d_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam bit [15:0] REG_ID             = 16'h0000;
  localparam bit [15:0] REG_LINK_CTRL      = 16'h0004;
  localparam bit [15:0] REG_LINK_STATUS    = 16'h0008;
  localparam bit [15:0] REG_EVENTS         = 16'h000C;
  localparam bit [15:0] REG_TRAIN_LEN      = 16'h0010;
  localparam bit [15:0] REG_REPLAY_TIMEOUT = 16'h0014;
  localparam bit [15:0] REG_CRC_ERRORS     = 16'h0018;
  localparam bit [15:0] REG_NAKS_SENT      = 16'h001C;
  localparam bit [15:0] REG_REPLAYS        = 16'h0020;
  localparam bit [15:0] REG_LOST_FLITS     = 16'h0024;

  localparam bit [7:0]  MOD_RX_REPAIR      = 8'h00;
  localparam bit [7:0]  MOD_TX_REPAIR      = 8'h04;
  localparam bit [7:0]  MOD_PATTERN_CTRL   = 8'h08;
  localparam bit [7:0]  MOD_DESKEW_STATUS  = 8'h0C;
  localparam bit [7:0]  MOD_LANE_ERRORS    = 8'h40;

  localparam bit [31:0] CTRL_ENABLE  = 32'h1;
  localparam bit [31:0] CTRL_HOLD    = 32'h2;
  localparam bit [31:0] CTRL_NARROW  = 32'h4;
  localparam bit [31:0] CTRL_RETRAIN = 32'h8;
  localparam bit [31:0] CTRL_INJECT  = 32'h10;

  localparam bit [31:0] EVENT_CRC           = 32'h01;
  localparam bit [31:0] EVENT_DESKEW        = 32'h02;
  localparam bit [31:0] EVENT_PARTNER_RESET = 32'h04;
  localparam bit [31:0] EVENT_RETRAIN       = 32'h08;
  localparam bit [31:0] EVENT_RX_FULL       = 32'h10;

  localparam int DEPTH = DESKEW_DEPTH_DEFAULT;

  // ===========================================================================
  // Ports of the adapter
  // ===========================================================================

  logic                  clk_link = 0;
  logic                  rst_n = 0;
  logic                  rst_link_n = 0;
  logic                  rst_mgmt_n = 0;
  logic [PHY_BITS-1:0]   phy_rx_data [MODULES];
  logic                  phy_rx_valid [MODULES];
  logic [PHY_BITS-1:0]   phy_tx_data [MODULES];
  logic                  phy_tx_valid [MODULES];
  logic [HALF_BITS-1:0]  fdi_tx_data = '0;
  logic                  fdi_tx_valid = 0;
  logic                  fdi_tx_ready;
  logic [HALF_BITS-1:0]  fdi_rx_data;
  logic                  fdi_rx_valid;
  logic                  fdi_rx_ready = 0;
  logic                  fdi_phase;
  logic                  reg_req = 0;
  logic                  reg_write = 0;
  logic [15:0]           reg_addr = '0;
  logic [31:0]           reg_wdata = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  reg_phase;
  logic [SCAN_PORTS-1:0] scan_out;

  initial
    for (int m = 0; m < MODULES; m++) begin
      phy_rx_data[m]  = '0;
      phy_rx_valid[m] = 0;
    end

  d2d_adapter dut (
    .clk_link      (clk_link),
    .rst_n         (rst_n),
    .rst_link_n    (rst_link_n),
    .rst_mgmt_n    (rst_mgmt_n),
    .phy0_rx_data  (phy_rx_data[0]),
    .phy0_rx_valid (phy_rx_valid[0]),
    .phy0_tx_data  (phy_tx_data[0]),
    .phy0_tx_valid (phy_tx_valid[0]),
    .phy1_rx_data  (phy_rx_data[1]),
    .phy1_rx_valid (phy_rx_valid[1]),
    .phy1_tx_data  (phy_tx_data[1]),
    .phy1_tx_valid (phy_tx_valid[1]),
    .phy2_rx_data  (phy_rx_data[2]),
    .phy2_rx_valid (phy_rx_valid[2]),
    .phy2_tx_data  (phy_tx_data[2]),
    .phy2_tx_valid (phy_tx_valid[2]),
    .phy3_rx_data  (phy_rx_data[3]),
    .phy3_rx_valid (phy_rx_valid[3]),
    .phy3_tx_data  (phy_tx_data[3]),
    .phy3_tx_valid (phy_tx_valid[3]),
    .fdi_tx_data   (fdi_tx_data),
    .fdi_tx_valid  (fdi_tx_valid),
    .fdi_tx_ready  (fdi_tx_ready),
    .fdi_rx_data   (fdi_rx_data),
    .fdi_rx_valid  (fdi_rx_valid),
    .fdi_rx_ready  (fdi_rx_ready),
    .fdi_phase     (fdi_phase),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_phase     (reg_phase),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  real period_ns = 0.88889;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_link = ~clk_link;
    end
  end

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string      test_name = "";
  string      tests [$];
  int         seed = 0;
  rng_t       gen;
  flit_board  p2d;
  flit_board  d2p;
  link_partner partner;
  phy_channel channel;

  event       link_tick;
  event       flit_tick;
  event       mgmt_tick;

  longint     cycle = 0;
  longint     max_cycles = 3_000_000;
  longint     trace_cycles = 0;
  bit         verbose = 0;
  bit         judging = 0;
  bit         fdi_phase_prev = 0;
  bit         reg_phase_prev = 0;
  longint     last_flit_edge = 0;
  longint     last_mgmt_edge = 0;
  bit         flit_edge = 0;
  bit         mgmt_edge = 0;
  int         partner_phase = 0;
  bit         first_flit_pending = 0;
  bit         first_mgmt_pending = 0;
  longint     flit_edges = 0;
  bit         phase_watch = 0;
  int         flit_rise = 0;
  int         mgmt_rise = 0;
  bit         mgmt_ack = 0;
  longint     mgmt_extra = 0;
  int         phase_checks = 0;
  int         start_reset = 20;
  int         rst_length = 0;

  // Resets requested by the test, applied on the next falling edge
  bit         want_rst_n = 0;
  bit         want_rst_link_n = 0;
  bit         want_rst_mgmt_n = 0;
  int         link_reset_age = 0;
  int         link_release_age = 1000;
  int         mgmt_reset_age = 0;
  int         mgmt_release_age = 1000;
  int         full_reset_age = 0;
  int         full_release_age = 0;
  int         full_quiet_age = 0;
  bit         full_quiet = 0;

  // Protocol side
  int         tx_percent = 0;
  bit         tx_half = 0;
  int         tx_tag = 32'h1000_0000;
  half_t      tx_first = '0;
  half_t      tx_second = '0;
  int         tx_cached_tag = -1;
  longint     tx_taken = 0;
  int         tx_stall_run = 0;
  int         rx_mode = 0;
  int         rx_percent = 100;
  bit         rx_hold = 0;
  bit         rx_release_on_tx = 0;
  bit         rx_half = 0;
  half_t      rx_first = '0;
  bit         rx_prev_valid = 0;
  bit         rx_prev_taken = 0;
  half_t      rx_prev_data = '0;
  longint     rx_delivered = 0;
  bit         window_check = 0;
  int         window_base = 0;

  // Throughput and latency
  int         measure_left = 0;
  bit         measure_done = 0;
  int         measure_tx = 0;
  int         measure_rx = 0;
  bit         latency_on = 0;
  int         latency_worst = 0;
  longint     arrival [int];
  bit         phase_seen [2] = '{default: 0};
  bit         narrow_check = 0;

  // Entry into TRAIN on the PHY pins
  bit         train_watch = 0;
  longint     train_seen = 0;

  // Lane source and transmit pattern runs
  bit          source_on = 0;
  lane_source  source;
  pattern_runs runs;

  // Register port
  bit         rq_valid = 0;
  bit         rq_write = 0;
  bit [15:0]  rq_addr = '0;
  bit [31:0]  rq_wdata = '0;
  bit [31:0]  rq_rdata = '0;
  event       rq_done;
  int         reg_state = 0;
  int         reg_wait = 0;
  bit         reg_reset_seen = 0;
  int         reg_accesses = 0;
  bit         held_done = 0;
  bit         fast_master = 0;

  // Access times
  access_timing timing;
  longint     rq_presented = 0;
  longint     rq_sample = 0;
  longint     rq_first_sample = 0;
  bit         rq_sampled = 0;
  bit         rq_resample = 0;
  longint     block_reset_last = -1000;

  // CRC error injection: partner counts at the start of a case, and the
  // collisions that the monitor has met
  int         hit_mark = 0;
  int         crc_mark = 0;
  int         nak_mark = 0;
  int         pins_mark = 0;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  function automatic bit [15:0] module_addr(int m, bit [7:0] offset);
    return 16'h1000 + 16'(m) * 16'h100 + 16'(offset);
  endfunction

  function automatic bit [31:0] repair_word(repair_t map);
    return {17'b0, map.fail1_en, map.fail1, 1'b0, map.fail0_en, map.fail0};
  endfunction

  function automatic half_t with_junk(half_t half, bit first);
    if (first)
      half[31:0] = gen.next();
    half[1023:1008] = 16'(gen.next());
    return half;
  endfunction

  // ===========================================================================
  // Cycle process: sampled and driven on the falling edge of clk_link
  // ===========================================================================

  always @(negedge clk_link) begin
    bit          valid [MODULES];
    phy_t        data [MODULES];
    lane_word_t  word [MODULES];
    lane_word_t  out_word [MODULES];
    bit          out_valid [MODULES];
    bit          link_quiet;
    bit          mgmt_quiet;

    cycle++;
    now_cycle = cycle;

    // Resets
    rst_n      = want_rst_n;
    rst_link_n = want_rst_link_n;
    rst_mgmt_n = want_rst_mgmt_n;
    if (!rst_n || !rst_mgmt_n) begin
      block_reset_last = cycle;
      rq_resample      = reg_state == 1;
    end
    if (!rst_n || !rst_link_n || !rst_mgmt_n)
      timing.reset_low(!rst_n || !rst_mgmt_n, cycle);
    // Ages count from the assertion until the stretch after release is over
    if (!rst_n || !rst_link_n) begin
      link_reset_age++;
      link_release_age = 0;
    end else begin
      link_release_age++;
      if (link_release_age > 16)
        link_reset_age = 0;
      else if (link_reset_age > 0)
        link_reset_age++;
    end
    if (!rst_n || !rst_mgmt_n) begin
      mgmt_reset_age++;
      mgmt_release_age = 0;
    end else begin
      mgmt_release_age++;
      if (mgmt_release_age > 16)
        mgmt_reset_age = 0;
      else if (mgmt_reset_age > 0)
        mgmt_reset_age++;
    end
    full_reset_age = rst_n ? 0 : full_reset_age + 1;
    if (!rst_n || (full_quiet_age > 0 && link_release_age <= 16))
      full_quiet_age++;
    else
      full_quiet_age = 0;
    full_release_age = rst_n ? full_release_age + 1 : 0;
    // The specification bounds only the reset's length, not how soon the
    // outputs fall; 12 link cycles cover the synchronizer and the stages to the
    // partitions
    link_quiet = link_reset_age >= 12 && link_release_age < 16;
    full_quiet = link_quiet && full_quiet_age >= 12;
    mgmt_quiet = mgmt_reset_age >= 12 && mgmt_release_age < 16;

    if (cycle <= trace_cycles)
      $display("trace %0d: rst %b%b%b fdi_phase %b reg_phase %b ready %b rx_valid %b phy_tx %b%b%b%b phy_rx %b%b%b%b",
               cycle, rst_n, rst_link_n, rst_mgmt_n, fdi_phase, reg_phase, fdi_tx_ready, fdi_rx_valid,
               phy_tx_valid[0], phy_tx_valid[1], phy_tx_valid[2], phy_tx_valid[3],
               phy_rx_valid[0], phy_rx_valid[1], phy_rx_valid[2], phy_rx_valid[3]);

    // Divided clocks
    flit_edge = fdi_phase !== fdi_phase_prev;
    mgmt_edge = reg_phase !== reg_phase_prev;
    fdi_phase_prev = fdi_phase;
    reg_phase_prev = reg_phase;
    // At the first clk_mgmt edge of rst_n, reg_phase changes as at any edge if
    // reg_ack was 1 before it (interface specification, section 8.2). Such a
    // rise is not the first rise, and reg_phase falls again at the next edge.
    if (full_reset_age == 1)
      mgmt_extra = 0;
    else if (mgmt_extra == 0 && mgmt_edge && reg_phase === 1 && mgmt_ack && cycle - last_mgmt_edge == 4)
      mgmt_extra = cycle;

    // First rise of the phase outputs, counted in clk_link edges after rst_n
    if (!rst_n) begin
      phase_watch = full_reset_age >= 4;
      rst_length  = full_reset_age;
      flit_rise   = 0;
      mgmt_rise   = 0;
    end else if (phase_watch) begin
      if (flit_rise == 0 && fdi_phase === 1 && flit_edge)
        flit_rise = full_release_age - 1;
      if (mgmt_rise == 0 && reg_phase === 1 && mgmt_edge && mgmt_extra != cycle)
        mgmt_rise = full_release_age - 1;
      if (verbose && full_release_age == 2 && (fdi_phase !== 0 || reg_phase !== 0))
        $display("cycle %0d: phase outputs %b%b at edge 1 after rst_n of %0d link cycles",
                 cycle, fdi_phase, reg_phase, rst_length);
      // From power-up the dividers may first run after a short rst_n has
      // ended, so outputs are judged once 12 link cycles have passed
      if (full_release_age > 2 && cycle > 12
          && ((flit_rise == 0 && fdi_phase !== 0)
              || (mgmt_rise == 0 && reg_phase !== 0 && cycle - mgmt_extra >= 4)))
        fail($sformatf("phase outputs %b%b at edge %0d after rst_n, before their first rise",
                       fdi_phase, reg_phase, full_release_age - 1));
      if (full_release_age - 1 == 24) begin
        if (!(flit_rise == 18 && mgmt_rise == 20) && !(flit_rise == 19 && mgmt_rise == 21))
          fail($sformatf("after rst_n fdi_phase first rises at edge %0d and reg_phase at edge %0d, 18 and 20 expected",
                         flit_rise, mgmt_rise));
        phase_watch = 0;
        phase_checks++;
      end
    end

    if (judging) begin
      if (mgmt_edge && !flit_edge && !first_mgmt_pending)
        fail("clk_mgmt edge without a clk_flit edge");
      if (flit_edge && rst_n && !first_flit_pending && cycle - last_flit_edge != 2)
        fail($sformatf("clk_flit period of %0d link cycles", cycle - last_flit_edge));
      if (mgmt_edge && rst_n && !first_mgmt_pending && cycle - last_mgmt_edge != 4)
        fail($sformatf("clk_mgmt period of %0d link cycles", cycle - last_mgmt_edge));
      if (flit_edge)
        first_flit_pending = 0;
      if (mgmt_edge)
        first_mgmt_pending = 0;
      // Phase flops frozen by the stopped dividers return to 0 after release
      if (!rst_n || full_release_age < 8) begin
        first_flit_pending = 1;
        first_mgmt_pending = 1;
      end
    end else begin
      first_flit_pending = 1;
      first_mgmt_pending = 1;
    end
    if (flit_edge) begin
      last_flit_edge = cycle;
      flit_edges++;
    end
    if (mgmt_edge) begin
      last_mgmt_edge = cycle;
      mgmt_ack       = reg_ack === 1;
    end

    // Ports held quiet by reset
    if (judging && link_quiet) begin
      if (fdi_tx_ready !== 0)
        fail("fdi_tx_ready high in link reset");
      if (fdi_rx_valid !== 0 && full_quiet)
        fail("fdi_rx_valid high in rst_n");
      for (int m = 0; m < MODULES; m++)
        if (phy_tx_valid[m] !== 0)
          fail($sformatf("phy%0d_tx_valid high in link reset", m));
    end
    if (judging && mgmt_quiet && reg_ack !== 0)
      fail("reg_ack high in management reset");
    if (judging && narrow_check)
      for (int m = 2; m < MODULES; m++)
        if (phy_tx_valid[m] === 1)
          fail($sformatf("phy%0d_tx_valid high while the link is narrow", m));

    // Link partner and PHY channel
    for (int m = 0; m < MODULES; m++) begin
      valid[m] = phy_tx_valid[m] === 1;
      data[m]  = phy_tx_data[m];
    end
    partner.pacing_check = link_reset_age == 0 && link_release_age > 24;
    partner.receive(valid, data);
    partner.transmit((cycle % 2) == partner_phase, valid, word);
    for (int m = 0; m < MODULES; m++)
      if (valid[m])
        channel.push(m, word[m]);
    channel.step(out_valid, out_word);
    for (int m = 0; m < MODULES; m++) begin
      phy_rx_valid[m] = out_valid[m];
      phy_rx_data[m]  = out_word[m].data;
      if (out_valid[m] && out_word[m].first && out_word[m].tag >= 0 && m == 0) begin
        arrival[out_word[m].tag] = cycle;
      end
    end
    if (source_on) begin
      for (int m = 0; m < MODULES; m++) begin
        phy_rx_valid[m] = source.valid;
        phy_rx_data[m]  = source.valid ? source.word(m) : '0;
      end
      if (source.valid)
        source.words++;
    end
    if (runs.on)
      runs.sample(cycle, phy_tx_valid[0] === 1, phy_tx_data[0]);
    if (train_watch && train_seen == 0 && phy_tx_valid[0] === 1 && phy_tx_data[0] === runs.start_word)
      train_seen = cycle;

    // A link reset that has acted restarts both sides at a first half
    if (link_quiet)
      tx_half = 0;
    if (full_quiet) begin
      rx_half = 0;
      rx_prev_valid = 0;
    end
    if (flit_edge)
      protocol_side(link_quiet);
    if (mgmt_edge)
      register_port();

    if (cycle > max_cycles) begin
      fail("watchdog: test ran past its cycle limit");
      finish_test();
    end

    -> link_tick;
    if (flit_edge)
      -> flit_tick;
    if (mgmt_edge)
      -> mgmt_tick;
  end

  // ===========================================================================
  // Protocol side, on clk_flit edges
  // ===========================================================================

  function automatic void protocol_side(bit link_quiet);
    bit    ready;
    bit    taken;
    half_t half;

    // Transmit
    ready = fdi_tx_ready === 1;
    if (tx_cached_tag != tx_tag) begin
      make_payload(tx_tag, tx_first, tx_second);
      tx_cached_tag = tx_tag;
    end
    fdi_tx_valid = (tx_percent > 0 && gen.chance(tx_percent)) || (tx_half && tx_percent == 0);
    fdi_tx_data  = with_junk(tx_half ? tx_second : tx_first, !tx_half);
    if (fdi_tx_valid && !ready)
      tx_stall_run++;
    else
      tx_stall_run = 0;
    if (fdi_tx_valid && ready) begin
      if (verbose)
        $display("cycle %0d: fdi_tx half %0d tag %08h", cycle, tx_half, tx_tag);
      if (tx_half) begin
        d2p.add(tx_tag);
        tx_tag++;
        tx_taken++;
        if (measure_left > 0)
          measure_tx++;
        if (rx_release_on_tx)
          rx_hold = 0;
        if (window_check && int'(tx_taken) - window_base - partner.acked_sent > 128)
          fail($sformatf("adapter took %0d flits beyond the acknowledged ones",
                         int'(tx_taken) - window_base - partner.acked_sent));
      end
      tx_half = !tx_half;
    end

    // Receive: shown data and valid hold until taken
    case (rx_mode)
      0: fdi_rx_ready = 1;
      1: fdi_rx_ready = gen.chance(rx_percent);
      default: fdi_rx_ready = 0;
    endcase
    if (rx_hold)
      fdi_rx_ready = 0;
    if (judging && rx_prev_valid && !rx_prev_taken && !full_quiet && !(full_quiet_age > 0 && link_release_age < 20)) begin
      if (fdi_rx_valid !== 1)
        fail("fdi_rx_valid fell without a transfer");
      else if (fdi_rx_data !== rx_prev_data)
        fail("fdi_rx_data changed before it was taken");
    end
    taken = fdi_rx_valid === 1 && fdi_rx_ready;
    rx_prev_valid = fdi_rx_valid === 1;
    rx_prev_taken = taken;
    rx_prev_data  = fdi_rx_data;
    if (taken) begin
      half = fdi_rx_data;
      if (verbose)
        $display("cycle %0d: fdi_rx half %0d tag %08h", cycle, rx_half, payload_tag(half));
      if (!rx_half) begin
        rx_first = half;
      end else begin
        p2d.deliver(rx_first, half, 1);
        rx_delivered++;
        if (measure_left > 0)
          measure_rx++;
        if (verbose && latency_on)
          $display("delivered %08h, arrival known %0d", payload_tag(rx_first), arrival.exists(payload_tag(rx_first)));
        if (latency_on && arrival.exists(payload_tag(rx_first))) begin
          int latency;
          latency = int'(cycle - arrival[payload_tag(rx_first)]);
          if (latency > latency_worst)
            latency_worst = latency;
          phase_seen[int'((arrival[payload_tag(rx_first)] - last_flit_edge) & 1)] = 1;
          arrival.delete(payload_tag(rx_first));
        end
      end
      rx_half = !rx_half;
    end

    if (measure_left > 0) begin
      measure_left--;
      if (measure_left == 0)
        measure_done = 1;
    end
  endfunction

  // ===========================================================================
  // Register port master, on clk_mgmt edges
  // ===========================================================================

  function automatic void present_request();
    reg_req         = 1;
    reg_write       = rq_write;
    reg_addr        = rq_addr;
    reg_wdata       = rq_wdata;
    reg_state       = 1;
    reg_wait        = 0;
    reg_reset_seen  = 0;
    rq_presented    = cycle;
    rq_sampled      = 0;
    rq_resample     = 0;
    rq_first_sample = 0;
  endfunction

  // Acknowledge after the model's number of clk_mgmt edges from a sampling edge
  function automatic bit on_time(longint sample);
    int allowed [$];
    int delay;
    delay = int'(cycle - sample);
    timing.edges(rq_addr, sample, allowed);
    if (delay <= 0 || delay % 4 != 0)
      return 0;
    foreach (allowed[index])
      if (allowed[index] == delay / 4)
        return 1;
    return 0;
  endfunction

  function automatic void check_access_time();
    int    allowed [$];
    string expected;
    if (rq_sampled && on_time(rq_sample))
      return;

    // An acknowledge given before a reset of the register block acted
    if (rq_first_sample != 0 && on_time(rq_first_sample))
      return;
    timing.edges(rq_addr, rq_sampled ? rq_sample : rq_presented + 4, allowed);
    expected = "";
    foreach (allowed[index])
      expected = {expected, (index == 0) ? "" : " or ", $sformatf("%0d", allowed[index])};
    fail($sformatf("register access to %04h acknowledged %0d link cycles after the edge that samples reg_req, %s clk_mgmt cycles expected",
                   rq_addr, rq_sampled ? cycle - rq_sample : -1, expected));
  endfunction

  function automatic void register_port();
    bit ack;
    ack = reg_ack === 1;
    case (reg_state)
      0: begin
        if (ack && judging)
          fail("reg_ack without a request");
        if (rq_valid)
          present_request();
      end
      1: begin
        reg_wait++;
        if (mgmt_reset_age > 0)
          reg_reset_seen = 1;
        if (ack) begin
          rq_rdata = reg_rdata;
          if (verbose)
            $display("cycle %0d: %s %04h data %08h after %0d cycles", cycle, rq_write ? "write" : "read",
                     rq_addr, rq_write ? rq_wdata : reg_rdata, reg_wait);
          if (judging)
            check_access_time();
          if (!rq_write && module_window(rq_addr) && rq_addr[7:0] == MOD_DESKEW_STATUS
              && reg_rdata[7:4] > DEPTH)
            fail($sformatf("DESKEW_STATUS of module %0d reads an occupancy of %0d on a buffer of %0d",
                           rq_addr[9:8], reg_rdata[7:4], DEPTH));
          if (rq_write && rq_addr == REG_LINK_CTRL)
            timing.width_written(rq_wdata[2], cycle);
          reg_state = 2;
          reg_accesses++;
        end else if (reg_wait > 16 + (reg_reset_seen ? 400 : 0)) begin
          fail($sformatf("register access to %04h never acknowledged", rq_addr));
          finish_test();
        end

        // A request held across a reset of the register block is sampled
        // again once that reset has ended
        if (rq_resample) begin
          rq_sampled  = 0;
          rq_resample = 0;
        end
        if (!ack && !rq_sampled && cycle >= rq_presented + 4
            && cycle >= block_reset_last + 1 + RESET_SAMPLE_EDGE) begin
          rq_sample  = cycle;
          rq_sampled = 1;
          if (rq_first_sample == 0)
            rq_first_sample = cycle;
        end
      end
      2: begin
        if (ack)
          fail($sformatf("second reg_ack for one access to %04h", rq_addr));
        reg_req   = 0;
        reg_write = 0;
        rq_valid  = 0;
        reg_state = 3;
        -> rq_done;
      end
      default: begin
        if (ack)
          fail("reg_ack after the request was dropped");
        reg_state = 0;

        // The quick master raises the next request after one cycle low
        if (fast_master && rq_valid)
          present_request();
      end
    endcase
  endfunction

  task automatic reg_rw(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata);
    rq_write = write;
    rq_addr  = addr;
    rq_wdata = wdata;
    rq_valid = 1;
    @(rq_done);
    rdata = rq_rdata;
  endtask

  task automatic reg_wr(input bit [15:0] addr, input bit [31:0] wdata);
    bit [31:0] unused;
    reg_rw(1, addr, wdata, unused);
  endtask

  task automatic reg_rd(input bit [15:0] addr, output bit [31:0] rdata);
    reg_rw(0, addr, 0, rdata);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] value,
                            input string what);
    bit [31:0] rdata;
    reg_rd(addr, rdata);
    if ((rdata & mask) != (value & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h",
                     what, addr, rdata, value, mask));
  endtask

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic flits(int count);
    repeat (count) @(flit_tick);
  endtask

  task automatic links(int count);
    repeat (count) @(link_tick);
  endtask

  function automatic void finish_test();
    $display("summary: %0d flits to the partner (%0d lost by reset), %0d flits from the partner (%0d lost by reset), %0d register accesses, %0d link cycles",
             d2p.delivered, d2p.lost, p2d.delivered, p2d.lost, reg_accesses, cycle);
    $display("partner: crc_errors %0d naks_sent %0d naks_received %0d replays %0d retrains %0d clears %0d",
             partner.crc_errors, partner.naks_sent, partner.naks_received, partner.replays,
             partner.retrains, partner.clears);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  endfunction

  task automatic reset_all(int length);
    want_rst_n      = 0;
    want_rst_link_n = 0;
    want_rst_mgmt_n = 0;
    links(length);
    want_rst_n      = 1;
    want_rst_link_n = 1;
    want_rst_mgmt_n = 1;
    reset_released(1, 1);
    links(24);
  endtask

  // After a link or full reset the protocol side starts with a first half
  task automatic reset_released(bit link, bit registers);
    if (link)
      partner.epoch_pending = 1;
    if (link && registers)
      p2d.allow_loss();
  endtask

  task automatic wait_active(int limit, string what);
    bit [31:0] status;
    int        waited;
    waited = 0;
    forever begin
      reg_rd(REG_LINK_STATUS, status);
      if (verbose)
        $display("cycle %0d: adapter status %08h, partner state %0d locked %0d good flits %0d bad %0d",
                 cycle, status, partner.state, partner.locked, partner.good_flits, partner.crc_errors);
      if (status[1:0] == LINK_ACTIVE && partner.state == LINK_ACTIVE)
        return;
      flits(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("%s: link not ACTIVE after %0d flit cycles (adapter state %0d, partner state %0d)",
                       what, waited, status[1:0], partner.state));
        finish_test();
      end
    end
  endtask

  task automatic configure(bit narrow, bit hold);
    reg_wr(REG_TRAIN_LEN, 32);
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | (narrow ? CTRL_NARROW : 0) | (hold ? CTRL_HOLD : 0));
  endtask

  task automatic bring_up(bit narrow, string what);
    partner.narrow     = narrow;
    partner.enable     = 1;
    partner.hold_train = 0;
    configure(narrow, 0);
    wait_active(4000, what);
  endtask

  // Stops new traffic and waits until every flit has arrived
  task automatic drain(string what);
    int waited;
    tx_percent            = 0;
    partner.send_percent  = 0;
    waited = 0;
    while (tx_half || d2p.expected.size() > d2p.lossable || p2d.expected.size() > p2d.lossable
           || partner.outstanding > 0 || partner.rx_buffer.size() > 0) begin
      flits(8);
      waited += 8;
      if (rx_mode == 2)
        rx_mode = 0;
      rx_hold = 0;
      if (waited > 6000) begin
        fail($sformatf("%s: traffic did not drain (%0d to the partner, %0d from it, %0d outstanding at the partner)",
                       what, d2p.expected.size() - d2p.lossable, p2d.expected.size() - p2d.lossable,
                       partner.outstanding));
        finish_test();
      end
    end
    flits(64);
    d2p.lost += d2p.lossable;
    repeat (d2p.lossable) void'(d2p.expected.pop_front());
    d2p.lossable = 0;
    p2d.lost += p2d.lossable;
    repeat (p2d.lossable) void'(p2d.expected.pop_front());
    p2d.lossable = 0;
    if (d2p.expected.size() != 0 || p2d.expected.size() != 0)
      fail($sformatf("%s: flits left undelivered", what));
  endtask

  task automatic traffic(int tx, int partner_send, int count);
    tx_percent           = tx;
    partner.send_percent = partner_send;
    flits(count);
  endtask

  task automatic retrain_both(string what);
    bit [31:0] control;
    reg_rd(REG_LINK_CTRL, control);
    reg_wr(REG_LINK_CTRL, control | CTRL_RETRAIN);
    partner.enter_train();
  endtask

  task automatic clear_counters();
    reg_wr(REG_CRC_ERRORS, 0);
    reg_wr(REG_NAKS_SENT, 0);
    reg_wr(REG_REPLAYS, 0);
    reg_wr(REG_LOST_FLITS, 0);
    reg_wr(REG_EVENTS, 32'h1F);
  endtask

  // --- CRC error injection ----------------------------------------------------

  // Software sets bit 4 by reading LINK_CTRL and writing it back
  task automatic arm_injection();
    bit [31:0] control;
    reg_rd(REG_LINK_CTRL, control);
    reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
  endtask

  task automatic expect_armed(bit armed, string what);
    expect_reg(REG_LINK_CTRL, CTRL_INJECT, armed ? CTRL_INJECT : 0, what);
  endtask

  // Partner counts, REPLAYS and NAKS_SENT from here on
  task automatic mark_counts();
    reg_wr(REG_REPLAYS, 0);
    reg_wr(REG_NAKS_SENT, 0);
    crc_mark  = partner.crc_errors;
    nak_mark  = partner.naks_sent;
    pins_mark = partner.pins_bad;
  endtask

  task automatic inject_start();
    mark_counts();
    hit_mark = partner.injections;
  endtask

  // Once traffic has drained: injections since inject_start, and since
  // mark_counts as many bad flits at the partner, its naks, the replays here
  // and the naks sent from here
  task automatic inject_outcome(int hits, int naks, int replays, int adapter_naks, string what);
    if (partner.injections - hit_mark != hits)
      fail($sformatf("%s: %0d injected flits at the partner, %0d expected", what, partner.injections - hit_mark, hits));
    if (partner.crc_errors - crc_mark != hits)
      fail($sformatf("%s: partner CRC_ERRORS rose by %0d, %0d expected", what, partner.crc_errors - crc_mark, hits));
    if (partner.pins_bad != pins_mark)
      fail($sformatf("%s: %0d bad flits at the partner that no injection at bit %0d explains",
                     what, partner.pins_bad - pins_mark, INJECT_BIT));
    if (partner.naks_sent - nak_mark != naks)
      fail($sformatf("%s: partner sent %0d naks, %0d expected", what, partner.naks_sent - nak_mark, naks));
    if (partner.hit_first.size() != 0)
      fail($sformatf("%s: %0d injected flits never replayed", what, partner.hit_first.size()));
    expect_reg(REG_REPLAYS, 32'hFFFF, replays, {what, ": REPLAYS"});
    expect_reg(REG_NAKS_SENT, 32'hFFFF, adapter_naks, {what, ": NAKS_SENT"});
    expect_armed(0, {what, ": LINK_CTRL.inject_crc at the end"});
  endtask

  // Injection number index must fall on the first new DATA flit, from flit
  // first on, whose header carries no nak
  task automatic expect_hit_from(bit [7:0] first, int index, string what);
    bit [7:0] want;
    want = first;
    while (partner.new_nak[want] && want != partner.new_seq)
      want++;
    if (partner.hit_seq.size() <= index)
      fail($sformatf("%s: no injected flit, flit %0d expected", what, want));
    else if (partner.hit_seq[index] != want)
      fail($sformatf("%s: injection hit flit %0d, flit %0d expected", what, partner.hit_seq[index], want));
  endtask

  // Sweeps start at a fixed phase of the pacing and of clk_mgmt. While IDLE
  // flits fill every slot, the adapter's pacing gap is the only pair of link
  // cycles without a word on the PHY pins.
  task automatic sync_adapter_pacing();
    int run;
    run = 0;
    forever begin
      links(1);
      if (phy_tx_valid[0] === 1) begin
        run++;
      end else begin
        if (run >= 4 && cycle - last_mgmt_edge < 2)
          return;
        run = 0;
      end
    end
  endtask

  task automatic sync_partner_pacing();
    do
      links(1);
    while (!(partner.pace == 0 && (cycle % 2) == partner_phase && cycle - last_mgmt_edge < 2));
  endtask

  task automatic poll_state(bit [1:0] state, string what);
    bit [31:0] status;
    int        waited;
    waited = 0;
    do begin
      reg_rd(REG_LINK_STATUS, status);
      waited++;
    end while (status[1:0] != state && waited < 400);
    if (status[1:0] != state)
      fail($sformatf("%s: LINK_STATUS state %0d, %0d expected", what, status[1:0], state));
  endtask

  // ===========================================================================
  // Register map after reset
  // ===========================================================================

  task automatic check_register_map();
    bit [31:0] rdata;
    expect_reg(REG_ID, '1, 32'h4B44_0001, "ID");
    expect_reg(REG_LINK_CTRL, 32'h1F, 0, "LINK_CTRL after reset");
    expect_reg(REG_LINK_STATUS, 32'h3, LINK_RESET, "LINK_STATUS after reset");
    expect_reg(REG_TRAIN_LEN, 32'hFFFF, 64, "TRAIN_LEN after reset");
    expect_reg(REG_REPLAY_TIMEOUT, 32'hFFFF, 512, "REPLAY_TIMEOUT after reset");
    expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after reset");
    for (bit [15:0] addr = REG_CRC_ERRORS; addr <= REG_LOST_FLITS; addr += 4)
      expect_reg(addr, 32'hFFFF, 0, "counter after reset");
    expect_reg(16'h0028, '1, 0, "unmapped top address");
    reg_wr(16'h0028, 32'hFFFF_FFFF);
    expect_reg(16'h0028, '1, 0, "unmapped top address after a write");
    expect_reg(16'h0800, '1, 0, "unmapped address");
    reg_wr(REG_ID, 32'h0);
    expect_reg(REG_ID, '1, 32'h4B44_0001, "ID after a write");
    reg_wr(REG_TRAIN_LEN, 32'h0001_1234);
    expect_reg(REG_TRAIN_LEN, 32'hFFFF, 32'h1234, "TRAIN_LEN write");
    reg_wr(REG_TRAIN_LEN, 64);
    reg_wr(REG_LINK_CTRL, CTRL_RETRAIN);
    expect_reg(REG_LINK_CTRL, 32'hF, 0, "LINK_CTRL.retrain reads 0");
    for (int m = 0; m < MODULES; m++) begin
      expect_reg(module_addr(m, MOD_RX_REPAIR), 32'h7F7F, 0, "RX_REPAIR after reset");
      expect_reg(module_addr(m, MOD_TX_REPAIR), 32'h7F7F, 0, "TX_REPAIR after reset");
      expect_reg(module_addr(m, MOD_PATTERN_CTRL), 32'h1, 0, "PATTERN_CTRL after reset");
      reg_wr(module_addr(m, MOD_RX_REPAIR), 32'h0000_4A45 + m);
      reg_wr(module_addr(m, MOD_TX_REPAIR), 32'h0000_6142 + m);
      expect_reg(module_addr(m, MOD_RX_REPAIR), 32'h7F7F, 32'h4A45 + m, "RX_REPAIR write");
      expect_reg(module_addr(m, MOD_TX_REPAIR), 32'h7F7F, 32'h6142 + m, "TX_REPAIR write");
      expect_reg(module_addr(m, MOD_LANE_ERRORS + 4 * 33), 32'hFFFF, 0, "LANE_ERRORS after reset");
      expect_reg(module_addr(m, 8'hF0), '1, 0, "unmapped module address");
      reg_wr(module_addr(m, MOD_RX_REPAIR), 0);
      reg_wr(module_addr(m, MOD_TX_REPAIR), 0);
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // --- workload ---------------------------------------------------------------

  task automatic run_workload();
    real tx_cpf;
    real rx_cpf;
    check_register_map();
    for (int m = 0; m < MODULES; m++)
      channel.skew[m] = gen.range(0, 2);
    bring_up(0, "workload");
    clear_counters();
    rx_mode = 0;
    traffic(100, 100, 300);
    measure_tx   = 0;
    measure_rx   = 0;
    measure_done = 0;
    measure_left = 100 * 18;
    while (!measure_done)
      flits(1);
    tx_cpf = 1800.0 / measure_tx;
    rx_cpf = 1800.0 / measure_rx;
    $display("FIGURE tx_cycles_per_flit %0.4f", tx_cpf);
    $display("FIGURE rx_cycles_per_flit %0.4f", rx_cpf);
    if (tx_cpf > 2.2501)
      fail($sformatf("fdi_tx takes a flit per %0.4f cycles, below the line rate", tx_cpf));
    if (rx_cpf > 2.2501)
      fail($sformatf("fdi_rx gives a flit per %0.4f cycles, below the line rate", rx_cpf));
    traffic(100, 100, 200);
    drain("workload");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, "CRC_ERRORS in clean traffic");
    expect_reg(REG_NAKS_SENT, 32'hFFFF, 0, "NAKS_SENT in clean traffic");
    expect_reg(REG_REPLAYS, 32'hFFFF, 0, "REPLAYS in clean traffic");
    if (partner.crc_errors != 0 || partner.pins_bad != 0)
      fail($sformatf("partner saw %0d bad flits in clean traffic", partner.crc_errors));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // --- latency ----------------------------------------------------------------

  task automatic run_latency();
    int worst;
    channel.direct = 1;
    rx_mode = 0;
    worst = 0;
    for (int phase = 0; phase < 2; phase++) begin
      partner_phase = phase;
      if (phase == 0)
        bring_up(0, "latency");
      else begin
        retrain_both("latency");
        wait_active(4000, "latency retrain");
      end
      traffic(50, 40, 100);
      phase_seen[0] = 0;
      phase_seen[1] = 0;
      latency_worst = 0;
      latency_on    = 1;
      traffic(50, 40, 600);
      latency_on    = 0;
      $display("latency at partner phase %0d: %0d link cycles, arrival phases seen %0d%0d",
               phase, latency_worst, phase_seen[0], phase_seen[1]);
      if (latency_worst == 0)
        fail("no latency measured");
      if (latency_worst > worst)
        worst = latency_worst;
      if (!phase_seen[phase == 0 ? 0 : 1] && !phase_seen[phase == 0 ? 1 : 0])
        fail("no flit arrival phase recorded");
    end
    $display("FIGURE rx_latency_cycles %0.1f", worst / 2.0);
    if (worst > 20)
      fail($sformatf("receive latency %0.1f flit cycles, above 10", worst / 2.0));
    drain("latency");
  endtask

  // --- crc_errors -------------------------------------------------------------

  task automatic run_crc_errors();
    bit [31:0] value;
    int        base_replays;
    int        base_crc;
    int        base_naks;
    bring_up(0, "crc_errors");
    clear_counters();
    partner.check_pins = 1;
    partner.spare_naks = 1;
    rx_mode = 0;

    // Adapter side idle, partner sends
    base_replays = partner.replays;
    base_crc     = partner.crc_errors;
    base_naks    = partner.naks_sent;
    traffic(0, 60, 100);
    for (int error = 0; error < 4; error++) begin
      partner.corrupt_tx = 1;
      links(gen.range(0, 12));
      partner.corrupt_rx = 1;
      partner.corrupt_rx_data_only = 0;
      flits(300);
    end
    if (partner.replays - base_replays != 4)
      fail($sformatf("partner replayed %0d times for 4 errors", partner.replays - base_replays));
    if (partner.crc_errors - base_crc != 4)
      fail($sformatf("partner saw %0d bad flits for 4 injected", partner.crc_errors - base_crc));

    // With no DATA flit from the adapter the partner's one nak stays pending
    if (partner.naks_sent - base_naks != 1)
      fail($sformatf("partner sent %0d naks for bad flits with nothing expected", partner.naks_sent - base_naks));
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 4, "CRC_ERRORS after 4 errors");
    expect_reg(REG_NAKS_SENT, 32'hFFFF, 4, "NAKS_SENT after 4 errors");
    expect_reg(REG_EVENTS, EVENT_CRC, EVENT_CRC, "EVENTS.crc_error");
    reg_rd(REG_REPLAYS, value);
    $display("adapter replays with nothing outstanding: %0d", value[15:0]);
    if (value[15:0] > 4)
      fail($sformatf("adapter started %0d replays for 4 naks", value[15:0]));
    drain("crc_errors idle adapter");
    clear_counters();
    expect_reg(REG_EVENTS, 32'h1F, 0, "EVENTS after write of ones");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 0, "CRC_ERRORS after a write");

    // Partner idle, adapter sends, with stale acknowledgements
    base_replays = partner.replays;
    base_crc     = partner.crc_errors;
    base_naks    = partner.naks_sent;
    partner.stale_ack_percent = 10;
    traffic(60, 0, 100);
    for (int error = 0; error < 4; error++) begin
      partner.corrupt_rx = 1;
      partner.corrupt_rx_data_only = 1;
      links(gen.range(0, 12));
      partner.corrupt_tx = 1;
      partner.corrupt_tx_any = 1;
      flits(300);
    end
    partner.stale_ack_percent = 0;
    partner.corrupt_tx_any = 0;
    if (partner.replays - base_replays != 0)
      fail($sformatf("partner replayed %0d times with nothing outstanding", partner.replays - base_replays));
    if (partner.crc_errors - base_crc != 4)
      fail($sformatf("partner saw %0d bad flits for 4 injected", partner.crc_errors - base_crc));
    if (partner.naks_sent - base_naks != 4)
      fail($sformatf("partner sent %0d naks for 4 bad flits", partner.naks_sent - base_naks));
    expect_reg(REG_REPLAYS, 32'hFFFF, 4, "REPLAYS after 4 naks");
    expect_reg(REG_CRC_ERRORS, 32'hFFFF, 4, "CRC_ERRORS after 4 errors");
    expect_reg(REG_NAKS_SENT, 32'hFFFF, 1, "NAKS_SENT with no DATA flit expected");

    // Both ways at once, naks hit too, so some recoveries wait for the replay timer
    partner.spare_naks = 0;
    traffic(70, 70, 100);
    for (int error = 0; error < 3; error++) begin
      partner.corrupt_rx = 1;
      partner.corrupt_tx = 1;
      flits(300);
    end
    drain("crc_errors");
    if (partner.retrains != 0)
      fail("partner had to retrain");

    // Transmit CRC error injection
    inject_in_traffic();
    inject_waits();
    inject_collisions();
    inject_drops();
  endtask

  // --- crc_errors: transmit CRC error injection -------------------------------

  task automatic inject_in_traffic();
    string what;
    for (int narrow = 0; narrow < 2; narrow++) begin
      what = narrow ? "injection on two modules" : "injection on four modules";
      if (narrow) begin
        partner.check_pins = 0;
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
        partner.narrow = 1;
        partner.enter_train();
        wait_active(4000, what);
      end
      partner.check_pins = 1;
      traffic(60, 60, 100);
      inject_start();
      arm_injection();
      flits(200);
      drain(what);
      inject_outcome(1, 1, 1, 0, what);
    end
    partner.check_pins = 0;
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
    partner.narrow = 0;
    partner.enter_train();
    wait_active(4000, "injection, widen");
  endtask

  task automatic inject_waits();
    bit [31:0] status;
    bit [7:0]  first;
    int        waited;
    int        naks;
    int        passes;
    string     what;

    // Armed in ACTIVE with no traffic, then written 1 again
    for (int writes = 1; writes < 3; writes++) begin
      what = (writes == 1) ? "armed in ACTIVE with no traffic" : "armed by two writes of 1";
      partner.check_pins = 1;
      traffic(0, 50, 20);
      inject_start();
      arm_injection();
      expect_armed(1, what);
      flits(300);
      if (writes == 2)
        arm_injection();
      expect_armed(1, {what, ", 300 cycles on"});
      if (partner.injections != hit_mark)
        fail($sformatf("%s: injected flit with no traffic", what));
      first = partner.new_seq;
      traffic(100, 50, 300);
      drain(what);
      expect_hit_from(first, hit_mark, what);
      inject_outcome(1, 1, 1, 0, what);
    end

    // Armed in TRAIN, with traffic waiting for the link
    what = "armed in TRAIN";
    partner.check_pins = 0;
    partner.hold_train = 1;
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_HOLD | CTRL_RETRAIN);
    partner.enter_train();
    flits(20);
    inject_start();
    arm_injection();
    expect_reg(REG_LINK_STATUS, 32'h3, LINK_TRAIN, {what, ": LINK_STATUS"});
    expect_armed(1, what);
    tx_percent = 100;
    flits(50);
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
    partner.hold_train = 0;
    expect_armed(1, {what, ", after a write with bit 4 = 0"});
    wait_active(4000, what);
    partner.check_pins   = 1;
    partner.send_percent = 50;
    flits(300);
    drain(what);
    inject_outcome(1, 1, 1, 0, what);

    // Armed in ALIGN, with traffic waiting. In the second round the adapter
    // goes ACTIVE on TRAIN flits with aligned = 1 while the partner stays in
    // ALIGN and drops DATA flits, so nothing may be injected until a good
    // IDLE or DATA flit has come back. The partner's nak for the first flit
    // past the dropped ones may cover the injected flit or come before it.
    for (int eager = 0; eager < 2; eager++) begin
      what = eager ? "armed in ALIGN, partner late" : "armed in ALIGN";
      partner.check_pins = 0;
      partner.hold_align = 1;
      retrain_both(what);
      poll_state(LINK_ALIGN, what);
      inject_start();
      arm_injection();
      expect_armed(1, what);
      expect_reg(REG_LINK_STATUS, 32'h3, LINK_ALIGN, {what, ": LINK_STATUS"});
      tx_percent = 100;
      if (eager) begin
        partner.eager_align = 1;
        poll_state(LINK_ACTIVE, what);
        flits(100);
        if (partner.state != LINK_ALIGN)
          fail($sformatf("%s: partner left ALIGN", what));
        expect_armed(1, {what, ", adapter ACTIVE"});
        if (partner.injections != hit_mark)
          fail($sformatf("%s: injected flit before the partner was ACTIVE", what));
      end

      // A TRAIN flit with aligned = 0 would retrain the adapter, so the
      // partner keeps sending aligned = 1 until it is ACTIVE
      partner.hold_align = 0;
      waited = 0;
      while (partner.state != LINK_ACTIVE && waited < 2000) begin
        links(1);
        waited++;
      end
      partner.eager_align = 0;
      wait_active(4000, what);
      partner.check_pins   = 1;
      partner.send_percent = 50;
      flits(300);
      drain(what);
      naks = partner.naks_sent - nak_mark;
      $display("%s: %0d naks from the partner", what, naks);
      if (naks < 1 || naks > 1 + eager)
        fail($sformatf("%s: partner sent %0d naks", what, naks));
      inject_outcome(1, naks, naks, 0, what);
    end

    // Armed during a replay of a full window, which a nak starts while
    // acknowledgements are withheld
    what = "armed during a replay";
    reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
    partner.check_pins = 1;
    inject_start();
    partner.hold_ack = 1;
    tx_percent       = 100;
    waited = 0;
    while (tx_stall_run < 40 && waited < 4000) begin
      flits(1);
      waited++;
    end
    partner.forced_nak = 1;
    waited = 0;
    do begin
      reg_rd(REG_LINK_STATUS, status);
      waited++;
    end while (!status[5] && waited < 100);
    arm_injection();
    reg_rd(REG_LINK_STATUS, status);
    if (!status[5])
      fail($sformatf("%s: replay over before the injection was armed", what));
    expect_armed(1, what);
    first = partner.new_seq;
    partner.hold_ack = 0;
    flits(300);
    drain(what);
    expect_hit_from(first, hit_mark, what);
    inject_outcome(1, 1, 2, 0, what);
    reg_wr(REG_REPLAY_TIMEOUT, 512);

    // Armed with a nak due here, swept so that the nak rides on the first
    // new DATA flit, which is then passed over
    what   = "armed with a nak pending";
    passes = 0;
    for (int offset = 4; offset < 28; offset++) begin
      inject_start();
      reg_wr(REG_CRC_ERRORS, 0);
      arm_injection();
      expect_armed(1, what);
      first = partner.new_seq;
      @(flit_tick);
      partner.send_percent = 100;
      partner.corrupt_tx   = 1;
      links(offset);
      tx_percent = 100;
      flits(100);
      drain(what);
      expect_hit_from(first, hit_mark, what);
      inject_outcome(1, 1, 1, 1, what);
      expect_reg(REG_CRC_ERRORS, 32'hFFFF, 1, {what, ": CRC_ERRORS"});
      if (partner.new_nak[first])
        passes++;
    end
    $display("%s: %0d DATA flits carrying a nak passed over", what, passes);
    if (passes == 0)
      fail($sformatf("%s: no DATA flit carrying a nak met the armed injection", what));
  endtask

  task automatic inject_collisions();
    bit [31:0] control;
    bit [7:0]  first;
    int        hits;
    int        naks;
    bit [1:0]  seen;
    bit        armed;
    string     what;

    // Write of 1 swept across the cycle in which the armed injection fires:
    // one injection if it comes first or in that cycle, two if later. Each
    // row moves the write by one clk_mgmt cycle against the pacing. The ports
    // do not show which write met the firing cycle itself, so only the
    // outcome of each write is judged; a probe inside the adapter, used while
    // the test was written and since removed, saw the first row meet it.
    what = "write of 1 as the injection fires";
    seen = '0;
    partner.check_pins = 1;
    for (int row = 0; row < 2; row++) begin
      for (int offset = 0; offset < 16; offset += 2) begin
        inject_start();
        arm_injection();
        expect_armed(1, what);
        first = partner.new_seq;
        sync_adapter_pacing();
        @(mgmt_tick);
        links(4 * row);
        fork
          begin
            links(offset);
            tx_percent = 100;
          end
        join_none
        links(8);
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_INJECT);
        flits(100);
        drain(what);
        hits = partner.injections - hit_mark;
        naks = partner.naks_sent - nak_mark;
        $display("%s: row %0d offset %0d, %0d injections, %0d naks", what, row, offset, hits, naks);
        if (hits < 1 || hits > 2)
          fail($sformatf("%s: %0d injections", what, hits));
        else
          seen[hits - 1] = 1;
        if (naks < 1 || naks > hits)
          fail($sformatf("%s: %0d naks for %0d injections", what, naks, hits));
        expect_hit_from(first, hit_mark, what);
        inject_outcome(hits, naks, naks, 0, what);
      end
    end
    if (seen != 2'b11)
      fail($sformatf("%s: outcomes seen %b, both expected", what, seen));

    // Write of 1 swept across the cycle in which the link leaves ACTIVE on the
    // partner's retrain, which the adapter sees some 87 link cycles later:
    // armed in TRAIN if the write comes later, nothing armed otherwise. Rows
    // as above; the probe saw the fourth row meet the cycle.
    what = "write of 1 as the link leaves ACTIVE";
    seen = '0;
    for (int row = 0; row < 5; row++) begin
      for (int offset = 0; offset < 24; offset += 2) begin
        partner.check_pins = 0;
        inject_start();
        sync_partner_pacing();
        @(mgmt_tick);
        links(4 * row);
        fork
          begin
            links(offset);
            partner.enter_train();
          end
        join_none
        links(84);
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_INJECT);
        wait_active(4000, what);
        reg_rd(REG_LINK_CTRL, control);
        armed = control[4];
        $display("%s: row %0d offset %0d, armed %0d", what, row, offset, armed);
        seen[armed] = 1;
        partner.check_pins = 1;
        mark_counts();
        first = partner.new_seq;
        traffic(100, 50, 200);
        drain(what);
        if (armed)
          expect_hit_from(first, hit_mark, what);
        inject_outcome(armed, armed, armed, 0, what);
      end
    end
    if (seen != 2'b11)
      fail($sformatf("%s: outcomes seen %b, both expected", what, seen));

    // Writes of 1 that take the link out of ACTIVE themselves, with retrain
    // or with enable = 0, and a write of 1 with enable = 0 in RESET: none
    // arms an injection
    for (int kind = 0; kind < 3; kind++) begin
      what = (kind == 0) ? "write of 1 with retrain" : (kind == 1) ? "write of 1 with enable = 0"
                                                                 : "write of 1 with enable = 0 in RESET";
      partner.check_pins = 0;
      if (kind == 2) begin
        reg_wr(REG_LINK_CTRL, 0);
        partner.enable = 0;
        flits(20);
      end
      inject_start();
      reg_wr(REG_LINK_CTRL, CTRL_INJECT | ((kind == 0) ? CTRL_ENABLE | CTRL_RETRAIN : 0));
      if (kind == 0)
        partner.enter_train();
      else
        partner.enable = 0;
      reg_rd(REG_LINK_CTRL, control);
      armed = control[4];
      if (control[3:0] != ((kind == 0) ? CTRL_ENABLE : 0))
        fail($sformatf("%s: LINK_CTRL reads %08h", what, control));
      if (armed)
        fail($sformatf("%s: LINK_CTRL.inject_crc reads 1", what));
      if (kind != 0) begin
        flits(20);
        partner.enable = 1;
        configure(0, 0);
      end
      wait_active(4000, what);
      expect_armed(armed, {what, ", link ACTIVE again"});
      partner.check_pins = 1;
      mark_counts();
      first = partner.new_seq;
      traffic(100, 50, 200);
      drain(what);
      if (armed)
        expect_hit_from(first, hit_mark, what);
      inject_outcome(armed, armed, armed, 0, what);
    end
  endtask

  // Retrain, the partner's retrain and enable = 0 drop an armed injection
  task automatic inject_drops();
    string names [3] = '{"retrain", "partner's retrain", "enable = 0"};
    string what;
    for (int kind = 0; kind < 3; kind++) begin
      what = {"injection armed across ", names[kind]};
      partner.check_pins = 0;
      traffic(0, 50, 20);
      inject_start();
      arm_injection();
      expect_armed(1, what);
      case (kind)
        0: begin
          reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
          partner.enter_train();
        end
        1: begin
          partner.enter_train();
          poll_state(LINK_TRAIN, what);
        end
        default: begin
          reg_wr(REG_LINK_CTRL, 0);
          partner.enable = 0;
        end
      endcase
      expect_reg(REG_LINK_CTRL, '1, (kind == 2) ? 0 : CTRL_ENABLE, {what, ": LINK_CTRL out of ACTIVE"});
      if (kind == 2) begin
        flits(20);
        partner.enable = 1;
        configure(0, 0);
      end
      wait_active(4000, what);
      expect_armed(0, {what, ", link ACTIVE again"});
      partner.check_pins = 1;
      mark_counts();
      traffic(100, 50, 200);
      drain(what);
      inject_outcome(0, 0, 0, 0, what);
    end
    partner.check_pins = 0;
  endtask

  // --- rx_ready ---------------------------------------------------------------

  task automatic run_rx_ready();
    bit [31:0] value;
    int        waited;
    bring_up(0, "rx_ready");
    clear_counters();
    rx_mode = 1;
    tx_percent = 50;
    partner.send_percent = 100;
    for (int burst = 0; burst < 12; burst++) begin
      rx_percent = gen.range(20, 90);
      flits(gen.range(100, 250));
      rx_hold = 1;
      flits(gen.range(10, 60));
      rx_hold = 0;
    end
    rx_percent = 60;
    flits(200);
    expect_reg(REG_EVENTS, EVENT_RX_FULL, EVENT_RX_FULL, "EVENTS.rx_full after a full buffer");
    reg_rd(REG_NAKS_SENT, value);
    if (value[15:0] == 0)
      fail("no nak for a full receive buffer");
    drain("rx_ready random");

    // Full buffer with the window closed: acknowledgements must still be taken
    partner.hold_ack = 1;
    tx_percent = 100;
    waited = 0;
    while (tx_stall_run < 40) begin
      flits(1);
      if (++waited > 3000) begin
        fail("fdi_tx_ready never stayed low with acknowledgements withheld");
        break;
      end
    end
    rx_hold              = 1;
    rx_release_on_tx     = 0;
    partner.send_percent = 100;
    partner.no_idle      = 1;
    flits(100);
    rx_release_on_tx = 1;
    partner.hold_ack = 0;
    waited = 0;
    while (rx_hold) begin
      flits(1);
      if (++waited > 3000) begin
        fail("deadlock: acknowledgements in flits that met a full buffer were dropped");
        break;
      end
    end
    rx_release_on_tx = 0;
    rx_hold = 0;
    rx_mode = 0;
    partner.no_idle = 0;
    flits(200);
    drain("rx_ready closed window");
  endtask

  // --- lanes ------------------------------------------------------------------

  task automatic run_lanes();
    repair_t rx_map [MODULES];
    repair_t tx_map [MODULES];
    bit [31:0] value;
    bit [PHY_LANES-1:0] rx_failed;
    for (int config_index = 0; config_index < 3; config_index++) begin
      reg_wr(REG_LINK_CTRL, 0);
      partner.enable = 0;
      flits(20);

      // Repair maps: modules get zero, one and two failed lanes in turn
      for (int m = 0; m < MODULES; m++) begin
        int count_rx;
        int count_tx;
        int lane_a;
        int lane_b;
        count_rx = (m + config_index) % 3;
        count_tx = (m + config_index + 1) % 3;
        rx_map[m] = '0;
        tx_map[m] = '0;
        lane_a = gen.range(0, 32);
        lane_b = gen.range(lane_a + 1, 33);
        if (config_index == 2 && m == 0) begin
          lane_a = 0;
          lane_b = 33;
        end
        if (count_rx >= 1) begin
          rx_map[m].fail0 = 6'(lane_a);
          rx_map[m].fail0_en = 1;
        end
        if (count_rx == 2) begin
          rx_map[m].fail1 = 6'(lane_b);
          rx_map[m].fail1_en = 1;
        end
        lane_a = gen.range(0, 32);
        lane_b = gen.range(lane_a + 1, 33);

        // Two failed transmit lanes below lane 4, so that it moves by two
        if (config_index == 2) begin
          int low_pairs [MODULES][2] = '{'{1, 3}, '{0, 2}, '{2, 3}, '{1, 3}};
          count_tx = 2;
          lane_a   = low_pairs[m][0];
          lane_b   = low_pairs[m][1];
        end
        if (count_tx >= 1) begin
          tx_map[m].fail0 = 6'(lane_a);
          tx_map[m].fail0_en = 1;
        end
        if (count_tx == 2) begin
          tx_map[m].fail1 = 6'(lane_b);
          tx_map[m].fail1_en = 1;
        end
        reg_wr(module_addr(m, MOD_RX_REPAIR), repair_word(rx_map[m]));
        reg_wr(module_addr(m, MOD_TX_REPAIR), repair_word(tx_map[m]));
        expect_reg(module_addr(m, MOD_RX_REPAIR), 32'h7F7F, repair_word(rx_map[m]), "RX_REPAIR");
        expect_reg(module_addr(m, MOD_TX_REPAIR), 32'h7F7F, repair_word(tx_map[m]), "TX_REPAIR");
        for (int p = 0; p < PHY_LANES; p++)
          reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * p)), 0);
        channel.stuck[m]   = failed_lanes(rx_map[m]);
        partner.rx_stuck[m] = failed_lanes(tx_map[m]);
        partner.tx_map[m]  = rx_map[m];
        partner.rx_map[m]  = tx_map[m];
        $display("lanes config %0d module %0d: adapter receive fails %09h, transmit fails %09h",
                 config_index, m, channel.stuck[m], partner.rx_stuck[m]);
      end
      channel.noise_lanes = config_index == 1;
      channel.flush();

      // Patterns both ways with the link held in TRAIN
      partner.hold_train = 1;
      partner.enable     = 1;
      configure(0, 1);
      flits(60);
      expect_reg(REG_LINK_STATUS, 32'h3, LINK_TRAIN, "LINK_STATUS with hold_train");
      for (int m = 0; m < MODULES; m++) begin
        partner.lane_check[m].clear_history();
        partner.lane_check[m].clear_counts();
        reg_wr(module_addr(m, MOD_PATTERN_CTRL), 1);
      end
      partner.checkers_on = 1;
      flits(150);
      partner.checkers_on = 0;
      for (int m = 0; m < MODULES; m++)
        reg_wr(module_addr(m, MOD_PATTERN_CTRL), 0);
      for (int m = 0; m < MODULES; m++) begin
        int total_errors;
        int fewest_words;
        total_errors = 0;
        fewest_words = 1 << 30;
        for (int p = 0; p < PHY_LANES; p++) begin
          total_errors += partner.lane_check[m].errors[p];
          if (partner.lane_check[m].words[p] < fewest_words)
            fewest_words = partner.lane_check[m].words[p];
        end
        $display("partner checkers on module %0d: %0d errors, at least %0d words a lane",
                 m, total_errors, fewest_words);
      end
      for (int m = 0; m < MODULES; m++) begin
        for (int p = 0; p < PHY_LANES; p++) begin
          reg_rd(module_addr(m, MOD_LANE_ERRORS + 8'(4 * p)), value);
          if (channel.stuck[m][p] && value[15:0] == 0)
            fail($sformatf("module %0d lane %0d is failed but counts no errors", m, p));
          if (!channel.stuck[m][p] && value[15:0] != 0)
            fail($sformatf("module %0d lane %0d is good but counts %0d errors", m, p, value[15:0]));
          if (partner.lane_check[m].errors[p] != 0 || partner.lane_check[m].words[p] < 50)
            fail($sformatf("module %0d lane %0d: adapter's pattern gives %0d errors in %0d words",
                           m, p, partner.lane_check[m].errors[p], partner.lane_check[m].words[p]));
        end
      end

      // Traffic over the repaired lanes
      partner.hold_train = 0;
      configure(0, 0);
      wait_active(4000, "lanes");
      rx_mode = 1;
      rx_percent = 80;
      traffic(70, 70, 400);
      drain("lanes");
    end
    run_link_states();
  endtask

  // --- lane_errors ------------------------------------------------------------

  // Every counter of every module against the bench's own checker model
  task automatic expect_lane_counts(string what, int cleared, bit saturated);
    bit [31:0] value;
    int        want;
    for (int m = 0; m < MODULES; m++) begin
      for (int p = 0; p < PHY_LANES; p++) begin
        reg_rd(module_addr(m, MOD_LANE_ERRORS + 8'(4 * p)), value);
        want = saturated ? 16'hFFFF : (p == cleared) ? 0 : source.model[m].errors[p];
        if (value != 32'(want))
          fail($sformatf("%s: module %0d LANE_ERRORS of lane %0d reads %08h, %0d expected",
                         what, m, p, value, want));
      end
    end
  endtask

  task automatic set_check(bit enable);
    for (int m = 0; m < MODULES; m++)
      reg_wr(module_addr(m, MOD_PATTERN_CTRL), 32'(enable));
    links(8);
  endtask

  // Stream restart with the PHY inputs idle
  task automatic start_stream(int flips, bit keep_counts = 0);
    source.valid = 0;
    links(4);
    source.restart(flips, keep_counts, gen);
  endtask

  task automatic send_words(int count);
    source.valid = 1;
    while (source.words < count)
      links(1);
    source.valid = 0;
    links(8);
  endtask

  task automatic run_lane_errors();
    int first_clear;
    int second_clear;
    bit [31:0] value;
    reg_wr(REG_LINK_CTRL, 0);
    partner.enable = 0;
    source_on = 1;
    links(40);

    // Counted: every lane on its own count, read twice
    set_check(1);
    for (int m = 0; m < MODULES; m++)
      for (int p = 0; p < PHY_LANES; p++)
        reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * p)), 0);
    start_stream(0);
    send_words(120);
    expect_lane_counts("single flips", -1, 0);
    expect_lane_counts("second read", -1, 0);

    // A write clears its own lane only
    first_clear = gen.range(0, PHY_LANES - 1);
    for (int m = 0; m < MODULES; m++)
      reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * first_clear)), 32'hFFFF);
    expect_lane_counts($sformatf("after clearing lane %0d", first_clear), first_clear, 0);
    for (int p = 0; p < PHY_LANES; p++) begin
      for (int m = 0; m < MODULES; m++) begin
        reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * p)), 0);
        if (p + 1 < PHY_LANES && p + 1 != first_clear) begin
          reg_rd(module_addr(m, MOD_LANE_ERRORS + 8'(4 * (p + 1))), value);
          if (value != 32'(source.model[m].errors[p + 1]))
            fail($sformatf("module %0d: clearing lane %0d changes lane %0d to %0d", m, p, p + 1, value));
        end
      end
    end
    for (int m = 0; m < MODULES; m++)
      source.model[m].clear_counts();
    expect_lane_counts("after clearing every lane", -1, 0);

    // Not counted with check_en = 0
    set_check(0);
    start_stream(1);
    send_words(120);
    for (int m = 0; m < MODULES; m++)
      source.model[m].clear_counts();
    expect_lane_counts("with check_en = 0", -1, 0);

    // Clearing check_en keeps the counters, later words are not counted
    set_check(1);
    start_stream(2);
    send_words(120);
    set_check(0);
    source.counted = 0;
    start_stream(3, 1);
    send_words(120);
    source.counted = 1;
    expect_lane_counts("after check_en cleared", -1, 0);
    second_clear = (first_clear + 1 + gen.range(0, PHY_LANES - 2)) % PHY_LANES;
    for (int m = 0; m < MODULES; m++)
      reg_wr(module_addr(m, MOD_LANE_ERRORS + 8'(4 * second_clear)), 0);
    expect_lane_counts($sformatf("after clearing lane %0d", second_clear), second_clear, 0);

    // Stuck lanes saturate every counter
    set_check(1);
    start_stream(4);
    source.flips.delete();
    source.stuck   = 1;
    source.counted = 0;
    send_words(65600);
    source.stuck   = 0;
    source.counted = 1;
    expect_lane_counts("stuck lanes", -1, 1);
    set_check(0);
    source_on = 0;
  endtask

  // --- link states on the PHY pins ------------------------------------------

  // Pattern slices go out in pairs that start, like flits, in pacing cycles
  // 0, 2, 4 and 6, so a state boundary is known to within the cycles between
  // two starts. Flit cycles are counted from the run's first pacing gap.
  function automatic int pace_of(int flit);
    return ((flit % 9) + 9 + 8) % 9;
  endfunction

  function automatic bit pair_start(int flit);
    return pace_of(flit) % 2 == 0 && pace_of(flit) != 8;
  endfunction

  function automatic int start_before(int flit);
    flit--;
    while (!pair_start(flit))
      flit--;
    return flit;
  endfunction

  function automatic int start_after(int flit);
    flit++;
    while (!pair_start(flit))
      flit++;
    return flit;
  endfunction

  // First and last pair start of run i, in flit cycles from the gap of run 0
  function automatic void run_starts(int i, output int first, output int last);
    first = int'(runs.run_first[i] - runs.run_gap[0]) / 2;
    last  = int'(runs.run_last[i] - 3 - runs.run_gap[0]) / 2;
  endfunction

  task automatic run_link_states();
    bit [31:0] status;
    int        values [4] = '{5, 16, 17, 19};
    int        want;
    int        first;
    int        last;
    int        next_first;
    int        next_last;
    int        low;
    int        high;
    int        waited;

    // ALIGN to ACTIVE on the partner's TRAIN flits with aligned = 1
    reg_wr(REG_LINK_CTRL, 0);
    partner.enable = 0;
    flits(20);
    channel.flush();
    partner.eager_align = 1;
    partner.hold_align  = 1;
    partner.hold_train  = 0;
    partner.enable      = 1;
    configure(0, 0);
    waited = 0;
    do begin
      reg_rd(REG_LINK_STATUS, status);
      waited++;
    end while (status[1:0] != LINK_ACTIVE && waited < 600);
    if (status[1:0] != LINK_ACTIVE || partner.state != LINK_ALIGN)
      fail($sformatf("adapter in state %0d with the partner held in ALIGN and aligned (partner state %0d)",
                     status[1:0], partner.state));
    flits(100);
    reg_rd(REG_LINK_STATUS, status);
    if (status[3:0] != 4'hF || partner.state != LINK_ALIGN)
      fail($sformatf("LINK_STATUS %08h while the partner sends TRAIN flits with aligned = 1, ACTIVE and aligned expected",
                     status));
    partner.hold_align  = 0;
    partner.eager_align = 0;
    wait_active(4000, "after the partner's hold in ALIGN");
    traffic(50, 50, 100);
    drain("link states");

    // TRAIN length and ALIGN timeout, with a partner that sends nothing
    reg_wr(REG_LINK_CTRL, 0);
    partner.enable = 0;
    for (int index = 0; index < 4; index++) begin
      flits(20);
      reg_wr(REG_TRAIN_LEN, values[index]);
      want = (values[index] < 16) ? 16 : values[index];
      runs.clear();
      runs.on = 1;
      reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
      waited = 0;
      while (runs.run_first.size() < 3 && waited < 2400) begin
        flits(8);
        waited += 8;
      end
      reg_wr(REG_LINK_CTRL, 0);
      flits(10);
      runs.close();
      runs.on = 0;
      if (runs.run_first.size() < 3) begin
        fail($sformatf("TRAIN_LEN %0d: no return from ALIGN to TRAIN (%0d pattern runs)", values[index], runs.run_first.size()));
        continue;
      end
      if (runs.run_gap[0] < 0 || (runs.run_gap[1] - runs.run_gap[0]) % 18 != 0 || (runs.run_gap[2] - runs.run_gap[0]) % 18 != 0) begin
        fail($sformatf("TRAIN_LEN %0d: no pacing gap found in the lane patterns", values[index]));
        continue;
      end
      for (int run = 0; run < 3; run++) begin
        run_starts(run, first, last);
        low  = last - first + 1;
        high = start_after(last) - start_before(first) - 1;
        $display("TRAIN_LEN %0d: TRAIN of %0d to %0d flit cycles on the PHY pins", values[index], low, high);
        if (want < low || want > high)
          fail($sformatf("TRAIN_LEN %0d: TRAIN lasts %0d to %0d flit cycles, %0d expected", values[index], low, high, want));
      end
      for (int run = 0; run < 2; run++) begin
        run_starts(run, first, last);
        run_starts(run + 1, next_first, next_last);
        low  = start_before(next_first) + 1 - start_after(last);
        high = next_first - last - 1;
        $display("TRAIN_LEN %0d: ALIGN without a marker of %0d to %0d flit cycles", values[index], low, high);
        if (1024 < low || 1024 > high)
          fail($sformatf("TRAIN_LEN %0d: ALIGN without a marker lasts %0d to %0d flit cycles, 1024 expected",
                         values[index], low, high));
      end
    end
    reg_wr(REG_TRAIN_LEN, 64);
  endtask

  // --- window -----------------------------------------------------------------

  task automatic run_window();
    int stalled;
    bring_up(0, "window");
    reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
    clear_counters();
    traffic(60, 30, 300);
    drain("window warm-up");

    // Withhold acknowledgements and lose the oldest flit
    window_base  = int'(tx_taken) - partner.acked_sent;
    window_check = 1;
    partner.hold_ack = 1;
    partner.corrupt_rx = 1;
    partner.corrupt_rx_data_only = 1;
    tx_percent = 100;
    stalled = 0;
    while (tx_stall_run < 100) begin
      flits(1);
      if (++stalled > 4000) begin
        fail("fdi_tx_ready never stayed low with 128 flits outstanding");
        break;
      end
    end
    $display("window closed with %0d flits and %0d halves taken beyond the acknowledged ones",
             int'(tx_taken) - window_base - partner.acked_sent, tx_half);
    if (int'(tx_taken) - window_base - partner.acked_sent != 128)
      fail($sformatf("window closed at %0d outstanding flits, 128 expected",
                     int'(tx_taken) - window_base - partner.acked_sent));
    expect_reg(REG_REPLAYS, 32'hFFFF, 0, "REPLAYS while acknowledgements are withheld");

    // Nak and acknowledgement go out together; replay comes from the retry buffer
    partner.hold_ack = 0;
    flits(600);
    expect_reg(REG_REPLAYS, 32'hFFFF, 1, "REPLAYS after one nak");
    drain("window");
    window_check = 0;
    inject_window_full();
  endtask

  // An injection armed while the window is full waits for a new DATA flit
  task automatic inject_window_full();
    bit [7:0] first;
    int       stalled;
    string    what;
    what = "armed with the retry window full";
    partner.check_pins = 1;
    inject_start();
    partner.hold_ack = 1;
    tx_percent = 100;
    stalled = 0;
    while (tx_stall_run < 100 && stalled < 4000) begin
      flits(1);
      stalled++;
    end
    arm_injection();
    expect_armed(1, what);
    flits(100);
    expect_armed(1, {what, ", 100 cycles on"});
    if (partner.injections != hit_mark)
      fail($sformatf("%s: injected flit before the window opened", what));
    first = partner.new_seq;
    partner.hold_ack = 0;
    flits(300);
    drain(what);
    expect_hit_from(first, hit_mark, what);
    inject_outcome(1, 1, 1, 0, what);
    partner.check_pins = 0;
  endtask

  // --- module_stop ------------------------------------------------------------

  task automatic run_module_stop();
    bit [31:0] value;
    bit [31:0] status;
    int waited;
    bring_up(0, "module_stop");
    rx_mode = 1;
    rx_percent = 80;
    traffic(60, 60, 200);

    // Narrow and widen in mid-traffic
    for (int round = 0; round < 2; round++) begin
      reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
      partner.narrow = 1;
      partner.enter_train();
      wait_active(4000, "narrow");
      expect_reg(REG_LINK_STATUS, 32'hF00, 32'h300, "module clocks while narrow");
      narrow_check = 1;
      flits(300);
      narrow_check = 0;
      reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
      partner.narrow = 0;
      partner.enter_train();
      wait_active(4000, "widen");
      expect_reg(REG_LINK_STATUS, 32'hF00, 32'hF00, "module clocks after widening");
      flits(300);
    end
    drain("module_stop traffic");

    // Link reset in each link cycle of a flit-clock period while narrow
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
    partner.narrow = 1;
    partner.enter_train();
    wait_active(4000, "narrow before resets");
    for (int offset = 0; offset < 4; offset++) begin
      traffic(50, 50, 60);
      @(flit_tick);
      links(offset);
      pulse_reset(1, 4 + offset);
      wait_active(4000, $sformatf("narrow after rst_link_n at offset %0d", offset));
      expect_reg(REG_LINK_STATUS, 32'hF00, 32'h300, "module clocks after rst_link_n while narrow");
      traffic(50, 50, 100);
    end
    reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
    partner.narrow = 0;
    partner.enter_train();
    wait_active(4000, "widen after resets");
    expect_reg(REG_LINK_STATUS, 32'hF00, 32'hF00, "module clocks after widening");
    traffic(50, 50, 200);
    drain("module_stop resets");

    // Stop swept across an access to module 2
    partner.enable = 0;
    for (int write = 0; write < 2; write++) begin
      for (int delay = 0; delay < 20; delay++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        old_value = 32'h0000_4100 | 32'(delay);
        new_value = 32'h0000_4200 | 32'(delay);
        reg_wr(module_addr(2, MOD_TX_REPAIR), old_value);
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_NARROW);
        repeat (delay) @(mgmt_tick);
        if (write) begin
          reg_wr(module_addr(2, MOD_TX_REPAIR), new_value);
        end else begin
          reg_rd(module_addr(2, MOD_TX_REPAIR), value);
          if (value != 0 && (value & 32'h7F7F) != old_value)
            fail($sformatf("read of a stopping module gives %08h", value));
        end
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE);
        waited = 0;
        do begin
          reg_rd(REG_LINK_STATUS, status);
          waited++;
        end while (status[11:8] != 4'hF && waited < 50);
        if (status[11:8] != 4'hF)
          fail("module clocks did not restart after widening");
        @(mgmt_tick);
        reg_rd(module_addr(2, MOD_TX_REPAIR), value);
        value &= 32'h7F7F;
        if (value != old_value && !(write && value == new_value))
          fail($sformatf("module 2 TX_REPAIR reads %08h after widening (delay %0d, %s)",
                         value, delay, write ? "write" : "read"));
      end
    end
    reg_wr(module_addr(2, MOD_TX_REPAIR), 0);
    bring_up(0, "module_stop end");
    traffic(50, 50, 100);
    drain("module_stop");
    inject_width_changes();
  endtask

  // A width change retrains the link and drops an armed injection. A write
  // of 1 in the write that changes the width meets the link leaving ACTIVE.
  task automatic inject_width_changes();
    bit [31:0] control;
    bit [31:0] want;
    bit [7:0]  first;
    bit        narrow;
    bit        same_write;
    bit        armed;
    string     what;
    rx_mode = 0;
    for (int round = 0; round < 4; round++) begin
      narrow     = round % 2 == 0;
      same_write = round >= 2;
      what = $sformatf("injection %s %s", same_write ? "written with" : "armed across", narrow ? "narrowing" : "widening");
      partner.check_pins = 0;
      traffic(0, 50, 20);
      inject_start();
      if (!same_write) begin
        arm_injection();
        expect_armed(1, what);
      end
      want = CTRL_ENABLE | (narrow ? CTRL_NARROW : 0);
      reg_wr(REG_LINK_CTRL, want | (same_write ? CTRL_INJECT : 0));
      partner.narrow = narrow;
      partner.enter_train();
      reg_rd(REG_LINK_CTRL, control);
      armed = control[4];
      if (control[3:0] != want)
        fail($sformatf("%s: LINK_CTRL reads %08h", what, control));
      if (armed)
        fail($sformatf("%s: injection armed after the link left ACTIVE", what));
      wait_active(4000, what);
      expect_armed(armed, {what, ", link ACTIVE again"});
      partner.check_pins = 1;
      mark_counts();
      first = partner.new_seq;
      traffic(100, 50, 200);
      drain(what);
      if (armed)
        expect_hit_from(first, hit_mark, what);
      inject_outcome(armed, armed, armed, 0, what);
    end
    partner.check_pins = 0;
  endtask

  // --- skew -------------------------------------------------------------------

  task automatic run_skew();
    bit [31:0] value;
    int common_phase;
    bit skew_phase [DEPTH][2] = '{default: '{default: '0}};
    bring_up(0, "skew");
    rx_mode = 0;

    // A nak left pending across a retrain suppresses the next one, so a
    // replay sent into ALIGN is recovered only by the replay timer
    reg_wr(REG_REPLAY_TIMEOUT, 64);
    partner.replay_timeout = 64;

    // Gaps of modules 0 and 1 four cycles apart, no skew
    channel.gap_phase[0] = 5;
    channel.gap_phase[1] = 0;
    channel.gap_phase[2] = 2;
    channel.gap_phase[3] = 7;
    retrain_both("skew gaps");
    channel.flush();
    wait_active(4000, "skew gaps");
    traffic(80, 80, 400);

    // Skew up to the depth minus two at both marker phases
    common_phase = gen.range(0, 8);
    for (int skew = 0; skew <= DEPTH - 2; skew++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int m = 0; m < MODULES; m++)
          channel.gap_phase[m] = common_phase;
        channel.skew[0] = 0;
        channel.skew[1] = skew;
        channel.skew[2] = skew / 2;
        channel.skew[3] = (phase == 0) ? skew : 0;
        partner_phase = phase;
        retrain_both("skew");
        channel.flush();
        wait_active(4000, $sformatf("skew %0d phase %0d", skew, phase));
        phase_seen[0] = 0;
        phase_seen[1] = 0;
        latency_on = 1;
        traffic(60, 60, 150);
        latency_on = 0;
        if (verbose) begin
          bit [31:0] crc_count;
          reg_rd(REG_CRC_ERRORS, crc_count);
          $display("skew %0d phase %0d: CRC_ERRORS %0d", skew, phase, crc_count);
        end
        if (verbose)
          $display("skew %0d phase %0d: arrival phases %0d%0d, worst latency %0d link cycles",
                   skew, phase, phase_seen[0], phase_seen[1], latency_worst);
        skew_phase[skew][0] |= phase_seen[0];
        skew_phase[skew][1] |= phase_seen[1];
      end
      if (!(skew_phase[skew][0] && skew_phase[skew][1]))
        fail($sformatf("skew %0d: flits arrived at one phase only", skew));
    end
    drain("skew sweep");

    // One word beyond: deskew error
    clear_counters();
    channel.gaps_on = 0;
    channel.skew[0] = 0;
    channel.skew[1] = DEPTH - 1;
    channel.skew[2] = 0;
    channel.skew[3] = 0;
    retrain_both("skew overflow");
    channel.flush();
    flits(600);
    expect_reg(REG_EVENTS, EVENT_DESKEW, EVENT_DESKEW, "EVENTS.deskew_error at a skew of depth minus one");
    reg_rd(REG_LINK_STATUS, value);
    if (value[1:0] == LINK_ACTIVE)
      fail("link ACTIVE at a skew of depth minus one");

    channel.gaps_on = 1;
    channel.skew[1] = 0;
    retrain_both("skew restore");
    channel.flush();
    wait_active(4000, "skew restore");
    traffic(50, 50, 200);
    drain("skew");
  endtask

  // --- deskew_overflow --------------------------------------------------------

  // While every other module drops or holds its words, nothing is read from
  // module m's buffer, so the (DEPTH + 1)th word that m sends after the others
  // stop overflows it at the latest. The write comes 2 link cycles after the
  // word is on the PHY inputs (PHY input register, remap and deskew write). A
  // deskew error in ACTIVE retrains the link at once: allowing 2 clk_flit
  // cycles to the state machine, 2 to the next pacing slot and 10 through the
  // transmitter (as many as the receive path may take), TRAIN's lane pattern
  // is on the PHY pins within 32 link cycles of that word. The receive timeout
  // of 64 clk_flit cycles could not act before 128.
  localparam int TRAIN_PINS_BOUND = 32;

  // LINK_STATUS leaves ACTIVE within 8 link cycles of that word and is
  // sampled at least every 48 link cycles while polled with the quick master
  localparam int TRAIN_STATUS_BOUND = 64;

  // Only flits completed between the overflow and TRAIN may be bad: at most
  // two in those 8 link cycles, at 4 link cycles a flit
  localparam int OVERFLOW_CRC_BOUND = 2;

  task automatic run_deskew_overflow();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] deskew;
    int        words;
    int        mark;
    int        neighbour;
    int        before_state;
    longint    overflow_word;
    longint    left_active;
    bit        polling;
    bring_up(0, "deskew_overflow");
    rx_mode = 0;
    reg_wr(REG_REPLAY_TIMEOUT, 64);
    partner.replay_timeout = 64;
    reg_wr(REG_TRAIN_LEN, 64);
    traffic(60, 60, 200);

    // Module m overflows while the others drop their words (first four
    // rounds) or hold them and catch up later (last four)
    for (int round = 0; round < 2 * MODULES; round++) begin
      int  m;
      bit  keep;
      m         = round % MODULES;
      keep      = round >= MODULES;
      neighbour = (m + 1) % MODULES;
      traffic(60, 60, gen.range(50, 150));
      clear_counters();
      for (int other = 0; other < MODULES; other++)
        expect_reg(module_addr(other, MOD_DESKEW_STATUS), 32'h3, 32'h1,
                   $sformatf("module %0d DESKEW_STATUS in ACTIVE", other));

      words         = DEPTH + 1 + gen.range(0, 6);
      mark          = channel.passed[m];
      overflow_word = 0;
      left_active   = 0;
      train_seen    = 0;
      train_watch   = 1;
      polling       = 1;
      fast_master   = 1;
      for (int other = 0; other < MODULES; other++) begin
        channel.drop[other] = !keep && other != m;
        channel.hold[other] = keep && other != m;
      end
      fork
        begin
          while (channel.passed[m] - mark < words) begin
            links(1);
            if (overflow_word == 0 && channel.passed[m] - mark >= DEPTH + 1)
              overflow_word = cycle;
          end
          for (int other = 0; other < MODULES; other++) begin
            channel.drop[other] = 0;
            channel.hold[other] = 0;
          end
        end

        // Deskew status of the overflowing module and of one that cannot
        // overflow, each between two reads of the link state
        begin
          reg_rd(REG_LINK_STATUS, status);
          while (polling) begin
            for (int target = 0; target < 2 && polling; target++) begin
              before_state = status[1:0];
              reg_rd(module_addr(target ? neighbour : m, MOD_DESKEW_STATUS), deskew);
              reg_rd(REG_LINK_STATUS, status);
              if (target && deskew[1])
                fail($sformatf("module %0d DESKEW_STATUS reads %08h while module %0d overflows",
                               neighbour, deskew, m));
              if (before_state == LINK_TRAIN && status[1:0] == LINK_TRAIN && deskew[7:0] != 0)
                fail($sformatf("module %0d DESKEW_STATUS reads %08h in TRAIN, where the buffer is empty",
                               target ? neighbour : m, deskew));
              if (left_active == 0 && status[1:0] != LINK_ACTIVE) begin
                left_active = rq_sample;
                if (status[1:0] != LINK_TRAIN)
                  fail($sformatf("module %0d overflow: LINK_STATUS state %0d after ACTIVE, TRAIN expected",
                                 m, status[1:0]));
              end
              if (left_active != 0 && status[1:0] == LINK_ACTIVE)
                polling = 0;
              if (overflow_word != 0 && left_active == 0 && rq_sample - overflow_word > 4000) begin
                fail($sformatf("module %0d overflow: link still ACTIVE", m));
                polling = 0;
              end
            end
          end
        end
      join
      fast_master = 0;
      train_watch = 0;
      $display("%s round, module %0d: TRAIN on the PHY pins %0d and in LINK_STATUS %0d link cycles after word %0d",
               keep ? "hold" : "drop", m, train_seen - overflow_word, left_active - overflow_word, words);
      if (train_seen == 0 || train_seen - overflow_word > TRAIN_PINS_BOUND)
        fail($sformatf("module %0d overflow: lane pattern of TRAIN on the PHY pins %0d link cycles after the overflowing word, %0d at most",
                       m, train_seen == 0 ? -1 : train_seen - overflow_word, TRAIN_PINS_BOUND));
      if (left_active - overflow_word > TRAIN_STATUS_BOUND)
        fail($sformatf("module %0d overflow: LINK_STATUS left ACTIVE %0d link cycles after the overflowing word, %0d at most",
                       m, left_active - overflow_word, TRAIN_STATUS_BOUND));
      reg_rd(REG_CRC_ERRORS, value);
      if (value[15:0] > OVERFLOW_CRC_BOUND)
        fail($sformatf("module %0d overflow: CRC_ERRORS %0d, at most %0d expected", m, value[15:0], OVERFLOW_CRC_BOUND));
      expect_reg(REG_EVENTS, EVENT_DESKEW | EVENT_RETRAIN, EVENT_DESKEW | EVENT_RETRAIN,
                 $sformatf("module %0d overflow: EVENTS", m));

      // Unacknowledged flits are replayed and traffic goes on
      wait_active(4000, "deskew_overflow");
      traffic(60, 60, 200);
    end
    drain("deskew_overflow");
    for (int m = 0; m < MODULES; m++)
      expect_reg(module_addr(m, MOD_DESKEW_STATUS), 32'h3, 32'h1, $sformatf("module %0d DESKEW_STATUS after recovery", m));
  endtask

  // --- resets -----------------------------------------------------------------

  // Resets as a mask of inputs: 1 rst_n, 2 rst_link_n, 4 rst_mgmt_n
  function automatic int reset_mask(int kind);
    return (kind == 3) ? 7 : (1 << kind);
  endfunction

  task automatic assert_resets(int mask);
    if (verbose)
      $display("cycle %0d: resets %03b asserted", cycle, mask);
    if (mask[0]) want_rst_n = 0;
    if (mask[1]) want_rst_link_n = 0;
    if (mask[2]) want_rst_mgmt_n = 0;
    if (mask & 3)
      partner.epoch_pending = 1;

    // rst_n drops the receive buffer, whose flits the partner has freed
    if (mask[0]) begin
      partner.buffer_lost = 1;
      p2d.allow_loss();
    end
  endtask

  task automatic release_resets(int mask);
    if (mask[0]) want_rst_n = 1;
    if (mask[1]) want_rst_link_n = 1;
    if (mask[2]) want_rst_mgmt_n = 1;
  endtask

  // Applies one reset kind: 0 full, 1 link, 2 management, 3 all three
  task automatic pulse_reset(int kind, int length);
    int mask;
    mask = reset_mask(kind);
    assert_resets(mask);
    links(length);
    release_resets(mask);
    reset_released((mask & 3) != 0, mask[0]);
  endtask

  task automatic recover_after(int kind, string what);
    bit [31:0] value;
    if (kind != 1) begin
      expect_reg(REG_LINK_CTRL, 32'h1F, 0, {what, ": LINK_CTRL cleared"});
      configure(0, 0);
    end
    wait_active(4000, what);
  endtask

  task automatic run_resets();
    bit [31:0] value;
    string names [4] = '{"rst_n", "rst_link_n", "rst_mgmt_n", "all resets"};
    check_register_map();

    // Phase outputs after rst_n pulses of every length from 4 to 11 link
    // cycles, asserted in each link cycle of a clk_mgmt period
    for (int length = 4; length < 12; length++) begin
      for (int offset = 0; offset < 4; offset++) begin
        @(mgmt_tick);
        links(offset);
        pulse_reset(0, length);
        links(30);
      end
    end
    $display("phase outputs checked after %0d releases of rst_n", phase_checks);
    if (phase_checks != 33)
      fail($sformatf("phase outputs checked after %0d releases of rst_n, 33 expected", phase_checks));

    bring_up(0, "resets");
    rx_mode = 1;
    rx_percent = 85;

    // Each reset alone in mid-traffic, then at its minimum length, then all at once
    for (int round = 0; round < 3; round++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int length;
        if (kind == 3 && round == 0)
          continue;
        length = (round == 2) ? 4 : gen.range(4, 40);
        traffic(60, 60, gen.range(20, 300));

        // Module registers are written as the last access before the reset,
        // so that a request taken up again after the reset would show in them
        for (int m = 0; m < MODULES; m++)
          reg_wr(module_addr(m, MOD_PATTERN_CTRL), 1);
        links(gen.range(0, 3));
        $display("%s for %0d link cycles at cycle %0d", names[kind], length, cycle);
        pulse_reset(kind, length);
        reg_rd(REG_ID, value);
        if (value != 32'h4B44_0001)
          fail($sformatf("ID reads %08h in the first access after %s", value, names[kind]));
        for (int m = 0; m < MODULES; m++)
          expect_reg(module_addr(m, MOD_PATTERN_CTRL), 32'h1, (kind == 1) ? 1 : 0,
                     $sformatf("module %0d PATTERN_CTRL after %s", m, names[kind]));
        recover_after(kind, names[kind]);
        flits(100);
      end
    end

    // A register access held across each reset, asserted in each link cycle of it
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 6; offset++) begin
        bit [31:0] id;
        traffic(60, 60, 50);
        @(mgmt_tick);
        held_done = 0;
        fork
          begin
            reg_rd(REG_ID, id);
            held_done = 1;
          end
        join_none
        links(offset);
        pulse_reset(kind, 4 + offset);
        while (!held_done)
          links(1);
        if (id != 32'h4B44_0001)
          fail($sformatf("access held across %s reads %08h", names[kind], id));
        recover_after(kind, names[kind]);
      end
    end

    // Each reset asserted in each link cycle of a clk_mgmt period and released
    // in each one, with a register access held across it, presented while it
    // is asserted, or presented at the first clk_mgmt edge after it
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        for (int length = 4; length < 8; length++) begin
          int        variant;
          int        m;
          bit [31:0] data;
          variant = (offset + length + kind) % 3;
          m       = (offset + 2 * length + kind) % MODULES;
          traffic(60, 60, gen.range(20, 60));
          reg_wr(module_addr(m, MOD_PATTERN_CTRL), 1);
          @(mgmt_tick);
          held_done = 0;
          if (variant == 0)
            fork
              begin
                reg_rd(module_addr(m, MOD_PATTERN_CTRL), data);
                held_done = 1;
              end
            join_none
          links(offset);
          assert_resets(reset_mask(kind));
          if (variant == 1)
            fork
              begin
                reg_rd(module_addr(m, MOD_PATTERN_CTRL), data);
                held_done = 1;
              end
            join_none
          links(length);
          release_resets(7);
          reset_released(kind != 2, kind == 0 || kind == 3);
          if (variant == 2) begin
            reg_rd(module_addr(m, MOD_PATTERN_CTRL), data);
            held_done = 1;
          end
          while (!held_done)
            links(1);

          // Held across, the read may be served before the reset acts
          if (data[0] != (kind == 1) && !(variant == 0 && data[0]))
            fail($sformatf("module %0d PATTERN_CTRL reads %08h after %s asserted at offset %0d for %0d link cycles (%s)",
                           m, data, names[kind], offset, length,
                           variant == 0 ? "held across" : variant == 1 ? "presented during it" : "presented after it"));
          recover_after(kind, names[kind]);
        end
      end
    end

    // Two resets that overlap, released in either order
    for (int pair = 0; pair < 3; pair++) begin
      for (int order = 0; order < 2; order++) begin
        int        first;
        int        second;
        int        both;
        bit [31:0] id;
        first  = (pair == 0) ? 2 : 1;
        second = (pair == 1) ? 2 : 4;
        both   = first | second;
        traffic(60, 60, gen.range(20, 120));
        @(mgmt_tick);
        held_done = 0;
        fork
          begin
            reg_rd(REG_ID, id);
            held_done = 1;
          end
        join_none
        links(gen.range(0, 3));
        assert_resets(first);
        links(gen.range(1, 3));
        assert_resets(second);
        links(4);
        release_resets(order ? second : first);
        links(gen.range(1, 4));
        release_resets(both);
        reset_released((both & 3) != 0, both[0]);
        while (!held_done)
          links(1);
        if (id != 32'h4B44_0001)
          fail($sformatf("access held across resets %03b reads %08h", both, id));
        recover_after(both == 2 ? 1 : 0, $sformatf("resets %03b", both));
      end
    end

    // Reset while the link is training, from a random point
    for (int kind = 0; kind < 3; kind++) begin
      retrain_both("resets in training");
      flits(gen.range(1, 120));
      pulse_reset(kind, gen.range(4, 12));
      recover_after(kind, names[kind]);
    end
    traffic(60, 60, 200);
    drain("resets");

    // Deskew status: locked in ACTIVE, cleared in rst_link_n
    for (int m = 0; m < MODULES; m++)
      expect_reg(module_addr(m, MOD_DESKEW_STATUS), 32'h3, 32'h1, $sformatf("module %0d DESKEW_STATUS in ACTIVE", m));
    want_rst_link_n = 0;
    links(8);
    for (int m = 0; m < MODULES; m++)
      expect_reg(module_addr(m, MOD_DESKEW_STATUS), 32'hF3, 0, $sformatf("module %0d DESKEW_STATUS in rst_link_n", m));

    // Repair maps written while the link is held in reset
    for (int m = 0; m < MODULES; m++) begin
      reg_wr(module_addr(m, MOD_RX_REPAIR), 32'h0000_0045);
      reg_wr(module_addr(m, MOD_TX_REPAIR), 32'h0000_0047);
      expect_reg(module_addr(m, MOD_RX_REPAIR), 32'h7F7F, 32'h45, "RX_REPAIR in rst_link_n");
      partner.tx_map[m] = repair_t'(15'h0045);
      partner.rx_map[m] = repair_t'(15'h0047);
      channel.stuck[m][5] = 1;
      partner.rx_stuck[m][7] = 1;
    end
    want_rst_link_n = 1;
    reset_released(1, 0);
    partner.enable = 1;
    wait_active(4000, "repair maps in rst_link_n");
    traffic(60, 60, 200);
    drain("repaired");
    reg_wr(REG_LINK_CTRL, 0);
    partner.enable = 0;
    for (int m = 0; m < MODULES; m++) begin
      reg_wr(module_addr(m, MOD_RX_REPAIR), 0);
      reg_wr(module_addr(m, MOD_TX_REPAIR), 0);
      partner.tx_map[m] = '0;
      partner.rx_map[m] = '0;
      channel.stuck[m] = '0;
      partner.rx_stuck[m] = '0;
    end
    inject_resets();
  endtask

  // Every reset drops an armed injection, and LINK_CTRL reads as the reset
  // table gives it at once after the reset
  task automatic inject_resets();
    string names [3] = '{"rst_n", "rst_link_n", "rst_mgmt_n"};
    string what;
    bring_up(0, "injection resets");
    rx_mode = 0;

    for (int kind = 0; kind < 2; kind++) begin
      what = $sformatf("%s with an injection armed", names[kind]);
      traffic(0, 50, 20);
      inject_start();
      arm_injection();
      expect_armed(1, what);
      pulse_reset(kind, 8);
      expect_reg(REG_LINK_CTRL, '1, (kind == 1) ? CTRL_ENABLE : 0, {what, ": LINK_CTRL after the reset"});
      recover_after(kind, what);
      expect_armed(0, {what, ", link ACTIVE again"});
      mark_counts();
      traffic(100, 50, 200);
      drain(what);
      inject_outcome(0, 0, 0, 0, what);
    end

    // rst_mgmt_n in ACTIVE and in TRAIN after one or two arming writes,
    // asserted in each link cycle of the two clk_mgmt cycles from the last
    // write's acknowledge, so that it meets the request on its way
    for (int train = 0; train < 2; train++) begin
      for (int arms = 1; arms < 3; arms++) begin
        for (int offset = 0; offset < 8; offset++) begin
          bit [31:0] control;
          what = $sformatf("rst_mgmt_n %0d link cycles after %0d arming write%s in %s",
                           offset, arms, (arms == 2) ? "s" : "", train ? "TRAIN" : "ACTIVE");
          control = CTRL_ENABLE;
          if (train) begin
            control |= CTRL_HOLD;
            partner.hold_train = 1;
            reg_wr(REG_LINK_CTRL, control | CTRL_RETRAIN);
            partner.enter_train();
            flits(10);
          end else begin
            traffic(0, 50, 20);
          end
          inject_start();
          if (arms == 2) begin
            reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
            expect_armed(1, what);
          end
          held_done = 0;
          fork
            begin
              reg_wr(REG_LINK_CTRL, control | CTRL_INJECT);
              held_done = 1;
            end
          join_none
          do
            @(mgmt_tick);
          while (reg_ack !== 1);
          links(offset);
          pulse_reset(2, 4 + (offset + arms) % 4);
          while (!held_done)
            links(1);
          expect_reg(REG_LINK_CTRL, '1, 0, {what, ": LINK_CTRL at once after the reset"});
          flits(20);
          expect_reg(REG_LINK_CTRL, '1, 0, {what, ": LINK_CTRL 20 cycles on"});
          if (partner.injections != hit_mark)
            fail($sformatf("%s: injected flit", what));
          partner.hold_train = 0;
          configure(0, 0);
          wait_active(4000, what);
          expect_armed(0, {what, ", link ACTIVE again"});
          mark_counts();
          traffic(100, 50, 200);
          drain(what);
          inject_outcome(0, 0, 0, 0, what);
        end
      end
    end
    reg_wr(REG_LINK_CTRL, 0);
    partner.enable = 0;
  endtask

  // --- retry_model ------------------------------------------------------------

  task automatic quiesce(string what);
    drain(what);
    flits(40);
  endtask

  task automatic run_retry_model();
    bit [31:0] value;
    int        base;
    int        waited;
    bit [7:0]  first_seq;
    longint    ack_cycle;
    bring_up(0, "retry_model");
    reg_wr(REG_REPLAY_TIMEOUT, 16'hFFFF);
    rx_mode = 0;
    traffic(50, 50, 100);
    quiesce("RM1 start");

    // RM1: window of 128, then one ack frees exactly one flit
    base = int'(tx_taken);
    partner.hold_ack = 1;
    tx_percent = 100;
    waited = 0;
    while (tx_stall_run < 60 && waited < 3000) begin
      flits(1);
      waited++;
    end
    if (int'(tx_taken) - base != 128)
      fail($sformatf("RM1: %0d flits accepted with acknowledgements withheld, 128 expected", int'(tx_taken) - base));
    first_seq = partner.expected_seq - 8'd128;
    partner.forced_ack_seq = first_seq;
    partner.forced_ack     = 1;
    flits(80);
    if (int'(tx_taken) - base != 129)
      fail($sformatf("RM1: %0d flits accepted after one ack, 129 expected", int'(tx_taken) - base));
    partner.hold_ack = 0;
    quiesce("RM1");

    // RM4: eight outstanding, nak, ack of the fourth during the replay
    base = int'(tx_taken);
    partner.hold_ack = 1;
    tx_percent = 100;
    while (int'(tx_taken) - base < 8)
      flits(1);
    tx_percent = 0;
    flits(40);
    first_seq = partner.expected_seq - 8'd8;
    partner.duplicates = 0;
    partner.forced_nak = 1;
    waited = 0;
    while (!(partner.duplicates > 0 && partner.last_duplicate == first_seq) && waited < 400) begin
      flits(1);
      waited++;
    end
    if (waited >= 400)
      fail("RM4: no replay after a nak");
    partner.forced_ack_seq = first_seq + 8'd3;
    partner.forced_ack     = 1;
    ack_cycle = cycle;
    flits(100);
    if (partner.last_duplicate_cycle > ack_cycle + 40 && int'(8'(partner.last_duplicate - first_seq)) <= 3)
      fail($sformatf("RM4: flit %0d replayed after its acknowledgement", partner.last_duplicate));
    partner.hold_ack = 0;
    quiesce("RM4");

    // RM2 and RM3: naks at every phase of a flit with fdi_tx_valid always high
    partner.spare_naks = 1;
    for (int offset = 0; offset < 18; offset++) begin
      tx_percent = 100;
      partner.send_percent = 30;
      flits(60);
      links(offset);
      partner.corrupt_rx = 1;
      partner.corrupt_rx_data_only = 1;
      flits(120);
    end
    quiesce("RM3");

    // RM7 and RM8: both sides fresh, far longer delay towards the adapter
    for (int variant = 0; variant < 2; variant++) begin
      partner.eager_align = 1;
      for (int m = 0; m < MODULES; m++)
        channel.skew[m] = 40;
      reg_wr(REG_LINK_CTRL, 0);
      partner.link_reset();
      pulse_reset(1, 8);
      flits(20);
      channel.flush();
      clear_counters();
      configure(0, 0);
      if (variant == 1) begin
        waited = 0;
        do begin
          reg_rd(REG_LINK_STATUS, value);
          waited++;
        end while (value[1:0] != LINK_ACTIVE && waited < 400);
        tx_percent = 100;
        flits(1);
        reg_wr(REG_LINK_CTRL, CTRL_ENABLE | CTRL_RETRAIN);
        tx_percent = 0;
      end
      wait_active(4000, $sformatf("RM%0d", 7 + variant));
      flits(100);
      reg_rd(REG_LINK_STATUS, value);
      if (value[1:0] != LINK_ACTIVE)
        fail($sformatf("RM%0d: link left ACTIVE after link-up", 7 + variant));
      if (variant == 0) begin
        expect_reg(REG_LOST_FLITS, 32'hFFFF, 0, "RM7: LOST_FLITS after a fresh link-up");
        expect_reg(REG_EVENTS, EVENT_PARTNER_RESET, 0, "RM7: EVENTS.partner_reset after a fresh link-up");
      end
      traffic(60, 60, 200);
      partner.eager_align = 0;
      for (int m = 0; m < MODULES; m++)
        channel.skew[m] = 0;
      retrain_both("RM7 end");
      channel.flush();
      wait_active(4000, "RM7 end");
      quiesce("RM7");
    end

    // RM9: a link reset of 8 flit-clock cycles on the adapter in traffic
    for (int round = 0; round < 2; round++) begin
      traffic(70, 70, 150);
      pulse_reset(1, 16);
      wait_active(4000, "RM9");
      traffic(70, 70, 150);
    end
    drain("retry_model");
  endtask

  // --- partner_reset ----------------------------------------------------------

  task automatic run_partner_reset();
    bit [31:0] value;
    int lost_before;
    int dropped;
    bring_up(0, "partner_reset");
    rx_mode = 1;
    rx_percent = 90;
    for (int round = 0; round < 3; round++) begin
      traffic(70, 70, gen.range(100, 400));
      clear_counters();
      lost_before = d2p.lost + d2p.lossable;
      dropped = partner.rx_buffer.size();
      $display("partner link reset at cycle %0d with %0d flits outstanding at the partner",
               cycle, partner.outstanding);
      partner.link_reset();
      wait_active(4000, "partner reset");
      traffic(70, 70, 300);
      reg_rd(REG_EVENTS, value);
      if (!value[2])
        fail("EVENTS.partner_reset not set after the partner's link reset");
      reg_rd(REG_LOST_FLITS, value);
      $display("LOST_FLITS %0d, flits lost to the partner %0d (of which %0d in its receive buffer)",
               value[15:0], d2p.lost - lost_before, dropped);
      if (d2p.lost - lost_before - dropped > int'(value[15:0]))
        fail($sformatf("%0d flits lost but LOST_FLITS reads %0d",
                       d2p.lost - lost_before - dropped, value[15:0]));
      expect_reg(REG_LINK_STATUS, 32'h13, LINK_ACTIVE, "LINK_STATUS after the restart");
    end
    drain("partner_reset");
  endtask

  // ===========================================================================
  // Start
  // ===========================================================================

  function automatic void split_tests(string list, ref string names [$]);
    int first;
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        names.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    $display("test %s from cycle %0d", name, cycle);
    case (name)
      "workload":        run_workload();
      "latency":         run_latency();
      "crc_errors":      run_crc_errors();
      "rx_ready":        run_rx_ready();
      "lanes":           run_lanes();
      "window":          run_window();
      "module_stop":     run_module_stop();
      "skew":            run_skew();
      "deskew_overflow": run_deskew_overflow();
      "resets":          run_resets();
      "lane_errors":     run_lane_errors();
      "partner_reset":   run_partner_reset();
      "retry_model":     run_retry_model();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("trace=%d", trace_cycles));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    gen     = new(32'(seed) * 32'h2545_F491 + 32'h1);
    p2d     = new("partner to adapter");
    d2p     = new("adapter to partner");
    partner = new(32'(seed) + 32'h55, p2d, d2p);
    channel = new(32'(seed) + 32'hAA);
    partner_phase = gen.range(0, 1);
    partner.verbose = $test$plusargs("partner");
    source  = new();
    runs    = new();
    timing  = new();
    if (!crc_self_test())
      fail("CRC model fails its check value");
    $display("test %s, seed %0d, period %0.5f ns, deskew depth %0d", test_name, seed, period_ns, DEPTH);

    // Start reset of 20 link cycles unless +start_reset gives another length.
    // Outputs are judged from 4 cycles before its end, or from its end where
    // it is shorter than 16, since a random start may delay its effect.
    if (!$value$plusargs("start_reset=%d", start_reset))
      start_reset = 20;
    want_rst_n      = 0;
    want_rst_link_n = 0;
    want_rst_mgmt_n = 0;
    links((start_reset >= 16) ? start_reset - 4 : start_reset);
    judging = 1;
    if (start_reset >= 16)
      links(4);
    want_rst_n      = 1;
    want_rst_link_n = 1;
    want_rst_mgmt_n = 1;
    links(24);

    // One run may name several tests, separated by commas
    split_tests(test_name, tests);
    foreach (tests[index])
      run_test(tests[index]);
    finish_test();
  end

endmodule
