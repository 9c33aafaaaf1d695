`timescale 1ns/1ps

// Top-level testbench of ics_top
module ics_tb;
  import ics_pkg::*;

  localparam int PATHS = 4;
  localparam int RING_BYTES = 22;
  localparam int LOG_DEPTH = 1 << 15;
  localparam int VECTOR_DEPTH = 1 << 15;

  // ring positions
  localparam int POS_D_LOW = 0;
  localparam int POS_D_HIGH = 1;
  localparam int POS_F_LOW = 2;
  localparam int POS_F_HIGH = 3;
  localparam int POS_CANCELLER = 4;
  localparam int POS_STATUS = 20;
  localparam int POS_ALIGNED = 21;

  // status bits of the tail segment
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REFUSED_RANGE = 1;
  localparam int STATUS_REFUSED_BUSY = 2;

  // metal revision in T1 bits 7:4, and what a capture after reset returns there
  localparam logic [3:0] REVISION = 4'h1;
  localparam logic [7:0] T1_RESET = 8'h10;

  // The top and then every segment register each ring control, so a segment
  // acts two clk_ring edges after the edge that samples the control.
  localparam int RING_PIPE = 2;
  localparam int RING_MIN_SPACING = 13;
  localparam real RING_INPUT_DELAY = 20.0;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;
  localparam real TEST_INPUT_DELAY = 10.0;

  localparam real ADC_DELAY_MIN = 1.0;
  localparam real ADC_DELAY_MAX = 7.0;
  localparam real DAC_DELAY_MAX = 7.0;

  localparam real RING_RESET_NS = 150.0;
  localparam int FUNCTIONAL_RESET_CYCLES = 8;

  // stimulus kinds
  localparam int STIM_ZERO = 0;
  localparam int STIM_IMPULSE = 1;
  localparam int STIM_NOISE = 2;
  localparam int STIM_VECTOR = 3;
  localparam int STIM_ECHO = 4;

  typedef struct packed {
    logic [9:0] d;
    logic [9:0] f;
    logic [PATHS-1:0][7:0] control;
    logic [PATHS-1:0][7:0] step;
    logic [PATHS-1:0][7:0] leak;
  } settings_t;

  typedef logic [RING_BYTES*8-1:0] ring_image_t;

  // ports
  logic clk_mac = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_test = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic [7:0] ring_in = 8'h00;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire [7:0] ring_out;
  logic [11:0] adc_data [PATHS];
  logic adc_valid [PATHS];
  wire [11:0] dac_data [PATHS];
  wire dac_valid [PATHS];
  wire clk_adc;
  wire clk_dac;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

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
    .adc0_valid   (adc_valid[0]),
    .adc1_data    (adc_data[1]),
    .adc1_valid   (adc_valid[1]),
    .adc2_data    (adc_data[2]),
    .adc2_valid   (adc_valid[2]),
    .adc3_data    (adc_data[3]),
    .adc3_valid   (adc_valid[3]),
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string test_name = "";
  real mac_period = 8.138;
  real conv_period = 16.276;
  real frame_period = 130.208;
  int error_count = 0;
  int unsigned random_state = 32'h2545_f491;
  bit outputs_judged = 1'b0;
  bit bench_done = 1'b0;
  bit mac_running = 1'b1;
  bit ring_on_test = 1'b0;

  // Loops that wait take their bounds from variables, which keeps the
  // simulator from unrolling them into very long code.
  int ring_length = RING_BYTES;
  int slot_count = 16;
  int response_length = 64;
  int repeat_count [5] = '{3, 4, 10, 16, 64};
  int wrap_frames = 1100;
  int long_rotation_frames = 8192;

  // pseudo-random numbers, own generator so that every simulator draws the same
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_word() % 32'd100001) / 100000.0;
  endfunction

  // noise that depends only on its seed and index, the same in every path
  function automatic int noise_value(input int unsigned seed, input int index, input int amplitude);
    int unsigned hash;
    hash = seed ^ (32'(index) * 32'h9e37_79b9);
    hash ^= hash >> 16;
    hash *= 32'h7feb_352d;
    hash ^= hash >> 15;
    hash *= 32'h846c_a68b;
    hash ^= hash >> 16;
    return int'(hash % 32'(2 * amplitude + 1)) - amplitude;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  task automatic finish_bench();
    bench_done = 1'b1;
    if (error_count == 0) begin
      $display("test %s: no errors", test_name);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", mac_period));
    conv_period = 2.0 * mac_period;
    frame_period = 16.0 * mac_period;
    fork
      forever #(mac_period / 2.0) clk_mac = mac_running ? ~clk_mac : 1'b0;
      begin
        #(random_real(0.0, RING_PERIOD));
        forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
      end
      forever #(TEST_PERIOD / 2.0) clk_test = ~clk_test;
    join_none
  end

  // ------------------------------------------------------------------
  // frame position and forwarded clock checks
  // ------------------------------------------------------------------

  // The first clk_adc edge after a functional reset starts slot 0.
  int conv_index = -1;
  realtime conv_edge_time = 0.0;
  realtime dac_rise_time = 0.0;
  realtime reset_change_time = 0.0;
  realtime adc_edge_last = 0.0;
  realtime dac_edge_last = 0.0;

  // Every pulse lasts one clk_mac period, and only a functional reset stretches one.
  task automatic check_clock_edge(input string name, input realtime last);
    realtime width;
    width = $realtime - last;
    if (!outputs_judged || last == 0.0)
      return;
    if (width < mac_period - 0.01)
      fail($sformatf("%s pulse of %0.3f ns, shorter than one clk_mac period", name, width));
    else if (width > mac_period + 0.01 && reset_change_time < last)
      fail($sformatf("%s pulse of %0.3f ns without a reset", name, width));
  endtask

  always @(posedge clk_adc or negedge clk_adc) begin
    check_clock_edge("clk_adc", adc_edge_last);
    adc_edge_last = $realtime;
  end

  always @(posedge clk_dac or negedge clk_dac) begin
    check_clock_edge("clk_dac", dac_edge_last);
    dac_edge_last = $realtime;
  end

  // cycle count from the first clk_dac edge after the functional reset
  always @(posedge clk_dac) begin
    dac_rise_time = $realtime;
    dac_cycle++;
  end

  // Both converter clocks are clk_conv, so they must never differ at the ports.
  always @(negedge clk_mac)
    if (outputs_judged && clk_adc !== clk_dac)
      fail($sformatf("clk_adc is %b while clk_dac is %b", clk_adc, clk_dac));

  // shift mode: both converter clocks carry clk_test
  always @(clk_test) begin
    #(1.0);
    if (test_mode === 1'b1 && (clk_adc !== clk_test || clk_dac !== clk_test))
      fail($sformatf("shift mode: clk_adc %b and clk_dac %b, clk_test %b", clk_adc, clk_dac, clk_test));
  end

  // no unknown output once both resets have acted
  always @(negedge clk_mac) begin
    if (outputs_judged) begin
      if ($isunknown({clk_adc, clk_dac}))
        fail("forwarded clock unknown");
      if ($isunknown(ring_out))
        fail("ring_out unknown");
      if ($isunknown(scan_out))
        fail("scan_out unknown");
      for (int p = 0; p < PATHS; p++)
        if ($isunknown({dac_valid[p], dac_data[p]}))
          fail($sformatf("dac%0d unknown", p));
    end
  end

  // ------------------------------------------------------------------
  // converter models, clocked by clk_adc only
  // ------------------------------------------------------------------

  int adc_kind [PATHS];
  bit adc_running [PATHS];
  int adc_start_cycle [PATHS];
  int adc_gap_index [PATHS];
  int adc_sent [PATHS];
  realtime adc_first_time [PATHS];
  int impulse_index = 40;
  int impulse_amplitude = 1024;
  int unsigned noise_seed = 32'h1357_9bdf;
  int noise_amplitude = 600;
  logic [12:0] vector_adc [PATHS][VECTOR_DEPTH];
  int vector_adc_count [PATHS];
  int noise_from = -1;

  // echo loop of each path: lags in clk_conv cycles, integer gains over 2^shift
  localparam int ECHO_TAPS = 4;
  int echo_lag [PATHS][ECHO_TAPS];
  int echo_gain [PATHS][ECHO_TAPS];
  int echo_shift [PATHS];
  int echo_record [PATHS][VECTOR_DEPTH];

  function automatic logic [12:0] converter_word(input int path, input int index);
    int value;
    int kind;
    kind = (noise_from >= 0 && index >= noise_from) ? STIM_NOISE : adc_kind[path];
    case (kind)
      STIM_IMPULSE: value = (index == impulse_index) ? impulse_amplitude : 0;
      STIM_NOISE: value = noise_value(noise_seed, index, noise_amplitude);
      STIM_VECTOR: begin
        if (index < vector_adc_count[path])
          return vector_adc[path][index];
        value = 0;
      end
      // After the carrier ends the loop keeps valid high with the echo alone,
      // as the model does, so no valid gap reaches the final status.
      STIM_ECHO: begin
        if (index >= vector_adc_count[path])
          return {1'b1, 12'(echo_input(path, index))};
        return {vector_adc[path][index][12], 12'(echo_input(path, index))};
      end
      default: value = 0;
    endcase
    if (index == adc_gap_index[path])
      return {1'b0, 12'(random_word())};
    return {1'b1, 12'(value)};
  endfunction

  realtime conv_zero_time = 0.0;
  int converter_epoch = 0;

  always @(posedge clk_adc) begin
    logic [12:0] word [PATHS];
    conv_index++;
    conv_edge_time = $realtime;
    if (conv_index == 0)
      conv_zero_time = $realtime;
    for (int p = 0; p < PATHS; p++) begin
      // value for the cycle that this edge starts, captured at the next edge
      int index;
      index = conv_index - adc_start_cycle[p];
      if (adc_running[p] && index >= 0) begin
        if (index == 0)
          adc_first_time[p] = $realtime + conv_period;
        word[p] = converter_word(p, index);
        adc_sent[p] = index + 1;
      end else begin
        word[p] = {1'b0, 12'(random_word())};
      end
    end
    // A stop in the meantime cancels the pending drive, so no sample from
    // before a reset waits at the port while the clocks are stopped.
    for (int p = 0; p < PATHS; p++) begin
      automatic int path = p;
      automatic logic [12:0] value = word[p];
      automatic real delay = random_real(ADC_DELAY_MIN, ADC_DELAY_MAX);
      automatic int epoch = converter_epoch;
      fork
        begin
          #(delay);
          if (epoch == converter_epoch) begin
            adc_valid[path] = value[12];
            adc_data[path] = value[11:0];
          end
        end
      join_none
    end
  end

  // Start every converter in the frame that begins with cycle base_cycle, each at
  // its own random phase, or over four frames when spread is set.
  task automatic converters_start(input int kind, input int base_cycle, input bit spread);
    if (base_cycle <= conv_index)
      base_cycle = next_frame_cycle(0);
    noise_from = -1;
    for (int p = 0; p < PATHS; p++) begin
      adc_kind[p] = kind;
      adc_start_cycle[p] = base_cycle + (spread ? random_range(0, 31) : random_range(0, 7));
      adc_gap_index[p] = -1;
      adc_sent[p] = 0;
      adc_running[p] = 1'b1;
    end
  endtask

  task automatic converters_stop();
    converter_epoch++;
    for (int p = 0; p < PATHS; p++) begin
      adc_running[p] = 1'b0;
      adc_valid[p] = 1'b0;
    end
  endtask

  // first cycle of a coming frame
  function automatic int next_frame_cycle(input int frames_ahead);
    return ((conv_index + 8) / 8 + frames_ahead) * 8;
  endfunction

  // ------------------------------------------------------------------
  // DAC monitors, sampling in the middle of the clk_dac cycle
  // ------------------------------------------------------------------

  logic [11:0] dac_log [PATHS][LOG_DEPTH];
  logic [12:0] dac_cycle_log [PATHS][LOG_DEPTH];
  int dac_cycle = -1;
  int dac_count [PATHS];
  realtime dac_first_time [PATHS];
  realtime dac_last_time [PATHS];
  bit dac_logging = 1'b0;
  realtime dac_change_time [PATHS];

  for (genvar p = 0; p < PATHS; p++) begin : dac_monitor
    always @(dac_data[p] or dac_valid[p])
      dac_change_time[p] = $realtime;

    always @(negedge clk_dac) begin
      if (outputs_judged && rst_n && dac_change_time[p] > dac_rise_time + DAC_DELAY_MAX)
        fail($sformatf("dac%0d changed %0.3f ns after the clk_dac edge", p, dac_change_time[p] - dac_rise_time));
      if (dac_logging && rst_n && dac_cycle >= 0 && dac_cycle < LOG_DEPTH)
        dac_cycle_log[p][dac_cycle] = {dac_valid[p], dac_valid[p] === 1'b1 ? dac_data[p] : 12'h000};
      if (dac_logging && rst_n) begin
        if (dac_valid[p] === 1'b1) begin
          if (dac_count[p] == 0)
            dac_first_time[p] = dac_rise_time;
          dac_last_time[p] = dac_rise_time;
          if (dac_count[p] < LOG_DEPTH)
            dac_log[p][dac_count[p]] = dac_data[p];
          dac_count[p]++;
        end else if (dac_count[p] > 0) begin
          fail($sformatf("dac%0d valid fell after %0d samples", p, dac_count[p]));
          dac_count[p] = 0;
        end
      end
    end
  end

  task automatic dac_clear();
    for (int p = 0; p < PATHS; p++)
      dac_count[p] = 0;
  endtask

  function automatic int dac_sample(input int path, input int index);
    if (index < 0 || index >= dac_count[path] || index >= LOG_DEPTH)
      return 0;
    return int'($signed(dac_log[path][index]));
  endfunction

  // wait until every path has logged at least count samples
  task automatic wait_dac_samples(input int count);
    int limit;
    limit = 4 * count + 4000;
    for (int p = 0; p < PATHS; p++)
      while (dac_count[p] < count) begin
        @(negedge clk_mac);
        limit--;
        if (limit == 0) begin
          fail($sformatf("dac%0d gave %0d of %0d samples", p, dac_count[p], count));
          return;
        end
      end
  endtask

  // All four paths got the same input at their own phase, so their outputs must match.
  task automatic compare_paths(input string context_name);
    int count;
    count = dac_count[0];
    for (int p = 1; p < PATHS; p++)
      if (dac_count[p] < count)
        count = dac_count[p];
    if (count == 0)
      fail($sformatf("%s: no DAC samples", context_name));
    for (int p = 1; p < PATHS; p++) begin
      for (int i = 0; i < count && i < LOG_DEPTH; i++)
        if (dac_log[p][i] !== dac_log[0][i]) begin
          fail($sformatf("%s: dac%0d sample %0d is %0d, dac0 gives %0d", context_name, p, i,
                         $signed(dac_log[p][i]), $signed(dac_log[0][i])));
          break;
        end
    end
  endtask

  // ------------------------------------------------------------------
  // echo loop from the DAC back to the ADC
  // ------------------------------------------------------------------

  // DAC port value of a cycle, zero while valid is low
  function automatic int dac_port_value(input int path, input int cycle);
    if (cycle < 0 || cycle > dac_cycle || cycle >= LOG_DEPTH)
      return 0;
    if (dac_cycle_log[path][cycle][12] !== 1'b1)
      return 0;
    return int'($signed(dac_cycle_log[path][cycle][11:0]));
  endfunction

  function automatic int round_shift(input longint value, input int shift);
    if (shift == 0)
      return int'(value);
    return int'((value + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  // carrier plus the echoes of the path's own DAC output, each tap rounded
  function automatic int echo_input(input int path, input int cycle);
    int value;
    int echo;
    echo = 0;
    for (int k = 0; k < ECHO_TAPS; k++)
      if (echo_gain[path][k] != 0)
        echo += round_shift(longint'(echo_gain[path][k]) * longint'(dac_port_value(path, cycle - echo_lag[path][k])),
                            echo_shift[path]);
    value = echo;
    if (cycle < VECTOR_DEPTH)
      echo_record[path][cycle] = echo;
    if (cycle < vector_adc_count[path])
      value += int'($signed(vector_adc[path][cycle][11:0]));
    if (value > 2047)
      value = 2047;
    if (value < -2048)
      value = -2048;
    return value;
  endfunction

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  // Hold rst_n low for exactly the minimum length, from a point inside slot
  // start_slot (or at once when start_slot < 0).
  task automatic functional_reset(input int start_slot, input bit keep_converters);
    functional_reset_for(start_slot, keep_converters, FUNCTIONAL_RESET_CYCLES);
  endtask

  task automatic functional_reset_for(input int start_slot, input bit keep_converters, input int cycles);
    if (start_slot >= 0) begin
      wait_slot(start_slot);
      #(random_real(0.05, mac_period - 0.05));
    end
    rst_n = 1'b0;
    reset_change_time = $realtime;
    dac_logging = 1'b0;
    if (!keep_converters)
      converters_stop();
    #(cycles * mac_period);
    rst_n = 1'b1;
    reset_change_time = $realtime;
    conv_index = -1;
    dac_cycle = -1;
    dac_clear();
    dac_logging = 1'b1;
  endtask

  realtime ring_release_time = 0.0;

  task automatic ring_reset();
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // Both at once, each for its own minimum length. The task returns when rst_n
  // rises and the ring reset ends on its own 85 ns later, so the converters
  // can still be started in cycle 0.
  task automatic both_resets(input int start_slot);
    if (start_slot >= 0) begin
      wait_slot(start_slot);
      #(random_real(0.05, mac_period - 0.05));
    end
    fork
      ring_reset();
    join_none
    functional_reset(-1, 1'b0);
  endtask

  // wait for the clk_mac edge that starts the given slot
  task automatic wait_slot(input int slot);
    @(posedge clk_adc);
    while (conv_index % 8 != 0)
      @(posedge clk_adc);
    repeat (slot) @(posedge clk_mac);
  endtask

  // ------------------------------------------------------------------
  // ring host
  // ------------------------------------------------------------------

  function automatic ring_image_t settings_image(input settings_t settings);
    ring_image_t image;
    image = '0;
    image[POS_D_LOW*8 +: 8] = settings.d[7:0];
    image[POS_D_HIGH*8 +: 8] = {6'b0, settings.d[9:8]};
    image[POS_F_LOW*8 +: 8] = settings.f[7:0];
    image[POS_F_HIGH*8 +: 8] = {6'b0, settings.f[9:8]};
    for (int p = 0; p < PATHS; p++) begin
      image[(POS_CANCELLER + 4*p)*8 +: 8] = settings.control[p];
      image[(POS_CANCELLER + 4*p + 1)*8 +: 8] = settings.step[p];
      image[(POS_CANCELLER + 4*p + 2)*8 +: 8] = settings.leak[p];
    end
    return image;
  endfunction

  function automatic settings_t default_settings();
    settings_t settings;
    settings.d = 10'(D_DEFAULT);
    settings.f = 10'(F_DEFAULT);
    for (int p = 0; p < PATHS; p++) begin
      settings.control[p] = CONTROL_DEFAULT;
      settings.step[p] = STEP_DEFAULT;
      settings.leak[p] = LEAK_DEFAULT;
    end
    return settings;
  endfunction

  // near and far filters off, so the canceller passes rx straight through
  function automatic settings_t transparent_settings(input int d);
    settings_t settings;
    settings = default_settings();
    settings.d = 10'(d);
    for (int p = 0; p < PATHS; p++)
      settings.control[p] = 8'h00;
    return settings;
  endfunction

  function automatic logic [7:0] ring_byte(input ring_image_t image, input int position);
    return image[position*8 +: 8];
  endfunction

  // The ring runs on clk_test in the shift mode.
  task automatic ring_edge();
    if (ring_on_test)
      @(posedge clk_test);
    else
      @(posedge clk_ring);
  endtask

  // One clk_ring cycle: controls are driven 20 ns after an edge (the ring input
  // budget) and sampled at the next one. Returns ring_out as seen at that edge.
  task automatic ring_step(input bit capture, input bit shift, input bit update,
                           input logic [7:0] data, output logic [7:0] seen);
    #(ring_on_test ? TEST_INPUT_DELAY : RING_INPUT_DELAY);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_in = data;
    ring_edge();
    seen = ring_out;
  endtask

  task automatic ring_idle(input int cycles);
    logic [7:0] seen;
    for (int i = 0; i < cycles; i++)
      ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
  endtask

  // Shift the whole ring through, after a capture when asked, then update when
  // asked. The byte captured at position 21 - j leaves ring_out at step j + 2 + pipe.
  task automatic ring_scan(input ring_image_t write_image, output ring_image_t read_image,
                           input bit capture, input bit update);
    logic [7:0] seen;
    read_image = '0;
    ring_edge();
    ring_step(capture, 1'b0, 1'b0, 8'h00, seen);
    for (int i = 1; i <= ring_length + 2 + RING_PIPE; i++) begin
      int position;
      if (i <= RING_BYTES)
        ring_step(1'b0, 1'b1, 1'b0, write_image[(RING_BYTES - i)*8 +: 8], seen);
      else if (i == RING_BYTES + 1)
        ring_step(1'b0, 1'b0, update, 8'h00, seen);
      else
        ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
      position = RING_BYTES - 1 - (i - 1 - RING_PIPE);
      if (position >= 0 && position < RING_BYTES)
        read_image[position*8 +: 8] = seen;
    end
  endtask

  // capture and one shift bring out the two tail bytes
  task automatic ring_status(output logic [7:0] status, output logic [7:0] aligned);
    logic [7:0] seen;
    ring_edge();
    ring_step(1'b1, 1'b0, 1'b0, 8'h00, seen);
    ring_step(1'b0, 1'b1, 1'b0, 8'h00, seen);
    repeat (RING_PIPE) ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    aligned = seen;
    ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    status = seen;
  endtask

  task automatic ring_write(input ring_image_t image);
    ring_image_t unused;
    ring_scan(image, unused, 1'b0, 1'b1);
  endtask

  // Update so that the handshake applies the image in the given frame. The
  // request toggles two clk_ring edges after the update is sampled, and the
  // apply falls in the frame after the one in which the request has passed
  // its synchronizer and the range check. A toggle between the slot-8 edge of
  // frame - 2 and the slot-0 edge of frame - 1 keeps a clk_bb cycle of margin
  // on either side.
  task automatic ring_write_for_frame(input ring_image_t image, input int frame);
    realtime window_start;
    realtime window_end;
    realtime now;
    int update_step;
    logic [7:0] seen;
    wait (conv_index >= 0);
    window_start = conv_zero_time + (frame - 2) * frame_period + 8 * mac_period + 2.0;
    window_end = conv_zero_time + (frame - 1) * frame_period - 2.0;
    @(posedge clk_ring);
    now = $realtime;
    update_step = RING_BYTES + 1;
    while (now + (update_step + RING_PIPE) * RING_PERIOD < window_start)
      update_step++;
    if (now + (update_step + RING_PIPE) * RING_PERIOD > window_end) begin
      fail($sformatf("update for frame %0d comes too late", frame));
      return;
    end
    for (int j = 1; j < update_step - RING_BYTES; j++)
      ring_step(1'b0, 1'b0, 1'b0, 8'h00, seen);
    for (int j = 1; j <= ring_length; j++)
      ring_step(1'b0, 1'b1, 1'b0, image[(RING_BYTES - j)*8 +: 8], seen);
    ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
    ring_idle(2);
  endtask

  task automatic ring_read(output ring_image_t image);
    ring_scan('0, image, 1'b1, 1'b0);
  endtask

  // Poll busy until the handshake is idle. The ring ignores its controls for up
  // to three clk_ring edges after a ring reset, and a capture there would read
  // the cleared shift registers as idle, so the first poll comes later.
  task automatic ring_wait_idle(input int limit);
    logic [7:0] status;
    logic [7:0] aligned;
    while (rst_ring_n !== 1'b1 || $realtime < ring_release_time + 3.0 * RING_PERIOD)
      @(posedge clk_ring);
    for (int i = 0; i < limit; i++) begin
      ring_status(status, aligned);
      if (status[STATUS_BUSY] === 1'b0)
        return;
    end
    fail($sformatf("ring handshake still busy after %0d polls", limit));
  endtask

  task automatic configure(input settings_t settings);
    ring_write(settings_image(settings));
    ring_wait_idle(40);
  endtask

  // writable bits of each settings position; status positions are left out
  function automatic logic [7:0] settings_mask(input int position);
    if (position == POS_D_HIGH || position == POS_F_HIGH)
      return 8'h03;
    if (position < POS_CANCELLER || position >= POS_STATUS)
      return (position < POS_CANCELLER) ? 8'hff : 8'h00;
    case ((position - POS_CANCELLER) % 4)
      0: return 8'h0f;
      3: return 8'h00;
      default: return 8'hff;
    endcase
  endfunction

  // settings bytes of a capture read back the update registers
  task automatic check_readback(input ring_image_t image, input settings_t settings, input string context_name);
    check_readback_image(image, settings_image(settings), context_name);
  endtask

  task automatic check_readback_image(input ring_image_t image, input ring_image_t expected, input string context_name);
    for (int position = 0; position < ring_length - 2; position++) begin
      logic [7:0] mask;
      mask = settings_mask(position);
      if ((image[position*8 +: 8] & ~mask) !== 8'h00 && mask != 8'h00) begin
        fail($sformatf("%s: ring byte %0d reads %02h, reserved bits set", context_name, position,
                       image[position*8 +: 8]));
        break;
      end
      if ((image[position*8 +: 8] & mask) !== (expected[position*8 +: 8] & mask)) begin
        fail($sformatf("%s: ring byte %0d reads %02h, expected %02h", context_name, position,
                       image[position*8 +: 8], expected[position*8 +: 8]));
        break;
      end
    end
  endtask

  // status bytes of a capture against the expected values, each byte under a mask
  task automatic check_status(input logic [7:0] status, input logic [7:0] status_mask,
                              input logic [7:0] expected, input string context_name);
    if ($isunknown(status) || (status & status_mask) !== (expected & status_mask))
      fail($sformatf("%s: status reads %02h, expected %02h under mask %02h", context_name, status,
                     expected, status_mask));
  endtask

  // ------------------------------------------------------------------
  // latency by impulse, with the canceller transparent
  // ------------------------------------------------------------------

  real worst_latency_ns = 0.0;
  int latency_cycles_min = 1 << 30;
  int latency_cycles_max = -(1 << 30);
  logic [11:0] reference_response [64];

  // The receive and transmit filters together reach about 100 DAC samples
  // ahead of the peak of an impulse response.
  localparam int RESPONSE_LEAD = 160;
  bit reference_taken = 1'b0;

  // One impulse per path after a functional reset, converters at random phases
  // (path 0 in the first cycle when first_cycle is set, the others in the same
  // frame; otherwise over four frames). The DAC peak gives each path's latency.
  task automatic impulse_latency(input int d, input string context_name, input bit first_cycle,
                                 output int cycles_out);
    int wait_samples;
    cycles_out = 0;
    if (first_cycle && conv_index >= 0)
      fail($sformatf("%s: cycle 0 has passed before the converters start", context_name));
    converters_start(STIM_IMPULSE, 0, !first_cycle);
    if (first_cycle)
      adc_start_cycle[0] = 0;
    wait_samples = impulse_index + 64 + d * 8 + 3000 / 16;
    wait_dac_samples(wait_samples);
    for (int p = 0; p < PATHS; p++) begin
      int peak_index;
      int peak_value;
      realtime peak_time;
      real latency_ns;
      int cycles;
      peak_index = -1;
      peak_value = 0;
      for (int i = 0; i < dac_count[p] && i < LOG_DEPTH; i++) begin
        int value;
        value = dac_sample(p, i);
        if (value < 0)
          value = -value;
        if (value > peak_value) begin
          peak_value = value;
          peak_index = i;
        end
      end
      if (peak_value < 8) begin
        fail($sformatf("%s: no impulse at dac%0d (peak %0d)", context_name, p, peak_value));
        continue;
      end

      // The input is zero ahead of the impulse and every path starts from a
      // functional reset, so nothing may leave the DAC before the response.
      for (int i = 0; i < peak_index - RESPONSE_LEAD; i++)
        if (dac_sample(p, i) != 0) begin
          fail($sformatf("%s: dac%0d sample %0d is %0d, %0d samples ahead of the impulse peak", context_name, p, i,
                         dac_sample(p, i), peak_index - i));
          break;
        end
      peak_time = dac_first_time[p] + peak_index * conv_period;
      latency_ns = peak_time - adc_first_time[p] - impulse_index * conv_period - d * frame_period;
      cycles = int'($floor(latency_ns / mac_period + 0.5));
      if (latency_ns > worst_latency_ns)
        worst_latency_ns = latency_ns;
      if (cycles < latency_cycles_min)
        latency_cycles_min = cycles;
      if (cycles > latency_cycles_max)
        latency_cycles_max = cycles;
      if (p == 0)
        cycles_out = cycles;
      else if (cycles != cycles_out)
        fail($sformatf("%s: path %0d latency %0d cycles, path 0 %0d", context_name, p, cycles, cycles_out));
      $display("%s: path %0d phase %0d, peak %0d at DAC sample %0d, %0d cycles less D (%0.1f ns)",
               context_name, p, adc_start_cycle[p] % 8, peak_value, peak_index, cycles, latency_ns);

      // impulse response shape against the first measurement
      if (!reference_taken) begin
        reference_taken = 1'b1;
        for (int i = 0; i < response_length; i++)
          reference_response[i] = 12'(dac_sample(p, peak_index - 32 + i));
      end else begin
        for (int i = 0; i < response_length; i++)
          if (12'(dac_sample(p, peak_index - 32 + i)) !== reference_response[i]) begin
            fail($sformatf("%s: dac%0d impulse response differs at offset %0d", context_name, p, i - 32));
            break;
          end
      end
    end
    compare_paths(context_name);
  endtask

  task automatic measure_latency(input int d, input string context_name, output int cycles_out);
    functional_reset(random_range(-1, 15), 1'b0);
    impulse_latency(d, context_name, 1'b0, cycles_out);
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  // Power-up holds rst_n until after rst_ring_n has risen. Both at their
  // minimum lengths is a case of the resets run.
  task automatic power_up();
    #(random_real(1.0, 20.0));
    fork
      ring_reset();
      functional_reset_for(-1, 1'b0, 30);
    join
    outputs_judged = 1'b1;
    ring_idle(4);
  endtask

  task automatic run_latency();
    int cycles;
    power_up();
    for (int r = 0; r < repeat_count[2]; r++) begin
      int d;
      d = (r < 5) ? D_DEFAULT : D_DEFAULT + 5;
      if (r == 0 || r == 5)
        configure(transparent_settings(d));
      measure_latency(d, $sformatf("reset %0d, D %0d", r, d), cycles);
    end
    $display("FIGURE fixed_latency_ns %0d", int'($ceil(worst_latency_ns)));
    $display("FIGURE latency_spread_cycles %0d", latency_cycles_max - latency_cycles_min);
    if (worst_latency_ns > 2500.0)
      fail($sformatf("latency %0.1f ns less D exceeds 2500 ns", worst_latency_ns));
    if (latency_cycles_max != latency_cycles_min)
      fail($sformatf("latency less D ranges from %0d to %0d cycles", latency_cycles_min, latency_cycles_max));
  endtask

  // Switch the running converters to noise without moving their phase. Every
  // path switches at the same sample index, past the last one sent, because
  // the paths run at different phases and their outputs are compared.
  task automatic converters_noise();
    noise_from = 0;
    for (int p = 0; p < PATHS; p++)
      if (adc_sent[p] > noise_from)
        noise_from = adc_sent[p];
  endtask

  task automatic check_idle_status(input string context_name, input logic [7:0] aligned_expected);
    logic [7:0] status;
    logic [7:0] aligned;
    ring_status(status, aligned);
    check_status(status, 8'hf7, 8'h00, {context_name, ", tail status"});
    check_status(aligned, 8'hff, {REVISION, aligned_expected[3:0]}, {context_name, ", aligned"});
  endtask

  task automatic run_resets();
    settings_t kept;
    ring_image_t image;
    logic [7:0] status;
    logic [7:0] aligned;
    int reference;
    int cycles;

    power_up();
    kept = transparent_settings(40);
    for (int p = 0; p < PATHS; p++) begin
      kept.step[p] = 8'(8'h35 + 8'(p));
      kept.leak[p] = 8'h21;
    end
    configure(kept);
    measure_latency(40, "reference", reference);

    // functional reset alone in mid-traffic, asserted in every slot
    for (int slot = 0; slot < slot_count; slot++) begin
      string name;
      name = $sformatf("functional reset in slot %0d", slot);
      converters_noise();
      repeat (16 * 12) @(posedge clk_mac);
      functional_reset(slot, 1'b0);
      impulse_latency(40, name, 1'b1, cycles);
      if (cycles != reference)
        fail($sformatf("%s: latency %0d cycles less D, %0d before", name, cycles, reference));
      ring_read(image);
      check_readback(image, kept, name);
      check_idle_status(name, 8'h0f);
    end

    // Functional reset after more than 1,024 frames of noise, so every delay
    // line still holds old words at every address. With D odd the forward
    // word of frame 1 has a negative, even index and is read from SRAM A
    // before e(0) is written, and it must still come out as zero.
    begin
      settings_t wrapped;
      wrapped = transparent_settings(D_DEFAULT + 1);
      configure(wrapped);
      converters_noise();
      repeat (16 * wrap_frames) @(posedge clk_mac);
      functional_reset(random_range(0, 15), 1'b0);
      impulse_latency(D_DEFAULT + 1, "functional reset after the delay line wrapped", 1'b1, cycles);
      if (cycles != reference)
        fail($sformatf("functional reset after the delay line wrapped: latency %0d cycles less D, %0d before", cycles, reference));
    end

    // ring reset alone in mid-traffic, stepped over the handshake of an update
    for (int step = 0; step < repeat_count[2]; step++) begin
      string name;
      settings_t changed;
      name = $sformatf("ring reset %0d cycles after an update", step);
      changed = kept;
      changed.d = 10'd44;
      configure(kept);
      functional_reset(random_range(0, 15), 1'b0);
      impulse_latency(40, name, 1'b1, cycles);
      converters_noise();
      ring_write(settings_image(changed));
      ring_idle(step);
      #(RING_INPUT_DELAY);
      ring_reset();
      repeat (16 * 30) @(posedge clk_mac);
      compare_paths(name);
      ring_wait_idle(40);
      ring_read(image);
      check_readback(image, default_settings(), name);
      check_idle_status(name, 8'h0f);
      functional_reset(random_range(0, 15), 1'b0);
      impulse_latency(D_DEFAULT, {name, ", defaults"}, 1'b1, cycles);
      if (cycles != reference)
        fail($sformatf("%s: latency %0d cycles less D, defaults not in force", name, cycles));
    end

    // both resets, asserted in every slot
    for (int slot = 0; slot < slot_count; slot++) begin
      string name;
      name = $sformatf("both resets in slot %0d", slot);
      configure(kept);
      converters_noise();
      repeat (16 * 8) @(posedge clk_mac);
      both_resets(slot);
      impulse_latency(D_DEFAULT, name, 1'b1, cycles);
      if (cycles != reference)
        fail($sformatf("%s: latency %0d cycles less D, defaults not in force", name, cycles));
      ring_read(image);
      check_readback(image, default_settings(), name);
      check_idle_status(name, 8'h0f);
    end

    // Capture, shift or update in the first cycle after a ring reset, which the
    // ring ignores, and in the first sampling cycle. The rise comes 30 ns
    // before an edge, clear of the synchronizer's setup window, so the ring
    // ignores the first two edges and samples the third.
    for (int access = 0; access < 2 * repeat_count[0]; access++) begin
      string name;
      logic [7:0] seen;
      bit sampled;
      sampled = access < repeat_count[0];
      name = $sformatf("ring %s in the first %scycle after a ring reset",
                       access % 3 == 0 ? "capture" : access % 3 == 1 ? "shift" : "update",
                       sampled ? "sampling " : "");
      configure(kept);
      @(posedge clk_ring);
      #(RING_INPUT_DELAY);
      ring_reset();
      if (sampled) begin
        @(posedge clk_ring);
        @(posedge clk_ring);
        #(RING_INPUT_DELAY);
      end
      ring_capture = (access % 3 == 0);
      ring_shift = (access % 3 == 1);
      ring_update = (access % 3 == 2);
      ring_in = 8'ha5;
      @(posedge clk_ring);
      ring_idle(2);
      ring_wait_idle(40);
      ring_read(image);
      check_readback(image, default_settings(), name);

      // an update at the sampling edge meets the busy handshake of the default apply
      ring_status(status, aligned);
      check_status(status, 8'hf7, (access == 2) ? 8'h04 : 8'h00, {name, ", tail status"});
      check_status(aligned, 8'hff, {REVISION, 4'hf}, {name, ", aligned"});
    end
    functional_reset(random_range(0, 15), 1'b0);
    impulse_latency(D_DEFAULT, "after the ring accesses", 1'b1, cycles);
    if (cycles != reference)
      fail($sformatf("after the ring accesses: latency %0d cycles less D, defaults not in force", cycles));
  endtask

  task automatic run_ring();
    ring_image_t image;
    logic [7:0] status;
    logic [7:0] aligned;
    logic [7:0] seen;
    settings_t pending;
    settings_t changed;
    int reference;
    int cycles;
    int refused_d [4];
    int refused_f [4];

    power_up();
    ring_wait_idle(40);
    ring_read(image);
    check_readback(image, default_settings(), "after power-up");
    for (int p = 0; p < PATHS; p++)
      check_status(ring_byte(image, POS_CANCELLER + 4*p + 3), 8'hff, 8'h00,
                   $sformatf("after power-up, canceller %0d status", p));
    check_status(ring_byte(image, POS_STATUS), 8'hff, 8'h00, "after power-up, tail status");
    check_status(ring_byte(image, POS_ALIGNED), 8'hff, T1_RESET, "after power-up, T1");

    configure(transparent_settings(D_DEFAULT));
    measure_latency(D_DEFAULT, "ring reference", reference);
    check_idle_status("after alignment", 8'h0f);

    // updates at the minimum spacing, 13 cycles apart with 12 shifts between
    // them, each of which must be accepted
    begin
      ring_image_t expected;
      expected = settings_image(transparent_settings(D_DEFAULT));
      @(posedge clk_ring);
      for (int j = 1; j <= ring_length; j++)
        ring_step(1'b0, 1'b1, 1'b0, expected[(RING_BYTES - j)*8 +: 8], seen);
      ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
      for (int i = 0; i < repeat_count[1]; i++) begin
        logic [7:0] shifted [RING_MIN_SPACING - 1];
        int d_next;
        d_next = D_DEFAULT + 1 + i;

        // the last four bytes shifted end in F high, F low, D high and D low
        for (int m = 0; m < RING_MIN_SPACING - 5; m++)
          shifted[m] = 8'(random_word());
        shifted[RING_MIN_SPACING - 5] = 8'(F_DEFAULT >> 8);
        shifted[RING_MIN_SPACING - 4] = 8'(F_DEFAULT);
        shifted[RING_MIN_SPACING - 3] = 8'(d_next >> 8);
        shifted[RING_MIN_SPACING - 2] = 8'(d_next);
        for (int m = 0; m < RING_MIN_SPACING - 1; m++) begin
          ring_step(1'b0, 1'b1, 1'b0, shifted[m], seen);
          expected = {expected[(RING_BYTES - 1)*8 - 1:0], shifted[m]};
        end
        ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
      end
      ring_idle(2);
      ring_wait_idle(40);
      ring_status(status, aligned);
      check_status(status, 8'h07, 8'h00, "updates at the minimum spacing");
      ring_read(image);
      check_readback_image(image, expected, "updates at the minimum spacing");
    end

    // capture straight after an update: new values, busy live
    pending = transparent_settings(D_DEFAULT + 4);
    begin
      ring_image_t write_image;
      write_image = settings_image(pending);
      @(posedge clk_ring);
      for (int j = 1; j <= ring_length; j++)
        ring_step(1'b0, 1'b1, 1'b0, write_image[(RING_BYTES - j)*8 +: 8], seen);
      ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
      ring_step(1'b1, 1'b0, 1'b0, 8'h00, seen);
      for (int j = 1; j <= ring_length + 1 + RING_PIPE; j++) begin
        int position;
        ring_step(1'b0, j <= RING_BYTES, 1'b0, 8'h00, seen);
        position = RING_BYTES - 1 - (j - 1 - RING_PIPE);
        if (position >= 0 && position < RING_BYTES)
          image[position*8 +: 8] = seen;
      end
      check_readback(image, pending, "capture straight after an update");
      check_status(ring_byte(image, POS_STATUS), 8'h07, 8'h01, "capture straight after an update");
    end
    ring_wait_idle(40);

    // update while busy: refused, update registers keep the pending values
    changed = transparent_settings(D_DEFAULT + 9);
    begin
      ring_image_t write_image;
      write_image = settings_image(changed);
      @(posedge clk_ring);
      for (int j = 1; j <= ring_length; j++)
        ring_step(1'b0, 1'b1, 1'b0, write_image[(RING_BYTES - j)*8 +: 8], seen);
      ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
      ring_step(1'b0, 1'b1, 1'b0, 8'h5a, seen);
      ring_step(1'b0, 1'b0, 1'b1, 8'h00, seen);
      ring_idle(2);
    end
    ring_status(status, aligned);
    check_status(status, 8'h04, 8'h04, "update while busy, refused_busy");
    ring_wait_idle(40);
    ring_read(image);
    check_readback(image, changed, "update while busy, then capture and shift");
    ring_status(status, aligned);
    check_status(status, 8'h05, 8'h04, "refused_busy stays set");
    measure_latency(D_DEFAULT + 9, "pending values in force", cycles);
    if (cycles != reference)
      fail($sformatf("update while busy: latency %0d cycles less D, D %0d not in force", cycles, D_DEFAULT + 9));
    configure(transparent_settings(D_DEFAULT));
    ring_status(status, aligned);
    check_status(status, 8'h07, 8'h00, "repeated update accepted, refused_busy cleared");

    // update while the functional reset stops the clocks
    changed = transparent_settings(D_DEFAULT + 3);
    fork
      functional_reset_for(random_range(0, 15), 1'b0, 600);
      begin
        #(3 * RING_PERIOD);
        ring_write(settings_image(changed));
        ring_idle(6);
        ring_status(status, aligned);
        check_status(status, 8'h01, 8'h01, "update during a functional reset, busy");
        ring_write(settings_image(transparent_settings(D_DEFAULT + 6)));
        ring_idle(2);
        ring_status(status, aligned);
        check_status(status, 8'h05, 8'h05, "second update during a functional reset, refused_busy");
      end
    join
    ring_wait_idle(40);
    ring_read(image);
    check_readback(image, changed, "update during a functional reset");
    impulse_latency(D_DEFAULT + 3, "update applied after a functional reset", 1'b0, cycles);
    if (cycles != reference)
      fail($sformatf("update during a functional reset: latency %0d cycles less D", cycles));
    configure(transparent_settings(D_DEFAULT));

    // refused settings: capture shows refused_range, the old settings stay in force
    refused_d = '{1, 0, D_DEFAULT, 500};
    refused_f = '{F_DEFAULT, F_DEFAULT, NEAR_OFFSET + 15, 1024 - 500 - FAR_TAPS - UPDATE_DELAY};
    for (int i = 0; i < repeat_count[1]; i++) begin
      string name;
      settings_t refused;
      name = $sformatf("refused D %0d F %0d", refused_d[i], refused_f[i]);
      refused = default_settings();
      refused.d = 10'(refused_d[i]);
      refused.f = 10'(refused_f[i]);
      configure(refused);
      ring_read(image);
      check_status(ring_byte(image, POS_STATUS), 8'h07, 8'h02, name);
      check_readback(image, refused, name);
    end
    measure_latency(D_DEFAULT, "after refused settings", cycles);
    if (cycles != reference)
      fail($sformatf("refused settings: latency %0d cycles less D, old D not in force", cycles));

    // accepted limits
    configure(transparent_settings(2));
    ring_status(status, aligned);
    check_status(status, 8'h07, 8'h00, "accepted update after refused ones, refused_range cleared");
    measure_latency(2, "D 2", cycles);
    if (cycles != reference)
      fail($sformatf("D 2: latency %0d cycles less D", cycles));
    changed = transparent_settings(1023 - (NEAR_OFFSET + 16) - FAR_TAPS - UPDATE_DELAY);
    changed.f = 10'(NEAR_OFFSET + 16);
    configure(changed);
    measure_latency(int'(changed.d), "largest D", cycles);
    if (cycles != reference)
      fail($sformatf("largest D: latency %0d cycles less D", cycles));

    // status without an update: a valid gap after configuration
    configure(transparent_settings(D_DEFAULT));
    measure_latency(D_DEFAULT, "before the valid gap", cycles);
    check_idle_status("before the valid gap", 8'h0f);
    adc_gap_index[2] = adc_sent[2] + 20;
    repeat (16 * 8) @(posedge clk_mac);
    ring_status(status, aligned);
    check_status(status, 8'hf7, 8'h40, "valid gap on path 2 without an update");
    check_status(aligned, 8'hff, {REVISION, 4'hf}, "aligned after the valid gap");
    functional_reset(random_range(0, 15), 1'b0);
    ring_idle(4);
    ring_status(status, aligned);
    check_status(status, 8'hf0, 8'h00, "valid gap cleared by the functional reset");
    check_status(aligned, 8'hff, T1_RESET, "aligned cleared by the functional reset, revision kept");

    // ring reset alone: defaults through the handshake
    impulse_latency(D_DEFAULT + 0, "before the ring reset", 1'b0, cycles);
    configure(transparent_settings(D_DEFAULT + 7));
    ring_reset();

    // The shift registers clear to zero, revision bits included, so a scan
    // without a capture reads zeros.
    ring_idle(4);
    ring_scan('0, image, 1'b0, 1'b0);
    for (int position = 0; position < RING_BYTES; position++)
      if (ring_byte(image, position) !== 8'h00) begin
        fail($sformatf("ring reset alone: shift register %0d reads %02h before a capture", position, ring_byte(image, position)));
        break;
      end
    ring_wait_idle(40);
    ring_read(image);
    check_readback(image, default_settings(), "ring reset alone");
    check_status(ring_byte(image, POS_STATUS), 8'h07, 8'h00, "ring reset alone");
    measure_latency(D_DEFAULT, "ring reset alone", cycles);
    if (cycles != reference)
      fail($sformatf("ring reset alone: latency %0d cycles less D, defaults not in force", cycles));

    // Shift mode with clk_mac held low: clk_test drives every clock root and
    // the resets are held inactive. A settings update then completes only if
    // the handshake's clk_bb and clk_mac logic runs on clk_test, and a ring
    // reset must leave the new settings in place. The modes are switched
    // while clk_test is low, so no root sees a short pulse.
    outputs_judged = 1'b0;
    dac_logging = 1'b0;
    mac_running = 1'b0;
    @(negedge clk_test);
    #(mac_period);
    test_mode = 1'b1;
    ring_on_test = 1'b1;
    repeat (4) @(posedge clk_test);
    changed = transparent_settings(D_DEFAULT + 2);
    ring_write(settings_image(changed));
    ring_idle(2);
    ring_wait_idle(40);
    ring_reset();
    ring_idle(4);
    ring_read(image);
    check_readback(image, changed, "shift mode, after an update and a ring reset");
    check_status(ring_byte(image, POS_STATUS), 8'h07, 8'h00, "shift mode, after an update and a ring reset");

    // back to the functional mode through both resets
    @(negedge clk_test);
    test_mode = 1'b0;
    ring_on_test = 1'b0;
    mac_running = 1'b1;
    power_up();
    ring_wait_idle(40);
    ring_read(image);
    check_readback(image, default_settings(), "after the shift mode");
  endtask

  // ------------------------------------------------------------------
  // model vectors
  // ------------------------------------------------------------------

  // Every file of a run opens with one comment line that names its generator
  // and the FAR_TAPS and NEAR_OFFSET it was made for. The buffers are one bit
  // wider than the words, and the fill sets that bit, so a line that a file
  // does not give is never mistaken for a word.
  localparam int RECORD_WORDS = 24;
  localparam int RECORD_LIMIT = 32;
  localparam int STATUS_BYTES = 6;
  localparam int ECHO_WORDS = 2 + 2 * ECHO_TAPS;
  localparam int BEFORE_RESET = 16'hffff;

  logic [16:0] port_buffer [VECTOR_DEPTH];
  logic [16:0] settings_words [RECORD_WORDS * RECORD_LIMIT];
  logic [32:0] echo_words [ECHO_WORDS];
  logic [16:0] status_words [STATUS_BYTES];
  logic [16:0] depth_words [2 + PATHS];
  logic [12:0] expected_dac [PATHS][VECTOR_DEPTH];
  logic [12:0] reference_dac [PATHS][VECTOR_DEPTH];
  int case_cycles = 0;
  int case_records = 0;
  bit case_depth = 1'b0;
  int depth_first = 0;
  int depth_length = 0;
  int model_depth [PATHS];
  string case_directory;
  string case_name;

  // A file that the change alters is read from its own folder, all others
  // from the case's.
  function automatic string case_file(input string file);
    int handle;
    string changed;
    changed = {"tests/cases/eco1/", case_name, "/", file};
    handle = $fopen(changed, "r");
    if (handle != 0) begin
      $fclose(handle);
      return changed;
    end
    return {case_directory, file};
  endfunction

  function automatic int find_text(input string line, input string text);
    for (int i = 0; i + text.len() <= line.len(); i++)
      if (line.substr(i, i + text.len() - 1) == text)
        return i;
    return -1;
  endfunction

  function automatic int header_value(input string line, input string key);
    int position;
    int value;
    position = find_text(line, {key, " "});
    if (position < 0)
      return -1;
    if ($sscanf(line.substr(position + key.len() + 1, line.len() - 1), "%d", value) != 1)
      return -1;
    return value;
  endfunction

  // the file exists and its first line names the generator and the sizing
  task automatic check_header(input string name, output bit ok);
    int handle;
    string line;
    ok = 1'b0;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s missing (make -f tests/cases/vectors.mk vectors)", name));
      return;
    end
    line = "";
    void'($fgets(line, handle));
    $fclose(handle);
    if (find_text(line, "//") != 0 || find_text(line, "generated by tests/cases/make_vectors.py") < 0) begin
      fail($sformatf("%s does not open with the generator line", name));
      return;
    end
    if (header_value(line, "FAR_TAPS") != FAR_TAPS || header_value(line, "NEAR_OFFSET") != NEAR_OFFSET) begin
      fail($sformatf("%s was made for FAR_TAPS %0d and NEAR_OFFSET %0d, the RTL has %0d and %0d", name,
                     header_value(line, "FAR_TAPS"), header_value(line, "NEAR_OFFSET"), FAR_TAPS, NEAR_OFFSET));
      return;
    end
    ok = 1'b1;
  endtask

  // one port word a line, {valid, data}, data 0 while valid is low
  task automatic load_port_file(input string name, output int count);
    bit ok;
    count = 0;
    check_header(name, ok);
    if (!ok)
      return;
    for (int i = 0; i < VECTOR_DEPTH; i++)
      port_buffer[i] = '1;
    $readmemh(name, port_buffer);
    while (count < VECTOR_DEPTH && port_buffer[count][16] == 1'b0) begin
      if (port_buffer[count][15:13] != 3'b000 || (port_buffer[count][12] == 1'b0 && port_buffer[count][11:0] != 12'h000)) begin
        fail($sformatf("%s line %0d holds %04h, not a port word", name, count + 2, port_buffer[count][15:0]));
        count = 0;
        return;
      end
      count++;
    end
  endtask

  task automatic load_case(input string name, input bit loop, input bit depth);
    int count;
    bit ok;
    case_directory = {"tests/cases/", name, "/"};
    case_name = name;
    case_cycles = 0;
    case_records = 0;
    case_depth = depth;

    // ports: the ADC files hold the carrier alone in a loop run
    for (int p = 0; p < PATHS; p++) begin
      load_port_file(case_file($sformatf("dac%0d.hex", p)), count);
      if (p == 0)
        case_cycles = count;
      else if (count != case_cycles)
        fail($sformatf("case %s: dac%0d.hex has %0d lines, dac0.hex %0d", name, p, count, case_cycles));
      for (int c = 0; c < count; c++)
        expected_dac[p][c] = port_buffer[c][12:0];
      load_port_file(case_file($sformatf("adc%0d.hex", p)), count);
      if (count != case_cycles)
        fail($sformatf("case %s: adc%0d.hex has %0d lines, dac0.hex %0d", name, p, count, case_cycles));
      for (int c = 0; c < count; c++)
        vector_adc[p][c] = port_buffer[c][12:0];
      vector_adc_count[p] = count;
    end
    if (case_cycles == 0 || case_cycles >= LOG_DEPTH) begin
      fail($sformatf("case %s: %0d cycles, the bench takes 1 to %0d", name, case_cycles, LOG_DEPTH - 1));
      case_cycles = 0;
      return;
    end

    // applies: frame, ring positions 0 to 21, expected refused_range
    check_header(case_file("settings.hex"), ok);
    for (int i = 0; i < RECORD_WORDS * RECORD_LIMIT; i++)
      settings_words[i] = '1;
    if (ok)
      $readmemh(case_file("settings.hex"), settings_words);
    while (case_records < RECORD_LIMIT && settings_words[case_records * RECORD_WORDS][16] == 1'b0) begin
      int base;
      base = case_records * RECORD_WORDS;
      for (int w = 1; w < RECORD_WORDS; w++)
        if (settings_words[base + w][16] != 1'b0 || (w < RECORD_WORDS - 1 && settings_words[base + w][15:8] != 8'h00)
            || (w == RECORD_WORDS - 1 && settings_words[base + w][15:1] != 15'h0000)) begin
          fail($sformatf("case %s: settings.hex record %0d is malformed at word %0d", name, case_records, w));
          case_cycles = 0;
          return;
        end
      if (case_records > 0 && settings_words[base][15:0] != BEFORE_RESET
          && (settings_words[base - RECORD_WORDS][15:0] != BEFORE_RESET
              && settings_words[base][15:0] <= settings_words[base - RECORD_WORDS][15:0])) begin
        fail($sformatf("case %s: settings.hex record %0d is out of order", name, case_records));
        case_cycles = 0;
        return;
      end
      if (case_records > 0 && settings_words[base][15:0] == BEFORE_RESET
          && settings_words[base - RECORD_WORDS][15:0] != BEFORE_RESET) begin
        fail($sformatf("case %s: settings.hex record %0d comes before the reset but follows a timed one", name, case_records));
        case_cycles = 0;
        return;
      end
      case_records++;
    end
    if (case_records == 0 || settings_words[0][15:0] != BEFORE_RESET)
      fail($sformatf("case %s: settings.hex gives no settings for before the reset", name));

    // sticky status after the last cycle
    check_header(case_file("status.hex"), ok);
    for (int i = 0; i < STATUS_BYTES; i++)
      status_words[i] = '1;
    if (ok)
      $readmemh(case_file("status.hex"), status_words);
    for (int i = 0; i < STATUS_BYTES; i++)
      if (status_words[i][16:8] != 9'h000) begin
        fail($sformatf("case %s: status.hex is short or malformed", name));
        break;
      end

    // echo taps, the same in every path
    for (int p = 0; p < PATHS; p++) begin
      echo_shift[p] = 0;
      for (int k = 0; k < ECHO_TAPS; k++) begin
        echo_lag[p][k] = 1;
        echo_gain[p][k] = 0;
      end
    end
    if (loop) begin
      int taps;
      check_header(case_file("echo.hex"), ok);
      for (int i = 0; i < ECHO_WORDS; i++)
        echo_words[i] = '1;
      if (ok)
        $readmemh(case_file("echo.hex"), echo_words);
      taps = int'(echo_words[1][31:0]);
      if (echo_words[0][32] || echo_words[1][32] || taps < 1 || taps > ECHO_TAPS)
        fail($sformatf("case %s: echo.hex gives no shift or %0d taps, the bench takes 1 to %0d", name, taps, ECHO_TAPS));
      else
        for (int k = 0; k < taps; k++) begin
          if (echo_words[2 + 2*k][32] || echo_words[3 + 2*k][32] || echo_words[2 + 2*k][31:0] < 1) begin
            fail($sformatf("case %s: echo.hex tap %0d is missing or has a lag below 1", name, k));
            break;
          end
          for (int p = 0; p < PATHS; p++) begin
            echo_shift[p] = int'(echo_words[0][31:0]);
            echo_lag[p][k] = int'(echo_words[2 + 2*k][31:0]);
            echo_gain[p][k] = int'($signed(echo_words[3 + 2*k][31:0]));
          end
        end
    end

    // port depth against the run without echo and canceller
    if (depth) begin
      check_header(case_file("depth.hex"), ok);
      for (int i = 0; i < 2 + PATHS; i++)
        depth_words[i] = '1;
      if (ok)
        $readmemh(case_file("depth.hex"), depth_words);
      depth_first = int'(depth_words[0][15:0]);
      depth_length = int'(depth_words[1][15:0]);
      for (int p = 0; p < PATHS; p++)
        model_depth[p] = int'($signed(depth_words[2 + p][15:0]));
      if (depth_words[1 + PATHS][16] || depth_length == 0 || depth_first + depth_length > case_cycles) begin
        fail($sformatf("case %s: depth.hex is short or its window leaves the run", name));
        case_depth = 1'b0;
      end
      for (int p = 0; p < PATHS; p++) begin
        load_port_file(case_file($sformatf("ref%0d.hex", p)), count);
        if (count != depth_length)
          fail($sformatf("case %s: ref%0d.hex has %0d lines, the window %0d", name, p, count, depth_length));
        for (int c = 0; c < count; c++)
          reference_dac[p][c] = port_buffer[c][12:0];
      end
    end
    $display("case %s: %0d cycles, %0d applies, loop %0d", name, case_cycles, case_records, loop);
  endtask

  function automatic ring_image_t record_image(input int record);
    ring_image_t image;
    for (int position = 0; position < RING_BYTES; position++)
      image[position*8 +: 8] = settings_words[record * RECORD_WORDS + 1 + position][7:0];
    return image;
  endfunction

  function automatic int record_frame(input int record);
    return int'(settings_words[record * RECORD_WORDS][15:0]);
  endfunction

  // busy has fallen, refused_range gives the range check, no refusal for busy
  task automatic check_record_status(input string name, input int record, input bit timed);
    logic [7:0] status;
    logic [7:0] aligned;
    logic refused;
    refused = settings_words[record * RECORD_WORDS + RECORD_WORDS - 1][0];

    // The acknowledge of frame a toggles at its slot-12 edge and lowers busy at
    // most four clk_ring edges later, before a + 2.3 frames. One capture after
    // a + 2.5 frames leaves the ring free for an apply 16 frames on.
    if (timed) begin
      realtime settled;
      settled = conv_zero_time + (real'(record_frame(record)) + 2.5) * frame_period;
      if ($realtime < settled)
        #(settled - $realtime);
    end else
      ring_wait_idle(40);
    ring_status(status, aligned);
    check_status(status, 8'h07, {6'b0, refused, 1'b0},
                 $sformatf("%s: apply %0d for frame %0d", name, record, record_frame(record)));
  endtask

  // every DAC cycle against the model: valid always, data while valid
  task automatic compare_case(input string name);
    for (int p = 0; p < PATHS; p++) begin
      int mismatches;
      mismatches = 0;
      for (int c = 0; c < case_cycles; c++)
        if (dac_cycle_log[p][c] !== expected_dac[p][c]) begin
          if (mismatches == 0)
            fail($sformatf("%s: dac%0d cycle %0d (frame %0d) is %s %0d, model %s %0d", name, p, c, c / 8,
                           dac_cycle_log[p][c][12] ? "valid" : "invalid", $signed(dac_cycle_log[p][c][11:0]),
                           expected_dac[p][c][12] ? "valid" : "invalid", $signed(expected_dac[p][c][11:0])));
          mismatches++;
        end
      $display("%s: dac%0d %0d of %0d cycles differ from the model", name, p, mismatches, case_cycles);
    end
  endtask

  // echo power at the ADC over the residual at the DAC, in 0.01 dB
  task automatic check_depth(input string name);
    for (int p = 0; p < PATHS; p++) begin
      real echo_power;
      real residual_power;
      real depth;
      echo_power = 0.0;
      residual_power = 0.0;
      for (int c = depth_first; c < depth_first + depth_length; c++) begin
        real residual;
        echo_power += real'(echo_record[p][c]) ** 2;
        residual = real'(dac_port_value(p, c) - int'($signed(reference_dac[p][c - depth_first][11:0])));
        residual_power += residual ** 2;
      end
      if (residual_power < 1.0e-9)
        residual_power = 1.0e-9;
      if (echo_power <= 0.0) begin
        fail($sformatf("%s: no echo power in path %0d", name, p));
        continue;
      end
      depth = 10.0 * $log10(echo_power / residual_power);
      $display("%s: path %0d cancellation depth %0.2f dB, model %0.2f dB", name, p, depth, model_depth[p] / 100.0);
      if (depth * 100.0 < model_depth[p] - 1.0 || depth * 100.0 > model_depth[p] + 1.0)
        fail($sformatf("%s: path %0d depth %0.2f dB, model %0.2f dB", name, p, depth, model_depth[p] / 100.0));
    end
  endtask

  // The records for before the reset are applied first. The vectors start in
  // the first cycle after the functional reset, and every other record is
  // timed so that ring_apply pulses in its frame.
  task automatic run_case(input string name, input bit loop, input bit depth);
    int record;
    load_case(name, loop, depth);
    if (case_cycles == 0)
      return;
    power_up();
    case_settings(name, record);
    functional_reset(random_range(0, 15), 1'b0);
    case_traffic(name, loop, record);
  endtask

  // records for before the reset; returns the first timed one
  task automatic case_settings(input string name, output int record);
    ring_wait_idle(40);
    record = 0;
    while (record < case_records && record_frame(record) == BEFORE_RESET) begin
      ring_write(record_image(record));
      check_record_status(name, record, 1'b0);
      record++;
    end
  endtask

  // vectors from the functional reset that has just ended, the timed records,
  // then the DAC and the sticky status against the model
  task automatic case_traffic(input string name, input bit loop, input int first_record);
    ring_image_t image;
    noise_from = -1;
    for (int p = 0; p < PATHS; p++) begin
      adc_kind[p] = loop ? STIM_ECHO : STIM_VECTOR;
      adc_start_cycle[p] = 0;
      adc_gap_index[p] = -1;
      adc_running[p] = 1'b1;
    end
    for (int record = first_record; record < case_records; record++) begin
      ring_write_for_frame(record_image(record), record_frame(record));
      check_record_status(name, record, 1'b1);
    end
    while (dac_cycle < case_cycles)
      @(negedge clk_mac);
    compare_case(name);
    if (case_depth)
      check_depth(name);

    // sticky status against the model
    ring_read(image);
    for (int i = 0; i < STATUS_BYTES; i++) begin
      int position;
      position = (i < PATHS) ? POS_CANCELLER + 4*i + 3 : POS_STATUS + i - PATHS;
      check_status(ring_byte(image, position), 8'hff, status_words[i][7:0],
                   $sformatf("%s: status byte %0d", name, position));
    end
  endtask

  // ADC vectors of the case from the files PREFIX0.hex to PREFIX3.hex
  task automatic load_adc_vectors(input string prefix, output int count);
    count = 0;
    for (int p = 0; p < PATHS; p++) begin
      int lines;
      load_port_file(case_file($sformatf("%s%0d.hex", prefix, p)), lines);
      if (p == 0)
        count = lines;
      else if (lines != count)
        fail($sformatf("%s%0d.hex has %0d lines, %s0.hex %0d", prefix, p, lines, prefix, count));
      for (int c = 0; c < lines; c++)
        vector_adc[p][c] = port_buffer[c][12:0];
      vector_adc_count[p] = lines;
    end
  endtask

  // The lead vectors drive every filter estimate far beyond the residual's
  // range, and a functional reset falls in their last frame, in a random
  // slot. The case's vectors then start from that reset and must match the
  // model started fresh, sticky status included. The reset keeps the
  // settings, so the case has no timed records. Two passes, each from a
  // quiet reset, put the mid-traffic reset in two slots.
  task automatic run_reset_midtraffic();
    string name;
    int record;
    name = "reset_midtraffic";
    load_case(name, 1'b0, 1'b0);
    if (case_cycles == 0)
      return;
    power_up();
    case_settings(name, record);
    if (record != case_records) begin
      fail($sformatf("case %s: timed records, but the settings must stand before the first reset", name));
      return;
    end
    for (int pass = 0; pass < 2; pass++)
      lead_and_reset(name, record);
  endtask

  // The lead vectors from a quiet functional reset, a functional reset in a
  // random slot of their last frame, then the case's vectors from there
  // against the model started fresh.
  task automatic lead_and_reset(input string name, input int record);
    int reset_slot;
    int lead_cycles;
    int count;
    functional_reset(random_range(0, 15), 1'b0);
    load_adc_vectors("lead", lead_cycles);
    if (lead_cycles < 16 || lead_cycles % 8 != 0) begin
      fail($sformatf("case %s: %0d lead cycles, not whole frames", name, lead_cycles));
      return;
    end
    for (int p = 0; p < PATHS; p++) begin
      adc_kind[p] = STIM_VECTOR;
      adc_start_cycle[p] = 0;
      adc_gap_index[p] = -1;
      adc_running[p] = 1'b1;
    end
    while (conv_index < lead_cycles - 9)
      @(posedge clk_adc);
    reset_slot = random_range(0, 15);
    $display("%s: functional reset in slot %0d of frame %0d", name, reset_slot, lead_cycles / 8 - 1);
    functional_reset(reset_slot, 1'b0);
    load_adc_vectors("adc", count);
    case_traffic($sformatf("%s, reset in slot %0d", name, reset_slot), 1'b0, record);
  endtask

  // Bursts saturate the residual while either filter adapts and in the frame
  // of an apply, and every frame that uses a saturated e(t - 2) must be held.
  // The case runs once from a quiet functional reset, then again from a
  // reset in a frame of its own lead traffic with a hold pending. The records
  // for before the reset are written again ahead of the lead, since the
  // reset keeps the settings of the last apply.
  task automatic run_saturation_hold();
    string name;
    int record;
    name = "saturation_hold";
    run_case(name, 1'b0, 1'b0);
    if (case_cycles == 0)
      return;
    case_settings(name, record);
    lead_and_reset(name, record);
  endtask

  // With a near leak of 13 the leak rotations after a functional reset are
  // 0, 8,192 and so on, rotation 4,096 (frame 8,192) not among them. Every
  // path adapts on the same noise at the same phase, so the paths must stay
  // equal through that frame.
  task automatic run_long_rotation();
    settings_t long_leak;
    long_leak = transparent_settings(D_DEFAULT);
    for (int p = 0; p < PATHS; p++) begin
      long_leak.control[p] = 8'h05;
      long_leak.leak[p] = 8'h0D;
    end
    configure(long_leak);
    functional_reset(random_range(0, 15), 1'b0);
    converters_start(STIM_NOISE, 0, 1'b0);
    for (int p = 1; p < PATHS; p++)
      adc_start_cycle[p] = adc_start_cycle[0];
    repeat (16 * (long_rotation_frames - 64)) @(posedge clk_mac);
    dac_clear();
    repeat (16 * 192) @(posedge clk_mac);
    compare_paths("near leak of 13 over 8,192 frames");
  endtask

  // Sustained traffic in every path against the model. The DAC valid samples
  // of the slowest path give the throughput.
  task automatic run_workload();
    real worst;
    run_case("workload", 1'b0, 1'b0);
    worst = 0.0;
    for (int p = 0; p < PATHS; p++) begin
      real cycles_per_sample;
      if (dac_count[p] < 64) begin
        fail($sformatf("workload: dac%0d gave %0d samples", p, dac_count[p]));
        continue;
      end
      cycles_per_sample = (dac_last_time[p] - dac_first_time[p]) / mac_period * 8.0 / real'(dac_count[p] - 1);
      if (cycles_per_sample > worst)
        worst = cycles_per_sample;
    end
    $display("FIGURE cycles_per_sample %0d", int'($ceil(worst - 0.001)));
    if (worst > 16.001)
      fail($sformatf("%0.3f clk_mac cycles per sample", worst));
  endtask

  // ------------------------------------------------------------------
  // run selection
  // ------------------------------------------------------------------

  task automatic run_test(input string name);
    case (name)
      "latency": run_latency();
      "resets": run_resets();
      "ring": run_ring();
      "workload": run_workload();
      "limits": run_case("limits", 1'b0, 1'b0);
      "overload": run_case("overload", 1'b0, 1'b0);
      "settings_midtraffic": run_case("settings_midtraffic", 1'b0, 1'b0);
      "echo_near": run_case("echo_near", 1'b1, 1'b1);
      "echo_far": run_case("echo_far", 1'b1, 1'b1);
      "reset_midtraffic": run_reset_midtraffic();
      "saturation_hold": run_saturation_hold();
      "leakage": begin
        run_case("leakage", 1'b1, 1'b0);
        run_long_rotation();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask


  initial begin
    int seed;
    real watchdog_us;
    for (int p = 0; p < PATHS; p++) begin
      adc_data[p] = 12'h000;
      adc_valid[p] = 1'b0;
      adc_kind[p] = STIM_ZERO;
      adc_running[p] = 1'b0;
      adc_start_cycle[p] = 0;
      adc_gap_index[p] = -1;
      adc_sent[p] = 0;
      dac_count[p] = 0;
      dac_change_time[p] = 0.0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9e37_79b9;
    noise_seed ^= 32'(seed);
    watchdog_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_us));
        finish_bench();
      end
    join_none
    #1;
    run_test(test_name);
    finish_bench();
  end

endmodule
