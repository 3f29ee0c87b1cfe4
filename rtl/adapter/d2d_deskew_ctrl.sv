// -----------------------------------------------------------------------------
// d2d_deskew_ctrl.sv: deskew pulse counters and common read enable
// -----------------------------------------------------------------------------

module d2d_deskew_ctrl
  import d2d_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // From the link state machine
  input  logic               dsk_arm,
  input  logic [MODULES-1:0] module_active,

  // Partitions
  output logic [MODULES-1:0] ctl_dsk_arm,
  output logic [MODULES-1:0] ctl_dsk_go,
  input  logic [MODULES-1:0] ctl_dsk_seen,
  input  logic [MODULES-1:0] ctl_dsk_err,

  // To the link state machine
  output logic               dsk_locked,
  output logic               dsk_error
);

  // ---------------------------------------------------------------------------
  // Word counts
  // ---------------------------------------------------------------------------

  // A count holds the words written and not yet read. The pulse of this cycle
  // is added before the test, which keeps the round trip at two link cycles.
  logic [3:0]         count [MODULES];
  logic [3:0]         count_in [MODULES];
  logic [MODULES-1:0] ready;
  logic [MODULES-1:0] seen_once;
  logic               go;

  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      count_in[m] = count[m] + 4'(ctl_dsk_seen[m]);
      ready[m]    = !ctl_dsk_arm[m] || count_in[m] != '0;
    end
  end

  assign go = (|ctl_dsk_arm) && (&ready);

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      if (!rst_n || !ctl_dsk_arm[m]) begin
        count[m]     <= '0;
        seen_once[m] <= 1'b0;
      end else begin
        count[m] <= count_in[m] - 4'(go);
        if (ctl_dsk_seen[m]) begin
          seen_once[m] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_dsk_arm <= '0;
      ctl_dsk_go  <= '0;
      dsk_locked  <= 1'b0;
      dsk_error   <= 1'b0;
    end else begin
      ctl_dsk_arm <= {MODULES{dsk_arm}} & module_active;
      ctl_dsk_go  <= {MODULES{go}} & ctl_dsk_arm;
      dsk_locked  <= (|ctl_dsk_arm) && ((seen_once | ctl_dsk_seen | ~ctl_dsk_arm) == '1);
      dsk_error   <= |(ctl_dsk_err & ctl_dsk_arm);
    end
  end

endmodule
