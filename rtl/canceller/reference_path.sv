// Reference words of both filters. The two delay-line streams are registered
// at the port, each only before a slot that reads it, and each slot's word is taken from SRAM A or B by the parity of
// its index, which follows from ref_parity and the slot. The forward word goes
// out as fwd_data and into the near shift register, the far words go to the
// far lanes and the LMS engine.
//
// Read schedule, in slots of the read frame n (negative slots are in frame
// n - 1), with S = min(FAR_TAPS, 16) - 1. A word issued at slot x is in the
// input register at slot x + 3.
//   low far words m(j) = index n - D - F - j, j = S + 2 down to 0: issued at
//   slots -8 to S - 6, one a slot, oldest first, but with m(1) and m(0)
//   in the opposite order when the next read frame's n - D - F has the same
//   parity. Lane 0 takes m(j) at slot S - j for tap j, after three pipeline
//   registers. The LMS engine takes m(j) on arrival as the reference of tap
//   j - 2.
//   high far words m(16 + j), j = 0 to FAR_TAPS - 15 (FAR_TAPS > 16 only):
//   issued at slots -2 to FAR_TAPS - 17. Lane 1 and the LMS engine take them
//   on arrival, lane 1 at slot 1 + j for tap 16 + j.
//   forward word u(n) = index n - D: issued at slot -4 when F + S is odd,
//   otherwise at slot -3, so that it never meets the low word on one SRAM.
// ref_parity[0] is the parity of n - D and ref_parity[1] that of n - D - F
// (1 selects SRAM B). The delay line presents them for read frame n from slot
// 7 of frame n - 1 to slot 6 of frame n.
module reference_path
  import ics_pkg::*;
(
  input  logic                          clk_mac,
  input  logic                          clk_bb,
  input  logic                          rst_mac_n,
  input  logic                          rst_bb_n,
  input  logic                          test_enable,
  input  logic [3:0]                    slot,
  input  logic                          frame_live,
  input  logic                          output_window,
  input  logic [1:0]                    ref_parity,
  input  logic [2*SAMPLE_WIDTH-1:0]     ref_a_data,
  input  logic [2*SAMPLE_WIDTH-1:0]     ref_b_data,
  output logic [2*OPERAND_WIDTH-1:0]    near_operand,
  output logic [2*OPERAND_WIDTH-1:0]    low_operand,
  output logic [2*OPERAND_WIDTH-1:0]    high_operand,
  output logic [2*OPERAND_WIDTH-1:0]    near_reference,
  output logic [2*OPERAND_WIDTH-1:0]    low_reference,
  output logic [2*SAMPLE_WIDTH-1:0]     fwd_data,
  output logic                          fwd_valid
);

  localparam int LOW_LAST = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam logic LOW_LAST_ODD = LOW_LAST % 2 == 1;
  localparam int NEAR_DEPTH = NEAR_OFFSET + NEAR_TAPS + 1;
  localparam int WORD_WIDTH = 2 * SAMPLE_WIDTH;
  localparam int OPERAND_PAIR = 2 * OPERAND_WIDTH;

  logic [WORD_WIDTH-1:0]   ref_a_q;
  logic [WORD_WIDTH-1:0]   ref_b_q;
  logic [1:0]              parity_q;
  logic [1:0]              parity_next;
  logic                    parity_current;

  // parity input register
  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      parity_q <= '0;
    end else begin
      parity_q <= ref_parity;
    end
  end

  // read frame parities
  // From the slot-11 edge parity_next belongs to the next read frame and
  // parity_current to this one; only the last low words of this frame, in
  // slots 11 and 12, still need parity_current. When the two read frames give
  // n - D - F the same parity, their low words would meet on one SRAM in
  // slots 8 and 9, so the delay line reads m(1) and m(0) of this frame in the
  // opposite order, and swap records it from the slot-10 edge.
  logic swap;
  logic swap_new;

  assign swap_new = LOW_LAST >= 14 && (parity_next[1] == parity_q[1]);

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      parity_next <= '0;
      parity_current <= 1'b0;
      swap <= 1'b0;
    end else begin
      if (slot == 4'd9) begin
        swap <= swap_new;
      end
      if (slot == 4'd10) begin
        parity_next <= parity_q;
        parity_current <= parity_next[1];
      end
    end
  end

  // stream selection
  // Consecutive low words alternate between the SRAMs, so the slot parity and
  // the parity of m(0) give the stream of each. The selects are decoded for
  // the coming slot from the values that the parity registers will hold then,
  // and registered, so that no decode sits in front of the operand rounding.
  logic [3:0]              upcoming;
  logic [1:0]              parity_next_up;
  logic                    parity_current_up;
  logic                    swap_up;
  logic                    low_present_up;
  logic                    low_b_up;
  logic                    lms_present_up;
  logic                    lms_b_up;
  logic                    high_present_up;
  logic                    high_b_up;
  logic                    forward_early_up;
  logic                    forward_here_up;
  logic                    pipe_swap_up;

  assign upcoming = slot + 4'd1;
  assign parity_next_up = (slot == 4'd10) ? parity_q : parity_next;
  assign parity_current_up = (slot == 4'd10) ? parity_next[1] : parity_current;
  assign swap_up = (slot == 4'd9) ? swap_new : swap;

  always_comb begin
    low_present_up = 1'b0;
    low_b_up = parity_next_up[1] ^ LOW_LAST_ODD ^ upcoming[0] ^ 1'b1;
    if (int'(upcoming) <= LOW_LAST - 3) begin
      low_present_up = 1'b1;
      if (upcoming >= 4'd11) begin
        low_b_up = parity_current_up ^ LOW_LAST_ODD ^ upcoming[0] ^ 1'b1;
      end
    end else if (upcoming >= 4'd13) begin
      low_present_up = 1'b1;
    end
    if (swap_up && (int'(upcoming) == LOW_LAST - 4 || int'(upcoming) == LOW_LAST - 3)) begin
      low_b_up = ~low_b_up;
    end

    lms_present_up = (int'(upcoming) <= LOW_LAST - 5) || (upcoming >= 4'd11);
    lms_b_up = parity_next_up[1] ^ LOW_LAST_ODD ^ upcoming[0] ^ 1'b1;

    high_present_up = (FAR_TAPS > 16) && (upcoming >= 4'd1) && (int'(upcoming) <= FAR_TAPS - 14);
    high_b_up = parity_next_up[1] ^ upcoming[0] ^ 1'b1;

    forward_early_up = parity_next_up[0] ^ parity_next_up[1] ^ LOW_LAST_ODD;
    forward_here_up = forward_early_up ? (upcoming == 4'd15) : (upcoming == 4'd0);

    pipe_swap_up = swap_up && (int'(upcoming) == LOW_LAST - 2);
  end

  // stream input registers
  // Each stream is read only in the slots whose selects pick it, and the
  // selects of the coming slot are the ones decoded above. So a stream
  // register loads only before a slot that reads it, and every word that a
  // select picks is the one it took before. The other slots see no
  // difference, because their select picks the other stream or zero.
  // Every gate of this module is also open while its registers' reset is
  // asserted, because a simulation whose reset is low from time zero has no
  // falling edge to clear them.
  logic                    a_wanted_up;
  logic                    b_wanted_up;
  logic                    a_clk;
  logic                    b_clk;

  assign a_wanted_up = (low_present_up && !low_b_up) || (lms_present_up && !lms_b_up)
                    || (high_present_up && !high_b_up) || (forward_here_up && !parity_next_up[0]);
  assign b_wanted_up = (low_present_up && low_b_up) || (lms_present_up && lms_b_up)
                    || (high_present_up && high_b_up) || (forward_here_up && parity_next_up[0]);

  clock_gate u_a_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || a_wanted_up),
    .test_enable(test_enable),
    .gated_clk(a_clk)
  );

  clock_gate u_b_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || b_wanted_up),
    .test_enable(test_enable),
    .gated_clk(b_clk)
  );

  always_ff @(posedge a_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      ref_a_q <= '0;
    end else begin
      ref_a_q <= ref_a_data;
    end
  end

  always_ff @(posedge b_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      ref_b_q <= '0;
    end else begin
      ref_b_q <= ref_b_data;
    end
  end

  // stream selects
  logic                    low_present;
  logic                    low_b;
  logic                    lms_present;
  logic                    lms_b;
  logic                    high_present;
  logic                    high_b;
  logic                    forward_here;
  logic                    forward_b;
  logic                    pipe_swap;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_present <= 1'b0;
      low_b <= 1'b0;
      lms_present <= 1'b0;
      lms_b <= 1'b0;
      high_present <= 1'b0;
      high_b <= 1'b0;
      forward_here <= 1'b0;
      forward_b <= 1'b0;
      pipe_swap <= 1'b0;
    end else begin
      low_present <= low_present_up;
      low_b <= low_b_up;
      lms_present <= lms_present_up;
      lms_b <= lms_b_up;
      high_present <= high_present_up;
      high_b <= high_b_up;
      forward_here <= forward_here_up;
      forward_b <= parity_next_up[0];
      pipe_swap <= pipe_swap_up;
    end
  end

  logic [WORD_WIDTH-1:0]   low_word;
  logic [WORD_WIDTH-1:0]   lms_word;
  logic [WORD_WIDTH-1:0]   high_word;
  logic [WORD_WIDTH-1:0]   forward_word;

  assign low_word = !low_present ? '0 : (low_b ? ref_b_q : ref_a_q);
  assign lms_word = !lms_present ? '0 : (lms_b ? ref_b_q : ref_a_q);
  assign high_word = !high_present ? '0 : (high_b ? ref_b_q : ref_a_q);
  assign forward_word = forward_b ? ref_b_q : ref_a_q;

  // lane 0 pipeline
  // After a swap m(1) is one stage behind m(0), so it overtakes m(0) into
  // the last stage while m(0) waits a slot.
  logic [OPERAND_PAIR-1:0]         low_rounded;
  logic [2:0][OPERAND_PAIR-1:0]    low_pipe;

  operand_round u_low_round (
    .word(low_word),
    .operand(low_rounded)
  );

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_pipe <= '0;
    end else if (pipe_swap) begin
      low_pipe <= {low_pipe[0], low_pipe[1], low_rounded};
    end else begin
      low_pipe <= {low_pipe[1:0], low_rounded};
    end
  end

  assign low_operand = low_pipe[2];

  // LMS and lane 1 operands on arrival
  operand_round u_lms_round (
    .word(lms_word),
    .operand(low_reference)
  );

  operand_round u_high_round (
    .word(high_word),
    .operand(high_operand)
  );

  // forward word
  // It is held from its arrival at the slot-0 or slot-1 edge for a whole frame.
  // The near shift register takes the previous one at the frame end.
  logic [WORD_WIDTH-1:0]   forward_hold;
  logic [OPERAND_PAIR-1:0] forward_rounded;
  logic                    forward_clk;

  clock_gate u_forward_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || forward_here),
    .test_enable(test_enable),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      forward_hold <= '0;
    end else begin
      forward_hold <= forward_word;
    end
  end

  operand_round u_forward_round (
    .word(forward_hold),
    .operand(forward_rounded)
  );

  // near shift register
  // In frame n entry i holds u(n - 1 - i). It shifts once a frame, so its
  // clock is gated rather than every bit given a hold multiplexer.
  logic [NEAR_DEPTH-1:0][OPERAND_PAIR-1:0] near_shift;
  logic                                    shift_clk;

  clock_gate u_shift_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd15),
    .test_enable(test_enable),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      near_shift <= '0;
    end else begin
      near_shift <= {near_shift[NEAR_DEPTH-2:0], forward_rounded};
    end
  end

  // near operands
  // The filter reads u(n - N0 - k) in slot k. The LMS engine takes
  // u(t - 2 - N0 - k) five slots before it writes tap k in slot k of frame t,
  // which for taps 0 to 4 is in slots 11 to 15 of frame t - 1.
  always_comb begin
    near_operand = '0;
    near_reference = '0;
    for (int k = 0; k < NEAR_TAPS; k++) begin
      if (int'(slot) == k) begin
        near_operand = near_shift[NEAR_OFFSET + k - 1];
      end
    end
    for (int c = 0; c < 16; c++) begin
      if (int'(slot) == c) begin
        near_reference = near_shift[c <= 10 ? NEAR_OFFSET + c + 6 : NEAR_OFFSET + c - 11];
      end
    end
  end

  // clk_bb output registers
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk_bb),
    .enable(!rst_bb_n || output_window),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      fwd_data <= '0;
    end else begin
      fwd_data <= forward_hold;
    end
  end

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= output_window && frame_live;
    end
  end

endmodule
