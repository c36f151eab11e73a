diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
     "seconds": null,
     "plusargs": [
       "+test=workload",
-      "+test=mixed",
+      "+test=mixed,status_reset +seed=13 +sram_fault=1:B:12:1,16:A:30:0",
       "+test=framing +seed=3",
       "+test=window +seed=4",
       "+test=ring +seed=5",
diff -ruN a/tb/rhone_ldpc_tb.sv b/tb/rhone_ldpc_tb.sv
--- a/tb/rhone_ldpc_tb.sv
+++ b/tb/rhone_ldpc_tb.sv
@@ -144,6 +144,8 @@
   // ==========================================================================
 
   string  test_name;
+  string  tests;
+  string  this_test;
   string  inject;
   string  clean_case;
   bit     verbose;
@@ -209,6 +211,11 @@
     rst_n           = 1'b0;
   endfunction
 
+  // Shortest rst_n: 4 clk cycles, and 3 TCK periods while TCK runs
+  function automatic real core_reset_length();
+    return (4.0 * clk_period > 3.0 * tck_period) ? 4.0 * clk_period : 3.0 * tck_period;
+  endfunction
+
   function automatic void assert_ring_reset();
     ring_reset_time = $realtime;
     ring_rst_n      = 1'b0;
@@ -1137,18 +1144,20 @@
   endtask
 
   // TCK held low in Run-Test/Idle for a number of clk cycles, then the
-  // shortest path to the status capture. The status crosses into the TCK
-  // domain through two synchronizer stages, so a change made while TCK was
-  // held must show at the third rising edge, which leaves Capture-DR.
+  // status capture at the sixth rising edge after the restart, the first at
+  // which a run that ended while TCK was held must show its result.
   task automatic read_status_after_stop(input longint hold_cycles, output logic [25:0] status);
     tap_instruction(IR_BIST_STATUS);
     @(negedge tck);
-    tms         = 1'b1;
+    tms         = 1'b0;
     tck_stopped = 1'b1;
     wait_cycles(hold_cycles);
     tck_stopped = 1'b0;
     tap_step(1'b0, 1'b0);
     tap_step(1'b0, 1'b0);
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+    tap_step(1'b0, 1'b0);
     for (int k = 0; k < 26; k++) begin
       tap_step(k == 25, 1'b0);
       status[k] = tap_sample;
@@ -1260,7 +1269,7 @@
     abort_symbols();
     cut_all();
     bist_window = 1'b0;
-    #(4.0 * clk_period);
+    #(core_reset_length());
     rst_n = 1'b1;
   endtask
 
@@ -1298,27 +1307,39 @@
   endtask
 
   // All three at once, each at its minimum length
+  // The releases come in the order of their lengths. The simulator's split
+  // of long processes loses a fork's join here, so there is no fork.
   task automatic pulse_all_resets();
+    real lengths [3];
+    real elapsed;
+    real next;
     abort_symbols();
     cut_all();
     bist_window = 1'b0;
-    fork
-      begin
-        assert_core_reset();
-        #(4.0 * clk_period);
+    assert_core_reset();
+    assert_ring_reset();
+    assert_tap_reset();
+    lengths[0] = core_reset_length();
+    lengths[1] = 4.0 * ring_period;
+    lengths[2] = 4.0 * tck_period;
+    elapsed    = 0.0;
+    while (rst_n !== 1'b1 || ring_rst_n !== 1'b1 || trst_n !== 1'b1) begin
+      next = 1.0e9;
+      if (rst_n !== 1'b1 && lengths[0] < next)
+        next = lengths[0];
+      if (ring_rst_n !== 1'b1 && lengths[1] < next)
+        next = lengths[1];
+      if (trst_n !== 1'b1 && lengths[2] < next)
+        next = lengths[2];
+      #(next - elapsed);
+      elapsed = next;
+      if (lengths[0] <= elapsed)
         rst_n = 1'b1;
-      end
-      begin
-        assert_ring_reset();
-        #(4.0 * ring_period);
+      if (lengths[1] <= elapsed)
         ring_rst_n = 1'b1;
-      end
-      begin
-        assert_tap_reset();
-        #(4.0 * tck_period);
+      if (lengths[2] <= elapsed)
         trst_n = 1'b1;
-      end
-    join
+    end
     ring_value = CFG_DEFAULT;
   endtask
 
@@ -2004,18 +2025,13 @@
     check_bist_result(status, label);
   endtask
 
-  // Busy polled until a run that a reset had started would have ended.
-  // After rst_n, busy may read 1 for 4 TCK periods while the core's
-  // acknowledge is held, so captures that early are not judged.
+  // Busy polled, from the end of a reset, until a run that the reset had
+  // started would have ended
   task automatic watch_no_run(input longint since, input bit done_expected, input string label);
     logic [63:0] value;
-    longint      settle;
-    settle = longint'(4.0 * tck_period / clk_period) + 1;
     tap_instruction(IR_BIST_STATUS);
     while (cycle < since + MARCH_CYCLES + BIST_OVERHEAD) begin
       tap_dr(3, 64'd0, value);
-      if (dr_capture_cycle <= since + settle)
-        continue;
       check(value[0] === 1'b0,
             $sformatf("BIST busy %0d cycles after %s", dr_capture_cycle - since, label));
       if (done_expected)
@@ -2140,7 +2156,7 @@
     abort_symbols();
     cut_all();
     bist_window = 1'b0;
-    #(4.0 * clk_period);
+    #(core_reset_length());
     rst_n = 1'b1;
   endtask
 
@@ -2354,6 +2370,299 @@
   endtask
 
   // ==========================================================================
+  // BIST status across a core reset
+  // ==========================================================================
+
+  localparam logic [25:0] STATUS_BUSY   = 26'd1;
+  localparam int          CAPTURE_SPACE = 31;
+  localparam int          STATUS_TRIALS = 14;
+  localparam int          READY_WAIT    = 400;
+
+  // Trials after a finished run: capture edge after the fall, quarter of the
+  // clk period holding the TCK edge before the fall, capture edge after the
+  // rise (0 for a reset of 3 TCK periods exactly) and an extra capture while
+  // rst_n is still low
+  localparam int STATUS_FALL   [STATUS_TRIALS] = '{1, 2, 1, 2, 3, 1, 2, 4, 1, 2, 3, 5, 4, 5};
+  localparam int STATUS_PHASE  [STATUS_TRIALS] = '{0, 1, 2, 3, 0, 1, 2, 3, 3, 0, 2, 1, 1, 3};
+  localparam int STATUS_RISE   [STATUS_TRIALS] = '{0, 1, 2, 3, 4, 5, 0, 0, 3, 5, 1, 0, 2, 4};
+  localparam bit STATUS_EXTRA  [STATUS_TRIALS] = '{0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 1, 0, 0, 1};
+
+  // rst_n edges after the TCK edge before them, in ns
+  localparam real FALL_OFFSETS [5] = '{0.3, 11.0, 24.0, 37.0, 49.6};
+  localparam real RISE_OFFSETS [5] = '{49.5, 0.4, 30.0, 18.0, 6.0};
+
+  longint  tck_edges;
+  realtime tck_rise_time;
+  realtime clk_rise_time;
+  int      fall_captures [6];
+  int      rise_captures [6];
+  int      phase_trials [4];
+
+  always @(posedge tck) begin
+    tck_edges++;
+    tck_rise_time = $realtime;
+  end
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // Position of a moment within the clk period, 0 at a rising edge
+  function automatic real clk_phase_at(input realtime moment);
+    real periods;
+    periods = (moment - clk_rise_time) / clk_period;
+    return periods - $floor(periods);
+  endfunction
+
+  function automatic string status_text(input logic [25:0] status);
+    return $sformatf("busy=%b done=%b pass=%b fail=%06h", status[0], status[1], status[2], status[25:3]);
+  endfunction
+
+  // Whole status of a finished run, as check_bist_result expects it
+  function automatic logic [25:0] result_expected();
+    logic [22:0] expected;
+    expected = fault_mask;
+    if (inject == "fault")
+      expected[0] = ~expected[0];
+    return {expected, (inject == "bist") ? 1'b0 : (expected == '0), 1'b1, 1'b0};
+  endfunction
+
+  task automatic wait_tck_edge(input longint number);
+    while (tck_edges < number - 1)
+      @(negedge tck);
+    @(posedge tck);
+  endtask
+
+  // Status capture that leaves Capture-DR at the given TCK edge, from and
+  // back to Run-Test/Idle with BIST_STATUS selected
+  task automatic capture_status_at(input longint number, output logic [25:0] status);
+    @(negedge tck);
+    check(tck_edges + 3 <= number,
+          $sformatf("status capture at TCK edge %0d asked for after edge %0d", number, tck_edges));
+    while (tck_edges + 3 < number) begin
+      tms = 1'b0;
+      tdi = 1'b0;
+      @(negedge tck);
+    end
+    tms = 1'b1;
+    tap_step(1'b0, 1'b0);
+    tap_step(1'b0, 1'b0);
+    @(posedge tck);
+    check(tap_model == CAPDR, $sformatf("TAP in %s instead of Capture-DR at TCK edge %0d", tap_model.name(), number));
+    #(tck_period / 8.0);
+    check(tck_edges == number, $sformatf("status captured at TCK edge %0d instead of %0d", tck_edges, number));
+    for (int k = 0; k < 26; k++) begin
+      tap_step(k == 25, 1'b0);
+      status[k] = tap_sample;
+    end
+    tap_step(1'b1, 1'b0);
+    tap_step(1'b0, 1'b0);
+    check(!$isunknown(status), "BIST status holds unknown bits");
+  endtask
+
+  // A capture reads 0, a pending or running run as busy alone, or the last
+  // finished run's whole result. Up to the third TCK edge after rst_n falls
+  // it may still read the status from before the reset, and from the fourth
+  // it reads 0 until a run is requested.
+  function automatic void judge_status(input logic [25:0] status, input logic [25:0] prior,
+                                       input int after_fall, input string label);
+    logic [25:0] result;
+    int          last_early;
+    result     = result_expected();
+    last_early = (inject == "statusedge") ? 2 : 3;
+
+    // Made by some run
+    if (status[0] && status !== STATUS_BUSY)
+      fail($sformatf("%s reads %s: busy with other bits set", label, status_text(status)));
+    else if (status[0])
+      check(prior === STATUS_BUSY,
+            $sformatf("%s reads %s: busy with no run pending or in progress", label, status_text(status)));
+    else if (status[1])
+      check(status === result, $sformatf("%s reads %s: done with a result other than the last run's (%s)",
+                                         label, status_text(status), status_text(result)));
+    else
+      check(status === '0, $sformatf("%s reads %s: pass or fail bits without done", label, status_text(status)));
+
+    // Timing after the fall
+    if (after_fall <= last_early)
+      check(status === '0 || status === prior,
+            $sformatf("%s reads %s, expected 0 or the status before the reset (%s)", label,
+                      status_text(status), status_text(prior)));
+    else
+      check(status === '0, $sformatf("%s reads %s, expected 0 until a run is requested", label,
+                                     status_text(status)));
+  endfunction
+
+  // Core reset of a status trial, placed against TCK
+  string  trial_label;
+  int     trial_quarter;
+  longint trial_fall_tck;
+  longint trial_rise_tck;
+  real    trial_fall_offset;
+  real    trial_rise_offset;
+  bit     trial_reset_done;
+  event   trial_reset_start;
+
+  always begin
+    @(trial_reset_start);
+    wait_tck_edge(trial_fall_tck);
+    check(int'($floor(4.0 * clk_phase_at($realtime))) == trial_quarter,
+          $sformatf("%s: TCK edge at %0.2f of the clk period", trial_label, clk_phase_at($realtime)));
+    #(trial_fall_offset);
+    assert_core_reset();
+    abort_symbols();
+    cut_all();
+    bist_window = 1'b0;
+    wait_tck_edge(trial_rise_tck);
+    #(trial_rise_offset);
+    rst_n = 1'b1;
+    trial_reset_done = 1'b1;
+  end
+
+  // One core reset placed against TCK, with captures at fall_edge after the
+  // fall, 31 edges later if extra is set, and at rise_edge after the rise.
+  // Without a rise_edge rst_n is held 3 TCK periods exactly.
+  task automatic status_reset_trial(input string label, input logic [25:0] prior, input int quarter,
+                                    input int fall_edge, input bit extra, input int rise_edge,
+                                    input real fall_offset, input real rise_offset);
+    longint      fall_tck;
+    longint      rise_tck;
+    longint      edges [$];
+    real         phase;
+    real         length;
+    logic [25:0] status;
+    string       where;
+    int          waited;
+
+    // TCK edge before the fall
+    @(negedge tck);
+    fall_tck = tck_edges + 3;
+    for (int k = 0; k < 8; k++)
+      if (int'($floor(4.0 * clk_phase_at(tck_rise_time + (fall_tck - tck_edges) * tck_period))) != quarter)
+        fall_tck++;
+    phase = clk_phase_at(tck_rise_time + (fall_tck - tck_edges) * tck_period);
+    check(int'($floor(4.0 * phase)) == quarter,
+          $sformatf("%s: no TCK edge in quarter %0d of the clk period", label, quarter));
+
+    // Capture edges and the TCK edge before the rise
+    edges.push_back(fall_tck + fall_edge);
+    if (extra)
+      edges.push_back(edges[$] + CAPTURE_SPACE);
+    edges.push_back(edges[$] + CAPTURE_SPACE);
+    if (rise_edge > 0)
+      rise_tck = edges[$] - rise_edge;
+    else begin
+      rise_tck    = fall_tck + 3;
+      rise_offset = fall_offset;
+    end
+    length = (rise_tck - fall_tck) * tck_period + rise_offset - fall_offset;
+    check(length > core_reset_length() - 0.001,
+          $sformatf("%s: rst_n held %0.2f ns, under its minimum", label, length));
+    $display("%s: TCK edge at %0.2f of the clk period, rst_n low %0.1f ns after it for %0.1f ns, captures at %0d, %0d after the fall",
+             label, phase, fall_offset, length, edges[0] - fall_tck, edges[$] - fall_tck);
+
+    // The reset runs in a process of its own while this task captures.
+    trial_label       = label;
+    trial_quarter     = quarter;
+    trial_fall_tck    = fall_tck;
+    trial_rise_tck    = rise_tck;
+    trial_fall_offset = fall_offset;
+    trial_rise_offset = rise_offset;
+    trial_reset_done  = 1'b0;
+    -> trial_reset_start;
+    foreach (edges[n]) begin
+      capture_status_at(edges[n], status);
+      if (edges[n] > rise_tck)
+        where = $sformatf("edge %0d after the fall and %0d after the rise", edges[n] - fall_tck,
+                          edges[n] - rise_tck);
+      else
+        where = $sformatf("edge %0d after the fall, rst_n low", edges[n] - fall_tck);
+      judge_status(status, prior, int'(edges[n] - fall_tck), $sformatf("%s, capture at %s", label, where));
+      if (prior[1] && edges[n] - fall_tck <= 5)
+        fall_captures[edges[n] - fall_tck]++;
+      if (edges[n] > rise_tck && edges[n] - rise_tck <= 5)
+        rise_captures[edges[n] - rise_tck]++;
+      if (verbose)
+        $display("  %s: %s", where, status_text(status));
+    end
+    wait (trial_reset_done);
+    if (prior[1])
+      phase_trials[quarter]++;
+
+    // The ring has resent the configuration long since, so a sym_ready
+    // still low means that the core runs BIST
+    waited = 0;
+    while (sym_ready !== 1'b1 && waited < READY_WAIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    check(sym_ready === 1'b1, $sformatf("%s: sym_ready low %0d cycles after the last capture", label, waited));
+  endtask
+
+  function automatic real jitter();
+    return $urandom_range(0, 20) / 100.0;
+  endfunction
+
+  // Core resets at each TCK edge around them, after finished, running and
+  // no runs, then a whole run again
+  task automatic test_status_reset();
+    longint      request_cycle;
+    logic [25:0] status;
+    logic [63:0] value;
+    int          step;
+    ready_mode = READY_HIGH;
+
+    tap_reset();
+    read_status(status);
+    check(status === '0, $sformatf("status after power-on reads %s", status_text(status)));
+
+    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
+      // After a finished run
+      run_bist_idle($sformatf("run %0d before rst_n", trial));
+      status_reset_trial($sformatf("trial %0d after a finished run", trial), result_expected(),
+                         STATUS_PHASE[trial], STATUS_FALL[trial], STATUS_EXTRA[trial], STATUS_RISE[trial],
+                         FALL_OFFSETS[trial % 5] + jitter(), RISE_OFFSETS[trial % 5] + jitter());
+
+      // Again with no run since, alternately at the minimum length
+      step = trial % 5;
+      if (trial % 2 == 1)
+        status_reset_trial($sformatf("trial %0d again", trial), '0, (trial + 2) % 4, 4 + (trial / 2) % 2, 1'b0, 0,
+                           FALL_OFFSETS[(step + 2) % 5] + jitter(), 0.0);
+      else
+        status_reset_trial($sformatf("trial %0d again", trial), '0, (trial + 2) % 4, 5 - step, 1'b0, step + 1,
+                           FALL_OFFSETS[(step + 2) % 5] + jitter(), RISE_OFFSETS[(step + 3) % 5] + jitter());
+
+      // During a run
+      if (trial % 3 == 0) begin
+        step = trial / 3;
+        request_bist(request_cycle);
+        tap_instruction(IR_BIST_STATUS);
+        wait_cycles(CROSSING_CYCLES);
+        tap_dr(26, 64'd0, value);
+        check(value[25:0] === STATUS_BUSY,
+              $sformatf("run %0d in progress reads %s", trial, status_text(value[25:0])));
+        status_reset_trial($sformatf("trial %0d during a run", trial), STATUS_BUSY, (trial + 1) % 4, step + 1,
+                           1'b0, 5 - step, FALL_OFFSETS[(step + 4) % 5] + jitter(), RISE_OFFSETS[step] + jitter());
+        close_cut($sformatf("run %0d stopped by rst_n", trial));
+      end
+    end
+
+    // Every edge and quarter reached
+    $display("captures after a finished run at edges 1 to 5 after the fall: %0d %0d %0d %0d %0d",
+             fall_captures[1], fall_captures[2], fall_captures[3], fall_captures[4], fall_captures[5]);
+    $display("captures at edges 1 to 5 after the rise: %0d %0d %0d %0d %0d",
+             rise_captures[1], rise_captures[2], rise_captures[3], rise_captures[4], rise_captures[5]);
+    for (int k = 1; k <= 5; k++) begin
+      check(fall_captures[k] > 0, $sformatf("no capture at edge %0d after the fall following a finished run", k));
+      check(rise_captures[k] > 0, $sformatf("no capture at edge %0d after the rise", k));
+    end
+    foreach (phase_trials[k])
+      check(phase_trials[k] > 0, $sformatf("no trial with its TCK edge in quarter %0d of the clk period", k));
+
+    // A request after all of them starts a run, which reports in full
+    run_bist_idle("run after the core resets");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2439,6 +2748,15 @@
     bist_request_leave = 0;
     bist_window_start = 0;
     bist_window_end   = 0;
+    tck_edges         = 0;
+    tck_rise_time     = 0.0;
+    clk_rise_time     = 0.0;
+    foreach (fall_captures[k]) begin
+      fall_captures[k] = 0;
+      rise_captures[k] = 0;
+    end
+    foreach (phase_trials[k])
+      phase_trials[k] = 0;
 
     // Options
     if (!$value$plusargs("test=%s", test_name))
@@ -2473,21 +2791,38 @@
     tap_step(1'b1, 1'b0);
     tap_reset();
 
-    case (test_name)
-      "workload":     test_workload();
-      "mixed":        test_mixed();
-      "framing":      test_case("framing");
-      "early":        test_case("early");
-      "impulse":      test_impulse();
-      "window":       test_window();
-      "ring":         test_ring();
-      "backpressure": test_backpressure();
-      "bist":         test_bist();
-      "bist_abort":   test_bist_abort();
-      "resets":       test_resets();
-      "reset_sweep":  test_reset_sweep();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests, separated by commas, run in turn.
+    tests = test_name;
+    while (tests != "") begin
+      int comma;
+      comma = -1;
+      for (int k = 0; k < tests.len(); k++)
+        if (comma < 0 && tests[k] == ",")
+          comma = k;
+      if (comma < 0) begin
+        this_test = tests;
+        tests     = "";
+      end else begin
+        this_test = tests.substr(0, comma - 1);
+        tests     = tests.substr(comma + 1, tests.len() - 1);
+      end
+      case (this_test)
+        "workload":     test_workload();
+        "mixed":        test_mixed();
+        "framing":      test_case("framing");
+        "early":        test_case("early");
+        "impulse":      test_impulse();
+        "window":       test_window();
+        "ring":         test_ring();
+        "backpressure": test_backpressure();
+        "bist":         test_bist();
+        "bist_abort":   test_bist_abort();
+        "resets":       test_resets();
+        "reset_sweep":  test_reset_sweep();
+        "status_reset": test_status_reset();
+        default:        fail($sformatf("unknown test %s", this_test));
+      endcase
+    end
 
     // Nothing more may come out
     wait_cycles(300);
diff -ruN a/tests/unit/clock_stop_tb.sv b/tests/unit/clock_stop_tb.sv
--- a/tests/unit/clock_stop_tb.sv
+++ b/tests/unit/clock_stop_tb.sv
@@ -9,7 +9,7 @@
   import rhone_pkg::*;
 
   parameter int NUM_ENGINES       = 2;
-  parameter int STATUS_VALID_EDGE = 3;
+  parameter int STATUS_VALID_EDGE = 4;
 
   localparam logic [31:0] IDCODE         = 32'h5A3C_0F01;
   localparam logic [3:0]  IR_BIST_START  = 4'b0100;
@@ -21,6 +21,7 @@
   localparam logic [25:0] STATUS_DONE    = 26'b010;
   localparam int          FAULT_MACRO    = 2;
   localparam realtime     CLK_PERIOD     = 6.43;
+  localparam realtime     TCK_PERIOD     = 50.0;
 
   logic        clk          = 1'b0;
   logic        tck          = 1'b0;
@@ -53,7 +54,7 @@
   int errors = 0;
 
   always #3.215 clk = ~clk;
-  always #25 if (tck_running) tck = ~tck;
+  always #(TCK_PERIOD / 2) if (tck_running) tck = ~tck;
   always #20 if (ring_running) ring_clk = ~ring_clk;
 
   rhone_ldpc #(
@@ -338,8 +339,9 @@
   // Status captures after rst_n
   // ==========================================================================
 
-  realtime reset_fall_time;
-  realtime reset_rise_time;
+  realtime     reset_fall_time;
+  realtime     reset_rise_time;
+  logic [25:0] result_before;
   int      reset_captures [int];
   int      stale_captures [int];
 
@@ -360,6 +362,7 @@
     shift_dr(STATUS_BITS, 64'd0, captured);
     check(captured[STATUS_BITS-1:0] == expected,
           $sformatf("status before rst_n %h, expected %h", captured[STATUS_BITS-1:0], expected));
+    result_before = expected;
   endtask
 
   // Steps to the capture edge: one from Capture-DR, two from Select-DR-Scan,
@@ -372,15 +375,12 @@
     capture_dr();
   endtask
 
-  // Until the edge STATUS_VALID_EDGE after rst_n fell, a capture can still
-  // show the done of the last run, with pass and fail already cleared. From
-  // that edge on it reads neither done nor pass, and from the fifth edge
-  // after rst_n rose busy reads 0 as well.
+  // Until the edge STATUS_VALID_EDGE after rst_n fell, a capture reads the
+  // last run's result in full or 0, and from that edge on 0. No run is
+  // pending or in progress, so busy reads 0 throughout.
   task automatic check_reset_capture(input logic [25:0] status, input int expected_edge, input string where);
     int after_fall;
-    int after_rise;
     after_fall = tck_edges_between(reset_fall_time, capture_time);
-    after_rise = tck_edges_between(reset_rise_time, capture_time);
     if (expected_edge > 0) begin
       check(after_fall == expected_edge,
             $sformatf("%s: capture at edge %0d after rst_n fell, expected %0d", where, after_fall, expected_edge));
@@ -390,20 +390,16 @@
       stale_captures[after_fall] = 0;
     end
     reset_captures[after_fall]++;
-    if (status[25:1] != '0) begin
+    if (status == result_before) begin
       stale_captures[after_fall]++;
     end
     if (after_fall >= STATUS_VALID_EDGE) begin
-      check(status[25:1] == '0,
-            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected neither done nor pass",
-                      where, after_fall, status));
+      check(status == '0,
+            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected 0", where, after_fall, status));
     end else begin
-      check(status[25:1] == '0 || status[25:1] == STATUS_DONE[25:1],
-            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected at most done",
-                      where, after_fall, status));
-    end
-    if (after_rise >= 5) begin
-      check(!status[0], $sformatf("%s: busy at edge %0d after rst_n rose", where, after_rise));
+      check(status == '0 || status == result_before,
+            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected 0 or the result %h",
+                      where, after_fall, status, result_before));
     end
   endtask
 
@@ -632,15 +628,13 @@
       capture_dr();
       shift_bits(0, STATUS_BITS, STATUS_BITS, 64'd0, captured);
       $display("stopped in state %0d before a capture: status %h", stop_state, captured[STATUS_BITS-1:0]);
-      if (stop_state == 0) begin
-        check(captured[STATUS_BITS-1:0] == STATUS_PASSED, "stopped in Run-Test/Idle: capture shows the result");
-      end else begin
-        check(captured[STATUS_BITS-1:0] == STATUS_BUSY,
-              $sformatf("stopped in state %0d: capture shows the run in progress", stop_state));
-        shift_dr(STATUS_BITS, 64'd0, captured);
-        check(captured[STATUS_BITS-1:0] == STATUS_PASSED,
-              $sformatf("stopped in state %0d: next capture shows the result", stop_state));
-      end
+      // The result shows from the sixth edge after the restart, so every
+      // capture here, at most three edges after it, still reads busy.
+      check(captured[STATUS_BITS-1:0] == STATUS_BUSY,
+            $sformatf("stopped in state %0d: capture shows the run in progress", stop_state));
+      shift_dr(STATUS_BITS, 64'd0, captured);
+      check(captured[STATUS_BITS-1:0] == STATUS_PASSED,
+            $sformatf("stopped in state %0d: next capture shows the result", stop_state));
     end
 
     // trst_n with tck stopped during a run, released with tms low: the run
@@ -676,7 +670,7 @@
     offsets = '{0.0, 0.01, 1.0, 6.43, 12.5, 24.99, 25.0, 25.01, 31.0, 37.5, 45.0, 49.0, 49.99};
     for (int lead = 1; lead <= 4; lead++) begin
       foreach (offsets[index]) begin
-        reset_before_capture(lead, offsets[index], index % 2 ? 300.0 : 4 * CLK_PERIOD + 0.5, 1'((index + lead) % 2));
+        reset_before_capture(lead, offsets[index], index % 2 ? 300.0 : 3 * TCK_PERIOD + 0.5, 1'((index + lead) % 2));
       end
     end
 
@@ -693,8 +687,8 @@
       $display("status after rst_n: %0d captures at edge %0d after the fall, %0d with done set",
                reset_captures[edge_number], edge_number, stale_captures[edge_number]);
     end
-    check(stale_captures.exists(1) && stale_captures[1] > 0 && stale_captures.exists(2) && stale_captures[2] > 0,
-          "stale done seen at the first and the second edge after rst_n fell");
+    check(stale_captures.exists(1) && stale_captures[1] > 0 && stale_captures.exists(3) && stale_captures[3] > 0,
+          "the last result seen at the first and the third edge after rst_n fell");
 
     if (errors == 0) begin
       $display("PASS clock_stop_tb");
diff -ruN a/tests/unit/tap_bist_tb.sv b/tests/unit/tap_bist_tb.sv
--- a/tests/unit/tap_bist_tb.sv
+++ b/tests/unit/tap_bist_tb.sv
@@ -69,6 +69,7 @@
   ) u_tap (
     .tck          (tck),
     .trst_n       (trst_n),
+    .core_rst_n   (core_rst_n),
     .tms          (tms),
     .tdi          (tdi),
     .tdo          (tdo),
@@ -354,10 +355,11 @@
     trst_n = 1'b1;
   endtask
 
+  // rst_n for 3 TCK periods, which covers its 4 clk cycles too
   task automatic pulse_rst();
     @(negedge clk);
     rst_n = 1'b0;
-    repeat (4) @(posedge clk);
+    #150;
     @(negedge clk);
     rst_n = 1'b1;
   endtask
@@ -648,7 +650,7 @@
     rst_n = 1'b0;
     #1;
     check(!bist_bus.bist_en && !g_mem[0].g_wide.u_sram.bist_en, "core reset drops the BIST enables at once");
-    repeat (4) @(posedge clk);
+    #150;
     @(negedge clk);
     rst_n = 1'b1;
     idle_cycles = 0;
@@ -676,8 +678,7 @@
             #0.5;
             if (use_core_reset == 1) begin
               rst_n = 1'b0;
-              repeat (4) @(posedge clk);
-              #0.5;
+              #150;
               rst_n = 1'b1;
             end else begin
               tms    = 1'b1;
