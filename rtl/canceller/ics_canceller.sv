// Echo canceller of one path. In each 16-slot frame the near filter (16 taps
// on u(n - N0 - k)) and the far filter (FAR_TAPS taps on u(n - F - k), one or
// two lanes) run one complex tap a slot, the residual of the sample leaves on
// res_data in the next frame, and the LMS engine updates 16 taps a frame.
module ics_canceller
  import ics_pkg::*;
(
  input  logic                      clk_mac,
  input  logic                      clk_bb,
  input  logic                      clk_ring,
  input  logic                      rst_mac_n,
  input  logic                      rst_bb_n,
  input  logic                      rst_ring_n,
  input  logic                      rst_ring_bb_n,
  input  logic                      frame_start,
  input  logic [1:0]                ref_parity,
  input  logic [31:0]               ref_a_data,
  input  logic [31:0]               ref_b_data,
  input  logic [31:0]               rx_data,
  input  logic                      rx_valid,
  output logic [31:0]               res_data,
  output logic                      res_valid,
  output logic [31:0]               fwd_data,
  output logic                      fwd_valid,
  input  logic                      ring_apply,
  input  logic                      ring_capture,
  input  logic                      ring_shift,
  input  logic                      ring_update,
  input  logic [RING_WIDTH-1:0]     ring_in,
  output logic [RING_WIDTH-1:0]     ring_out,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out
);

  localparam int ACC_WIDTH = 30;
  localparam int INDEX_WIDTH = 5;
  localparam int LOW_LAST = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam int CP = 2 * COEF_WIDTH;
  localparam int OP = 2 * OPERAND_WIDTH;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // sequencer
  logic [3:0] slot;
  logic       frame_live;
  logic       sample_live;
  logic       output_window;

  canceller_sequencer u_sequencer (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .frame_start(frame_start),
    .slot(slot),
    .frame_live(frame_live),
    .sample_live(sample_live),
    .output_window(output_window)
  );

  // settings
  logic       near_adapt;
  logic       far_adapt;
  logic       near_enable;
  logic       far_enable;
  logic [3:0] mu_near;
  logic [3:0] mu_far;
  logic [3:0] leak_near;
  logic [3:0] leak_far;
  logic       near_coef_saturated;
  logic       far_coef_saturated;
  logic       residual_saturated;
  logic       residual_clipped;

  canceller_ring u_ring (
    .clk_ring(clk_ring),
    .clk_bb(clk_bb),
    .rst_ring_n(rst_ring_n),
    .rst_ring_bb_n(rst_ring_bb_n),
    .rst_bb_n(rst_bb_n),
    .test_enable(scan_en),
    .ring_capture(ring_capture),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_apply(ring_apply),
    .near_adapt(near_adapt),
    .far_adapt(far_adapt),
    .near_enable(near_enable),
    .far_enable(far_enable),
    .mu_near(mu_near),
    .mu_far(mu_far),
    .leak_near(leak_near),
    .leak_far(leak_far),
    .near_coef_saturated(near_coef_saturated),
    .far_coef_saturated(far_coef_saturated),
    .residual_saturated(residual_saturated)
  );

  // filter enables
  // They are taken from the shadows at the slot-11 edge and switch at the frame
  // end, so a sample never mixes old and new settings.
  logic near_enable_next;
  logic far_enable_next;
  logic near_enable_frame;
  logic far_enable_frame;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      near_enable_next <= 1'b0;
      far_enable_next <= 1'b0;
      near_enable_frame <= 1'b0;
      far_enable_frame <= 1'b0;
    end else begin
      if (slot == 4'd10) begin
        near_enable_next <= near_enable;
        far_enable_next <= far_enable;
      end
      if (slot == 4'd15) begin
        near_enable_frame <= near_enable_next;
        far_enable_frame <= far_enable_next;
      end
    end
  end

  // references
  logic [OP-1:0] near_operand;
  logic [OP-1:0] low_operand;
  logic [OP-1:0] high_operand;
  logic [OP-1:0] near_reference;
  logic [OP-1:0] low_reference;

  reference_path u_reference (
    .clk_mac(clk_mac),
    .clk_bb(clk_bb),
    .rst_mac_n(rst_mac_n),
    .rst_bb_n(rst_bb_n),
    .test_enable(scan_en),
    .slot(slot),
    .frame_live(frame_live),
    .output_window(output_window),
    .ref_parity(ref_parity),
    .ref_a_data(ref_a_data),
    .ref_b_data(ref_b_data),
    .near_operand(near_operand),
    .low_operand(low_operand),
    .high_operand(high_operand),
    .near_reference(near_reference),
    .low_reference(low_reference),
    .fwd_data(fwd_data),
    .fwd_valid(fwd_valid)
  );

  // tap schedule
  // Near tap k is read in slot k, far tap k < 16 in slot LOW_LAST - k and far
  // tap 16 + j in slot 1 + j.
  logic                   frame_end;
  logic                   low_read;
  logic                   high_read;
  logic [INDEX_WIDTH-1:0] near_index;
  logic [INDEX_WIDTH-1:0] low_index;
  logic [INDEX_WIDTH-1:0] high_index;

  assign frame_end = (slot == 4'd15);
  assign low_read = (int'(slot) <= LOW_LAST);
  assign high_read = (FAR_TAPS > 16) && (slot >= 4'd1) && (int'(slot) <= FAR_TAPS - 16);
  assign near_index = INDEX_WIDTH'(slot);
  assign low_index = INDEX_WIDTH'(LOW_LAST - int'(slot));
  assign high_index = INDEX_WIDTH'(int'(slot) + 15);

  // coefficients
  logic                   write_near;
  logic                   write_far;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [CP-1:0]          write_data;
  logic [INDEX_WIDTH-1:0] update_index;
  logic [CP-1:0]          near_coefficient;
  logic [CP-1:0]          near_unused;
  logic [CP-1:0]          near_old;
  logic [CP-1:0]          low_coefficient;
  logic [CP-1:0]          high_coefficient;
  logic [CP-1:0]          far_old;

  coefficient_bank #(
    .TAPS(NEAR_TAPS),
    .INDEX_WIDTH(INDEX_WIDTH)
  ) u_near_bank (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .frame_end(frame_end),
    .write_enable(write_near),
    .write_index(write_index),
    .write_data(write_data),
    .read_enable_a(1'b1),
    .read_index_a(near_index),
    .read_data_a(near_coefficient),
    .read_enable_b(1'b0),
    .read_index_b('0),
    .read_data_b(near_unused),
    .update_index(update_index),
    .update_data(near_old)
  );

  coefficient_bank #(
    .TAPS(FAR_TAPS),
    .INDEX_WIDTH(INDEX_WIDTH)
  ) u_far_bank (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .test_enable(scan_en),
    .test_mode(test_mode),
    .frame_end(frame_end),
    .write_enable(write_far),
    .write_index(write_index),
    .write_data(write_data),
    .read_enable_a(low_read),
    .read_index_a(low_index),
    .read_data_a(low_coefficient),
    .read_enable_b(high_read),
    .read_index_b(high_index),
    .read_data_b(high_coefficient),
    .update_index(update_index),
    .update_data(far_old)
  );

  // filters
  logic [1:0][ACC_WIDTH-1:0] near_re;
  logic [1:0][ACC_WIDTH-1:0] near_im;
  logic [1:0][ACC_WIDTH-1:0] low_re;
  logic [1:0][ACC_WIDTH-1:0] low_im;
  logic [1:0][ACC_WIDTH-1:0] high_re;
  logic [1:0][ACC_WIDTH-1:0] high_im;

  complex_mac #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_near_mac (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .active(near_enable_frame),
    .coefficient(near_coefficient),
    .operand(near_operand),
    .product_re(near_re),
    .product_im(near_im)
  );

  complex_mac #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_far_mac_0 (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .active(far_enable_frame && low_read),
    .coefficient(low_coefficient),
    .operand(low_operand),
    .product_re(low_re),
    .product_im(low_im)
  );

  if (FAR_TAPS > 16) begin : g_far_lane_1
    complex_mac #(
      .ACC_WIDTH(ACC_WIDTH)
    ) u_far_mac_1 (
      .clk(clk_mac),
      .rst_n(rst_mac_n),
      .active(far_enable_frame && high_read),
        .coefficient(high_coefficient),
      .operand(high_operand),
      .product_re(high_re),
      .product_im(high_im)
    );
  end else begin : g_one_lane
    assign high_re = '0;
    assign high_im = '0;
  end

  // residual
  logic [31:0] residual;

  residual_unit #(
    .ACC_WIDTH(ACC_WIDTH)
  ) u_residual (
    .clk_mac(clk_mac),
    .clk_bb(clk_bb),
    .rst_mac_n(rst_mac_n),
    .rst_bb_n(rst_bb_n),
    .test_enable(scan_en),
    .slot(slot),
    .sample_live(sample_live),
    .output_window(output_window),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .near_re(near_re),
    .near_im(near_im),
    .low_re(low_re),
    .low_im(low_im),
    .high_re(high_re),
    .high_im(high_im),
    .residual(residual),
    .residual_saturated(residual_saturated),
    .residual_clipped(residual_clipped),
    .res_data(res_data),
    .res_valid(res_valid)
  );

  // adaptation
  lms_engine #(
    .INDEX_WIDTH(INDEX_WIDTH)
  ) u_lms (
    .clk(clk_mac),
    .rst_n(rst_mac_n),
    .test_enable(scan_en),
    .slot(slot),
    .residual(residual),
    .residual_clipped(residual_clipped),
    .near_adapt(near_adapt),
    .far_adapt(far_adapt),
    .mu_near(mu_near),
    .mu_far(mu_far),
    .leak_near(leak_near),
    .leak_far(leak_far),
    .near_reference(near_reference),
    .low_reference(low_reference),
    .high_reference(high_operand),
    .read_index(update_index),
    .near_coefficient(near_old),
    .far_coefficient(far_old),
    .write_near(write_near),
    .write_far(write_far),
    .write_index(write_index),
    .write_data(write_data),
    .near_coef_saturated(near_coef_saturated),
    .far_coef_saturated(far_coef_saturated)
  );

endmodule
