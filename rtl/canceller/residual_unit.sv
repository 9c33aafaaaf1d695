// Residual of each sample: the near and far estimates are summed, rounded by
// 2^6 and subtracted from rx, and the difference is saturated to 16 bits. The
// product rows of all lanes are accumulated in carry-save form, and the total
// of sample n is complete in slot 2 of frame n + 1. In that slot rx joins it
// and the lower half is added, the upper half follows at the slot-4 edge and
// the saturated residual at the slot-5 edge, four cycles after the last tap's
// partial products. The clk_bb output register takes it at the slot-8 edge.
// residual_clipped tells the LMS engine that the residual register's word was
// saturated. Every register that loads once a frame sits behind a clock gate
// opened by its slot decode.
module residual_unit
  import ics_pkg::*;
#(
  parameter int ACC_WIDTH = 30
) (
  input  logic                          clk_mac,
  input  logic                          clk_bb,
  input  logic                          rst_mac_n,
  input  logic                          rst_bb_n,
  input  logic                          test_enable,
  input  logic [3:0]                    slot,
  input  logic                          sample_live,
  input  logic                          output_window,
  input  logic [2*SAMPLE_WIDTH-1:0]     rx_data,
  input  logic                          rx_valid,
  input  logic [1:0][ACC_WIDTH-1:0]     near_re,
  input  logic [1:0][ACC_WIDTH-1:0]     near_im,
  input  logic [1:0][ACC_WIDTH-1:0]     low_re,
  input  logic [1:0][ACC_WIDTH-1:0]     low_im,
  input  logic [1:0][ACC_WIDTH-1:0]     high_re,
  input  logic [1:0][ACC_WIDTH-1:0]     high_im,
  output logic [2*SAMPLE_WIDTH-1:0]     residual,
  output logic                          residual_saturated,
  output logic                          residual_clipped,
  output logic [2*SAMPLE_WIDTH-1:0]     res_data,
  output logic                          res_valid
);

  localparam int LOW_WIDTH = ACC_WIDTH / 2;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;

  logic [2*SAMPLE_WIDTH-1:0]      rx_q;
  logic                           rx_valid_q;
  logic [2*SAMPLE_WIDTH-1:0]      rx_hold;

  // clk_bb input registers
  // rx_valid is high in bb_cycle 0, so these hold rx(n) in slots 4 to 7.
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      rx_q <= '0;
      rx_valid_q <= 1'b0;
    end else begin
      rx_q <= rx_data;
      rx_valid_q <= rx_valid;
    end
  end

  // frame clocks
  // Each gate is also open while the reset of its registers is asserted, so
  // that a simulation whose reset is low from time zero, without a falling
  // edge, still clears them at a clock edge.
  logic rx_clk;
  logic low_clk;
  logic high_clk;
  logic residual_clk;
  logic output_clk;

  clock_gate u_rx_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd5),
    .test_enable(test_enable),
    .gated_clk(rx_clk)
  );

  clock_gate u_low_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd2),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd3),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  clock_gate u_residual_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd4),
    .test_enable(test_enable),
    .gated_clk(residual_clk)
  );

  clock_gate u_output_gate (
    .clk(clk_bb),
    .enable(!rst_bb_n || output_window),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  // rx(n) for the residual in slot 2 of frame n + 1; a frame without valid
  // data counts as zero
  always_ff @(posedge rx_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      rx_hold <= '0;
    end else begin
      rx_hold <= rx_valid_q ? rx_q : '0;
    end
  end

  // carry-save accumulation of all lanes
  // The product rows of tap 0 arrive in slot 2, so the accumulator restarts
  // there. Every row is kept modulo 2^ACC_WIDTH, which holds the sum of all
  // taps.
  logic                      first_tap;
  logic [7:0][ACC_WIDTH-1:0] addends_re;
  logic [7:0][ACC_WIDTH-1:0] addends_im;
  logic [1:0][ACC_WIDTH-1:0] next_re;
  logic [1:0][ACC_WIDTH-1:0] next_im;
  logic [1:0][ACC_WIDTH-1:0] total_re_q;
  logic [1:0][ACC_WIDTH-1:0] total_im_q;

  assign first_tap = (slot == 4'd2);
  assign addends_re = {first_tap ? '0 : total_re_q, near_re, low_re, high_re};
  assign addends_im = {first_tap ? '0 : total_im_q, near_im, low_im, high_im};

  carry_save_tree #(
    .ROWS(8),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_accumulate_re (
    .rows_in(addends_re),
    .rows_out(next_re)
  );

  carry_save_tree #(
    .ROWS(8),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_accumulate_im (
    .rows_in(addends_im),
    .rows_out(next_im)
  );

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      total_re_q <= '0;
      total_im_q <= '0;
    end else begin
      total_re_q <= next_re;
      total_im_q <= next_im;
    end
  end

  // difference rows
  // With the estimate sum s, rx - ((s + 32) >>> 6) equals
  // (64 rx + 31 - s) >>> 6, and -s is the sum of both inverted rows plus 2. So rx joins the inverted accumulator rows as one more row, and no
  // subtraction follows the addition.
  function automatic logic [ACC_WIDTH-1:0] rx_row(input logic [SAMPLE_WIDTH-1:0] rx_part);
    return {{(ACC_WIDTH-SAMPLE_WIDTH-6){rx_part[SAMPLE_WIDTH-1]}}, rx_part, 6'd33};
  endfunction

  logic [2:0][ACC_WIDTH-1:0] difference_in_re;
  logic [2:0][ACC_WIDTH-1:0] difference_in_im;
  logic [1:0][ACC_WIDTH-1:0] difference_re;
  logic [1:0][ACC_WIDTH-1:0] difference_im;

  assign difference_in_re = {rx_row(rx_hold[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]), ~total_re_q[1], ~total_re_q[0]};
  assign difference_in_im = {rx_row(rx_hold[SAMPLE_WIDTH-1:0]), ~total_im_q[1], ~total_im_q[0]};

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_difference_re (
    .rows_in(difference_in_re),
    .rows_out(difference_re)
  );

  carry_save_tree #(
    .ROWS(3),
    .WIDTH(ACC_WIDTH),
    .OUT_ROWS(2)
  ) u_difference_im (
    .rows_in(difference_in_im),
    .rows_out(difference_im)
  );

  // lower half of the sum
  logic [LOW_WIDTH:0]         low_sum_re;
  logic [LOW_WIDTH:0]         low_sum_im;
  logic [1:0][HIGH_WIDTH-1:0] high_rows_re;
  logic [1:0][HIGH_WIDTH-1:0] high_rows_im;

  always_ff @(posedge low_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_sum_re <= '0;
      low_sum_im <= '0;
      high_rows_re <= '0;
      high_rows_im <= '0;
    end else begin
      low_sum_re <= (LOW_WIDTH+1)'(difference_re[0][LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(difference_re[1][LOW_WIDTH-1:0]);
      low_sum_im <= (LOW_WIDTH+1)'(difference_im[0][LOW_WIDTH-1:0]) + (LOW_WIDTH+1)'(difference_im[1][LOW_WIDTH-1:0]);
      high_rows_re <= {difference_re[1][ACC_WIDTH-1:LOW_WIDTH], difference_re[0][ACC_WIDTH-1:LOW_WIDTH]};
      high_rows_im <= {difference_im[1][ACC_WIDTH-1:LOW_WIDTH], difference_im[0][ACC_WIDTH-1:LOW_WIDTH]};
    end
  end

  // upper half and shift
  logic [ACC_WIDTH-7:0] shifted_re;
  logic [ACC_WIDTH-7:0] shifted_im;

  always_ff @(posedge high_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      shifted_re <= '0;
      shifted_im <= '0;
    end else begin
      shifted_re <= {high_rows_re[0] + high_rows_re[1] + HIGH_WIDTH'(low_sum_re[LOW_WIDTH]), low_sum_re[LOW_WIDTH-1:6]};
      shifted_im <= {high_rows_im[0] + high_rows_im[1] + HIGH_WIDTH'(low_sum_im[LOW_WIDTH]), low_sum_im[LOW_WIDTH-1:6]};
    end
  end

  // saturation to 16 bits
  function automatic logic [SAMPLE_WIDTH:0] saturate(input logic [ACC_WIDTH-7:0] value);
    logic saturated;
    saturated = (value[ACC_WIDTH-7:SAMPLE_WIDTH-1] != '0) && (value[ACC_WIDTH-7:SAMPLE_WIDTH-1] != '1);
    if (saturated) begin
      return {1'b1, value[ACC_WIDTH-7], {(SAMPLE_WIDTH-1){~value[ACC_WIDTH-7]}}};
    end
    return {1'b0, value[SAMPLE_WIDTH-1:0]};
  endfunction

  logic [SAMPLE_WIDTH:0] result_re;
  logic [SAMPLE_WIDTH:0] result_im;

  assign result_re = saturate(shifted_re);
  assign result_im = saturate(shifted_im);

  // The saturation condition of the word in the residual register. shifted
  // loads on the edge that ends slot 3 and holds for a whole frame, so from
  // the edge that ends slot 4, where the residual register takes the word and
  // residual_saturated may set, to the next load of shifted, this is the
  // condition of that word. The LMS engine samples it on the edge that ends
  // slot 10.
  assign residual_clipped = result_re[SAMPLE_WIDTH] || result_im[SAMPLE_WIDTH];

  always_ff @(posedge residual_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      residual <= '0;
      residual_saturated <= 1'b0;
    end else begin
      residual <= {result_re[SAMPLE_WIDTH-1:0], result_im[SAMPLE_WIDTH-1:0]};
      if (result_re[SAMPLE_WIDTH] || result_im[SAMPLE_WIDTH]) begin
        residual_saturated <= 1'b1;
      end
    end
  end

  // clk_bb output registers
  always_ff @(posedge output_clk or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      res_data <= '0;
    end else begin
      res_data <= residual;
    end
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= output_window && sample_live;
    end
  end

endmodule
