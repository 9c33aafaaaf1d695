diff -ruN a/tb/ics_tb.sv b/tb/ics_tb.sv
--- a/tb/ics_tb.sv	2026-12-24 01:40:32.482044487 +0000
+++ b/tb/ics_tb.sv	2026-12-24 01:45:37.626918303 +0000
@@ -23,6 +23,10 @@
   localparam int STATUS_REFUSED_RANGE = 1;
   localparam int STATUS_REFUSED_BUSY = 2;
 
+  // metal revision in T1 bits 7:4, and what a capture after reset returns there
+  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [7:0] T1_RESET = 8'h10;
+
   // The top and then every segment register each ring control, so a segment
   // acts two clk_ring edges after the edge that samples the control.
   localparam int RING_PIPE = 2;
@@ -921,7 +925,7 @@
     logic [7:0] aligned;
     ring_status(status, aligned);
     check_status(status, 8'hf7, 8'h00, {context_name, ", tail status"});
-    check_status(aligned, 8'hff, aligned_expected, {context_name, ", aligned"});
+    check_status(aligned, 8'hff, {REVISION, aligned_expected[3:0]}, {context_name, ", aligned"});
   endtask
 
   task automatic run_resets();
@@ -1049,7 +1053,7 @@
       // an update at the sampling edge meets the busy handshake of the default apply
       ring_status(status, aligned);
       check_status(status, 8'hf7, (access == 2) ? 8'h04 : 8'h00, {name, ", tail status"});
-      check_status(aligned, 8'hff, 8'h0f, {name, ", aligned"});
+      check_status(aligned, 8'hff, {REVISION, 4'hf}, {name, ", aligned"});
     end
     functional_reset(random_range(0, 15), 1'b0);
     impulse_latency(D_DEFAULT, "after the ring accesses", 1'b1, cycles);
@@ -1077,7 +1081,7 @@
       check_status(ring_byte(image, POS_CANCELLER + 4*p + 3), 8'hff, 8'h00,
                    $sformatf("after power-up, canceller %0d status", p));
     check_status(ring_byte(image, POS_STATUS), 8'hff, 8'h00, "after power-up, tail status");
-    check_status(ring_byte(image, POS_ALIGNED), 8'hff, 8'h00, "after power-up, aligned");
+    check_status(ring_byte(image, POS_ALIGNED), 8'hff, T1_RESET, "after power-up, T1");
 
     configure(transparent_settings(D_DEFAULT));
     measure_latency(D_DEFAULT, "ring reference", reference);
@@ -1232,17 +1236,27 @@
     repeat (16 * 8) @(posedge clk_mac);
     ring_status(status, aligned);
     check_status(status, 8'hf7, 8'h40, "valid gap on path 2 without an update");
-    check_status(aligned, 8'hff, 8'h0f, "aligned after the valid gap");
+    check_status(aligned, 8'hff, {REVISION, 4'hf}, "aligned after the valid gap");
     functional_reset(random_range(0, 15), 1'b0);
     ring_idle(4);
     ring_status(status, aligned);
     check_status(status, 8'hf0, 8'h00, "valid gap cleared by the functional reset");
-    check_status(aligned, 8'hff, 8'h00, "aligned cleared by the functional reset");
+    check_status(aligned, 8'hff, T1_RESET, "aligned cleared by the functional reset, revision kept");
 
     // ring reset alone: defaults through the handshake
     impulse_latency(D_DEFAULT + 0, "before the ring reset", 1'b0, cycles);
     configure(transparent_settings(D_DEFAULT + 7));
     ring_reset();
+
+    // The shift registers clear to zero, revision bits included, so a scan
+    // without a capture reads zeros.
+    ring_idle(4);
+    ring_scan('0, image, 1'b0, 1'b0);
+    for (int position = 0; position < RING_BYTES; position++)
+      if (ring_byte(image, position) !== 8'h00) begin
+        fail($sformatf("ring reset alone: shift register %0d reads %02h before a capture", position, ring_byte(image, position)));
+        break;
+      end
     ring_wait_idle(40);
     ring_read(image);
     check_readback(image, default_settings(), "ring reset alone");
@@ -1313,6 +1327,21 @@
   int depth_length = 0;
   int model_depth [PATHS];
   string case_directory;
+  string case_name;
+
+  // A file that the change alters is read from its own folder, all others
+  // from the case's.
+  function automatic string case_file(input string file);
+    int handle;
+    string changed;
+    changed = {"tests/cases/eco1/", case_name, "/", file};
+    handle = $fopen(changed, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      return changed;
+    end
+    return {case_directory, file};
+  endfunction
 
   function automatic int find_text(input string line, input string text);
     for (int i = 0; i + text.len() <= line.len(); i++)
@@ -1381,20 +1410,21 @@
     int count;
     bit ok;
     case_directory = {"tests/cases/", name, "/"};
+    case_name = name;
     case_cycles = 0;
     case_records = 0;
     case_depth = depth;
 
     // ports: the ADC files hold the carrier alone in a loop run
     for (int p = 0; p < PATHS; p++) begin
-      load_port_file($sformatf("%sdac%0d.hex", case_directory, p), count);
+      load_port_file(case_file($sformatf("dac%0d.hex", p)), count);
       if (p == 0)
         case_cycles = count;
       else if (count != case_cycles)
         fail($sformatf("case %s: dac%0d.hex has %0d lines, dac0.hex %0d", name, p, count, case_cycles));
       for (int c = 0; c < count; c++)
         expected_dac[p][c] = port_buffer[c][12:0];
-      load_port_file($sformatf("%sadc%0d.hex", case_directory, p), count);
+      load_port_file(case_file($sformatf("adc%0d.hex", p)), count);
       if (count != case_cycles)
         fail($sformatf("case %s: adc%0d.hex has %0d lines, dac0.hex %0d", name, p, count, case_cycles));
       for (int c = 0; c < count; c++)
@@ -1408,11 +1438,11 @@
     end
 
     // applies: frame, ring positions 0 to 21, expected refused_range
-    check_header({case_directory, "settings.hex"}, ok);
+    check_header(case_file("settings.hex"), ok);
     for (int i = 0; i < RECORD_WORDS * RECORD_LIMIT; i++)
       settings_words[i] = '1;
     if (ok)
-      $readmemh({case_directory, "settings.hex"}, settings_words);
+      $readmemh(case_file("settings.hex"), settings_words);
     while (case_records < RECORD_LIMIT && settings_words[case_records * RECORD_WORDS][16] == 1'b0) begin
       int base;
       base = case_records * RECORD_WORDS;
@@ -1442,11 +1472,11 @@
       fail($sformatf("case %s: settings.hex gives no settings for before the reset", name));
 
     // sticky status after the last cycle
-    check_header({case_directory, "status.hex"}, ok);
+    check_header(case_file("status.hex"), ok);
     for (int i = 0; i < STATUS_BYTES; i++)
       status_words[i] = '1;
     if (ok)
-      $readmemh({case_directory, "status.hex"}, status_words);
+      $readmemh(case_file("status.hex"), status_words);
     for (int i = 0; i < STATUS_BYTES; i++)
       if (status_words[i][16:8] != 9'h000) begin
         fail($sformatf("case %s: status.hex is short or malformed", name));
@@ -1463,11 +1493,11 @@
     end
     if (loop) begin
       int taps;
-      check_header({case_directory, "echo.hex"}, ok);
+      check_header(case_file("echo.hex"), ok);
       for (int i = 0; i < ECHO_WORDS; i++)
         echo_words[i] = '1;
       if (ok)
-        $readmemh({case_directory, "echo.hex"}, echo_words);
+        $readmemh(case_file("echo.hex"), echo_words);
       taps = int'(echo_words[1][31:0]);
       if (echo_words[0][32] || echo_words[1][32] || taps < 1 || taps > ECHO_TAPS)
         fail($sformatf("case %s: echo.hex gives no shift or %0d taps, the bench takes 1 to %0d", name, taps, ECHO_TAPS));
@@ -1487,11 +1517,11 @@
 
     // port depth against the run without echo and canceller
     if (depth) begin
-      check_header({case_directory, "depth.hex"}, ok);
+      check_header(case_file("depth.hex"), ok);
       for (int i = 0; i < 2 + PATHS; i++)
         depth_words[i] = '1;
       if (ok)
-        $readmemh({case_directory, "depth.hex"}, depth_words);
+        $readmemh(case_file("depth.hex"), depth_words);
       depth_first = int'(depth_words[0][15:0]);
       depth_length = int'(depth_words[1][15:0]);
       for (int p = 0; p < PATHS; p++)
@@ -1501,7 +1531,7 @@
         case_depth = 1'b0;
       end
       for (int p = 0; p < PATHS; p++) begin
-        load_port_file($sformatf("%sref%0d.hex", case_directory, p), count);
+        load_port_file(case_file($sformatf("ref%0d.hex", p)), count);
         if (count != depth_length)
           fail($sformatf("case %s: ref%0d.hex has %0d lines, the window %0d", name, p, count, depth_length));
         for (int c = 0; c < count; c++)
@@ -1649,7 +1679,7 @@
     count = 0;
     for (int p = 0; p < PATHS; p++) begin
       int lines;
-      load_port_file($sformatf("%s%s%0d.hex", case_directory, prefix, p), lines);
+      load_port_file(case_file($sformatf("%s%0d.hex", prefix, p)), lines);
       if (p == 0)
         count = lines;
       else if (lines != count)
@@ -1669,8 +1699,6 @@
   task automatic run_reset_midtraffic();
     string name;
     int record;
-    int lead_cycles;
-    int count;
     name = "reset_midtraffic";
     load_case(name, 1'b0, 1'b0);
     if (case_cycles == 0)
@@ -1681,28 +1709,53 @@
       fail($sformatf("case %s: timed records, but the settings must stand before the first reset", name));
       return;
     end
-    for (int pass = 0; pass < 2; pass++) begin
-      int reset_slot;
-      functional_reset(random_range(0, 15), 1'b0);
-      load_adc_vectors("lead", lead_cycles);
-      if (lead_cycles < 16 || lead_cycles % 8 != 0) begin
-        fail($sformatf("case %s: %0d lead cycles, not whole frames", name, lead_cycles));
-        return;
-      end
-      for (int p = 0; p < PATHS; p++) begin
-        adc_kind[p] = STIM_VECTOR;
-        adc_start_cycle[p] = 0;
-        adc_gap_index[p] = -1;
-        adc_running[p] = 1'b1;
-      end
-      while (conv_index < lead_cycles - 9)
-        @(posedge clk_adc);
-      reset_slot = random_range(0, 15);
-      $display("%s: functional reset in slot %0d of frame %0d", name, reset_slot, lead_cycles / 8 - 1);
-      functional_reset(reset_slot, 1'b0);
-      load_adc_vectors("adc", count);
-      case_traffic($sformatf("%s, reset in slot %0d", name, reset_slot), 1'b0, record);
+    for (int pass = 0; pass < 2; pass++)
+      lead_and_reset(name, record);
+  endtask
+
+  // The lead vectors from a quiet functional reset, a functional reset in a
+  // random slot of their last frame, then the case's vectors from there
+  // against the model started fresh.
+  task automatic lead_and_reset(input string name, input int record);
+    int reset_slot;
+    int lead_cycles;
+    int count;
+    functional_reset(random_range(0, 15), 1'b0);
+    load_adc_vectors("lead", lead_cycles);
+    if (lead_cycles < 16 || lead_cycles % 8 != 0) begin
+      fail($sformatf("case %s: %0d lead cycles, not whole frames", name, lead_cycles));
+      return;
+    end
+    for (int p = 0; p < PATHS; p++) begin
+      adc_kind[p] = STIM_VECTOR;
+      adc_start_cycle[p] = 0;
+      adc_gap_index[p] = -1;
+      adc_running[p] = 1'b1;
     end
+    while (conv_index < lead_cycles - 9)
+      @(posedge clk_adc);
+    reset_slot = random_range(0, 15);
+    $display("%s: functional reset in slot %0d of frame %0d", name, reset_slot, lead_cycles / 8 - 1);
+    functional_reset(reset_slot, 1'b0);
+    load_adc_vectors("adc", count);
+    case_traffic($sformatf("%s, reset in slot %0d", name, reset_slot), 1'b0, record);
+  endtask
+
+  // Bursts saturate the residual while either filter adapts and in the frame
+  // of an apply, and every frame that uses a saturated e(t - 2) must be held.
+  // The case runs once from a quiet functional reset, then again from a
+  // reset in a frame of its own lead traffic with a hold pending. The records
+  // for before the reset are written again ahead of the lead, since the
+  // reset keeps the settings of the last apply.
+  task automatic run_saturation_hold();
+    string name;
+    int record;
+    name = "saturation_hold";
+    run_case(name, 1'b0, 1'b0);
+    if (case_cycles == 0)
+      return;
+    case_settings(name, record);
+    lead_and_reset(name, record);
   endtask
 
   // With a near leak of 13 the leak rotations after a functional reset are
@@ -1764,6 +1817,7 @@
       "echo_near": run_case("echo_near", 1'b1, 1'b1);
       "echo_far": run_case("echo_far", 1'b1, 1'b1);
       "reset_midtraffic": run_reset_midtraffic();
+      "saturation_hold": run_saturation_hold();
       "leakage": begin
         run_case("leakage", 1'b1, 1'b0);
         run_long_rotation();
diff -ruN a/tests/far_taps/run_variant.sh b/tests/far_taps/run_variant.sh
--- a/tests/far_taps/run_variant.sh	2026-12-24 01:40:32.509942004 +0000
+++ b/tests/far_taps/run_variant.sh	2026-12-24 01:46:20.751327399 +0000
@@ -23,7 +23,9 @@
   || { echo "FAIL: vector generation for FAR_TAPS $taps"; tail -5 "$work/vectors.log"; exit 1; }
 
 sed -e '/^\s*$/d' rtl/files.f > "$work/files.f"
-runs=$(python3 -c "import json; print(' '.join(p for p in json.load(open('design.json'))['bench']['plusargs']))")
+# the runs of the design file (DESIGN_JSON, design.json unless set)
+design=${DESIGN_JSON:-design.json}
+runs=$(python3 -c "import json, sys; print(' '.join(p for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
 
 passed=0
 failed=0
