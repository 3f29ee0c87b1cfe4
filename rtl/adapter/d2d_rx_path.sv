// -----------------------------------------------------------------------------
// d2d_rx_path.sv: receive path, CRC check and sequence logic
// -----------------------------------------------------------------------------

module d2d_rx_path
  import d2d_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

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

endmodule
