// -----------------------------------------------------------------------------
// d2d_rx_gearbox.sv: elastic pairing of link words into slices
// -----------------------------------------------------------------------------

module d2d_rx_gearbox
  import d2d_pkg::*;
(
  input  logic                  clk_link,
  input  logic                  clk_half,
  input  logic                  half_reset,
  input  logic                  half_first,
  input  logic                  clear,
  input  logic [WORD_BITS-1:0]  word,
  input  logic                  word_valid,
  output logic [SLICE_BITS-1:0] half_rx_data,
  output logic                  half_rx_valid
);

  // Elastic stage
  // Words are paired in read order from the marker on. The hand-off register
  // changes only on the link edge at which mod_half falls (half_first), so it
  // is stable at every mod_half rising edge. Between two hand-offs at most two
  // words wait here, and with the word arriving at the hand-off edge a pair
  // is always ready in time.
  logic [WORD_BITS-1:0]  older;
  logic [WORD_BITS-1:0]  newer;
  logic [1:0]            waiting;
  logic                  pair_ready;
  logic [SLICE_BITS-1:0] pair;
  logic                  pair_valid;

  assign pair_ready = half_first && (waiting[1] || (waiting[0] && word_valid));

  always_ff @(posedge clk_link) begin
    if (clear) begin
      waiting <= '0;
    end else if (pair_ready) begin
      waiting <= waiting - 2'd2 + 2'(word_valid);
    end else begin
      waiting <= waiting + 2'(word_valid);
    end
  end

  always_ff @(posedge clk_link) begin
    if (word_valid && (waiting == 2'd0 || (pair_ready && waiting == 2'd2))) begin
      older <= word;
    end
    if (word_valid && waiting == 2'd1 && !pair_ready) begin
      newer <= word;
    end
  end

  // Hand-off register
  always_ff @(posedge clk_link) begin
    if (half_first) begin
      pair_valid <= pair_ready && !clear;
      if (pair_ready) begin
        pair <= {waiting[1] ? newer : word, older};
      end
    end
  end

  // Output register
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      half_rx_valid <= 1'b0;
    end else begin
      half_rx_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    half_rx_data <= pair;
  end

endmodule
