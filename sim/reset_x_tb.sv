// -----------------------------------------------------------------------------
// reset_x_tb.sv: no unknown control output or register after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;
  import d2d_pkg::*;

  logic clk_link   = 1'b0;
  logic rst_n      = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_mgmt_n = 1'b0;
  int   errors     = 0;
  int   checks     = 0;

  always #0.44444 clk_link = ~clk_link;

  logic [3:0] phy_tx_valid;
  logic       fdi_tx_ready;
  logic       fdi_rx_valid;
  logic       fdi_phase;
  logic        reg_ack;
  logic        reg_phase;
  logic        reg_req  = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_rdata;

  d2d_adapter dut (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .rst_link_n   (rst_link_n),
    .rst_mgmt_n   (rst_mgmt_n),
    .phy0_rx_data ('0),
    .phy0_rx_valid(1'b0),
    .phy0_tx_data (),
    .phy0_tx_valid(phy_tx_valid[0]),
    .phy1_rx_data ('0),
    .phy1_rx_valid(1'b0),
    .phy1_tx_data (),
    .phy1_tx_valid(phy_tx_valid[1]),
    .phy2_rx_data ('0),
    .phy2_rx_valid(1'b0),
    .phy2_tx_data (),
    .phy2_tx_valid(phy_tx_valid[2]),
    .phy3_rx_data ('0),
    .phy3_rx_valid(1'b0),
    .phy3_tx_data (),
    .phy3_tx_valid(phy_tx_valid[3]),
    .fdi_tx_data  ('0),
    .fdi_tx_valid (1'b0),
    .fdi_tx_ready (fdi_tx_ready),
    .fdi_rx_data  (),
    .fdi_rx_valid (fdi_rx_valid),
    .fdi_rx_ready (1'b0),
    .fdi_phase    (fdi_phase),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    ('0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_phase    (reg_phase),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Control outputs of the top and of every partition
  logic [31:0] controls;

  assign controls = {phy_tx_valid, fdi_tx_ready, fdi_rx_valid, fdi_phase, reg_ack, reg_phase,
                     dut.u_module0.half_rx_valid, dut.u_module0.cfg_ack,
                     dut.u_module0.ctl_dsk_seen, dut.u_module0.ctl_dsk_err,
                     dut.u_module1.half_rx_valid, dut.u_module1.cfg_ack,
                     dut.u_module1.ctl_dsk_seen, dut.u_module1.ctl_dsk_err,
                     dut.u_module2.half_rx_valid, dut.u_module2.cfg_ack,
                     dut.u_module2.ctl_dsk_seen, dut.u_module2.ctl_dsk_err,
                     dut.u_module3.half_rx_valid, dut.u_module3.cfg_ack,
                     dut.u_module3.ctl_dsk_seen, dut.u_module3.ctl_dsk_err,
                     dut.ctl_clk_en, dut.ctl_div_sync};

  // Phase outputs from the first clk_mgmt edge after the release of rst_n.
  // From power-up the dividers are unknown until their hold, so before the
  // divided clocks start together (link edge 12, or 13 with a late
  // synchronizer) no phase register has seen a clock edge.
  localparam int MGMT_START_LAST = 13;

  initial begin
    int   link_edge;
    logic mgmt_before;
    bit   started;
    wait (rst_n === 1'b1);
    link_edge   = 0;
    mgmt_before = dut.clk_mgmt;
    started     = 0;

    // Start of the divided clocks
    do begin
      @(posedge clk_link);
      #0.1;
      link_edge++;
      started     = mgmt_before === 1'b0 && dut.clk_mgmt === 1'b1;
      mgmt_before = dut.clk_mgmt;
    end while (!started && link_edge < MGMT_START_LAST);
    if (!started) begin
      $display("ERROR no clk_mgmt edge by link edge %0d after the release of rst_n", link_edge);
      errors++;
    end

    // Every link edge from there on
    forever begin
      checks++;
      if ($isunknown({fdi_phase, reg_phase})) begin
        $display("ERROR unknown phase output fdi_phase %b reg_phase %b at link edge %0d after the release of rst_n",
                 fdi_phase, reg_phase, link_edge);
        errors++;
      end
      @(posedge clk_link);
      #0.1;
      link_edge++;
    end
  end

  // Release at a falling edge, so that link edge 1 is the next rising one
  initial begin
    repeat (40) @(posedge clk_link);
    @(negedge clk_link);
    rst_n      = 1'b1;
    rst_link_n = 1'b1;
    rst_mgmt_n = 1'b1;
    repeat (60) @(posedge clk_link);
    repeat (200) begin
      @(posedge clk_link);
      #0.1;
      checks++;
      if ($isunknown(controls)) begin
        $display("ERROR unknown control output %b at %0t", controls, $time);
        errors++;
      end
    end

    // Every top register read once through the port
    for (int index = 0; index <= 9; index++) begin
      reg_addr = 16'(4 * index);
      reg_req  = 1'b1;
      do @(posedge clk_link); while (reg_ack !== 1'b1);
      #0.1;
      checks++;
      if ($isunknown(reg_rdata)) begin
        $display("ERROR unknown read data %b at address 0x%04h", reg_rdata, reg_addr);
        errors++;
      end
      repeat (8) @(posedge clk_link);
      reg_req = 1'b0;
      repeat (16) @(posedge clk_link);
    end

    $display("FIGURE reset_x_checks %0d", checks);
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL %0d", errors);
    end
    $finish;
  end

endmodule
