// -----------------------------------------------------------------------------
// d2d_crc16.sv: CRC-16 of one half-flit's 126 bytes
// -----------------------------------------------------------------------------

module d2d_crc16
  import d2d_pkg::*;
(
  input  logic [CRC_LSB-1:0] data,
  output logic [15:0]        crc
);

  // Byte 0 first, most significant bit of each byte first
  function automatic logic [15:0] crc_bytes(input logic [CRC_LSB-1:0] bytes);
    logic [15:0] state;
    state = CRC_INIT;
    for (int index = 0; index < CRC_LSB / 8; index++) begin
      state = state ^ {bytes[8*index +: 8], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = state[15] ? ((state << 1) ^ CRC_POLY) : (state << 1);
      end
    end
    return state;
  endfunction

  assign crc = crc_bytes(data);

endmodule
