// -----------------------------------------------------------------------------
// cells.sv: functions of the kit cells in the clock multiplexer
// -----------------------------------------------------------------------------

// The kit's own models carry timing blocks, which the proof's front end reads
// as black boxes, so the two cells of d2d_clock_mux are given here by function

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule
