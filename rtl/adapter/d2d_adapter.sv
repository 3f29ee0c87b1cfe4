// -----------------------------------------------------------------------------
// d2d_adapter.sv: UCIe die-to-die adapter top level
// -----------------------------------------------------------------------------

module d2d_adapter
  import d2d_pkg::*;
(
  // Clock and resets
  input  logic                  clk_link,
  input  logic                  rst_n,
  input  logic                  rst_link_n,
  input  logic                  rst_mgmt_n,

  // PHY modules 0 to 3
  input  logic [PHY_BITS-1:0]   phy0_rx_data,
  input  logic                  phy0_rx_valid,
  output logic [PHY_BITS-1:0]   phy0_tx_data,
  output logic                  phy0_tx_valid,
  input  logic [PHY_BITS-1:0]   phy1_rx_data,
  input  logic                  phy1_rx_valid,
  output logic [PHY_BITS-1:0]   phy1_tx_data,
  output logic                  phy1_tx_valid,
  input  logic [PHY_BITS-1:0]   phy2_rx_data,
  input  logic                  phy2_rx_valid,
  output logic [PHY_BITS-1:0]   phy2_tx_data,
  output logic                  phy2_tx_valid,
  input  logic [PHY_BITS-1:0]   phy3_rx_data,
  input  logic                  phy3_rx_valid,
  output logic [PHY_BITS-1:0]   phy3_tx_data,
  output logic                  phy3_tx_valid,

  // Protocol side
  input  logic [HALF_BITS-1:0]  fdi_tx_data,
  input  logic                  fdi_tx_valid,
  output logic                  fdi_tx_ready,
  output logic [HALF_BITS-1:0]  fdi_rx_data,
  output logic                  fdi_rx_valid,
  input  logic                  fdi_rx_ready,
  output logic                  fdi_phase,

  // Register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  output logic                  reg_phase,

  // Scan
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_en,
  input  logic [SCAN_PORTS-1:0] scan_in,
  output logic [SCAN_PORTS-1:0] scan_out
);

endmodule
