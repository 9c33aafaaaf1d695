// Delay line of one path: 1,024 complex samples in two SRAMs, even indexes in
// SRAM A and odd ones in SRAM B at address index / 2. In the base
// configuration the SRAMs are two-port and the residual e(n) is written on
// clk_bb at the slot-12 edge of frame n + 1. Reads run on clk_mac on the
// schedule below, each read registered beside its SRAM, and a read of an
// index that was not written since the reset returns zero.
//
// With ICS_SINGLE_PORT defined the SRAMs are single-port and the write moves
// to clk_mac, into the edges that the read schedule leaves free (see the
// single-port write below). Reads, ports and timing at the ports are the
// base's, cycle for cycle.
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
// slot on different SRAMs and give the forward word a free SRAM.
//
// The low words of two read frames meet in slots 8 and 9. Their indexes
// differ by an odd number only while D + F keeps its parity, so after an
// apply that changes it the last two low words of the older frame, m(1) and
// m(0), are read in the opposite order. The partition sees the same parities
// on ref_parity and swaps them back.
//
// D and F are taken from the clk_bb shadows at the slot-5 edge of frame
// n - 1, before the first read for frame n, so every read of one frame uses
// one setting. ref_parity gives the parities of n - D (bit 0) and n - D - F
// (bit 1) from slot 7 of frame n - 1 to slot 6 of frame n; 1 means SRAM B.
//
// The delay line keeps its own slot counter, locked by frame_start, and
// decodes each read two slots ahead, the stream indexes in one slot and the
// SRAM address registers in the next.
module delay_line
  import ics_pkg::*;
(
  input  logic                      clk_mac,
  input  logic                      clk_bb,
  input  logic                      rst_mac_n,
  input  logic                      rst_bb_n,
  input  logic                      test_enable,
  input  logic                      test_mode,
  input  logic                      frame_start,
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
  localparam bit STREAMS_MEET = LOW_LAST - 6 >= 8;
  localparam int STREAMS = 5;

  // Every gate here is also open while the reset of its registers is
  // asserted. A simulation that starts with a reset already low sees no falling
  // edge on it, and the registers then take their reset values only at a clock
  // edge, as the enable registers that the gates replace did.

`ifndef ICS_SINGLE_PORT
  // write port on clk_bb
  logic [SETTING_WIDTH-1:0] write_index;
  logic                     write_clk;

  clock_gate u_write_gate (
    .clk(clk_bb),
    .enable(!rst_bb_n || res_valid),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_bb_n) begin
    if (!rst_bb_n) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 1'b1;
    end
  end
`endif

  // local slot and issue slot
  // frame_start is high in the frame counter's slot 15, so its register is
  // high in slot 0. The issue slot runs two slots ahead, and the issue frame
  // starts two slots before the frame.
  logic       frame_start_q;
  logic [3:0] slot;
  logic [3:0] issue_slot;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      frame_start_q <= 1'b0;
      slot <= 4'd15;
      issue_slot <= 4'd1;
    end else begin
      frame_start_q <= frame_start;
      if (frame_start_q) begin
        slot <= 4'd1;
        issue_slot <= 4'd3;
      end else begin
        slot <= slot + 4'd1;
        issue_slot <= issue_slot + 4'd1;
      end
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
  logic                     frame_clk;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      running <= 1'b0;
    end else if (slot == 4'd0) begin
      running <= 1'b1;
    end
  end

  clock_gate u_frame_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || (slot == 4'd15 && running)),
    .test_enable(test_enable),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      frame_number <= '0;
      filled <= 1'b0;
    end else begin
      frame_number <= frame_number + 1'b1;
      if (&frame_number) begin
        filled <= 1'b1;
      end
    end
  end

  // settings of the next read frame
  // The shadows change at the slot-4 edge, and the copy follows one slot
  // later, so the bases are ready for the first decode of the next frame.
  logic [SETTING_WIDTH-1:0] d_frame;
  logic [SETTING_WIDTH-1:0] f_frame;
  logic                     setting_clk;

  clock_gate u_setting_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd4),
    .test_enable(test_enable),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      d_frame <= SETTING_WIDTH'(D_DEFAULT);
      f_frame <= SETTING_WIDTH'(F_DEFAULT);
    end else begin
      d_frame <= d_setting;
      f_frame <= f_setting;
    end
  end

  // read frame bases
  // Indexes carry a sign bit: n - age is negative before the word was written.
  // The bases of the next read frame are loaded at the slot-6 edge, and they
  // become those of the issue frame when it starts, two slots before the
  // frame. Read frame 0 is never loaded and has no reads, because all its
  // words are unwritten.
  logic [IW-1:0] next_number;
  logic [IW-1:0] delay_total;
  logic [IW-1:0] low_base_next;
  logic [IW-1:0] high_base_next;
  logic [IW-1:0] forward_index;
  logic          forward_early;
  logic          filled_next;
  logic          loaded_next;
  logic [IW-1:0] low_base_issue;
  logic [IW-1:0] high_base_issue;
  logic          filled_issue;
  logic          loaded_issue;
  logic          next_clk;
  logic          issue_clk;

  assign next_number = {1'b0, frame_number + 1'b1};
  assign delay_total = IW'(d_frame) + IW'(f_frame);

  clock_gate u_next_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd5),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_base_next <= {1'b1, {SETTING_WIDTH{1'b0}}};
      high_base_next <= {1'b1, {SETTING_WIDTH{1'b0}}};
      forward_index <= {1'b1, {SETTING_WIDTH{1'b0}}};
      forward_early <= 1'b0;
      filled_next <= 1'b0;
      loaded_next <= 1'b0;
    end else begin
      low_base_next <= next_number - delay_total - LOW_AGE;
      high_base_next <= next_number - delay_total - HIGH_AGE;
      forward_index <= next_number - IW'(d_frame);
      forward_early <= f_frame[0] ^ LOW_LAST[0];
      filled_next <= filled || (&frame_number);
      loaded_next <= 1'b1;
    end
  end

  clock_gate u_issue_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || issue_slot == 4'd15),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      low_base_issue <= {1'b1, {SETTING_WIDTH{1'b0}}};
      high_base_issue <= {1'b1, {SETTING_WIDTH{1'b0}}};
      filled_issue <= 1'b0;
      loaded_issue <= 1'b0;
    end else begin
      low_base_issue <= low_base_next;
      high_base_issue <= high_base_next;
      filled_issue <= filled_next;
      loaded_issue <= loaded_next;
    end
  end

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      ref_parity <= '0;
    end else if (slot == 4'd6) begin
      ref_parity <= {next_number[0] ^ delay_total[0], next_number[0] ^ d_frame[0]};
    end
  end

  // swap of the last two low words of the issue frame
  // The next read frame's base has the parity of n + 1 - D - F - age from the
  // slot-5 edge on, one slot before the first swapped word is decoded. The
  // swapped words are m(0) and m(1) of the issue frame, taken from their own
  // adders so that the swap only selects after the sums.
  logic          swap;
  logic [IW-1:0] low_sum;
  logic [IW-1:0] first_word;
  logic [IW-1:0] last_word;

  assign swap = STREAMS_MEET
      && !(low_base_issue[0] ^ next_number[0] ^ d_frame[0] ^ f_frame[0] ^ LOW_AGE[0]);
  assign low_sum = low_base_issue + IW'(issue_slot) + IW'(8);
  assign first_word = low_base_issue + IW'(LOW_LAST + 1);
  assign last_word = low_base_issue + IW'(LOW_LAST + 2);

  // stream decode for the issue slot
  // Streams: 0 low words of the issue frame, 1 low words of the next read
  // frame, 2 and 3 the high words of both, 4 the forward word of the next.
  logic [STREAMS-1:0]           request;
  logic [STREAMS-1:0][IW-1:0]   index;
  logic [STREAMS-1:0]           request_filled;

  always_comb begin
    request = '0;
    index = '0;

    if (loaded_issue && int'(issue_slot) <= LOW_LAST - 6) begin
      request[0] = 1'b1;
      if (swap && int'(issue_slot) == LOW_LAST - 7) begin
        index[0] = last_word;
      end else if (swap && int'(issue_slot) == LOW_LAST - 6) begin
        index[0] = first_word;
      end else begin
        index[0] = low_sum;
      end
    end

    if (loaded_next && issue_slot >= 4'd8) begin
      request[1] = 1'b1;
      index[1] = low_base_next + IW'(issue_slot - 4'd8);
    end

    if (loaded_issue && FAR_TAPS > 16 && int'(issue_slot) <= FAR_TAPS - 17) begin
      request[2] = 1'b1;
      index[2] = high_base_issue - IW'(issue_slot) - IW'(2);
    end

    if (loaded_next && FAR_TAPS > 16 && issue_slot >= 4'd14) begin
      request[3] = 1'b1;
      index[3] = high_base_next - IW'(issue_slot) + IW'(14);
    end

    if (loaded_next && issue_slot == (forward_early ? 4'd12 : 4'd13)) begin
      request[4] = 1'b1;
      index[4] = forward_index;
    end
  end

  assign request_filled = {filled_next, filled_next, filled_issue, filled_next, filled_issue};

  // Two requests for one SRAM in one slot would leave one read unserved.
  logic [2:0] count_a;
  logic [2:0] count_b;

  always_comb begin
    count_a = '0;
    count_b = '0;
    for (int r = 0; r < STREAMS; r++) begin
      if (request[r] && !index[r][0]) begin
        count_a = count_a + 1'b1;
      end
      if (request[r] && index[r][0]) begin
        count_b = count_b + 1'b1;
      end
    end
  end

  // The checks start with the first reset after power-up or a test mode,
  // because before it the state is whatever power-up or the scan load gave.
  // They are off in the test modes, where clk_test drives every clock root and
  // the frame schedule does not hold. This flag feeds the assertions alone, so
  // synthesis removes it.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk_mac) begin
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (!rst_mac_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_read_per_sram : assert property (@(posedge clk_mac) disable iff (!rst_mac_n || !reset_seen || test_mode)
    count_a <= 3'd1 && count_b <= 3'd1);

  // stream registers
  // A read is live when its word was written since the reset. Only live reads
  // enable an SRAM, and the others load zero into the port.
  // A stream's SRAM flag and address load only on its own request. They are
  // read only while its live bit is set, which that same request loads, so
  // the value held in other slots never reaches an SRAM. The high streams
  // exist only above 16 far taps.
  localparam logic [STREAMS-1:0] STREAM_USED = {1'b1, {2{FAR_TAPS > 16}}, 2'b11};

  logic [STREAMS-1:0]           live;
  wire  [STREAMS-1:0]           stream_b;
  wire  [STREAMS-1:0][8:0]      stream_address;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      live <= '0;
    end else begin
      for (int r = 0; r < STREAMS; r++) begin
        live[r] <= request[r] && (request_filled[r] || !index[r][IW-1]);
      end
    end
  end

  for (genvar r = 0; r < STREAMS; r++) begin : g_stream
    if (STREAM_USED[r]) begin : g_used
      logic       stream_clk;
      logic       bank_b;
      logic [8:0] address;

      clock_gate u_gate (
        .clk(clk_mac),
        .enable(!rst_mac_n || request[r]),
        .test_enable(test_enable),
        .gated_clk(stream_clk)
      );

      always_ff @(posedge stream_clk or negedge rst_mac_n) begin
        if (!rst_mac_n) begin
          bank_b <= 1'b0;
          address <= '0;
        end else begin
          bank_b <= index[r][0];
          address <= index[r][9:1];
        end
      end

      assign stream_b[r] = bank_b;
      assign stream_address[r] = address;
    end else begin : g_unused
      assign stream_b[r] = 1'b0;
      assign stream_address[r] = '0;
    end
  end

  // route to the SRAMs
  logic       read_a;
  logic       read_b;
  logic [8:0] address_a;
  logic [8:0] address_b;

  always_comb begin
    read_a = 1'b0;
    read_b = 1'b0;
    address_a = '0;
    address_b = '0;
    for (int r = 0; r < STREAMS; r++) begin
      if (live[r] && !stream_b[r]) begin
        read_a = 1'b1;
      end
      if (live[r] && stream_b[r]) begin
        read_b = 1'b1;
      end
      address_a = address_a | ({9{live[r] && !stream_b[r]}} & stream_address[r]);
      address_b = address_b | ({9{live[r] && stream_b[r]}} & stream_address[r]);
    end
  end

  // read address registers
  logic       enable_a;
  logic       enable_b;
  logic [8:0] read_address_a;
  logic [8:0] read_address_b;
  logic       data_valid_a;
  logic       data_valid_b;
  logic       keep_a;
  logic       keep_b;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      read_address_a <= '0;
      read_address_b <= '0;
      data_valid_a <= 1'b0;
      data_valid_b <= 1'b0;
      keep_a <= 1'b0;
      keep_b <= 1'b0;
    end else begin
      enable_a <= read_a;
      enable_b <= read_b;
      read_address_a <= address_a;
      read_address_b <= address_b;
      data_valid_a <= enable_a;
      data_valid_b <= enable_b;
      keep_a <= data_valid_a;
      keep_b <= data_valid_b;
    end
  end

`ifdef ICS_SINGLE_PORT
  // single-port write on clk_mac
  // e(n) is on res_data, a clk_bb register of the partition, from the slot-8
  // edge of frame n + 1 to the slot-12 edge, and res_valid says that it is a
  // sample. The write register takes both at the slot-9 edge. Timing checks
  // this crossing from the slot-8 edge to the slot-9 edge whatever the slot,
  // so a later capture would buy no time.
  //
  // The write takes the slot-11 edge when D + F + S is odd and the slot-12
  // edge when it is even (S = min(FAR_TAPS, 16) - 1), with D and F from the
  // copy of the slot-5 edge that the reads of slots 8 to 15 use. The SRAM that
  // it writes has no read at that edge, and at D = 2 the forward read of the
  // same word follows it two edges later in the same frame. The enable
  // register is loaded one edge ahead of the write, beside the SRAM, and the
  // write index steps on the edge that writes.
  logic [31:0]              write_word;
  logic                     write_pending;
  logic                     write_word_clk;
  logic                     write_a;
  logic                     write_b;
  logic                     write_odd;
  logic                     write_slot;
  logic [SETTING_WIDTH-1:0] write_index;

  clock_gate u_write_gate (
    .clk(clk_mac),
    .enable(!rst_mac_n || slot == 4'd8),
    .test_enable(test_enable),
    .gated_clk(write_word_clk)
  );

  always_ff @(posedge write_word_clk or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      write_word <= '0;
      write_pending <= 1'b0;
    end else begin
      write_word <= res_data;
      write_pending <= res_valid;
    end
  end

  assign write_odd = d_frame[0] ^ f_frame[0] ^ LOW_LAST[0];
  assign write_slot = write_odd ? slot == 4'd9 : slot == 4'd10;

  always_ff @(posedge clk_mac or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
      write_index <= '0;
    end else begin
      write_a <= write_pending && write_slot && !write_index[0];
      write_b <= write_pending && write_slot && write_index[0];
      if (write_a || write_b) begin
        write_index <= write_index + 1'b1;
      end
    end
  end

  // A single-port SRAM serves one access a cycle.
  one_access_per_sram : assert property (@(posedge clk_mac) disable iff (!rst_mac_n || !reset_seen || test_mode)
    !(write_a && enable_a) && !(write_b && enable_b));
`endif

  // SRAMs
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

`ifdef ICS_SINGLE_PORT
  sram_sp_512x32 u_sram_a (
    .clk(clk_mac),
    .write_enable(write_a),
    .write_address(write_index[SETTING_WIDTH-1:1]),
    .write_data(write_word),
    .read_enable(enable_a),
    .read_address(read_address_a),
    .read_data(read_data_a)
  );

  sram_sp_512x32 u_sram_b (
    .clk(clk_mac),
    .write_enable(write_b),
    .write_address(write_index[SETTING_WIDTH-1:1]),
    .write_data(write_word),
    .read_enable(enable_b),
    .read_address(read_address_b),
    .read_data(read_data_b)
  );
`else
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
`endif

  // read registers beside the SRAMs
  // The SRAM output arrives late in the cycle, so it goes straight into its
  // register, and an unwritten or idle read is zeroed after the register by
  // the keep flag of the same slot. Each register loads only in the slot
  // after a read of its SRAM, since keep zeroes it in every other slot.
  logic [31:0] read_word_a;
  logic [31:0] read_word_b;
  logic        read_clk_a;
  logic        read_clk_b;

  clock_gate u_read_gate_a (
    .clk(clk_mac),
    .enable(!rst_mac_n || data_valid_a),
    .test_enable(test_enable),
    .gated_clk(read_clk_a)
  );

  clock_gate u_read_gate_b (
    .clk(clk_mac),
    .enable(!rst_mac_n || data_valid_b),
    .test_enable(test_enable),
    .gated_clk(read_clk_b)
  );

  always_ff @(posedge read_clk_a or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      read_word_a <= '0;
    end else begin
      read_word_a <= read_data_a;
    end
  end

  always_ff @(posedge read_clk_b or negedge rst_mac_n) begin
    if (!rst_mac_n) begin
      read_word_b <= '0;
    end else begin
      read_word_b <= read_data_b;
    end
  end

  assign ref_a_data = read_word_a & {32{keep_a}};
  assign ref_b_data = read_word_b & {32{keep_b}};

endmodule
