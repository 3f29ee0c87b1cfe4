// -----------------------------------------------------------------------------
// d2d_cfg_bridge.sv: register access to one partition cfg port
// -----------------------------------------------------------------------------

module d2d_cfg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // From the register block, held until done
  input  logic        access_req,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // Module clock state
  input  logic        module_off,
  input  logic        module_ready,
  output logic        busy,

  // Partition cfg port
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // Cycles after cfg_req falls before the partition's own input register has
  // seen it low; the clock may stop only after them.
  localparam int DRAIN_CYCLES = 3;

  logic [1:0] drain_count;
  logic       start;
  logic       answer;

  assign start  = access_req && !access_done && !cfg_req && drain_count == '0
                  && module_ready;
  assign answer = access_req && !access_done && !cfg_req && module_off;
  assign busy   = cfg_req || drain_count != '0;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // cfg_ack goes straight into cfg_req so that the request falls in the cycle
  // after the acknowledge, as the partition's handshake expects.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req     <= 1'b0;
      drain_count <= '0;
      access_done <= 1'b0;
    end else begin
      if (start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack) begin
        cfg_req <= 1'b0;
      end

      if (cfg_req && cfg_ack) begin
        drain_count <= 2'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 2'd1;
      end

      if ((cfg_req && cfg_ack) || answer) begin
        access_done <= 1'b1;
      end else if (!access_req) begin
        access_done <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request and answer data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      cfg_write <= access_write;
      cfg_addr  <= access_addr;
      cfg_wdata <= access_wdata;
    end

    if (answer) begin
      access_rdata <= '0;
    end else if (cfg_req && cfg_ack) begin
      access_rdata <= cfg_rdata;
    end
  end

endmodule
