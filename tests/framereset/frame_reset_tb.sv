// A settings request that waits for its frame boundary across a functional
// reset, and an apply whose acknowledge is due across one: the decision and
// the acknowledge must take the frame phase of the first clk_bb edge after
// the reset, which starts slot 0 of frame 0.
`timescale 1ns / 1ps

module frame_reset_tb;

  localparam real MAC_PERIOD = 8.138;
  localparam real BB_PERIOD = 4.0 * MAC_PERIOD;
  localparam real FRAME_PERIOD = 16.0 * MAC_PERIOD;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real RING_INPUT_DELAY = 20.0;
  localparam real RING_RESET_NS = 150.0;
  localparam int FUNCTIONAL_RESET_CYCLES = 8;
  localparam int RING_BYTES = 22;
  localparam int PATHS = 4;
  localparam int FRAME_SLOTS = 16;
  localparam int POLL_LIMIT = 40;
  // edges that the search for a ring phase may wait
  localparam int PHASE_SEARCH_LIMIT = 64;

  // whole settings states
  localparam int STATE_OLD = 0;
  localparam int STATE_NEW = 1;
  localparam int STATE_DEFAULT = 2;
  localparam int STATE_MIXED = 3;

  typedef struct packed {
    logic [9:0] d;
    logic [9:0] f;
    logic [3:0] control;
    logic [7:0] step;
    logic [7:0] leak;
  } settings_t;

  // The three sets differ in every field, so any split shows.
  localparam settings_t OLD_SETTINGS = '{d: 10'd40, f: 10'd60, control: 4'h5, step: 8'h23, leak: 8'h9A};
  localparam settings_t NEW_SETTINGS = '{d: 10'd60, f: 10'd80, control: 4'hA, step: 8'h65, leak: 8'h7B};
  localparam settings_t DEFAULT_SETTINGS = '{d: 10'd32, f: 10'd48, control: 4'hF, step: 8'h44, leak: 8'hCC};

  // ports
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic [7:0] ring_out;
  logic [11:0] adc_data [PATHS];
  logic adc_valid = 1'b0;
  logic clk_adc;
  logic clk_dac;
  logic [11:0] dac_data [PATHS];
  logic [PATHS-1:0] dac_valid;
  logic [7:0] scan_out;

  ics_top dut (
    .clk_mac      (clk_mac),
    .clk_ring     (clk_ring),
    .clk_test     (clk_test),
    .rst_n        (rst_n),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .adc0_data    (adc_data[0]),
    .adc0_valid   (adc_valid),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid),
    .clk_adc      (clk_adc),
    .dac0_data    (dac_data[0]),
    .dac0_valid   (dac_valid[0]),
    .dac1_data    (dac_data[1]),
    .dac1_valid   (dac_valid[1]),
    .dac2_data    (dac_data[2]),
    .dac2_valid   (dac_valid[2]),
    .dac3_data    (dac_data[3]),
    .dac3_valid   (dac_valid[3]),
    .clk_dac      (clk_dac),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // clocks
  // One low phase of clk_ring is stretched before each case, so the ring
  // edges fall at other points of the frame from case to case.
  real ring_stretch = 0.0;

  initial begin
    fork
      forever #(MAC_PERIOD / 2.0) clk_mac = ~clk_mac;
      begin
        #17.0;
        forever begin
          #(RING_PERIOD / 2.0) clk_ring = 1'b1;
          #(RING_PERIOD / 2.0 + ring_stretch) clk_ring = 1'b0;
          ring_stretch = 0.0;
        end
      end
      forever #(TEST_PERIOD / 2.0) clk_test = ~clk_test;
    join_none
  end

  // converters: ADC words are not needed for the handshake
  initial
    for (int path = 0; path < PATHS; path++)
      adc_data[path] = '0;

  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ------------------------------------------------------------------
  // settings in force, observed at the shadows: the top's D and F and each
  // partition's shadow outputs
  // ------------------------------------------------------------------

  function automatic settings_t canceller_settings(input int path);
    settings_t value;
    value.d = dut.d_setting;
    value.f = dut.f_setting;
    case (path)
      0: begin
        value.control = {dut.u_canceller0.u_ring.far_enable, dut.u_canceller0.u_ring.near_enable,
                         dut.u_canceller0.u_ring.far_adapt, dut.u_canceller0.u_ring.near_adapt};
        value.step = {dut.u_canceller0.u_ring.mu_far, dut.u_canceller0.u_ring.mu_near};
        value.leak = {dut.u_canceller0.u_ring.leak_far, dut.u_canceller0.u_ring.leak_near};
      end
      1: begin
        value.control = {dut.u_canceller1.u_ring.far_enable, dut.u_canceller1.u_ring.near_enable,
                         dut.u_canceller1.u_ring.far_adapt, dut.u_canceller1.u_ring.near_adapt};
        value.step = {dut.u_canceller1.u_ring.mu_far, dut.u_canceller1.u_ring.mu_near};
        value.leak = {dut.u_canceller1.u_ring.leak_far, dut.u_canceller1.u_ring.leak_near};
      end
      2: begin
        value.control = {dut.u_canceller2.u_ring.far_enable, dut.u_canceller2.u_ring.near_enable,
                         dut.u_canceller2.u_ring.far_adapt, dut.u_canceller2.u_ring.near_adapt};
        value.step = {dut.u_canceller2.u_ring.mu_far, dut.u_canceller2.u_ring.mu_near};
        value.leak = {dut.u_canceller2.u_ring.leak_far, dut.u_canceller2.u_ring.leak_near};
      end
      default: begin
        value.control = {dut.u_canceller3.u_ring.far_enable, dut.u_canceller3.u_ring.near_enable,
                         dut.u_canceller3.u_ring.far_adapt, dut.u_canceller3.u_ring.near_adapt};
        value.step = {dut.u_canceller3.u_ring.mu_far, dut.u_canceller3.u_ring.mu_near};
        value.leak = {dut.u_canceller3.u_ring.leak_far, dut.u_canceller3.u_ring.leak_near};
      end
    endcase
    return value;
  endfunction

  function automatic int settings_state(output string text);
    int state;
    state = -1;
    text = "";
    for (int path = 0; path < PATHS; path++) begin
      settings_t value;
      int path_state;
      value = canceller_settings(path);
      text = {text, $sformatf(" [%0d] D %0d F %0d C0 %h C1 %h C2 %h", path, value.d, value.f,
                              value.control, value.step, value.leak)};
      if (value === OLD_SETTINGS)
        path_state = STATE_OLD;
      else if (value === NEW_SETTINGS)
        path_state = STATE_NEW;
      else if (value === DEFAULT_SETTINGS)
        path_state = STATE_DEFAULT;
      else
        path_state = STATE_MIXED;
      if (state < 0)
        state = path_state;
      else if (state != path_state)
        state = STATE_MIXED;
    end
    return state;
  endfunction


  // ------------------------------------------------------------------
  // frame position from the forwarded converter clock: its first edge after
  // a functional reset starts slot 0 of frame 0, and clk_bb edges start slots
  // 0, 4, 8 and 12, the even clk_adc edges from there.
  // ------------------------------------------------------------------

  realtime frame0_time = -1.0;
  bit wait_frame0 = 1'b0;
  always @(posedge rst_n)
    wait_frame0 = 1'b1;
  always @(posedge clk_adc)
    if (wait_frame0) begin
      frame0_time = $realtime;
      wait_frame0 = 1'b0;
    end

  // first clk_bb edge after time t, or -1 if an edge lies within 0.5 ns of t,
  // where a simulation without delays would decide the order by chance
  function automatic realtime bb_edge_after(input realtime t);
    realtime edge_time;
    edge_time = frame0_time;
    while (edge_time <= t + 0.5) begin
      if (edge_time > t - 0.5)
        return -1.0;
      edge_time += BB_PERIOD;
    end
    return edge_time;
  endfunction

  function automatic int slot_of(input realtime t);
    return int'((t - frame0_time) / MAC_PERIOD) % FRAME_SLOTS;
  endfunction

  // ------------------------------------------------------------------
  // ring host: controls driven 20 ns after a rising clk_ring edge and sampled
  // at the next one
  // ------------------------------------------------------------------

  task automatic ring_step(input bit capture, input bit shift, input bit update,
                           input logic [7:0] data, output logic [7:0] seen);
    #(RING_INPUT_DELAY);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    @(posedge clk_ring);
    seen = ring_out;
  endtask

  function automatic logic [7:0] ring_byte(input settings_t settings, input int position);
    if (position == 0) return settings.d[7:0];
    if (position == 1) return {6'b0, settings.d[9:8]};
    if (position == 2) return settings.f[7:0];
    if (position == 3) return {6'b0, settings.f[9:8]};
    if (position >= 4 && position < 20)
      case ((position - 4) % 4)
        0: return {4'b0, settings.control};
        1: return settings.step;
        2: return settings.leak;
        default: return 8'h00;
      endcase
    return 8'h00;
  endfunction

  // From a rising clk_ring edge: the byte for position 21 is sampled at the
  // next edge and position 0 at the 22nd, and the update at the 23rd.
  realtime update_edge;
  task automatic ring_write(input settings_t settings);
    logic [7:0] seen;
    for (int position = RING_BYTES - 1; position >= 0; position--)
      ring_step(1'b0, 1'b1, 1'b0, ring_byte(settings, position), seen);
    ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
    update_edge = $realtime;
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
  endtask

  // Capture sampled at edge t and a shift at t + 1 bring T0 to ring_out,
  // sampled at edge t + 4.
  task automatic ring_status(output logic [7:0] status);
    logic [7:0] seen;
    ring_step(1'b1, 1'b0, 1'b0, 8'h00, seen);
    ring_step(1'b0, 1'b1, 1'b0, 8'h00, seen);
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, status);
  endtask

  task automatic wait_idle(input string context_name);
    logic [7:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_status(status);
      if (status[0] === 1'b0) begin
        if (status[2:1] !== 2'b00)
          fail($sformatf("%s: T0 = %h, a refusal", context_name, status));
        return;
      end
    end
    fail($sformatf("%s: busy after %0d polls", context_name, POLL_LIMIT));
  endtask

  // ------------------------------------------------------------------
  // busy from the release on, read by a capture at every other clk_ring
  // edge: the T0 of a capture sampled at edge s is on ring_out at edge s + 4,
  // and holds busy as it stands after edge s + 1. The acknowledge toggles at
  // the slot-12 edge of frame 0 (time ack_time) and passes a two-register
  // synchronizer and one more register, so busy falls at the third clk_ring
  // edge after it: a capture sampled before the second such edge reads 1,
  // and one sampled at it or later reads 0.
  // ------------------------------------------------------------------

  int busy_checked = 0;
  int busy_skipped = 0;

  task automatic check_busy(input realtime ack_time, input string context_name);
    realtime capture_edges [$];
    logic [7:0] read_values [$];
    logic [7:0] seen;
    realtime second_edge;
    realtime edge_time;
    bit ambiguous;
    // alternate capture and shift from the first edge after the release
    while ($realtime < ack_time + 8.0 * RING_PERIOD) begin
      ring_step(1'b1, 1'b0, 1'b0, 8'h00, seen);
      capture_edges.push_back($realtime);
      read_values.push_back(seen);
      ring_step(1'b0, 1'b1, 1'b0, 8'h00, seen);
      read_values.push_back(seen);
    end
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    read_values.push_back(seen);
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    read_values.push_back(seen);
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    read_values.push_back(seen);
    // the second clk_ring edge after the acknowledge, from the capture edges,
    // which are two clk_ring periods apart
    ambiguous = 1'b0;
    second_edge = -1.0;
    edge_time = capture_edges[0];
    while (second_edge < 0.0) begin
      if (edge_time > ack_time - 0.5 && edge_time < ack_time + 0.5)
        ambiguous = 1'b1;
      if (edge_time > ack_time)
        second_edge = edge_time + RING_PERIOD;
      edge_time += RING_PERIOD;
    end
    if (ambiguous) begin
      busy_skipped++;
      $display("%s: a clk_ring edge within 0.5 ns of the acknowledge, busy not judged", context_name);
      return;
    end
    busy_checked++;
    // read_values[2i + 4] is the T0 of capture i (its edge + 4)
    foreach (capture_edges[i]) begin
      logic expected;
      logic [7:0] status;
      if (2 * i + 4 >= read_values.size())
        break;
      status = read_values[2 * i + 4];
      expected = capture_edges[i] < second_edge - 0.5;
      if (status[0] !== expected)
        fail($sformatf("%s: capture at %0.3f ns reads busy %b, expected %b (acknowledge due at %0.3f ns, second clk_ring edge after it %0.3f ns)",
                       context_name, capture_edges[i], status[0], expected, ack_time, second_edge));
      if (!expected && status[2:1] !== 2'b00)
        fail($sformatf("%s: T0 = %h, a refusal", context_name, status));
    end
  endtask

  // ------------------------------------------------------------------
  // the functional reset: rst_n falls 1.5 clk_mac periods after the clk_bb
  // edge of slot k, so that edge is the last before the stop, and stays low
  // for the minimum 8 clk_mac cycles
  // ------------------------------------------------------------------

  realtime release_time;
  task automatic stop_after(input realtime last_edge);
    #(last_edge + 1.5 * MAC_PERIOD - $realtime);
    rst_n = 1'b0;
    #(FUNCTIONAL_RESET_CYCLES * MAC_PERIOD);
    rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // ring_apply rises, from its net in the top
  realtime apply_times [$];
  always @(posedge dut.ring_apply)
    apply_times.push_back($realtime);

  // settings in force in slot 14 of frame 0
  task automatic check_settings(input int expected_state, input string context_name);
    string text;
    #(frame0_time + 14.5 * MAC_PERIOD - $realtime);
    if (settings_state(text) != expected_state)
      fail($sformatf("%s: settings in force in slot 14 of frame 0:%s", context_name, text));
  endtask

  int case_count = 0;
  settings_t target;
  int target_state;

  task automatic next_target();
    if (target_state == STATE_NEW) begin
      target = OLD_SETTINGS;
      target_state = STATE_OLD;
    end else begin
      target = NEW_SETTINGS;
      target_state = STATE_NEW;
    end
  endtask

  // ------------------------------------------------------------------
  // A: a request that waits. Its update is sampled at an edge chosen so that
  // the request reaches clk_bb (the edge that copies D and F) at the slot-s
  // edge of frame m, and clk_bb stops after the slot-k edge of that frame,
  // k >= s, before the slot-0 edge that would decide it.
  // ------------------------------------------------------------------

  task automatic waiting_case(input int s, input int k, input real stretch_ns);
    string context_name;
    realtime copy_edge;
    realtime first_after_toggle;
    int applies_before;
    bit found;
    context_name = $sformatf("request copied at the slot-%0d edge, clk_bb stopped after the slot-%0d edge, clk_ring stretched %0.1f ns",
                             s, k, stretch_ns);
    case_count++;
    next_target();
    ring_stretch = stretch_ns;
    repeat (2) @(posedge clk_ring);
    // From edge e the write samples its update at e + 23, the request toggles
    // at e + 25, passes two clk_bb edges and is copied at the third.
    found = 1'b0;
    for (int tries = 0; tries < PHASE_SEARCH_LIMIT && !found; tries++) begin
      realtime first_bb;
      @(posedge clk_ring);
      first_bb = bb_edge_after($realtime + 25.0 * RING_PERIOD);
      if (first_bb > 0.0) begin
        copy_edge = first_bb + 2.0 * BB_PERIOD;
        found = slot_of(copy_edge) == s;
      end
    end
    if (!found) begin
      fail($sformatf("%s: no clk_ring phase found in %0d edges", context_name, PHASE_SEARCH_LIMIT));
      return;
    end
    applies_before = apply_times.size();
    fork
      ring_write(target);
      stop_after(copy_edge + (k - s) * MAC_PERIOD);
    join
    first_after_toggle = bb_edge_after(update_edge + 2.0 * RING_PERIOD);
    if (first_after_toggle < copy_edge - 2.0 * BB_PERIOD - 0.01 || first_after_toggle > copy_edge - 2.0 * BB_PERIOD + 0.01)
      fail($sformatf("%s: the update was sampled at %0.3f ns, not at the planned edge", context_name, update_edge));
    if (apply_times.size() != applies_before)
      fail($sformatf("%s: ring_apply rose at %0.3f ns, before the reset", context_name, apply_times[applies_before]));
    wait (frame0_time > release_time);
  endtask

  // ------------------------------------------------------------------
  // B: an apply whose acknowledge is due. ring_apply rises at the slot-0 edge
  // of the applying frame, and clk_bb stops after its slot-k edge, before the
  // slot-12 edge of the acknowledge.
  // ------------------------------------------------------------------

  task automatic applying_case(input int k, input real stretch_ns);
    string context_name;
    realtime apply_edge;
    int applies_before;
    context_name = $sformatf("apply in flight, clk_bb stopped after the slot-%0d edge of the applying frame, clk_ring stretched %0.1f ns",
                             k, stretch_ns);
    case_count++;
    next_target();
    ring_stretch = stretch_ns;
    repeat (2) @(posedge clk_ring);
    @(posedge clk_ring);
    applies_before = apply_times.size();
    fork
      ring_write(target);
      begin
        @(posedge dut.ring_apply);
        apply_edge = $realtime;
        stop_after(apply_edge + k * MAC_PERIOD);
      end
    join
    if (slot_of(apply_edge) != 0)
      fail($sformatf("%s: ring_apply rose at %0.3f ns, slot %0d", context_name, apply_edge, slot_of(apply_edge)));
    wait (frame0_time > release_time);
  endtask

  // After either kind: ring_apply rises once, at the first clk_bb edge after
  // the reset, for a waiting request, and not at all for an apply in flight;
  // the acknowledge comes at the slot-12 edge of frame 0, and the update
  // governs from frame 1 at the latest.
  task automatic after_reset(input int applies_expected, input string context_name);
    realtime ack_time;
    realtime apply_due;
    int applies_before;
    applies_before = apply_times.size();
    // an apply at the first edge is already on the list
    while (applies_before > 0 && apply_times[applies_before - 1] > release_time)
      applies_before--;
    apply_due = frame0_time;
    ack_time = frame0_time + 12.0 * MAC_PERIOD;
    fork
      check_busy(ack_time, context_name);
      check_settings(target_state, context_name);
      #(2.0 * FRAME_PERIOD + frame0_time - $realtime);
    join
    if (apply_times.size() - applies_before != applies_expected)
      fail($sformatf("%s: ring_apply rose %0d times after the reset, expected %0d", context_name,
                     apply_times.size() - applies_before, applies_expected));
    else if (applies_expected == 1 && (apply_times[applies_before] > apply_due + 0.01 || apply_times[applies_before] < apply_due - 0.01))
      fail($sformatf("%s: ring_apply rose at %0.3f ns, %0.2f clk_mac cycles from the first clk_bb edge after the reset (%0.3f ns)",
                     context_name, apply_times[applies_before], (apply_times[applies_before] - apply_due) / MAC_PERIOD, apply_due));
    wait_idle(context_name);
    $display("case %0d, %s: %0d errors so far", case_count, context_name, error_count);
  endtask

  int waiting_slots [7][2] = '{'{0, 0}, '{0, 4}, '{0, 8}, '{0, 12}, '{4, 4}, '{8, 8}, '{12, 12}};
  int applying_slots [3] = '{0, 4, 8};
  real ring_stretches [3] = '{0.0, 13.0, 29.0};

  initial begin
    string text;
    target_state = STATE_DEFAULT;

    // both resets at their minimum lengths, then the defaults
    #(5 * MAC_PERIOD + 3.0);
    fork
      begin
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
      end
      begin
        rst_n = 1'b0;
        #(FUNCTIONAL_RESET_CYCLES * MAC_PERIOD);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk_ring);
    wait_idle("after both resets");
    if (settings_state(text) != STATE_DEFAULT)
      fail($sformatf("after both resets: settings in force:%s", text));

    foreach (ring_stretches[r]) begin
      foreach (waiting_slots[i]) begin
        waiting_case(waiting_slots[i][0], waiting_slots[i][1], ring_stretches[r]);
        after_reset(1, $sformatf("request copied at the slot-%0d edge, stop after the slot-%0d edge, stretch %0.1f ns",
                                 waiting_slots[i][0], waiting_slots[i][1], ring_stretches[r]));
      end
      foreach (applying_slots[i]) begin
        applying_case(applying_slots[i], ring_stretches[r]);
        after_reset(0, $sformatf("apply in flight, stop after the slot-%0d edge, stretch %0.1f ns",
                                 applying_slots[i], ring_stretches[r]));
      end
    end

    $display("frame_reset_tb: %0d cases, busy judged in %0d and not judged in %0d", case_count, busy_checked, busy_skipped);
    if (error_count == 0)
      $display("FRAMERESET PASS: %0d cases", case_count);
    else
      $display("FRAMERESET FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("time-out");
    $display("FRAMERESET FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
