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
  logic               marker_swapped;
  logic               phase_known;

  always_comb begin
    for (int index = 0; index < MODULES; index++) begin
      slice_marker[index] = capture_data[SLICE_BITS*index +: SLICE_BITS] == MARKER_SLICE;
    end
  end

  // A marker can never pass the CRC as a half-flit, so it is also dropped in
  // ACTIVE, where the partner may still be in ALIGN and sending markers.
  assign marker_found = looking && half_done && &slice_marker;

  // Narrow link only, before the phase is known: a marker whose second pair
  // landed in the lower part means the pairs are swapped. The next pair is
  // then dropped to put the pointer in step for the following marker.
  assign marker_swapped = looking && narrow && !phase_known && group_valid && !landed_upper
                       && &slice_marker;

  // ---------------------------------------------------------------------------
  // Pair pointer and half phase
  // ---------------------------------------------------------------------------

  logic pair_arriving;
  logic skip_pending;
  logic skip_pair;
  logic second_next;

  assign pair_arriving = narrow && &half_rx_valid[1:0];
  assign skip_pair     = marker_swapped || skip_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || !looking) begin
      upper_next   <= 1'b0;
      skip_pending <= 1'b0;
      phase_known  <= 1'b0;
      second_next  <= 1'b0;
      rx_marker    <= 1'b0;
    end else begin
      if (pair_arriving && !skip_pair) begin
        upper_next <= !upper_next;
      end
      skip_pending <= skip_pair && !pair_arriving;

      rx_marker <= marker_found && link_state == LINK_ALIGN;

      if (marker_found) begin
        phase_known <= 1'b1;
        second_next <= 1'b0;
      end else if (half_done) begin
        second_next <= !second_next;
      end
    end
  end

  assign half_valid  = half_done && phase_known && !marker_found;
  assign half_second = second_next;

endmodule
