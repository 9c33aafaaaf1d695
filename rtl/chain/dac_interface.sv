// DAC port of one path. The transmit stream is delayed by the path's phase p
// before the port registers, which restores the converter's phase and makes
// the ADC-to-DAC latency the same for every p. Once the ADC side has locked
// p, the delay stages beyond p stop their clocks.
module dac_interface (
  input  logic        clk_conv,
  input  logic        rst_conv_n,
  input  logic        test_enable,
  input  logic [2:0]  conv_cycle,
  input  logic        locked,
  input  logic [2:0]  phase,
  input  logic        aligned,
  input  logic [11:0] tx_sample,
  input  logic        tx_sample_valid,
  output logic [11:0] dac_data,
  output logic        dac_valid
);

  logic        transmit_aligned;
  logic        sample_valid;
  wire  [12:0] delay_line [0:7];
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

  // Every gate here is also open while the reset of its registers is
  // asserted. A simulation that starts with a reset already low sees no falling
  // edge on it, and the registers then take their reset values only at a clock
  // edge, as the enable registers that the gates replace did.

  // phase delay
  // Every stage shifts until the lock, because the stages up to p must hold
  // the stream when the tap moves to p. Stage i is never read after that
  // unless p is at least i.
  assign delay_line[0] = {sample_valid, tx_sample};

  for (genvar i = 1; i <= 7; i++) begin : g_stage
    logic        stage_clk;
    logic [12:0] word;

    clock_gate u_gate (
      .clk(clk_conv),
      .enable(!rst_conv_n || !locked || phase >= 3'(i)),
      .test_enable(test_enable),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_conv_n) begin
      if (!rst_conv_n) begin
        word <= '0;
      end else begin
        word <= delay_line[i - 1];
      end
    end

    assign delay_line[i] = word;
  end

  always_comb begin
    case (phase)
      3'd0: tap_word = delay_line[0];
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
