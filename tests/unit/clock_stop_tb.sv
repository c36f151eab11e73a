// ============================================================================
// clock_stop_tb.sv   Stopped ring and test clocks, and status after rst_n
// ============================================================================

`timescale 1ns/1ps

module clock_stop_tb;

  import rhone_pkg::*;

  parameter int NUM_ENGINES       = 2;
  parameter int STATUS_VALID_EDGE = 3;

  localparam logic [31:0] IDCODE         = 32'h5A3C_0F01;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [15:0] DESC_8PSK_R12  = 16'h0001;
  localparam int          STATUS_BITS    = 26;
  localparam logic [25:0] STATUS_BUSY    = 26'b001;
  localparam logic [25:0] STATUS_PASSED  = 26'b110;
  localparam logic [25:0] STATUS_DONE    = 26'b010;
  localparam int          FAULT_MACRO    = 2;
  localparam realtime     CLK_PERIOD     = 6.43;

  logic        clk          = 1'b0;
  logic        tck          = 1'b0;
  logic        ring_clk     = 1'b0;
  logic        tck_running  = 1'b1;
  logic        ring_running = 1'b1;
  logic        rst_n;
  logic        trst_n;
  logic        ring_rst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        ring_sdi    = 1'b0;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_sdo;
  logic        sym_valid = 1'b0;
  logic        sym_ready;
  logic        sym_first = 1'b0;
  logic        sym_last  = 1'b0;
  logic [15:0] sym_desc  = 16'd0;
  logic [9:0]  sym_i     = 10'd0;
  logic [9:0]  sym_q     = 10'd0;
  logic        dec_ready = 1'b1;
  logic        dec_valid;
  logic        dec_last;
  logic [31:0] dec_data;
  logic [15:0] scan_out;

  int errors = 0;

  always #3.215 clk = ~clk;
  always #25 if (tck_running) tck = ~tck;
  always #20 if (ring_running) ring_clk = ~ring_clk;

  rhone_ldpc #(
    .NUM_ENGINES (NUM_ENGINES),
    .IDCODE      (IDCODE)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (sym_valid),
    .sym_ready   (sym_ready),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_desc    (sym_desc),
    .sym_i       (sym_i),
    .sym_q       (sym_q),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_last    (dec_last),
    .dec_data    (dec_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (ring_sdi),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_sdo    (ring_sdo),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Rising edges of ring_clk, numbered and timed
  int      ring_edges = 0;
  realtime ring_edge_time [int];

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_edge_time[ring_edges] = $realtime;
  end

  // Rising edges of tck, numbered and timed
  int      tck_edges = 0;
  realtime tck_edge_time [int];

  always @(posedge tck) begin
    tck_edges++;
    tck_edge_time[tck_edges] = $realtime;
  end

  // Rising edges of tck after a time, up to and including a later one
  function automatic int tck_edges_between(input realtime after, input realtime upto);
    int count;
    count = 0;
    for (int number = tck_edges; number > 0 && tck_edge_time[number] > after; number--) begin
      if (tck_edge_time[number] <= upto) begin
        count++;
      end
    end
    return count;
  endfunction

  // sym_ready must stay low while the bench expects the core to wait
  logic    hold_off = 1'b0;

  always @(posedge clk) begin
    if (hold_off && sym_ready) begin
      $error("sym_ready high while the core waits for its configuration");
      errors++;
    end
  end

  // Words taken from the decoded stream
  logic [32:0] taken [$];

  always @(posedge clk) begin
    if (rst_n && dec_valid && dec_ready) begin
      taken.push_back({dec_last, dec_data});
    end
  end

  // ==========================================================================
  // Symbol source
  // ==========================================================================

  int      accepted;
  realtime first_accept_time;

  task automatic send_symbols(input int total, input logic [15:0] desc);
    accepted = 0;
    for (int index = 0; index < total; index++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_first = (index == 0);
      sym_last  = (index == total - 1);
      sym_desc  = desc;
      sym_i     = 10'($urandom_range(400, 0)) - 10'd200;
      sym_q     = 10'($urandom_range(400, 0)) - 10'd200;
      do begin
        @(posedge clk);
      end while (!sym_ready);
      if (index == 0) begin
        first_accept_time = $realtime;
      end
      accepted++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_last  = 1'b0;
  endtask

  // One 8PSK rate 1/2 burst of one codeword, decoded with the given
  // iteration limit: 24 words and a status word. Random symbols never
  // converge, and early termination is off, so every codeword runs the limit.
  task automatic decode_burst(input int iterations, input string message);
    int cycles;
    taken.delete();
    send_symbols(512, DESC_8PSK_R12);
    cycles = 0;
    while (taken.size() < 25 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (200) @(posedge clk);
    check(taken.size() == 25, $sformatf("%s: %0d words taken", message, taken.size()));
    if (taken.size() == 25) begin
      for (int index = 0; index < 24; index++) begin
        check(!taken[index][32], $sformatf("%s: word %0d not last", message, index));
      end
      check(taken[24][32] && taken[24][10], $sformatf("%s: status word %h", message, taken[24][31:0]));
      check(taken[24][5:2] == 4'(iterations),
            $sformatf("%s: %0d iterations, expected %0d", message, taken[24][5:2], iterations));
    end
  endtask

  // ==========================================================================
  // Ring driver
  // ==========================================================================

  task automatic ring_step(input logic shift_value, input logic update_value, input logic sdi_value);
    @(negedge ring_clk);
    ring_shift  = shift_value;
    ring_update = update_value;
    ring_sdi    = sdi_value;
  endtask

  task automatic ring_shift_bits(input cfg_t value, input int from, input int count);
    for (int bit_index = from; bit_index < from + count; bit_index++) begin
      ring_step(1'b1, 1'b0, value[bit_index]);
    end
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_update_now();
    ring_step(1'b0, 1'b1, 1'b0);
    ring_step(1'b0, 1'b0, 1'b0);
    repeat (8) ring_step(1'b0, 1'b0, 1'b0);
  endtask

  function automatic cfg_t with_limit(input int iterations);
    cfg_t value;
    value            = CFG_DEFAULT;
    value.iter_limit = 4'(iterations);
    return value;
  endfunction

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic shift_ir(input logic [3:0] value);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // A data scan in parts: Run-Test/Idle to Select-DR-Scan, on to Capture-DR,
  // the capture edge into Shift-DR, then count bits from bit from. The scan
  // returns to Run-Test/Idle after bit length-1.
  task automatic to_select_dr();
    logic unused;
    tap_step(1'b1, 1'b0, unused);
  endtask

  task automatic to_capture_dr();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
  endtask

  realtime capture_time;

  task automatic capture_dr();
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    capture_time = $realtime;
  endtask

  task automatic shift_bits(input int from, input int count, input int length, input logic [63:0] value,
                           inout logic [63:0] captured);
    logic unused;
    for (int bit_index = from; bit_index < from + count; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    if (from + count == length) begin
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    captured = '0;
    to_select_dr();
    to_capture_dr();
    capture_dr();
    shift_bits(0, length, length, value, captured);
  endtask

  // BIST_START updated with 1. The request toggles at the last rising edge,
  // so tck can be stopped as soon as this returns.
  task automatic start_bist();
    logic [63:0] captured;
    shift_ir(IR_BIST_START);
    shift_dr(1, 64'd1, captured);
  endtask

  // Stop tck after the rising edge just taken, so it stays high
  task automatic stop_tck();
    #1;
    tck_running = 1'b0;
  endtask

  // Wait in clk cycles for the run to end in the core, with tck as it is
  task automatic wait_run_end(input string message);
    int cycles;
    cycles = 0;
    while (!dut.u_bist.status_busy && cycles < 100) begin
      @(posedge clk);
      cycles++;
    end
    check(dut.u_bist.status_busy, $sformatf("%s: run started", message));
    cycles = 0;
    while (dut.u_bist.status_busy && cycles < 12000) begin
      @(posedge clk);
      cycles++;
    end
    check(!dut.u_bist.status_busy, $sformatf("%s: run ended", message));
    repeat (50) @(posedge clk);
  endtask

  // ==========================================================================
  // Status captures after rst_n
  // ==========================================================================

  realtime reset_fall_time;
  realtime reset_rise_time;
  int      reset_captures [int];
  int      stale_captures [int];

  // A finished run, read once, so that done is set when rst_n falls
  task automatic finished_run(input logic with_fault);
    logic [63:0] captured;
    logic [25:0] expected;
    expected = with_fault ? {23'(1 << FAULT_MACRO), STATUS_DONE[2:0]} : STATUS_PASSED;
    if (with_fault) begin
      force dut.u_out.u_buffer.b_dout[0] = 1'b1;
    end
    start_bist();
    wait_run_end("run before rst_n");
    if (with_fault) begin
      release dut.u_out.u_buffer.b_dout[0];
    end
    shift_ir(IR_BIST_STATUS);
    shift_dr(STATUS_BITS, 64'd0, captured);
    check(captured[STATUS_BITS-1:0] == expected,
          $sformatf("status before rst_n %h, expected %h", captured[STATUS_BITS-1:0], expected));
  endtask

  // Steps to the capture edge: one from Capture-DR, two from Select-DR-Scan,
  // three or more from Run-Test/Idle
  task automatic walk_to_capture(input int edges_left);
    logic unused;
    for (int left = edges_left; left > 1; left--) begin
      tap_step(left == 3, 1'b0, unused);
    end
    capture_dr();
  endtask

  // Until the edge STATUS_VALID_EDGE after rst_n fell, a capture can still
  // show the done of the last run, with pass and fail already cleared. From
  // that edge on it reads neither done nor pass, and from the fifth edge
  // after rst_n rose busy reads 0 as well.
  task automatic check_reset_capture(input logic [25:0] status, input int expected_edge, input string where);
    int after_fall;
    int after_rise;
    after_fall = tck_edges_between(reset_fall_time, capture_time);
    after_rise = tck_edges_between(reset_rise_time, capture_time);
    if (expected_edge > 0) begin
      check(after_fall == expected_edge,
            $sformatf("%s: capture at edge %0d after rst_n fell, expected %0d", where, after_fall, expected_edge));
    end
    if (!reset_captures.exists(after_fall)) begin
      reset_captures[after_fall] = 0;
      stale_captures[after_fall] = 0;
    end
    reset_captures[after_fall]++;
    if (status[25:1] != '0) begin
      stale_captures[after_fall]++;
    end
    if (after_fall >= STATUS_VALID_EDGE) begin
      check(status[25:1] == '0,
            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected neither done nor pass",
                      where, after_fall, status));
    end else begin
      check(status[25:1] == '0 || status[25:1] == STATUS_DONE[25:1],
            $sformatf("%s: capture at edge %0d after rst_n fell reads %h, expected at most done",
                      where, after_fall, status));
    end
    if (after_rise >= 5) begin
      check(!status[0], $sformatf("%s: busy at edge %0d after rst_n rose", where, after_rise));
    end
  endtask

  // rst_n falls offset ns after a rising edge of tck that leaves the TAP
  // lead edges before a status capture, and is held for length ns
  task automatic reset_before_capture(input int lead, input realtime offset, input realtime length,
                                      input logic with_fault);
    logic [63:0] captured;
    logic        unused;
    finished_run(with_fault);
    if (lead >= 3) begin
      tap_step(1'b0, 1'b0, unused);
    end
    for (int left = 3; left > lead; left--) begin
      tap_step(left == 3, 1'b0, unused);
    end
    captured = '0;
    fork
      begin
        #(offset);
        rst_n           = 1'b0;
        reset_fall_time = $realtime;
        #(length);
        rst_n           = 1'b1;
        reset_rise_time = $realtime;
      end
      begin
        walk_to_capture(lead);
        shift_bits(0, STATUS_BITS, STATUS_BITS, 64'd0, captured);
      end
    join
    check_reset_capture(captured[25:0], lead, $sformatf("lead %0d, offset %0.2f ns", lead, offset));
    shift_dr(STATUS_BITS, 64'd0, captured);
    check_reset_capture(captured[25:0], 0, $sformatf("lead %0d, offset %0.2f ns, next capture", lead, offset));
  endtask

  // tck stops high or low, edges_left rising edges before a status capture,
  // and rst_n pulses during the stop. The pulse ends before the restart, or
  // after the capture with past_restart.
  task automatic reset_while_stopped(input int edges_left, input logic level, input logic past_restart,
                                     input logic with_fault);
    logic [63:0] captured;
    logic        unused;
    int          left;
    string       where;
    where = $sformatf("stopped %0s %0d edges before the capture%0s", level ? "high" : "low", edges_left,
                      past_restart ? ", rst_n past the restart" : "");
    finished_run(with_fault);
    for (left = 3; left > edges_left; left--) begin
      tap_step(left == 3, 1'b0, unused);
    end
    if (level) begin
      stop_tck();
    end else begin
      @(negedge tck);
      tms = (edges_left == 3);
      #1;
      tck_running = 1'b0;
    end
    captured = '0;
    fork
      begin
        #200;
        rst_n           = 1'b0;
        reset_fall_time = $realtime;
        #(past_restart ? 2000 : 300);
        rst_n           = 1'b1;
        reset_rise_time = $realtime;
      end
      begin
        #1000;
        tck_running = 1'b1;
        left        = edges_left;

        // Stopped low, the restart begins with the step whose tms is set
        if (!level) begin
          @(posedge tck);
          capture_time = $realtime;
          left--;
        end
        if (left > 0) begin
          walk_to_capture(left);
        end
        shift_bits(0, STATUS_BITS, STATUS_BITS, 64'd0, captured);
      end
    join
    check_reset_capture(captured[25:0], edges_left, where);
    shift_dr(STATUS_BITS, 64'd0, captured);
    check_reset_capture(captured[25:0], 0, {where, ", next capture"});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [63:0] captured;
  logic        unused;
  int          restart_edge;
  realtime     start_time;
  realtime     reset_time;
  realtime     ready_time;
  realtime     offsets [];

  initial begin
    rst_n      = 1'b0;
    trst_n     = 1'b0;
    ring_rst_n = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    repeat (4) @(posedge tck);
    rst_n      = 1'b1;
    trst_n     = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);

    // Configure three iterations, then stop both clocks with the ring in
    // mid-shift of a value of five iterations. Decoding goes on with three.
    ring_shift_bits(with_limit(3), 0, CFG_BITS);
    ring_update_now();
    ring_shift_bits(with_limit(5), 0, 10);
    ring_running = 1'b0;
    tck_running  = 1'b0;
    repeat (100) @(posedge clk);
    decode_burst(3, "both clocks stopped");

    // Core reset with ring_clk stopped: sym_ready stays low, then rises once
    // the resend arrives, 5 edges after the restart. The resend carries the
    // update register, not the half-shifted value.
    @(negedge clk);
    rst_n = 1'b0;
    hold_off = 1'b1;
    repeat (4) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (20000) @(posedge clk);
    check(!dec_valid, "no decoded word while the core waits");
    @(negedge clk);
    hold_off     = 1'b0;
    restart_edge = ring_edges;
    ring_running = 1'b1;
    wait (sym_ready);
    ready_time = $realtime;
    wait (ring_edges >= restart_edge + 5);
    $display("core reset with ring_clk stopped: sym_ready %0.1f ns after restart edge %0d",
             ready_time - ring_edge_time[restart_edge + 5], restart_edge + 5);
    check(ready_time > ring_edge_time[restart_edge + 5]
          && ready_time <= ring_edge_time[restart_edge + 5] + 6 * CLK_PERIOD,
          "sym_ready rises within 6 clk cycles after the fifth edge after restart");
    decode_burst(3, "after the resend");

    // The shift goes on from bit 10, and the update applies to the next burst
    ring_shift_bits(with_limit(5), 10, CFG_BITS - 10);
    ring_update_now();
    decode_burst(5, "after the stopped shift was finished");

    // tck stopped after the edge that requests a run: the run ends, and a
    // burst offered during it is taken after it and decodes, with tck still
    // stopped. The TAP reads the result once tck runs again. The burst is
    // offered after the first cycles, whose symbols the run would cut.
    tck_running = 1'b1;
    start_bist();
    stop_tck();
    start_time = $realtime;
    repeat (10) @(posedge clk);
    decode_burst(5, "burst offered during a run with tck stopped");
    $display("run with tck stopped: first symbol accepted %0.0f clk cycles after the request",
             (first_accept_time - start_time) / CLK_PERIOD);
    check((first_accept_time - start_time) / CLK_PERIOD > 10240.0, "symbols held off during the run");
    check((first_accept_time - start_time) / CLK_PERIOD < 10300.0, "traffic resumes after the run with tck stopped");
    check(tck == 1'b1, "tck stayed stopped");
    tck_running = 1'b1;
    shift_ir(IR_BIST_STATUS);
    shift_dr(STATUS_BITS, 64'd0, captured);
    check(captured[STATUS_BITS-1:0] == STATUS_PASSED,
          $sformatf("status after the restart %h, expected done and pass", captured[STATUS_BITS-1:0]));

    // tck stopped in Shift-DR of a status read during a run with a fault:
    // the rest of the scan gives the bits captured before the stop, and only
    // the next capture shows the result
    force dut.u_out.u_buffer.b_dout[0] = 1'b1;
    start_bist();
    shift_ir(IR_BIST_STATUS);
    captured = '0;
    to_select_dr();
    to_capture_dr();
    capture_dr();
    shift_bits(0, 3, STATUS_BITS, 64'd0, captured);
    stop_tck();
    wait_run_end("status read stopped");
    release dut.u_out.u_buffer.b_dout[0];
    tck_running = 1'b1;
    shift_bits(3, STATUS_BITS - 3, STATUS_BITS, 64'd0, captured);
    check(captured[STATUS_BITS-1:0] == STATUS_BUSY,
          $sformatf("stopped status read %h, expected busy as captured", captured[STATUS_BITS-1:0]));
    shift_dr(STATUS_BITS, 64'd0, captured);
    check(captured[STATUS_BITS-1:0] == {23'(1 << FAULT_MACRO), 3'b010},
          $sformatf("next status read %h, expected done and the fault", captured[STATUS_BITS-1:0]));

    // tck stopped in Select-DR-Scan and in Capture-DR during a run: the
    // capture after the restart gives the status from before the stop, and
    // the next gives the result. Stopped in Run-Test/Idle, the capture after
    // the restart is current.
    for (int stop_state = 0; stop_state < 3; stop_state++) begin
      start_bist();
      shift_ir(IR_BIST_STATUS);
      repeat (200) @(posedge clk);
      if (stop_state >= 1) begin
        to_select_dr();
      end
      if (stop_state == 2) begin
        to_capture_dr();
      end
      stop_tck();
      wait_run_end("stopped before a capture");
      tck_running = 1'b1;
      captured = '0;
      if (stop_state == 0) begin
        to_select_dr();
      end
      if (stop_state <= 1) begin
        to_capture_dr();
      end
      capture_dr();
      shift_bits(0, STATUS_BITS, STATUS_BITS, 64'd0, captured);
      $display("stopped in state %0d before a capture: status %h", stop_state, captured[STATUS_BITS-1:0]);
      if (stop_state == 0) begin
        check(captured[STATUS_BITS-1:0] == STATUS_PASSED, "stopped in Run-Test/Idle: capture shows the result");
      end else begin
        check(captured[STATUS_BITS-1:0] == STATUS_BUSY,
              $sformatf("stopped in state %0d: capture shows the run in progress", stop_state));
        shift_dr(STATUS_BITS, 64'd0, captured);
        check(captured[STATUS_BITS-1:0] == STATUS_PASSED,
              $sformatf("stopped in state %0d: next capture shows the result", stop_state));
      end
    end

    // trst_n with tck stopped during a run, released with tms low: the run
    // aborts and traffic resumes without a tck edge, and the TAP leaves
    // Test-Logic-Reset at the first rising edge with IDCODE selected
    start_bist();
    stop_tck();
    repeat (2000) @(posedge clk);
    check(dut.u_bist.status_busy, "run in progress before trst_n");
    trst_n = 1'b0;
    reset_time = $realtime;
    #200;
    tms    = 1'b0;
    #13;
    trst_n = 1'b1;
    send_symbols(512, DESC_8PSK_R12);
    $display("trst_n with tck stopped: first symbol accepted %0.0f clk cycles after trst_n fell",
             (first_accept_time - reset_time) / CLK_PERIOD);
    check((first_accept_time - reset_time) / CLK_PERIOD < 200.0, "traffic resumes after the abort with tck stopped");
    repeat (8000) @(posedge clk);
    decode_burst(5, "after trst_n with tck stopped");
    check(tck == 1'b1, "tck stayed stopped");
    tck_running = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, $sformatf("IDCODE after trst_n with tck stopped: %h", captured[31:0]));
    shift_ir(IR_BIST_STATUS);
    shift_dr(STATUS_BITS, 64'd0, captured);
    check(captured[STATUS_BITS-1:0] == '0,
          $sformatf("status after the abort %h, expected neither busy nor done", captured[STATUS_BITS-1:0]));

    // rst_n across the phases of tck, one to four edges before a capture
    offsets = '{0.0, 0.01, 1.0, 6.43, 12.5, 24.99, 25.0, 25.01, 31.0, 37.5, 45.0, 49.0, 49.99};
    for (int lead = 1; lead <= 4; lead++) begin
      foreach (offsets[index]) begin
        reset_before_capture(lead, offsets[index], index % 2 ? 300.0 : 4 * CLK_PERIOD + 0.5, 1'((index + lead) % 2));
      end
    end

    // rst_n during a stop of tck before a capture
    for (int edges_left = 1; edges_left <= 3; edges_left++) begin
      for (int level = 0; level < 2; level++) begin
        for (int past_restart = 0; past_restart < 2; past_restart++) begin
          reset_while_stopped(edges_left, 1'(level), 1'(past_restart), 1'((edges_left + level) % 2));
        end
      end
    end

    foreach (reset_captures[edge_number]) begin
      $display("status after rst_n: %0d captures at edge %0d after the fall, %0d with done set",
               reset_captures[edge_number], edge_number, stale_captures[edge_number]);
    end
    check(stale_captures.exists(1) && stale_captures[1] > 0 && stale_captures.exists(2) && stale_captures[2] > 0,
          "stale done seen at the first and the second edge after rst_n fell");

    if (errors == 0) begin
      $display("PASS clock_stop_tb");
    end else begin
      $fatal(1, "FAIL clock_stop_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
