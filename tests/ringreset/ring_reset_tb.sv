// Ring reset at every point of an apply: the settings in force must change whole
`timescale 1ns / 1ps

module ring_reset_tb;

  localparam real MAC_PERIOD = 8.138;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real RING_INPUT_DELAY = 20.0;
  localparam real RING_RESET_NS = 150.0;
  localparam int FUNCTIONAL_RESET_CYCLES = 8;
  localparam int RING_BYTES = 22;
  localparam int PATHS = 4;
  localparam int FRAME_SLOTS = 16;
  localparam int POLL_LIMIT = 40;
  localparam int DEFAULT_FRAME_LIMIT = 40;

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

  // converters
  // Noise on every ADC port from the first clk_adc edge, so the datapath and
  // the adaptation run through every case.
  int unsigned noise_state = 32'h1f2e_3d4c;
  initial
    for (int path = 0; path < PATHS; path++)
      adc_data[path] = '0;
  always @(posedge clk_adc) begin
    #2.0;
    adc_valid = 1'b1;
    for (int path = 0; path < PATHS; path++) begin
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      adc_data[path] = 12'(noise_state % 32'd1601) - 12'd800;
    end
  end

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

  // frame position from the forwarded converter clock: its first edge after a
  // functional reset starts slot 0, and a frame is eight of its cycles. The
  // count restarts at the release, because the clock may still rise once
  // after the assertion before it stops.
  int conv_index = -1;
  realtime frame_start_time = 0.0;
  always @(posedge rst_n)
    conv_index = -1;
  always @(posedge clk_adc) begin
    conv_index++;
    if (conv_index % 8 == 0)
      frame_start_time = $realtime;
  end

  // One sample a frame, in slot 14, after every shadow load of the frame.
  bit recording = 1'b0;
  int states [$];
  string state_texts [$];
  always @(posedge clk_adc)
    if (recording && conv_index % 8 == 7) begin
      string text;
      #1.0;
      states.push_back(settings_state(text));
      state_texts.push_back(text);
    end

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

  // the byte for position 21 first and position 0 last, then the update
  task automatic ring_write(input settings_t settings);
    logic [7:0] seen;
    @(posedge clk_ring);
    for (int position = RING_BYTES - 1; position >= 0; position--)
      ring_step(1'b0, 1'b1, 1'b0, ring_byte(settings, position), seen);
    ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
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

  task automatic configure(input settings_t settings, input int expected_state, input string context_name);
    string text;
    ring_write(settings);
    wait_idle(context_name);
    repeat (2 * FRAME_SLOTS) @(posedge clk_mac);
    if (settings_state(text) != expected_state)
      fail($sformatf("%s: settings in force:%s", context_name, text));
  endtask

  // ------------------------------------------------------------------
  // the default apply after the release, against an update sampled at the
  // first rising clk_ring edge after it: that update would load the update
  // registers and toggle the request two edges later, and apply at the
  // first slot-0 edge after the request has passed two clk_bb registers
  // and one more clk_bb edge
  // ------------------------------------------------------------------

  realtime release_time;
  realtime first_ring_edge;
  realtime default_apply_time;
  int default_apply_offsets [$];
  int default_apply_errors = 0;

  task automatic check_default_apply(input string context_name);
    realtime toggle_edge;
    realtime request_clk_bb;
    realtime predicted_apply;
    realtime apply_time;
    int clk_bb_edges;
    @(posedge clk_ring);
    first_ring_edge = $realtime;
    toggle_edge = first_ring_edge + 2.0 * RING_PERIOD;
    // clk_bb edges are the clk_mac edges at slots 0, 4, 8 and 12
    clk_bb_edges = 0;
    request_clk_bb = frame_start_time;
    while (request_clk_bb <= toggle_edge)
      request_clk_bb += 4.0 * MAC_PERIOD;
    // two synchronizer edges and the edge that copies D and F
    request_clk_bb += 2.0 * 4.0 * MAC_PERIOD;
    predicted_apply = frame_start_time;
    while (predicted_apply <= request_clk_bb + 0.01)
      predicted_apply += FRAME_SLOTS * MAC_PERIOD;
    fork : watch
      begin
        @(posedge dut.ring_apply);
        apply_time = $realtime;
      end
      begin
        #(20.0 * RING_PERIOD);
        apply_time = -1.0;
      end
    join_any
    disable watch;
    default_apply_time = apply_time;
    if (apply_time < 0.0) begin
      default_apply_errors++;
      fail($sformatf("%s: no default apply within 20 clk_ring cycles of the release", context_name));
    end else begin
      int offset;
      offset = int'((apply_time - predicted_apply) / MAC_PERIOD);
      default_apply_offsets.push_back(offset);
      if (offset != 0) begin
        default_apply_errors++;
        fail($sformatf("%s: default apply at %0.3f ns, %0d clk_mac cycles from the %0.3f ns of an update sampled at %0.3f ns",
                       context_name, apply_time, offset, predicted_apply, first_ring_edge));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // cases
  // ------------------------------------------------------------------

  int applied_count = 0;
  int case_count = 0;

  task automatic run_case(input real offset_ns, input real stretch_ns, input string name);
    realtime apply_edge;
    string context_name;
    int position;
    bit seen_new;
    context_name = $sformatf("reset %s after the slot-0 edge of ring_apply", name);
    case_count++;
    ring_stretch = stretch_ns;

    configure(OLD_SETTINGS, STATE_OLD, {context_name, ", old settings"});

    states.delete();
    state_texts.delete();
    recording = 1'b1;
    fork
      ring_write(NEW_SETTINGS);
      begin
        @(posedge dut.ring_apply);
        apply_edge = $realtime;
        #(offset_ns);
        rst_ring_n = 1'b0;
        #(RING_RESET_NS);
        rst_ring_n = 1'b1;
        release_time = $realtime;
      end
    join
    check_default_apply(context_name);
    repeat (4) @(posedge clk_ring);
    wait_idle({context_name, ", default apply"});
    repeat (2 * FRAME_SLOTS) @(posedge clk_mac);
    recording = 1'b0;

    // Old settings, then the new ones or none, then the defaults, each whole.
    position = STATE_OLD;
    seen_new = 1'b0;
    foreach (states[i]) begin
      if (states[i] == STATE_MIXED) begin
        fail($sformatf("%s: frame %0d of the case mixes settings:%s", context_name, i, state_texts[i]));
        break;
      end
      if (states[i] < position) begin
        fail($sformatf("%s: frame %0d goes back to earlier settings:%s", context_name, i, state_texts[i]));
        break;
      end
      position = states[i];
      seen_new |= states[i] == STATE_NEW;
    end
    if (states.size() == 0 || states[states.size() - 1] != STATE_DEFAULT)
      fail($sformatf("%s: the defaults are not in force at the end:%s", context_name,
                     states.size() == 0 ? " no frame sampled" : state_texts[states.size() - 1]));
    // ring_apply had risen before the reset, so the update must be applied.
    if (seen_new)
      applied_count++;
    else
      fail($sformatf("%s: the issued update was not applied", context_name));
    $display("case %s: update %s, default apply %0.1f ns after the release",
             name, seen_new ? "applied whole" : "not applied", default_apply_time - release_time);
  endtask

  real ring_stretches [5] = '{0.0, 11.0, 23.0, 31.0, 42.0};
  int edge_slots [2] = '{4, 8};
  real edge_offsets [4] = '{-1.0, -0.01, 0.0, 0.01};

  initial begin
    string text;

    // both resets at their minimum lengths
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

    // k clk_mac cycles after the slot-0 edge, in the middle of the cycle, with
    // the ring edges at several points of the frame
    foreach (ring_stretches[s])
      for (int k = 0; k < FRAME_SLOTS; k++)
        run_case((k + 0.5) * MAC_PERIOD, ring_stretches[s],
                 $sformatf("k %0d + 0.5, clk_ring stretched %0.1f ns", k, ring_stretches[s]));

    // Just after the slot-0 edge, with a ring edge at every point of the
    // frame: the update registers must hold until the partitions have copied
    // them, even when two ring edges fall before the slot-8 edge.
    for (int step = 0; step < 17; step++)
      run_case(0.1, 3.0 * step, $sformatf("0.1 ns, clk_ring stretched %0.1f ns", 3.0 * step));

    // around the edges at which the top and the partitions load their shadows
    foreach (edge_slots[i])
      foreach (edge_offsets[j])
        run_case(edge_slots[i] * MAC_PERIOD + edge_offsets[j], 0.0,
                 $sformatf("slot-%0d edge %+0.2f ns", edge_slots[i], edge_offsets[j]));

    $display("ring_reset_tb: %0d of %0d cases applied the update whole", applied_count, case_count);
    text = "";
    foreach (default_apply_offsets[i])
      text = {text, $sformatf(" %0d", default_apply_offsets[i])};
    $display("ring_reset_tb: default apply against an update sampled at the first clk_ring edge after the release, in clk_mac cycles:%s",
             text);
    if (error_count == 0)
      $display("RINGRESET PASS: %0d cases", case_count);
    else
      $display("RINGRESET FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    fail("time-out");
    $display("RINGRESET FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
