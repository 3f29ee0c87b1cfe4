// -----------------------------------------------------------------------------
// d2d_tx_gearbox.sv: slice input register and split into link words
// -----------------------------------------------------------------------------

module d2d_tx_gearbox
  import d2d_pkg::*;
(
  input  logic                  clk_half,
  input  logic                  half_reset,
  input  logic                  half_first,
  input  logic [SLICE_BITS-1:0] half_tx_data,
  input  logic                  half_tx_valid,
  input  logic                  half_tx_mode,
  output logic [WORD_BITS-1:0]  word,
  output logic                  word_valid,
  output logic                  word_mode
);

  logic [SLICE_BITS-1:0] slice;

  // Input register
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      word_valid <= 1'b0;
      word_mode  <= 1'b0;
    end else begin
      word_valid <= half_tx_valid;
      word_mode  <= half_tx_mode;
    end
  end

  always_ff @(posedge clk_half) begin
    slice <= half_tx_data;
  end

  // Word select
  // The first link edge after a mod_half rising edge takes bits [127:0], the
  // next one bits [255:128]
  assign word = half_first ? slice[WORD_BITS-1:0] : slice[SLICE_BITS-1:WORD_BITS];

endmodule
