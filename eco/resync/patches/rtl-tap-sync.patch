diff -ruN a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -5,7 +5,7 @@
 module mbist_ctrl (
   input  logic                                clk,
   input  logic                                rst_n,
-  input  logic                                tap_rst_n,
+  input  logic                                tap_rst_n,      // asserted asynchronously
 
   // Start request from the TAP, a toggle in the tck domain
   input  logic                                start_toggle,
@@ -44,7 +44,9 @@
   logic [2:0]            guard_count;
   logic                  guard_done;
   logic                  aborting;
+  logic                  tap_run;
   logic                  start_sync;
+  logic                  start_late;
   logic                  start_seen;
   logic [1:0]            arm_count;
   logic                  armed;
@@ -63,9 +65,27 @@
   logic                  op_polarity;
 
   // ==========================================================================
+  // Test reset
+  // ==========================================================================
+
+  // The test reset's copy falls at any time against clk, so the controller
+  // takes it only from the second register of a synchronizer, and every
+  // register of one decision sees the same edge. The copy reads 0 during the
+  // core reset too.
+  cdc_sync u_tap_sync (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .d     (tap_rst_n),
+    .q     (tap_run)
+  );
+
+  // ==========================================================================
   // Start request
   // ==========================================================================
 
+  // The TAP's toggle falls as trst_n clears it. Its third register makes that
+  // fall reach the compare no earlier than tap_run's fall, whichever stage of
+  // the two synchronizers resolves first, so the compare is gated first.
   cdc_sync u_start_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -79,12 +99,14 @@
     if (!rst_n) begin
       arm_count  <= 2'd0;
       armed      <= 1'b0;
+      start_late <= 1'b0;
       start_seen <= 1'b0;
       start_ack  <= 1'b0;
     end else begin
-      start_seen <= start_sync;
+      start_late <= start_sync;
+      start_seen <= start_late;
       start_ack  <= start_seen;
-      if (!tap_rst_n) begin
+      if (!tap_run) begin
         arm_count <= 2'd0;
         armed     <= 1'b0;
       end else if (!armed) begin
@@ -94,7 +116,7 @@
     end
   end
 
-  assign start_request = armed & tap_rst_n & (start_sync != start_seen);
+  assign start_request = armed & tap_run & (start_late != start_seen);
 
   // ==========================================================================
   // Sequence
@@ -121,7 +143,7 @@
         // so that a run never hangs on a held decoded word.
         SETTLE: begin
           guard_count <= guard_count + 3'd1;
-          if (!tap_rst_n) begin
+          if (!tap_run) begin
             aborting    <= 1'b1;
             guard_count <= 3'd0;
             state       <= EXIT;
@@ -132,7 +154,7 @@
 
         ENTER: begin
           guard_count <= guard_count + 3'd1;
-          if (!tap_rst_n) begin
+          if (!tap_run) begin
             aborting    <= 1'b1;
             guard_count <= 3'd0;
             state       <= FLUSH;
@@ -142,7 +164,7 @@
         end
 
         MARCH: begin
-          if (!tap_rst_n) begin
+          if (!tap_run) begin
             aborting <= 1'b1;
             state    <= FLUSH;
           end else if (last_operation && last_address && element == 3'd5 && phase == 2'd3) begin
@@ -152,7 +174,7 @@
 
         FLUSH: begin
           guard_count <= guard_count + 3'd1;
-          if (!tap_rst_n) begin
+          if (!tap_run) begin
             aborting <= 1'b1;
           end
           if (guard_done) begin
@@ -235,7 +257,7 @@
     end else begin
       bist_bus.bist_en      <= (state == ENTER) | (state == MARCH) | (state == FLUSH);
       bist_bus.port_b       <= phase[1];
-      bist_bus.men          <= (state == MARCH) & tap_rst_n;
+      bist_bus.men          <= (state == MARCH) & tap_run;
       bist_bus.wen          <= op_write;
       bist_bus.ren          <= ~op_write;
       bist_bus.addr         <= address;
@@ -266,7 +288,7 @@
       if (state == IDLE && start_request) begin
         status_done <= 1'b0;
       end
-      if (state == FLUSH && guard_done && !aborting && tap_rst_n) begin
+      if (state == FLUSH && guard_done && !aborting && tap_run) begin
         status_done <= 1'b1;
         status_pass <= ~|fail_q;
         status_fail <= fail_q;
