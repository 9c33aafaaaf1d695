// Unit testbench of the delay line's read schedule and single-port write, for both memory configurations
`timescale 1ns / 1ps

module delay_line_sp_tb;

  import ics_pkg::*;

  localparam real MAC_PERIOD = 8.138;
  localparam int S = (FAR_TAPS < 16 ? FAR_TAPS : 16) - 1;
  localparam bit STREAMS_MEET = S - 6 >= 8;
  localparam int FIRST_FRAMES = 2200;
  localparam int RESET_FRAMES = 80;
  localparam int RESETS = 16;

  localparam int KIND_LOW = 0;
  localparam int KIND_HIGH = 1;
  localparam int KIND_FORWARD = 2;

  logic clk_mac = 1'b0;
  logic clk_bb = 1'b0;
  logic rst_mac_n = 1'b1;
  logic rst_bb_n = 1'b1;
  logic frame_start;
  logic [SETTING_WIDTH-1:0] d_setting;
  logic [SETTING_WIDTH-1:0] f_setting;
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

  // SRAM pins
  // Single-port: a read is MEN and REN, a write MEN and WEN, both on A_CLK
  // (clk_mac). Two-port: reads on port B (clk_mac), writes on port A (clk_bb).
  logic       read_pin [2];
  logic [8:0] read_address_pin [2];
  logic       write_pin [2];
  logic [8:0] write_address_pin [2];
  logic [31:0] write_data_pin [2];
  logic       both_pin [2];

`ifdef ICS_SINGLE_PORT
  localparam bit SINGLE_PORT = 1'b1;

  always_comb begin
    read_pin[0] = dut.u_sram_a.u_macro.A_MEN && dut.u_sram_a.u_macro.A_REN;
    read_pin[1] = dut.u_sram_b.u_macro.A_MEN && dut.u_sram_b.u_macro.A_REN;
    write_pin[0] = dut.u_sram_a.u_macro.A_MEN && dut.u_sram_a.u_macro.A_WEN;
    write_pin[1] = dut.u_sram_b.u_macro.A_MEN && dut.u_sram_b.u_macro.A_WEN;
    both_pin[0] = read_pin[0] && write_pin[0];
    both_pin[1] = read_pin[1] && write_pin[1];
    read_address_pin[0] = dut.u_sram_a.u_macro.A_ADDR;
    read_address_pin[1] = dut.u_sram_b.u_macro.A_ADDR;
    write_address_pin[0] = dut.u_sram_a.u_macro.A_ADDR;
    write_address_pin[1] = dut.u_sram_b.u_macro.A_ADDR;
    write_data_pin[0] = dut.u_sram_a.u_macro.A_DIN;
    write_data_pin[1] = dut.u_sram_b.u_macro.A_DIN;
  end
`else
  localparam bit SINGLE_PORT = 1'b0;

  always_comb begin
    read_pin[0] = dut.u_sram_a.u_macro.B_MEN && dut.u_sram_a.u_macro.B_REN;
    read_pin[1] = dut.u_sram_b.u_macro.B_MEN && dut.u_sram_b.u_macro.B_REN;
    write_pin[0] = dut.u_sram_a.u_macro.A_MEN && dut.u_sram_a.u_macro.A_WEN;
    write_pin[1] = dut.u_sram_b.u_macro.A_MEN && dut.u_sram_b.u_macro.A_WEN;
    both_pin[0] = 1'b0;
    both_pin[1] = 1'b0;
    read_address_pin[0] = dut.u_sram_a.u_macro.B_ADDR;
    read_address_pin[1] = dut.u_sram_b.u_macro.B_ADDR;
    write_address_pin[0] = dut.u_sram_a.u_macro.A_ADDR;
    write_address_pin[1] = dut.u_sram_b.u_macro.A_ADDR;
    write_data_pin[0] = dut.u_sram_a.u_macro.A_DIN;
    write_data_pin[1] = dut.u_sram_b.u_macro.A_DIN;
  end
`endif

  // stimulus draws
  // A local generator keeps the stimulus the same in both configurations,
  // whatever the simulator does with process seeds.
  int unsigned draw_state = 32'd2024;

  function automatic int draw(input int low, input int high);
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    return low + int'((draw_state >> 8) % unsigned'(high - low + 1));
  endfunction

  // frame position, the divided clock and the setting shadows
  // The frame counter holds slot 15 in reset, and clk_bb stops low once it
  // has been high for two edges. The shadows change at the slot-4 edge of the
  // applying frame, as the handshake's apply does.
  int frame = 0;
  logic [3:0] slot = 4'd15;
  logic [1:0] bb_phase = 2'd3;
  logic started = 1'b0;
  bit apply_request = 1'b0;
  int apply_d;
  int apply_f;
  int applies = 0;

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
      if (slot == 4'd3 && apply_request) begin
        d_setting <= SETTING_WIDTH'(apply_d);
        f_setting <= SETTING_WIDTH'(apply_f);
        apply_request <= 1'b0;
        applies <= applies + 1;
      end
    end
  end

  always @(negedge rst_mac_n)
    rst_bb_n = 1'b0;

  // residual words
  int segment = 0;

  function automatic logic [31:0] residual(input int seed, input int index);
    logic [31:0] word;
    word = {16'(index * 37 + seed * 1009 + 1), 16'(16'h5a5a ^ 16'(index * 11) ^ 16'(seed * 4099))};
    if (word[31:16] == '0)
      word[31:16] = 16'h0101;
    return word;
  endfunction

  // The partition raises res_valid in bb_cycle 2 of frame n + 1 with e(n),
  // from frame 1 on, and holds res_data until its next load.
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

  // settings of each read frame
  // The delay line copies the shadows at the slot-5 edge of frame r - 1 for
  // read frame r, so they are sampled here in slot 4.
  int d_read[int];
  int f_read[int];

  // read schedule of one read frame, in slots of that frame
  int read_count;
  int read_slot[48];
  int read_index[48];
  int read_kind[48];

  function automatic void build_reads(input int r);
    int d;
    int f;
    int base;
    bit swap;
    read_count = 0;
    if (!d_read.exists(r))
      return;
    d = d_read[r];
    f = f_read[r];
    base = r - d - f;
    swap = STREAMS_MEET && d_read.exists(r + 1) && (((d + f) ^ (d_read[r + 1] + f_read[r + 1])) & 1);

    for (int j = S + 2; j >= 0; j--) begin
      read_slot[read_count] = S - 6 - j;
      if (swap && j == 1)
        read_slot[read_count] = S - 6;
      if (swap && j == 0)
        read_slot[read_count] = S - 7;
      read_index[read_count] = base - j;
      read_kind[read_count] = KIND_LOW;
      read_count++;
    end

    if (FAR_TAPS > 16) begin
      for (int j = 0; j <= FAR_TAPS - 15; j++) begin
        read_slot[read_count] = j - 2;
        read_index[read_count] = base - 16 - j;
        read_kind[read_count] = KIND_HIGH;
        read_count++;
      end
    end

    read_slot[read_count] = ((f + S) % 2 == 1) ? -4 : -3;
    read_index[read_count] = r - d;
    read_kind[read_count] = KIND_FORWARD;
    read_count++;
  endfunction

  // Reads of one SRAM issued in one slot: those of read frame at_frame in
  // that slot and those of the next read frame in its negative slots.
  int found_index;
  int found_kind;
  int found_frame;

  function automatic int reads_issued(input int at_frame, input int at_slot, input int sram);
    int count;
    count = 0;
    for (int r = at_frame; r <= at_frame + 1; r++) begin
      build_reads(r);
      for (int k = 0; k < read_count; k++) begin
        if (read_slot[k] + 16 * (r - at_frame) != at_slot)
          continue;
        if ((read_index[k] & 1) != sram)
          continue;
        count++;
        found_index = read_index[k];
        found_kind = read_kind[k];
        found_frame = r;
      end
    end
    return count;
  endfunction

  // checks
  bit checking = 1'b0;
  int errors[string];
  int checks[string];
  int reported = 0;

  task automatic report(input string check, input string message);
    errors[check] = errors.exists(check) ? errors[check] + 1 : 1;
    reported++;
    if (reported <= 16)
      $display("ERROR %s: segment %0d frame %0d slot %0d (D %0d, F %0d): %s",
               check, segment, frame, slot, d_setting, f_setting, message);
  endtask

  task automatic count(input string check);
    checks[check] = checks.exists(check) ? checks[check] + 1 : 1;
  endtask

  // coverage of the cases that the schedule depends on
  int steady_frames[2][2];
  int forward_two[2];
  int parity_changes[3];
  int second_pass_writes = 0;

  // expected writes
  int next_write = 0;

  // edges without a read per frame, by the parities of D + F + S and F + S
  int frame_reads[2];
  bit free_seen[2][2][17][17];

  // trace of the ports and the read pins, compared between configurations
  int trace_file = 0;
  string trace_name;
  longint unsigned trace_hash = 64'hcbf29ce484222325;
  int trace_cycles = 0;

  function automatic void hash_word(input logic [31:0] word);
    trace_hash = (trace_hash ^ longint'(word)) * 64'h100000001b3;
  endfunction

  initial begin
    if ($value$plusargs("trace_file=%s", trace_name))
      trace_file = $fopen(trace_name, "w");
  end

  always @(negedge clk_mac) begin
    int issue_frame;
    int issue_slot;
    int index;
    logic [31:0] word;
    logic [31:0] seen;

    if (checking && rst_mac_n && started) begin

      // sampling of the settings for the next read frame
      if (slot == 4'd4) begin
        d_read[frame + 1] = int'(d_setting);
        f_read[frame + 1] = int'(f_setting);
        if (d_read.exists(frame)) begin
          bit total_changed;
          bit far_changed;
          total_changed = ((d_read[frame] + f_read[frame]) ^ (d_read[frame + 1] + f_read[frame + 1])) & 1;
          far_changed = (f_read[frame] ^ f_read[frame + 1]) & 1;
          if (total_changed && !far_changed)
            parity_changes[0]++;
          else if (far_changed && !total_changed)
            parity_changes[1]++;
          else if (far_changed && total_changed)
            parity_changes[2]++;
        end
      end

      for (int sram = 0; sram < 2; sram++) begin

        // (a) one access per SRAM and edge
        if (SINGLE_PORT) begin
          count("one_access");
          if (both_pin[sram] !== 1'b0)
            report("one_access", $sformatf("SRAM %s reads and writes at the next edge (A_MEN %b A_WEN %b A_REN %b)",
                   sram ? "B" : "A", write_pin[sram] || read_pin[sram], write_pin[sram], read_pin[sram]));
        end

        // reads at the SRAM pins against the schedule
        if (reads_issued(frame, int'(slot), sram) > 1) begin
          report("read_schedule", $sformatf("the schedule issues two reads of SRAM %s", sram ? "B" : "A"));
        end else begin
          bit expected;
          expected = reads_issued(frame, int'(slot), sram) == 1 && found_index >= 0;
          count("read_schedule");
          if (read_pin[sram] !== expected)
            report("read_schedule", $sformatf("SRAM %s read enable %b, expected %b", sram ? "B" : "A", read_pin[sram], expected));
          else if (expected && read_address_pin[sram] !== 9'((found_index >> 1) & 511))
            report("read_schedule", $sformatf("SRAM %s read address %0d, expected %0d (index %0d)",
                   sram ? "B" : "A", read_address_pin[sram], (found_index >> 1) & 511, found_index));
          if (read_pin[sram] === 1'b1)
            frame_reads[sram] += (slot == 4'd15) ? 0 : 1;
        end

        // (b) writes: e(k) at index k, one a frame, in order from 0
        if ((SINGLE_PORT || slot[1:0] == 2'd3) && write_pin[sram] !== 1'b0) begin
          count("write_once");
          if (next_write >= 1024)
            second_pass_writes++;
          if (write_pin[sram] !== 1'b1)
            report("write_once", $sformatf("SRAM %s write enable %b", sram ? "B" : "A", write_pin[sram]));
          else if (frame != next_write + 1)
            report("write_once", $sformatf("write of SRAM %s address %0d in frame %0d, index %0d is due in frame %0d",
                   sram ? "B" : "A", write_address_pin[sram], frame, next_write, next_write + 1));
          else if ((next_write & 1) != sram || write_address_pin[sram] !== 9'((next_write >> 1) & 511))
            report("write_once", $sformatf("write of SRAM %s address %0d, expected index %0d",
                   sram ? "B" : "A", write_address_pin[sram], next_write));
          else if (write_data_pin[sram] !== residual(segment, next_write))
            report("write_once", $sformatf("index %0d written with %h, expected e(%0d) = %h",
                   next_write, write_data_pin[sram], next_write, residual(segment, next_write)));
          next_write++;
        end
      end

      // every frame from 1 on has written its word by its last slot
      if (slot == 4'd15 && frame >= 1)
        count("write_once");
      if (slot == 4'd15 && frame >= 1 && next_write != frame) begin
        report("write_once", $sformatf("%0d words written by the end of frame %0d, expected %0d", next_write, frame, frame));
        next_write = frame;
      end

      // words on the ports, from the reads issued two slots earlier
      issue_frame = (slot >= 4'd2) ? frame : frame - 1;
      issue_slot = (slot >= 4'd2) ? int'(slot) - 2 : int'(slot) + 14;
      for (int port = 0; port < 2; port++) begin
        if (reads_issued(issue_frame, issue_slot, port) == 1) begin
          string check;
          index = found_index;
          word = (index < 0) ? 32'h0 : residual(segment, index);
          seen = port ? ref_b_data : ref_a_data;
          check = (found_kind == KIND_FORWARD && d_read[found_frame] == 2) ? "forward_two" : "read_words";
          count(check);
          if (check == "forward_two" && index >= 0)
            forward_two[(f_read[found_frame] + S) & 1]++;
          if (seen !== word)
            report(check, $sformatf("ref_%s_data = %h, expected %h (index %0d of read frame %0d)",
                   port ? "b" : "a", seen, word, index, found_frame));
        end
      end

      // parities of read frame n from slot 7 of frame n - 1 to slot 6 of frame n
      if (frame >= 1 || slot >= 4'd7) begin
        int read_frame;
        logic [1:0] parity;
        read_frame = (slot >= 4'd7) ? frame + 1 : frame;
        if (d_read.exists(read_frame)) begin
          parity = {1'((read_frame - d_read[read_frame] - f_read[read_frame]) & 1),
                    1'((read_frame - d_read[read_frame]) & 1)};
          count("parity");
          if (ref_parity !== parity)
            report("parity", $sformatf("ref_parity = %b, expected %b for read frame %0d", ref_parity, parity, read_frame));
        end
      end

      // read counts of the edges 0 to 15 of this frame, in steady frames
      if (slot == 4'd14) begin
        int d;
        int f;
        if (d_read.exists(frame) && d_read.exists(frame + 1)) begin
          d = d_read[frame];
          f = f_read[frame];
          if (d_read[frame + 1] == d && f_read[frame + 1] == f && frame - d - f - FAR_TAPS - 2 >= 0) begin
            int written;
            written = (frame - 1) & 1;
            steady_frames[(d + f + S) & 1][(f + S) & 1]++;
            free_seen[(d + f + S) & 1][(f + S) & 1][16 - frame_reads[written]][16 - frame_reads[1 - written]] = 1'b1;
          end
        end
      end
      if (slot == 4'd15) begin
        frame_reads[0] = read_pin[0] === 1'b1;
        frame_reads[1] = read_pin[1] === 1'b1;
      end

      // trace
      trace_cycles++;
      hash_word(ref_a_data);
      hash_word(ref_b_data);
      hash_word({read_pin[1], read_pin[0], ref_parity, read_pin[1] ? read_address_pin[1] : 9'd0,
                 read_pin[0] ? read_address_pin[0] : 9'd0});
      if (trace_file != 0)
        $fdisplay(trace_file, "%0d %0d %0d %h %h %b %b %h %b %h", segment, frame, slot, ref_a_data, ref_b_data,
                  ref_parity, read_pin[0], read_pin[0] ? read_address_pin[0] : 9'd0,
                  read_pin[1], read_pin[1] ? read_address_pin[1] : 9'd0);
    end
  end

  // run
  localparam int SETTING_LIST = 14;
  int list_d[SETTING_LIST] = '{2, 2, 3, 3, 2, 4, 5, 2, 40, 2, 39, 6, 2, 3};
  int list_f[SETTING_LIST] = '{30, 31, 31, 30, 30, 31, 32, 33, 200, 200, 199, 45, 31, 30};
  int list_next = 1;
  int list_used = SETTING_LIST;

  task automatic run_frames(input int frames);
    int last;
    last = frame + frames;
    while (frame < last) begin
      int target;
      target = frame + draw(4, 20);
      if (target > last)
        target = last;
      wait (frame == target);
      if (frame < last) begin
        apply_d = list_d[list_next];
        apply_f = list_f[list_next];
        list_next = (list_next + 1) % list_used;
        apply_request = 1'b1;
        wait (!apply_request);
      end
    end
  endtask

  // A functional reset alone, asserted mid-slot, keeps the shadows.
  task automatic functional_reset(input int in_slot);
    wait (rst_mac_n && slot == 4'(in_slot));
    #(draw(5, 75) * MAC_PERIOD / 100.0);
    rst_mac_n = 1'b0;
    segment++;
    next_write = 0;
    d_read.delete();
    f_read.delete();
    repeat (draw(8, 12))
      @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b1;
  endtask

  function automatic int total(input string check, input bit of_errors);
    if (of_errors)
      return errors.exists(check) ? errors[check] : 0;
    return checks.exists(check) ? checks[check] : 0;
  endfunction

  initial begin
    string summary;
    string missing;
    int failed;

    // A shorter list of settings (+settings=N) leaves cases out, to see the
    // coverage check fail.
    if ($value$plusargs("settings=%d", list_used))
      list_used = (list_used < 1) ? 1 : (list_used > SETTING_LIST ? SETTING_LIST : list_used);
    list_next = 1 % list_used;

    // power-up with the SRAMs unknown
    d_setting = SETTING_WIDTH'(list_d[0]);
    f_setting = SETTING_WIDTH'(list_f[0]);
    segment = 1;
    #(3.3 * MAC_PERIOD);
    rst_mac_n = 1'b0;
    repeat (8)
      @(posedge clk_mac);
    #0.5;
    rst_mac_n = 1'b1;
    checking = 1'b1;

    // more than one pass through the ring, with applies that change the
    // parities, then resets in the slots around the write
    run_frames(FIRST_FRAMES);
    for (int k = 0; k < RESETS; k++) begin
      functional_reset((8 + k) % 16);
      run_frames(RESET_FRAMES);
    end

    // results
    missing = "";
    for (int total_odd = 0; total_odd < 2; total_odd++)
      for (int far_odd = 0; far_odd < 2; far_odd++)
        if (steady_frames[total_odd][far_odd] == 0)
          missing = {missing, $sformatf(" steady frames with D + F + S %s and F + S %s;",
                     total_odd ? "odd" : "even", far_odd ? "odd" : "even")};
    for (int far_odd = 0; far_odd < 2; far_odd++)
      if (forward_two[far_odd] == 0)
        missing = {missing, $sformatf(" forward reads at D = 2 with F + S %s;", far_odd ? "odd" : "even")};
    if (parity_changes[0] == 0 || parity_changes[1] == 0 || parity_changes[2] == 0)
      missing = {missing, " an apply that changes the parity of D + F + S, of F + S or both;"};
    if (second_pass_writes == 0)
      missing = {missing, " writes past index 1,023;"};

    for (int total_odd = 0; total_odd < 2; total_odd++)
      for (int far_odd = 0; far_odd < 2; far_odd++)
        for (int written = 0; written <= 16; written++)
          for (int other = 0; other <= 16; other++)
            if (free_seen[total_odd][far_odd][written][other])
              $display("FREE %0d %s %s %0d %0d", FAR_TAPS, total_odd ? "odd" : "even", far_odd ? "odd" : "even",
                       written, other);

    summary = "";
    failed = 0;
    foreach (errors[check])
      failed += errors[check];
    summary = $sformatf("one_access %0d of %0d, write_once %0d of %0d, forward_two %0d of %0d, read_words %0d of %0d, read_schedule %0d of %0d, parity %0d of %0d",
                        total("one_access", 1), total("one_access", 0), total("write_once", 1), total("write_once", 0),
                        total("forward_two", 1), total("forward_two", 0), total("read_words", 1), total("read_words", 0),
                        total("read_schedule", 1), total("read_schedule", 0), total("parity", 1), total("parity", 0));
    if (trace_file != 0)
      $fclose(trace_file);

    if (failed == 0 && missing == "" && (total("one_access", 0) > 0 || !SINGLE_PORT) && total("write_once", 0) > 0)
      $display("UNIT PASS delay_line_sp: %s, FAR_TAPS %0d, errors %s, %0d applies, trace %016h over %0d cycles",
               SINGLE_PORT ? "single-port" : "two-port", FAR_TAPS, summary, applies, trace_hash, trace_cycles);
    else
      $display("UNIT FAIL delay_line_sp: %s, FAR_TAPS %0d, errors %s;%s", SINGLE_PORT ? "single-port" : "two-port",
               FAR_TAPS, summary, missing == "" ? "" : {" not exercised:", missing});
    $finish;
  end

  // watchdog
  initial begin
    #(MAC_PERIOD * 16 * (FIRST_FRAMES + RESETS * (RESET_FRAMES + 20) + 40));
    $display("UNIT FAIL delay_line_sp: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
