// -----------------------------------------------------------------------------
// divider_tb.sv: divided clock alignment after resets and restarts
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module divider_tb;
  import d2d_pkg::*;

  logic        clk_link   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        rst_link_n = 1'b0;
  logic        rst_mgmt_n = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fdi_phase;
  logic        reg_phase;
  int          errors     = 0;

  always #0.44444 clk_link = ~clk_link;

  d2d_adapter dut (
    .clk_link     (clk_link),
    .rst_n        (rst_n),
    .rst_link_n   (rst_link_n),
    .rst_mgmt_n   (rst_mgmt_n),
    .phy0_rx_data ('0),
    .phy0_rx_valid(1'b0),
    .phy0_tx_data (),
    .phy0_tx_valid(),
    .phy1_rx_data ('0),
    .phy1_rx_valid(1'b0),
    .phy1_tx_data (),
    .phy1_tx_valid(),
    .phy2_rx_data ('0),
    .phy2_rx_valid(1'b0),
    .phy2_tx_data (),
    .phy2_tx_valid(),
    .phy3_rx_data ('0),
    .phy3_rx_valid(1'b0),
    .phy3_tx_data (),
    .phy3_tx_valid(),
    .fdi_tx_data  ('0),
    .fdi_tx_valid (1'b0),
    .fdi_tx_ready (),
    .fdi_rx_data  (),
    .fdi_rx_valid (),
    .fdi_rx_ready (1'b1),
    .fdi_phase    (fdi_phase),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_phase    (reg_phase),
    .scan_clk     (1'b0),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     ()
  );

  // Clock nets after the multiplexers
  logic       clk_flit;
  logic       clk_mgmt;
  logic [3:0] mod_half;
  logic [3:0] clock_enable;
  logic [3:0] divider_sync;

  assign clk_flit     = dut.u_clocks.u_flit_mux.clk_out;
  assign clk_mgmt     = dut.u_clocks.u_mgmt_mux.clk_out;
  assign mod_half     = {dut.u_module3.u_half_mux.clk_out,
                         dut.u_module2.u_half_mux.clk_out,
                         dut.u_module1.u_half_mux.clk_out,
                         dut.u_module0.u_half_mux.clk_out};
  assign clock_enable = dut.ctl_clk_en;
  assign divider_sync = dut.ctl_div_sync;

  // Checks at every link edge
  // Each running partition's mod_half must equal clk_flit once its
  // ctl_div_sync window has ended, clk_mgmt may rise only where clk_flit
  // rises, and a stopped partition must miss an even number of link edges.
  // Both clocks low for three edges or more is a divider hold, and the first
  // clk_flit edge after it must come with a clk_mgmt edge.
  logic       flit_before     = 1'b0;
  logic       mgmt_before     = 1'b0;
  logic [3:0] enable_before   = '0;
  logic [3:0] synced          = '0;
  int         stopped_edges [4];
  int         link_edge       = 0;
  int         restarts        = 0;
  int         aligned_checks  = 0;
  bit         checking        = 1'b0;
  bit         start_pending   = 1'b0;
  int         starts          = 0;
  int         both_low        = 0;

  always @(posedge clk_link) begin
    #0.05;
    link_edge++;
    if (!clk_flit && !clk_mgmt) begin
      both_low++;
    end else begin
      both_low = 0;
    end
    if (both_low >= 3) begin
      start_pending = 1'b1;
    end
    if (start_pending && clk_flit && !flit_before) begin
      start_pending = 1'b0;
      starts++;
      if (!clk_mgmt || mgmt_before) begin
        report_error($sformatf("clk_flit and clk_mgmt did not start on the same link edge %0d", link_edge));
      end
    end
    if (checking) begin
      if (clk_mgmt && !mgmt_before && !(clk_flit && !flit_before)) begin
        report_error($sformatf("clk_mgmt rose without clk_flit at link edge %0d", link_edge));
      end
      for (int m = 0; m < MODULES; m++) begin
        if (clock_enable[m] && !divider_sync[m]) begin
          synced[m] = 1'b1;
        end
        if (!clock_enable[m]) begin
          synced[m] = 1'b0;
        end
        if (clock_enable[m] && synced[m]) begin
          aligned_checks++;
          if (mod_half[m] !== clk_flit) begin
            report_error($sformatf("mod_half of module %0d differs from clk_flit at link edge %0d", m, link_edge));
          end
        end
        if (!clock_enable[m]) begin
          stopped_edges[m]++;
        end
        if (clock_enable[m] && !enable_before[m]) begin
          restarts++;
          if (stopped_edges[m] % 2 != 0) begin
            report_error($sformatf("module %0d missed %0d link edges, an odd number", m, stopped_edges[m]));
          end
          stopped_edges[m] = 0;
        end
      end
    end
    flit_before   = clk_flit;
    mgmt_before   = clk_mgmt;
    enable_before = clock_enable;
  end

  // Errors are counted, so that one run reports every miss
  task automatic report_error(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  // Register port master on clk_mgmt
  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge clk_mgmt);
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= address;
    reg_wdata <= data;
    wait_cycles = 0;
    do begin
      @(posedge clk_mgmt);
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 64);
    if (!reg_ack) begin
      report_error($sformatf("no acknowledge for a write to %h", address));
    end
    reg_req <= 1'b0;
    @(posedge clk_mgmt);
  endtask

  task automatic link_cycles(input int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic pulse_reset(input int which, input int offset);
    link_cycles(offset);
    #0.1;
    case (which)
      0: rst_n = 1'b0;
      1: rst_link_n = 1'b0;
      default: rst_mgmt_n = 1'b0;
    endcase
    link_cycles(4);
    #0.1;
    rst_n      = 1'b1;
    rst_link_n = 1'b1;
    rst_mgmt_n = 1'b1;
  endtask

  // Sequence
  initial begin
    link_cycles(20);
    rst_link_n = 1'b1;
    rst_mgmt_n = 1'b1;
    #0.1;
    rst_n = 1'b1;
    checking = 1'b1;
    wait (dut.u_clocks.full_reset_n === 1'b1);

    // Narrow and widen, each restart checked
    for (int round = 0; round < 4; round++) begin
      register_write(16'h0004, 32'h0000_0004);
      link_cycles(40 + round);
      register_write(16'h0004, 32'h0000_0000);
      link_cycles(40);
    end

    // Link reset in each link cycle of a clk_mgmt period, modules 2 and 3 stopped
    register_write(16'h0004, 32'h0000_0004);
    link_cycles(40);
    for (int offset = 0; offset < 4; offset++) begin
      pulse_reset(1, offset);
      link_cycles(60);
      if (clock_enable[3:2] !== 2'b00) begin
        report_error($sformatf("modules 2 and 3 did not stop again after rst_link_n"));
      end
    end

    // Management reset with modules stopped: the narrow bit clears, so they restart
    pulse_reset(2, 1);
    link_cycles(80);

    // Full reset at each offset
    for (int offset = 0; offset < 4; offset++) begin
      pulse_reset(0, offset);
      wait (dut.u_clocks.full_reset_n === 1'b0);
      wait (dut.u_clocks.full_reset_n === 1'b1);
      link_cycles(30);
    end

    $display("FIGURE divider_aligned_checks %0d", aligned_checks);
    $display("FIGURE divider_restarts %0d", restarts);
    $display("FIGURE divider_starts %0d", starts);
    if (restarts < 8 || aligned_checks < 1000 || starts != 5) begin
      report_error($sformatf("too few restarts or checks to judge alignment"));
    end
    if (errors == 0) begin
      $display("DIVIDER PASS");
    end else begin
      $display("DIVIDER FAIL %0d", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("DIVIDER FAIL watchdog");
    $finish;
  end

endmodule
