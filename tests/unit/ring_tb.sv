// ============================================================================
// ring_tb.sv   Configuration ring unit testbench
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

  import rhone_pkg::*;

  logic ring_clk     = 1'b0;
  logic clk          = 1'b0;
  logic ring_running = 1'b1;
  logic ring_rst_n;
  logic rst_n;
  logic core_rst_n;
  logic scan_mode;
  logic ring_sdi;
  logic ring_shift;
  logic ring_update;
  logic ring_sdo;
  cfg_t cfg_pending;
  logic cfg_seen;

  // Reference of the ring registers, stepped on every rising edge
  cfg_t model_shift;
  cfg_t model_update;
  logic model_sdo;
  logic model_reset;
  cfg_t last_updated;
  bit   updated [cfg_t];

  int   errors = 0;

  localparam realtime CLK_PERIOD = 6.43;

  always #20 if (ring_running) ring_clk = ~ring_clk;
  always #3.215 clk = ~clk;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  cfg_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .ring_sdi    (ring_sdi),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_sdo    (ring_sdo),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_pending (cfg_pending),
    .cfg_seen    (cfg_seen)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Internal release is the second rising edge after ring_rst_n rises, so the
  // model counts two edges before it acts.
  int release_count;

  // Time of the last rising edge that took an update, and of the last
  // change in the core
  realtime update_time;
  realtime first_update_time;
  realtime load_time;
  realtime seen_time;
  realtime edge_time [int];
  int      edge_count   = 0;
  int      shift_count  = 0;
  int      update_count = 0;
  int      update_edge  = 0;
  int      core_changes = 0;

  always @(cfg_pending) begin
    load_time = $realtime;
    core_changes++;
  end

  always @(posedge cfg_seen) begin
    seen_time = $realtime;
  end

  // Rising edges of ring_clk are numbered and timed, so that a bound can be
  // counted in edges across a stopped clock.
  always @(posedge ring_clk) begin
    edge_count++;
    edge_time[edge_count] = $realtime;
    if (ring_shift && !ring_update) begin
      shift_count++;
    end
    if (ring_update && !ring_shift && ring_rst_n) begin
      update_time = $realtime;
      update_edge = edge_count;
      update_count++;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      model_shift   <= CFG_DEFAULT;
      model_update  <= CFG_DEFAULT;
      model_sdo     <= 1'b0;
      release_count <= 0;
    end else if (release_count < 2) begin
      release_count <= release_count + 1;
    end else begin
      model_sdo <= model_shift[0];
      case ({ring_shift, ring_update})
        2'b10:   model_shift  <= {ring_sdi, model_shift[CFG_BITS-1:1]};
        2'b01:   model_update <= model_shift;
        2'b11:   model_shift  <= model_update;
        default: ;
      endcase
    end
  end

  assign model_reset = !ring_rst_n || release_count < 2;

  always @(negedge ring_clk) begin
    if (ring_sdo !== model_sdo) begin
      $error("ring_sdo %b, expected %b", ring_sdo, model_sdo);
      errors++;
    end
  end

  // The core only ever holds the default or a value that was updated, never a
  // mixture of two
  always @(posedge clk) begin
    if (core_rst_n && cfg_seen) begin
      if ($isunknown(cfg_pending)) begin
        $error("cfg_pending unknown");
        errors++;
      end else if (cfg_pending != CFG_DEFAULT && !updated.exists(cfg_pending)) begin
        $error("cfg_pending %h was never updated", cfg_pending);
        errors++;
      end
    end
  end

  // Stricter during a ring reset sweep: only the value held before, the one
  // being sent, or the defaults
  logic strict = 1'b0;
  cfg_t strict_old;
  cfg_t strict_sent;

  always @(posedge clk) begin
    if (strict && core_rst_n && cfg_seen && !$isunknown(cfg_pending)) begin
      if (cfg_pending != strict_old && cfg_pending != strict_sent && cfg_pending != CFG_DEFAULT) begin
        $error("cfg_pending %h is neither %h, %h nor the defaults", cfg_pending, strict_old, strict_sent);
        errors++;
      end
    end
  end

  // A ring reset that meets the edge at which the transfer register loads
  // can leave that register undefined in silicon. The bench shows it by
  // depositing unknowns there, so the core must never take that value.
  cfg_t    transfer_before;
  cfg_t    transfer_at_edge;
  realtime ring_edge_time;
  int      deposits = 0;

  always @(posedge ring_clk) begin
    transfer_before = u_ring.transfer_data;
    ring_edge_time  = $realtime;
    #0.05;
    transfer_at_edge = u_ring.transfer_data;
  end

  always @(negedge ring_rst_n) begin
    if ($realtime - ring_edge_time < 0.5 && transfer_at_edge !== transfer_before) begin
      force u_ring.transfer_data = 'x;
      deposits++;
      #0.1;
      release u_ring.transfer_data;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && $isunknown(cfg_seen)) begin
      $error("cfg_seen unknown");
      errors++;
    end
  end

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_step(input logic shift_value, input logic update_value, input logic sdi_value);
    @(negedge ring_clk);
    ring_shift  = shift_value;
    ring_update = update_value;
    ring_sdi    = sdi_value;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_step(1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic ring_write(input cfg_t value);
    for (int bit_index = 0; bit_index < CFG_BITS; bit_index++) begin
      ring_step(1'b1, 1'b0, value[bit_index]);
    end
    updated[value] = 1'b1;
    last_updated   = value;
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_read(output cfg_t value);
    ring_step(1'b1, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    for (int bit_index = 0; bit_index < CFG_BITS; bit_index++) begin
      ring_step(1'b1, 1'b0, 1'b0);
      @(posedge ring_clk);
      #1;
      value[bit_index] = ring_sdo;
    end
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // Wait for the core to hold a value, counting core cycles
  task automatic wait_core(input cfg_t value, input int limit, output int cycles);
    cycles = 0;
    while (!(cfg_seen && cfg_pending == value) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cfg_seen && cfg_pending == value, $sformatf("core holds %h, expected %h", cfg_pending, value));
  endtask

  function automatic cfg_t random_cfg();
    return cfg_t'($urandom);
  endfunction

  // A value that differs from the one given and from the defaults
  function automatic cfg_t new_cfg(input cfg_t previous);
    cfg_t candidate;
    do begin
      candidate = random_cfg();
    end while (candidate == previous || candidate == CFG_DEFAULT);
    return candidate;
  endfunction

  // ==========================================================================
  // Stopped ring clock
  // ==========================================================================

  cfg_t stopped_value;
  logic stopped_seen;
  int   restart_edge;

  // Stop ring_clk after rising edge edge_index, at the high level of that
  // cycle or at the low level after it, and restart it after about
  // duration. A core or ring reset can be pulsed while it is stopped. The
  // core's value is sampled just before the restart.
  task automatic stop_ring(input int edge_index, input logic stop_high, input realtime duration,
                           input logic reset_core, input logic reset_ring);
    wait (edge_count >= edge_index);
    check(edge_count == edge_index, $sformatf("stop after edge %0d, already at %0d", edge_index, edge_count));
    if (!stop_high) begin
      @(negedge ring_clk);
    end
    #1;
    ring_running = 1'b0;

    if (reset_core) begin
      #100;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
    end

    if (reset_ring) begin
      #100;
      ring_rst_n = 1'b0;
      #1;
      check(ring_sdo === 1'b0 && u_ring.shift_reg == CFG_DEFAULT && u_ring.update_reg == CFG_DEFAULT,
            "ring reset acts with ring_clk stopped");
      #200;
      ring_rst_n = 1'b1;
    end

    #(duration + 7.5);
    check(edge_count == edge_index, "no ring_clk edge while stopped");
    stopped_value = cfg_pending;
    stopped_seen  = cfg_seen;
    restart_edge  = edge_count;
    ring_running  = 1'b1;
  endtask

  // The core took its last value after rising edge first, and within 4 clk
  // cycles after rising edge last, both counted from edge reference
  task automatic check_arrival(input int reference, input int first, input int last, input string message);
    logic in_window;
    wait (edge_count >= reference + last);
    in_window = edge_time.exists(reference + last) && load_time > edge_time[reference + first]
             && load_time <= edge_time[reference + last] + 4 * CLK_PERIOD;
    check(in_window, $sformatf("%s: value taken %0.1f ns after edge %0d, expected after edge %0d and by edge %0d",
                            message, load_time - edge_time[reference], reference, reference + first, reference + last));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  cfg_t value;
  cfg_t previous;
  cfg_t held;
  cfg_t read_back;
  int   cycles;
  int   offset;
  int   changes;
  int   shifts_before;
  int   updates_before;
  int   first_edge;

  initial begin
    scan_mode        = 1'b0;
    ring_rst_n       = 1'b0;
    rst_n            = 1'b0;
    ring_sdi         = 1'b0;
    ring_shift       = 1'b0;
    ring_update      = 1'b0;
    last_updated     = CFG_DEFAULT;

    // Shifts during reset are ignored and ring_sdo stays low
    repeat (3) begin
      ring_step(1'b1, 1'b0, 1'b1);
      #1;
      check(ring_sdo === 1'b0, "ring_sdo low in reset");
    end
    ring_idle(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n      = 1'b1;

    // Defaults reach the core after both resets
    wait_core(CFG_DEFAULT, 400, cycles);
    ring_read(read_back);
    check(read_back == CFG_DEFAULT, "defaults read back");

    // Write, transfer and read back, within 3 ring_clk and 4 clk cycles of
    // the update edge
    for (int trial = 0; trial < 8; trial++) begin
      value = random_cfg();
      ring_write(value);
      wait_core(value, 200, cycles);
      $display("transfer %0d: %0.1f ns after the update edge", trial, load_time - update_time);
      check(load_time - update_time <= 3 * 40.0 + 4 * 6.43, "transfer within 3 ring_clk and 4 clk cycles");
      ring_read(read_back);
      check(read_back == value, $sformatf("read back %h, expected %h", read_back, value));
    end

    // A shift in the second edge after reset release is ignored, the third is taken
    ring_write(23'h12345);
    wait_core(23'h12345, 200, cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    ring_sdi   = 1'b0;
    ring_step(1'b1, 1'b0, 1'b0);
    ring_step(1'b1, 1'b0, 1'b1);
    ring_idle(1);
    check(u_ring.shift_reg == {1'b1, CFG_DEFAULT[CFG_BITS-1:1]}, "only the shift after release is taken");
    wait_core(CFG_DEFAULT, 200, cycles);

    // An update during a transfer is held and sent after it
    for (int gap = 0; gap < 6; gap++) begin
      value = random_cfg();
      ring_write(value);
      first_update_time = update_time;
      ring_idle(gap);
      ring_step(1'b1, 1'b0, 1'b1);
      last_updated          = {1'b1, value[CFG_BITS-1:1]};
      updated[last_updated] = 1'b1;
      ring_step(1'b0, 1'b1, 1'b0);
      ring_idle(1);
      wait_core(last_updated, 200, cycles);
      $display("held update %0d: %0.1f ns after the first update edge", gap, load_time - first_update_time);
      check(load_time - first_update_time <= 12 * 40.0 + 4 * 6.43, "held update within 12 ring_clk and 4 clk cycles of the first");
      repeat (60) @(posedge clk);
      check(cfg_pending == last_updated, "core ends with the last value updated");
    end

    // Core reset alone: the ring resends, and the core holds its value again
    value = random_cfg();
    ring_write(value);
    wait_core(value, 200, cycles);
    for (offset = 0; offset < 24; offset++) begin
      repeat (offset) @(posedge clk);
      #0.5;
      rst_n = 1'b0;
      #0.1;
      check(!cfg_seen, "cfg_seen low in core reset");
      repeat (4) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
      wait_core(value, 200, cycles);
    end

    // Core reset in each cycle of a transfer
    for (offset = 0; offset < 40; offset++) begin
      value = random_cfg();
      ring_write(value);
      repeat (offset) @(posedge clk);
      #0.5;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      #0.5;
      rst_n = 1'b1;
      wait_core(value, 300, cycles);
    end

    // Ring reset in each cycle of a transfer: the core ends on the defaults
    for (offset = 0; offset < 40; offset++) begin
      value = random_cfg();
      ring_write(value);
      repeat (offset) @(posedge clk);
      #0.5;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      #0.5;
      ring_rst_n = 1'b1;
      ring_idle(3);
      last_updated = CFG_DEFAULT;
      wait_core(CFG_DEFAULT, 300, cycles);
    end

    // Ring reset at every quarter of a ring_clk cycle through a transfer,
    // twice at each phase, after an odd and an even number of transfers: the
    // core holds only the old value, the sent one or the defaults, never
    // unknowns, and ends on the defaults
    for (int phase = 0; phase < 96; phase++) begin
      strict_old = random_cfg();
      for (int repeat_index = 0; repeat_index <= phase % 2; repeat_index++) begin
        ring_write(strict_old);
        wait_core(strict_old, 300, cycles);
      end
      repeat (20) @(posedge clk);
      strict_sent = random_cfg();
      updated[strict_sent] = 1'b1;
      strict = 1'b1;
      for (int bit_index = 0; bit_index < CFG_BITS; bit_index++) begin
        ring_step(1'b1, 1'b0, strict_sent[bit_index]);
      end
      ring_step(1'b0, 1'b1, 1'b0);
      @(posedge ring_clk);
      #((phase / 2) * 10.0 + 0.1);
      ring_rst_n = 1'b0;
      ring_update = 1'b0;
      repeat (4) @(posedge ring_clk);
      #0.5;
      ring_rst_n = 1'b1;
      ring_idle(3);
      last_updated = CFG_DEFAULT;
      wait_core(CFG_DEFAULT, 400, cycles);
      repeat (100) @(posedge clk);
      check(cfg_pending == CFG_DEFAULT, $sformatf("ring reset %0.1f ns after the update: core ends on the defaults", (phase / 2) * 10.0 + 0.1));
      strict = 1'b0;
    end
    $display("ring reset sweep: %0d resets met the transfer register's load edge", deposits);
    check(deposits >= 2, "the sweep met the load edge");

    // Both resets together, released in either order
    value = random_cfg();
    ring_write(value);
    for (offset = 0; offset < 12; offset++) begin
      #0.7;
      rst_n      = 1'b0;
      ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      if (offset[0]) begin
        rst_n = 1'b1;
        repeat (offset) @(posedge clk);
        ring_rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b1;
        repeat (offset) @(posedge clk);
        rst_n = 1'b1;
      end
      ring_idle(3);
      last_updated = CFG_DEFAULT;
      wait_core(CFG_DEFAULT, 400, cycles);
    end

    // Stop in mid-shift after 1, 6, 11, 16 and 21 bits: the core keeps its
    // value, and the shift goes on from the same bit
    value = new_cfg(CFG_DEFAULT);
    ring_write(value);
    wait_core(value, 200, cycles);
    for (int stop_bit = 1; stop_bit < CFG_BITS; stop_bit += 5) begin
      previous = value;
      value    = new_cfg(previous);
      changes  = core_changes;
      shifts_before = shift_count;
      fork
        ring_write(value);
        begin
          wait (shift_count == shifts_before + stop_bit);
          stop_ring(edge_count, stop_bit[1], 1000.0 + 40.0 * stop_bit, 1'b0, 1'b0);
          check(stopped_seen && stopped_value == previous && core_changes == changes,
                $sformatf("core keeps %h while stopped after %0d shifts", previous, stop_bit));
        end
      join
      wait_core(value, 200, cycles);
      check_arrival(update_edge, 3, 3, $sformatf("update after a stop at shift %0d", stop_bit));
      ring_read(read_back);
      check(read_back == value, $sformatf("stop at shift %0d: read back %h, expected %h", stop_bit, read_back, value));
    end

    // Stop after each rising edge of a transfer, from the update edge on, at
    // both levels. The core takes the value after the third edge, whether
    // the clock stops before it or after it, and takes it once. The next
    // write's transfer is timed the same way, which shows that the stopped
    // handshake ended.
    for (int stop_edge = 0; stop_edge <= 12; stop_edge++) begin
      for (int level = 0; level < 2; level++) begin
        previous = value;
        value    = new_cfg(previous);
        changes  = core_changes;
        updates_before = update_count;
        fork
          ring_write(value);
          begin
            wait (update_count == updates_before + 1);
            stop_ring(update_edge + stop_edge, level[0], 2000.0, 1'b0, 1'b0);
            check(stopped_seen && stopped_value == (stop_edge >= 3 ? value : previous),
                  $sformatf("stopped after edge %0d of a transfer: core holds %h", stop_edge, stopped_value));
          end
        join
        wait_core(value, 400, cycles);
        check_arrival(update_edge, 3, 3, $sformatf("transfer stopped after edge %0d", stop_edge));
        check(core_changes == changes + 1,
              $sformatf("transfer stopped after edge %0d: %0d changes in the core", stop_edge, core_changes - changes));
      end
    end

    // An update held during a transfer, with the clock stopped after each
    // edge from the first update on: the core ends on the held value, by
    // 4 clk cycles after the twelfth edge after the first update edge
    for (int stop_edge = 1; stop_edge <= 14; stop_edge++) begin
      previous = value;
      value    = new_cfg(previous);
      ring_write(value);
      first_edge = update_edge;
      fork
        begin
          ring_step(1'b1, 1'b0, 1'b1);
          held          = {1'b1, value[CFG_BITS-1:1]};
          updated[held] = 1'b1;
          last_updated  = held;
          ring_step(1'b0, 1'b1, 1'b0);
          ring_idle(1);
        end
        begin
          stop_ring(first_edge + stop_edge, stop_edge[0], 1500.0, 1'b0, 1'b0);
          check(stopped_value == previous || stopped_value == value || stopped_value == held,
                $sformatf("held update stopped after edge %0d: core holds %h", stop_edge, stopped_value));
        end
      join
      wait_core(held, 400, cycles);
      wait (edge_count >= first_edge + 11);
      $display("held update, stop after edge %0d: taken %0.1f ns after edge %0d", stop_edge,
               load_time - edge_time[first_edge + 11], first_edge + 11);
      check_arrival(first_edge, 2, 12, $sformatf("held update stopped after edge %0d", stop_edge));
      value = held;
    end

    // Core reset while the clock is stopped after each edge of a transfer. A
    // request still high, which is the case from the third to the fifth
    // edge, is taken as the resend without ring_clk. Otherwise the core waits
    // and has the value by 4 clk cycles after the fifth edge after restart.
    for (int stop_edge = 0; stop_edge <= 12; stop_edge++) begin
      previous = value;
      value    = new_cfg(previous);
      updates_before = update_count;
      fork
        ring_write(value);
        begin
          wait (update_count == updates_before + 1);
          stop_ring(update_edge + stop_edge, stop_edge[0], 2000.0, 1'b1, 1'b0);
          if (stop_edge >= 3 && stop_edge <= 5) begin
            check(stopped_seen && stopped_value == value,
                  $sformatf("core reset, stop after edge %0d: open request taken with ring_clk stopped", stop_edge));
          end else begin
            check(!stopped_seen, $sformatf("core reset, stop after edge %0d: core waits for ring_clk", stop_edge));
          end
        end
      join
      wait_core(value, 400, cycles);
      wait (edge_count >= restart_edge + 5);
      $display("core reset, stop after edge %0d: configured %0.1f ns after restart edge %0d", stop_edge,
               seen_time - edge_time[restart_edge + 1], restart_edge + 1);
      check(seen_time <= edge_time[restart_edge + 5] + 4 * CLK_PERIOD,
            $sformatf("core reset, stop after edge %0d: resend by the fifth edge after restart", stop_edge));
    end

    // Ring reset while the clock is stopped, at both levels: the ring's
    // registers take their defaults at once, the core keeps its value until
    // the restart, and the defaults arrive by the ninth edge after it
    for (int level = 0; level < 2; level++) begin
      value = new_cfg(value);
      ring_write(value);
      wait_core(value, 200, cycles);
      ring_idle(10);
      changes = core_changes;
      stop_ring(edge_count + 1, level[0], 2000.0, 1'b0, 1'b1);
      check(stopped_seen && stopped_value == value && core_changes == changes,
            "core keeps its value through a ring reset with ring_clk stopped");
      last_updated = CFG_DEFAULT;
      wait_core(CFG_DEFAULT, 400, cycles);
      $display("ring reset while stopped: defaults %0.1f ns after restart edge %0d",
               load_time - edge_time[restart_edge + 1], restart_edge + 1);
      check_arrival(restart_edge, 9, 9, "defaults after a ring reset with ring_clk stopped");
      ring_read(read_back);
      check(read_back == CFG_DEFAULT, "defaults read back after a ring reset with ring_clk stopped");
      value = CFG_DEFAULT;
    end

    // In scan mode the reset comes straight from the port
    scan_mode = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #1;
    check(!u_ring.ring_sync_rst_n, "scan reset asserts from the port");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #1;
    check(u_ring.ring_sync_rst_n, "scan reset releases from the port");
    scan_mode = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #1;
    ring_rst_n = 1'b1;
    #1;
    check(!u_ring.ring_sync_rst_n, "functional reset releases through the synchronizer");
    repeat (2) @(posedge ring_clk);
    #1;
    check(u_ring.ring_sync_rst_n, "functional reset released after two edges");

    if (errors == 0) begin
      $display("PASS ring_tb");
    end else begin
      $fatal(1, "FAIL ring_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "time-out");
  end

endmodule
