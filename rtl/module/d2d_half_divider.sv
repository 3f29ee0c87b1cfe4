// -----------------------------------------------------------------------------
// d2d_half_divider.sv: divide-by-2 source of mod_half
// -----------------------------------------------------------------------------

module d2d_half_divider (
  input  logic clk_link,
  input  logic div_sync,
  input  logic phase,
  output logic half_q
);

  // No reset: the divider keeps running through every reset and is aligned
  // only by div_sync, which loads the phase of the top's flit clock
  always_ff @(posedge clk_link) begin
    half_q <= div_sync ? phase : ~half_q;
  end

endmodule
