// Top level of giraffe-ics. Four paths, each an ADC interface, a receive chain,
// a canceller partition with its delay line, a transmit chain and a DAC
// interface, share one clock generator, one reset control and one frame
// counter. The register ring runs from ring_in through the head segment, the
// four partitions and the tail segment to ring_out.
module ics_top
  import ics_pkg::*;
(
  // clocks and resets
  input  logic        clk_mac,
  input  logic        clk_ring,
  input  logic        clk_test,
  input  logic        rst_n,
  input  logic        rst_ring_n,

  // register ring
  input  logic [7:0]  ring_in,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic [7:0]  ring_out,

  // converters
  input  logic [11:0] adc0_data,
  input  logic        adc0_valid,
  input  logic [11:0] adc1_data,
  input  logic        adc1_valid,
  input  logic [11:0] adc2_data,
  input  logic        adc2_valid,
  input  logic [11:0] adc3_data,
  input  logic        adc3_valid,
  output logic        clk_adc,
  output logic [11:0] dac0_data,
  output logic        dac0_valid,
  output logic [11:0] dac1_data,
  output logic        dac1_valid,
  output logic [11:0] dac2_data,
  output logic        dac2_valid,
  output logic [11:0] dac3_data,
  output logic        dac3_valid,
  output logic        clk_dac,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks, resets and frame position
  logic clk_mac_root;
  logic clk_conv_root;
  logic clk_bb_root;
  logic clk_ring_root;
  logic frame_reset_n;
  logic rst_mac_n;
  logic rst_conv_n;
  logic rst_bb_n;
  logic rst_ring_sync_n;
  logic rst_ring_bb_n;
  logic [2:0] conv_cycle;
  logic [1:0] bb_cycle;
  logic       frame_restart;
  logic frame_start;

  // ring and settings
  logic [RING_WIDTH-1:0] ring_data_q;
  logic ring_capture_q;
  logic ring_shift_q;
  logic ring_update_q;
  logic update_accepted;
  logic ring_apply;
  logic busy;
  logic refused_busy;
  logic refused_range;
  logic [SETTING_WIDTH-1:0] d_update;
  logic [SETTING_WIDTH-1:0] f_update;
  logic [SETTING_WIDTH-1:0] d_setting;
  logic [SETTING_WIDTH-1:0] f_setting;
  logic [RING_WIDTH-1:0] ring_head_out;
  logic [RING_WIDTH-1:0] ring_canceller_out0;
  logic [RING_WIDTH-1:0] ring_canceller_out1;
  logic [RING_WIDTH-1:0] ring_canceller_out2;
  logic [RING_WIDTH-1:0] ring_canceller_out3;

  // path status
  logic [3:0] aligned;
  logic [3:0] locked;
  logic [3:0] valid_gap;

  // path 0
  logic [11:0] aligned_sample0;
  logic [2:0] phase0;
  logic signed [15:0] y1_odd0;
  logic signed [15:0] y1_even0;
  logic [31:0] rx_data0;
  logic rx_valid0;
  logic [31:0] res_data0;
  logic res_valid0;
  logic [31:0] fwd_data0;
  logic fwd_valid0;
  logic [31:0] ref_a_data0;
  logic [31:0] ref_b_data0;
  logic [1:0] ref_parity0;
  logic signed [15:0] tx_i0;
  logic signed [15:0] tx_q0;
  logic tx_valid0;
  logic [11:0] tx_sample0;
  logic tx_sample_valid0;
  logic [1:0] scan_out_canceller0;

  // path 1
  logic [11:0] aligned_sample1;
  logic [2:0] phase1;
  logic signed [15:0] y1_odd1;
  logic signed [15:0] y1_even1;
  logic [31:0] rx_data1;
  logic rx_valid1;
  logic [31:0] res_data1;
  logic res_valid1;
  logic [31:0] fwd_data1;
  logic fwd_valid1;
  logic [31:0] ref_a_data1;
  logic [31:0] ref_b_data1;
  logic [1:0] ref_parity1;
  logic signed [15:0] tx_i1;
  logic signed [15:0] tx_q1;
  logic tx_valid1;
  logic [11:0] tx_sample1;
  logic tx_sample_valid1;
  logic [1:0] scan_out_canceller1;

  // path 2
  logic [11:0] aligned_sample2;
  logic [2:0] phase2;
  logic signed [15:0] y1_odd2;
  logic signed [15:0] y1_even2;
  logic [31:0] rx_data2;
  logic rx_valid2;
  logic [31:0] res_data2;
  logic res_valid2;
  logic [31:0] fwd_data2;
  logic fwd_valid2;
  logic [31:0] ref_a_data2;
  logic [31:0] ref_b_data2;
  logic [1:0] ref_parity2;
  logic signed [15:0] tx_i2;
  logic signed [15:0] tx_q2;
  logic tx_valid2;
  logic [11:0] tx_sample2;
  logic tx_sample_valid2;
  logic [1:0] scan_out_canceller2;

  // path 3
  logic [11:0] aligned_sample3;
  logic [2:0] phase3;
  logic signed [15:0] y1_odd3;
  logic signed [15:0] y1_even3;
  logic [31:0] rx_data3;
  logic rx_valid3;
  logic [31:0] res_data3;
  logic res_valid3;
  logic [31:0] fwd_data3;
  logic fwd_valid3;
  logic [31:0] ref_a_data3;
  logic [31:0] ref_b_data3;
  logic [1:0] ref_parity3;
  logic signed [15:0] tx_i3;
  logic signed [15:0] tx_q3;
  logic tx_valid3;
  logic [11:0] tx_sample3;
  logic tx_sample_valid3;
  logic [1:0] scan_out_canceller3;

  // clock generator
  clock_generator u_clock_generator (
    .clk_mac       (clk_mac),
    .clk_ring      (clk_ring),
    .clk_test      (clk_test),
    .test_mode     (test_mode),
    .frame_reset_n (frame_reset_n),
    .clk_mac_root  (clk_mac_root),
    .clk_conv_root (clk_conv_root),
    .clk_bb_root   (clk_bb_root),
    .clk_ring_root (clk_ring_root)
  );

  // Each converter clock leaves through its own buffer beside the port, so
  // the port sees a driver of known strength at the end of the clk_conv tree.
  sg13g2_buf_8 u_clk_adc_buffer (
    .A (clk_conv_root),
    .X (clk_adc)
  );

  sg13g2_buf_8 u_clk_dac_buffer (
    .A (clk_conv_root),
    .X (clk_dac)
  );

  // resets
  reset_control u_reset_control (
    .clk_mac         (clk_mac_root),
    .clk_conv        (clk_conv_root),
    .clk_bb          (clk_bb_root),
    .clk_ring        (clk_ring_root),
    .rst_n           (rst_n),
    .rst_ring_n      (rst_ring_n),
    .test_mode       (test_mode),
    .frame_reset_n   (frame_reset_n),
    .rst_mac_n       (rst_mac_n),
    .rst_conv_n      (rst_conv_n),
    .rst_bb_n        (rst_bb_n),
    .rst_ring_sync_n (rst_ring_sync_n),
    .rst_ring_bb_n   (rst_ring_bb_n)
  );

  // frame position
  frame_counter u_frame_counter (
    .clk_mac       (clk_mac_root),
    .clk_conv      (clk_conv_root),
    .clk_bb        (clk_bb_root),
    .frame_reset_n (frame_reset_n),
    .conv_cycle    (conv_cycle),
    .bb_cycle      (bb_cycle),
    .frame_start   (frame_start),
    .restart       (frame_restart)
  );

  // ring port and settings handshake
  ring_input u_ring_input (
    .clk_ring       (clk_ring_root),
    .rst_ring_n     (rst_ring_sync_n),
    .ring_in        (ring_in),
    .ring_capture   (ring_capture),
    .ring_shift     (ring_shift),
    .ring_update    (ring_update),
    .ring_data_q    (ring_data_q),
    .ring_capture_q (ring_capture_q),
    .ring_shift_q   (ring_shift_q),
    .ring_update_q  (ring_update_q)
  );

  ring_handshake u_ring_handshake (
    .clk_ring        (clk_ring_root),
    .clk_bb          (clk_bb_root),
    .rst_ring_n      (rst_ring_sync_n),
    .rst_ring_bb_n   (rst_ring_bb_n),
    .rst_bb_n        (rst_bb_n),
    .test_enable     (scan_en),
    .ring_capture    (ring_capture_q),
    .ring_shift      (ring_shift_q),
    .ring_update     (ring_update_q),
    .update_accepted (update_accepted),
    .busy            (busy),
    .refused_busy    (refused_busy),
    .refused_range   (refused_range),
    .d_update        (d_update),
    .f_update        (f_update),
    .bb_cycle        (bb_cycle),
    .restart         (frame_restart),
    .ring_apply      (ring_apply),
    .d_setting       (d_setting),
    .f_setting       (f_setting)
  );

  // ring head
  ring_head u_ring_head (
    .clk_ring     (clk_ring_root),
    .rst_ring_n   (rst_ring_sync_n),
    .test_enable  (scan_en),
    .ring_capture (ring_capture_q),
    .ring_shift   (ring_shift_q),
    .ring_update  (update_accepted),
    .ring_in      (ring_data_q),
    .ring_out     (ring_head_out),
    .d_update     (d_update),
    .f_update     (f_update)
  );

  // path 0: receive chain
  adc_interface u_adc_interface0 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .test_enable    (scan_en),
    .conv_cycle     (conv_cycle),
    .adc_data       (adc0_data),
    .adc_valid      (adc0_valid),
    .aligned_sample (aligned_sample0),
    .aligned        (aligned[0]),
    .locked         (locked[0]),
    .phase          (phase0),
    .valid_gap      (valid_gap[0])
  );

  downconverter u_downconverter0 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .clk_bb         (clk_bb_root),
    .rst_bb_n       (rst_bb_n),
    .test_enable    (scan_en),
    .mix_phase      (conv_cycle[1:0]),
    .aligned_sample (aligned_sample0),
    .y1_odd         (y1_odd0),
    .y1_even        (y1_even0)
  );

  decimator u_decimator0 (
    .clk_bb   (clk_bb_root),
    .rst_bb_n (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle (bb_cycle),
    .aligned  (aligned[0]),
    .y1_odd   (y1_odd0),
    .y1_even  (y1_even0),
    .rx_data  (rx_data0),
    .rx_valid (rx_valid0)
  );

  // path 0: canceller and delay line
  delay_line u_delay_line0 (
    .clk_mac     (clk_mac_root),
    .clk_bb      (clk_bb_root),
    .rst_mac_n   (rst_mac_n),
    .rst_bb_n    (rst_bb_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .d_setting   (d_setting),
    .f_setting   (f_setting),
    .res_data    (res_data0),
    .res_valid   (res_valid0),
    .ref_a_data  (ref_a_data0),
    .ref_b_data  (ref_b_data0),
    .ref_parity  (ref_parity0)
  );

  ics_canceller u_canceller0 (
    .clk_mac       (clk_mac_root),
    .clk_bb        (clk_bb_root),
    .clk_ring      (clk_ring_root),
    .rst_mac_n     (rst_mac_n),
    .rst_bb_n      (rst_bb_n),
    .rst_ring_n    (rst_ring_sync_n),
    .rst_ring_bb_n (rst_ring_bb_n),
    .frame_start   (frame_start),
    .ref_parity    (ref_parity0),
    .ref_a_data    (ref_a_data0),
    .ref_b_data    (ref_b_data0),
    .rx_data       (rx_data0),
    .rx_valid      (rx_valid0),
    .res_data      (res_data0),
    .res_valid     (res_valid0),
    .fwd_data      (fwd_data0),
    .fwd_valid     (fwd_valid0),
    .ring_apply    (ring_apply),
    .ring_capture  (ring_capture_q),
    .ring_shift    (ring_shift_q),
    .ring_update   (update_accepted),
    .ring_in       (ring_head_out),
    .ring_out      (ring_canceller_out0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out_canceller0)
  );

  // path 0: transmit chain
  interpolator u_interpolator0 (
    .clk_bb    (clk_bb_root),
    .rst_bb_n  (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle  (bb_cycle),
    .fwd_data  (fwd_data0),
    .fwd_valid (fwd_valid0),
    .tx_i      (tx_i0),
    .tx_q      (tx_q0),
    .tx_valid  (tx_valid0)
  );

  upconverter u_upconverter0 (
    .clk_bb          (clk_bb_root),
    .rst_bb_n        (rst_bb_n),
    .bb_odd          (bb_cycle[0]),
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .conv_odd        (conv_cycle[0]),
    .tx_i            (tx_i0),
    .tx_q            (tx_q0),
    .tx_valid        (tx_valid0),
    .tx_sample       (tx_sample0),
    .tx_sample_valid (tx_sample_valid0)
  );

  dac_interface u_dac_interface0 (
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .test_enable     (scan_en),
    .conv_cycle      (conv_cycle),
    .locked          (locked[0]),
    .phase           (phase0),
    .aligned         (aligned[0]),
    .tx_sample       (tx_sample0),
    .tx_sample_valid (tx_sample_valid0),
    .dac_data        (dac0_data),
    .dac_valid       (dac0_valid)
  );

  // path 1: receive chain
  adc_interface u_adc_interface1 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .test_enable    (scan_en),
    .conv_cycle     (conv_cycle),
    .adc_data       (adc1_data),
    .adc_valid      (adc1_valid),
    .aligned_sample (aligned_sample1),
    .aligned        (aligned[1]),
    .locked         (locked[1]),
    .phase          (phase1),
    .valid_gap      (valid_gap[1])
  );

  downconverter u_downconverter1 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .clk_bb         (clk_bb_root),
    .rst_bb_n       (rst_bb_n),
    .test_enable    (scan_en),
    .mix_phase      (conv_cycle[1:0]),
    .aligned_sample (aligned_sample1),
    .y1_odd         (y1_odd1),
    .y1_even        (y1_even1)
  );

  decimator u_decimator1 (
    .clk_bb   (clk_bb_root),
    .rst_bb_n (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle (bb_cycle),
    .aligned  (aligned[1]),
    .y1_odd   (y1_odd1),
    .y1_even  (y1_even1),
    .rx_data  (rx_data1),
    .rx_valid (rx_valid1)
  );

  // path 1: canceller and delay line
  delay_line u_delay_line1 (
    .clk_mac     (clk_mac_root),
    .clk_bb      (clk_bb_root),
    .rst_mac_n   (rst_mac_n),
    .rst_bb_n    (rst_bb_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .d_setting   (d_setting),
    .f_setting   (f_setting),
    .res_data    (res_data1),
    .res_valid   (res_valid1),
    .ref_a_data  (ref_a_data1),
    .ref_b_data  (ref_b_data1),
    .ref_parity  (ref_parity1)
  );

  ics_canceller u_canceller1 (
    .clk_mac       (clk_mac_root),
    .clk_bb        (clk_bb_root),
    .clk_ring      (clk_ring_root),
    .rst_mac_n     (rst_mac_n),
    .rst_bb_n      (rst_bb_n),
    .rst_ring_n    (rst_ring_sync_n),
    .rst_ring_bb_n (rst_ring_bb_n),
    .frame_start   (frame_start),
    .ref_parity    (ref_parity1),
    .ref_a_data    (ref_a_data1),
    .ref_b_data    (ref_b_data1),
    .rx_data       (rx_data1),
    .rx_valid      (rx_valid1),
    .res_data      (res_data1),
    .res_valid     (res_valid1),
    .fwd_data      (fwd_data1),
    .fwd_valid     (fwd_valid1),
    .ring_apply    (ring_apply),
    .ring_capture  (ring_capture_q),
    .ring_shift    (ring_shift_q),
    .ring_update   (update_accepted),
    .ring_in       (ring_canceller_out0),
    .ring_out      (ring_canceller_out1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out_canceller1)
  );

  // path 1: transmit chain
  interpolator u_interpolator1 (
    .clk_bb    (clk_bb_root),
    .rst_bb_n  (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle  (bb_cycle),
    .fwd_data  (fwd_data1),
    .fwd_valid (fwd_valid1),
    .tx_i      (tx_i1),
    .tx_q      (tx_q1),
    .tx_valid  (tx_valid1)
  );

  upconverter u_upconverter1 (
    .clk_bb          (clk_bb_root),
    .rst_bb_n        (rst_bb_n),
    .bb_odd          (bb_cycle[0]),
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .conv_odd        (conv_cycle[0]),
    .tx_i            (tx_i1),
    .tx_q            (tx_q1),
    .tx_valid        (tx_valid1),
    .tx_sample       (tx_sample1),
    .tx_sample_valid (tx_sample_valid1)
  );

  dac_interface u_dac_interface1 (
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .test_enable     (scan_en),
    .conv_cycle      (conv_cycle),
    .locked          (locked[1]),
    .phase           (phase1),
    .aligned         (aligned[1]),
    .tx_sample       (tx_sample1),
    .tx_sample_valid (tx_sample_valid1),
    .dac_data        (dac1_data),
    .dac_valid       (dac1_valid)
  );

  // path 2: receive chain
  adc_interface u_adc_interface2 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .test_enable    (scan_en),
    .conv_cycle     (conv_cycle),
    .adc_data       (adc2_data),
    .adc_valid      (adc2_valid),
    .aligned_sample (aligned_sample2),
    .aligned        (aligned[2]),
    .locked         (locked[2]),
    .phase          (phase2),
    .valid_gap      (valid_gap[2])
  );

  downconverter u_downconverter2 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .clk_bb         (clk_bb_root),
    .rst_bb_n       (rst_bb_n),
    .test_enable    (scan_en),
    .mix_phase      (conv_cycle[1:0]),
    .aligned_sample (aligned_sample2),
    .y1_odd         (y1_odd2),
    .y1_even        (y1_even2)
  );

  decimator u_decimator2 (
    .clk_bb   (clk_bb_root),
    .rst_bb_n (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle (bb_cycle),
    .aligned  (aligned[2]),
    .y1_odd   (y1_odd2),
    .y1_even  (y1_even2),
    .rx_data  (rx_data2),
    .rx_valid (rx_valid2)
  );

  // path 2: canceller and delay line
  delay_line u_delay_line2 (
    .clk_mac     (clk_mac_root),
    .clk_bb      (clk_bb_root),
    .rst_mac_n   (rst_mac_n),
    .rst_bb_n    (rst_bb_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .d_setting   (d_setting),
    .f_setting   (f_setting),
    .res_data    (res_data2),
    .res_valid   (res_valid2),
    .ref_a_data  (ref_a_data2),
    .ref_b_data  (ref_b_data2),
    .ref_parity  (ref_parity2)
  );

  ics_canceller u_canceller2 (
    .clk_mac       (clk_mac_root),
    .clk_bb        (clk_bb_root),
    .clk_ring      (clk_ring_root),
    .rst_mac_n     (rst_mac_n),
    .rst_bb_n      (rst_bb_n),
    .rst_ring_n    (rst_ring_sync_n),
    .rst_ring_bb_n (rst_ring_bb_n),
    .frame_start   (frame_start),
    .ref_parity    (ref_parity2),
    .ref_a_data    (ref_a_data2),
    .ref_b_data    (ref_b_data2),
    .rx_data       (rx_data2),
    .rx_valid      (rx_valid2),
    .res_data      (res_data2),
    .res_valid     (res_valid2),
    .fwd_data      (fwd_data2),
    .fwd_valid     (fwd_valid2),
    .ring_apply    (ring_apply),
    .ring_capture  (ring_capture_q),
    .ring_shift    (ring_shift_q),
    .ring_update   (update_accepted),
    .ring_in       (ring_canceller_out1),
    .ring_out      (ring_canceller_out2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out_canceller2)
  );

  // path 2: transmit chain
  interpolator u_interpolator2 (
    .clk_bb    (clk_bb_root),
    .rst_bb_n  (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle  (bb_cycle),
    .fwd_data  (fwd_data2),
    .fwd_valid (fwd_valid2),
    .tx_i      (tx_i2),
    .tx_q      (tx_q2),
    .tx_valid  (tx_valid2)
  );

  upconverter u_upconverter2 (
    .clk_bb          (clk_bb_root),
    .rst_bb_n        (rst_bb_n),
    .bb_odd          (bb_cycle[0]),
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .conv_odd        (conv_cycle[0]),
    .tx_i            (tx_i2),
    .tx_q            (tx_q2),
    .tx_valid        (tx_valid2),
    .tx_sample       (tx_sample2),
    .tx_sample_valid (tx_sample_valid2)
  );

  dac_interface u_dac_interface2 (
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .test_enable     (scan_en),
    .conv_cycle      (conv_cycle),
    .locked          (locked[2]),
    .phase           (phase2),
    .aligned         (aligned[2]),
    .tx_sample       (tx_sample2),
    .tx_sample_valid (tx_sample_valid2),
    .dac_data        (dac2_data),
    .dac_valid       (dac2_valid)
  );

  // path 3: receive chain
  adc_interface u_adc_interface3 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .test_enable    (scan_en),
    .conv_cycle     (conv_cycle),
    .adc_data       (adc3_data),
    .adc_valid      (adc3_valid),
    .aligned_sample (aligned_sample3),
    .aligned        (aligned[3]),
    .locked         (locked[3]),
    .phase          (phase3),
    .valid_gap      (valid_gap[3])
  );

  downconverter u_downconverter3 (
    .clk_conv       (clk_conv_root),
    .rst_conv_n     (rst_conv_n),
    .clk_bb         (clk_bb_root),
    .rst_bb_n       (rst_bb_n),
    .test_enable    (scan_en),
    .mix_phase      (conv_cycle[1:0]),
    .aligned_sample (aligned_sample3),
    .y1_odd         (y1_odd3),
    .y1_even        (y1_even3)
  );

  decimator u_decimator3 (
    .clk_bb   (clk_bb_root),
    .rst_bb_n (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle (bb_cycle),
    .aligned  (aligned[3]),
    .y1_odd   (y1_odd3),
    .y1_even  (y1_even3),
    .rx_data  (rx_data3),
    .rx_valid (rx_valid3)
  );

  // path 3: canceller and delay line
  delay_line u_delay_line3 (
    .clk_mac     (clk_mac_root),
    .clk_bb      (clk_bb_root),
    .rst_mac_n   (rst_mac_n),
    .rst_bb_n    (rst_bb_n),
    .test_enable (scan_en),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .d_setting   (d_setting),
    .f_setting   (f_setting),
    .res_data    (res_data3),
    .res_valid   (res_valid3),
    .ref_a_data  (ref_a_data3),
    .ref_b_data  (ref_b_data3),
    .ref_parity  (ref_parity3)
  );

  ics_canceller u_canceller3 (
    .clk_mac       (clk_mac_root),
    .clk_bb        (clk_bb_root),
    .clk_ring      (clk_ring_root),
    .rst_mac_n     (rst_mac_n),
    .rst_bb_n      (rst_bb_n),
    .rst_ring_n    (rst_ring_sync_n),
    .rst_ring_bb_n (rst_ring_bb_n),
    .frame_start   (frame_start),
    .ref_parity    (ref_parity3),
    .ref_a_data    (ref_a_data3),
    .ref_b_data    (ref_b_data3),
    .rx_data       (rx_data3),
    .rx_valid      (rx_valid3),
    .res_data      (res_data3),
    .res_valid     (res_valid3),
    .fwd_data      (fwd_data3),
    .fwd_valid     (fwd_valid3),
    .ring_apply    (ring_apply),
    .ring_capture  (ring_capture_q),
    .ring_shift    (ring_shift_q),
    .ring_update   (update_accepted),
    .ring_in       (ring_canceller_out2),
    .ring_out      (ring_canceller_out3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out_canceller3)
  );

  // path 3: transmit chain
  interpolator u_interpolator3 (
    .clk_bb    (clk_bb_root),
    .rst_bb_n  (rst_bb_n),
    .test_enable (scan_en),
    .bb_cycle  (bb_cycle),
    .fwd_data  (fwd_data3),
    .fwd_valid (fwd_valid3),
    .tx_i      (tx_i3),
    .tx_q      (tx_q3),
    .tx_valid  (tx_valid3)
  );

  upconverter u_upconverter3 (
    .clk_bb          (clk_bb_root),
    .rst_bb_n        (rst_bb_n),
    .bb_odd          (bb_cycle[0]),
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .conv_odd        (conv_cycle[0]),
    .tx_i            (tx_i3),
    .tx_q            (tx_q3),
    .tx_valid        (tx_valid3),
    .tx_sample       (tx_sample3),
    .tx_sample_valid (tx_sample_valid3)
  );

  dac_interface u_dac_interface3 (
    .clk_conv        (clk_conv_root),
    .rst_conv_n      (rst_conv_n),
    .test_enable     (scan_en),
    .conv_cycle      (conv_cycle),
    .locked          (locked[3]),
    .phase           (phase3),
    .aligned         (aligned[3]),
    .tx_sample       (tx_sample3),
    .tx_sample_valid (tx_sample_valid3),
    .dac_data        (dac3_data),
    .dac_valid       (dac3_valid)
  );

  // ring tail
  ring_tail u_ring_tail (
    .clk_ring      (clk_ring_root),
    .rst_ring_n    (rst_ring_sync_n),
    .test_enable   (scan_en),
    .ring_capture  (ring_capture_q),
    .ring_shift    (ring_shift_q),
    .ring_in       (ring_canceller_out3),
    .ring_out      (ring_out),
    .busy          (busy),
    .refused_busy  (refused_busy),
    .refused_range (refused_range),
    .valid_gap     (valid_gap),
    .aligned       (aligned)
  );

  // Scan chains are stitched after synthesis, through the partitions' own.
  assign scan_out = '0;

endmodule
