// -----------------------------------------------------------------------------
// d2d_rx_remap.sv: receive lane repair, 34 to 32 lanes
// -----------------------------------------------------------------------------

module d2d_rx_remap
  import d2d_pkg::*;
(
  input  logic                 clk_link,
  input  logic [5:0]           fail0,
  input  logic                 fail0_enable,
  input  logic [5:0]           fail1,
  input  logic                 fail1_enable,
  input  logic [PHY_BITS-1:0]  phy_word,
  output logic [WORD_BITS-1:0] word
);

  logic second_valid;

  assign second_valid = fail0_enable && fail1_enable && (fail1 > fail0);

  // Logical lane J takes physical lane J plus one for each failed lane it
  // passes. The shift is registered so that the data path sees a settled
  // select, which costs one cycle after a repair register write.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] shift_next;
    logic [1:0] shift;

    assign shift_next = 2'(fail0_enable && (6'(lane) >= fail0))
                      + 2'(second_valid && (6'(lane + 1) >= fail1));

    always_ff @(posedge clk_link) begin
      shift <= shift_next;
    end

    always_comb begin
      case (shift)
        2'd0:    word[LANE_BITS*lane +: LANE_BITS] = phy_word[LANE_BITS*lane       +: LANE_BITS];
        2'd1:    word[LANE_BITS*lane +: LANE_BITS] = phy_word[LANE_BITS*(lane + 1) +: LANE_BITS];
        default: word[LANE_BITS*lane +: LANE_BITS] = phy_word[LANE_BITS*(lane + 2) +: LANE_BITS];
      endcase
    end
  end

endmodule
