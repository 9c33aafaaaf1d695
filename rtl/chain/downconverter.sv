// fs/4 mix and first half-band decimator of the receive chain. The mix only
// swaps and negates, so the real output is sixteen times one delayed sample
// and the imaginary output is the folded 4-tap sum of the odd samples. One
// complex sample y1(m) is computed in every even conv cycle. The outputs are
// two word streams, I before Q, one of odd and one of even y1, so the next
// stage finds its taps at fixed positions. A clk_conv register holds the
// pair of words and clk_bb takes it at its next edge without logic between.
module downconverter (
  input  logic               clk_conv,
  input  logic               rst_conv_n,
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic               test_enable,
  input  logic [1:0]         mix_phase,
  input  logic [11:0]        aligned_sample,
  output logic signed [15:0] y1_odd,
  output logic signed [15:0] y1_even
);

  logic signed [11:0] history [1:7];
  logic               odd_output;
  logic               even_cycle;
  logic signed [11:0] center;
  logic signed [15:0] real_part;
  logic signed [11:0] inner_left;
  logic signed [11:0] inner_right;
  logic signed [11:0] outer_left;
  logic signed [11:0] outer_right;
  logic signed [17:0] inner_difference;
  logic signed [17:0] outer_difference;
  logic signed [17:0] folded_sum;
  logic signed [15:0] imaginary_part;
  logic signed [15:0] previous_q;
  logic signed [15:0] conv_odd;
  logic signed [15:0] conv_even;
  logic               even_clk;

  // sample history
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      for (int i = 1; i <= 7; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[1] <= aligned_sample;
      for (int i = 2; i <= 7; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // In an even conv cycle history[1] holds a[2m + 1]. mix_phase is
  // conv_cycle mod 4, and output m is odd where it is 0.
  // The phase is decoded a cycle ahead into registers of this path, because
  // the shared conv_cycle register would otherwise drive every operand
  // multiplexer of all four paths. Reset gives the values of conv cycle 0.
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      odd_output <= 1'b1;
      even_cycle <= 1'b1;
    end else begin
      odd_output <= (mix_phase == 2'd3);
      even_cycle <= mix_phase[0];
    end
  end

  // real part, 16 a[2m - 2] with the mixer's sign
  assign center = history[4];

  always_comb begin
    if (odd_output) begin
      real_part = {center, 4'd0};
    end else if (center == -12'sd2048) begin
      real_part = 16'sd32767;
    end else begin
      real_part = {-center, 4'd0};
    end
  end

  // imaginary part, 9 (a[2m - 3] - a[2m - 1]) + a[2m - 5] - a[2m + 1]
  // The mixer's sign swaps the operands of each difference.
  assign inner_left = odd_output ? history[5] : history[3];
  assign inner_right = odd_output ? history[3] : history[5];
  assign outer_left = odd_output ? history[7] : history[1];
  assign outer_right = odd_output ? history[1] : history[7];
  assign inner_difference = 18'(inner_left) - 18'(inner_right);
  assign outer_difference = 18'(outer_left) - 18'(outer_right);
  assign folded_sum = (inner_difference <<< 3) + inner_difference + outer_difference;

  always_comb begin
    if (folded_sum > 18'sd32767) begin
      imaginary_part = 16'sd32767;
    end else if (folded_sum < -18'sd32768) begin
      imaginary_part = -16'sd32768;
    end else begin
      imaginary_part = folded_sum[15:0];
    end
  end

  // Every gate here is also open while the reset of its registers is
  // asserted. A simulation that starts with a reset already low sees no falling
  // edge on it, and the registers then take their reset values only at a clock
  // edge, as the enable registers that the gates replace did.

  // end of an even conv cycle
  clock_gate u_even_gate (
    .clk(clk_conv),
    .enable(!rst_conv_n || even_cycle),
    .test_enable(test_enable),
    .gated_clk(even_clk)
  );

  // Q of the previous output
  always_ff @(posedge even_clk or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      previous_q <= '0;
    end else begin
      previous_q <= imaginary_part;
    end
  end

  // Word pair, I of y1(m) with Q of y1(m - 1) for an odd m, and the other
  // way round for an even m. clk_bb takes only the value loaded at the start
  // of an odd conv cycle, so the pair shares the gate of previous_q and holds
  // through the odd cycle's edge, which clk_bb never samples.
  always_ff @(posedge even_clk or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      conv_odd <= '0;
      conv_even <= '0;
    end else if (odd_output) begin
      conv_odd <= real_part;
      conv_even <= previous_q;
    end else begin
      conv_odd <= previous_q;
      conv_even <= real_part;
    end
  end

  // clk_bb capture
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      y1_odd <= '0;
      y1_even <= '0;
    end else begin
      y1_odd <= conv_odd;
      y1_even <= conv_even;
    end
  end

endmodule
