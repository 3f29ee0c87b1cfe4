// -----------------------------------------------------------------------------
// d2d_register_slice.sv: module registers on the cfg port
// -----------------------------------------------------------------------------

module d2d_register_slice
  import d2d_pkg::*;
(
  input  logic                        clk_link,
  input  logic                        clk_half,
  input  logic                        half_reset,
  input  logic                        half_first,

  // Register port
  input  logic                        cfg_req,
  input  logic                        cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        cfg_ack,
  output logic [31:0]                 cfg_rdata,

  // Repair maps and pattern control
  output logic [5:0]                  rx_fail0,
  output logic                        rx_fail0_enable,
  output logic [5:0]                  rx_fail1,
  output logic                        rx_fail1_enable,
  output logic [5:0]                  tx_fail0,
  output logic                        tx_fail0_enable,
  output logic [5:0]                  tx_fail1,
  output logic                        tx_fail1_enable,
  output logic                        check_enable,

  // Lane error counters and deskew status, on clk_link
  input  logic [PHY_LANES-1:0][15:0]  error_counts,
  output logic                        clear_valid,
  output logic [5:0]                  clear_lane,
  input  logic                        deskew_locked,
  input  logic                        deskew_error,
  input  logic [3:0]                  deskew_occupancy
);

  // Register map, word index of cfg_addr
  localparam logic [5:0] RX_REPAIR     = 6'h00;
  localparam logic [5:0] TX_REPAIR     = 6'h01;
  localparam logic [5:0] PATTERN_CTRL  = 6'h02;
  localparam logic [5:0] DESKEW_STATUS = 6'h03;
  localparam logic [5:0] LANE_ERRORS   = 6'h10;

  // Input register
  // Only the implemented write bits are kept, fail1 and fail1_enable moved
  // down by one
  logic        request;
  logic        write;
  logic [5:0]  index;
  logic [13:0] wdata;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Address decode
  // The lane number and its hit are decoded ahead of the input register,
  // because the link-side read stage has only one link period for the
  // 34-way counter multiplexer
  logic [5:0] address_index;
  logic [5:0] address_lane;
  logic [5:0] lane;
  logic       lane_hit;

  assign address_index = cfg_addr[7:2];
  assign address_lane  = address_index - LANE_ERRORS;

  always_ff @(posedge clk_half) begin
    write    <= cfg_write;
    index    <= address_index;
    lane     <= address_lane;
    lane_hit <= (address_index >= LANE_ERRORS) && (address_lane < 6'(PHY_LANES));
    wdata    <= {cfg_wdata[14:8], cfg_wdata[6:0]};
  end

  // Link-side read stage
  // Counters and status change on clk_link, so their read value is staged in a
  // register that is loaded only where mod_half falls and is stable when the
  // read data register takes it
  logic [15:0] link_read;

  // Counters padded to every value of the 6-bit lane number, so that no read
  // falls outside the array
  logic [63:0][15:0] padded_counts;

  assign padded_counts = {{(64 - PHY_LANES){16'h0000}}, error_counts};

  always_ff @(posedge clk_link) begin
    if (half_first) begin
      if (index == DESKEW_STATUS) begin
        link_read <= {8'h00, deskew_occupancy, 2'b00, deskew_error, deskew_locked};
      end else if (lane_hit) begin
        link_read <= padded_counts[lane];
      end else begin
        link_read <= '0;
      end
    end
  end

  // Handshake
  // A request is acknowledged once, in the cycle after it is seen, and the next
  // one is taken only after the request has dropped
  logic start;
  logic done;

  assign start = request && !done;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      cfg_ack <= 1'b0;
      done    <= 1'b0;
    end else begin
      cfg_ack <= start;
      done    <= request && (done || start);
    end
  end

  // Registers
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      rx_fail0        <= '0;
      rx_fail0_enable <= 1'b0;
      rx_fail1        <= '0;
      rx_fail1_enable <= 1'b0;
      tx_fail0        <= '0;
      tx_fail0_enable <= 1'b0;
      tx_fail1        <= '0;
      tx_fail1_enable <= 1'b0;
      check_enable    <= 1'b0;
    end else if (start && write) begin
      if (index == RX_REPAIR) begin
        rx_fail0        <= wdata[5:0];
        rx_fail0_enable <= wdata[6];
        rx_fail1        <= wdata[12:7];
        rx_fail1_enable <= wdata[13];
      end
      if (index == TX_REPAIR) begin
        tx_fail0        <= wdata[5:0];
        tx_fail0_enable <= wdata[6];
        tx_fail1        <= wdata[12:7];
        tx_fail1_enable <= wdata[13];
      end
      if (index == PATTERN_CTRL) begin
        check_enable <= wdata[0];
      end
    end
  end

  // Counter clear, held for both link cycles of one mod_half cycle
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= start && write && lane_hit;
    end
  end

  always_ff @(posedge clk_half) begin
    clear_lane <= lane;
  end

  // Read data
  always_ff @(posedge clk_half) begin
    case (index)
      RX_REPAIR:     cfg_rdata <= {17'h0, rx_fail1_enable, rx_fail1, 1'b0, rx_fail0_enable, rx_fail0};
      TX_REPAIR:     cfg_rdata <= {17'h0, tx_fail1_enable, tx_fail1, 1'b0, tx_fail0_enable, tx_fail0};
      PATTERN_CTRL:  cfg_rdata <= {31'h0, check_enable};
      DESKEW_STATUS: cfg_rdata <= {16'h0, link_read};
      default:       cfg_rdata <= lane_hit ? {16'h0, link_read} : '0;
    endcase
  end

endmodule
