// Third and second half-band interpolators of the transmit chain, 7.68 to
// 30.72 MS/s. The third stage keeps the last ten u words in one shift
// register that is clocked once a frame, in bb_cycle 2 when u(n) arrives, and
// computes z1(2n) from it, I in bb_cycle 3 and Q in bb_cycle 0. Each half of
// z1(2n) goes into a three-word register clocked in the cycle that computes
// it, and z1(2n + 1) is u(n - 4), so the second stage finds its six taps and
// the paired output word in these registers behind one 4:1 select by bb_cycle.
module interpolator (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic               test_enable,
  input  logic [1:0]         bb_cycle,
  input  logic [31:0]        fwd_data,
  input  logic               fwd_valid,
  output logic signed [15:0] tx_i,
  output logic signed [15:0] tx_q,
  output logic               tx_valid
);

  logic               clk_u;
  logic               clk_z1_i;
  logic               clk_z1_q;
  logic signed [15:0] u_i [0:9];
  logic signed [15:0] u_q [0:9];
  logic signed [15:0] u_tap [0:9];
  logic signed [27:0] pair_third [0:4];
  logic signed [27:0] sum_third;
  logic signed [27:0] rounded_third;
  logic signed [15:0] word_third;
  logic signed [15:0] z1_i [0:2];
  logic signed [15:0] z1_q [0:2];
  logic signed [15:0] recent [0:2];
  logic signed [15:0] older [0:2];
  logic signed [23:0] pair_outer;
  logic signed [23:0] pair_middle;
  logic signed [23:0] pair_inner;
  logic signed [23:0] sum_second;
  logic signed [23:0] rounded_second;
  logic signed [15:0] word_second;
  logic signed [15:0] z2_computed;
  logic               fwd_seen;

  // clock gates by write phase
  clock_gate u_gate_u (
    .clk         (clk_bb),
    .enable      (bb_cycle == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (clk_u)
  );

  clock_gate u_gate_z1_i (
    .clk         (clk_bb),
    .enable      (bb_cycle == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (clk_z1_i)
  );

  clock_gate u_gate_z1_q (
    .clk         (clk_bb),
    .enable      (bb_cycle == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (clk_z1_q)
  );

  // u words, both halves in bb_cycle 2
  // The free words of bb_cycles 0 and 1 are zero until the third stage fills
  // them, so they get no registers. u.Q is taken in the same edge as u.I and
  // needs no holding register, because nothing reads it in bb_cycle 3, the
  // only cycle in which it is early.
  always_ff @(posedge clk_u or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 9; i++) begin
        u_i[i] <= '0;
        u_q[i] <= '0;
      end
    end else begin
      u_i[0] <= fwd_valid ? fwd_data[31:16] : 16'd0;
      u_q[0] <= fwd_valid ? fwd_data[15:0] : 16'd0;
      for (int i = 1; i <= 9; i++) begin
        u_i[i] <= u_i[i - 1];
        u_q[i] <= u_q[i - 1];
      end
    end
  end

  // third stage, even outputs from u(n) to u(n - 9), I in bb_cycle 3, Q in 0
  always_comb begin
    for (int i = 0; i <= 9; i++) begin
      u_tap[i] = bb_cycle[0] ? u_i[i] : u_q[i];
    end
    for (int i = 0; i <= 4; i++) begin
      pair_third[i] = 28'(u_tap[i]) + 28'(u_tap[9 - i]);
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

  // z1(2n) words, I in bb_cycle 3 and Q in bb_cycle 0
  // Each half is written in the cycle that computes it, one cycle ahead of
  // a plain word stream, and no tap reads it in that cycle.
  always_ff @(posedge clk_z1_i or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 2; i++) begin
        z1_i[i] <= '0;
      end
    end else begin
      z1_i[0] <= word_third;
      for (int i = 1; i <= 2; i++) begin
        z1_i[i] <= z1_i[i - 1];
      end
    end
  end

  always_ff @(posedge clk_z1_q or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 0; i <= 2; i++) begin
        z1_q[i] <= '0;
      end
    end else begin
      z1_q[0] <= word_third;
      for (int i = 1; i <= 2; i++) begin
        z1_q[i] <= z1_q[i - 1];
      end
    end
  end

  // Second stage taps. In each cycle the z1 words 1, 5 and 9 cycles old
  // (recent) are of the previous write phase, and those 3, 7 and 11 cycles
  // old (older) of the next one. The odd z1 words are the u words at 5 to 7.
  always_comb begin
    for (int i = 0; i <= 2; i++) begin
      case (bb_cycle)
        2'd0: begin
          recent[i] = u_q[5 + i];
          older[i] = z1_q[i];
        end
        2'd1: begin
          recent[i] = z1_i[i];
          older[i] = u_i[5 + i];
        end
        2'd2: begin
          recent[i] = z1_q[i];
          older[i] = u_q[5 + i];
        end
        default: begin
          recent[i] = u_i[5 + i];
          older[i] = z1_i[i];
        end
      endcase
    end
  end

  // second stage, even outputs
  assign pair_outer = 24'(recent[0]) + 24'(older[2]);
  assign pair_middle = 24'(older[0]) + 24'(recent[2]);
  assign pair_inner = 24'(recent[1]) + 24'(older[1]);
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

  // Output pairing. In even bb_cycles the computed word is I of z2(j) and the
  // middle older tap holds Q of z2(j - 1); in odd cycles the roles swap.
  assign tx_i = bb_cycle[0] ? older[1] : z2_computed;
  assign tx_q = bb_cycle[0] ? z2_computed : older[1];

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
