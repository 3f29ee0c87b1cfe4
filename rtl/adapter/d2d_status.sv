// -----------------------------------------------------------------------------
// d2d_status.sv: error counters and event bits
// -----------------------------------------------------------------------------

module d2d_status (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic        crc_error,
  input  logic        nak_sent,
  input  logic        replay_start,
  input  logic        lost_valid,
  input  logic [7:0]  lost_flits,
  input  logic        deskew_error,
  input  logic        partner_reset,
  input  logic        retrain,
  input  logic        rx_full,

  // From the register block, one management cycle long
  input  logic [3:0]  counter_clear,
  input  logic [4:0]  event_clear,

  // Register values
  output logic [15:0] crc_errors,
  output logic [15:0] naks_sent,
  output logic [15:0] replays,
  output logic [15:0] lost_count,
  output logic [4:0]  events
);

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clear wins over an increment in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear[0]) begin
      crc_errors <= '0;
    end else if (crc_error) begin
      crc_errors <= saturating_add(crc_errors, 8'd1);
    end

    if (!rst_n || counter_clear[1]) begin
      naks_sent <= '0;
    end else if (nak_sent) begin
      naks_sent <= saturating_add(naks_sent, 8'd1);
    end

    if (!rst_n || counter_clear[2]) begin
      replays <= '0;
    end else if (replay_start) begin
      replays <= saturating_add(replays, 8'd1);
    end

    if (!rst_n || counter_clear[3]) begin
      lost_count <= '0;
    end else if (lost_valid) begin
      lost_count <= saturating_add(lost_count, lost_flits);
    end
  end

  // ---------------------------------------------------------------------------
  // Event bits
  // ---------------------------------------------------------------------------

  // A new event wins over a write of 1 in the same cycle
  logic [4:0] event_in;

  assign event_in = {rx_full, retrain, partner_reset, deskew_error, crc_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= event_in | (events & ~event_clear);
    end
  end

endmodule
