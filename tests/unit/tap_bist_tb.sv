// ============================================================================
// tap_bist_tb.sv   TAP and memory BIST unit testbench
// ============================================================================

`timescale 1ns/1ps

module tap_bist_tb;

  import rhone_pkg::*;

  localparam logic [31:0] IDCODE         = 32'h1C0D_E0A3;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam int          FAULT_MACRO    = 7;
  localparam int          MARCH_CYCLES   = 10240;

  logic                  clk = 1'b0;
  logic                  tck = 1'b0;
  logic                  rst_n;
  logic                  trst_n;
  logic                  tms;
  logic                  tdi;
  logic                  tdo;
  logic                  scan_mode;
  logic                  core_rst_n;
  logic                  tap_rst_clk_n;
  logic                  start_toggle;
  logic                  start_ack;
  logic                  status_busy;
  logic                  status_done;
  logic                  status_pass;
  logic [NUM_MACROS-1:0] status_fail;
  logic                  fe_idle;
  logic                  engine_busy;
  logic                  clear;
  logic                  fe_hold;
  logic                  drain;
  bist_bus_t             bist_bus;
  logic [NUM_MACROS-1:0] bist_fail;

  int errors = 0;
  int run_cycles;

  always #3.215 clk = ~clk;
  always #25 tck = ~tck;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_tap_reset (
    .clk         (clk),
    .async_rst_n (trst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (tap_rst_clk_n)
  );

  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .start_toggle (start_toggle),
    .start_ack    (start_ack),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_pass  (status_pass),
    .status_fail  (status_fail)
  );

  mbist_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tap_rst_n    (tap_rst_clk_n),
    .start_toggle (start_toggle),
    .start_ack    (start_ack),
    .fe_idle      (fe_idle),
    .engine_busy  (engine_busy),
    .clear        (clear),
    .fe_hold      (fe_hold),
    .drain        (drain),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_pass  (status_pass),
    .status_fail  (status_fail)
  );

  // All 23 macros, the variance memory being the 256x16 one
  for (genvar index = 0; index < NUM_MACROS; index++) begin : g_mem
    if (index == 1) begin : g_narrow
      sram_2p_256x16 u_sram (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .a_men     (1'b0),
        .a_wen     (1'b0),
        .a_ren     (1'b0),
        .a_addr    (8'd0),
        .a_din     (16'd0),
        .a_rdata   (),
        .b_men     (1'b0),
        .b_wen     (1'b0),
        .b_ren     (1'b0),
        .b_addr    (8'd0),
        .b_din     (16'd0),
        .b_rdata   (),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[index])
      );
    end else begin : g_wide
      sram_2p_256x32 u_sram (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .a_men     (1'b0),
        .a_wen     (1'b0),
        .a_ren     (1'b0),
        .a_addr    (8'd0),
        .a_din     (32'd0),
        .a_rdata   (),
        .b_men     (1'b0),
        .b_wen     (1'b0),
        .b_ren     (1'b0),
        .b_addr    (8'd0),
        .b_din     (32'd0),
        .b_rdata   (),
        .bist_bus  (bist_bus),
        .bist_fail (bist_fail[index])
      );
    end
  end

  // ==========================================================================
  // Checks that hold throughout
  // ==========================================================================

  // The datapath is held while a run is in progress
  always @(posedge clk) begin
    if (core_rst_n && bist_bus.bist_en && !(clear && fe_hold && drain)) begin
      $error("BIST enable without clear, hold and drain");
      errors++;
    end
  end

  // ==========================================================================
  // March sequence at the pins of macro 0
  // ==========================================================================

  typedef struct packed {
    logic        port_b;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
  } operation_t;

  operation_t observed [$];
  operation_t reference [$];
  logic       recording = 1'b0;

  always @(posedge clk) begin
    if (recording && g_mem[0].g_wide.u_sram.bist_en && (g_mem[0].g_wide.u_sram.a_bist_men || g_mem[0].g_wide.u_sram.b_bist_men)) begin
      observed.push_back({g_mem[0].g_wide.u_sram.b_bist_men, g_mem[0].g_wide.u_sram.bist_wen, g_mem[0].g_wide.u_sram.bist_addr, g_mem[0].g_wide.u_sram.bist_din});
    end
  end

  function automatic logic [31:0] background(input logic checkerboard, input logic [7:0] address, input logic inverse);
    logic [31:0] pattern;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      pattern[bit_index] = inverse ^ (checkerboard & (bit_index[0] ^ address[0]));
    end
    return pattern;
  endfunction

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, for
  // port A solid, port A checkerboard, port B solid, port B checkerboard
  task automatic build_reference();
    int          element_reads  [6] = '{-1, 0, 1, 0, 1, 0};
    int          element_writes [6] = '{0, 1, 0, 1, 0, -1};
    logic        element_down   [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    logic [7:0]  address;
    reference.delete();
    for (int phase = 0; phase < 4; phase++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          address = element_down[element] ? 8'(255 - step) : 8'(step);
          if (element_reads[element] >= 0) begin
            reference.push_back({phase[1], 1'b0, address, background(phase[0], address, element_reads[element][0])});
          end
          if (element_writes[element] >= 0) begin
            reference.push_back({phase[1], 1'b1, address, background(phase[0], address, element_writes[element][0])});
          end
        end
      end
    end
  endtask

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

  task automatic tap_reset();
    logic unused;
    for (int step = 0; step < 5; step++) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic read_status(output logic [25:0] status);
    logic [3:0]  unused_ir;
    logic [63:0] captured;
    shift_ir(IR_BIST_STATUS, unused_ir);
    shift_dr(26, 64'd0, captured);
    status = captured[25:0];
  endtask

  task automatic request_bist();
    logic [3:0]  unused_ir;
    logic [63:0] unused_dr;
    shift_ir(IR_BIST_START, unused_ir);
    shift_dr(1, 64'd1, unused_dr);
  endtask

  // Poll until done, counting core cycles of the run
  task automatic run_bist(output logic [25:0] status);
    int cycles;
    request_bist();
    cycles = 0;
    while (!status_busy) begin
      @(posedge clk);
    end
    while (status_busy) begin
      @(posedge clk);
      cycles++;
    end
    run_cycles = cycles;
    repeat (4) @(posedge tck);
    read_status(status);
  endtask

  // Core cycles from the tck edge that flips the request to each step of
  // the entry, and to done
  int hold_cycle;
  int clear_cycle;
  int enable_cycle;
  int march_cycle;
  int done_cycle;

  task automatic timed_run(output logic [25:0] status);
    fork
      request_bist();
      begin
        int   cycle;
        logic done_low;
        @(u_tap.start_toggle);
        done_low     = 1'b0;
        cycle        = 0;
        hold_cycle   = -1;
        clear_cycle  = -1;
        enable_cycle = -1;
        march_cycle  = -1;
        done_cycle   = -1;
        while (done_cycle < 0 && cycle < 20000) begin
          @(posedge clk);
          #0.1;
          cycle++;
          if (hold_cycle < 0 && fe_hold) hold_cycle = cycle;
          if (clear_cycle < 0 && clear) clear_cycle = cycle;
          if (enable_cycle < 0 && g_mem[0].g_wide.u_sram.bist_en) enable_cycle = cycle;
          if (march_cycle < 0 && g_mem[0].g_wide.u_sram.a_bist_men) march_cycle = cycle;
          if (!status_done) done_low = 1'b1;
          if (done_cycle < 0 && done_low && status_done) done_cycle = cycle;
        end
      end
    join
    while (status_busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge tck);
    read_status(status);
  endtask

  // Anything a run would do, counted while watch is set
  logic watch = 1'b0;
  int   stir_cycles;

  always @(posedge clk) begin
    if (watch && (status_busy || clear || fe_hold || drain || bist_bus.bist_en)) begin
      stir_cycles++;
    end
  end

  // Resets at their minimum lengths, released with tms at 1
  task automatic pulse_trst();
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Leave the request toggle at 1, so that the core's copy of it is 1 too
  task automatic make_odd();
    logic [25:0] status;
    if (!u_tap.start_toggle) begin
      run_bist(status);
    end
    check(u_tap.start_toggle && u_ctrl.start_seen, "request toggle and its copy at 1");
  endtask

  // Read the status from Test-Logic-Reset at once, without a reset sequence
  task automatic status_after_trst(output logic [25:0] status);
    logic unused;
    tap_step(1'b0, 1'b0, unused);
    read_status(status);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [3:0]  ir_captured;
  logic [63:0] dr_captured;
  logic [25:0] status;
  int          idle_cycles;
  int          started_count;
  logic        saw_busy;

  initial begin
    rst_n       = 1'b0;
    trst_n      = 1'b0;
    tms         = 1'b1;
    tdi         = 1'b0;
    scan_mode   = 1'b0;
    fe_idle     = 1'b1;
    engine_busy = 1'b0;
    repeat (4) @(posedge tck);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    tap_reset();

    // Identification and bypass
    shift_dr(32, 64'd0, dr_captured);
    check(dr_captured[31:0] == IDCODE, "IDCODE after reset");
    shift_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, "instruction register captures 0001");
    shift_dr(8, 64'hA5, dr_captured);
    check(dr_captured[7:0] == 8'h4A, "bypass delays by one bit and captures 0");
    read_status(status);
    check(status == 26'd0, "status after reset");

    // A clean run, its entry timed from the request's tck edge
    timed_run(status);
    check(status[2:0] == 3'b110, "clean run: done and pass");
    check(status[25:3] == '0, "clean run: no fail bit");
    check(!clear && !fe_hold && !drain, "datapath released after the run");
    $display("entry: hold %0d, clear %0d, BIST enable %0d, march %0d, done %0d cycles after the request", hold_cycle, clear_cycle, enable_cycle, march_cycle, done_cycle);
    check(hold_cycle > 0 && hold_cycle <= 4, "input held within 4 cycles of the request");
    check(enable_cycle > clear_cycle + 2 && enable_cycle <= 14, "BIST enables rise within 14 cycles, after the clear");
    check(done_cycle > 0 && done_cycle <= 10270, "done within 10,270 cycles of the request");

    // Test reset released with tms at 1, and tms at 0 from the first edge
    // after it: the TAP follows 0, 1, 1, 0, 0 into Shift-IR at once
    shift_ir(IR_BIST_STATUS, ir_captured);
    tap_step(1'b1, 1'b0, dr_captured[0]);
    tap_step(1'b0, 1'b0, dr_captured[0]);
    tap_step(1'b0, 1'b0, dr_captured[0]);
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    #5;
    tms = 1'b0;
    @(posedge tck);
    shift_ir(IR_BYPASS, ir_captured);
    check(ir_captured == 4'b0001, "first tck edge after trst_n is taken: 0001 captured in Shift-IR");
    shift_dr(8, 64'hA5, dr_captured);
    check(dr_captured[7:0] == 8'h4A, "first tck edge after trst_n is taken: BYPASS loaded");
    tap_reset();

    // After an odd number of runs neither reset alone, nor both, starts a
    // run or holds the datapath, and busy reads 0 right after trst_n
    make_odd();
    stir_cycles = 0;
    watch       = 1'b1;
    pulse_trst();
    status_after_trst(status);
    check(status[0] == 1'b0, "busy reads 0 right after trst_n");
    repeat (3000) @(posedge clk);
    check(stir_cycles == 0, $sformatf("trst_n alone after a run: %0d cycles of run activity", stir_cycles));
    stir_cycles = 0;
    pulse_rst();
    repeat (3000) @(posedge clk);
    check(stir_cycles == 0, $sformatf("rst_n alone after trst_n: %0d cycles of run activity", stir_cycles));
    watch = 1'b0;
    tap_reset();

    make_odd();
    stir_cycles = 0;
    watch       = 1'b1;
    pulse_rst();
    repeat (3000) @(posedge clk);
    check(stir_cycles == 0, $sformatf("rst_n alone after a run: %0d cycles of run activity", stir_cycles));
    watch = 1'b0;
    read_status(status);
    check(status[2:0] == 3'b000, "status after rst_n alone");

    for (int order = 0; order < 4; order++) begin
      make_odd();
      stir_cycles = 0;
      watch       = 1'b1;
      @(negedge tck);
      tms = 1'b1;
      if (order[0]) begin
        trst_n = 1'b0;
        repeat (2) @(posedge clk);
        #0.5;
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #0.5;
        trst_n = 1'b0;
      end
      repeat (4) @(posedge tck);
      if (order[1]) begin
        @(negedge tck);
        trst_n = 1'b1;
        repeat (order * 5) @(posedge clk);
        #0.5;
        rst_n = 1'b1;
      end else begin
        #0.5;
        rst_n = 1'b1;
        repeat (order * 5) @(posedge clk);
        @(negedge tck);
        trst_n = 1'b1;
      end
      status_after_trst(status);
      check(status[0] == 1'b0, $sformatf("both resets, order %0d: busy reads 0", order));
      repeat (3000) @(posedge clk);
      check(stir_cycles == 0, $sformatf("both resets, order %0d: %0d cycles of run activity", order, stir_cycles));
      watch = 1'b0;
      tap_reset();
    end

    // A request updated during rst_n is ignored, and busy reads 0 four tck
    // cycles after the reset
    stir_cycles = 0;
    watch       = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    request_bist();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge tck);
    check(u_tap.status_word[0] == 1'b0, "busy reads 0 four tck cycles after rst_n");
    repeat (3000) @(posedge clk);
    check(stir_cycles == 0, $sformatf("request during rst_n: %0d cycles of run activity", stir_cycles));
    watch = 1'b0;

    // trst_n at its minimum length during an odd-numbered run: aborted, and
    // busy reads 0 at once
    if (u_tap.start_toggle) begin
      run_bist(status);
    end
    request_bist();
    while (!bist_bus.men) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    pulse_trst();
    status_after_trst(status);
    check(status[2:0] == 3'b000, "trst_n during a run: busy and done read 0 right after it");
    stir_cycles = 0;
    watch       = 1'b1;
    repeat (3000) @(posedge clk);
    check(stir_cycles == 0, $sformatf("trst_n during a run: %0d cycles of run activity after it", stir_cycles));
    watch = 1'b0;
    tap_reset();

    // Timed run, with the march checked operation by operation
    build_reference();
    observed.delete();
    recording = 1'b1;
    run_bist(status);
    recording = 1'b0;
    check(observed.size() == reference.size(), $sformatf("%0d march operations, expected %0d", observed.size(), reference.size()));
    foreach (reference[index]) begin
      if (index < observed.size() && observed[index] != reference[index]) begin
        check(1'b0, $sformatf("march operation %0d is %h, expected %h", index, observed[index], reference[index]));
        break;
      end
    end
    check(status[2:0] == 3'b110, "timed run: done and pass");
    $display("bist_cycles %0d (march %0d)", run_cycles, MARCH_CYCLES);
    check(run_cycles >= MARCH_CYCLES && run_cycles < MARCH_CYCLES + 100, "run length");

    // A second request during a run is ignored
    request_bist();
    while (!status_busy) begin
      @(posedge clk);
    end
    repeat (300) @(posedge tck);
    request_bist();
    while (status_busy) begin
      @(posedge clk);
    end
    idle_cycles = 0;
    repeat (3000) begin
      @(posedge clk);
      if (status_busy) begin
        idle_cycles++;
      end
    end
    check(idle_cycles == 0, "request during a run is ignored");
    read_status(status);
    check(status[2:0] == 3'b110, "run after an ignored request: done and pass");

    // Stuck bit on port A of one macro
    force g_mem[FAULT_MACRO].g_wide.u_sram.a_dout[5] = 1'b0;
    run_bist(status);
    release g_mem[FAULT_MACRO].g_wide.u_sram.a_dout[5];
    check(status[2:0] == 3'b010, "stuck-at-0 on port A: done and not pass");
    check(status[25:3] == (23'd1 << FAULT_MACRO), "stuck-at-0 on port A: exactly its fail bit");

    // Stuck bit on port B of the variance memory
    force g_mem[1].g_narrow.u_sram.b_dout[12] = 1'b1;
    run_bist(status);
    release g_mem[1].g_narrow.u_sram.b_dout[12];
    check(status[2:0] == 3'b010, "stuck-at-1 on port B: done and not pass");
    check(status[25:3] == 23'd2, "stuck-at-1 on port B: exactly its fail bit");

    // A fault seen only by the last reads of the march still counts
    fork
      run_bist(status);
      begin
        wait (bist_bus.men);
        @(negedge bist_bus.men);
        force g_mem[20].g_wide.u_sram.b_dout[0] = 1'b1;
        repeat (4) @(posedge clk);
        release g_mem[20].g_wide.u_sram.b_dout[0];
      end
    join
    check(status[2:0] == 3'b010 && status[25:3] == (23'd1 << 20), "fault in the last reads");

    // Clean again, so the fail bits are not left from before
    run_bist(status);
    check(status[2:0] == 3'b110 && status[25:3] == '0, "fail bits clear at the next run");

    // Test reset in mid-march: aborted, not done, traffic released
    request_bist();
    while (!bist_bus.men) begin
      @(posedge clk);
    end
    repeat (3000) @(posedge clk);
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    repeat (4) @(posedge tck);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    check(!status_busy && !status_done && !bist_bus.bist_en && !clear && !fe_hold, "test reset aborts the run");
    tap_reset();
    read_status(status);
    check(status[2:0] == 3'b000, "status after an aborted run");
    idle_cycles = 0;
    repeat (3000) begin
      @(posedge clk);
      if (status_busy) begin
        idle_cycles++;
      end
    end
    check(idle_cycles == 0, "test reset starts no run");

    // Core reset in mid-march: stops at once, and no run after it
    request_bist();
    while (!bist_bus.men) begin
      @(posedge clk);
    end
    repeat (5000) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    #1;
    check(!bist_bus.bist_en && !g_mem[0].g_wide.u_sram.bist_en, "core reset drops the BIST enables at once");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycles = 0;
    repeat (3000) begin
      @(posedge clk);
      if (status_busy) begin
        idle_cycles++;
      end
    end
    check(idle_cycles == 0, "core reset starts no run");
    read_status(status);
    check(status[2:0] == 3'b000, "status after a core reset");

    // Each reset in each core cycle around the start crossing: the run is
    // either never started or aborted, and nothing starts afterwards
    for (int use_core_reset = 0; use_core_reset < 2; use_core_reset++) begin
      started_count = 0;
      for (int offset = 0; offset < 40; offset++) begin
        saw_busy = 1'b0;
        fork
          request_bist();
          begin
            @(u_tap.start_toggle);
            repeat (offset) @(posedge clk);
            #0.5;
            if (use_core_reset == 1) begin
              rst_n = 1'b0;
              repeat (4) @(posedge clk);
              #0.5;
              rst_n = 1'b1;
            end else begin
              tms    = 1'b1;
              trst_n = 1'b0;
              repeat (4) @(posedge tck);
              #0.5;
              trst_n = 1'b1;
            end
          end
          begin
            @(u_tap.start_toggle);
            repeat (60) begin
              @(posedge clk);
              saw_busy |= bist_bus.bist_en;
            end
          end
        join
        if (saw_busy) begin
          started_count++;
        end
        tap_reset();
        repeat (200) @(posedge clk);
        check(!status_busy && !bist_bus.bist_en && !clear && !fe_hold && !drain, $sformatf("reset %0d at offset %0d: back to idle", use_core_reset, offset));
        idle_cycles = 0;
        repeat (1000) begin
          @(posedge clk);
          if (status_busy) begin
            idle_cycles++;
          end
        end
        check(idle_cycles == 0, $sformatf("reset %0d at offset %0d: no run after it", use_core_reset, offset));
        if (use_core_reset == 1) begin
          read_status(status);
          check(status[2:0] == 3'b000, $sformatf("core reset at offset %0d: status cleared", offset));
        end
      end
      $display("reset sweep %0d: %0d of %0d trials had raised the BIST enables", use_core_reset, started_count, 40);
    end

    // Start through the TAP works again after both resets
    run_bist(status);
    check(status[2:0] == 3'b110, "run after the resets: done and pass");

    if (errors == 0) begin
      $display("PASS tap_bist_tb");
    end else begin
      $fatal(1, "FAIL tap_bist_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
