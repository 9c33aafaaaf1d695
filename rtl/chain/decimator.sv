// Second and third half-band decimators of the receive chain, 30.72 to
// 7.68 MS/s. The second stage computes one real output word per clk_bb cycle,
// I and Q in turn, from a complex history. Its words form a 16-bit stream,
// I before Q, in which the third stage finds every tap at a fixed position:
// I of rx(n) is computed in bb_cycle 2 and Q in bb_cycle 3 from the same
// positions, and both are loaded into rx_data at the frame boundary.
module decimator (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic [1:0]         bb_cycle,
  input  logic               aligned,
  input  logic signed [15:0] y1_i,
  input  logic signed [15:0] y1_q,
  output logic [31:0]        rx_data,
  output logic               rx_valid
);

  logic signed [15:0] history_i [1:10];
  logic signed [15:0] history_q [1:11];
  logic signed [15:0] tap [0:10];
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

  // complex history of y1
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 1; i <= 10; i++) begin
        history_i[i] <= '0;
      end
      for (int i = 1; i <= 11; i++) begin
        history_q[i] <= '0;
      end
    end else begin
      history_i[1] <= y1_i;
      history_q[1] <= y1_q;
      for (int i = 2; i <= 10; i++) begin
        history_i[i] <= history_i[i - 1];
      end
      for (int i = 2; i <= 11; i++) begin
        history_q[i] <= history_q[i - 1];
      end
    end
  end

  // Taps of the second stage. y1(2q + 1) arrives in bb_cycle 1 or 3, where
  // I is computed; Q follows one cycle later from the positions one deeper.
  always_comb begin
    if (bb_cycle[0]) begin
      tap[0] = y1_i;
      for (int i = 1; i <= 10; i++) begin
        tap[i] = history_i[i];
      end
    end else begin
      for (int i = 0; i <= 10; i++) begin
        tap[i] = history_q[i + 1];
      end
    end
  end

  // second stage, taps 1 0 -11 0 74 128 74 0 -11 0 1
  assign pair_outer = 25'(tap[0]) + 25'(tap[10]);
  assign pair_middle = 25'(tap[2]) + 25'(tap[8]);
  assign pair_inner = 25'(tap[4]) + 25'(tap[6]);
  assign sum_second = pair_outer - (pair_middle <<< 3) - (pair_middle <<< 1) - pair_middle + (pair_inner <<< 6) + (pair_inner <<< 3) + (pair_inner <<< 1) + (25'(tap[5]) <<< 7);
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

  // output word, valid from the second frame boundary after alignment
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
