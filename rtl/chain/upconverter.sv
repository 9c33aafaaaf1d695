// First half-band interpolator and fs/4 mix to real of the transmit chain.
// The mix keeps only I of the even outputs and Q of the odd ones, so each
// clk_bb cycle filters one I value and passes one Q value, rounds both to
// 12 bits and registers the pair. The clk_conv register takes the first
// word of the pair in the middle of the clk_bb cycle and the second at its
// end, through one multiplexer.
module upconverter (
  input  logic               clk_bb,
  input  logic               rst_bb_n,
  input  logic               bb_odd,
  input  logic               clk_conv,
  input  logic               rst_conv_n,
  input  logic               conv_odd,
  input  logic signed [15:0] tx_i,
  input  logic signed [15:0] tx_q,
  input  logic               tx_valid,
  output logic [11:0]        tx_sample,
  output logic               tx_sample_valid
);

  logic signed [15:0] history_i [1:3];
  logic signed [20:0] pair_outer;
  logic signed [20:0] pair_inner;
  logic signed [20:0] folded_sum;
  logic signed [20:0] rounded_i;
  logic signed [15:0] filtered_i;
  logic               even_output;
  logic signed [16:0] mixed_even;
  logic signed [16:0] mixed_odd;
  logic signed [16:0] rounded_even;
  logic signed [16:0] rounded_odd;
  logic [11:0]        dac_even;
  logic [11:0]        dac_odd;
  logic [11:0]        pair_even;
  logic [11:0]        pair_odd;
  logic               pair_valid;

  // I history of z2
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      for (int i = 1; i <= 3; i++) begin
        history_i[i] <= '0;
      end
    end else begin
      history_i[1] <= tx_i;
      for (int i = 2; i <= 3; i++) begin
        history_i[i] <= history_i[i - 1];
      end
    end
  end

  // even outputs, taps -1 0 9 16 9 0 -1 on the zero-stuffed stream
  assign pair_outer = 21'(tx_i) + 21'(history_i[3]);
  assign pair_inner = 21'(history_i[1]) + 21'(history_i[2]);
  assign folded_sum = (pair_inner <<< 3) + pair_inner - pair_outer;
  assign rounded_i = (folded_sum + 21'sd8) >>> 4;

  always_comb begin
    if (rounded_i > 21'sd32767) begin
      filtered_i = 16'sd32767;
    end else if (rounded_i < -21'sd32768) begin
      filtered_i = -16'sd32768;
    end else begin
      filtered_i = rounded_i[15:0];
    end
  end

  // mix, I and -Q for an even z2 index (even bb_cycle), -I and Q for odd
  assign even_output = !bb_odd;
  assign mixed_even = even_output ? 17'(filtered_i) : -17'(filtered_i);
  assign mixed_odd = even_output ? -17'(tx_q) : 17'(tx_q);
  assign rounded_even = (mixed_even + 17'sd8) >>> 4;
  assign rounded_odd = (mixed_odd + 17'sd8) >>> 4;

  always_comb begin
    if (rounded_even > 17'sd2047) begin
      dac_even = 12'h7ff;
    end else begin
      dac_even = rounded_even[11:0];
    end
    if (rounded_odd > 17'sd2047) begin
      dac_odd = 12'h7ff;
    end else begin
      dac_odd = rounded_odd[11:0];
    end
  end

  // pair register
  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      pair_even <= '0;
      pair_odd <= '0;
      pair_valid <= 1'b0;
    end else begin
      pair_even <= dac_even;
      pair_odd <= dac_odd;
      pair_valid <= tx_valid;
    end
  end

  // clk_conv output, even word after an even conv cycle, odd word after an odd one
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      tx_sample <= '0;
      tx_sample_valid <= 1'b0;
    end else begin
      tx_sample <= conv_odd ? pair_odd : pair_even;
      tx_sample_valid <= pair_valid;
    end
  end

endmodule
