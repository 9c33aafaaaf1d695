// Second and third half-band decimators of the receive chain, 30.72 to
// 7.68 MS/s. Both stages work on 16-bit word streams, I before Q, and each
// stream is kept in short shift registers, one per bb_cycle phase in which
// its words are written, behind a clock gate that opens only in that phase.
// The second stage reads every other odd y1 word and one even word each
// cycle, so its streams split by parity; the third stage computes I of rx(n)
// in bb_cycle 2 and Q in bb_cycle 3 from one write phase each, and both are
// loaded into rx_data at the frame boundary.
module decimator (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic               test_enable,
  input  logic [1:0]         bb_cycle,
  input  logic               aligned,
  input  logic signed [15:0] y1_odd,
  input  logic signed [15:0] y1_even,
  output logic [31:0]        rx_data,
  output logic               rx_valid
);

  logic               clk_even;
  logic               clk_odd;
  logic               clk_phase [0:3];
  logic signed [15:0] odd_at_even [1:5];
  logic signed [15:0] odd_at_odd [1:5];
  logic signed [15:0] even_delayed;
  logic signed [15:0] even_at_even [1:2];
  logic signed [15:0] even_at_odd [1:2];
  logic signed [15:0] odd_tap [0:5];
  logic signed [15:0] even_tap;
  logic signed [24:0] pair_outer;
  logic signed [24:0] pair_middle;
  logic signed [24:0] pair_inner;
  logic signed [24:0] sum_second;
  logic signed [24:0] rounded_second;
  logic signed [15:0] word_second;
  logic signed [15:0] phase0 [0:4];
  logic signed [15:0] phase1 [0:9];
  logic signed [15:0] phase2 [0:9];
  logic signed [15:0] phase3 [0:4];
  logic signed [15:0] outer_tap [0:9];
  logic signed [15:0] centre_tap;
  logic signed [28:0] pair [0:4];
  logic signed [28:0] sum_third;
  logic signed [28:0] rounded_third;
  logic signed [15:0] word_third;
  logic signed [15:0] held_i;
  logic               aligned_bb;
  logic               frame_seen;

  // clock gates by write phase
  clock_gate u_gate_even (
    .clk         (clk_bb),
    .enable      (!bb_cycle[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_even)
  );

  clock_gate u_gate_odd (
    .clk         (clk_bb),
    .enable      (bb_cycle[0]),
    .test_enable (test_enable),
    .gated_clk   (clk_odd)
  );

  for (genvar p = 0; p < 4; p++) begin : g_phase
    clock_gate u_gate (
      .clk         (clk_bb),
      .enable      (bb_cycle == 2'(p)),
      .test_enable (test_enable),
      .gated_clk   (clk_phase[p])
    );
  end

  // y1 word streams by write parity
  // The even word is read five cycles after it is written, so it takes one
  // free-running register first and then two words of each parity. That is
  // one register fewer than two three-word streams, with the same clock load.
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      even_delayed <= '0;
    end else begin
      even_delayed <= y1_even;
    end
  end

  always_ff @(posedge clk_even or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 1; i <= 5; i++) begin
        odd_at_even[i] <= '0;
      end
      for (int i = 1; i <= 2; i++) begin
        even_at_even[i] <= '0;
      end
    end else begin
      odd_at_even[1] <= y1_odd;
      for (int i = 2; i <= 5; i++) begin
        odd_at_even[i] <= odd_at_even[i - 1];
      end
      even_at_even[1] <= even_delayed;
      even_at_even[2] <= even_at_even[1];
    end
  end

  always_ff @(posedge clk_odd or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 1; i <= 5; i++) begin
        odd_at_odd[i] <= '0;
      end
      for (int i = 1; i <= 2; i++) begin
        even_at_odd[i] <= '0;
      end
    end else begin
      odd_at_odd[1] <= y1_odd;
      for (int i = 2; i <= 5; i++) begin
        odd_at_odd[i] <= odd_at_odd[i - 1];
      end
      even_at_odd[1] <= even_delayed;
      even_at_odd[2] <= even_at_odd[1];
    end
  end

  // second stage taps, y1 words of this cycle's parity
  always_comb begin
    odd_tap[0] = y1_odd;
    for (int i = 1; i <= 5; i++) begin
      odd_tap[i] = bb_cycle[0] ? odd_at_odd[i] : odd_at_even[i];
    end
    even_tap = bb_cycle[0] ? even_at_odd[2] : even_at_even[2];
  end

  // Second stage, taps 1 0 -11 0 74 128 74 0 -11 0 1. y1(2q + 1) enters
  // in bb_cycles 1 and 3, so I of y2(q) is computed there and Q one later.
  assign pair_outer = 25'(odd_tap[0]) + 25'(odd_tap[5]);
  assign pair_middle = 25'(odd_tap[1]) + 25'(odd_tap[4]);
  assign pair_inner = 25'(odd_tap[2]) + 25'(odd_tap[3]);
  assign sum_second = pair_outer - (pair_middle <<< 3) - (pair_middle <<< 1) - pair_middle + (pair_inner <<< 6) + (pair_inner <<< 3) + (pair_inner <<< 1) + (25'(even_tap) <<< 7);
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

  // y2 word streams by write phase
  // The third stage reads every fourth word of phase 1 (I) or 2 (Q) and the
  // centre word of phase 3 or 0, so phases 3 and 0 keep five words only.
  always_ff @(posedge clk_phase[0] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 4; i++) begin
        phase0[i] <= '0;
      end
    end else begin
      phase0[0] <= word_second;
      for (int i = 1; i <= 4; i++) begin
        phase0[i] <= phase0[i - 1];
      end
    end
  end

  always_ff @(posedge clk_phase[1] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 9; i++) begin
        phase1[i] <= '0;
      end
    end else begin
      phase1[0] <= word_second;
      for (int i = 1; i <= 9; i++) begin
        phase1[i] <= phase1[i - 1];
      end
    end
  end

  always_ff @(posedge clk_phase[2] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 9; i++) begin
        phase2[i] <= '0;
      end
    end else begin
      phase2[0] <= word_second;
      for (int i = 1; i <= 9; i++) begin
        phase2[i] <= phase2[i - 1];
      end
    end
  end

  always_ff @(posedge clk_phase[3] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 4; i++) begin
        phase3[i] <= '0;
      end
    end else begin
      phase3[0] <= word_second;
      for (int i = 1; i <= 4; i++) begin
        phase3[i] <= phase3[i - 1];
      end
    end
  end

  // third stage taps, I in bb_cycle 2 and Q in bb_cycle 3
  always_comb begin
    for (int i = 0; i <= 9; i++) begin
      outer_tap[i] = bb_cycle[0] ? phase2[i] : phase1[i];
    end
    centre_tap = bb_cycle[0] ? phase0[4] : phase3[4];
  end

  // third stage, taps 3 0 -31 0 114 0 -328 0 1266 2048 1266 0 -328 0 114 0 -31 0 3
  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      pair[i] = 29'(outer_tap[i]) + 29'(outer_tap[9 - i]);
    end
  end

  assign sum_third = (pair[0] <<< 1) + pair[0] - (pair[1] <<< 5) + pair[1] + (pair[2] <<< 7) - (pair[2] <<< 4) + (pair[2] <<< 1) - (pair[3] <<< 8) - (pair[3] <<< 6) - (pair[3] <<< 3) + (pair[4] <<< 10) + (pair[4] <<< 8) - (pair[4] <<< 4) + (pair[4] <<< 1) + (29'(centre_tap) <<< 11);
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
      rx_valid <= 1'b0;
      aligned_bb <= 1'b0;
    end else begin
      aligned_bb <= aligned;
      rx_valid <= frame_seen && (bb_cycle == 2'd3);
    end
  end

  always_ff @(posedge clk_phase[2] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      held_i <= '0;
    end else begin
      held_i <= word_third;
    end
  end

  always_ff @(posedge clk_phase[3] or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      rx_data <= '0;
      frame_seen <= 1'b0;
    end else begin
      rx_data <= {held_i, word_third};
      frame_seen <= aligned_bb;
    end
  end

endmodule
