// ADC capture and frame alignment of one path. The port registers take the
// converter's word every clk_conv cycle. The conv_cycle of the first valid
// word after reset is the path's phase p, and the stream is delayed by 8 - p
// cycles so that this word reaches aligned_sample at conv_cycle 0. A word
// with valid low after that point enters as zero and sets valid_gap. Once the
// phase is locked, the delay stages beyond the tap stop their clocks.
module adc_interface (
  input  logic        clk_conv,
  input  logic        rst_conv_n,
  input  logic        test_enable,
  input  logic [2:0]  conv_cycle,
  input  logic [11:0] adc_data,
  input  logic        adc_valid,
  output logic [11:0] aligned_sample,
  output logic        aligned,
  output logic        locked,
  output logic [2:0]  phase,
  output logic        valid_gap
);

  logic [11:0] port_data;
  logic        port_valid;
  logic [11:0] sample;
  logic        started;
  wire  [12:0] delay_line [0:7];
  logic [2:0]  select_phase;
  logic [2:0]  tap;
  logic [12:0] tap_word;

  // port registers
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      port_data <= '0;
      port_valid <= 1'b0;
    end else begin
      port_data <= adc_data;
      port_valid <= adc_valid;
    end
  end

  // phase of the first valid word
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      locked <= 1'b0;
      phase <= 3'd0;
    end else if (port_valid && !locked) begin
      locked <= 1'b1;
      phase <= conv_cycle;
    end
  end

  // gap status
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      valid_gap <= 1'b0;
    end else if (locked && !port_valid) begin
      valid_gap <= 1'b1;
    end
  end

  // Each word carries a started flag, which marks the aligned stream from
  // a[0] on, gaps included.
  assign sample = port_valid ? port_data : 12'd0;
  assign started = port_valid || locked;
  assign delay_line[0] = {started, sample};

  // Every gate here is also open while the reset of its registers is
  // asserted. A simulation that starts with a reset already low sees no falling
  // edge on it, and the registers then take their reset values only at a clock
  // edge, as the enable registers that the gates replace did.

  // Stage i is read only while the tap is at i or beyond, which after the
  // lock is fixed at 7 - phase until the next reset.
  for (genvar i = 1; i <= 7; i++) begin : g_stage
    logic        stage_clk;
    logic [12:0] word;

    clock_gate u_gate (
      .clk(clk_conv),
      .enable(!rst_conv_n || !locked || phase <= 3'(7 - i)),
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

  // The first word sits in the port register while its phase is loaded, so
  // the tap follows conv_cycle until the phase is locked.
  assign select_phase = locked ? phase : conv_cycle;
  assign tap = 3'd7 - select_phase;

  always_comb begin
    case (tap)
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

  // aligned output
  always_ff @(posedge clk_conv or negedge rst_conv_n) begin
    if (!rst_conv_n) begin
      aligned_sample <= '0;
      aligned <= 1'b0;
    end else begin
      aligned_sample <= tap_word[11:0];
      aligned <= tap_word[12];
    end
  end

endmodule
