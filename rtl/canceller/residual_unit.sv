// Residual of each sample: the near and far estimates are summed, rounded by
// 2^6 and subtracted from rx, and the difference is saturated to 16 bits. The
// accumulators hold their totals in slot 3 of the next frame, the sum is
// registered at the slot-4 edge and the residual at the slot-5 edge, and the
// clk_bb output register takes it at the slot-8 edge.
module residual_unit
  import ics_pkg::*;
#(
  parameter int ACC_WIDTH = 28
) (
  input  logic                          clk_mac,
  input  logic                          clk_bb,
  input  logic                          rst_mac_n,
  input  logic                          rst_bb_n,
  input  logic [3:0]                    slot,
  input  logic                          sample_live,
  input  logic                          output_window,
  input  logic [2*SAMPLE_WIDTH-1:0]     rx_data,
  input  logic                          rx_valid,
  input  logic signed [ACC_WIDTH-1:0]   near_re,
  input  logic signed [ACC_WIDTH-1:0]   near_im,
  input  logic signed [ACC_WIDTH-1:0]   low_re,
  input  logic signed [ACC_WIDTH-1:0]   low_im,
  input  logic signed [ACC_WIDTH-1:0]   high_re,
  input  logic signed [ACC_WIDTH-1:0]   high_im,
  output logic [2*SAMPLE_WIDTH-1:0]     residual,
  output logic                          residual_saturated,
  output logic [2*SAMPLE_WIDTH-1:0]     res_data,
  output logic                          res_valid
);

  localparam int SUM_WIDTH = ACC_WIDTH + 2;
  localparam int ESTIMATE_WIDTH = SUM_WIDTH - 6;
  localparam int DIFFERENCE_WIDTH = ESTIMATE_WIDTH + 1;
  localparam logic signed [DIFFERENCE_WIDTH-1:0] MAXIMUM = (1 <<< (SAMPLE_WIDTH - 1)) - 1;
  localparam logic signed [DIFFERENCE_WIDTH-1:0] MINIMUM = -(1 <<< (SAMPLE_WIDTH - 1));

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

  // rx(n) for the residual in slot 4 of frame n + 1; a frame without valid
  // data counts as zero
  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      rx_hold <= '0;
    end else if (slot == 4'd5) begin
      rx_hold <= rx_valid_q ? rx_q : '0;
    end
  end

  // estimate sum with the rounding constant
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (slot == 4'd3) begin
      sum_re <= SUM_WIDTH'(near_re) + SUM_WIDTH'(low_re) + SUM_WIDTH'(high_re) + SUM_WIDTH'(32);
      sum_im <= SUM_WIDTH'(near_im) + SUM_WIDTH'(low_im) + SUM_WIDTH'(high_im) + SUM_WIDTH'(32);
    end
  end

  // subtract and saturate
  function automatic logic [SAMPLE_WIDTH:0] subtract(input logic [SAMPLE_WIDTH-1:0] rx_part, input logic [ESTIMATE_WIDTH-1:0] estimate);
    logic signed [DIFFERENCE_WIDTH-1:0] difference;
    logic saturated;
    difference = DIFFERENCE_WIDTH'($signed(rx_part)) - DIFFERENCE_WIDTH'($signed(estimate));
    saturated = 1'b0;
    if (difference > MAXIMUM) begin
      difference = MAXIMUM;
      saturated = 1'b1;
    end else if (difference < MINIMUM) begin
      difference = MINIMUM;
      saturated = 1'b1;
    end
    return {saturated, difference[SAMPLE_WIDTH-1:0]};
  endfunction

  logic [SAMPLE_WIDTH:0] result_re;
  logic [SAMPLE_WIDTH:0] result_im;

  assign result_re = subtract(rx_hold[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH], sum_re[SUM_WIDTH-1:6]);
  assign result_im = subtract(rx_hold[SAMPLE_WIDTH-1:0], sum_im[SUM_WIDTH-1:6]);

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      residual <= '0;
      residual_saturated <= 1'b0;
    end else if (slot == 4'd4) begin
      residual <= {result_re[SAMPLE_WIDTH-1:0], result_im[SAMPLE_WIDTH-1:0]};
      if (result_re[SAMPLE_WIDTH] || result_im[SAMPLE_WIDTH]) begin
        residual_saturated <= 1'b1;
      end
    end
  end

  // clk_bb output registers
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      res_data <= '0;
      res_valid <= 1'b0;
    end else begin
      if (output_window) begin
        res_data <= residual;
      end
      res_valid <= output_window && sample_live;
    end
  end

endmodule
