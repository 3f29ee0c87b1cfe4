// -----------------------------------------------------------------------------
// inject_clocks.sv: top clocks and resets for the injection proofs
// -----------------------------------------------------------------------------

module inject_clocks
  import d2d_pkg::*;
#(
  parameter bit POWER_UP = 1
) (
  input  logic clk_link,
  input  logic rst_n,
  input  logic rst_link_n,
  input  logic rst_mgmt_n,
  output logic clk_flit,
  output logic clk_mgmt,
  output logic link_reset_n,
  output logic mgmt_reset_n
);

  logic               link_clk;
  logic               divider_stop;
  logic               flit_start;
  logic               ctl_phase;
  logic               full_reset_n;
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

  // clk_link toggles at every step of the solver. A step without a clk_link
  // edge changes no register, since every clock here is derived from it, so
  // leaving such steps out loses no behaviour and shortens every trace.
  (* gclk *) logic formal_step;
  logic            link_phase = 1'b0;

  always_ff @(posedge formal_step)
    link_phase <= !link_phase;

  always_comb
    assume (clk_link == link_phase);

  // rst_n is held from power-up for its shortest length, 4 link cycles. After
  // that the three reset pins are free, so rst_mgmt_n can fall at any link
  // edge, in either phase of clk_mgmt against clk_flit. Without POWER_UP the
  // reset counters start anywhere, which saves the 22 link cycles of the
  // first reset when covers are searched. The checks still wait until the
  // resets have reached their registers.
  logic [2:0] age = '0;

  always_ff @(posedge clk_link)
    if (age != 3'd7)
      age <= age + 3'd1;

  always_comb
    if (POWER_UP && age < 3'd4)
      assume (!rst_n);

endmodule
