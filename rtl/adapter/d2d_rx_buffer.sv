// -----------------------------------------------------------------------------
// d2d_rx_buffer.sv: two-flit receive buffer and fdi_rx register
// -----------------------------------------------------------------------------

module d2d_rx_buffer
  import d2d_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // From capture
  input  logic [CRC_LSB-1:0]   half_data,
  input  logic                 half_done,
  input  logic                 half_second,

  // From the flit check
  input  logic                 accept,
  output logic                 room,

  // Protocol side
  output logic [HALF_BITS-1:0] fdi_rx_data,
  output logic                 fdi_rx_valid,
  input  logic                 fdi_rx_ready
);

  // Bytes 0 to 3 of the first half and the CRC bytes of both halves read as
  // 0, so they are not stored.
  localparam int HEADER_BITS = 32;
  localparam int FIRST_BITS  = CRC_LSB - HEADER_BITS;
  localparam int SECOND_BITS = CRC_LSB;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [FIRST_BITS-1:0]  first_half  [2];
  logic [SECOND_BITS-1:0] second_half [2];
  logic [1:0]             count;
  logic                   write_slot;
  logic                   read_slot;
  logic                   slot_free;

  // Every half lands in the free slot at the write pointer, whatever it turns
  // out to be; only an accepted flit moves the pointer.
  assign slot_free = count != 2'd2;

  always_ff @(posedge clk) begin
    if (half_done && slot_free) begin
      if (half_second) begin
        second_half[write_slot] <= half_data[SECOND_BITS-1:0];
      end else begin
        first_half[write_slot] <= half_data[CRC_LSB-1:HEADER_BITS];
      end
    end
  end

  // The first half decides: a flit whose first half found no slot is dropped
  // even if one is freed before its second half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else if (half_done && !half_second) begin
      room <= slot_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Delivery
  // ---------------------------------------------------------------------------

  logic [3:0] select;
  logic       deliver_second;
  logic       load;
  logic       release_slot;

  assign load         = (!fdi_rx_valid || fdi_rx_ready) && count != 2'd0;
  assign release_slot = load && deliver_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count          <= 2'd0;
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      deliver_second <= 1'b0;
      select         <= 4'b0001;
      fdi_rx_valid   <= 1'b0;
    end else begin
      count <= count + {1'b0, accept} - {1'b0, release_slot};
      if (accept) begin
        write_slot <= !write_slot;
      end

      if (load) begin
        fdi_rx_valid   <= 1'b1;
        deliver_second <= !deliver_second;
        if (deliver_second) begin
          read_slot <= !read_slot;
          select    <= read_slot ? 4'b0001 : 4'b0100;
        end else begin
          select    <= read_slot ? 4'b1000 : 4'b0010;
        end
      end else if (fdi_rx_ready) begin
        fdi_rx_valid <= 1'b0;
      end
    end
  end

  // Selects are one-hot registers: bit 2 * slot + half
  logic [SECOND_BITS-1:0] next_half;

  always_comb begin
    next_half = '0;
    for (int slot = 0; slot < 2; slot++) begin
      next_half |= {SECOND_BITS{select[2*slot]}}   & {first_half[slot], {HEADER_BITS{1'b0}}};
      next_half |= {SECOND_BITS{select[2*slot+1]}} & second_half[slot];
    end
  end

  logic [SECOND_BITS-1:0] rx_data;

  always_ff @(posedge clk) begin
    if (load) begin
      rx_data <= next_half;
    end
  end

  assign fdi_rx_data = {{(HALF_BITS-SECOND_BITS){1'b0}}, rx_data};

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  property rx_hold;
    @(posedge clk) disable iff (!rst_n)
      fdi_rx_valid && !fdi_rx_ready |=> fdi_rx_valid && $stable(fdi_rx_data);
  endproperty

  assert property (rx_hold)
    else $error("fdi_rx changed while valid and not ready");

  assert property (@(posedge clk) disable iff (!rst_n) count <= 2'd2)
    else $error("receive buffer overflow");

  assert property (@(posedge clk) disable iff (!rst_n) accept |-> room && count != 2'd2)
    else $error("flit accepted without a slot");

endmodule
