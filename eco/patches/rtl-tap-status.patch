diff -ruN a/rtl/jtag_tap.sv b/rtl/jtag_tap.sv
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                             tck,
   input  logic                             trst_n,
+  input  logic                             core_rst_n,
   input  logic                             tms,
   input  logic                             tdi,
   output logic                             tdo,
@@ -56,6 +57,17 @@
   logic        busy_sync;
   logic        done_sync;
   logic        pending;
+  logic        core_run;
+  logic        start_request;
+  logic        result_clear;
+  logic        result_loaded;
+  logic        result_checked;
+  logic        result_valid;
+  logic        result_pass;
+  logic [NUM_MACROS-1:0] result_fail;
+  logic        run_seen;
+  logic        ack_waiting;
+  logic        busy;
   logic [STATUS_BITS-1:0] status_word;
 
   // ==========================================================================
@@ -129,10 +141,75 @@
     .q     ({ack_sync, busy_sync, done_sync})
   );
 
-  // Pass and fail are loaded with done and then held for the whole next run,
-  // so the synchronized done qualifies them without a synchronizer of their own.
-  assign pending     = start_toggle ^ ack_sync;
-  assign status_word = {status_fail & {NUM_MACROS{done_sync}}, status_pass & done_sync, done_sync, busy_sync | pending};
+  // Core reset seen on tck
+  cdc_sync u_core_reset_sync (
+    .clk   (tck),
+    .rst_n (trst_n),
+    .d     (core_rst_n),
+    .q     (core_run)
+  );
+
+  assign start_request = (state == UPDATE_DR) & (instruction == IR_BIST_START) & dr_shift[0];
+  assign result_clear  = ~core_run | ~done_sync | start_request;
+
+  // Pass and fail are loaded once the synchronized done is high, and the
+  // result is shown only after done, sampled at the load edge, has come
+  // through the synchronizer still high. A core reset that clears pass and
+  // fail before the load is then caught, and every clear happens on a tck
+  // edge, so a capture reads a whole result or none.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      result_loaded  <= 1'b0;
+      result_checked <= 1'b0;
+      result_valid   <= 1'b0;
+      result_pass    <= 1'b0;
+      result_fail    <= '0;
+    end else if (result_clear) begin
+      result_loaded  <= 1'b0;
+      result_checked <= 1'b0;
+      result_valid   <= 1'b0;
+      result_pass    <= 1'b0;
+      result_fail    <= '0;
+    end else begin
+      if (!result_loaded && !pending) begin
+        result_loaded <= 1'b1;
+        result_pass   <= status_pass;
+        result_fail   <= status_fail;
+      end
+      result_checked <= result_loaded;
+      result_valid   <= result_checked;
+    end
+  end
+
+  // A run that the TAP has seen reads busy until its result is shown, which
+  // covers the edges that the result takes to be checked.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      run_seen <= 1'b0;
+    end else if (!core_run || result_valid) begin
+      run_seen <= 1'b0;
+    end else if (busy_sync || pending) begin
+      run_seen <= 1'b1;
+    end
+  end
+
+  // The core clears its acknowledge in reset and copies the request's level
+  // again after it. The request is left as it is, since a change after the
+  // core has copied it would start a run, and counts as pending only once
+  // the acknowledge agrees with it again after the reset.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      ack_waiting <= 1'b0;
+    end else if (!core_run) begin
+      ack_waiting <= 1'b1;
+    end else if (ack_sync == start_toggle) begin
+      ack_waiting <= 1'b0;
+    end
+  end
+
+  assign pending     = (start_toggle ^ ack_sync) & core_run & ~ack_waiting;
+  assign busy        = ~result_valid & (busy_sync | pending | (run_seen & done_sync));
+  assign status_word = {result_fail & {NUM_MACROS{result_valid}}, result_pass & result_valid, result_valid, busy};
 
   // ==========================================================================
   // Data registers
@@ -160,14 +237,12 @@
           endcase
         end
 
-        UPDATE_DR: begin
-          if (instruction == IR_BIST_START && dr_shift[0]) begin
-            start_toggle <= ~start_toggle;
-          end
-        end
-
         default: ;
       endcase
+
+      if (start_request) begin
+        start_toggle <= ~start_toggle;
+      end
     end
   end
 
diff -ruN a/rtl/rhone_ldpc.sv b/rtl/rhone_ldpc.sv
--- a/rtl/rhone_ldpc.sv
+++ b/rtl/rhone_ldpc.sv
@@ -406,6 +406,7 @@
   ) u_tap (
     .tck          (tck),
     .trst_n       (trst_n),
+    .core_rst_n   (core_rst_n),
     .tms          (tms),
     .tdi          (tdi),
     .tdo          (tdo),
