// -----------------------------------------------------------------------------
// rx_gearbox_miter.sv: receive gearbox against its mutant
// -----------------------------------------------------------------------------

module rx_gearbox_miter
  import d2d_pkg::*;
#(
  parameter bit PHASE_RULE = 1
) (
  input  logic                 clk_link,
  input  logic                 realign,
  input  logic                 realign_phase,
  input  logic                 clear,
  input  logic                 half_reset,
  input  logic [WORD_BITS-1:0] word,
  input  logic                 word_valid
);

  // ===========================================================================
  // Phase of mod_half
  // ===========================================================================

  // The partition's divider and its copy half_first load the same value at
  // every link edge, so one register stands for both here. A realignment is
  // the only edge at which it does not toggle.
  logic phase;
  logic started = 1'b0;

  always_ff @(posedge clk_link) begin
    phase   <= realign ? realign_phase : !phase;
    started <= 1'b1;
  end

  // ===========================================================================
  // Environment
  // ===========================================================================

  // The link reset has acted before the first edge, and mod_half is realigned
  // only while the deskew buffer is disarmed, which clears the gearbox
  always_comb begin
    if (!started)
      assume (clear);
    if (PHASE_RULE && realign)
      assume (clear);
  end

  // ===========================================================================
  // Both units
  // ===========================================================================

  logic [SLICE_BITS-1:0] gold_data;
  logic                  gold_valid;
  logic [SLICE_BITS-1:0] mutant_data;
  logic                  mutant_valid;

  d2d_rx_gearbox gold (
    .clk_link      (clk_link),
    .clk_half      (phase),
    .half_reset    (half_reset),
    .half_first    (phase),
    .clear         (clear),
    .word          (word),
    .word_valid    (word_valid),
    .half_rx_data  (gold_data),
    .half_rx_valid (gold_valid)
  );

  d2d_rx_gearbox_mutant mutant (
    .clk_link      (clk_link),
    .clk_half      (phase),
    .half_reset    (half_reset),
    .half_first    (phase),
    .clear         (clear),
    .word          (word),
    .word_valid    (word_valid),
    .half_rx_data  (mutant_data),
    .half_rx_valid (mutant_valid)
  );

  // Same power-up state in both
  always_comb begin
    if (!started) begin
      assume (gold.older == mutant.older);
      assume (gold.newer == mutant.newer);
      assume (gold.waiting == mutant.waiting);
      assume (gold.pair == mutant.pair);
      assume (gold.pair_valid == mutant.pair_valid);
      assume (gold.half_rx_valid == mutant.half_rx_valid);
      assume (gold.half_rx_data == mutant.half_rx_data);
    end
  end

  // ===========================================================================
  // Property
  // ===========================================================================

  always_comb begin
    assert (gold_valid == mutant_valid);
    assert (gold_data == mutant_data);
  end

endmodule
