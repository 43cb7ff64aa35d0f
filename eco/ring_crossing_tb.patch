Release 1.3: three testbench runs on the register ring crossings. In
ring_reset_send, one-beat data sets go to a lane that the ring has disabled
while ring_rst_n is held low, and they must be dropped and counted until the
ring sends its defaults. In ring_reset_counts, counts made before a ring
reset must come out in the first capture after it. In short_core_reset,
rst_n is pulsed for one to three clk cycles just after a capture edge, and
the capture must read aligned from the fourth edge on. The bench runs all
three after the ring run, as run ring_crossings. The patch applies after
the release 1.1 patches.

--- a/tb/sldc_tb.sv
+++ b/tb/sldc_tb.sv
@@ -72,6 +72,17 @@
   // cycles into the second filemarks pass at which a capture is taken
   localparam int MARK_CAPTURE = 600;
 
+  // control symbols
+  localparam logic [8:0] CONTROL_PREFIX  = 9'h1FF;
+  localparam logic [3:0] CODE_FILE_MARK  = 4'd3;
+  localparam logic [3:0] CODE_RESET_1    = 4'd5;
+  localparam logic [3:0] CODE_END_MARKER = 4'd15;
+
+  // Short core resets. Each trial pulses rst_n 0.1 to 2 clk periods after
+  // a capture edge and reads the capture from the earliest shift edge.
+  localparam int SHORT_TRIALS = 48;
+  localparam int FIRST_SHIFT  = 4;
+
   localparam int STALL_LIMIT = 20000;
   localparam int FILE_WORDS  = 1 << 18;
   localparam int SHOW_ERRORS = 40;
@@ -698,6 +709,25 @@
     progress_cycle = cycle;
   endfunction
 
+  // One-beat data set: Reset 1, File Mark, End Marker, zero pad
+  function automatic logic [71:0] mark_beat(input int target, input bit drop);
+    logic [63:0] stream;
+    logic [63:0] data;
+    stream = {CONTROL_PREFIX, CODE_RESET_1, CONTROL_PREFIX, CODE_FILE_MARK, CONTROL_PREFIX, CODE_END_MARKER, 25'd0};
+    for (int b = 0; b < 8; b++)
+      data[8*b +: 8] = stream[63-8*b -: 8];
+    return {drop, 2'b00, 1'b1, 1'b1, 3'(target), data};
+  endfunction
+
+  // in_last beats with no data set open, each discarded with an abort
+  function automatic void queue_orphans(input int target, input int count);
+    for (int i = 0; i < count; i++) begin
+      pending[target].push_back({1'b1, 2'b00, 1'b1, 1'b0, 3'(target), $urandom, $urandom});
+      expected_results[target].push_back({2'b10, KIND_ABORT, 3'b001});
+    end
+    progress_cycle = cycle;
+  endfunction
+
   // ==========================================================
   // Port monitor
   // ==========================================================
@@ -1955,6 +1985,197 @@
     read_counters("config written after ring reset");
   endtask
 
+  // Lane 0 disabled by one update, then by two, each time after both
+  // resets. The defaults reach the core only with the ring's send after
+  // ring_rst_n rises, so beats sent while the ring is held in reset are
+  // dropped.
+  // The ring's own run and the three crossing runs in one, so that the
+  // bench keeps to twelve runs.
+  task automatic run_ring_crossings();
+    run_ring();
+    run_ring_reset_send();
+    run_ring_reset_counts();
+    run_short_core_reset();
+  endtask
+
+  task automatic run_ring_reset_send();
+    for (int updates = 1; updates <= 2; updates++) begin
+      reset_all();
+      abandon_expectations();
+      beats_in_ring_reset(updates);
+    end
+  endtask
+
+  task automatic beats_in_ring_reset(input int updates);
+    localparam int TARGET = 0;
+    localparam int BEATS  = 4;
+    int unsigned results;
+    string       update_text;
+
+    sink_mode   = SINK_ALWAYS;
+    feed_random = 1'b0;
+    update_text = updates == 1 ? "one update" : $sformatf("%0d updates", updates);
+
+    // disabled and adopted
+    config_next[TARGET].enable = 1'b0;
+    for (int u = 0; u < updates; u++)
+      ring_configure();
+    wait_cycles(20);
+
+    // one-beat data sets with the ring held in reset
+    @(posedge ring_clk);
+    #10;
+    ring_rst_n = 1'b0;
+    results    = results_checked[TARGET];
+    wait_cycles(20);
+    for (int b = 0; b < BEATS; b++) begin
+      pending[TARGET].push_back(mark_beat(TARGET, 1'b1));
+      progress_cycle = cycle;
+      wait_sent(TARGET);
+      wait_cycles(10);
+    end
+    wait_cycles(100);
+    if (results_checked[TARGET] != results)
+      fail($sformatf("lane %0d gave %0d results with the ring in reset after %s, expected none",
+                     TARGET, results_checked[TARGET] - results, update_text));
+
+    // release, then the counts read after the ring sends the defaults
+    ring_rst_n = 1'b1;
+    for (int l = 0; l < LANES; l++) begin
+      config_now[l]  = default_segment();
+      config_next[l] = default_segment();
+    end
+    repeat (3) @(posedge ring_clk);
+    wait_config();
+    read_counters({"beats in ring reset after ", update_text});
+  endtask
+
+  // Counts made before a ring reset come out in the first capture after it
+  task automatic run_ring_reset_counts();
+    localparam int TARGET = 3;
+    localparam int BEATS  = 5;
+
+    reset_all();
+    sink_mode   = SINK_ALWAYS;
+    feed_random = 1'b0;
+    read_counters("before ring reset");
+
+    queue_orphans(TARGET, BEATS);
+    wait_idle();
+
+    // ring reset of 10 clk cycles, no capture in progress
+    @(negedge clk);
+    ring_rst_n = 1'b0;
+    wait_cycles(10);
+    ring_rst_n = 1'b1;
+    for (int l = 0; l < LANES; l++) begin
+      config_now[l]  = default_segment();
+      config_next[l] = default_segment();
+    end
+
+    // first capture from the third edge on
+    repeat (3) @(posedge ring_clk);
+    read_counters("first capture after ring reset");
+    $display("lane %0d after ring reset: count_drop %0d count_fmt %0d, expected %0d %0d", TARGET,
+             ring_read[TARGET].count_drop, ring_read[TARGET].count_fmt, BEATS, BEATS);
+  endtask
+
+  // distance from a time to the nearest rising edge of clk
+  function automatic realtime clk_edge_distance(input realtime when);
+    realtime phase;
+    phase = when - clk_period / 2.0;
+    phase = phase - clk_period * $floor(phase / clk_period);
+    return phase < clk_period - phase ? phase : clk_period - phase;
+  endfunction
+
+  // rst_n pulsed just after a capture edge C, with the capture read by
+  // shifts from C + 4. Each trial writes its configuration by a plain
+  // shift and update, so that it takes one capture alone and the snapshot
+  // request toggles each way in turn. The configuration reads differently
+  // one bit off on every lane, and drops are counted on the disabled lane.
+  task automatic run_short_core_reset();
+    int          off;
+    int          drops;
+    int          width;
+    int          misread;
+    int          widths [3:1];
+    int unsigned errors_before;
+    realtime     offset;
+
+    reset_all();
+    sink_mode   = SINK_ALWAYS;
+    feed_random = 1'b0;
+    misread     = 0;
+    widths      = '{0, 0, 0};
+    for (int trial = 0; trial < SHORT_TRIALS; trial++) begin
+      // configuration by plain shift and update
+      off = 0;
+      for (int l = 0; l < LANES; l++) begin
+        config_next[l].retry_policy = 2'((l + trial) % 4);
+        config_next[l].enable       = config_next[l].retry_policy != 2'd3;
+        if (!config_next[l].enable)
+          off = l;
+      end
+      ring_job(1'b0, 1'b1, 1'b0, 1'b1);
+      config_now = config_next;
+      wait_config();
+      for (int l = 0; l < LANES; l++)
+        policy_mask[l] = 4'b0001 << config_now[l].retry_policy;
+
+      drops = 3 + trial % 5;
+      queue_noise(off, drops, 1'b1);
+      wait_idle();
+
+      // pulse width and phase
+      width  = trial % 8 == 7 ? 3 : trial % 8 == 6 ? 2 : 1;
+      offset = clk_period / 10.0 + 0.001 * $urandom_range(int'(clk_period * 1900.0));
+      widths[width]++;
+
+      // capture, then rst_n low in parallel with the read
+      errors_before = errors;
+      ring_cycle(1'b1, 1'b0, 1'b0, 1'($urandom));
+      fork
+        begin
+          ring_idle(FIRST_SHIFT - 1);
+          ring_job(1'b0, 1'b0, 1'b1, 1'b1);
+        end
+        begin
+          @(posedge ring_clk);
+          // An edge of rst_n on a rising edge of clk would race the port
+          // monitor, so such an offset moves by 13 ps.
+          if (clk_edge_distance($realtime + offset) < 0.005)
+            offset += 0.013;
+          #(offset);
+          rst_n = 1'b0;
+          #(width * clk_period);
+          rst_n = 1'b1;
+        end
+      join
+
+      // counters read 0, or the drops snapshot before the reset
+      for (int l = 0; l < LANES; l++) begin
+        if (ring_read[l].count_ok != 0 || ring_read[l].count_crc != 0 || ring_read[l].count_cmp != 0 ||
+            ring_read[l].count_fmt != 0 || (ring_read[l].count_drop != 0 && (l != off || ring_read[l].count_drop != drops)))
+          fail($sformatf("ring lane %0d reads ok %0d crc %0d cmp %0d fmt %0d drop %0d, expected 0 0 0 0 and drop 0%s",
+                         l, ring_read[l].count_ok, ring_read[l].count_crc, ring_read[l].count_cmp,
+                         ring_read[l].count_fmt, ring_read[l].count_drop,
+                         l == off ? $sformatf(" or %0d", drops) : ""));
+      end
+      abandon_expectations();
+      if (errors != errors_before) begin
+        misread++;
+        $display("trial %0d: capture misread with rst_n low %0.3f ns after the capture edge for %0.1f ns",
+                 trial, offset, width * clk_period);
+      end
+
+      // reload done before the next trial
+      wait_in_ready(1000);
+      wait_cycles(20);
+    end
+    $display("short core reset: %0d trials (rst_n low 1, 2, 3 cycles: %0d %0d %0d), %0d captures misread",
+             SHORT_TRIALS, widths[1], widths[2], widths[3], misread);
+  endtask
+
   // Captures until every lane in the set reads mbist_done, each judged
   // against the test length from the given start cycle
   task automatic poll_mbist(input logic [LANES-1:0] lanes, input int start);
@@ -2205,21 +2426,25 @@
     if (!$value$plusargs("case=%s", case_name))
       case_name = test_name;
     $display("run %s, clk period %0.3f ns, seed %0d", test_name, clk_period, seed);
-    if (test_name != "ring")
+    if (!(test_name inside {"ring", "ring_crossings", "ring_reset_send", "ring_reset_counts", "short_core_reset"}))
       load_case(case_name);
     case (test_name)
-      "workload":     run_workload();
-      "backpressure": run_backpressure();
-      "distances":    run_distances();
-      "tokens":       run_tokens();
-      "errors":       run_errors();
-      "filemarks":    run_filemarks();
-      "disable":      run_disable();
-      "core_reset":   run_core_reset();
-      "ring_reset":   run_ring_reset();
-      "mbist":        run_mbist();
-      "ring":         run_ring();
-      default:        fail($sformatf("unknown run %s", test_name));
+      "workload":          run_workload();
+      "backpressure":      run_backpressure();
+      "distances":         run_distances();
+      "tokens":            run_tokens();
+      "errors":            run_errors();
+      "filemarks":         run_filemarks();
+      "disable":           run_disable();
+      "core_reset":        run_core_reset();
+      "ring_reset":        run_ring_reset();
+      "mbist":             run_mbist();
+      "ring":              run_ring();
+      "ring_reset_send":   run_ring_reset_send();
+      "ring_reset_counts": run_ring_reset_counts();
+      "short_core_reset":  run_short_core_reset();
+      "ring_crossings":    run_ring_crossings();
+      default:             fail($sformatf("unknown run %s", test_name));
     endcase
     report_summary();
     finish_run();
