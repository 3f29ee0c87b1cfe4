// -----------------------------------------------------------------------------
// d2d_reg_block.sv: register port, top registers and cfg bridges
// -----------------------------------------------------------------------------

module d2d_reg_block
  import d2d_pkg::*;
(
  input  logic                         clk,
  input  logic                         clk_flit,
  input  logic                         rst_n,

  // Register port
  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata,

  // Link controls
  output logic                         link_enable,
  output logic                         hold_train,
  output logic                         narrow_request,
  output logic                         retrain_toggle,
  output logic                         inject_request,
  input  logic                         inject_armed,
  output logic [15:0]                  train_len,
  output logic [15:0]                  replay_timeout,

  // Link status
  input  logic [1:0]                   link_state,
  input  logic                         rx_aligned,
  input  logic                         partner_aligned,
  input  logic                         fresh,
  input  logic                         replaying,
  input  logic [MODULES-1:0]           clock_running,

  // Status unit
  input  logic [4:0]                   events,
  input  logic [15:0]                  crc_errors,
  input  logic [15:0]                  naks_sent,
  input  logic [15:0]                  replays,
  input  logic [15:0]                  lost_count,
  output logic [3:0]                   counter_clear,
  output logic [4:0]                   event_clear,

  // Module clock state
  input  logic [MODULES-1:0]           module_off,
  input  logic [MODULES-1:0]           module_ready,
  output logic [MODULES-1:0]           cfg_busy,

  // Partition cfg ports
  output logic [MODULES-1:0]           cfg_req,
  output logic [MODULES-1:0]           cfg_write,
  output logic [MODULES*8-1:0]         cfg_addr,
  output logic [MODULES*32-1:0]        cfg_wdata,
  input  logic [MODULES-1:0]           cfg_ack,
  input  logic [MODULES*32-1:0]        cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4B44_0001;

  localparam logic [3:0] ADDR_ID             = 4'h0;
  localparam logic [3:0] ADDR_LINK_CTRL      = 4'h1;
  localparam logic [3:0] ADDR_LINK_STATUS    = 4'h2;
  localparam logic [3:0] ADDR_EVENTS         = 4'h3;
  localparam logic [3:0] ADDR_TRAIN_LEN      = 4'h4;
  localparam logic [3:0] ADDR_REPLAY_TIMEOUT = 4'h5;
  localparam logic [3:0] ADDR_CRC_ERRORS     = 4'h6;
  localparam logic [3:0] ADDR_NAKS_SENT      = 4'h7;
  localparam logic [3:0] ADDR_REPLAYS        = 4'h8;
  localparam logic [3:0] ADDR_LOST_FLITS     = 4'h9;

  localparam logic [15:0] TRAIN_LEN_RESET      = 16'd64;
  localparam logic [15:0] TRAIN_LEN_MIN        = 16'd16;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd512;
  localparam logic [15:0] REPLAY_TIMEOUT_MIN   = 16'd64;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic        req_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q   <= rst_n && reg_req;
    write_q <= reg_write;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic       top_hit;
  logic       module_hit;
  logic [1:0] module_index;
  logic [3:0] top_index;

  assign top_hit      = addr_q[15:6] == '0 && addr_q[5:2] <= ADDR_LOST_FLITS;
  assign module_hit   = addr_q[15:10] == 6'b000100;
  assign module_index = addr_q[9:8];
  assign top_index    = addr_q[5:2];

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  // The master holds the request for one more cycle after the acknowledge,
  // and the port register adds one, so the request is ignored until it has
  // been seen low once.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_MODULE,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t      access_state;
  logic               top_access;
  logic               top_write;
  logic [MODULES-1:0] access_req;
  logic [MODULES-1:0] access_done;
  logic [31:0]        access_rdata [MODULES];
  logic [31:0]        top_rdata;

  assign top_access = access_state == ACCESS_IDLE && req_q && !module_hit;
  assign top_write  = top_access && write_q && top_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_req   <= '0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else begin
      reg_ack <= 1'b0;

      case (access_state)
        ACCESS_IDLE: begin
          if (top_access) begin
            reg_ack      <= 1'b1;
            reg_rdata    <= top_rdata;
            access_state <= ACCESS_RELEASE;
          end else if (req_q && !access_done[module_index]) begin
            access_req[module_index] <= 1'b1;
            access_state             <= ACCESS_MODULE;
          end
        end

        ACCESS_MODULE: begin
          if (access_done[module_index]) begin
            access_req   <= '0;
            reg_ack      <= 1'b1;
            reg_rdata    <= access_rdata[module_index];
            access_state <= ACCESS_RELEASE;
          end
        end

        default: begin
          if (!req_q) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Top registers
  // ---------------------------------------------------------------------------

  logic [15:0] train_len_q;
  logic [15:0] replay_timeout_q;
  logic        inject_armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable      <= 1'b0;
      hold_train       <= 1'b0;
      narrow_request   <= 1'b0;
      retrain_toggle   <= 1'b0;
      inject_request   <= 1'b0;
      train_len_q      <= TRAIN_LEN_RESET;
      replay_timeout_q <= REPLAY_TIMEOUT_RESET;
      counter_clear    <= '0;
      event_clear      <= '0;
    end else begin
      counter_clear  <= '0;
      event_clear    <= '0;
      inject_request <= 1'b0;

      if (top_write) begin
        case (top_index)
          ADDR_LINK_CTRL: begin
            link_enable    <= wdata_q[0];
            hold_train     <= wdata_q[1];
            narrow_request <= wdata_q[2];
            inject_request <= wdata_q[4];
            if (wdata_q[3]) begin
              retrain_toggle <= !retrain_toggle;
            end
          end
          ADDR_EVENTS:         event_clear      <= wdata_q[4:0];
          ADDR_TRAIN_LEN:      train_len_q      <= wdata_q[15:0];
          ADDR_REPLAY_TIMEOUT: replay_timeout_q <= wdata_q[15:0];
          ADDR_CRC_ERRORS:     counter_clear[0] <= 1'b1;
          ADDR_NAKS_SENT:      counter_clear[1] <= 1'b1;
          ADDR_REPLAYS:        counter_clear[2] <= 1'b1;
          ADDR_LOST_FLITS:     counter_clear[3] <= 1'b1;
          default: ;
        endcase
      end
    end
  end

  // The armed state of the transmit path comes back for the read. A read
  // follows a write by at least two cycles of the port, which covers the
  // crossing there and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
    end else begin
      inject_armed_q <= inject_armed;
    end
  end

  assign train_len      = (train_len_q < TRAIN_LEN_MIN) ? TRAIN_LEN_MIN : train_len_q;
  assign replay_timeout = (replay_timeout_q < REPLAY_TIMEOUT_MIN) ? REPLAY_TIMEOUT_MIN
                                                                  : replay_timeout_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (top_index)
      ADDR_ID:             top_rdata = ID_VALUE;
      ADDR_LINK_CTRL:      top_rdata = {27'd0, inject_armed_q, 1'b0, narrow_request, hold_train,
                                        link_enable};
      ADDR_LINK_STATUS:    top_rdata = {20'd0, clock_running, 2'd0, replaying, fresh,
                                        partner_aligned, rx_aligned, link_state};
      ADDR_EVENTS:         top_rdata = {27'd0, events};
      ADDR_TRAIN_LEN:      top_rdata = {16'd0, train_len_q};
      ADDR_REPLAY_TIMEOUT: top_rdata = {16'd0, replay_timeout_q};
      ADDR_CRC_ERRORS:     top_rdata = {16'd0, crc_errors};
      ADDR_NAKS_SENT:      top_rdata = {16'd0, naks_sent};
      ADDR_REPLAYS:        top_rdata = {16'd0, replays};
      ADDR_LOST_FLITS:     top_rdata = {16'd0, lost_count};
      default:             top_rdata = '0;
    endcase

    if (!top_hit) begin
      top_rdata = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridges to the partitions
  // ---------------------------------------------------------------------------

  for (genvar m = 0; m < MODULES; m++) begin : g_bridge
    d2d_cfg_bridge u_bridge (
      .clk          (clk_flit),
      .rst_n        (rst_n),
      .access_req   (access_req[m]),
      .access_write (write_q),
      .access_addr  (addr_q[7:0]),
      .access_wdata (wdata_q),
      .access_done  (access_done[m]),
      .access_rdata (access_rdata[m]),
      .module_off   (module_off[m]),
      .module_ready (module_ready[m]),
      .busy         (cfg_busy[m]),
      .cfg_req      (cfg_req[m]),
      .cfg_write    (cfg_write[m]),
      .cfg_addr     (cfg_addr[8*m +: 8]),
      .cfg_wdata    (cfg_wdata[32*m +: 32]),
      .cfg_ack      (cfg_ack[m]),
      .cfg_rdata    (cfg_rdata[32*m +: 32])
    );
  end

endmodule
