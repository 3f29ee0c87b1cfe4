// -----------------------------------------------------------------------------
// d2d_rx_path.sv: receive path, CRC check and sequence logic
// -----------------------------------------------------------------------------

module d2d_rx_path
  import d2d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_buffer_n,

  // From the partitions
  input  logic [MODULES*SLICE_BITS-1:0] half_rx_data,
  input  logic [MODULES-1:0]           half_rx_valid,

  // Protocol side
  output logic [HALF_BITS-1:0]         fdi_rx_data,
  output logic                         fdi_rx_valid,
  input  logic                         fdi_rx_ready,

  // Link control
  input  logic [1:0]                   link_state,
  input  logic                         narrow,
  input  logic                         seq_clear,

  // Received flit summary, one pulse per flit
  output logic                         rx_marker,
  output logic                         rx_flit_good,
  output logic                         rx_flit_bad,
  output logic [1:0]                   rx_flit_type,
  output logic                         rx_flit_aligned,
  output logic                         rx_flit_init,

  // To the transmit path
  output logic [7:0]                   ack_seq_out,
  output logic                         nak_request,
  output logic                         rx_ack_valid,
  output logic [7:0]                   rx_ack_seq,
  output logic                         rx_nak,

  // Status
  output logic                         rx_full
);

  logic [HALF_BITS-1:0] half_data;
  logic                 half_done;
  logic                 half_valid;
  logic                 half_second;
  logic                 room;
  logic                 accept;

  // ---------------------------------------------------------------------------
  // Capture and half phase
  // ---------------------------------------------------------------------------

  d2d_rx_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .half_rx_data  (half_rx_data),
    .half_rx_valid (half_rx_valid),
    .link_state    (link_state),
    .narrow        (narrow),
    .half_data     (half_data),
    .half_done     (half_done),
    .half_valid    (half_valid),
    .half_second   (half_second),
    .rx_marker     (rx_marker)
  );

  // ---------------------------------------------------------------------------
  // CRC, sequence and acknowledgement
  // ---------------------------------------------------------------------------

  d2d_rx_check u_check (
    .clk             (clk),
    .rst_n           (rst_n),
    .half_data       (half_data),
    .half_valid      (half_valid),
    .half_second     (half_second),
    .room            (room),
    .accept          (accept),
    .link_state      (link_state),
    .seq_clear       (seq_clear),
    .rx_flit_good    (rx_flit_good),
    .rx_flit_bad     (rx_flit_bad),
    .rx_flit_type    (rx_flit_type),
    .rx_flit_aligned (rx_flit_aligned),
    .rx_flit_init    (rx_flit_init),
    .ack_seq_out     (ack_seq_out),
    .nak_request     (nak_request),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_nak          (rx_nak),
    .rx_full         (rx_full)
  );

  // ---------------------------------------------------------------------------
  // Receive buffer and fdi_rx
  // ---------------------------------------------------------------------------

  // The receive buffer keeps its flits through a link reset, because they have
  // already been acknowledged to the partner
  d2d_rx_buffer u_buffer (
    .clk          (clk),
    .rst_n        (rst_buffer_n),
    .half_data    (half_data[CRC_LSB-1:0]),
    .half_done    (half_done),
    .half_second  (half_second),
    .accept       (accept),
    .room         (room),
    .fdi_rx_data  (fdi_rx_data),
    .fdi_rx_valid (fdi_rx_valid),
    .fdi_rx_ready (fdi_rx_ready)
  );

endmodule
