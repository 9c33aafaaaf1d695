// Unit testbench of one path's delay line
`timescale 1ns / 1ps

module delay_line_tb;

  import ics_pkg::*;

  localparam real MAC_PERIOD = 8.138;
  localparam int S = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam int LOW_WORDS = S + 3;
  localparam int LONG_FRAMES = 1100;
  localparam int SHORT_FRAMES = 90;

  logic clk_mac = 1'b0;
  logic clk_bb = 1'b0;
  logic rst_mac_n = 1'b1;
  logic rst_bb_n = 1'b1;
  logic frame_start;
  logic [SETTING_WIDTH-1:0] d_setting = SETTING_WIDTH'(D_DEFAULT);
  logic [SETTING_WIDTH-1:0] f_setting = SETTING_WIDTH'(F_DEFAULT);
  logic [31:0] res_data = '0;
  logic res_valid = 1'b0;
  logic [31:0] ref_a_data;
  logic [31:0] ref_b_data;
  logic [1:0] ref_parity;

  delay_line dut (
    .clk_mac     (clk_mac),
    .clk_bb      (clk_bb),
    .rst_mac_n   (rst_mac_n),
    .rst_bb_n    (rst_bb_n),
    .test_enable (1'b0),
    .test_mode   (1'b0),
    .frame_start (frame_start),
    .d_setting   (d_setting),
    .f_setting   (f_setting),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .ref_a_data  (ref_a_data),
    .ref_b_data  (ref_b_data),
    .ref_parity  (ref_parity)
  );

  initial forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;

  // frame position and the divided clock, as the top's clock generator gives them
  // The frame counter holds slot 15 in reset, and clk_bb stops low once it has
  // been high for two edges. The first edge after the release starts slot 0
  // of frame 0 with a rising clk_bb, and the clk_bb reset leaves on that edge.
  int frame = 0;
  logic [3:0] slot = 4'd15;
  logic [1:0] bb_phase = 2'd3;
  logic started = 1'b0;

  assign frame_start = (slot == 4'd15) || !rst_mac_n;

  always @(posedge clk_mac) begin
    if (!rst_mac_n) begin
      slot <= 4'd15;
      frame <= -1;
      started <= 1'b0;
      bb_phase <= (bb_phase == 2'd0) ? 2'd1 : 2'd3;
      clk_bb <= (bb_phase == 2'd0);
      rst_bb_n <= 1'b0;
    end else begin
      slot <= slot + 4'd1;
      if (slot == 4'd15)
        frame <= frame + 1;
      started <= 1'b1;
      bb_phase <= bb_phase + 2'd1;
      clk_bb <= (bb_phase == 2'd3) || (bb_phase == 2'd0);
      if (bb_phase == 2'd3)
        rst_bb_n <= #0.2 1'b1;
    end
  end

  always @(negedge rst_mac_n)
    rst_bb_n = 1'b0;

  // residual words
  // Every word is nonzero and differs between segments, so a stale word, an
  // unwritten one and a word from the wrong index all show.
  int segment = 0;

  function automatic logic [31:0] residual(input int seed, input int index);
    logic [31:0] word;
    word = {16'(index * 37 + seed * 1009 + 1), 16'(16'h5a5a ^ 16'(index * 11) ^ 16'(seed * 4099))};
    if (word[31:16] == '0)
      word[31:16] = 16'h0101;
    return word;
  endfunction

  // The partition raises res_valid in bb_cycle 2 of frame n + 1 with e(n),
  // from frame 1 on. The words change mid-slot, away from the clk_bb edges.
  always @(negedge clk_mac) begin
    if (!rst_mac_n) begin
      res_valid <= 1'b0;
    end else if (started && slot == 4'd8 && frame >= 1) begin
      res_valid <= 1'b1;
      res_data <= residual(segment, frame - 1);
    end else if (slot == 4'd12) begin
      res_valid <= 1'b0;
    end
  end

  // expected reads
  // A read for frame n issued in slot x (negative in frame n - 1) is on its
  // port during slot x + 2. Indexes below zero read as zero.
  int delay_d;
  int delay_f;

  function automatic int forward_issue_slot();
    return ((delay_f + S) % 2 == 1) ? -4 : -3;
  endfunction

  // Finds the word expected on one SRAM's port during a slot: port 0 is SRAM A
  // (even indexes), port 1 SRAM B.
  function automatic bit expected_word(input int at_frame, input int at_slot, input int port,
                                       output logic [31:0] word, output int index_found);
    int count;
    count = 0;
    word = '0;
    index_found = 0;
    for (int read_frame = at_frame; read_frame <= at_frame + 1; read_frame++) begin
      if (read_frame < 1)
        continue;
      for (int word_number = 0; word_number <= LOW_WORDS; word_number++) begin
        int index;
        int ref_slot;
        if (word_number < LOW_WORDS) begin
          index = read_frame - delay_d - delay_f - word_number;
          ref_slot = S - 6 - word_number + 2;
        end else begin
          index = read_frame - delay_d;
          ref_slot = forward_issue_slot() + 2;
        end
        if (ref_slot < 0 ? (read_frame - 1 != at_frame || ref_slot + 16 != at_slot)
                         : (read_frame != at_frame || ref_slot != at_slot))
          continue;
        if ((index & 1) != port)
          continue;
        count++;
        index_found = index;
        word = (index < 0) ? 32'h0 : residual(segment, index);
      end
    end
    if (count > 1)
      $display("ERROR delay_line: the read schedule gives port %0d two words in frame %0d slot %0d", port, at_frame, at_slot);
    return count == 1;
  endfunction

  // checks
  bit checking = 1'b0;
  int errors = 0;
  int word_checks = 0;
  int zero_checks = 0;
  int parity_checks = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR delay_line: segment %0d (D %0d, F %0d) frame %0d slot %0d: %s",
               segment, delay_d, delay_f, frame, slot, message);
  endtask

  always @(negedge clk_mac) begin
    logic [31:0] word;
    int index;
    if (checking && rst_mac_n && started) begin
      for (int port = 0; port < 2; port++) begin
        if (expected_word(frame, int'(slot), port, word, index)) begin
          logic [31:0] seen;
          seen = port ? ref_b_data : ref_a_data;
          word_checks++;
          if (index < 0)
            zero_checks++;
          if (seen !== word)
            report($sformatf("ref_%s_data = %h, expected %h (index %0d)", port ? "b" : "a", seen, word, index));
        end
      end

      // parities of read frame n from slot 7 of frame n - 1 to slot 6 of frame n
      if (frame >= 1 || slot >= 4'd7) begin
        int read_frame;
        logic [1:0] parity;
        read_frame = (slot >= 4'd7) ? frame + 1 : frame;
        parity = {1'((read_frame - delay_d - delay_f) & 1), 1'((read_frame - delay_d) & 1)};
        parity_checks++;
        if (ref_parity !== parity)
          report($sformatf("ref_parity = %b, expected %b for read frame %0d", ref_parity, parity, read_frame));
      end
    end
  end

  // run
  // Settings change only while the functional reset is asserted, so every
  // frame of a segment uses one D and F.
  task automatic functional_reset(input int in_slot, input int next_d, input int next_f);
    int length;
    wait (rst_mac_n && slot == 4'(in_slot));
    #($urandom_range(5, 75) * MAC_PERIOD / 100.0);
    rst_mac_n = 1'b0;
    length = $urandom_range(8, 12);
    delay_d = next_d;
    delay_f = next_f;
    d_setting = SETTING_WIDTH'(next_d);
    f_setting = SETTING_WIDTH'(next_f);
    segment++;
    repeat (length)
      @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b1;
  endtask

  task automatic run_frames(input int frames);
    int last;
    last = frame + frames;
    wait (frame == last);
  endtask

  initial begin
    if (FAR_TAPS > 16) begin
      $display("UNIT FAIL delay_line: this testbench covers FAR_TAPS up to 16, not %0d", FAR_TAPS);
      $finish;
    end

    // power-up with the SRAMs unknown, the minimum D and F, and a run past
    // the written-sample count's limit
    delay_d = 2;
    delay_f = NEAR_OFFSET + 16;
    d_setting = SETTING_WIDTH'(delay_d);
    f_setting = SETTING_WIDTH'(delay_f);
    segment = 1;
    #(3.3 * MAC_PERIOD);
    rst_mac_n = 1'b0;
    repeat (8)
      @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b1;
    checking = 1'b1;
    run_frames(LONG_FRAMES);

    // mid-traffic resets in every slot, which leave stale words in the SRAMs,
    // with both parities of D + F and both forward-word slots
    for (int reset_slot = 0; reset_slot < 16; reset_slot++) begin
      case (reset_slot % 4)
        0: functional_reset(reset_slot, 6, 31);
        1: functional_reset(reset_slot, 2, 30);
        2: functional_reset(reset_slot, D_DEFAULT, F_DEFAULT);
        default: functional_reset(reset_slot, 3, 35);
      endcase
      run_frames(SHORT_FRAMES);
    end

    if (errors == 0 && word_checks > 0 && zero_checks > 0)
      $display("UNIT PASS delay_line: %0d words checked, %0d of them unwritten, %0d parities",
               word_checks, zero_checks, parity_checks);
    else
      $display("UNIT FAIL delay_line: %0d errors, %0d words checked, %0d of them unwritten",
               errors, word_checks, zero_checks);
    $finish;
  end

  // watchdog
  initial begin
    #(MAC_PERIOD * 16 * (LONG_FRAMES + 17 * (SHORT_FRAMES + 2)));
    $display("UNIT FAIL delay_line: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
