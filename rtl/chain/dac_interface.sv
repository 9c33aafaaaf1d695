// DAC port of one path. The transmit stream is delayed by the path's phase p
// before the port registers, which restores the converter's phase and makes
// the ADC-to-DAC latency the same for every p.
module dac_interface (
  input  logic        clk_conv,
  input  logic        rst_conv_n,
  input  logic [2:0]  conv_cycle,
  input  logic [2:0]  phase,
  input  logic        aligned,
  input  logic [11:0] tx_sample,
  input  logic        tx_sample_valid,
  output logic [11:0] dac_data,
  output logic        dac_valid
);

  logic        transmit_aligned;
  logic        sample_valid;
  logic [12:0] delay_line [1:7];
  logic [12:0] tap_word;

  // The transmit stream starts a frame in conv_cycle 7, so the path counts
  // as aligned from there. The valid flag then passes through the phase
  // delay with the data, which makes it rise on the first word of a frame at
  // the same distance from the first ADC word for every phase.
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      transmit_aligned <= 1'b0;
    end else if (aligned && conv_cycle == 3'd6) begin
      transmit_aligned <= 1'b1;
    end
  end

  assign sample_valid = tx_sample_valid && transmit_aligned;

  // phase delay
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      for (int i = 1; i <= 7; i++) begin
        delay_line[i] <= '0;
      end
    end else begin
      delay_line[1] <= {sample_valid, tx_sample};
      for (int i = 2; i <= 7; i++) begin
        delay_line[i] <= delay_line[i - 1];
      end
    end
  end

  always_comb begin
    case (phase)
      3'd0: tap_word = {sample_valid, tx_sample};
      3'd1: tap_word = delay_line[1];
      3'd2: tap_word = delay_line[2];
      3'd3: tap_word = delay_line[3];
      3'd4: tap_word = delay_line[4];
      3'd5: tap_word = delay_line[5];
      3'd6: tap_word = delay_line[6];
      default: tap_word = delay_line[7];
    endcase
  end

  // port registers
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_data <= tap_word[11:0];
      dac_valid <= tap_word[12];
    end
  end

endmodule
