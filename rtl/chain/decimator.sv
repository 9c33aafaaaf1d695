// Second and third half-band decimators of the receive chain, 30.72 to
// 7.68 MS/s. Both stages work on 16-bit word streams, I before Q, so each
// finds its taps at fixed positions and computes one real word per clk_bb
// cycle. The second stage reads the odd y1 words at every other position
// and its centre tap from the even words. Its output is the stream of the
// third stage, which computes I of rx(n) in bb_cycle 2 and Q in bb_cycle 3;
// both are loaded into rx_data at the frame boundary.
module decimator (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic [1:0]         bb_cycle,
  input  logic               aligned,
  input  logic signed [15:0] y1_odd,
  input  logic signed [15:0] y1_even,
  output logic [31:0]        rx_data,
  output logic               rx_valid
);

  logic signed [15:0] odd_stream [0:10];
  logic signed [15:0] even_stream [0:5];
  logic signed [24:0] pair_outer;
  logic signed [24:0] pair_middle;
  logic signed [24:0] pair_inner;
  logic signed [24:0] sum_second;
  logic signed [24:0] rounded_second;
  logic signed [15:0] word_second;
  logic signed [15:0] stream [0:36];
  logic signed [28:0] pair [0:4];
  logic signed [28:0] sum_third;
  logic signed [28:0] rounded_third;
  logic signed [15:0] word_third;
  logic signed [15:0] held_i;
  logic               aligned_bb;
  logic               frame_seen;

  // y1 word streams
  assign odd_stream[0] = y1_odd;
  assign even_stream[0] = y1_even;

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 1; i <= 10; i++) begin
        odd_stream[i] <= '0;
      end
      for (int i = 1; i <= 5; i++) begin
        even_stream[i] <= '0;
      end
    end else begin
      for (int i = 1; i <= 10; i++) begin
        odd_stream[i] <= odd_stream[i - 1];
      end
      for (int i = 1; i <= 5; i++) begin
        even_stream[i] <= even_stream[i - 1];
      end
    end
  end

  // Second stage, taps 1 0 -11 0 74 128 74 0 -11 0 1. y1(2q + 1) enters
  // in bb_cycles 1 and 3, so I of y2(q) is computed there and Q one later.
  assign pair_outer = 25'(odd_stream[0]) + 25'(odd_stream[10]);
  assign pair_middle = 25'(odd_stream[2]) + 25'(odd_stream[8]);
  assign pair_inner = 25'(odd_stream[4]) + 25'(odd_stream[6]);
  assign sum_second = pair_outer - (pair_middle <<< 3) - (pair_middle <<< 1) - pair_middle + (pair_inner <<< 6) + (pair_inner <<< 3) + (pair_inner <<< 1) + (25'(even_stream[5]) <<< 7);
  assign rounded_second = (sum_second + 25'sd128) >>> 8;

  always_comb begin
    if (rounded_second > 25'sd32767) begin
      word_second = 16'sd32767;
    end else if (rounded_second < -25'sd32768) begin
      word_second = -16'sd32768;
    end else begin
      word_second = rounded_second[15:0];
    end
  end

  // word stream of y2, I then Q
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 36; i++) begin
        stream[i] <= '0;
      end
    end else begin
      stream[0] <= word_second;
      for (int i = 1; i <= 36; i++) begin
        stream[i] <= stream[i - 1];
      end
    end
  end

  // third stage, taps 3 0 -31 0 114 0 -328 0 1266 2048 1266 0 -328 0 114 0 -31 0 3
  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      pair[i] = 29'(stream[4 * i]) + 29'(stream[36 - 4 * i]);
    end
  end

  assign sum_third = (pair[0] <<< 1) + pair[0] - (pair[1] <<< 5) + pair[1] + (pair[2] <<< 7) - (pair[2] <<< 4) + (pair[2] <<< 1) - (pair[3] <<< 8) - (pair[3] <<< 6) - (pair[3] <<< 3) + (pair[4] <<< 10) + (pair[4] <<< 8) - (pair[4] <<< 4) + (pair[4] <<< 1) + (29'(stream[18]) <<< 11);
  assign rounded_third = (sum_third + 29'sd2048) >>> 12;

  always_comb begin
    if (rounded_third > 29'sd32767) begin
      word_third = 16'sd32767;
    end else if (rounded_third < -29'sd32768) begin
      word_third = -16'sd32768;
    end else begin
      word_third = rounded_third[15:0];
    end
  end

  // Output word, valid from the second frame boundary after alignment.
  // aligned comes from clk_conv and rises on a frame boundary, so it is taken
  // into a clk_bb register first to keep the step between clocks free of logic.
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      held_i <= '0;
      rx_data <= '0;
      rx_valid <= 1'b0;
      aligned_bb <= 1'b0;
      frame_seen <= 1'b0;
    end else begin
      aligned_bb <= aligned;
      rx_valid <= frame_seen && (bb_cycle == 2'd3);
      if (bb_cycle == 2'd2) begin
        held_i <= word_third;
      end
      if (bb_cycle == 2'd3) begin
        rx_data <= {held_i, word_third};
        frame_seen <= aligned_bb;
      end
    end
  end

endmodule
