// -----------------------------------------------------------------------------
// d2d_tx_lanes.sv: lane pattern generators and PHY output register
// -----------------------------------------------------------------------------

module d2d_tx_lanes
  import d2d_pkg::*;
(
  input  logic                clk_link,
  input  logic                link_reset,
  input  logic [PHY_BITS-1:0] phy_word,
  input  logic                word_valid,
  input  logic                word_mode,
  output logic [PHY_BITS-1:0] phy_tx_data,
  output logic                phy_tx_valid
);

  logic [PHY_BITS-1:0] pattern;

  // Pattern generators, one per physical lane
  for (genvar lane = 0; lane < PHY_LANES; lane++) begin : g_lane
    d2d_lane_generator #(
      .LANE (lane)
    ) u_generator (
      .clk_link     (clk_link),
      .pattern_mode (word_mode),
      .advance      (word_valid),
      .pattern      (pattern[LANE_BITS*lane +: LANE_BITS])
    );
  end

  // PHY output register
  always_ff @(posedge clk_link) begin
    if (link_reset) begin
      phy_tx_valid <= 1'b0;
      phy_tx_data  <= '0;
    end else begin
      phy_tx_valid <= word_valid;
      if (!word_valid) begin
        phy_tx_data <= '0;
      end else if (word_mode) begin
        phy_tx_data <= pattern;
      end else begin
        phy_tx_data <= phy_word;
      end
    end
  end

endmodule
