// -----------------------------------------------------------------------------
// d2d_rx_capture.sv: slice capture, destriping and half phase
// -----------------------------------------------------------------------------

module d2d_rx_capture
  import d2d_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [MODULES*SLICE_BITS-1:0] half_rx_data,
  input  logic [MODULES-1:0]            half_rx_valid,

  input  logic [1:0]                    link_state,
  input  logic                          narrow,

  // Assembled half-flit
  output logic [HALF_BITS-1:0]          half_data,
  output logic                          half_done,
  output logic                          half_valid,
  output logic                          half_second,

  output logic                          rx_marker
);

  localparam int PAIR_BITS = 2 * SLICE_BITS;
  localparam logic [SLICE_BITS-1:0] MARKER_SLICE = {MARKER_WORD1, MARKER_WORD0};

  logic looking;

  assign looking = link_state == LINK_ALIGN || link_state == LINK_ACTIVE;

  // ---------------------------------------------------------------------------
  // Boundary registers and destriping
  // ---------------------------------------------------------------------------

  // A narrow link lands its pairs of slices in the lower or upper part of the
  // half-flit by a registered pointer, so the CRC reads the register with no
  // multiplexer. Cycles without a slice write only the part that waits for
  // the next pair.
  logic [HALF_BITS-1:0] capture_data;
  logic [MODULES-1:0]   capture_valid;
  logic                 upper_next;
  logic                 landed_upper;

  always_ff @(posedge clk) begin
    if (!narrow) begin
      capture_data <= half_rx_data;
    end else if (upper_next) begin
      capture_data[HALF_BITS-1:PAIR_BITS] <= half_rx_data[PAIR_BITS-1:0];
    end else begin
      capture_data[PAIR_BITS-1:0] <= half_rx_data[PAIR_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
      landed_upper  <= 1'b0;
    end else begin
      capture_valid <= half_rx_valid;
      landed_upper  <= upper_next;
    end
  end

  logic group_valid;

  assign group_valid = narrow ? &capture_valid[1:0] : &capture_valid;
  assign half_data   = capture_data;
  assign half_done   = group_valid && (!narrow || landed_upper);

  // ---------------------------------------------------------------------------
  // Marker detection
  // ---------------------------------------------------------------------------

  logic [MODULES-1:0] slice_marker;
  logic               marker_found;

  always_comb begin
    for (int index = 0; index < MODULES; index++) begin
      slice_marker[index] = capture_data[SLICE_BITS*index +: SLICE_BITS] == MARKER_SLICE;
    end
  end

  // A marker can never pass the CRC as a half-flit, so it is also dropped in
  // ACTIVE, where the partner may still be in ALIGN and sending markers.
  assign marker_found = looking && half_done && &slice_marker;

  // ---------------------------------------------------------------------------
  // Pair pointer and half phase
  // ---------------------------------------------------------------------------

  // The partitions pair words from the marker on, so after ALIGN is entered
  // the first pair is the marker's and lands in the lower part.
  logic phase_known;
  logic second_next;

  always_ff @(posedge clk) begin
    if (!rst_n || !looking) begin
      upper_next  <= 1'b0;
      phase_known <= 1'b0;
      second_next <= 1'b0;
      rx_marker   <= 1'b0;
    end else begin
      if (narrow && &half_rx_valid[1:0]) begin
        upper_next <= !upper_next;
      end

      rx_marker <= marker_found && link_state == LINK_ALIGN;

      if (marker_found) begin
        phase_known <= 1'b1;
        second_next <= 1'b0;
      end else if (half_done) begin
        second_next <= !second_next;
      end
    end
  end

  // A marker in place of a first half is overwritten by the next first half
  assign half_valid  = half_done && phase_known;
  assign half_second = second_next;

endmodule
