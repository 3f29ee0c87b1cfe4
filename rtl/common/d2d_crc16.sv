// -----------------------------------------------------------------------------
// d2d_crc16.sv: CRC-16 of one half-flit's 126 bytes
// -----------------------------------------------------------------------------

module d2d_crc16
  import d2d_pkg::*;
(
  input  logic [CRC_LSB-1:0] data,
  output logic [15:0]        crc
);

  // Parity masks
  // The CRC is computed once at elaboration on symbolic bits: each state bit
  // is kept as the set of data bits it depends on plus a constant. Every
  // output bit is then one parity of masked data, which synthesis builds as
  // a balanced tree instead of the 1,008-step chain of the serial form.
  typedef logic [CRC_LSB-1:0] mask_t;

  function automatic mask_t [15:0] crc_masks();
    mask_t [15:0] state;
    mask_t        feedback;
    int           position;
    state = '0;
    for (int index = 0; index < CRC_LSB / 8; index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        position             = 8 * index + bit_index;
        feedback             = state[15];
        feedback[position]   = ~feedback[position];
        for (int stage = 15; stage > 0; stage--) begin
          state[stage] = CRC_POLY[stage] ? (state[stage-1] ^ feedback) : state[stage-1];
        end
        state[0] = feedback;
      end
    end
    return state;
  endfunction

  function automatic logic [15:0] crc_constant();
    logic [15:0] state;
    state = CRC_INIT;
    for (int count = 0; count < CRC_LSB; count++) begin
      state = state[15] ? ((state << 1) ^ CRC_POLY) : (state << 1);
    end
    return state;
  endfunction

  localparam mask_t [15:0] MASKS    = crc_masks();
  localparam logic [15:0]  CONSTANT = crc_constant();

  always_comb begin
    for (int output_bit = 0; output_bit < 16; output_bit++) begin
      crc[output_bit] = CONSTANT[output_bit] ^ (^(data & MASKS[output_bit]));
    end
  end

endmodule
