// Third and second half-band interpolators of the transmit chain, 7.68 to
// 30.72 MS/s. Both stages work on one 16-bit word stream, I before Q. u(n)
// enters in bb_cycles 3 and 0 and leaves two free words per frame, and the
// third stage writes z1(2n) into the free words just behind u(n - 4), which
// is z1(2n + 1). From there on the stream is z1, in which the second stage
// finds its taps at every other position and computes one word per cycle.
module interpolator (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic [1:0]         bb_cycle,
  input  logic [31:0]        fwd_data,
  input  logic               fwd_valid,
  output logic signed [15:0] tx_i,
  output logic signed [15:0] tx_q,
  output logic               tx_valid
);

  logic signed [15:0] held_q;
  logic signed [15:0] entry;
  logic signed [15:0] stream [0:36];
  logic signed [27:0] pair_third [0:4];
  logic signed [27:0] sum_third;
  logic signed [27:0] rounded_third;
  logic signed [15:0] word_third;
  logic signed [15:0] z1_even;
  logic signed [23:0] pair_outer;
  logic signed [23:0] pair_middle;
  logic signed [23:0] pair_inner;
  logic signed [23:0] sum_second;
  logic signed [23:0] rounded_second;
  logic signed [15:0] word_second;
  logic signed [15:0] z2_computed;
  logic               fwd_seen;

  // stream entry, u.I in bb_cycle 3, u.Q in bb_cycle 0, zero otherwise
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      held_q <= '0;
    end else begin
      held_q <= fwd_valid ? fwd_data[15:0] : 16'd0;
    end
  end

  always_comb begin
    if (bb_cycle == 2'd2) begin
      entry = fwd_valid ? fwd_data[31:16] : 16'd0;
    end else if (bb_cycle == 2'd3) begin
      entry = held_q;
    end else begin
      entry = '0;
    end
  end

  // Word stream. Position 20 takes z1(2n) in place of the free words that
  // precede u(n - 4).
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 36; i++) begin
        stream[i] <= '0;
      end
    end else begin
      stream[0] <= entry;
      for (int i = 1; i <= 36; i++) begin
        if (i == 20 && !bb_cycle[1]) begin
          stream[i] <= z1_even;
        end else begin
          stream[i] <= stream[i - 1];
        end
      end
    end
  end

  // third stage, even outputs from u(n) to u(n - 9), I in bb_cycle 3, Q in 0
  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      pair_third[i] = 28'(stream[4 * i]) + 28'(stream[36 - 4 * i]);
    end
  end

  assign sum_third = (pair_third[0] <<< 1) + pair_third[0] - (pair_third[1] <<< 5) + pair_third[1] + (pair_third[2] <<< 7) - (pair_third[2] <<< 4) + (pair_third[2] <<< 1) - (pair_third[3] <<< 8) - (pair_third[3] <<< 6) - (pair_third[3] <<< 3) + (pair_third[4] <<< 10) + (pair_third[4] <<< 8) - (pair_third[4] <<< 4) + (pair_third[4] <<< 1);
  assign rounded_third = (sum_third + 28'sd1024) >>> 11;

  always_comb begin
    if (rounded_third > 28'sd32767) begin
      word_third = 16'sd32767;
    end else if (rounded_third < -28'sd32768) begin
      word_third = -16'sd32768;
    end else begin
      word_third = rounded_third[15:0];
    end
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      z1_even <= '0;
    end else begin
      z1_even <= word_third;
    end
  end

  // second stage, even outputs from z1 at positions 20 to 30
  assign pair_outer = 24'(stream[20]) + 24'(stream[30]);
  assign pair_middle = 24'(stream[22]) + 24'(stream[28]);
  assign pair_inner = 24'(stream[24]) + 24'(stream[26]);
  assign sum_second = pair_outer - (pair_middle <<< 3) - (pair_middle <<< 1) - pair_middle + (pair_inner <<< 6) + (pair_inner <<< 3) + (pair_inner <<< 1);
  assign rounded_second = (sum_second + 24'sd64) >>> 7;

  always_comb begin
    if (rounded_second > 24'sd32767) begin
      word_second = 16'sd32767;
    end else if (rounded_second < -24'sd32768) begin
      word_second = -16'sd32768;
    end else begin
      word_second = rounded_second[15:0];
    end
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      z2_computed <= '0;
    end else begin
      z2_computed <= word_second;
    end
  end

  // Output pairing. In even bb_cycles the computed word is I of z2(j) and
  // position 26 holds Q of z2(j - 1); in odd cycles the roles swap.
  assign tx_i = bb_cycle[0] ? stream[26] : z2_computed;
  assign tx_q = bb_cycle[0] ? z2_computed : stream[26];

  // The first z2 that holds u(n) is paired in bb_cycle 2 of frame n + 1.
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      fwd_seen <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      if (bb_cycle == 2'd2 && fwd_valid) begin
        fwd_seen <= 1'b1;
      end
      if (bb_cycle == 2'd1 && fwd_seen) begin
        tx_valid <= 1'b1;
      end
    end
  end

endmodule
