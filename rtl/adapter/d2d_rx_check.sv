// -----------------------------------------------------------------------------
// d2d_rx_check.sv: flit check, sequence, acknowledgement and nak
// -----------------------------------------------------------------------------

module d2d_rx_check
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // From capture
  input  logic [HALF_BITS-1:0] half_data,
  input  logic                 half_valid,
  input  logic                 half_second,

  // Receive buffer
  input  logic                 room,
  output logic                 accept,

  // Link control
  input  logic [1:0]           link_state,
  input  logic                 seq_clear,

  // Flit summary
  output logic                 rx_flit_good,
  output logic                 rx_flit_bad,
  output logic [1:0]           rx_flit_type,
  output logic                 rx_flit_aligned,
  output logic                 rx_flit_init,

  // To the transmit path
  output logic [7:0]           ack_seq_out,
  output logic                 nak_request,
  output logic                 rx_ack_valid,
  output logic [7:0]           rx_ack_seq,
  output logic                 rx_nak,

  output logic                 rx_full
);

  // ---------------------------------------------------------------------------
  // CRC check, one half-flit per cycle
  // ---------------------------------------------------------------------------

  logic [15:0] crc_expected;
  logic [15:0] crc_received;
  logic        crc_ok;

  d2d_crc16 u_crc (
    .data (half_data[CRC_LSB-1:0]),
    .crc  (crc_expected)
  );

  assign crc_received = {half_data[CRC_LSB +: 8], half_data[CRC_LSB+8 +: 8]};
  assign crc_ok       = crc_expected == crc_received;

  // ---------------------------------------------------------------------------
  // First half
  // ---------------------------------------------------------------------------

  logic       first_ok;
  logic [1:0] header_type;
  logic       header_ack;
  logic       header_nak;
  logic       header_aligned;
  logic       header_init;
  logic [7:0] header_seq;
  logic [7:0] header_ack_seq;

  always_ff @(posedge clk) begin
    if (half_valid && !half_second) begin
      first_ok       <= crc_ok;
      header_type    <= half_data[HDR_TYPE_LSB +: 2];
      header_ack     <= half_data[HDR_ACK_BIT];
      header_nak     <= half_data[HDR_NAK_BIT];
      header_aligned <= half_data[HDR_ALIGNED_BIT];
      header_init    <= half_data[HDR_INIT_BIT];
      header_seq     <= half_data[HDR_SEQ_LSB +: 8];
      header_ack_seq <= half_data[HDR_ACK_SEQ_LSB +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Flit decision
  // ---------------------------------------------------------------------------

  // Everything but the second half's CRC comes from registers, so each
  // outcome is prepared early and the CRC result only selects it.
  logic       link_active;
  logic [7:0] expected;
  logic       nak_pending;
  logic [7:0] distance;
  logic       data_ready;
  logic       data_expected;
  logic       data_ahead;
  logic       flit_end;
  logic       header_good;
  logic       good_if_crc;
  logic       accept_if_crc;
  logic       full_if_crc;
  logic       nak_if_crc;
  logic       nak_if_error;
  logic       flit_good;
  logic       flit_bad;
  logic       buffer_full;
  logic       nak_needed;

  assign link_active   = link_state == LINK_ACTIVE;
  assign distance      = header_seq - expected;
  assign data_ready    = link_active && header_type == FLIT_DATA;
  assign data_expected = data_ready && distance == 8'd0;
  assign data_ahead    = data_ready && distance != 8'd0 && !distance[7];

  assign flit_end      = half_valid && half_second;
  assign header_good   = first_ok && header_type != 2'd3;
  assign good_if_crc   = flit_end && header_good;
  assign accept_if_crc = good_if_crc && data_expected && room;
  assign full_if_crc   = good_if_crc && data_expected && !room;

  assign nak_if_error  = flit_end && link_active && !nak_pending;

  // A full buffer is a new error, so it is nak'd even with a nak pending
  assign nak_if_crc    = full_if_crc || (good_if_crc && data_ahead && !nak_pending)
                      || (nak_if_error && !header_good);

  assign flit_good   = good_if_crc && crc_ok;
  assign flit_bad    = flit_end && !(header_good && crc_ok);
  assign accept      = accept_if_crc && crc_ok;
  assign buffer_full = full_if_crc && crc_ok;
  assign nak_needed  = crc_ok ? nak_if_crc : nak_if_error;

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || seq_clear) begin
      expected    <= 8'd0;
      ack_seq_out <= 8'hFF;
      nak_pending <= 1'b0;
    end else begin
      if (accept) begin
        expected    <= expected + 8'd1;
        ack_seq_out <= expected;
      end
      if (nak_needed) begin
        nak_pending <= 1'b1;
      end else if (accept) begin
        nak_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_flit_good    <= 1'b0;
      rx_flit_bad     <= 1'b0;
      rx_flit_type    <= FLIT_IDLE;
      rx_flit_aligned <= 1'b0;
      rx_flit_init    <= 1'b0;
      nak_request     <= 1'b0;
      rx_ack_valid    <= 1'b0;
      rx_ack_seq      <= 8'd0;
      rx_nak          <= 1'b0;
      rx_full         <= 1'b0;
    end else begin
      rx_flit_good <= flit_good;
      rx_flit_bad  <= flit_bad;
      rx_ack_valid <= flit_good && header_ack;
      rx_nak       <= flit_good && header_nak;
      nak_request  <= nak_needed && !seq_clear;
      rx_full      <= buffer_full;
      if (flit_end) begin
        rx_flit_type    <= header_type;
        rx_flit_aligned <= header_aligned;
        rx_flit_init    <= header_init;
        rx_ack_seq      <= header_ack_seq;
      end
    end
  end

endmodule
