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

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  // Loaded in every cycle with no enable, so nothing but wire lies between
  // the partition's output register and these.
  logic [HALF_BITS-1:0] capture_data;
  logic [MODULES-1:0]   capture_valid;

  always_ff @(posedge clk) begin
    capture_data <= half_rx_data;
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= half_rx_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Destriping
  // ---------------------------------------------------------------------------

  logic                 group_valid;
  logic [PAIR_BITS-1:0] pair_data;
  logic                 pair_second;

  assign group_valid = narrow ? &capture_valid[1:0] : &capture_valid;

  // Narrow link: slices 0 and 1 wait here for slices 2 and 3
  always_ff @(posedge clk) begin
    if (narrow && group_valid && !pair_second) begin
      pair_data <= capture_data[PAIR_BITS-1:0];
    end
  end

  assign half_data = narrow ? {capture_data[PAIR_BITS-1:0], pair_data} : capture_data;
  assign half_done = group_valid && (!narrow || pair_second);

  // ---------------------------------------------------------------------------
  // Marker detection
  // ---------------------------------------------------------------------------

  logic [MODULES-1:0] slice_marker;
  logic               group_marker;
  logic               pair_marker;
  logic               looking;
  logic               marker_found;

  always_comb begin
    for (int index = 0; index < MODULES; index++) begin
      slice_marker[index] = capture_data[SLICE_BITS*index +: SLICE_BITS] == MARKER_SLICE;
    end
  end

  assign group_marker = narrow ? &slice_marker[1:0] : &slice_marker;

  // A marker can never pass the CRC as a half-flit, so it is also dropped in
  // ACTIVE, where the partner may still be in ALIGN and sending markers.
  assign looking      = link_state == LINK_ALIGN || link_state == LINK_ACTIVE;
  assign marker_found = looking && group_valid && group_marker && (!narrow || pair_marker);

  // ---------------------------------------------------------------------------
  // Half phase
  // ---------------------------------------------------------------------------

  logic phase_known;
  logic second_next;

  always_ff @(posedge clk) begin
    if (!rst_n || !looking) begin
      phase_known <= 1'b0;
      second_next <= 1'b0;
      pair_second <= 1'b0;
      pair_marker <= 1'b0;
      rx_marker   <= 1'b0;
    end else begin
      rx_marker <= marker_found && link_state == LINK_ALIGN;

      if (marker_found) begin
        phase_known <= 1'b1;
        second_next <= 1'b0;
        pair_second <= 1'b0;
      end else begin
        if (half_done) begin
          second_next <= !second_next;
        end
        if (narrow && group_valid) begin
          pair_second <= !pair_second;
        end
      end

      if (group_valid) begin
        pair_marker <= group_marker && !marker_found;
      end
    end
  end

  assign half_valid  = half_done && phase_known && !marker_found;
  assign half_second = second_next;

endmodule
