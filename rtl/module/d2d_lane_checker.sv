// -----------------------------------------------------------------------------
// d2d_lane_checker.sv: PRBS-23 checker and error counter of one lane
// -----------------------------------------------------------------------------

module d2d_lane_checker
  import d2d_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk_link,
  input  logic                 link_reset,
  input  logic                 config_reset,
  input  logic [LANE_BITS-1:0] lane_bits,
  input  logic                 lane_valid,
  input  logic                 check_enable,
  input  logic                 clear_valid,
  input  logic [5:0]           clear_lane,
  output logic [15:0]          error_count
);

  localparam int FULL_WORDS = 6;

  logic [PRBS_BITS-1:0] history;
  logic [2:0]           words_held;
  logic                 word_error;
  logic                 error_pending;

  // Prediction
  // Each bit of a word is predicted from the history held before the word,
  // because both taps lie at least four bits back
  logic [LANE_BITS-1:0] predicted;
  logic [LANE_BITS-1:0] checked;
  logic                 mismatch;
  logic                 stuck;

  always_comb begin
    for (int index = 0; index < LANE_BITS; index++) begin
      predicted[index] = history[PRBS_BITS-1-index] ^ history[PRBS_BITS-6-index];
    end
  end

  // Bit 24 is the first predicted bit, the last bit of the sixth word
  always_comb begin
    if (words_held == 3'(FULL_WORDS)) begin
      checked = '1;
      stuck   = history == '0;
    end else if (words_held == 3'(FULL_WORDS - 1)) begin
      checked = 4'b1000;
      stuck   = (history[19:0] == '0) && (lane_bits[2:0] == '0);
    end else begin
      checked = '0;
      stuck   = 1'b0;
    end
  end

  assign mismatch   = |((lane_bits ^ predicted) & checked);
  assign word_error = lane_valid && (mismatch || stuck);

  // History
  always_ff @(posedge clk_link) begin
    if (link_reset || !check_enable) begin
      history       <= '0;
      words_held    <= '0;
      error_pending <= 1'b0;
    end else begin
      error_pending <= word_error;
      if (lane_valid) begin
        history <= {history[PRBS_BITS-5:0], lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3]};
        if (words_held != 3'(FULL_WORDS)) begin
          words_held <= words_held + 3'd1;
        end
      end
    end
  end

  // Error counter
  // A register write clears the counter in both link cycles of its mod_half
  // cycle and wins over an increment
  logic clear_hit;

  assign clear_hit = clear_valid && (clear_lane == 6'(LANE));

  always_ff @(posedge clk_link) begin
    if (config_reset || clear_hit) begin
      error_count <= '0;
    end else if (error_pending && (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
