// Scan shift of the stitched netlist: every chain from scan_in to scan_out
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;
  localparam real SAMPLE = 39.0;
  localparam int PATTERN = 64;

  logic              clk_test = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk_test = ~clk_test;

  // Functional clocks are held low and resets inactive; other inputs are left
  // open, so that a chain that depends on them shifts X.
`ifdef SCAN_TOP
  ics_top dut (
    .clk_mac    (1'b0),
    .clk_ring   (1'b0),
    .clk_test   (clk_test),
    .rst_n      (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // Without the top's clock multiplexers, clk_test drives every clock port.
  ics_canceller dut (
    .clk_mac       (clk_test),
    .clk_bb        (clk_test),
    .clk_ring      (clk_test),
    .rst_mac_n     (1'b1),
    .rst_bb_n      (1'b1),
    .rst_ring_n    (1'b1),
    .rst_ring_bb_n (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // 0011 in the first 32 cycles, then a walking one, then zeros
  function automatic logic stimulus(int chain, int cycle);
    if (cycle < 0) return 1'bx;
    if (cycle < 32) return ((cycle + chain) % 4) >= 2;
    if (cycle < 64) return (cycle - 32) == (5 * chain + 3) % 32;
    return 1'b0;
  endfunction

  int shift [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int given;
  int cycles;
  int failed;
  logic expected;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("shift%0d=%%d", chain), given)) begin
        $fatal(1, "SCAN FAIL: no +shift%0d= given", chain);
      end
      shift[chain] = given;
      if (shift[chain] <= 0) begin
        $fatal(1, "SCAN FAIL: chain %0d has shift %0d", chain, shift[chain]);
      end
      cycles = (shift[chain] + PATTERN > cycles) ? shift[chain] + PATTERN : cycles;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    $display("scan shift: %0d chains, %0d cycles of clk_test at %.1f ns", CHAINS, cycles, PERIOD);

    // a run that outlasts the shift has hung
    fork
      begin
        #((cycles + 100) * PERIOD);
        $fatal(1, "SCAN FAIL: time-out at %0t", $time);
      end
    join_none

    // Each cycle drives scan_in after the rising edge and samples scan_out
    // just before the next one.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_test);
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(SAMPLE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < shift[chain]) continue;
        expected = stimulus(chain, cycle - shift[chain]);
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          if (unknown[chain] == 0) begin
            $display("chain %0d: X at scan_out in cycle %0d", chain, cycle);
          end
          unknown[chain]++;
        end else if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            $display("chain %0d: scan_out %b in cycle %0d, expected %b (scan_in of cycle %0d)",
                     chain, scan_out[chain], cycle, expected, cycle - shift[chain]);
          end
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: shift %0d cycles, %0d bits compared, %0d wrong, %0d unknown",
               chain, shift[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < PATTERN) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
