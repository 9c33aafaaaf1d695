// Unit testbench of the partition's reset from power-up
`timescale 1ns / 1ps

module canceller_powerup_tb;

  import ics_pkg::*;

  localparam real MAC_PERIOD = 8.138;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_FRAMES = 24;
  localparam logic [2*COEF_WIDTH-1:0] POWER_UP_COEFFICIENT = 28'h5a5_a5a5;

  // Every reset is low from time zero, so no falling edge ever reaches the
  // partition, as at power-up when a reset register starts at 0.
  logic clk_mac = 1'b0;
  logic clk_bb = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_mac_n = 1'b0;
  logic rst_bb_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_ring_bb_n = 1'b0;
  logic frame_start = 1'b1;
  logic [31:0] res_data;
  logic res_valid;
  logic [31:0] fwd_data;
  logic fwd_valid;
  logic [RING_WIDTH-1:0] ring_out;
  logic [1:0] scan_out;
  int bb_phase = 0;
  int error_count = 0;
  int checks = 0;

  ics_canceller dut (
    .clk_mac       (clk_mac),
    .clk_bb        (clk_bb),
    .clk_ring      (clk_ring),
    .rst_mac_n     (rst_mac_n),
    .rst_bb_n      (rst_bb_n),
    .rst_ring_n    (rst_ring_n),
    .rst_ring_bb_n (rst_ring_bb_n),
    .frame_start   (frame_start),
    .ref_parity    (2'b00),
    .ref_a_data    (32'h0),
    .ref_b_data    (32'h0),
    .rx_data       (32'h0),
    .rx_valid      (1'b0),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .fwd_data      (fwd_data),
    .fwd_valid     (fwd_valid),
    .ring_apply    (1'b0),
    .ring_capture  (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_in       ('0),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // clocks: clk_bb is high in slots 4k and 4k + 1, as the top's divider gives it
  always #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
  always #25.0 clk_ring = ~clk_ring;

  always @(posedge clk_mac) begin
    bb_phase <= (bb_phase + 1) % 4;
    if (bb_phase == 3) clk_bb <= 1'b1;
    if (bb_phase == 1) clk_bb <= 1'b0;
  end

  // power-up state
  // Registers behind clock gates start with nonzero values. The enables of
  // their gates start closed, as they would from a power-up state, so that
  // an unknown enable gives no clock edge.
  initial begin
    force dut.u_sequencer.slot = 4'd15;
    force dut.u_sequencer.output_window = 1'b0;
    force dut.u_lms.frame_taken = 1'b0;
    force dut.u_lms.valid_5 = 1'b0;
    force dut.u_residual.residual_saturated = 1'b1;
    force dut.u_residual.residual = 32'h7fff_8000;
    force dut.u_residual.res_data = 32'h1234_5678;
    force dut.u_lms.adapt_near_frame = 1'b1;
    force dut.u_lms.adapt_far_frame = 1'b1;
    force dut.u_lms.error_frame = '1;
    force dut.u_lms.error_re_1 = '1;
    force dut.u_near_bank.g_tap[0].value = POWER_UP_COEFFICIENT;
    force dut.u_near_bank.g_tap[NEAR_TAPS-1].value = POWER_UP_COEFFICIENT;
    force dut.u_far_bank.g_tap[0].value = POWER_UP_COEFFICIENT;
    force dut.u_far_bank.g_tap[FAR_TAPS-1].value = POWER_UP_COEFFICIENT;
    #(MAC_PERIOD / 8.0);
    release dut.u_sequencer.slot;
    release dut.u_sequencer.output_window;
    release dut.u_lms.frame_taken;
    release dut.u_lms.valid_5;
    release dut.u_residual.residual_saturated;
    release dut.u_residual.residual;
    release dut.u_residual.res_data;
    release dut.u_lms.adapt_near_frame;
    release dut.u_lms.adapt_far_frame;
    release dut.u_lms.error_frame;
    release dut.u_lms.error_re_1;
    release dut.u_near_bank.g_tap[0].value;
    release dut.u_near_bank.g_tap[NEAR_TAPS-1].value;
    release dut.u_far_bank.g_tap[0].value;
    release dut.u_far_bank.g_tap[FAR_TAPS-1].value;
  end

  task automatic expect_zero(input string name, input logic [63:0] value);
    checks++;
    if (value !== '0) begin
      error_count++;
      $display("ERROR at %0.1f ns: %s reads %h, expected 0", $realtime, name, value);
    end
  endtask

  // The adapt bits of the frame are set by the default settings after the
  // release, so they are checked in the reset only.
  task automatic check_cleared(input string when, input bit in_reset);
    expect_zero({when, ", residual_saturated"}, 64'(dut.u_residual.residual_saturated));
    expect_zero({when, ", residual"}, 64'(dut.u_residual.residual));
    expect_zero({when, ", res_data"}, 64'(res_data));
    expect_zero({when, ", error_frame"}, 64'(dut.u_lms.error_frame));
    expect_zero({when, ", error_re_1"}, 64'(dut.u_lms.error_re_1));
    expect_zero({when, ", near coefficients"}, 64'(|dut.u_near_bank.coefficient));
    expect_zero({when, ", far coefficients"}, 64'(|dut.u_far_bank.coefficient));
    if (in_reset) begin
      expect_zero({when, ", adapt_near_frame"}, 64'(dut.u_lms.adapt_near_frame));
      expect_zero({when, ", adapt_far_frame"}, 64'(dut.u_lms.adapt_far_frame));
    end
  endtask

  // frame_start is high in slot 15, as the top's frame counter holds it
  // through the reset
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_mac);
    check_cleared("end of the reset", 1'b1);

    @(negedge clk_mac);
    rst_mac_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge clk_mac);
    frame_start = 1'b0;
    @(posedge clk_bb);
    #1.0;
    rst_bb_n = 1'b1;
    rst_ring_bb_n = 1'b1;

    // idle frames: with zero inputs every residual is zero
    for (int frame = 0; frame < RUN_FRAMES; frame++) begin
      while (dut.u_sequencer.slot != 4'd15) @(negedge clk_mac);
      frame_start = 1'b1;
      @(negedge clk_mac);
      frame_start = 1'b0;
      check_cleared($sformatf("frame %0d", frame), 1'b0);
    end

    if (error_count == 0)
      $display("UNIT PASS canceller_powerup: %0d checks, from the reset through %0d frames", checks, RUN_FRAMES);
    else
      $display("UNIT FAIL canceller_powerup: %0d errors in %0d checks", error_count, checks);
    $finish;
  end

  initial begin
    #((RESET_CYCLES + 16 * RUN_FRAMES + 200) * MAC_PERIOD);
    $display("UNIT FAIL canceller_powerup: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
