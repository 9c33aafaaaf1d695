// Unit testbench of the LMS engine
`timescale 1ns / 1ps

module lms_engine_tb;

  import ics_pkg::*;

  localparam real MAC_PERIOD = 8.138;
  localparam int OW = OPERAND_WIDTH;
  localparam int CW = COEF_WIDTH;
  localparam int GROUPS = (NEAR_TAPS + FAR_TAPS + 15) / 16;
  localparam int COEF_MAX = (1 << (CW - 1)) - 1;
  localparam int COEF_MIN = -(1 << (CW - 1));
  localparam int COEF_VALUES = 1 << CW;
  localparam int RANDOM_FRAMES = 150;
  localparam int MAX_FRAMES = 1 << 14;
  localparam int HOLD_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [3:0] slot = 4'd15;
  logic [2*SAMPLE_WIDTH-1:0] residual = '0;
  logic residual_clipped = 1'b0;
  logic near_adapt = 1'b0;
  logic far_adapt = 1'b0;
  logic [3:0] mu_near = '0;
  logic [3:0] mu_far = '0;
  logic [3:0] leak_near = '0;
  logic [3:0] leak_far = '0;
  logic [2*OW-1:0] near_reference = '0;
  logic [2*OW-1:0] low_reference = '0;
  logic [2*OW-1:0] high_reference = '0;
  logic [4:0] read_index;
  logic [2*CW-1:0] near_coefficient;
  logic [2*CW-1:0] far_coefficient;
  logic write_near;
  logic write_far;
  logic [4:0] write_index;
  logic [2*CW-1:0] write_data;
  logic near_coef_saturated;
  logic far_coef_saturated;

  lms_engine #(
    .INDEX_WIDTH(5)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .slot                (slot),
    .residual            (residual),
    .residual_clipped    (residual_clipped),
    .near_adapt          (near_adapt),
    .far_adapt           (far_adapt),
    .mu_near             (mu_near),
    .mu_far              (mu_far),
    .leak_near           (leak_near),
    .leak_far            (leak_far),
    .near_reference      (near_reference),
    .low_reference       (low_reference),
    .high_reference      (high_reference),
    .read_index          (read_index),
    .near_coefficient    (near_coefficient),
    .far_coefficient     (far_coefficient),
    .write_near          (write_near),
    .write_far           (write_far),
    .write_index         (write_index),
    .write_data          (write_data),
    .near_coef_saturated (near_coef_saturated),
    .far_coef_saturated  (far_coef_saturated)
  );

  initial forever #(MAC_PERIOD / 2.0) clk = ~clk;

  // update arithmetic
  function automatic int x10(input int value);
    int rounded;
    rounded = (value + 32) >>> 6;
    if (rounded > 511)
      return 511;
    if (rounded < -511)
      return -511;
    return rounded;
  endfunction

  function automatic int step(input longint product, input int mu);
    return int'((product + (longint'(1) <<< (mu + 7))) >>> (mu + 8));
  endfunction

  function automatic int part(input logic [2*CW-1:0] word, input int which);
    return which ? int'($signed(word[CW-1:0])) : int'($signed(word[2*CW-1:CW]));
  endfunction

  function automatic logic [2*CW-1:0] word_of(input int re, input int im);
    return {CW'(re), CW'(im)};
  endfunction

  function automatic int operand_part(input logic [2*OW-1:0] operand, input int which);
    return which ? int'($signed(operand[OW-1:0])) : int'($signed(operand[2*OW-1:OW]));
  endfunction

  // frame position, as the partition's sequencer gives it
  int frame = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'd15;
      frame <= -1;
    end else begin
      slot <= slot + 4'd1;
      if (slot == 4'd15)
        frame <= frame + 1;
    end
  end

  // per-frame stimulus, kept for the checks
  // e_of[n] is e(n) of the current segment. Settings driven in frame a are
  // taken at the slot-10 edge of frame a and govern the updates of frame a + 1.
  logic [2*SAMPLE_WIDTH-1:0] e_of [MAX_FRAMES];
  bit clipped_of [MAX_FRAMES];
  bit held_of [MAX_FRAMES + 2];
  bit slow_of [MAX_FRAMES + 2];
  bit near_adapt_of [MAX_FRAMES + 1];
  bit far_adapt_of [MAX_FRAMES + 1];
  int mu_near_of [MAX_FRAMES + 1];
  int mu_far_of [MAX_FRAMES + 1];
  int leak_near_of [MAX_FRAMES + 1];
  int leak_far_of [MAX_FRAMES + 1];

  typedef enum {SWEEP, RANDOM} mode_type;
  mode_type mode = SWEEP;

  // In segments with bursts, clipped residuals come in runs of 1 to 40
  // frames, with short gaps that leave the hold count up and long ones that
  // empty it, so that the release mode is set and cleared.
  bit bursts = 1'b0;
  int burst_left = 0;
  int gap_left = 0;

  function automatic bit next_clipped();
    if (!bursts)
      return $urandom_range(0, 7) == 0;
    if (burst_left == 0 && gap_left == 0) begin
      burst_left = $urandom_range(0, 1) ? $urandom_range(HOLD_LIMIT - 2, HOLD_LIMIT + 4) : $urandom_range(1, 40);
      gap_left = $urandom_range(0, 1) ? $urandom_range(1, 3) : $urandom_range(12, 40);
    end
    if (burst_left > 0) begin
      burst_left--;
      return 1'b1;
    end
    gap_left--;
    return 1'b0;
  endfunction

  // The sweep runs four residuals whose steps are +2040 or -2040 in one part
  // and 0 in the other, two frames each, so that every group meets each.
  function automatic logic [2*SAMPLE_WIDTH-1:0] sweep_residual(input int n);
    case ((n / 2) % 4)
      0: return {16'sd32767, 16'sd32767};
      1: return {-16'sd32768, -16'sd32768};
      2: return {16'sd32767, -16'sd32768};
      default: return {-16'sd32768, 16'sd32767};
    endcase
  endfunction

  function automatic logic [15:0] full_scale();
    return $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
  endfunction

  function automatic logic [15:0] random_sample();
    case ($urandom_range(0, 5))
      0: return 16'h7fff;
      1: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  // hold rule
  // Frame t is held or slowed by e(t - 2), so both are known when e(t - 2) is
  // drawn. The count and mode are the state before frame t.
  int hold_count = 0;
  bit release_mode = 1'b0;
  int count_at_limit = 0;
  int mode_sets = 0;
  int mode_clears = 0;

  task automatic hold_step(input int t, input bit clipped);
    held_of[t] = clipped && !release_mode;
    slow_of[t] = clipped && release_mode;
    if (clipped && hold_count == HOLD_LIMIT)
      count_at_limit++;
    hold_count = clipped ? (hold_count < HOLD_LIMIT ? hold_count + 1 : HOLD_LIMIT) : (hold_count > 0 ? hold_count - 1 : 0);
    if (!release_mode && hold_count == HOLD_LIMIT)
      mode_sets++;
    if (release_mode && hold_count == 0)
      mode_clears++;
    release_mode = (release_mode || hold_count == HOLD_LIMIT) && hold_count != 0;
  endtask

  function automatic int reduced_step(input int mu);
    if (mu + 3 < 11)
      return mu + 3;
    return mu > 11 ? mu : 11;
  endfunction

  // The residual register loads e(n) at the edge that ends slot 4 of frame
  // n + 1, and its saturation condition stays with it.
  always @(posedge clk) begin
    if (!rst_n) begin
      residual <= '0;
      residual_clipped <= 1'b0;
    end else if (slot == 4'd4 && frame >= 1) begin
      residual <= e_of[frame - 1];
      residual_clipped <= clipped_of[frame - 1];
    end
  end

  // Settings change at the slot-0 edge. A random frame's residual is drawn
  // here too, and the sweep's are all written before it starts.
  always @(posedge clk) begin
    if (rst_n && slot == 4'd15) begin
      int next;
      next = frame + 1;
      if (mode == RANDOM) begin
        clipped_of[next] = next_clipped();
        e_of[next] = (bursts && clipped_of[next]) ? {full_scale(), full_scale()} : {random_sample(), random_sample()};
        hold_step(next + 2, clipped_of[next]);
        near_adapt_of[next + 1] = ($urandom_range(0, 5) != 0);
        far_adapt_of[next + 1] = ($urandom_range(0, 5) != 0);
        mu_near_of[next + 1] = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 15) : $urandom_range(0, 3);
        mu_far_of[next + 1] = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 15) : $urandom_range(0, 3);
        leak_near_of[next + 1] = $urandom_range(0, 3);
        leak_far_of[next + 1] = $urandom_range(0, 3);
      end
      near_adapt <= near_adapt_of[next + 1];
      far_adapt <= far_adapt_of[next + 1];
      mu_near <= 4'(mu_near_of[next + 1]);
      mu_far <= 4'(mu_far_of[next + 1]);
      leak_near <= 4'(leak_near_of[next + 1]);
      leak_far <= 4'(leak_far_of[next + 1]);
    end
  end

  // coefficient banks
  // The bank returns the old value of the tap that the engine names. After
  // each write the testbench checks it and then loads the next test value, so
  // that the old values sweep the whole 14-bit range.
  logic [2*CW-1:0] near_bank [NEAR_TAPS];
  logic [2*CW-1:0] far_bank [FAR_TAPS];

  assign near_coefficient = (read_index < NEAR_TAPS) ? near_bank[read_index] : '0;
  assign far_coefficient = (read_index < FAR_TAPS) ? far_bank[read_index] : '0;

  // sweep coverage: for each part and each step of -2040, 0 and +2040, the
  // next old value to try
  int sweep_next [2][3];
  int sweep_done [2][3];

  function automatic int step_class(input int delta);
    if (delta == -2040)
      return 0;
    if (delta == 0)
      return 1;
    if (delta == 2040)
      return 2;
    return -1;
  endfunction

  function automatic int random_coefficient();
    case ($urandom_range(0, 7))
      0: return COEF_MAX - $urandom_range(0, 40);
      1: return COEF_MIN + $urandom_range(0, 40);
      2: return $urandom_range(0, 40) - 20;
      default: return int'($urandom_range(0, COEF_VALUES - 1)) + COEF_MIN;
    endcase
  endfunction

  function automatic int frame_mu(input int t, input bit far);
    int mu;
    mu = far ? mu_far_of[t] : mu_near_of[t];
    return slow_of[t] ? reduced_step(mu) : mu;
  endfunction

  // expected step of one part for one tap and frame
  function automatic int expected_step(input int t, input bit far, input int tap, input int which);
    int e_re;
    int e_im;
    int x_re;
    int x_im;
    logic [2*OW-1:0] reference;
    longint product;
    if (t < 2)
      return 0;
    e_re = x10(int'($signed(e_of[t - 2][31:16])));
    e_im = x10(int'($signed(e_of[t - 2][15:0])));
    reference = !far ? near_reference : (tap < 16 ? low_reference : high_reference);
    x_re = operand_part(reference, 0);
    x_im = operand_part(reference, 1);
    if (which == 0)
      product = longint'(e_re) * x_re + longint'(e_im) * x_im;
    else
      product = longint'(e_im) * x_re - longint'(e_re) * x_im;
    return step(product, frame_mu(t, far));
  endfunction

  // picks the old value of a tap for its next update, in frame t + GROUPS
  function automatic int next_old(input int t, input bit far, input int tap, input int which);
    int class_index;
    int value;
    if (mode == RANDOM || t + GROUPS >= MAX_FRAMES)
      return random_coefficient();
    class_index = step_class(expected_step(t + GROUPS, far, tap, which));
    if (class_index < 0)
      return random_coefficient();
    value = sweep_next[which][class_index];
    sweep_next[which][class_index] = (value + 1) % COEF_VALUES;
    if (value == COEF_VALUES - 1)
      sweep_done[which][class_index]++;
    return value + COEF_MIN;
  endfunction

  // checks
  int errors = 0;
  int writes_checked = 0;
  int saturated_writes = 0;
  int leaked_writes = 0;
  int held_frames = 0;
  int slow_frames = 0;
  int slow_writes [16];
  int near_saturations = 0;
  int far_saturations = 0;
  int writes_in_frame [2][32];
  int checked_frame = -1;

  task automatic report(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR lms_engine: frame %0d slot %0d: %s", frame, slot, message);
  endtask

  // A frame t updates group t mod GROUPS (near 0 to 15, then far), at most
  // once per tap, and writes nothing for a filter whose adapt bit is clear or
  // in a held frame.
  function automatic bit in_group(input int t, input bit far, input int tap);
    int position;
    position = far ? NEAR_TAPS + tap : tap;
    return position / 16 == t % GROUPS;
  endfunction

  function automatic bit frame_held(input int t);
    return t >= 2 && held_of[t];
  endfunction

  // Each group's taps must all be written once in a frame that adapts.
  task automatic close_frame(input int t);
    for (int far = 0; far < 2; far++) begin
      int taps;
      bit adapting;
      taps = far ? FAR_TAPS : NEAR_TAPS;
      adapting = (far ? far_adapt_of[t] : near_adapt_of[t]) && !frame_held(t);
      if (far == 0 && frame_held(t) && (near_adapt_of[t] || far_adapt_of[t]))
        held_frames++;
      if (far == 0 && t >= 2 && slow_of[t] && (near_adapt_of[t] || far_adapt_of[t]))
        slow_frames++;
      for (int tap = 0; tap < taps; tap++) begin
        int wanted;
        wanted = (t >= 2 && adapting && in_group(t, far, tap)) ? 1 : 0;
        if (writes_in_frame[far][tap] > 1 || (wanted == 1 && writes_in_frame[far][tap] == 0))
          report($sformatf("frame %0d: %s tap %0d written %0d times, expected %0d",
                           t, far ? "far" : "near", tap, writes_in_frame[far][tap], wanted));
        writes_in_frame[far][tap] = 0;
      end
    end
  endtask

  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && rst_n && frame >= 0) begin
      int before_near;
      int before_far;
      before_near = near_saturations;
      before_far = far_saturations;

      if (frame != checked_frame) begin
        if (checked_frame >= 0)
          close_frame(checked_frame);
        checked_frame = frame;
      end

      if ($isunknown({write_near, write_far}) || (write_near && write_far)) begin
        report($sformatf("write_near %b, write_far %b", write_near, write_far));
      end else if (write_near || write_far) begin
        bit far;
        int tap;
        int taps;
        logic [2*CW-1:0] old;
        int value [2];
        bit saturated;
        bit leak_rotation;
        int leak;
        far = write_far;
        tap = int'(write_index);
        taps = far ? FAR_TAPS : NEAR_TAPS;
        if ($isunknown(write_index) || tap >= taps) begin
          report($sformatf("%s write to tap %0d", far ? "far" : "near", tap));
        end else begin
          writes_in_frame[far][tap]++;
          if (!in_group(frame, far, tap))
            report($sformatf("%s tap %0d written outside its group", far ? "far" : "near", tap));
          if (!(far ? far_adapt_of[frame] : near_adapt_of[frame]))
            report($sformatf("%s tap %0d written with its adapt bit clear", far ? "far" : "near", tap));
          if (frame_held(frame))
            report($sformatf("%s tap %0d written in a frame held for a clipped residual", far ? "far" : "near", tap));

          // w(k) = sat14(w(k) + round(p / 2^(mu + 8))), then the leak
          old = far ? far_bank[tap] : near_bank[tap];
          leak = far ? leak_far_of[frame] : leak_near_of[frame];
          leak_rotation = leak != 0 && ((frame / GROUPS) % (1 << leak)) == 0;
          saturated = 1'b0;
          for (int which = 0; which < 2; which++) begin
            int raw;
            raw = part(old, which) + expected_step(frame, far, tap, which);
            value[which] = raw;
            if (raw > COEF_MAX) begin
              value[which] = COEF_MAX;
              saturated = 1'b1;
            end else if (raw < COEF_MIN) begin
              value[which] = COEF_MIN;
              saturated = 1'b1;
            end
            if (leak_rotation && value[which] > 0)
              value[which]--;
            else if (leak_rotation && value[which] < 0)
              value[which]++;
          end
          writes_checked++;
          // No product moves a tap beyond mu 11, so from mu 12 on any write counts.
          if (slow_of[frame] && (frame_mu(frame, far) > 11 || expected_step(frame, far, tap, 0) != 0
                                 || expected_step(frame, far, tap, 1) != 0))
            slow_writes[far ? mu_far_of[frame] : mu_near_of[frame]]++;
          if (saturated)
            saturated_writes++;
          if (leak_rotation)
            leaked_writes++;
          if (saturated && far)
            far_saturations++;
          else if (saturated)
            near_saturations++;
          if (write_data !== word_of(value[0], value[1]))
            report($sformatf("%s tap %0d: old %0d %0d, steps %0d %0d, wrote %0d %0d, expected %0d %0d",
                             far ? "far" : "near", tap, part(old, 0), part(old, 1),
                             expected_step(frame, far, tap, 0), expected_step(frame, far, tap, 1),
                             part(write_data, 0), part(write_data, 1), value[0], value[1]));

          if (far)
            far_bank[tap] <= word_of(next_old(frame, far, tap, 0), next_old(frame, far, tap, 1));
          else
            near_bank[tap] <= word_of(next_old(frame, far, tap, 0), next_old(frame, far, tap, 1));
        end
      end

      // sticky status: set by a saturated update, never without one
      if (before_near > 0 && near_coef_saturated !== 1'b1)
        report("near_coef_saturated is clear after a saturated near update");
      if (near_saturations == 0 && near_coef_saturated !== 1'b0)
        report("near_coef_saturated is set with no saturated near update");
      if (before_far > 0 && far_coef_saturated !== 1'b1)
        report("far_coef_saturated is clear after a saturated far update");
      if (far_saturations == 0 && far_coef_saturated !== 1'b0)
        report("far_coef_saturated is set with no saturated far update");
    end
  end

  // Segments with bursts use full-scale references and clipped residuals, so
  // that a product of a slowed frame still moves a tap at mu 11 and the
  // step of each mu shows in the written value.
  function automatic logic [OW-1:0] full_operand();
    return $urandom_range(0, 1) ? OW'(511) : OW'(-511);
  endfunction

  // resets
  // The functional reset clears the coefficients, and the status bits at its
  // assertion. A random segment's operands change while it is asserted.
  task automatic functional_reset(input int in_slot);
    wait (rst_n && slot == 4'(in_slot));
    #($urandom_range(5, 75) * MAC_PERIOD / 100.0);
    rst_n = 1'b0;
    if (mode == RANDOM && bursts) begin
      near_reference = {full_operand(), full_operand()};
      low_reference = {full_operand(), full_operand()};
      high_reference = {full_operand(), full_operand()};
    end else if (mode == RANDOM) begin
      near_reference = {OW'($urandom_range(0, 1022) - 511), OW'($urandom_range(0, 1022) - 511)};
      low_reference = {OW'($urandom_range(0, 1022) - 511), OW'($urandom_range(0, 1022) - 511)};
      high_reference = {OW'($urandom_range(0, 1022) - 511), OW'($urandom_range(0, 1022) - 511)};
    end
    #0.5;
    if (checking && (near_coef_saturated !== 1'b0 || far_coef_saturated !== 1'b0))
      report("status bits not cleared at the reset's assertion");
    checked_frame = -1;
    hold_count = 0;
    release_mode = 1'b0;
    for (int far = 0; far < 2; far++)
      for (int tap = 0; tap < 32; tap++)
        writes_in_frame[far][tap] = 0;
    near_saturations = 0;
    far_saturations = 0;
    for (int tap = 0; tap < NEAR_TAPS; tap++)
      near_bank[tap] = '0;
    for (int tap = 0; tap < FAR_TAPS; tap++)
      far_bank[tap] = '0;
    repeat ($urandom_range(8, 12))
      @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic run_frames(input int frames);
    wait (frame == frames);
  endtask

  function automatic bit sweep_complete();
    for (int which = 0; which < 2; which++)
      for (int class_index = 0; class_index < 3; class_index++)
        if (sweep_done[which][class_index] == 0)
          return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    for (int which = 0; which < 2; which++)
      for (int class_index = 0; class_index < 3; class_index++) begin
        sweep_next[which][class_index] = 0;
        sweep_done[which][class_index] = 0;
      end

    // sweep: full-scale operands, steps of 0 and +-2040 against every old
    // value of both parts, so every sum from -10232 to +10231 is met
    mode = SWEEP;
    for (int n = 0; n < MAX_FRAMES; n++) begin
      e_of[n] = sweep_residual(n);
      clipped_of[n] = 1'b0;
    end
    for (int t = 0; t < MAX_FRAMES + 2; t++) begin
      held_of[t] = 1'b0;
      slow_of[t] = 1'b0;
    end
    for (int mu = 0; mu < 16; mu++)
      slow_writes[mu] = 0;
    for (int t = 0; t <= MAX_FRAMES; t++) begin
      near_adapt_of[t] = 1'b1;
      far_adapt_of[t] = 1'b1;
      mu_near_of[t] = 0;
      mu_far_of[t] = 0;
      leak_near_of[t] = 0;
      leak_far_of[t] = 0;
    end
    near_adapt = 1'b1;
    far_adapt = 1'b1;
    near_reference = {OW'(511), OW'(511)};
    low_reference = {OW'(511), OW'(511)};
    high_reference = {OW'(511), OW'(511)};
    #(2.3 * MAC_PERIOD);
    functional_reset(15);
    checking = 1'b1;
    while (!sweep_complete() && frame < MAX_FRAMES - 8)
      @(posedge clk);
    if (!sweep_complete())
      report("the sweep did not reach every old value");
    run_frames(frame + 3);

    // random traffic with a reset in every slot, random operands for each
    // segment, clipped residuals, adapt bits, steps and leaks
    mode = RANDOM;
    for (int reset_slot = 0; reset_slot < 16; reset_slot++) begin
      bursts = reset_slot % 2;
      burst_left = 0;
      gap_left = 0;
      functional_reset(reset_slot);
      run_frames(RANDOM_FRAMES);
    end

    // The hold must have been seen in every part of its rule, and clipped
    // frames in the release mode must have written with mu 10, 11 and 12, and
    // moved a tap with mu 10 and 11.
    if (held_frames == 0 || slow_frames == 0 || count_at_limit == 0 || mode_sets == 0 || mode_clears == 0
        || slow_writes[10] == 0 || slow_writes[11] == 0 || slow_writes[12] == 0)
      report($sformatf("hold coverage: %0d held, %0d slowed, %0d at the limit, mode set %0d and cleared %0d times, slowed writes at mu 10/11/12 %0d/%0d/%0d",
                       held_frames, slow_frames, count_at_limit, mode_sets, mode_clears,
                       slow_writes[10], slow_writes[11], slow_writes[12]));

    if (errors == 0 && writes_checked > 0 && saturated_writes > 0 && leaked_writes > 0)
      $display("UNIT PASS lms_engine: %0d updates checked, %0d saturated, %0d leaked, %0d frames held, %0d slowed, mode set %0d and cleared %0d times",
               writes_checked, saturated_writes, leaked_writes, held_frames, slow_frames, mode_sets, mode_clears);
    else
      $display("UNIT FAIL lms_engine: %0d errors, %0d updates checked, %0d saturated, %0d leaked",
               errors, writes_checked, saturated_writes, leaked_writes);
    $finish;
  end

  // watchdog
  initial begin
    #(MAC_PERIOD * 16 * (MAX_FRAMES + 17 * (RANDOM_FRAMES + 2)));
    $display("UNIT FAIL lms_engine: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
