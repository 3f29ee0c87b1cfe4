// -----------------------------------------------------------------------------
// d2d_lane_generator.sv: PRBS-23 generator of one lane
// -----------------------------------------------------------------------------

module d2d_lane_generator
  import d2d_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk_link,
  input  logic                 pattern_mode,
  input  logic                 advance,
  output logic [LANE_BITS-1:0] pattern
);

  localparam logic [PRBS_BITS-1:0] SEED = PRBS_SEED_BASE + PRBS_BITS'(LANE);

  logic [PRBS_BITS-1:0] history;

  // Next four bits, first one in bit 0
  always_comb begin
    for (int index = 0; index < LANE_BITS; index++) begin
      pattern[index] = history[PRBS_BITS-1-index] ^ history[PRBS_BITS-6-index];
    end
  end

  // No reset: the seed is loaded in every cycle of data mode, and the
  // transmit mode register resets to data mode
  always_ff @(posedge clk_link) begin
    if (!pattern_mode) begin
      history <= SEED;
    end else if (advance) begin
      history <= {history[PRBS_BITS-5:0], pattern[0], pattern[1], pattern[2], pattern[3]};
    end
  end

endmodule
