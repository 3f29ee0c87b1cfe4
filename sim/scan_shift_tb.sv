// -----------------------------------------------------------------------------
// scan_shift_tb.sv: scan chain shift test of a stitched netlist
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT d2d_module
`endif

module scan_shift_tb;

  parameter int CHAINS  = 8;
  parameter int PATTERN = 64;

  // ===========================================================================
  // Shift mode
  // ===========================================================================

  // Every other input floats: in shift mode it reaches only functional D
  // pins, which the scan multiplexers hide.
  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk_link  (1'b0),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 scan_clk = !scan_clk;

  // ===========================================================================
  // Patterns and chain lengths
  // ===========================================================================

  int          scan_flops;
  int          limit;
  int          expected [CHAINS];
  int          length   [CHAINS];
  logic        pattern  [CHAINS][PATTERN];
  logic        observed [CHAINS][$];
  int          found;
  int          failures;
  string       name;

  function automatic logic pattern_bit(int chain, int cycle);
    return cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
  endfunction

  // Each stage of SDFH passes the complement, so a chain of odd length
  // delivers the pattern inverted.
  function automatic bit arrived(int chain, int cycle);
    int chain_length;
    chain_length = cycle - PATTERN + 2;
    for (int index = 0; index < PATTERN; index++) begin
      if (observed[chain][chain_length - 1 + index] !== (pattern[chain][index] ^ chain_length[0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $error("no +scan_flops given");
      $finish;
    end
    limit = scan_flops + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain]))
        expected[chain] = -1;
      length[chain] = 0;
      for (int index = 0; index < PATTERN; index++)
        pattern[chain][index] = 1'($urandom);
      pattern[chain][0] = 1'b1;
      pattern[chain][1] = 1'b0;
    end

    // Shift until every chain has delivered its whole pattern
    found = 0;
    for (int cycle = 0; cycle < limit && found < CHAINS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        if (length[chain] == 0 && cycle >= PATTERN - 1 && arrived(chain, cycle)) begin
          length[chain] = cycle - PATTERN + 2;
          found++;
        end
      end
    end

    // Report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("chain %0d: pattern not seen at scan_out within %0d shifts (last bit %b)",
                 chain, limit, scan_out[chain]);
        failures++;
      end else begin
        $display("chain %0d: length %0d, %s at scan_out", chain, length[chain],
                 length[chain] % 2 ? "inverted" : "true");
        if (expected[chain] >= 0 && expected[chain] != length[chain]) begin
          $display("chain %0d: stitching reported %0d flops", chain, expected[chain]);
          failures++;
        end
      end
      if (expected[chain] < 0) begin
        $display("chain %0d: no length from stitching to compare", chain);
        failures++;
      end
    end
    found = 0;
    foreach (length[chain])
      found += length[chain];
    $display("FIGURE scan_flops_in_chains %0d of %0d", found, scan_flops);
    if (found != scan_flops) begin
      $display("chains hold %0d flops, the netlist %0d scan flops", found, scan_flops);
      failures++;
    end

    if (failures) begin
      $error("SCAN SHIFT FAIL: %0d faults", failures);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
