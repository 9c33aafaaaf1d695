// The partition's segment of the register ring (C0 to C3) and its settings.
// Capture loads the update registers and the synchronized status, shift moves
// one byte a clk_ring cycle, and an update copies C0 to C2 into the update
// registers. The top sends only accepted updates, so the update registers hold
// still while a handshake is busy and through a ring reset, and ring_apply
// copies them into the clk_bb shadow registers that drive the datapath.
module canceller_ring
  import ics_pkg::*;
(
  input  logic                  clk_ring,
  input  logic                  clk_bb,
  input  logic                  rst_ring_n,
  input  logic                  rst_ring_bb_n,
  input  logic                  rst_bb_n,
  input  logic                  test_enable,
  input  logic                  ring_capture,
  input  logic                  ring_shift,
  input  logic                  ring_update,
  input  logic [RING_WIDTH-1:0] ring_in,
  output logic [RING_WIDTH-1:0] ring_out,
  input  logic                  ring_apply,
  output logic                  near_adapt,
  output logic                  far_adapt,
  output logic                  near_enable,
  output logic                  far_enable,
  output logic [3:0]            mu_near,
  output logic [3:0]            mu_far,
  output logic [3:0]            leak_near,
  output logic [3:0]            leak_far,
  input  logic                  near_coef_saturated,
  input  logic                  far_coef_saturated,
  input  logic                  residual_saturated
);

  logic                         capture_q;
  logic                         shift_q;
  logic                         update_q;
  logic [3:0][RING_WIDTH-1:0]   segment;
  logic [2:0]                   status_ring;
  logic [3:0]                   control_update;
  logic [7:0]                   step_update;
  logic [7:0]                   leak_update;
  logic                         startup;
  logic                         apply_q;
  logic                         settings_rst_n;

  // datapath status into clk_ring, one chain per bit
  synchronizer #(
    .WIDTH(3)
  ) u_status_synchronizer (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in({residual_saturated, far_coef_saturated, near_coef_saturated}),
    .data_out(status_ring)
  );

  // second control stage
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      capture_q <= 1'b0;
      shift_q <= 1'b0;
      update_q <= 1'b0;
    end else begin
      capture_q <= ring_capture;
      shift_q <= ring_shift;
      update_q <= ring_update;
    end
  end

  // The update registers keep their values through a ring reset and load the
  // defaults at the first edge after the release, as the top's do. Startup is
  // sampled from the reset, so the reset's assertion cannot open the gate.
  always_ff @(posedge clk_ring) begin
    startup <= !rst_ring_n;
  end

  // register clocks
  // The segment and shadow gates also open while their registers' reset is
  // asserted. A simulation that starts with a reset already low has no reset
  // edge, so those registers take their reset values, the shadows' non-zero
  // defaults among them, from the clock edges during the reset, as they did
  // without a gate.
  logic segment_clk;
  logic update_clk;
  logic shadow_clk;

  clock_gate u_segment_gate (
    .clk(clk_ring),
    .enable(!rst_ring_n || capture_q || shift_q),
    .test_enable(test_enable),
    .gated_clk(segment_clk)
  );

  clock_gate u_update_gate (
    .clk(clk_ring),
    .enable((update_q && !capture_q && !shift_q) || (startup && rst_ring_n)),
    .test_enable(test_enable),
    .gated_clk(update_clk)
  );

  clock_gate u_shadow_gate (
    .clk(clk_bb),
    .enable(apply_q || !settings_rst_n),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  // shift registers
  always_ff @(posedge segment_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else if (capture_q) begin
      segment[0] <= {4'b0, control_update};
      segment[1] <= step_update;
      segment[2] <= leak_update;
      segment[3] <= {5'b0, status_ring};
    end else begin
      segment[0] <= ring_in;
      segment[1] <= segment[0];
      segment[2] <= segment[1];
      segment[3] <= segment[2];
    end
  end

  // update registers
  always_ff @(posedge update_clk) begin
    if (startup) begin
      control_update <= CONTROL_DEFAULT[3:0];
      step_update <= STEP_DEFAULT;
      leak_update <= LEAK_DEFAULT;
    end else begin
      control_update <= segment[0][3:0];
      step_update <= segment[1];
      leak_update <= segment[2];
    end
  end

  // output on the falling edge
  always_ff @(negedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= segment[3];
    end
  end

  // The shadows return to their defaults only while both resets are asserted,
  // because either reset alone must leave the settings in force. An issued
  // apply completes through a ring reset, so apply_q shares their reset.
  assign settings_rst_n = rst_bb_n | rst_ring_bb_n;

  // apply input register
  always_ff @(posedge clk_bb or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= ring_apply;
    end
  end

  // shadow registers
  always_ff @(posedge shadow_clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      {far_enable, near_enable, far_adapt, near_adapt} <= CONTROL_DEFAULT[3:0];
      {mu_far, mu_near} <= STEP_DEFAULT;
      {leak_far, leak_near} <= LEAK_DEFAULT;
    end else begin
      {far_enable, near_enable, far_adapt, near_adapt} <= control_update;
      {mu_far, mu_near} <= step_update;
      {leak_far, leak_near} <= leak_update;
    end
  end

endmodule
