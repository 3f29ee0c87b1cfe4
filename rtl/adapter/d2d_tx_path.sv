// -----------------------------------------------------------------------------
// d2d_tx_path.sv: transmit path, retry buffer and striping
// -----------------------------------------------------------------------------

module d2d_tx_path
  import d2d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Protocol side
  input  logic [HALF_BITS-1:0]         fdi_tx_data,
  input  logic                         fdi_tx_valid,
  output logic                         fdi_tx_ready,

  // Link control
  input  logic [1:0]                   link_state,
  input  logic                         narrow,
  input  logic                         own_aligned,
  input  logic                         fresh,
  input  logic                         seq_clear,
  input  logic [15:0]                  replay_timeout,

  // CRC error injection
  input  logic                         mgmt_reset_n,
  input  logic                         link_enable,
  input  logic                         inject_request,
  input  logic                         rx_flit_good,
  input  logic [1:0]                   rx_flit_type,
  output logic                         inject_armed,

  // From the receive path
  input  logic [7:0]                   ack_seq_out,
  input  logic                         nak_request,
  input  logic                         rx_ack_valid,
  input  logic [7:0]                   rx_ack_seq,
  input  logic                         rx_nak,

  // To the partitions
  output logic [MODULES*SLICE_BITS-1:0] half_tx_data,
  output logic [MODULES-1:0]           half_tx_valid,
  output logic                         half_tx_mode,

  // Status
  output logic                         replaying,
  output logic                         replay_start,
  output logic                         nak_sent,
  output logic                         lost_valid,
  output logic [7:0]                   lost_flits
);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic [2:0]  entry_load;
  logic        buffer_room_next;
  logic [1:0]  unassigned;
  logic        next_first;
  logic [7:0]  tx_next;
  logic [7:0]  tx_oldest;
  logic        window_open;
  logic        replay_claim;
  logic        replay_request;
  logic        data_planned;
  logic        claim_slot;
  logic        stamp_nak;
  localparam int BANKS      = 8;
  localparam int INJECT_BIT = 32;
  localparam int BANK_BITS  = HALF_BITS / BANKS;

  logic [BANKS-1:0][2:0] sel_entry;
  logic [BANKS-1:0] sel_replay;
  logic [BANKS-1:0] sel_marker;
  logic [BANKS-1:0] sel_hold;
  logic        hdr_insert;
  logic [15:0] hdr_base;
  logic        plan_valid;
  logic        plan_mode;
  logic        plan_raw;
  logic        plan_upper;
  logic        plan_narrow;
  logic        plan_store;
  logic [7:0]  plan_seq;
  logic        plan_second;
  logic        ram_read;
  logic [7:0]  ram_read_addr;
  logic [BANKS-1:0] read_data_valid;

  d2d_tx_sched #(.COPIES(BANKS)) u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .fdi_tx_valid     (fdi_tx_valid),
    .fdi_tx_ready     (fdi_tx_ready),
    .entry_load       (entry_load),
    .buffer_room_next (buffer_room_next),
    .unassigned       (unassigned),
    .next_first       (next_first),
    .link_state       (link_state),
    .narrow           (narrow),
    .own_aligned      (own_aligned),
    .fresh            (fresh),
    .seq_clear        (seq_clear),
    .replay_active    (replaying),
    .replay_claim     (replay_claim),
    .replay_request   (replay_request),
    .window_open      (window_open),
    .tx_next          (tx_next),
    .data_planned     (data_planned),
    .claim_slot       (claim_slot),
    .nak_request      (nak_request),
    .stamp_nak        (stamp_nak),
    .nak_sent         (nak_sent),
    .sel_entry        (sel_entry),
    .sel_replay       (sel_replay),
    .sel_marker       (sel_marker),
    .sel_hold         (sel_hold),
    .hdr_insert       (hdr_insert),
    .hdr_base         (hdr_base),
    .plan_valid       (plan_valid),
    .plan_mode        (plan_mode),
    .plan_raw         (plan_raw),
    .plan_upper       (plan_upper),
    .plan_narrow      (plan_narrow),
    .plan_store       (plan_store),
    .plan_seq         (plan_seq),
    .plan_second      (plan_second)
  );

  d2d_tx_retry #(.COPIES(BANKS)) u_retry (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_state       (link_state),
    .narrow           (narrow),
    .seq_clear        (seq_clear),
    .replay_timeout   (replay_timeout),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_seq       (rx_ack_seq),
    .rx_nak           (rx_nak),
    .data_planned     (data_planned),
    .claim_slot       (claim_slot),
    .buffer_room_next (buffer_room_next),
    .unassigned       (unassigned),
    .next_first       (next_first),
    .fdi_tx_ready     (fdi_tx_ready),
    .tx_next          (tx_next),
    .tx_oldest        (tx_oldest),
    .window_open      (window_open),
    .replay_active    (replaying),
    .replay_claim     (replay_claim),
    .replay_request   (replay_request),
    .ram_read         (ram_read),
    .ram_read_addr    (ram_read_addr),
    .read_data_valid  (read_data_valid),
    .replay_start     (replay_start),
    .lost_valid       (lost_valid),
    .lost_flits       (lost_flits)
  );

  // ---------------------------------------------------------------------------
  // Input buffer, three half-flits
  // ---------------------------------------------------------------------------

  logic [HALF_BITS-1:0] entry_data [3];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (entry_load[entry]) begin
        entry_data[entry] <= fdi_tx_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retry buffer
  // ---------------------------------------------------------------------------

  logic                 store_q;
  logic [7:0]           store_seq_q;
  logic                 second_q;
  logic [HALF_BITS-1:0] flit_q;
  logic [HALF_BITS-1:0] store_data;
  logic [HALF_BITS-1:0] read_data;
  logic [HALF_BITS-1:0] replay_data;
  logic                 ram_enable;
  logic [7:0]           ram_addr;

  // Acknowledgement fields are stored as 0
  always_comb begin
    store_data = flit_q;
    if (!second_q) begin
      store_data[HDR_ACK_BIT]          = 1'b0;
      store_data[HDR_NAK_BIT]          = 1'b0;
      store_data[HDR_ACK_SEQ_LSB +: 8] = 8'h00;
    end
  end

  assign ram_enable = store_q || ram_read;
  assign ram_addr   = store_q ? {store_seq_q[6:0], second_q} : ram_read_addr;

  d2d_retry_ram u_retry_ram0 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[0*128 +: 128]), .rdata(read_data[0*128 +: 128]));
  d2d_retry_ram u_retry_ram1 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[1*128 +: 128]), .rdata(read_data[1*128 +: 128]));
  d2d_retry_ram u_retry_ram2 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[2*128 +: 128]), .rdata(read_data[2*128 +: 128]));
  d2d_retry_ram u_retry_ram3 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[3*128 +: 128]), .rdata(read_data[3*128 +: 128]));
  d2d_retry_ram u_retry_ram4 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[4*128 +: 128]), .rdata(read_data[4*128 +: 128]));
  d2d_retry_ram u_retry_ram5 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[5*128 +: 128]), .rdata(read_data[5*128 +: 128]));
  d2d_retry_ram u_retry_ram6 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[6*128 +: 128]), .rdata(read_data[6*128 +: 128]));
  d2d_retry_ram u_retry_ram7 (.clk(clk), .enable(ram_enable), .write(store_q), .addr(ram_addr),
                              .wdata(store_data[7*128 +: 128]), .rdata(read_data[7*128 +: 128]));

  // Read data registered before the scheduler
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (read_data_valid[bank]) begin
        replay_data[bank*BANK_BITS +: BANK_BITS] <= read_data[bank*BANK_BITS +: BANK_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scheduler with header and acknowledgement
  // ---------------------------------------------------------------------------

  localparam logic [HALF_BITS-1:0] MARKER_HALF = {MODULES{MARKER_WORD1, MARKER_WORD0}};

  logic [HALF_BITS-1:0] flit_next;
  logic [15:0]          header_base;

  // Reserved bytes of fdi_tx are dropped here
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      flit_next[bank*BANK_BITS +: BANK_BITS] =
          ({BANK_BITS{sel_replay[bank]}} & replay_data[bank*BANK_BITS +: BANK_BITS])
        | ({BANK_BITS{sel_marker[bank]}} & MARKER_HALF[bank*BANK_BITS +: BANK_BITS])
        | ({BANK_BITS{sel_hold[bank]}}   & flit_q[bank*BANK_BITS +: BANK_BITS]);
      for (int entry = 0; entry < 3; entry++) begin
        flit_next[bank*BANK_BITS +: BANK_BITS] = flit_next[bank*BANK_BITS +: BANK_BITS]
          | ({BANK_BITS{sel_entry[bank][entry]}} & entry_data[entry][bank*BANK_BITS +: BANK_BITS]);
      end
    end
    flit_next[HALF_BITS-1:CRC_LSB] = ({(HALF_BITS-CRC_LSB){sel_marker[BANKS-1]}} & MARKER_HALF[HALF_BITS-1:CRC_LSB])
                                   | ({(HALF_BITS-CRC_LSB){sel_hold[BANKS-1]}}   & flit_q[HALF_BITS-1:CRC_LSB]);

    header_base = hdr_base | ({16{sel_replay[0]}} & replay_data[15:0]);
    if (hdr_insert) begin
      flit_next[31:0] = {8'h00, ack_seq_out, header_base[15:4], header_base[3:2] | {stamp_nak, 1'b1}, header_base[1:0]};
    end
  end

  logic valid_q;
  logic mode_q;
  logic raw_q;
  logic [3:0] upper_q;
  logic narrow_q;

  always_ff @(posedge clk) begin
    flit_q <= flit_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q     <= 1'b0;
      mode_q      <= 1'b0;
      raw_q       <= 1'b0;
      upper_q     <= '0;
      narrow_q    <= 1'b0;
      store_q     <= 1'b0;
      store_seq_q <= 8'h00;
      second_q    <= 1'b0;
    end else begin
      valid_q     <= plan_valid;
      mode_q      <= plan_mode;
      raw_q       <= plan_raw;
      upper_q     <= {4{plan_upper}};
      narrow_q    <= plan_narrow;
      store_q     <= plan_store;
      store_seq_q <= plan_seq;
      second_q    <= plan_second;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC error injection
  // ---------------------------------------------------------------------------

  // The request is a pulse of clk_mgmt, two cycles here, so only its first
  // cycle arms. Both ends of the crossing are reset by rst_mgmt_n.
  logic inject_reset_n_q;
  logic inject_seen_q;
  logic active_q;
  logic partner_active_q;
  logic inject_candidate_q;
  logic inject_drop;
  logic inject_fire;

  assign inject_drop = !inject_reset_n_q || !link_enable || (active_q && link_state != LINK_ACTIVE);
  assign inject_fire = inject_armed && inject_candidate_q && !nak_sent;

  always_ff @(posedge clk) begin
    inject_reset_n_q <= mgmt_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!inject_reset_n_q) begin
      inject_seen_q <= 1'b0;
    end else begin
      inject_seen_q <= inject_request;
    end
  end

  // A good idle or data flit in ACTIVE shows that the partner is ACTIVE too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q         <= 1'b0;
      partner_active_q <= 1'b0;
    end else begin
      active_q <= link_state == LINK_ACTIVE;
      if (link_state != LINK_ACTIVE) begin
        partner_active_q <= 1'b0;
      end else if (rx_flit_good && rx_flit_type != FLIT_TRAIN) begin
        partner_active_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || inject_drop) begin
      inject_armed <= 1'b0;
    end else if (inject_armed) begin
      inject_armed <= !inject_fire;
    end else begin
      inject_armed <= inject_request && !inject_seen_q;
    end
  end

  // The first half of a new data flit is planned here, and is in flit_q in
  // the next cycle, when nak_sent tells whether its header carries a nak
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_candidate_q <= 1'b0;
    end else begin
      inject_candidate_q <= inject_armed && partner_active_q && plan_store && !plan_second;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC and striping
  // ---------------------------------------------------------------------------

  logic [15:0]          crc;
  logic [HALF_BITS-1:0] flit_out;

  d2d_crc16 u_crc (
    .data (flit_q[CRC_LSB-1:0]),
    .crc  (crc)
  );

  assign flit_out = {raw_q ? flit_q[HALF_BITS-1:CRC_LSB] : {crc[7:0], crc[15:8]}, flit_q[CRC_LSB-1:0]};

  // Two modules carry slices 0 and 1 first, then slices 2 and 3
  always_ff @(posedge clk) begin
    half_tx_data[HALF_BITS-1:HALF_BITS/2] <= flit_out[HALF_BITS-1:HALF_BITS/2];
    for (int part = 0; part < 4; part++) begin
      half_tx_data[part*BANK_BITS +: BANK_BITS] <= upper_q[part] ? flit_out[HALF_BITS/2 + part*BANK_BITS +: BANK_BITS]
                                                                 : flit_out[part*BANK_BITS +: BANK_BITS];
    end
    half_tx_data[INJECT_BIT] <= (upper_q[0] ? flit_out[HALF_BITS/2 + INJECT_BIT] : flit_out[INJECT_BIT])
                                ^ inject_fire;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_tx_valid <= '0;
      half_tx_mode  <= 1'b0;
    end else begin
      half_tx_valid <= (valid_q && link_state != LINK_RESET) ? (narrow_q || narrow ? 4'b0011 : 4'b1111) : 4'b0000;
      half_tx_mode  <= mode_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The other flit that shares the written address must be acknowledged
  logic [7:0] alias_seq;
  logic       alias_pending;

  assign alias_seq     = store_seq_q ^ 8'h80;
  assign alias_pending = 8'(alias_seq - tx_oldest) < 8'(tx_next - tx_oldest);

  write_unacknowledged: assert property (@(posedge clk) disable iff (!rst_n) !(store_q && alias_pending));
  read_write_conflict:  assert property (@(posedge clk) disable iff (!rst_n) !(store_q && ram_read));

endmodule
