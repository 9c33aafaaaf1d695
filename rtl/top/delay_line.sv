// Delay line of one path: 1,024 complex samples in two SRAMs, even indexes in
// SRAM A and odd ones in SRAM B at address index / 2. The residual e(n) is
// written on clk_bb at the slot-12 edge of frame n + 1. Reads run on clk_mac
// on the schedule below, each read registered beside its SRAM, and a read of
// an index that was not written since the reset returns zero.
//
// Read schedule, in slots of the read frame n (negative slots are in frame
// n - 1), with S = min(FAR_TAPS, 16) - 1 and m(j) = index n - D - F - j:
//   low far words m(S + 2) to m(0), one a slot in slots -8 to S - 6
//   high far words m(16) to m(FAR_TAPS + 1) in slots -2 to FAR_TAPS - 17,
//   only when FAR_TAPS > 16
//   forward word n - D in slot -4 when F + S is odd, otherwise in slot -3
// A word read in slot x reaches ref_a_data or ref_b_data in slot x + 2.
// Within each stream the index steps by one a slot, so the streams alternate
// between the SRAMs, and the offsets above put the low and high words of one
// slot on different SRAMs and give the forward word a free SRAM. The low words
// of two read frames meet in slots 8 and 9, again on different SRAMs.
//
// D and F are taken from the clk_bb shadows at the slot-6 edge of frame n - 1,
// before the first read for frame n, so every read of one frame uses one
// setting. ref_parity gives the parities of n - D (bit 0) and n - D - F
// (bit 1) from slot 7 of frame n - 1 to slot 6 of frame n; 1 means SRAM B.
module delay_line
  import ics_pkg::*;
(
  input  logic                      clk_mac,
  input  logic                      clk_bb,
  input  logic                      rst_mac_n,
  input  logic                      rst_bb_n,
  input  logic [3:0]                slot,
  input  logic [SETTING_WIDTH-1:0]  d_setting,
  input  logic [SETTING_WIDTH-1:0]  f_setting,
  input  logic [31:0]               res_data,
  input  logic                      res_valid,
  output logic [31:0]               ref_a_data,
  output logic [31:0]               ref_b_data,
  output logic [1:0]                ref_parity
);

  localparam int LOW_LAST = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam int IW = SETTING_WIDTH + 1;
  localparam logic [IW-1:0] LOW_AGE = IW'(LOW_LAST + 2);
  localparam logic [IW-1:0] HIGH_AGE = IW'(16);

  // write port
  logic [SETTING_WIDTH-1:0] write_index;

  always_ff @(posedge clk_bb or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      write_index <= '0;
    end else if (res_valid) begin
      write_index <= write_index + 1'b1;
    end
  end

  // frame count
  // One sample is written a frame from frame 1 on, so the frame number n of a
  // read frame tells which indexes hold samples: an index below 0 was never
  // written. The count stops mattering once it passes 1,024, which filled
  // records.
  logic [SETTING_WIDTH-1:0] frame_number;
  logic                     running;
  logic                     filled;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      frame_number <= '0;
      running <= 1'b0;
      filled <= 1'b0;
    end else begin
      if (slot == 4'd0) begin
        running <= 1'b1;
      end
      if (slot == 4'd15 && running) begin
        frame_number <= frame_number + 1'b1;
        if (&frame_number) begin
          filled <= 1'b1;
        end
      end
    end
  end

  // settings of the next read frame
  logic [SETTING_WIDTH-1:0] d_frame;
  logic [SETTING_WIDTH-1:0] f_frame;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      d_frame <= SETTING_WIDTH'(D_DEFAULT);
      f_frame <= SETTING_WIDTH'(F_DEFAULT);
    end else if (slot == 4'd5) begin
      d_frame <= d_setting;
      f_frame <= f_setting;
    end
  end

  // read frame bases
  // Indexes carry a sign bit: n - age is negative before the word was written.
  // Two banks alternate by read frame, because the low words of two read
  // frames are read together in slots 8 and 9.
  logic [IW-1:0] next_number;
  logic [IW-1:0] delay_total;
  logic [1:0][IW-1:0] low_base;
  logic [1:0][IW-1:0] high_base;
  logic [1:0][IW-1:0] forward_index;
  logic [1:0]         forward_early;
  logic [1:0]         bank_filled;
  logic [1:0]         bank_loaded;

  assign next_number = {1'b0, frame_number + 1'b1};
  assign delay_total = IW'(d_frame) + IW'(f_frame);

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_base <= {2{1'b1, {SETTING_WIDTH{1'b0}}}};
      high_base <= {2{1'b1, {SETTING_WIDTH{1'b0}}}};
      forward_index <= {2{1'b1, {SETTING_WIDTH{1'b0}}}};
      forward_early <= '0;
      bank_filled <= '0;
      bank_loaded <= '0;
      ref_parity <= '0;
    end else if (slot == 4'd6) begin
      low_base[~frame_number[0]] <= next_number - delay_total - LOW_AGE;
      high_base[~frame_number[0]] <= next_number - delay_total - HIGH_AGE;
      forward_index[~frame_number[0]] <= next_number - IW'(d_frame);
      forward_early[~frame_number[0]] <= f_frame[0] ^ LOW_LAST[0];
      bank_filled[~frame_number[0]] <= filled || (&frame_number);
      bank_loaded[~frame_number[0]] <= 1'b1;
      ref_parity <= {next_number[0] ^ delay_total[0], next_number[0] ^ d_frame[0]};
    end
  end

  // read requests for the next slot
  // bank current is the read frame of that slot, bank next the one after.
  // Read frame 0 has no bank and no reads, because all its words are
  // unwritten.
  logic [3:0]    issue_slot;
  logic          current;
  logic [4:0]    request;
  logic [4:0][IW-1:0] index;

  assign issue_slot = slot + 4'd1;
  assign current = frame_number[0] ^ (slot == 4'd15);

  always_comb begin
    request = '0;
    index = '0;

    // low words of this read frame
    if (bank_loaded[current] && int'(issue_slot) <= LOW_LAST - 6) begin
      request[0] = 1'b1;
      index[0] = low_base[current] + IW'(issue_slot) + IW'(8);
    end

    // low words of the next read frame
    if (bank_loaded[~current] && issue_slot >= 4'd8) begin
      request[1] = 1'b1;
      index[1] = low_base[~current] + IW'(issue_slot) - IW'(8);
    end

    // high words of this read frame
    if (bank_loaded[current] && FAR_TAPS > 16 && int'(issue_slot) <= FAR_TAPS - 17) begin
      request[2] = 1'b1;
      index[2] = high_base[current] - IW'(issue_slot) - IW'(2);
    end

    // high words of the next read frame
    if (bank_loaded[~current] && FAR_TAPS > 16 && issue_slot >= 4'd14) begin
      request[3] = 1'b1;
      index[3] = high_base[~current] - IW'(issue_slot) + IW'(14);
    end

    // forward word of the next read frame
    if (bank_loaded[~current] && issue_slot == (forward_early[~current] ? 4'd12 : 4'd13)) begin
      request[4] = 1'b1;
      index[4] = forward_index[~current];
    end
  end

  // route to the SRAMs
  logic                      read_a;
  logic                      read_b;
  logic                      written_a;
  logic                      written_b;
  logic [8:0]                address_a;
  logic [8:0]                address_b;
  logic [2:0]                count_a;
  logic [2:0]                count_b;
  logic [4:0]                request_filled;

  assign request_filled = {bank_filled[~current], bank_filled[~current], bank_filled[current], bank_filled[~current], bank_filled[current]};

  always_comb begin
    read_a = 1'b0;
    read_b = 1'b0;
    written_a = 1'b0;
    written_b = 1'b0;
    address_a = '0;
    address_b = '0;
    count_a = '0;
    count_b = '0;
    for (int r = 0; r < 5; r++) begin
      if (request[r] && !index[r][0]) begin
        read_a = 1'b1;
        written_a = request_filled[r] || !index[r][IW-1];
        address_a = index[r][9:1];
        count_a = count_a + 1'b1;
      end
      if (request[r] && index[r][0]) begin
        read_b = 1'b1;
        written_b = request_filled[r] || !index[r][IW-1];
        address_b = index[r][9:1];
        count_b = count_b + 1'b1;
      end
    end
  end

  one_read_per_sram : assert property (@(posedge clk_mac) disable iff (!rst_mac_n)
    count_a <= 3'd1 && count_b <= 3'd1);

  // read address registers
  logic       enable_a;
  logic       enable_b;
  logic [8:0] read_address_a;
  logic [8:0] read_address_b;
  logic       data_valid_a;
  logic       data_valid_b;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      read_address_a <= '0;
      read_address_b <= '0;
      data_valid_a <= 1'b0;
      data_valid_b <= 1'b0;
    end else begin
      enable_a <= read_a && written_a;
      enable_b <= read_b && written_b;
      read_address_a <= address_a;
      read_address_b <= address_b;
      data_valid_a <= enable_a;
      data_valid_b <= enable_b;
    end
  end

  // SRAMs
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  sram_2p_512x32 u_sram_a (
    .write_clk(clk_bb),
    .write_enable(res_valid && !write_index[0]),
    .write_address(write_index[SETTING_WIDTH-1:1]),
    .write_data(res_data),
    .read_clk(clk_mac),
    .read_enable(enable_a),
    .read_address(read_address_a),
    .read_data(read_data_a)
  );

  sram_2p_512x32 u_sram_b (
    .write_clk(clk_bb),
    .write_enable(res_valid && write_index[0]),
    .write_address(write_index[SETTING_WIDTH-1:1]),
    .write_data(res_data),
    .read_clk(clk_mac),
    .read_enable(enable_b),
    .read_address(read_address_b),
    .read_data(read_data_b)
  );

  // read registers beside the SRAMs
  // An unwritten or idle read loads zero, which costs one AND gate after the
  // SRAM output.
  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      ref_a_data <= '0;
      ref_b_data <= '0;
    end else begin
      ref_a_data <= data_valid_a ? read_data_a : '0;
      ref_b_data <= data_valid_b ? read_data_b : '0;
    end
  end

endmodule
