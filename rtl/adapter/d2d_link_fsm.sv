// -----------------------------------------------------------------------------
// d2d_link_fsm.sv: link training and retrain state machine
// -----------------------------------------------------------------------------

module d2d_link_fsm
  import d2d_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Register controls
  input  logic               link_enable,
  input  logic               hold_train,
  input  logic               narrow_request,
  input  logic               retrain_toggle,
  input  logic [15:0]        train_len,

  // From the receive path
  input  logic               rx_marker,
  input  logic               rx_flit_good,
  input  logic               rx_flit_bad,
  input  logic [1:0]         rx_flit_type,
  input  logic               rx_flit_aligned,
  input  logic               rx_flit_init,

  // Deskew control
  input  logic               dsk_locked,
  input  logic               dsk_error,
  output logic               dsk_arm,

  // To the datapaths
  output logic [1:0]         link_state,
  output logic               narrow,
  output logic [MODULES-1:0] module_active,
  output logic               own_aligned,
  output logic               fresh,
  output logic               seq_clear,

  // Status and events
  output logic               rx_aligned,
  output logic               partner_aligned,
  output logic               retrain_event,
  output logic               deskew_event,
  output logic               partner_reset_event
);

  localparam int ALIGN_TIMEOUT = 1024;
  localparam int RX_TIMEOUT    = 64;
  localparam int BAD_RUN       = 16;

  // ---------------------------------------------------------------------------
  // Received flit classes
  // ---------------------------------------------------------------------------

  // In ACTIVE, a TRAIN flit with aligned = 1 is the tail of the training just
  // finished, sent by a partner that has not yet seen an IDLE flit from this
  // side. A partner that trains anew cannot be aligned without markers, so
  // only TRAIN flits with aligned = 0 mean that it has left ACTIVE.
  logic good_train;
  logic partner_train;
  logic partner_reset;
  logic partner_ready;

  assign good_train    = rx_flit_good && rx_flit_type == FLIT_TRAIN;
  assign partner_train = good_train && (link_state != LINK_ACTIVE || !rx_flit_aligned);
  assign partner_reset = partner_train && rx_flit_init && !fresh
                         && link_state != LINK_RESET;
  assign partner_ready = rx_flit_aligned || rx_flit_type == FLIT_IDLE
                         || rx_flit_type == FLIT_DATA;

  // ---------------------------------------------------------------------------
  // Retrain requests
  // ---------------------------------------------------------------------------

  logic retrain_seen;
  logic retrain_request;
  logic width_change;

  always_ff @(posedge clk) begin
    retrain_seen <= retrain_toggle;
  end

  assign retrain_request = retrain_toggle != retrain_seen;
  assign width_change    = narrow_request != narrow;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [15:0] train_count;
  logic [15:0] train_last;
  logic [10:0] align_count;
  logic [6:0]  quiet_count;
  logic [4:0]  bad_count;
  logic        marker_seen;
  logic        good_seen;

  assign train_last = train_len - 16'd1;
  assign rx_aligned = dsk_locked && marker_seen && good_seen;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  logic [1:0] state_next;
  logic       enter_train;
  logic       retrain;

  always_comb begin
    state_next = link_state;
    retrain    = 1'b0;

    case (link_state)
      LINK_RESET: begin
        state_next = LINK_TRAIN;
      end

      LINK_TRAIN: begin
        if (retrain_request || width_change) begin
          state_next = LINK_TRAIN;
        end else if (!hold_train && train_count == train_last) begin
          state_next = LINK_ALIGN;
        end
      end

      LINK_ALIGN: begin
        if (retrain_request || width_change || dsk_error) begin
          state_next = LINK_TRAIN;
        end else if (align_count == 11'(ALIGN_TIMEOUT - 1) && !rx_aligned) begin
          state_next = LINK_TRAIN;
        end else if (rx_aligned && partner_aligned && !partner_reset) begin
          state_next = LINK_ACTIVE;
        end
      end

      default: begin
        if (retrain_request || width_change || partner_train || dsk_error
            || bad_count == 5'(BAD_RUN) || quiet_count == 7'(RX_TIMEOUT)) begin
          state_next = LINK_TRAIN;
          retrain    = 1'b1;
        end
      end
    endcase

    if (!link_enable) begin
      state_next = LINK_RESET;
      retrain    = 1'b0;
    end
  end

  // Every entry into TRAIN, including a restart from TRAIN itself
  assign enter_train = state_next == LINK_TRAIN
                       && (link_state != LINK_TRAIN || retrain_request || width_change);

  // ---------------------------------------------------------------------------
  // State and training registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state      <= LINK_RESET;
      narrow          <= narrow_request;
      train_count     <= '0;
      align_count     <= '0;
      quiet_count     <= '0;
      bad_count       <= '0;
      marker_seen     <= 1'b0;
      good_seen       <= 1'b0;
      partner_aligned <= 1'b0;
      own_aligned     <= 1'b0;
      dsk_arm         <= 1'b0;
    end else begin
      link_state <= state_next;
      dsk_arm    <= state_next == LINK_ALIGN || state_next == LINK_ACTIVE;

      if (state_next == LINK_RESET || enter_train) begin
        narrow <= narrow_request;
      end

      // TRAIN length, counted while not held
      if (enter_train || hold_train) begin
        train_count <= '0;
      end else if (link_state == LINK_TRAIN) begin
        train_count <= train_count + 16'd1;
      end

      // ALIGN timer and alignment progress
      if (state_next != LINK_ALIGN || link_state != LINK_ALIGN) begin
        align_count <= '0;
      end else if (align_count != 11'(ALIGN_TIMEOUT - 1)) begin
        align_count <= align_count + 11'd1;
      end

      if (state_next == LINK_TRAIN || state_next == LINK_RESET) begin
        marker_seen     <= 1'b0;
        good_seen       <= 1'b0;
        partner_aligned <= 1'b0;
        own_aligned     <= 1'b0;
      end else begin
        if (link_state == LINK_ALIGN && rx_marker) begin
          marker_seen <= 1'b1;
        end
        if (marker_seen && rx_flit_good) begin
          good_seen       <= 1'b1;
          partner_aligned <= partner_ready;
        end
        own_aligned <= rx_aligned;
      end

      // ACTIVE supervision
      if (link_state != LINK_ACTIVE || rx_flit_good) begin
        quiet_count <= '0;
      end else if (quiet_count != 7'(RX_TIMEOUT)) begin
        quiet_count <= quiet_count + 7'd1;
      end

      if (link_state != LINK_ACTIVE || rx_flit_good) begin
        bad_count <= '0;
      end else if (rx_flit_bad && bad_count != 5'(BAD_RUN)) begin
        bad_count <= bad_count + 5'd1;
      end
    end
  end

  assign module_active = narrow ? 4'b0011 : 4'b1111;

  // ---------------------------------------------------------------------------
  // Partner link reset
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh               <= 1'b1;
      seq_clear           <= 1'b0;
      retrain_event       <= 1'b0;
      deskew_event        <= 1'b0;
      partner_reset_event <= 1'b0;
    end else begin
      if (partner_reset) begin
        fresh <= 1'b1;
      end else if (state_next == LINK_ACTIVE && link_state != LINK_ACTIVE) begin
        fresh <= 1'b0;
      end
      seq_clear           <= partner_reset;
      partner_reset_event <= partner_reset;
      retrain_event       <= retrain;
      deskew_event        <= dsk_error;
    end
  end

endmodule
