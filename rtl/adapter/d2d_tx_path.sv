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

endmodule
