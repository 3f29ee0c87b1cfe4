// -----------------------------------------------------------------------------
// module_ready_lemma.sv: partition clock control against its mutant
// -----------------------------------------------------------------------------

module module_ready_lemma
  import d2d_pkg::*;
#(
  parameter bit STOP_FROM_CLOCKS = 1
) (
  input  logic                  clk_link,
  input  logic                  rst_n,
  input  logic                  rst_link_n,
  input  logic                  rst_mgmt_n,
  input  logic                  free_stop,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  input  logic [1:0]            link_state,
  input  logic                  rx_aligned,
  input  logic                  partner_aligned,
  input  logic                  fresh,
  input  logic                  replaying,
  input  logic [4:0]            events,
  input  logic [15:0]           crc_errors,
  input  logic [15:0]           naks_sent,
  input  logic [15:0]           replays,
  input  logic [15:0]           lost_count,
  input  logic [MODULES-1:0]    module_active,
  input  logic [MODULES-1:0]    cfg_ack,
  input  logic [MODULES*32-1:0] cfg_rdata
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic               link_clk;
  logic               clk_flit;
  logic               clk_mgmt;
  logic               divider_stop;
  logic               flit_start;
  logic               ctl_phase;
  logic               full_reset_n;
  logic               link_reset_n;
  logic               mgmt_reset_n;
  logic [MODULES-1:0] module_link_reset_n;
  logic [MODULES-1:0] module_cfg_reset_n;
  logic               fdi_phase;
  logic               reg_phase;

  d2d_clock_reset u_clocks (
    .clk_link            (clk_link),
    .rst_n               (rst_n),
    .rst_link_n          (rst_link_n),
    .rst_mgmt_n          (rst_mgmt_n),
    .scan_clk            (1'b0),
    .scan_mode           (1'b0),
    .link_clk            (link_clk),
    .clk_flit            (clk_flit),
    .clk_mgmt            (clk_mgmt),
    .divider_stop        (divider_stop),
    .flit_start          (flit_start),
    .ctl_phase           (ctl_phase),
    .full_reset_n        (full_reset_n),
    .link_reset_n        (link_reset_n),
    .mgmt_reset_n        (mgmt_reset_n),
    .module_link_reset_n (module_link_reset_n),
    .module_cfg_reset_n  (module_cfg_reset_n),
    .fdi_phase           (fdi_phase),
    .reg_phase           (reg_phase)
  );

  // ===========================================================================
  // Environment
  // ===========================================================================

  // rst_n is held from power-up for its shortest length, 4 link cycles
  logic [2:0] age = '0;

  always_ff @(posedge clk_link)
    if (age != 3'd7)
      age <= age + 3'd1;

  always_comb
    if (age < 3'd4)
      assume (!rst_n);

  // Nothing is judged before the reset has reached every register, which the
  // held dividers can delay until after rst_n is released
  logic mgmt_done = 1'b0;
  logic flit_done = 1'b0;
  logic control_done = 1'b0;
  logic settled;

  always_ff @(posedge clk_mgmt)
    if (!mgmt_reset_n)
      mgmt_done <= 1'b1;

  always_ff @(posedge clk_flit)
    if (!mgmt_reset_n)
      flit_done <= 1'b1;

  always_ff @(posedge link_clk)
    if (flit_start && !full_reset_n && !link_reset_n)
      control_done <= 1'b1;

  assign settled = mgmt_done && flit_done && control_done;

  // The control run cuts divider_stop loose from the resets
  logic stop;

  assign stop = STOP_FROM_CLOCKS ? divider_stop : free_stop;

  // ===========================================================================
  // Clock control and register block
  // ===========================================================================

  logic [MODULES-1:0]    ctl_clk_en;
  logic [MODULES-1:0]    ctl_div_sync;
  logic [MODULES-1:0]    module_off;
  logic [MODULES-1:0]    module_ready;
  logic [MODULES-1:0]    cfg_busy;
  logic [MODULES-1:0]    cfg_req;
  logic [MODULES-1:0]    cfg_write;
  logic [MODULES*8-1:0]  cfg_addr;
  logic [MODULES*32-1:0] cfg_wdata;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  link_enable;
  logic                  hold_train;
  logic                  narrow_request;
  logic                  retrain_toggle;
  logic [15:0]           train_len;
  logic [15:0]           replay_timeout;
  logic [3:0]            counter_clear;
  logic [4:0]            event_clear;

  d2d_module_clock_ctrl u_module_clocks (
    .clk                 (link_clk),
    .full_reset_n        (full_reset_n),
    .link_reset_n        (link_reset_n),
    .mgmt_reset_n        (mgmt_reset_n),
    .module_link_reset_n (module_link_reset_n),
    .module_cfg_reset_n  (module_cfg_reset_n),
    .divider_stop        (stop),
    .flit_start          (flit_start),
    .module_active       (module_active),
    .cfg_busy            (cfg_busy),
    .ctl_clk_en          (ctl_clk_en),
    .ctl_div_sync        (ctl_div_sync),
    .module_off          (module_off),
    .module_ready        (module_ready)
  );

  // The mutant copy sees the same inputs, the register block's cfg_busy
  // included, so its module_ready is what the mutant would give in its place
  logic [MODULES-1:0] mutant_clk_en;
  logic [MODULES-1:0] mutant_div_sync;
  logic [MODULES-1:0] mutant_off;
  logic [MODULES-1:0] mutant_ready;

  d2d_module_clock_ctrl_mutant u_mutant_clocks (
    .clk                 (link_clk),
    .full_reset_n        (full_reset_n),
    .link_reset_n        (link_reset_n),
    .mgmt_reset_n        (mgmt_reset_n),
    .module_link_reset_n (module_link_reset_n),
    .module_cfg_reset_n  (module_cfg_reset_n),
    .divider_stop        (stop),
    .flit_start          (flit_start),
    .module_active       (module_active),
    .cfg_busy            (cfg_busy),
    .ctl_clk_en          (mutant_clk_en),
    .ctl_div_sync        (mutant_div_sync),
    .module_off          (mutant_off),
    .module_ready        (mutant_ready)
  );

  d2d_reg_block u_regs (
    .clk             (clk_mgmt),
    .clk_flit        (clk_flit),
    .rst_n           (mgmt_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .link_enable     (link_enable),
    .hold_train      (hold_train),
    .narrow_request  (narrow_request),
    .retrain_toggle  (retrain_toggle),
    .train_len       (train_len),
    .replay_timeout  (replay_timeout),
    .link_state      (link_state),
    .rx_aligned      (rx_aligned),
    .partner_aligned (partner_aligned),
    .fresh           (fresh),
    .replaying       (replaying),
    .clock_running   (ctl_clk_en),
    .events          (events),
    .crc_errors      (crc_errors),
    .naks_sent       (naks_sent),
    .replays         (replays),
    .lost_count      (lost_count),
    .counter_clear   (counter_clear),
    .event_clear     (event_clear),
    .module_off      (module_off),
    .module_ready    (module_ready),
    .cfg_busy        (cfg_busy),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata)
  );

  // ===========================================================================
  // Property
  // ===========================================================================

  // module_ready feeds nothing but each bridge's start term, so the two
  // units are equal in the adapter if start is the same with either. The
  // other outputs of the clock control must match as they are.
  for (genvar m = 0; m < MODULES; m++) begin : g_bridge
    logic waiting;

    assign waiting = u_regs.g_bridge[m].u_bridge.access_req && !u_regs.g_bridge[m].u_bridge.access_done
                     && !u_regs.g_bridge[m].u_bridge.cfg_req && u_regs.g_bridge[m].u_bridge.drain_count == '0;

    always_comb
      if (settled)
        assert (!waiting || module_ready[m] == mutant_ready[m]);
  end

  always_comb
    if (settled)
      assert (ctl_clk_en == mutant_clk_en && ctl_div_sync == mutant_div_sync && module_off == mutant_off);

endmodule
