// Scan shift and capture after functional traffic, then back to the functional mode through both resets
`timescale 1ns / 1ps

module testmode_tb;

  localparam real MAC_PERIOD = 8.138;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real ADC_DELAY = 3.0;
  localparam real RING_RESET_NS = 150.0;
  localparam int FUNCTIONAL_RESET_CYCLES = 20;
  localparam int PATHS = 4;

  int traffic_frames = 300;
  int shift_pulses = 250;
  int capture_pulses = 250;
  int recovery_frames = 150;
  string modes = "shift,capture";

  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] ring_out;
  logic [11:0] adc_data [PATHS];
  logic [PATHS-1:0] adc_valid = '0;
  logic clk_adc;
  logic clk_dac;
  logic [11:0] dac_data [PATHS];
  logic [PATHS-1:0] dac_valid;
  logic [7:0] scan_out;

  ics_top dut (
    .clk_mac      (clk_mac),
    .clk_ring     (clk_ring),
    .clk_test     (clk_test),
    .rst_n        (rst_n),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (8'h00),
    .ring_capture (1'b0),
    .ring_shift   (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid[0]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks
  // Each clock stops low when its enable falls, so no root sees a short pulse
  // when the modes change.
  bit mac_on = 1'b1;
  bit ring_on = 1'b1;
  bit test_on = 1'b0;

  initial forever begin
    #(MAC_PERIOD / 2.0);
    clk_mac = mac_on ? ~clk_mac : 1'b0;
  end

  initial begin
    #13.0;
    forever begin
      #(RING_PERIOD / 2.0);
      clk_ring = ring_on ? ~clk_ring : 1'b0;
    end
  end

  initial forever begin
    #(TEST_PERIOD / 2.0);
    clk_test = test_on ? ~clk_test : 1'b0;
  end

  // converters
  // Each ADC sends a tone of its own with an offset ramp, launched 3 ns after
  // the rising edge of clk_adc. In the test modes clk_adc carries clk_test,
  // and the words keep changing on it.
  bit converters_on = 1'b0;
  int sample_count = 0;

  initial
    for (int path = 0; path < PATHS; path++)
      adc_data[path] = '0;

  always @(posedge clk_adc) begin
    #(ADC_DELAY);
    if (converters_on) begin
      sample_count++;
      for (int path = 0; path < PATHS; path++)
        adc_data[path] = 12'($rtoi(1500.0 * $sin(0.37 * (path + 1) * sample_count)) + 97 * path);
      adc_valid = '1;
    end else begin
      adc_valid = '0;
    end
  end

  // checks
  int errors = 0;
  int pulses_shift = 0;
  int pulses_capture = 0;

  task automatic fail(input string message);
    errors++;
    $display("TESTMODE FAIL: %s at %0.3f ns", message, $realtime);
  endtask

  // In the test modes both converter clocks carry clk_test.
  always @(clk_test) begin
    #(1.0);
    if (test_mode === 1'b1 && (clk_adc !== clk_test || clk_dac !== clk_test))
      fail($sformatf("test mode: clk_adc %b and clk_dac %b, clk_test %b", clk_adc, clk_dac, clk_test));
  end

  always @(posedge clk_test)
    if (test_mode === 1'b1) begin
      if (scan_en === 1'b1)
        pulses_shift++;
      else
        pulses_capture++;
    end

  // steps
  task automatic mac_cycles(input int cycles);
    repeat (cycles) @(posedge clk_mac);
  endtask

  // both resets from the functional mode, the ring reset for 150 ns
  task automatic both_resets();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    converters_on = 1'b0;
    fork
      begin
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
      end
      mac_cycles(FUNCTIONAL_RESET_CYCLES);
    join
    rst_n = 1'b1;
    converters_on = 1'b1;
  endtask

  task automatic traffic(input int frames, input string context_name);
    mac_cycles(16 * frames);
    if (dac_valid !== '1)
      fail($sformatf("%s: dac_valid is %b after %0d frames of traffic", context_name, dac_valid, frames));
    if ($isunknown(ring_out))
      fail($sformatf("%s: ring_out unknown", context_name));
  endtask

  // Stops the functional clocks low and enters a test mode while no clock
  // pulses.
  task automatic enter_test_mode(input bit shift);
    mac_on = 1'b0;
    ring_on = 1'b0;
    #(2.0 * RING_PERIOD);
    test_mode = 1'b1;
    scan_en = shift;
    #(TEST_PERIOD);
  endtask

  task automatic test_clock(input int pulses);
    test_on = 1'b1;
    repeat (pulses) @(posedge clk_test);
    @(negedge clk_test);
    test_on = 1'b0;
    #(TEST_PERIOD);
  endtask

  // scan_en changes only in a cycle without a clk_test pulse
  task automatic change_scan_en(input bit shift);
    #(TEST_PERIOD);
    scan_en = shift;
    #(TEST_PERIOD);
  endtask

  // Both resets are asserted while the clocks stand still, and then the
  // functional mode returns with the block in reset.
  task automatic leave_test_mode();
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    converters_on = 1'b0;
    #(TEST_PERIOD);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(TEST_PERIOD);
    mac_on = 1'b1;
    ring_on = 1'b1;
    fork
      begin
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
      end
      mac_cycles(FUNCTIONAL_RESET_CYCLES);
    join
    rst_n = 1'b1;
    converters_on = 1'b1;
  endtask

  initial begin
    bit in_test;
    void'($value$plusargs("traffic_frames=%d", traffic_frames));
    void'($value$plusargs("shift_pulses=%d", shift_pulses));
    void'($value$plusargs("capture_pulses=%d", capture_pulses));
    void'($value$plusargs("recovery_frames=%d", recovery_frames));
    void'($value$plusargs("modes=%s", modes));
    if (modes != "shift,capture" && modes != "shift" && modes != "capture") begin
      $display("TESTMODE FAIL: +modes=%s, expected shift,capture, shift or capture", modes);
      $finish;
    end

    both_resets();
    traffic(traffic_frames, "functional traffic");

    in_test = 1'b0;
    if (modes != "capture") begin
      enter_test_mode(1'b1);
      in_test = 1'b1;
      $display("TESTMODE shift from %0d ps", $rtoi($realtime * 1000.0));
      test_clock(shift_pulses);
    end
    if (modes != "shift") begin
      if (in_test)
        change_scan_en(1'b0);
      else
        enter_test_mode(1'b0);
      $display("TESTMODE capture from %0d ps", $rtoi($realtime * 1000.0));
      test_clock(capture_pulses);
    end

    $display("TESTMODE functional from %0d ps", $rtoi($realtime * 1000.0));
    leave_test_mode();
    traffic(recovery_frames, "after the test modes");

    if (modes != "capture" && pulses_shift < shift_pulses)
      fail($sformatf("%0d clk_test pulses in shift, expected %0d", pulses_shift, shift_pulses));
    if (modes != "shift" && pulses_capture < capture_pulses)
      fail($sformatf("%0d clk_test pulses in capture, expected %0d", pulses_capture, capture_pulses));

    // The testbench cannot see a failed design assertion. The simulator's exit
    // status reports it, and the make target judges that as well.
    if (errors == 0)
      $display("TESTMODE PASS: %s, %0d frames of traffic, %0d shift and %0d capture pulses of clk_test, %0d frames after both resets",
               modes, traffic_frames, pulses_shift, pulses_capture, recovery_frames);
    else
      $display("TESTMODE FAIL: %s, %0d errors", modes, errors);
    $finish;
  end

  // watchdog
  initial begin
    #(1.0e6);
    $display("TESTMODE FAIL: watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
