// -----------------------------------------------------------------------------
// d2d_tx_remap.sv: transmit lane repair, 32 to 34 lanes
// -----------------------------------------------------------------------------

module d2d_tx_remap
  import d2d_pkg::*;
(
  input  logic                 clk_link,
  input  logic [5:0]           fail0,
  input  logic                 fail0_enable,
  input  logic [5:0]           fail1,
  input  logic                 fail1_enable,
  input  logic [WORD_BITS-1:0] word,
  output logic [PHY_BITS-1:0]  phy_word
);

  localparam logic [1:0] SILENT = 2'd3;

  logic second_valid;

  assign second_valid = fail0_enable && fail1_enable && (fail1 > fail0);

  // Physical lane P carries logical lane P less the failed lanes below it. A
  // failed lane, and a lane left above logical lane 31, is SILENT and carries
  // 0. The select is registered like the receive shift.
  for (genvar lane = 0; lane < PHY_LANES; lane++) begin : g_lane
    logic                 failed;
    logic [1:0]           shift;
    logic [1:0]           select;
    logic [LANE_BITS-1:0] same;
    logic [LANE_BITS-1:0] one_below;
    logic [LANE_BITS-1:0] two_below;

    // verilator lint_off UNSIGNED
    assign failed = (fail0_enable && (6'(lane) == fail0)) || (second_valid && (6'(lane) == fail1));
    assign shift  = 2'(fail0_enable && (6'(lane) > fail0)) + 2'(second_valid && (6'(lane) > fail1));
    // verilator lint_on UNSIGNED

    always_ff @(posedge clk_link) begin
      if (failed || (6'(lane) >= 6'(LANES) + 6'(shift))) begin
        select <= SILENT;
      end else begin
        select <= shift;
      end
    end

    // Candidate logical lanes
    if (lane < LANES) begin : g_same
      assign same = word[LANE_BITS*lane +: LANE_BITS];
    end else begin : g_no_same
      assign same = '0;
    end

    if (lane >= 1 && lane - 1 < LANES) begin : g_one
      assign one_below = word[LANE_BITS*(lane - 1) +: LANE_BITS];
    end else begin : g_no_one
      assign one_below = '0;
    end

    if (lane >= 2) begin : g_two
      assign two_below = word[LANE_BITS*(lane - 2) +: LANE_BITS];
    end else begin : g_no_two
      assign two_below = '0;
    end

    always_comb begin
      case (select)
        2'd0:    phy_word[LANE_BITS*lane +: LANE_BITS] = same;
        2'd1:    phy_word[LANE_BITS*lane +: LANE_BITS] = one_below;
        2'd2:    phy_word[LANE_BITS*lane +: LANE_BITS] = two_below;
        default: phy_word[LANE_BITS*lane +: LANE_BITS] = '0;
      endcase
    end
  end

endmodule
