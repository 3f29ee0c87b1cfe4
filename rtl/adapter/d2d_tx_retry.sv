// -----------------------------------------------------------------------------
// d2d_tx_retry.sv: transmit window, acknowledgements and replay
// -----------------------------------------------------------------------------

module d2d_tx_retry
  import d2d_pkg::*;
#(
  parameter int COPIES = 8
)
(
  input  logic        clk,
  input  logic        rst_n,

  // Link control
  input  logic [1:0]  link_state,
  input  logic        narrow,
  input  logic        seq_clear,
  input  logic [15:0] replay_timeout,

  // From the receive path
  input  logic        rx_ack_valid,
  input  logic [7:0]  rx_ack_seq,
  input  logic        rx_nak,

  // Scheduler
  input  logic        data_planned,
  input  logic        claim_slot,
  input  logic        buffer_room_next,
  input  logic [1:0]  unassigned,
  input  logic        next_first,
  output logic        fdi_tx_ready,
  output logic [7:0]  tx_next,
  output logic [7:0]  tx_oldest,
  output logic        window_open,
  output logic        replay_active,
  output logic        replay_claim,
  output logic        replay_request,

  // Retry buffer reads
  output logic        ram_read,
  output logic [7:0]  ram_read_addr,
  output logic [COPIES-1:0] read_data_valid,

  // Status
  output logic        replay_start,
  output logic        lost_valid,
  output logic [7:0]  lost_flits
);

  localparam logic [15:0] TIMEOUT_MIN = 16'd64;
  localparam logic [8:0]  WINDOW      = 9'd128;

  logic        active;
  logic [7:0]  outstanding;

  assign active      = link_state == LINK_ACTIVE;
  assign outstanding = tx_next - tx_oldest;
  assign window_open = outstanding < WINDOW[7:0];

  // ---------------------------------------------------------------------------
  // Acknowledgement
  // ---------------------------------------------------------------------------

  // The link FSM raises seq_clear one cycle after the partner's TRAIN flit
  // with init = 1, whose own ack is stale. Acks are taken one cycle late, so
  // that the clear lands with that ack and wins over it.
  logic       ack_valid_q;
  logic [7:0] ack_seq_q;
  logic       nak_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
      ack_seq_q   <= 8'h00;
      nak_q       <= 1'b0;
    end else begin
      ack_valid_q <= rx_ack_valid;
      ack_seq_q   <= rx_ack_seq;
      nak_q       <= rx_nak;
    end
  end

  // An ack_seq outside the unacknowledged flits is stale and ignored
  logic [7:0] freed;
  logic       ack_taken;
  logic [7:0] oldest_after;
  logic [7:0] next_after;
  logic       pending_after;

  assign freed         = ack_seq_q + 8'd1 - tx_oldest;
  assign ack_taken     = ack_valid_q && freed != 8'd0 && freed <= outstanding;
  assign oldest_after  = ack_taken ? ack_seq_q + 8'd1 : tx_oldest;
  assign next_after    = tx_next + {7'd0, data_planned};
  assign pending_after = next_after != oldest_after;

  // ---------------------------------------------------------------------------
  // Replay timer
  // ---------------------------------------------------------------------------

  logic [15:0] timer;
  logic [15:0] timeout;
  logic        timer_run;
  logic        timer_fire;

  assign timeout    = (replay_timeout < TIMEOUT_MIN) ? TIMEOUT_MIN : replay_timeout;
  assign timer_run  = active && outstanding != 8'd0 && !ack_taken;
  assign timer_fire = timer_run && timer + 16'd1 >= timeout;

  // ---------------------------------------------------------------------------
  // Replay start and pointer
  // ---------------------------------------------------------------------------

  logic       was_active;
  logic       link_up;
  logic       start;
  logic [7:0] replay_ptr;
  logic [7:0] ptr_claimed;
  logic [7:0] ptr_next;
  logic       active_next;
  logic       claim;
  logic [1:0] store_wait;
  logic [1:0] second_wait;
  logic [6:0] second_seq;
  logic       claim_q;
  logic       claim_slot_q;
  logic [7:0] claimed_seq;
  logic [7:0] slot_seq;
  logic       claim_live;

  // Unacknowledged flits from before a retrain go again once the link is up
  assign link_up        = active && !was_active;
  assign replay_request = nak_q || timer_fire || link_up;
  assign start          = replay_request && pending_after && !seq_clear;

  // A claimed flit that an ack freed since its read, or frees now, leaves its
  // slot to others
  logic [7:0] slot_distance;

  assign slot_distance = slot_seq - tx_oldest;
  assign claim_live    = slot_distance < outstanding && !(ack_taken && freed > slot_distance);
  assign replay_claim  = claim_slot_q && claim_live;

  // Reads wait until the last new half has been written
  assign claim = replay_active && active && claim_slot && store_wait == 2'd0 && !seq_clear;

  assign ptr_claimed = claim ? replay_ptr + 8'd1 : replay_ptr;

  // The pointer skips flits that an acknowledgement frees under it
  always_comb begin
    ptr_next    = ptr_claimed;
    active_next = replay_active;
    if (ack_taken && freed > ptr_claimed - tx_oldest) begin
      ptr_next = oldest_after;
    end
    if (start) begin
      ptr_next    = oldest_after;
      active_next = 1'b1;
    end else if (ptr_next == next_after) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || seq_clear) begin
      tx_next       <= 8'h00;
      tx_oldest     <= 8'h00;
      replay_active <= 1'b0;
      replay_ptr    <= 8'h00;
      timer         <= 16'h0000;
      claim_q       <= 1'b0;
      claim_slot_q  <= 1'b0;
      claimed_seq   <= 8'h00;
      slot_seq      <= 8'h00;
    end else begin
      tx_next       <= next_after;
      tx_oldest     <= oldest_after;
      replay_active <= active_next;
      replay_ptr    <= ptr_next;
      timer         <= (!timer_run || start) ? 16'h0000 : timer + 16'd1;
      claim_q       <= claim;
      claim_slot_q  <= claim_q;
      claimed_seq   <= replay_ptr;
      slot_seq      <= claimed_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      was_active   <= 1'b0;
      replay_start <= 1'b0;
      store_wait   <= 2'd0;
    end else begin
      was_active   <= active;
      replay_start <= start;
      if (data_planned) begin
        store_wait <= narrow ? 2'd3 : 2'd2;
      end else if (store_wait != 2'd0) begin
        store_wait <= store_wait - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retry buffer reads
  // ---------------------------------------------------------------------------

  // First half one cycle after the claim, second half one or two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read        <= 1'b0;
      ram_read_addr   <= 8'h00;
      read_data_valid <= '0;
      second_wait     <= 2'd0;
      second_seq      <= 7'd0;
    end else begin
      ram_read        <= claim || second_wait == 2'd1;
      ram_read_addr   <= claim ? {replay_ptr[6:0], 1'b0} : {second_seq, 1'b1};
      read_data_valid <= {COPIES{ram_read}};
      if (claim) begin
        second_wait <= narrow ? 2'd2 : 2'd1;
        second_seq  <= replay_ptr[6:0];
      end else if (seq_clear) begin
        second_wait <= 2'd0;
      end else if (second_wait != 2'd0) begin
        second_wait <= second_wait - 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // A flit counts from its first half on. Of this cycle's transfer and the
  // next one at most one is a first half, and none when ready is low and the
  // next transfer completes a flit, so that flit is never stalled.
  logic [8:0] reserved;
  logic       may_start;

  assign may_start = fdi_tx_ready || next_first;
  assign reserved  = {1'b0, outstanding} + {7'd0, unassigned} + {8'd0, may_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fdi_tx_ready <= 1'b0;
    end else begin
      fdi_tx_ready <= active && !active_next && !seq_clear && buffer_room_next && reserved <= WINDOW;
    end
  end

  // ---------------------------------------------------------------------------
  // Lost flits on a partner's link reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_valid <= 1'b0;
      lost_flits <= 8'h00;
    end else begin
      lost_valid <= seq_clear;
      if (seq_clear) begin
        lost_flits <= outstanding;
      end
    end
  end

endmodule
