// Settings handshake between the ring (clk_ring) and the datapath (clk_bb).
// An accepted update toggles a request that is synchronized into clk_bb, where
// D and F are copied and range-checked, and ring_apply is pulsed in bb_cycle 0
// of the next frame if they are in range. The acknowledge toggles one clk_bb
// cycle after the cancellers' shadows have loaded and returns through its own
// synchronizer. Updates that arrive while busy are refused and flagged.
module ring_handshake
  import ics_pkg::*;
(
  input  logic                     clk_ring,
  input  logic                     clk_bb,
  input  logic                     rst_ring_n,
  input  logic                     rst_ring_bb_n,
  input  logic                     rst_bb_n,
  input  logic                     test_enable,
  input  logic                     ring_capture,
  input  logic                     ring_shift,
  input  logic                     ring_update,
  output logic                     update_accepted,
  output logic                     busy,
  output logic                     refused_busy,
  output logic                     refused_range,
  input  logic [SETTING_WIDTH-1:0] d_update,
  input  logic [SETTING_WIDTH-1:0] f_update,
  input  logic [1:0]               bb_cycle,
  input  logic                     restart,
  output logic                     ring_apply,
  output logic [SETTING_WIDTH-1:0] d_setting,
  output logic [SETTING_WIDTH-1:0] f_setting
);

  localparam int D_MINIMUM = 2;
  localparam int F_MINIMUM = NEAR_OFFSET + NEAR_TAPS;
  localparam int SPAN_MAXIMUM = DELAY_LINE_WORDS - 1 - FAR_TAPS - UPDATE_DELAY;

  logic                            update_request;
  logic                            startup;
  logic                            accepted_q;
  logic                            request_toggle;
  logic                            acknowledge_ring;
  logic                            acknowledge_seen;
  logic                            acknowledge_event;
  logic                            request_bb;
  logic                            request_seen;
  logic                            request_new;
  logic                            pending;
  logic [1:0]                      frame_phase;
  logic                            frame_end;
  logic                            decide;
  logic                            applying;
  logic                            refused_bb;
  logic                            acknowledge_toggle;
  logic [SETTING_WIDTH-1:0]        d_pending;
  logic [SETTING_WIDTH-1:0]        f_pending;
  logic [SETTING_WIDTH:0]          span;
  logic                            in_range;
  logic                            settings_rst_n;
  logic                            pending_clk;
  logic                            setting_clk;

  // request side, clk_ring
  assign update_request = ring_update & ~ring_capture & ~ring_shift;
  assign update_accepted = update_request & ~busy;
  assign acknowledge_event = acknowledge_ring ^ acknowledge_seen;
  assign busy = startup | accepted_q | (request_toggle ^ acknowledge_seen);

  // The request toggles on the edge that loads the update registers, so the
  // data is launched no later than the request. Leaving ring reset raises one
  // request of its own to apply the defaults.
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      startup <= 1'b1;
      accepted_q <= 1'b0;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      startup <= 1'b0;
      accepted_q <= update_accepted;
      acknowledge_seen <= acknowledge_ring;
      if (startup || accepted_q) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // ring status
  always_ff @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      refused_busy <= 1'b0;
      refused_range <= 1'b0;
    end else begin
      if (update_accepted) begin
        refused_busy <= 1'b0;
      end else if (update_request) begin
        refused_busy <= 1'b1;
      end
      if (acknowledge_event) begin
        refused_range <= refused_bb;
      end
    end
  end

  // request into clk_bb
  synchronizer #(
    .WIDTH(1)
  ) u_request_synchronizer (
    .clk(clk_bb),
    .rst_n(rst_ring_bb_n),
    .data_in(request_toggle),
    .data_out(request_bb)
  );

  // range check
  assign span = {1'b0, d_pending} + {1'b0, f_pending};
  assign in_range = (d_pending >= SETTING_WIDTH'(D_MINIMUM)) & (f_pending >= SETTING_WIDTH'(F_MINIMUM)) & (span <= (SETTING_WIDTH + 1)'(SPAN_MAXIMUM));

  // apply side, clk_bb
  // These registers are outside the functional reset, so they run at the
  // first clk_bb edge after it, where bb_cycle still holds its value from the
  // last edge before the stop. That edge starts slot 0, and restart, high only
  // there, gives them the phase of slot 15 for it.
  assign request_new = request_bb ^ request_seen;
  assign frame_phase = restart ? 2'd3 : bb_cycle;
  assign frame_end = frame_phase == 2'd3;
  assign decide = pending & frame_end;

  // request, decision and acknowledge
  always_ff @(posedge clk_bb or negedge rst_ring_bb_n) begin
    if (!rst_ring_bb_n) begin
      request_seen <= 1'b0;
      pending <= 1'b0;
      applying <= 1'b0;
      refused_bb <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_bb;
      if (request_new) begin
        pending <= 1'b1;
      end else if (decide) begin
        pending <= 1'b0;
      end
      if (decide) begin
        refused_bb <= ~in_range;
      end
      if (decide) begin
        applying <= 1'b1;
      end else if (frame_phase == 2'd2) begin
        applying <= 1'b0;
      end
      if (applying && frame_phase == 2'd2) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // D and F are copied from clk_ring only on a new request, when the update
  // registers have been still for at least two clk_bb cycles. The copy has no
  // reset, because every request reloads it before its decision, including
  // the one that follows a ring reset.
  clock_gate u_pending_gate (
    .clk(clk_bb),
    .enable(request_new),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    d_pending <= d_update;
    f_pending <= f_update;
  end

  // The shadows return to their defaults only while both resets are asserted,
  // because either reset alone must leave the settings in force.
  assign settings_rst_n = rst_bb_n | rst_ring_bb_n;

  // An apply, once issued, completes in the top and in every partition, so a
  // ring reset alone does not clear ring_apply. Only an undecided handshake
  // is abandoned. A ring reset that clears pending at the decision can leave
  // ring_apply metastable, and it has a clk_bb cycle to settle before the
  // slot-4 edge, its first use.
  always_ff @(posedge clk_bb or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      ring_apply <= 1'b0;
    end else begin
      ring_apply <= decide & in_range;
    end
  end

  // The shadow gate is also open while the settings reset is asserted. A
  // simulation that starts with a reset already low sees no falling edge on
  // it, and the registers then take their reset values only at a clock edge,
  // as the enable registers that the gates replace did.

  // D and F shadow registers
  clock_gate u_setting_gate (
    .clk(clk_bb),
    .enable(!settings_rst_n || ring_apply),
    .test_enable(test_enable),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      d_setting <= SETTING_WIDTH'(D_DEFAULT);
      f_setting <= SETTING_WIDTH'(F_DEFAULT);
    end else begin
      d_setting <= d_pending;
      f_setting <= f_pending;
    end
  end

  // acknowledge into clk_ring
  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_synchronizer (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .data_in(acknowledge_toggle),
    .data_out(acknowledge_ring)
  );

endmodule
