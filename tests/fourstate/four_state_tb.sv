// Power-up from an unknown state: both resets at their minimum lengths, then no unknown control signal
`timescale 1ns / 1ps

module four_state_tb;

  localparam real MAC_PERIOD = 8.138;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;
  localparam int FUNCTIONAL_RESET_CYCLES = 8;
  localparam real RING_RESET_NS = 150.0;
  localparam real RUN_NS = 3000.0;

  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_out;
  logic [11:0] adc_data [4];
  logic adc_valid = 1'b0;
  logic clk_adc;
  logic clk_dac;
  logic [11:0] dac_data [4];
  logic [3:0] dac_valid;
  logic [7:0] scan_out;

  ics_top dut (
    .clk_mac      (clk_mac),
    .clk_ring     (clk_ring),
    .clk_test     (clk_test),
    .rst_n        (rst_n),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid),
    .clk_adc      (clk_adc),
    .dac0_data    (dac_data[0]),
    .dac0_valid   (dac_valid[0]),
    .dac1_data    (dac_data[1]),
    .dac1_valid   (dac_valid[1]),
    .dac2_data    (dac_data[2]),
    .dac2_valid   (dac_valid[2]),
    .dac3_data    (dac_data[3]),
    .dac3_valid   (dac_valid[3]),
    .clk_dac      (clk_dac),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks
  initial begin
    fork
      forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
      begin
        #13.0;
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      end
      forever #(TEST_PERIOD / 2.0) clk_test = ~clk_test;
    join_none
  end

  // converters
  // The ADCs start on the first clk_adc edge after both resets and send a
  // ramp in every path, so that the datapath and the delay-line reads run
  // over SRAM words that were never written.
  bit converters_on = 1'b0;
  initial
    for (int path = 0; path < 4; path++)
      adc_data[path] = '0;
  always @(negedge clk_adc)
    if (converters_on) begin
      adc_valid <= 1'b1;
      for (int path = 0; path < 4; path++)
        adc_data[path] <= adc_data[path] + 12'd97 * (path + 1);
    end

  // signals checked
  int unknown_count = 0;
  int judged = 0;
  string first_unknown = "";
  bit reported [string];

  task automatic judge(input string name, input logic [31:0] value);
    judged++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0.3f ns", name, value, $realtime);
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $display("unknown: %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  task automatic judge_partition_ports();
    judge("u_canceller0.clk_bb", dut.u_canceller0.clk_bb);
    judge("u_canceller0.rst_mac_n", dut.u_canceller0.rst_mac_n);
    judge("u_canceller0.rst_bb_n", dut.u_canceller0.rst_bb_n);
    judge("u_canceller0.rst_ring_n", dut.u_canceller0.rst_ring_n);
    judge("u_canceller0.rst_ring_bb_n", dut.u_canceller0.rst_ring_bb_n);
    judge("u_canceller0.frame_start", dut.u_canceller0.frame_start);
    judge("u_canceller0.ring_apply", dut.u_canceller0.ring_apply);
    judge("u_canceller0.ref_parity", dut.u_canceller0.ref_parity);
    judge("u_canceller0.rx_valid", dut.u_canceller0.rx_valid);
    judge("u_canceller0.res_valid", dut.u_canceller0.res_valid);
    judge("u_canceller0.fwd_valid", dut.u_canceller0.fwd_valid);
    judge("u_canceller0.ring_out", dut.u_canceller0.ring_out);
    judge("u_canceller1.clk_bb", dut.u_canceller1.clk_bb);
    judge("u_canceller1.rst_mac_n", dut.u_canceller1.rst_mac_n);
    judge("u_canceller1.rst_bb_n", dut.u_canceller1.rst_bb_n);
    judge("u_canceller1.rst_ring_n", dut.u_canceller1.rst_ring_n);
    judge("u_canceller1.rst_ring_bb_n", dut.u_canceller1.rst_ring_bb_n);
    judge("u_canceller1.frame_start", dut.u_canceller1.frame_start);
    judge("u_canceller1.ring_apply", dut.u_canceller1.ring_apply);
    judge("u_canceller1.ref_parity", dut.u_canceller1.ref_parity);
    judge("u_canceller1.rx_valid", dut.u_canceller1.rx_valid);
    judge("u_canceller1.res_valid", dut.u_canceller1.res_valid);
    judge("u_canceller1.fwd_valid", dut.u_canceller1.fwd_valid);
    judge("u_canceller1.ring_out", dut.u_canceller1.ring_out);
    judge("u_canceller2.clk_bb", dut.u_canceller2.clk_bb);
    judge("u_canceller2.rst_mac_n", dut.u_canceller2.rst_mac_n);
    judge("u_canceller2.rst_bb_n", dut.u_canceller2.rst_bb_n);
    judge("u_canceller2.rst_ring_n", dut.u_canceller2.rst_ring_n);
    judge("u_canceller2.rst_ring_bb_n", dut.u_canceller2.rst_ring_bb_n);
    judge("u_canceller2.frame_start", dut.u_canceller2.frame_start);
    judge("u_canceller2.ring_apply", dut.u_canceller2.ring_apply);
    judge("u_canceller2.ref_parity", dut.u_canceller2.ref_parity);
    judge("u_canceller2.rx_valid", dut.u_canceller2.rx_valid);
    judge("u_canceller2.res_valid", dut.u_canceller2.res_valid);
    judge("u_canceller2.fwd_valid", dut.u_canceller2.fwd_valid);
    judge("u_canceller2.ring_out", dut.u_canceller2.ring_out);
    judge("u_canceller3.clk_bb", dut.u_canceller3.clk_bb);
    judge("u_canceller3.rst_mac_n", dut.u_canceller3.rst_mac_n);
    judge("u_canceller3.rst_bb_n", dut.u_canceller3.rst_bb_n);
    judge("u_canceller3.rst_ring_n", dut.u_canceller3.rst_ring_n);
    judge("u_canceller3.rst_ring_bb_n", dut.u_canceller3.rst_ring_bb_n);
    judge("u_canceller3.frame_start", dut.u_canceller3.frame_start);
    judge("u_canceller3.ring_apply", dut.u_canceller3.ring_apply);
    judge("u_canceller3.ref_parity", dut.u_canceller3.ref_parity);
    judge("u_canceller3.rx_valid", dut.u_canceller3.rx_valid);
    judge("u_canceller3.res_valid", dut.u_canceller3.res_valid);
    judge("u_canceller3.fwd_valid", dut.u_canceller3.fwd_valid);
    judge("u_canceller3.ring_out", dut.u_canceller3.ring_out);
  endtask

  task automatic judge_ports();
    for (int path = 0; path < 4; path++) begin
      judge($sformatf("dac%0d_data", path), dac_data[path]);
      judge($sformatf("dac%0d_valid", path), dac_valid[path]);
    end
    judge("ring_out", ring_out);
    judge("clk_adc", clk_adc);
    judge("clk_dac", clk_dac);
    judge("scan_out", scan_out);
  endtask

  // Every falling edge of clk_mac after the resets, which sees every domain
  // between its edges.
  bit checking = 1'b0;
  int samples = 0;
  always @(negedge clk_mac)
    if (checking) begin
      samples++;
      judge_ports();
      judge_partition_ports();
    end

  // run
  // Both resets fall together, inside a clk_mac cycle, after the clocks have
  // run a while from the unknown start.
  initial begin
    realtime release_time;
    #(5 * MAC_PERIOD + 3.0);
    fork
      begin
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
      end
      begin
        rst_n = 1'b0;
        #(FUNCTIONAL_RESET_CYCLES * MAC_PERIOD);
        rst_n = 1'b1;
      end
    join
    release_time = $realtime;
    checking = 1'b1;
    converters_on = 1'b1;
    #(RUN_NS);
    if (samples == 0) begin
      $error("FOUR-STATE FAIL: no samples were taken");
    end else if (unknown_count > 0) begin
      $error("FOUR-STATE FAIL: %0d unknown values in %0d samples after the resets ended at %0.3f ns, first %s",
             unknown_count, samples, release_time, first_unknown);
    end else begin
      $display("FOUR-STATE PASS: %0d samples of %0d signals from %0.3f to %0.3f ns",
               samples, judged / samples, release_time, $realtime);
    end
    $finish;
  end

endmodule
