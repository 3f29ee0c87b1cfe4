// -----------------------------------------------------------------------------
// d2d_module_clock_ctrl.sv: partition clock enables and divider sync
// -----------------------------------------------------------------------------

module d2d_module_clock_ctrl
  import d2d_pkg::*;
(
  input  logic               clk,
  input  logic               full_reset_n,
  input  logic               link_reset_n,
  input  logic               mgmt_reset_n,
  input  logic [MODULES-1:0] module_link_reset_n,
  input  logic [MODULES-1:0] module_cfg_reset_n,
  input  logic               divider_stop,
  input  logic               flit_start,

  // Requests and handshake state
  input  logic [MODULES-1:0] module_active,
  input  logic [MODULES-1:0] cfg_busy,

  // To the partitions
  output logic [MODULES-1:0] ctl_clk_en,
  output logic [MODULES-1:0] ctl_div_sync,

  // To the register block
  output logic [MODULES-1:0] module_off,
  output logic [MODULES-1:0] module_ready
);

  localparam int SYNC_CYCLES  = 8;
  localparam int DRAIN_CYCLES = 15;

  // Every clock runs while any reset is on its way to a partition, so that a
  // stopped partition still takes the reset before it is stopped again.
  logic               resetting;
  logic [MODULES-1:0] wanted;
  logic [MODULES-1:0] stop_pending;
  logic [MODULES-1:0] restart;
  logic [3:0]         sync_count [MODULES];

  assign resetting = !(full_reset_n && link_reset_n && mgmt_reset_n
                       && (&module_link_reset_n) && (&module_cfg_reset_n));
  assign wanted    = module_active | {MODULES{resetting}};
  assign restart   = {MODULES{flit_start}} & ~ctl_clk_en & wanted;

  // Drain
  // A partition keeps its clock for DRAIN_CYCLES link cycles after it is no
  // longer wanted, so that its transmit gearbox and PHY output register have
  // sent their last words and phy_tx_valid is low before the clock stops.
  logic [3:0]         drain_count [MODULES];
  logic [MODULES-1:0] drained;

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      if (wanted[m]) begin
        drain_count[m] <= '0;
      end else if (!drained[m]) begin
        drain_count[m] <= drain_count[m] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      drained[m] = drain_count[m] == 4'(DRAIN_CYCLES);
    end
  end

  // ---------------------------------------------------------------------------
  // Clock enables
  // ---------------------------------------------------------------------------

  // Updated only at the end of a flit-start cycle, so a partition clock stops
  // and starts with mod_half low and misses an even number of link edges.
  // A stop is pending for one flit cycle before it acts, which lets the
  // register block see it before a new cfg_ request could start.
  always_ff @(posedge clk) begin
    if (flit_start) begin
      if (!full_reset_n) begin
        ctl_clk_en   <= '1;
        stop_pending <= '0;
      end else begin
        for (int m = 0; m < MODULES; m++) begin
          if (wanted[m]) begin
            ctl_clk_en[m] <= 1'b1;
          end else if (stop_pending[m] && !cfg_busy[m] && drained[m]) begin
            ctl_clk_en[m] <= 1'b0;
          end
        end
        stop_pending <= ctl_clk_en & ~wanted;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Divider sync
  // ---------------------------------------------------------------------------

  // divider_stop leads the hold of the top's dividers by one edge, so the
  // partitions load ctl_phase from the first held edge on.

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      if (!link_reset_n || divider_stop) begin
        sync_count[m]   <= '0;
        ctl_div_sync[m] <= 1'b1;
      end else if (restart[m]) begin
        sync_count[m]   <= 4'(SYNC_CYCLES - 1);
        ctl_div_sync[m] <= 1'b1;
      end else begin
        if (sync_count[m] != '0) begin
          sync_count[m] <= sync_count[m] - 4'd1;
        end
        ctl_div_sync[m] <= sync_count[m] != '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register block view
  // ---------------------------------------------------------------------------

  assign module_off   = ~ctl_clk_en | stop_pending;
  // Accesses wait only for the sync window after a restart. ctl_div_sync is
  // also held through rst_link_n, where mod_half keeps its phase from
  // ctl_phase, so the register port must go on working there.
  logic [MODULES-1:0] restart_window;

  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      restart_window[m] = sync_count[m] != '0;
    end
  end

  assign module_ready = ctl_clk_en & ~stop_pending & ~restart_window & ~{MODULES{divider_stop}};

endmodule
