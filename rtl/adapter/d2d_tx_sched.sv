// -----------------------------------------------------------------------------
// d2d_tx_sched.sv: transmit pacing, input buffer control and slot plan
// -----------------------------------------------------------------------------

module d2d_tx_sched
  import d2d_pkg::*;
#(
  parameter int COPIES = 8
)
(
  input  logic        clk,
  input  logic        rst_n,

  // Input buffer
  input  logic        fdi_tx_valid,
  input  logic        fdi_tx_ready,
  output logic [2:0]  entry_load,
  output logic        buffer_room_next,
  output logic [1:0]  unassigned,
  output logic        next_first,

  // Link control
  input  logic [1:0]  link_state,
  input  logic        narrow,
  input  logic        own_aligned,
  input  logic        fresh,
  input  logic        seq_clear,

  // Retry control
  input  logic        replay_active,
  input  logic        replay_claim,
  input  logic        replay_request,
  input  logic        window_open,
  input  logic [7:0]  tx_next,
  output logic        data_planned,
  output logic        claim_slot,

  // Nak request from the receive path
  input  logic        nak_request,
  output logic        stamp_nak,
  output logic        nak_sent,

  // Plan of the current cycle, registered; selects in one copy per bank
  output logic [COPIES-1:0][2:0] sel_entry,
  output logic [COPIES-1:0] sel_replay,
  output logic [COPIES-1:0] sel_marker,
  output logic [COPIES-1:0] sel_hold,
  output logic        hdr_insert,
  output logic [15:0] hdr_base,
  output logic        plan_valid,
  output logic        plan_mode,
  output logic        plan_raw,
  output logic        plan_upper,
  output logic        plan_narrow,
  output logic        plan_store,
  output logic [7:0]  plan_seq,
  output logic        plan_second
);

  // ---------------------------------------------------------------------------
  // Slot kinds
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SLOT_NONE,
    SLOT_PATTERN,
    SLOT_MARKER,
    SLOT_TRAIN,
    SLOT_IDLE,
    SLOT_DATA,
    SLOT_REPLAY
  } slot_kind_t;

  function automatic logic slot_start(input logic [3:0] position, input logic two_modules);
    if (two_modules) begin
      return position == 4'd0 || position == 4'd4;
    end
    return position == 4'd0 || position == 4'd2 || position == 4'd4 || position == 4'd6;
  endfunction

  function automatic logic [1:0] entry_after(input logic [1:0] entry);
    return (entry == 2'd2) ? 2'd0 : entry + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pacing cycle and marker group
  // ---------------------------------------------------------------------------

  logic [3:0] pace;
  logic [3:0] pace_next;
  logic [3:0] pace_ahead;
  logic [2:0] group;
  logic [2:0] group_next;

  assign pace_next  = (pace == 4'd8) ? 4'd0 : pace + 4'd1;
  assign pace_ahead = (pace >= 4'd6) ? pace - 4'd6 : pace + 4'd3;
  assign group_next = (pace == 4'd8) ? group + 3'd1 : group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace  <= 4'd0;
      group <= 3'd0;
    end else begin
      pace  <= pace_next;
      group <= group_next;
    end
  end

  // Replay reads are issued three cycles ahead of their slot
  assign claim_slot = slot_start(pace_ahead, narrow);

  // ---------------------------------------------------------------------------
  // Input buffer occupancy
  // ---------------------------------------------------------------------------

  // Counters lag the transfer by one cycle, so fdi_tx_valid only reaches a flop
  logic       transfer_q;
  logic       odd_halves;
  logic [1:0] write_entry;
  logic [1:0] plan_entry;
  logic [1:0] stored;
  logic [1:0] waiting;
  logic [1:0] write_now;
  logic [2:0] stored_now;
  logic [2:0] waiting_now;
  logic       freed_now;
  logic       freed_next;

  assign write_now   = transfer_q ? entry_after(write_entry) : write_entry;
  assign stored_now  = {1'b0, stored} + {2'b00, transfer_q};
  assign waiting_now = {1'b0, waiting} + {2'b00, transfer_q};
  assign freed_now   = |sel_entry[0];
  assign unassigned  = 2'((waiting_now + 3'd1) >> 1);
  assign next_first  = odd_halves == transfer_q;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      entry_load[entry] = fdi_tx_ready && write_now == 2'(entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Slot plan
  // ---------------------------------------------------------------------------

  slot_kind_t kind;
  logic [1:0] position;
  logic [1:0] entry_second;

  slot_kind_t kind_next;
  logic [1:0] position_next;
  logic       narrow_next;
  logic [1:0] entry_first_next;
  logic [1:0] entry_second_next;
  logic [7:0] seq_next;
  logic       continuing;
  logic       starting;
  logic       marker_due;
  logic       data_ok;

  assign continuing = kind != SLOT_NONE && position != (plan_narrow ? 2'd3 : 2'd1);
  assign starting   = !continuing && slot_start(pace_next, narrow);
  assign marker_due = pace_next == 4'd0 && (narrow ? group_next == 3'd0 : group_next[1:0] == 2'd0);
  assign data_ok    = !replay_active && !replay_request && window_open && waiting_now >= 3'd2 && !seq_clear;

  always_comb begin
    kind_next         = SLOT_NONE;
    position_next     = 2'd0;
    narrow_next       = narrow;
    entry_first_next  = plan_entry;
    entry_second_next = entry_second;
    seq_next          = plan_seq;
    data_planned      = 1'b0;

    if (continuing) begin
      kind_next     = kind;
      position_next = position + 2'd1;
      narrow_next   = plan_narrow;
    end else if (starting) begin
      case (link_state)
        LINK_TRAIN:  kind_next = SLOT_PATTERN;
        LINK_ALIGN:  kind_next = marker_due ? SLOT_MARKER : SLOT_TRAIN;
        LINK_ACTIVE: begin
          if (replay_claim) begin
            kind_next = SLOT_REPLAY;
          end else if (data_ok) begin
            kind_next         = SLOT_DATA;
            entry_second_next = entry_after(plan_entry);
            seq_next          = tx_next;
            data_planned      = 1'b1;
          end else begin
            kind_next = SLOT_IDLE;
          end
        end
        default:     kind_next = SLOT_NONE;
      endcase
    end
  end

  // Actions of the next cycle
  logic       second_next;
  logic       load_next;
  logic [2:0] sel_entry_next;
  logic       sel_replay_next;
  logic       sel_marker_next;
  logic       hdr_insert_next;
  logic [15:0] hdr_base_next;
  logic       valid_next;
  logic       raw_next;
  logic       store_next;
  logic       hold_next;

  assign second_next = narrow_next ? position_next[1] : position_next[0];
  assign load_next   = !(narrow_next && position_next[0]);

  always_comb begin
    sel_entry_next  = 3'b000;
    sel_replay_next = 1'b0;
    sel_marker_next = 1'b0;
    hdr_insert_next = 1'b0;
    hdr_base_next   = 16'h0000;
    valid_next      = 1'b1;
    raw_next        = 1'b0;
    store_next      = 1'b0;

    case (kind_next)
      SLOT_NONE: valid_next = 1'b0;
      SLOT_PATTERN: ;
      SLOT_MARKER: begin
        valid_next      = !second_next;
        raw_next        = 1'b1;
        sel_marker_next = load_next && !second_next;
      end
      SLOT_TRAIN: begin
        hdr_insert_next = load_next && !second_next;
        hdr_base_next   = {8'h00, 2'b00, fresh, own_aligned, 2'b00, FLIT_TRAIN};
      end
      SLOT_IDLE: begin
        hdr_insert_next = load_next && !second_next;
        hdr_base_next   = {14'h0000, FLIT_IDLE};
      end
      SLOT_DATA: begin
        sel_entry_next[second_next ? entry_second_next : entry_first_next] = load_next;
        hdr_insert_next = load_next && !second_next;
        hdr_base_next   = {seq_next, 6'b000000, FLIT_DATA};
        store_next      = load_next;
      end
      SLOT_REPLAY: begin
        sel_replay_next = load_next;
        hdr_insert_next = load_next && !second_next;
      end
      default: valid_next = 1'b0;
    endcase
  end

  assign freed_next = |sel_entry_next;
  assign hold_next  = !(freed_next || sel_replay_next || sel_marker_next
                        || (load_next && (kind_next == SLOT_TRAIN || kind_next == SLOT_IDLE)));

  // Room for a transfer in the next cycle, counting one in this cycle
  assign buffer_room_next = stored_now + {2'b00, fdi_tx_ready} - {2'b00, freed_now}
                            + 3'd1 - {2'b00, freed_next} <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_q   <= 1'b0;
      odd_halves   <= 1'b0;
      write_entry  <= 2'd0;
      plan_entry   <= 2'd0;
      stored       <= 2'd0;
      waiting      <= 2'd0;
      kind         <= SLOT_NONE;
      position     <= 2'd0;
      entry_second <= 2'd0;
      plan_narrow  <= 1'b0;
      plan_seq     <= 8'h00;
      sel_entry    <= '0;
      sel_replay   <= '0;
      sel_marker   <= '0;
      sel_hold     <= '1;
      hdr_insert   <= 1'b0;
      hdr_base     <= 16'h0000;
      plan_valid   <= 1'b0;
      plan_mode    <= 1'b0;
      plan_raw     <= 1'b0;
      plan_upper   <= 1'b0;
      plan_store   <= 1'b0;
      plan_second  <= 1'b0;
    end else begin
      transfer_q   <= fdi_tx_valid && fdi_tx_ready;
      odd_halves   <= odd_halves ^ transfer_q;
      write_entry  <= write_now;
      plan_entry   <= data_planned ? entry_after(entry_after(plan_entry)) : plan_entry;
      stored       <= 2'(stored_now - {2'b00, freed_now});
      waiting      <= 2'(waiting_now - (data_planned ? 3'd2 : 3'd0));
      kind         <= kind_next;
      position     <= position_next;
      entry_second <= entry_second_next;
      plan_narrow  <= narrow_next;
      plan_seq     <= seq_next;
      sel_entry    <= {COPIES{sel_entry_next}};
      sel_replay   <= {COPIES{sel_replay_next}};
      sel_marker   <= {COPIES{sel_marker_next}};
      sel_hold     <= {COPIES{hold_next}};
      hdr_insert   <= hdr_insert_next;
      hdr_base     <= hdr_base_next;
      plan_valid   <= valid_next;
      plan_mode    <= kind_next == SLOT_PATTERN || (kind_next == SLOT_NONE && link_state == LINK_TRAIN);
      plan_raw     <= raw_next;
      plan_upper   <= narrow_next && position_next[0];
      plan_store   <= store_next;
      plan_second  <= second_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Nak flag
  // ---------------------------------------------------------------------------

  // A request in the cycle of a header goes into that header
  logic nak_waiting;

  assign stamp_nak = hdr_insert && (nak_waiting || nak_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_waiting <= 1'b0;
      nak_sent    <= 1'b0;
    end else begin
      nak_waiting <= (nak_waiting || nak_request) && !hdr_insert && !seq_clear;
      nak_sent    <= stamp_nak;
    end
  end

endmodule
