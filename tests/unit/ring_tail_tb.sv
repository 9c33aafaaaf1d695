// Unit testbench of the ring's tail segment, positions 20 (T0) and 21 (T1)
`timescale 1ns / 1ps

module ring_tail_tb;

  localparam real RING_PERIOD = 50.0;
  localparam int RESET_CYCLES = 3;
  localparam int RANDOM_CYCLES = 3000;
  localparam logic [3:0] REVISION = 4'h1;

  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b1;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic [7:0] ring_in = 8'h00;
  logic [7:0] ring_out;
  logic busy = 1'b0;
  logic refused_busy = 1'b0;
  logic refused_range = 1'b0;
  logic [3:0] valid_gap = 4'h0;
  logic [3:0] aligned = 4'h0;

  ring_tail dut (
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .test_enable   (1'b0),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .busy          (busy),
    .refused_busy  (refused_busy),
    .refused_range (refused_range),
    .valid_gap     (valid_gap),
    .aligned       (aligned)
  );

  initial forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  // reference model of the two positions
  // The controls reach the tail already registered once by the top, so a
  // control sampled here at edge k acts at edge k + 1. With no control the
  // positions hold, as a data register does outside capture and shift.
  // valid_gap and aligned pass a synchronizer, so the stimulus holds them for
  // four cycles, after a change or a reset, before any capture.
  logic [7:0] position20 = 8'h00;
  logic [7:0] position21 = 8'h00;
  logic [7:0] expected_out = 8'h00;
  logic capture_seen = 1'b0;
  logic shift_seen = 1'b0;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      position20 <= 8'h00;
      position21 <= 8'h00;
      capture_seen <= 1'b0;
      shift_seen <= 1'b0;
    end else begin
      if (capture_seen) begin
        position20 <= {valid_gap, 1'b0, refused_busy, refused_range, busy};
        position21 <= {REVISION, aligned};
      end else if (shift_seen) begin
        position20 <= ring_in;
        position21 <= position20;
      end
      capture_seen <= ring_capture;
      shift_seen <= ring_shift;
    end
  end

  always @(negedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      expected_out <= 8'h00;
    end else begin
      expected_out <= position21;
    end
  end

  // checks
  int errors = 0;
  int checks = 0;
  string phase = "power-up";

  task automatic check_out(input string where);
    checks++;
    if (ring_out !== expected_out) begin
      errors++;
      if (errors <= 10)
        $display("ERROR ring_tail %s (%s): ring_out = %h, expected %h at %0.1f ns",
                 phase, where, ring_out, expected_out, $realtime);
    end
  endtask

  // The host samples ring_out on the rising edge.
  bit checking = 1'b0;
  always @(posedge clk_ring)
    if (checking)
      check_out("sampled");

  // stimulus
  // Controls change just after a rising edge, and ring_in on the falling
  // edge, as the previous segment's output register drives it.
  task automatic next_edge();
    @(posedge clk_ring);
    #1.0;
  endtask

  task automatic idle(input int cycles);
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    repeat (cycles)
      next_edge();
  endtask

  task automatic pulse(input logic capture, input logic shift);
    ring_capture = capture;
    ring_shift = shift;
    next_edge();
    ring_capture = 1'b0;
    ring_shift = 1'b0;
  endtask

  logic random_ring_in = 1'b0;
  always @(negedge clk_ring)
    if (random_ring_in)
      ring_in <= 8'($urandom_range(1, 255));

  // Reset asserted between edges and released just after a rising edge, as
  // the ring reset leaves its synchronizer.
  task automatic ring_reset(input real offset);
    #(offset);
    rst_ring_n = 1'b0;
    #0.5;
    checks++;
    if (ring_out !== 8'h00) begin
      errors++;
      $display("ERROR ring_tail %s: ring_out = %h at the reset's assertion, expected 00", phase, ring_out);
    end
    repeat (RESET_CYCLES)
      @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
  endtask

  // status inputs, changed once a capture in flight has acted
  task automatic new_status();
    idle(2);
    busy = 1'($urandom);
    refused_busy = 1'($urandom);
    refused_range = 1'($urandom);
    valid_gap = 4'($urandom);
    aligned = 4'($urandom);
  endtask

  initial begin
    int idle_length;

    // power-up from an unknown state, then an idle ring after the reset
    // ring_out must read 00 until the first capture or shift, whatever
    // arrives on ring_in meanwhile.
    random_ring_in = 1'b1;
    busy = 1'b1;
    valid_gap = 4'hf;
    aligned = 4'hf;
    ring_reset(7.0);
    checking = 1'b1;
    phase = "idle after reset";
    idle(20);

    // capture, an idle gap, and shifts with idle gaps between them
    phase = "capture then idle gap";
    busy = 1'b1;
    refused_busy = 1'b1;
    refused_range = 1'b0;
    valid_gap = 4'b1010;
    aligned = 4'b0110;
    idle(4);
    pulse(1'b1, 1'b0);
    idle(12);
    phase = "shift after idle gap";
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      pulse(1'b0, 1'b1);
      idle(3 + 5 * byte_index);
    end

    // capture and shift on one edge: capture acts
    phase = "capture with shift";
    new_status();
    idle(4);
    pulse(1'b1, 1'b1);
    idle(6);
    pulse(1'b0, 1'b1);
    idle(6);

    // an unbroken read of both positions, as the host does it
    phase = "capture then shifts";
    new_status();
    idle(4);
    pulse(1'b1, 1'b0);
    for (int byte_index = 0; byte_index < 3; byte_index++)
      pulse(1'b0, 1'b1);
    idle(10);

    // reset in mid-shift, then a capture in the first cycle after it, with
    // the synchronized status bits clear
    phase = "reset in mid-shift";
    ring_shift = 1'b1;
    next_edge();
    valid_gap = 4'h0;
    aligned = 4'h0;
    busy = 1'b1;
    refused_busy = 1'b0;
    refused_range = 1'b1;
    ring_reset(13.0);
    ring_shift = 1'b0;
    phase = "capture just after reset";
    pulse(1'b1, 1'b0);
    idle(5);
    pulse(1'b0, 1'b1);
    idle(5);

    // random controls with idle gaps, status changes and resets
    phase = "random";
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      case ($urandom_range(0, 19))
        0, 1, 2: pulse(1'b1, 1'($urandom));
        3, 4, 5, 6, 7, 8: pulse(1'b0, 1'b1);
        9: begin
          new_status();
          idle(4);
        end
        10: begin
          ring_reset(real'($urandom_range(2, 45)));
          idle(4);
        end
        default: begin
          idle_length = $urandom_range(1, 12);
          idle(idle_length);
        end
      endcase
    end

    idle(4);
    checking = 1'b0;
    if (errors == 0 && checks > RANDOM_CYCLES)
      $display("UNIT PASS ring_tail: %0d checks", checks);
    else
      $display("UNIT FAIL ring_tail: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  // watchdog
  initial begin
    #(50.0 * RING_PERIOD * RANDOM_CYCLES);
    $display("UNIT FAIL ring_tail: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
