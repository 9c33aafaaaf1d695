// Delayed, partial-update LMS: one complex tap update per clk_mac cycle.
// Frame t updates group t mod R of the tap list (near 0 to 15, then far 0 to
// FAR_TAPS - 1), using e(t - 2) and the reference that the filter used for
// that sample. Every update of slot u is taken in five slots before u and
// written at the edge on which the filter reads that tap, so the filter uses
// it from sample t + 1 on. Settings, group and leak rotation of frame t are
// taken at the slot-11 edge of frame t - 1, before its first capture. A frame
// whose e(t - 2) was saturated by the residual unit is held, unless a long
// run of clipped residuals has put the engine in its release mode, where the
// frame adapts with a smaller step.
module lms_engine
  import ics_pkg::*;
#(
  parameter int INDEX_WIDTH = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [3:0]                    slot,
  input  logic [2*SAMPLE_WIDTH-1:0]     residual,
  input  logic                          residual_clipped,
  input  logic                          near_adapt,
  input  logic                          far_adapt,
  input  logic [3:0]                    mu_near,
  input  logic [3:0]                    mu_far,
  input  logic [3:0]                    leak_near,
  input  logic [3:0]                    leak_far,
  input  logic [2*OPERAND_WIDTH-1:0]    near_reference,
  input  logic [2*OPERAND_WIDTH-1:0]    low_reference,
  input  logic [2*OPERAND_WIDTH-1:0]    high_reference,
  output logic [INDEX_WIDTH-1:0]        read_index,
  input  logic [2*COEF_WIDTH-1:0]       near_coefficient,
  input  logic [2*COEF_WIDTH-1:0]       far_coefficient,
  output logic                          write_near,
  output logic                          write_far,
  output logic [INDEX_WIDTH-1:0]        write_index,
  output logic [2*COEF_WIDTH-1:0]       write_data,
  output logic                          near_coef_saturated,
  output logic                          far_coef_saturated
);

  localparam int GROUPS = (NEAR_TAPS + FAR_TAPS + 15) / 16;
  localparam int LOW_LAST = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam int ROTATION_WIDTH = 15;
  localparam int OW = OPERAND_WIDTH;
  localparam int CW = COEF_WIDTH;
  localparam int PRODUCT_WIDTH = 2 * OPERAND_WIDTH + 2;
  localparam int DELTA_WIDTH = 2 * OPERAND_WIDTH - 7;
  localparam int STEP_LIMIT = 2 * OPERAND_WIDTH - 7;
  localparam int HOLD_LIMIT = 16;

  // frame settings
  logic [2*OW-1:0]             error_operand;
  logic [2*OW-1:0]             error_frame;
  logic [1:0]                  group;
  logic [ROTATION_WIDTH-1:0]   rotation;
  logic [1:0]                  group_next;
  logic [ROTATION_WIDTH-1:0]   rotation_next;
  logic                        adapt_near_frame;
  logic                        adapt_far_frame;
  logic [$clog2(HOLD_LIMIT):0] hold_count;
  logic [$clog2(HOLD_LIMIT):0] hold_count_next;
  logic                        release_mode;
  logic                        hold_frame;
  logic                        slow_frame;
  logic [3:0]                  mu_near_frame;
  logic [3:0]                  mu_far_frame;
  logic                        leak_near_frame;
  logic                        leak_far_frame;

  operand_round u_error_round (
    .word(residual),
    .operand(error_operand)
  );

  function automatic logic leak_rotation(input logic [3:0] leak, input logic [ROTATION_WIDTH-1:0] count);
    logic [ROTATION_WIDTH-1:0] mask;
    mask = ROTATION_WIDTH'((1 << leak) - 1);
    return (leak != 4'd0) && ((count & mask) == '0);
  endfunction

  always_comb begin
    if (int'(group) == GROUPS - 1) begin
      group_next = '0;
      rotation_next = rotation + 1'b1;
    end else begin
      group_next = group + 1'b1;
      rotation_next = rotation;
    end
  end

  function automatic logic [3:0] reduced_step(input logic [3:0] mu);
    if (mu >= 4'd11) begin
      return mu;
    end else if (mu >= 4'd8) begin
      return 4'd11;
    end else begin
      return mu + 4'd3;
    end
  endfunction

  // saturated-residual hold
  // A clipped residual has the wrong size, so its frame is held as if both
  // adapt bits were clear. The count rises on clipped and falls on clean
  // frames. Once it reaches HOLD_LIMIT the filters' own estimate may be what
  // keeps the residual clipped, so clipped frames adapt again, with a smaller
  // step, until the count is back at zero.
  always_comb begin
    if (residual_clipped) begin
      hold_count_next = (int'(hold_count) == HOLD_LIMIT) ? hold_count : hold_count + 1'b1;
    end else begin
      hold_count_next = (hold_count == '0) ? hold_count : hold_count - 1'b1;
    end
  end

  assign hold_frame = residual_clipped && !release_mode;
  assign slow_frame = residual_clipped && release_mode;

  // group and rotation describe the frame whose updates are being taken;
  // reset leaves frame 0 there
  logic frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(!rst_n || slot == 4'd10),
    .test_enable(test_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_frame <= '0;
      group <= '0;
      rotation <= '0;
      adapt_near_frame <= 1'b0;
      adapt_far_frame <= 1'b0;
      hold_count <= '0;
      release_mode <= 1'b0;
      mu_near_frame <= '0;
      mu_far_frame <= '0;
      leak_near_frame <= 1'b0;
      leak_far_frame <= 1'b0;
    end else begin
      error_frame <= error_operand;
      group <= group_next;
      rotation <= rotation_next;
      adapt_near_frame <= near_adapt && !hold_frame;
      adapt_far_frame <= far_adapt && !hold_frame;
      hold_count <= hold_count_next;
      release_mode <= (release_mode || int'(hold_count_next) == HOLD_LIMIT) && hold_count_next != '0;
      mu_near_frame <= slow_frame ? reduced_step(mu_near) : mu_near;
      mu_far_frame <= slow_frame ? reduced_step(mu_far) : mu_far;
      leak_near_frame <= leak_rotation(leak_near, rotation_next);
      leak_far_frame <= leak_rotation(leak_far, rotation_next);
    end
  end

  // capture decode
  // Slot c takes the update written in slot c + 5 (mod 16). Near tap u is
  // written in slot u, far tap k < 16 in slot LOW_LAST - k and far tap 16 + j
  // in slot 8 + j.
  logic [3:0]              target_slot;
  logic                    capture_valid;
  logic                    capture_far;
  logic [INDEX_WIDTH-1:0]  capture_tap;
  logic [2*OW-1:0]         capture_reference;

  assign target_slot = slot + 4'd5;

  always_comb begin
    capture_valid = 1'b0;
    capture_far = 1'b0;
    capture_tap = '0;
    capture_reference = '0;
    case (group)
      2'd0: begin
        capture_valid = adapt_near_frame;
        capture_tap = INDEX_WIDTH'(target_slot);
        capture_reference = near_reference;
      end
      2'd1: begin
        capture_valid = adapt_far_frame && (int'(target_slot) <= LOW_LAST);
        capture_far = 1'b1;
        capture_tap = INDEX_WIDTH'(LOW_LAST - int'(target_slot));
        capture_reference = low_reference;
      end
      default: begin
        capture_valid = adapt_far_frame && (FAR_TAPS > 16) && (target_slot >= 4'd8) && (int'(target_slot) <= FAR_TAPS - 9);
        capture_far = 1'b1;
        capture_tap = INDEX_WIDTH'(int'(target_slot) + 8);
        capture_reference = high_reference;
      end
    endcase
  end

  // stage 1: operands
  logic [OW-1:0]           error_re_1;
  logic [OW-1:0]           error_im_1;
  logic [OW-1:0]           reference_re_1;
  logic [OW-1:0]           reference_im_1;
  logic                    valid_1;
  logic                    far_1;
  logic [INDEX_WIDTH-1:0]  tap_1;
  logic [3:0]              mu_1;
  logic                    leak_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_re_1 <= '0;
      reference_im_1 <= '0;
      valid_1 <= 1'b0;
      tap_1 <= '0;
    end else begin
      reference_re_1 <= capture_reference[2*OW-1:OW];
      reference_im_1 <= capture_reference[OW-1:0];
      valid_1 <= capture_valid;
      tap_1 <= capture_tap;
    end
  end

  // frame operands of stage 1
  // These follow only the frame settings, which change on the slot-10 edge
  // alone, so they are loaded on the edge after it, the only one on which
  // their next value can differ. frame_taken marks that edge from a register
  // rather than from slot 11, because frame_start may restart the slot count.
  logic frame_taken;
  logic operand_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= (slot == 4'd10);
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(!rst_n || frame_taken),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_re_1 <= '0;
      error_im_1 <= '0;
      far_1 <= 1'b0;
      mu_1 <= '0;
      leak_1 <= 1'b0;
    end else begin
      error_re_1 <= error_frame[2*OW-1:OW];
      error_im_1 <= error_frame[OW-1:0];
      far_1 <= capture_far;
      mu_1 <= capture_far ? mu_far_frame : mu_near_frame;
      leak_1 <= capture_far ? leak_far_frame : leak_near_frame;
    end
  end

  // stage 2: partial products of e conj(x)
  logic [1:0][PRODUCT_WIDTH-1:0] rows_re;
  logic [1:0][PRODUCT_WIDTH-1:0] rows_im;
  logic [1:0][PRODUCT_WIDTH-1:0] rows_re_2;
  logic [1:0][PRODUCT_WIDTH-1:0] rows_im_2;
  logic                          valid_2;
  logic                          far_2;
  logic [INDEX_WIDTH-1:0]        tap_2;
  logic [3:0]                    mu_2;
  logic                          leak_2;

  signed_dot_product #(
    .A_WIDTH(OW),
    .B_WIDTH(OW),
    .WIDTH(PRODUCT_WIDTH),
    .OUT_ROWS(2),
    .SUBTRACT(1'b0)
  ) u_product_re (
    .a0(error_re_1),
    .b0(reference_re_1),
    .a1(error_im_1),
    .b1(reference_im_1),
    .rows(rows_re)
  );

  signed_dot_product #(
    .A_WIDTH(OW),
    .B_WIDTH(OW),
    .WIDTH(PRODUCT_WIDTH),
    .OUT_ROWS(2),
    .SUBTRACT(1'b1)
  ) u_product_im (
    .a0(error_im_1),
    .b0(reference_re_1),
    .a1(error_re_1),
    .b1(reference_im_1),
    .rows(rows_im)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_re_2 <= '0;
      rows_im_2 <= '0;
      valid_2 <= 1'b0;
      far_2 <= 1'b0;
      tap_2 <= '0;
      mu_2 <= '0;
      leak_2 <= 1'b0;
    end else begin
      rows_re_2 <= rows_re;
      rows_im_2 <= rows_im;
      valid_2 <= valid_1;
      far_2 <= far_1;
      tap_2 <= tap_1;
      mu_2 <= mu_1;
      leak_2 <= leak_1;
    end
  end

  // stage 3: carry-propagate add with the rounding bit 2^(mu + 7)
  // A step of mu + 8 beyond 20 bits rounds every product to zero, so no
  // rounding bit is added there and stage 4 clears the step.
  logic [PRODUCT_WIDTH-1:0]        rounding;

  assign rounding = (int'(mu_2) < STEP_LIMIT) ? PRODUCT_WIDTH'(1) << (5'(mu_2) + 5'd7) : '0;

  logic signed [PRODUCT_WIDTH-1:0] product_re_3;
  logic signed [PRODUCT_WIDTH-1:0] product_im_3;
  logic                            valid_3;
  logic                            far_3;
  logic [INDEX_WIDTH-1:0]          tap_3;
  logic [3:0]                      mu_3;
  logic                            leak_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_3 <= '0;
      product_im_3 <= '0;
      valid_3 <= 1'b0;
      far_3 <= 1'b0;
      tap_3 <= '0;
      mu_3 <= '0;
      leak_3 <= 1'b0;
    end else begin
      product_re_3 <= rows_re_2[0] + rows_re_2[1] + rounding;
      product_im_3 <= rows_im_2[0] + rows_im_2[1] + rounding;
      valid_3 <= valid_2;
      far_3 <= far_2;
      tap_3 <= tap_2;
      mu_3 <= mu_2;
      leak_3 <= leak_2;
    end
  end

  // stage 4: step round(p / 2^(mu + 8)) and the old coefficient
  function automatic logic [DELTA_WIDTH-1:0] step(input logic signed [PRODUCT_WIDTH-1:0] rounded, input logic [3:0] mu);
    logic signed [PRODUCT_WIDTH-1:0] shifted;
    shifted = rounded >>> (5'd8 + 5'(mu));
    if (int'(mu) >= STEP_LIMIT) begin
      shifted = '0;
    end
    return shifted[DELTA_WIDTH-1:0];
  endfunction

  logic signed [DELTA_WIDTH-1:0]   delta_re_4;
  logic signed [DELTA_WIDTH-1:0]   delta_im_4;
  logic [2*CW-1:0]                 old_4;
  logic                            valid_4;
  logic                            far_4;
  logic [INDEX_WIDTH-1:0]          tap_4;
  logic                            leak_4;

  assign read_index = tap_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_re_4 <= '0;
      delta_im_4 <= '0;
      old_4 <= '0;
      valid_4 <= 1'b0;
      far_4 <= 1'b0;
      tap_4 <= '0;
      leak_4 <= 1'b0;
    end else begin
      delta_re_4 <= step(product_re_3, mu_3);
      delta_im_4 <= step(product_im_3, mu_3);
      old_4 <= far_3 ? far_coefficient : near_coefficient;
      valid_4 <= valid_3;
      far_4 <= far_3;
      tap_4 <= tap_3;
      leak_4 <= leak_3;
    end
  end

  // stage 5: add and saturate to 14 bits
  function automatic logic [CW:0] add_saturate(input logic [CW-1:0] old, input logic signed [DELTA_WIDTH-1:0] delta);
    logic signed [CW:0] sum;
    logic saturated;
    sum = (CW+1)'($signed(old)) + (CW+1)'(delta);
    saturated = 1'b0;
    if (sum > (CW+1)'((1 <<< (CW - 1)) - 1)) begin
      sum = (CW+1)'((1 <<< (CW - 1)) - 1);
      saturated = 1'b1;
    end else if (sum < -(CW+1)'(1 <<< (CW - 1))) begin
      sum = -(CW+1)'(1 <<< (CW - 1));
      saturated = 1'b1;
    end
    return {saturated, sum[CW-1:0]};
  endfunction

  logic [CW:0]             sum_re;
  logic [CW:0]             sum_im;
  logic [2*CW-1:0]         updated_5;
  logic                    valid_5;
  logic                    far_5;
  logic [INDEX_WIDTH-1:0]  tap_5;
  logic                    leak_5;

  assign sum_re = add_saturate(old_4[2*CW-1:CW], delta_re_4);
  assign sum_im = add_saturate(old_4[CW-1:0], delta_im_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      updated_5 <= '0;
      valid_5 <= 1'b0;
      far_5 <= 1'b0;
      tap_5 <= '0;
      leak_5 <= 1'b0;
      near_coef_saturated <= 1'b0;
      far_coef_saturated <= 1'b0;
    end else begin
      updated_5 <= {sum_re[CW-1:0], sum_im[CW-1:0]};
      valid_5 <= valid_4;
      far_5 <= far_4;
      tap_5 <= tap_4;
      leak_5 <= leak_4;
      if (valid_4 && !far_4 && (sum_re[CW] || sum_im[CW])) begin
        near_coef_saturated <= 1'b1;
      end
      if (valid_4 && far_4 && (sum_re[CW] || sum_im[CW])) begin
        far_coef_saturated <= 1'b1;
      end
    end
  end

  // leak and write
  function automatic logic [CW-1:0] toward_zero(input logic [CW-1:0] value);
    if (value == '0) begin
      return value;
    end else if (value[CW-1]) begin
      return value + 1'b1;
    end else begin
      return value - 1'b1;
    end
  endfunction

  assign write_data = leak_5 ? {toward_zero(updated_5[2*CW-1:CW]), toward_zero(updated_5[CW-1:0])} : updated_5;
  assign write_near = valid_5 && !far_5;
  assign write_far = valid_5 && far_5;
  assign write_index = tap_5;

endmodule
