// -----------------------------------------------------------------------------
// d2d_module.sv: one PHY module partition, lane side
// -----------------------------------------------------------------------------

module d2d_module
  import d2d_pkg::*;
#(
  parameter int DESKEW_DEPTH = DESKEW_DEPTH_DEFAULT
) (
  // Clock and resets
  input  logic                  clk_link,
  input  logic                  rst_link_n,
  input  logic                  rst_cfg_n,

  // PHY side
  input  logic [PHY_BITS-1:0]   phy_rx_data,
  input  logic                  phy_rx_valid,
  output logic [PHY_BITS-1:0]   phy_tx_data,
  output logic                  phy_tx_valid,

  // Half-rate path
  output logic [SLICE_BITS-1:0] half_rx_data,
  output logic                  half_rx_valid,
  input  logic [SLICE_BITS-1:0] half_tx_data,
  input  logic                  half_tx_valid,
  input  logic                  half_tx_mode,

  // Register slice
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // Clock and deskew control
  input  logic                  ctl_clk_en,
  input  logic                  ctl_div_sync,
  input  logic                  ctl_phase,
  input  logic                  ctl_dsk_arm,
  input  logic                  ctl_dsk_go,
  output logic                  ctl_dsk_seen,
  output logic                  ctl_dsk_err,

  // Scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [MODULE_CHAINS-1:0] scan_in,
  output logic [MODULE_CHAINS-1:0] scan_out
);

endmodule
