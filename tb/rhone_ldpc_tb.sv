// ============================================================================
// rhone_ldpc_tb.sv   Self-checking top-level testbench of Rhone-LDPC
// ============================================================================

`timescale 1ns/1ps

module rhone_ldpc_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        sym_valid;
  logic        sym_ready;
  logic        sym_first;
  logic        sym_last;
  logic [15:0] sym_desc;
  logic [9:0]  sym_i;
  logic [9:0]  sym_q;
  logic        dec_valid;
  logic        dec_ready;
  logic        dec_last;
  logic [31:0] dec_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_sdi;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_sdo;
  logic        tck;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rhone_ldpc dut (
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
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Default of the top's IDCODE parameter
  localparam logic [31:0] IDCODE_EXPECTED = 32'h0000_0001;

  // Ring defaults: offset, llr_shift, erase_shift, impulse_k, early_term, iter_limit, window
  localparam logic [22:0] CFG_DEFAULT = {2'd1, 2'd0, 2'd0, 6'd36, 1'b0, 4'd8, 6'd63};

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] IR_UNUSED      = 4'b0010;

  localparam int MARCH_CYCLES    = 10240;
  localparam int BIST_OVERHEAD   = 600;
  localparam int BIST_LIMIT      = 50000;
  localparam int CROSSING_CYCLES = 16;
  localparam int FLUSH_CYCLES    = 128;
  localparam int STALL_CYCLES    = 5000;
  localparam int SWEEP_LEAD      = 18;
  localparam int SWEEP_STEPS     = 10;
  localparam int READY_CYCLES    = 5;
  localparam int CUT_CYCLES      = 14;
  localparam int DONE_CYCLES     = 10270;
  localparam int POLL_SLACK      = 100;

  // Lone codeword timing
  localparam int CIRCULANTS      = 192;
  localparam int LAST_LAYER_R12  = 8;
  localparam int LAST_LAYER_R34  = 16;
  localparam int ENGINE_FILL     = 10;
  localparam int LONE_OVERHEAD   = 209;

  // Status word that closes a codeword cut by BIST: burst_end alone
  localparam logic [31:0] CUT_STATUS = 32'h0000_0400;

  localparam int MAX_SYM = 65536;
  localparam int MAX_EXP = 16384;

  localparam logic [47:0] SYM_END = 48'hFFFF_FFFF_FFFF;
  localparam logic [35:0] EXP_END = 36'hF_FFFF_FFFF;

  localparam string CASE_DIR = "tests/cases/";

  typedef enum int {
    TLR, RTI, SELDR, CAPDR, SHDR, EX1DR, PSDR, EX2DR, UPDR,
    SELIR, CAPIR, SHIR, EX1IR, PSIR, EX2IR, UPIR
  } tap_state_t;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_LOW, READY_COUNT} ready_mode_t;

  typedef struct {
    logic [47:0] word;
    bit          full_rate;
    bit          lone;
  } sym_item_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          cuttable;
    int          source;
    int          index;
    int          latency;
  } exp_item_t;

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  test_name;
  string  inject;
  string  clean_case;
  bit     verbose;
  int     seed;
  int     errors;
  int     checks;
  longint cycle;
  real    clk_period  = 6.43;
  real    ring_period = 40.0;
  real    tck_period  = 50.0;
  longint watchdog_ns = 0;
  bit     ring_clock_stopped = 1'b0;
  bit     tck_stopped        = 1'b0;

  // Traffic
  sym_item_t sym_fifo [$];
  exp_item_t exp_fifo [$];
  longint    accepted;
  longint    words_taken;
  longint    words_matched;
  longint    lone_accept_cycle;
  bit        lone_accepted;
  int        lone_checked;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 25 || verbose)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    if (errors == 0 && checks == 0)
      fail("the run made no check");
    if (lone_checked > 0)
      $display("lone codewords timed: %0d", lone_checked);
    $display("SUMMARY test=%s errors=%0d checks=%0d symbols=%0d words=%0d matched=%0d cycles=%0d",
             test_name, errors, checks, accepted, words_taken, words_matched, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  endtask

  // Resets are asserted here, so that a monitor sampling in the same instant
  // can tell and judge the outputs one edge later
  realtime core_reset_time;
  realtime ring_reset_time;
  realtime tap_reset_time;

  function automatic bit settled(input realtime since);
    return $realtime - since > 0.05;
  endfunction

  function automatic void assert_core_reset();
    core_reset_time = $realtime;
    rst_n           = 1'b0;
  endfunction

  function automatic void assert_ring_reset();
    ring_reset_time = $realtime;
    ring_rst_n      = 1'b0;
  endfunction

  function automatic void assert_tap_reset();
    tap_reset_time = $realtime;
    trst_n         = 1'b0;
  endfunction

  initial begin : watchdog
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic start_clocks();
    real clk_phase;
    real ring_phase;
    real tck_phase;
    clk_phase  = 1.0 + $urandom_range(0, 999) * clk_period / 1000.0;
    ring_phase = 1.0 + $urandom_range(0, 999) * ring_period / 1000.0;
    tck_phase  = 1.0 + $urandom_range(0, 999) * tck_period / 1000.0;
    fork
      begin
        #(clk_phase);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(ring_period / 2.0);
          ring_clk = 1'b0;
          #(ring_period / 2.0);
          while (ring_clock_stopped)
            #(ring_period);
        end
      end
      begin
        #(tck_phase);
        forever begin
          tck = 1'b1;
          #(tck_period / 2.0);
          tck = 1'b0;
          #(tck_period / 2.0);
          wait (!tck_stopped);
        end
      end
    join_none
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [47:0] sym_file [MAX_SYM];
  logic [35:0] exp_file [MAX_EXP];
  logic [23:0] cfg_file [1];

  logic [47:0] case_syms [$];
  logic [35:0] case_exps [$];
  logic [22:0] case_cfg;
  string       case_name;
  string       source_names [$];

  function automatic bit file_present(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Symbol word fields
  function automatic logic [7:0] sym_gap(input logic [47:0] word);
    return word[47:40];
  endfunction

  function automatic logic sym_is_first(input logic [47:0] word);
    return word[37];
  endfunction

  task automatic load_case(input string name);
    string path;
    int    index;
    case_name = name;
    case_syms.delete();
    case_exps.delete();
    case_cfg = CFG_DEFAULT;

    // Configuration
    path = {CASE_DIR, name, ".cfg"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    cfg_file[0] = 24'hFFFFFF;
    $readmemh(path, cfg_file);
    if (cfg_file[0][23]) begin
      fail($sformatf("case file %s is empty or out of range", path));
      return;
    end
    case_cfg = cfg_file[0][22:0];

    // Symbols
    path = {CASE_DIR, name, ".sym"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    for (int k = 0; k < MAX_SYM; k++)
      sym_file[k] = '0;
    $readmemh(path, sym_file);
    index = 0;
    while (index < MAX_SYM && sym_file[index] !== SYM_END) begin
      if (sym_file[index][39:38] !== 2'b00)
        fail($sformatf("%s line %0d is not a symbol", path, index + 1));
      case_syms.push_back(sym_file[index]);
      index++;
    end
    if (index == MAX_SYM)
      fail($sformatf("%s has no terminator within %0d lines", path, MAX_SYM));
    if (case_syms.size() == 0)
      fail($sformatf("%s holds no symbol", path));

    // Expected words
    path = {CASE_DIR, name, ".exp"};
    if (!file_present(path)) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    for (int k = 0; k < MAX_EXP; k++)
      exp_file[k] = '0;
    $readmemh(path, exp_file);
    index = 0;
    while (index < MAX_EXP && exp_file[index] !== EXP_END) begin
      if (exp_file[index][35:33] !== 3'b000)
        fail($sformatf("%s line %0d is not an output word", path, index + 1));
      case_exps.push_back(exp_file[index]);
      index++;
    end
    if (index == MAX_EXP)
      fail($sformatf("%s has no terminator within %0d lines", path, MAX_EXP));
    if (case_exps.size() == 0)
      fail($sformatf("%s holds no word", path));
    if (case_exps.size() > 0 && case_exps[case_exps.size() - 1][32] !== 1'b1)
      fail($sformatf("%s does not end with a status word", path));
  endtask

  // Bursts of the loaded case
  function automatic int case_bursts();
    int count;
    count = 0;
    foreach (case_syms[k])
      if (sym_is_first(case_syms[k]))
        count++;
    return count;
  endfunction

  function automatic int burst_symbol_start(input int burst);
    int count;
    if (burst == 0)
      return 0;
    count = 0;
    foreach (case_syms[k])
      if (sym_is_first(case_syms[k])) begin
        if (count == burst)
          return k;
        count++;
      end
    return case_syms.size();
  endfunction

  function automatic int burst_word_start(input int burst);
    int count;
    if (burst == 0)
      return 0;
    count = 0;
    foreach (case_exps[k])
      if (case_exps[k][32] && case_exps[k][10]) begin
        count++;
        if (count == burst)
          return k + 1;
      end
    return case_exps.size();
  endfunction

  function automatic int case_symbol_rows_in_burst(input int burst);
    return burst_symbol_start(burst + 1) - burst_symbol_start(burst);
  endfunction

  // ==========================================================================
  // Symbol source
  // ==========================================================================

  sym_item_t sym_cur;
  bit        sym_have;
  int        sym_wait;
  bit        sym_abort_request;
  int        sym_abort_depth;
  longint    last_accept_cycle;
  bit        last_accept_valid;
  longint    valid_since;
  bit        burst_open;
  int        burst_length;
  int        codeword_symbols;
  bit        bist_requested;
  bit        inner_stall_failed;
  longint    flush_end;
  bit        full_rate_failed;
  bit        stall_seen;
  longint    burst_start_cycle;
  longint    cut_cycle;

  // Queue the loaded case, or bursts of it
  task automatic queue_case(input int first_burst, input int burst_count, input bit full_rate);
    int        bursts;
    int        ends;
    int        sym_lo;
    int        sym_hi;
    int        exp_lo;
    int        exp_hi;
    int        source;
    sym_item_t item;
    exp_item_t word;

    bursts = case_bursts();
    if (burst_count <= 0)
      burst_count = bursts - first_burst;
    if (first_burst != 0 || burst_count != bursts) begin
      ends = 0;
      foreach (case_exps[k])
        if (case_exps[k][32] && case_exps[k][10])
          ends++;
      if (ends != bursts)
        fail($sformatf("case %s: %0d bursts in, %0d burst ends out, so it cannot be split",
                       case_name, bursts, ends));
    end
    sym_lo = burst_symbol_start(first_burst);
    sym_hi = burst_symbol_start(first_burst + burst_count);
    exp_lo = burst_word_start(first_burst);
    exp_hi = burst_word_start(first_burst + burst_count);
    if (first_burst + burst_count >= bursts) begin
      sym_hi = case_syms.size();
      exp_hi = case_exps.size();
    end

    source = source_names.size();
    source_names.push_back($sformatf("%s[%0d+%0d] (queue %0d)", case_name, first_burst, burst_count, source));

    for (int k = exp_lo; k < exp_hi; k++) begin
      word.data     = case_exps[k][31:0];
      word.last     = case_exps[k][32];
      word.cuttable = 1'b0;
      word.source   = source;
      word.index    = k;
      word.latency  = 0;
      if (inject == "word" && source == 0 && k == 2)
        word.data[0] = ~word.data[0];
      exp_fifo.push_back(word);
    end
    for (int k = sym_lo; k < sym_hi; k++) begin
      item.word      = case_syms[k];
      item.full_rate = full_rate;
      item.lone      = 1'b0;
      sym_fifo.push_back(item);
    end
  endtask

  function automatic bit symbols_idle();
    return !sym_have && sym_fifo.size() == 0;
  endfunction

  // Called by the scenario; takes effect at the next falling clk edge
  function automatic void abort_symbols();
    bist_requested    = 1'b0;
    sym_abort_request = 1'b1;
    sym_abort_depth   = sym_fifo.size();
  endfunction

  task automatic drive_symbols(input logic ready);
    logic [47:0] word;

    if (sym_abort_request) begin
      sym_abort_request = 1'b0;
      repeat (sym_abort_depth)
        void'(sym_fifo.pop_front());
      sym_have          = 1'b0;
      burst_open        = 1'b0;
      last_accept_valid = 1'b0;
      flush_end         = 0;
    end

    if (!sym_have && sym_fifo.size() > 0) begin
      sym_cur  = sym_fifo.pop_front();
      sym_have = 1'b1;
      sym_wait = int'(sym_gap(sym_cur.word));
    end

    // The rate is judged from the second symbol of an unbroken stream
    if (!sym_have)
      last_accept_valid = 1'b0;

    if (sym_have && sym_wait == 0) begin
      word      = sym_cur.word;
      sym_valid = 1'b1;
      sym_first = word[37];
      sym_last  = word[36];
      sym_desc  = word[35:20];
      sym_i     = word[19:10];
      sym_q     = word[9:0];
    end else begin
      if (sym_have)
        sym_wait--;
      sym_valid = 1'b0;
      sym_first = 1'($urandom_range(0, 1));
      sym_last  = 1'($urandom_range(0, 1));
      sym_desc  = 16'($urandom);
      sym_i     = 10'($urandom);
      sym_q     = 10'($urandom);
    end

    // Full rate within a burst
    if (sym_valid && !ready && sym_cur.full_rate && sym_gap(sym_cur.word) == 0
        && last_accept_valid && cycle - last_accept_cycle >= 2 && !full_rate_failed) begin
      full_rate_failed = 1'b1;
      fail($sformatf("sym_ready throttled the full rate at symbol %0d, %0d cycles after the last acceptance",
                     accepted, cycle - last_accept_cycle));
    end

    // Inside a burst only a codeword's first symbol may wait
    if (sym_valid && !ready && sym_gap(sym_cur.word) == 0 && last_accept_valid
        && cycle - last_accept_cycle >= 2 && burst_open && !sym_first
        && burst_length % codeword_symbols != 0 && !bist_requested && !inner_stall_failed) begin
      inner_stall_failed = 1'b1;
      fail($sformatf("sym_ready held symbol %0d of a burst, inside a codeword", burst_length));
    end

    // The first slot that a BIST request takes from a burst at full rate
    if (sym_valid && !ready && sym_gap(sym_cur.word) == 0 && last_accept_valid
        && cycle - last_accept_cycle >= 2 && burst_open && !sym_first
        && burst_length % codeword_symbols != 0 && bist_requested && cut_cycle == 0 && inject != "nocut")
      cut_cycle = cycle;

    // Input stall under backpressure
    if (!sym_valid || ready)
      valid_since = cycle;
    else if (cycle - valid_since >= STALL_CYCLES)
      stall_seen = 1'b1;

    // Acceptance
    if (sym_valid && ready) begin
      if (flush_end > 0 && cycle < flush_end)
        fail($sformatf("symbol accepted %0d cycles after a burst shorter than 64 symbols ended",
                       cycle - (flush_end - FLUSH_CYCLES)));
      flush_end = 0;
      if (sym_first) begin
        burst_start_cycle = cycle;
        burst_open       = 1'b1;
        burst_length     = 0;
        codeword_symbols = sym_desc[0] ? 512 : 768;
      end
      if (burst_open)
        burst_length++;
      if (sym_last && burst_open) begin
        burst_open = 1'b0;
        if (burst_length < 64)
          flush_end = cycle + FLUSH_CYCLES;
      end
      if (sym_cur.lone) begin
        lone_accept_cycle = cycle;
        lone_accepted     = 1'b1;
      end
      accepted++;
      last_accept_cycle = cycle;
      last_accept_valid = 1'b1;
      sym_have          = 1'b0;
    end
  endtask

  // ==========================================================================
  // Decoded stream and scoreboard
  // ==========================================================================

  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_budget;
  bit          in_codeword;
  longint      status_cycles [$];
  longint      start_cycles [$];
  logic [1:0]  status_kinds [$];
  logic [31:0] status_words [$];

  // A BIST request may end the stream at any word that was queued before
  // it. The word then on offer stays until taken, and a codeword left
  // without its status word is closed by CUT_STATUS.
  bit          cut_scope;
  bit          taking_cuttable;
  longint      cut_deadline;
  int          cut_closings;

  // Output words kept in order instead of checked, for a burst whose
  // configuration is one of several
  bit          capture_on;
  logic [32:0] captured [$];

  function automatic logic [31:0] cut_status_expected();
    return (inject == "cutword") ? CUT_STATUS ^ 32'd1 : CUT_STATUS;
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic last);
    exp_item_t expected;
    words_taken++;
    checks++;
    if (capture_on) begin
      captured.push_back({last, data});
      in_codeword = !last;
      return;
    end

    if (cut_scope && in_codeword && taking_cuttable && last && data === cut_status_expected()) begin
      while (exp_fifo.size() > 0 && exp_fifo[0].cuttable)
        void'(exp_fifo.pop_front());
      words_matched++;
      cut_closings++;
      in_codeword = 1'b0;
      return;
    end

    if (exp_fifo.size() == 0) begin
      fail($sformatf("unexpected output word %08h last=%0b", data, last));
      in_codeword     = !last;
      taking_cuttable = 1'b0;
      return;
    end
    expected        = exp_fifo.pop_front();
    taking_cuttable = expected.cuttable;
    if (data !== expected.data || last !== expected.last)
      fail($sformatf("%s word %0d: got %08h last=%0b, expected %08h last=%0b",
                     source_names[expected.source], expected.index, data, last,
                     expected.data, expected.last));
    else
      words_matched++;
    in_codeword = !last;
    if (last) begin
      status_cycles.push_back(cycle);
      status_kinds.push_back(data[7:6]);
      status_words.push_back(data);
    end
  endfunction

  // The engine's schedule has no stall in either code, so a codeword alone in
  // the block, from its symbol to its first word, takes an exact count
  function automatic void check_lone_latency();
    longint latency;
    latency = cycle - lone_accept_cycle;
    lone_checked++;
    check(lone_accepted, $sformatf("%s: first word offered before its symbol was seen",
                                   source_names[exp_fifo[0].source]));
    if (lone_accepted)
      check(latency == exp_fifo[0].latency,
            $sformatf("%s: first word offered %0d cycles after its symbol, expected %0d",
                      source_names[exp_fifo[0].source], latency, exp_fifo[0].latency));
    if (verbose)
      $display("%s: first word %0d cycles after its symbol", source_names[exp_fifo[0].source], latency);
    lone_accepted = 1'b0;
  endfunction

  // Called before the request's Update-DR edge
  function automatic void open_cut();
    foreach (exp_fifo[k])
      exp_fifo[k].cuttable = 1'b1;
    cut_scope    = 1'b1;
    cut_deadline = 0;
    cut_cycle    = 0;
  endfunction

  // Called once the consumer has had time to take what was on offer
  function automatic void close_cut(input string label);
    if (cut_scope)
      check(!(in_codeword && taking_cuttable),
            $sformatf("%s: a codeword cut by BIST was left without a status word", label));
    while (exp_fifo.size() > 0 && exp_fifo[0].cuttable)
      void'(exp_fifo.pop_front());
    cut_scope    = 1'b0;
    cut_deadline = 0;
    cut_cycle    = 0;
  endfunction

  // A core reset loses every codeword in flight
  function automatic void cut_all();
    cut_scope       = 1'b0;
    taking_cuttable = 1'b0;
    cut_deadline    = 0;
    cut_cycle       = 0;
    in_codeword     = 1'b0;
    exp_fifo.delete();
  endfunction

  // ==========================================================================
  // Core-clock monitor and drivers
  // ==========================================================================

  bit          bench_live       = 1'b0;
  bit          core_reset_seen  = 1'b0;
  bit          core_reset_event = 1'b0;
  bit          bist_window      = 1'b0;
  longint      bist_window_start;
  longint      bist_window_end;
  int          ring_edges_after_reset;
  longint      core_release_cycle;
  logic        previous_ready;
  logic        previous_valid;
  logic        previous_taken;
  logic        previous_last;
  logic [31:0] previous_data;

  // The core may ask for its configuration as soon as rst_n falls, so the
  // ring's edges are counted from there.
  always @(negedge rst_n) begin
    core_reset_seen        = 1'b1;
    core_reset_event       = 1'b1;
    ring_edges_after_reset = 0;
  end

  always @(posedge rst_n)
    core_release_cycle = cycle;

  always @(posedge ring_clk)
    if (ring_edges_after_reset < 1000)
      ring_edges_after_reset++;

  always @(negedge clk) begin
    logic ready;
    logic valid;
    logic last;
    logic [31:0] data;
    if (bench_live) begin
      ready = sym_ready;
      valid = dec_valid;
      last  = dec_last;
      data  = dec_data;

      if (core_reset_seen && settled(core_reset_time)) begin
        // Reset and unknown values
        if (!rst_n || core_reset_event) begin
          if (ready !== 1'b0)
            fail("sym_ready is not low in core reset");
          if (valid !== 1'b0)
            fail("dec_valid is not low in core reset");
        end
        if ($isunknown(ready) || $isunknown(valid))
          fail("sym_ready or dec_valid is unknown after reset");
        if (valid === 1'b1 && ($isunknown(data) || $isunknown(last)))
          fail("dec_data or dec_last is unknown while dec_valid is high");

        // Configuration must come back through the ring after a core reset
        if (rst_n && ready === 1'b1 && (ring_edges_after_reset < 1 || cycle - core_release_cycle < 2))
          fail($sformatf("sym_ready rose %0d cycles after rst_n ended, before the ring could resend the configuration (%0d ring_clk edges since rst_n fell)",
                         cycle - core_release_cycle, ring_edges_after_reset));

        // At most one acceptance every two cycles
        if (previous_ready === 1'b1 && ready === 1'b1)
          fail("sym_ready high in two consecutive cycles");

        // Held word while stalled
        if (previous_valid === 1'b1 && !previous_taken && rst_n && !core_reset_event)
          if (valid !== 1'b1 || data !== previous_data || last !== previous_last)
            fail("dec_valid, dec_data or dec_last changed before the word was taken");

        if (bist_window && cycle >= bist_window_start && cycle < bist_window_end && ready === 1'b1)
          fail($sformatf("sym_ready high %0d cycles after a BIST request left Update-DR",
                         cycle - bist_request_leave));
      end

      drive_symbols(ready === 1'b1 && rst_n === 1'b1);

      // Once the core has acted on a BIST request, no word queued before it
      // may be offered, except the status word that closes a cut codeword
      if (valid === 1'b1 && !(previous_valid === 1'b1 && !previous_taken) && rst_n) begin
        if (!in_codeword)
          start_cycles.push_back(cycle);
        if (!in_codeword && !capture_on && exp_fifo.size() > 0 && exp_fifo[0].latency > 0)
          check_lone_latency();
        if (cut_scope && exp_fifo.size() > 0 && exp_fifo[0].cuttable
            && !(in_codeword && taking_cuttable && last === 1'b1 && data === cut_status_expected())
            && ((cut_cycle > 0 && cycle >= cut_cycle) || (cut_deadline > 0 && cycle > cut_deadline)))
          fail($sformatf("word %08h offered at cycle %0d, after the core took the BIST request (sym_ready fell at %0d, deadline %0d)",
                         data, cycle, cut_cycle, cut_deadline));
      end

      case (ready_mode)
        READY_HIGH:   dec_ready = 1'b1;
        READY_RANDOM: dec_ready = ($urandom_range(0, 99) < ready_percent);
        READY_COUNT:  dec_ready = ready_budget > 0;
        default:      dec_ready = 1'b0;
      endcase
      if (valid === 1'b1 && dec_ready && rst_n) begin
        take_word(data, last);
        if (ready_mode == READY_COUNT)
          ready_budget--;
      end

      previous_ready   = ready;
      previous_valid   = valid;
      previous_taken   = dec_ready;
      previous_last    = last;
      previous_data    = data;
      core_reset_event = !rst_n;
    end
  end

  // ==========================================================================
  // Ring monitor and driver
  // ==========================================================================

  bit          ring_reset_seen = 1'b0;
  logic        ring_sample;
  logic [22:0] ring_value;

  always @(negedge ring_rst_n)
    ring_reset_seen = 1'b1;

  always @(negedge ring_clk)
    if (ring_reset_seen && settled(ring_reset_time)) begin
      if (!ring_rst_n && ring_sdo !== 1'b0)
        fail("ring_sdo is not low in ring reset");
      if ($isunknown(ring_sdo))
        fail("ring_sdo is unknown after ring reset");
    end

  // Inputs change on the falling edge; the sample is ring_sdo after the last rising edge
  task automatic ring_step(input logic shift, input logic update, input logic data);
    @(negedge ring_clk);
    ring_sample = ring_sdo;
    ring_shift  = shift;
    ring_update = update;
    ring_sdi    = data;
  endtask

  task automatic ring_idle(input int count);
    repeat (count)
      ring_step(1'b0, 1'b0, 1'($urandom_range(0, 1)));
  endtask

  task automatic ring_write(input logic [22:0] value);
    for (int k = 0; k < 23; k++)
      ring_step(1'b1, 1'b0, value[k]);
    ring_step(1'b0, 1'b1, 1'($urandom_range(0, 1)));
    ring_step(1'b0, 1'b0, 1'($urandom_range(0, 1)));
    ring_value = value;
  endtask

  // Capture, then 23 shifts that also restore the shift register
  task automatic ring_read(output logic [22:0] value);
    ring_step(1'b1, 1'b1, 1'($urandom_range(0, 1)));
    for (int k = 0; k < 23; k++) begin
      ring_step(1'b1, 1'b0, ring_value[k]);
      if (k > 0)
        value[k - 1] = ring_sample;
    end
    ring_step(1'b0, 1'b0, 1'($urandom_range(0, 1)));
    value[22] = ring_sample;
  endtask

  task automatic ring_check(input logic [22:0] expected, input string label);
    logic [22:0] value;
    ring_read(value);
    if (inject == "readback")
      expected[0] = ~expected[0];
    check(value === expected,
          $sformatf("ring read-back %s: got %06h, expected %06h", label, value, expected));
  endtask

  // Program the ring and wait for the transfer into the core to end
  task automatic program_ring(input logic [22:0] value);
    ring_write(value);
    ring_idle(12);
  endtask

  // ==========================================================================
  // TAP model, monitor and driver
  // ==========================================================================

  bit         tap_reset_seen = 1'b0;
  tap_state_t tap_model;
  logic       tap_sample;
  longint     dr_capture_cycle;
  longint     dr_update_cycle;
  longint     dr_leave_cycle;
  longint     bist_request_leave;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR:     return mode ? TLR   : RTI;
      RTI:     return mode ? SELDR : RTI;
      SELDR:   return mode ? SELIR : CAPDR;
      CAPDR:   return mode ? EX1DR : SHDR;
      SHDR:    return mode ? EX1DR : SHDR;
      EX1DR:   return mode ? UPDR  : PSDR;
      PSDR:    return mode ? EX2DR : PSDR;
      EX2DR:   return mode ? UPDR  : SHDR;
      UPDR:    return mode ? SELDR : RTI;
      SELIR:   return mode ? TLR   : CAPIR;
      CAPIR:   return mode ? EX1IR : SHIR;
      SHIR:    return mode ? EX1IR : SHIR;
      EX1IR:   return mode ? UPIR  : PSIR;
      PSIR:    return mode ? EX2IR : PSIR;
      EX2IR:   return mode ? UPIR  : SHIR;
      default: return mode ? SELDR : RTI;
    endcase
  endfunction

  // Reference controller, acting from the first rising edge after trst_n
  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_model <= TLR;
    else
      tap_model <= tap_next(tap_model, tms);

  always @(negedge trst_n)
    tap_reset_seen = 1'b1;

  logic tdo_before_rise;

  always @(negedge tck) begin
    #(tck_period / 4.0);
    tdo_before_rise = tdo;
    if (tap_reset_seen && settled(tap_reset_time)) begin
      if ($isunknown(tdo))
        fail("tdo is unknown after TAP reset");
      else if (tap_model != SHIR && tap_model != SHDR && tdo !== 1'b0)
        fail($sformatf("tdo is high outside Shift-IR and Shift-DR (state %s)", tap_model.name()));
    end
  end

  // tdo moves only on the falling edge
  always @(posedge tck) begin
    #(tck_period / 8.0);
    if (tap_reset_seen && trst_n && settled(tap_reset_time) && tdo !== tdo_before_rise)
      fail("tdo changed after a rising edge of tck");
  end

  // Inputs change on the falling edge; the sample is tdo just before the next rising edge
  task automatic tap_step(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(tck_period / 4.0);
    tap_sample = tdo;
  endtask

  task automatic tap_reset();
    repeat (5)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // From and back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, code[k]);
      captured[k] = tap_sample;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic [3:0] expected;
    tap_ir(code, captured);
    expected = (inject == "ircapture") ? 4'b0010 : 4'b0001;
    check(captured === expected,
          $sformatf("instruction register captured %04b, expected %04b", captured, expected));
  endtask

  // From and back to Run-Test/Idle, noting the capture and update edges
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    @(posedge tck);
    dr_capture_cycle = cycle;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k]);
      data_out[k] = tap_sample;
    end
    tap_step(1'b1, 1'b0);
    @(posedge tck);
    dr_update_cycle = cycle;
    tap_step(1'b0, 1'b0);
    @(posedge tck);
    dr_leave_cycle = cycle;
  endtask

  task automatic check_idcode(input string label);
    logic [63:0] value;
    logic [31:0] expected;
    tap_dr(32, 64'($urandom), value);
    expected = IDCODE_EXPECTED;
    if (inject == "idcode")
      expected[1] = ~expected[1];
    check(value[31:0] === expected,
          $sformatf("IDCODE %s: got %08h, expected %08h", label, value[31:0], expected));
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] value;
    logic [15:0] expected;
    tap_instruction(code);
    pattern = 64'($urandom);
    tap_dr(16, pattern, value);
    expected = {pattern[14:0], (inject == "bypass") ? 1'b1 : 1'b0};
    check(value[15:0] === expected,
          $sformatf("bypass with instruction %04b: got %04h, expected %04h", code, value[15:0], expected));
  endtask

  // Every instruction selects a register of its length: a pattern shifted in
  // comes out after that many bits. BIST_START ends holding 0, so no run starts.
  task automatic check_register_length(input logic [3:0] code);
    int          length;
    logic [63:0] pattern;
    logic [63:0] value;
    case (code)
      IR_IDCODE:      length = 32;
      IR_BIST_STATUS: length = 26;
      default:        length = 1;
    endcase
    tap_instruction(code);
    pattern               = {$urandom, $urandom};
    pattern[length + 15]  = 1'b0;
    tap_dr(length + 16, pattern, value);
    check(value[length +: 16] === pattern[15:0],
          $sformatf("instruction %04b: %0d-bit register gave %04h after it, expected %04h",
                    code, length, value[length +: 16], pattern[15:0]));
    if (code == IR_IDCODE)
      check(value[31:0] === IDCODE_EXPECTED, $sformatf("IDCODE register captured %08h", value[31:0]));
    else if (code != IR_BIST_START && code != IR_BIST_STATUS)
      check(value[0] === ((inject == "bypass") ? 1'b1 : 1'b0),
            $sformatf("instruction %04b: bypass register captured %b", code, value[0]));
  endtask

  // BIST status fields: busy, done, pass, fail[22:0]
  task automatic read_status(output logic [25:0] status);
    logic [63:0] value;
    tap_instruction(IR_BIST_STATUS);
    tap_dr(26, 64'd0, value);
    status = value[25:0];
    check(!$isunknown(status), "BIST status holds unknown bits");
  endtask

  // The macro models take +sram_fault=MACROS:PORT:BIT[:VALUE],... and hold
  // that DOUT bit in BIST reads of every macro that MACROS names (a number,
  // even, odd or all). The bench reads only MACROS, in the numbering of the
  // BIST status, and expects exactly those fail bits.
  logic [22:0] fault_mask;

  task automatic read_fault_plan();
    string list;
    string macros;
    int    start;
    int    value;
    fault_mask = '0;
    if (!$value$plusargs("sram_fault=%s", list))
      return;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k < list.len() && list.getc(k) != ",")
        continue;
      macros = list.substr(start, k - 1);
      for (int j = 0; j < macros.len(); j++)
        if (macros.getc(j) == ":") begin
          macros = macros.substr(0, j - 1);
          break;
        end
      start = k + 1;
      value = macros.atoi();
      if (macros == "all")
        fault_mask = '1;
      else if (macros == "even")
        fault_mask |= 23'h555555;
      else if (macros == "odd")
        fault_mask |= 23'h2AAAAA;
      else if (macros.len() > 0 && value < 23 && $sformatf("%0d", value) == macros)
        fault_mask[value] = 1'b1;
      else
        fail($sformatf("+sram_fault names no macro in %s", list));
    end
    $display("stuck bits expected in macros %06h", fault_mask);
  endtask

  // Status of a run that finished
  task automatic check_bist_result(input logic [25:0] status, input string label);
    logic [22:0] expected;
    expected = fault_mask;
    if (inject == "fault")
      expected[0] = ~expected[0];
    check(status[0] === 1'b0, $sformatf("BIST busy after done (%s)", label));
    check(status[1] === 1'b1, $sformatf("BIST done not set (%s)", label));
    check(status[2] === ((inject == "bist") ? 1'b0 : (expected == '0)),
          $sformatf("BIST pass is %b with stuck bits in macros %06h (%s)", status[2], expected, label));
    check(status[25:3] === expected,
          $sformatf("BIST fail bits %06h, expected %06h (%s)", status[25:3], expected, label));
  endtask

  // TCK held low in Run-Test/Idle for a number of clk cycles, then the
  // shortest path to the status capture. The status crosses into the TCK
  // domain through two synchronizer stages, so a change made while TCK was
  // held must show at the third rising edge, which leaves Capture-DR.
  task automatic read_status_after_stop(input longint hold_cycles, output logic [25:0] status);
    tap_instruction(IR_BIST_STATUS);
    @(negedge tck);
    tms         = 1'b1;
    tck_stopped = 1'b1;
    wait_cycles(hold_cycles);
    tck_stopped = 1'b0;
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 26; k++) begin
      tap_step(k == 25, 1'b0);
      status[k] = tap_sample;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Timing of a request that the core acts on, counted from the rising
  // edge of TCK that leaves Update-DR: sym_ready low after READY_CYCLES,
  // no word queued before the request newly offered after CUT_CYCLES
  // (the BIST enables are up and the datapath clear by then), and done
  // set after at most DONE_CYCLES.
  function automatic void note_request(input longint leave_cycle);
    bist_request_leave = leave_cycle;
    cut_deadline       = leave_cycle + CUT_CYCLES;
    bist_window        = 1'b1;
    bist_window_start  = leave_cycle + READY_CYCLES;
    bist_window_end    = leave_cycle + MARCH_CYCLES;
  endfunction

  // A request that the core must act on cuts what is queued. One made
  // while a run is in progress is ignored, so it cuts nothing.
  task automatic request_bist(output longint request_cycle, input bit cut = 1'b1);
    logic [63:0] value;
    if (cut)
      open_cut();
    bist_requested = 1'b1;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 64'd1, value);
    request_cycle = dr_update_cycle;
    if (cut)
      note_request(dr_leave_cycle);
  endtask

  // BIST request whose Update-DR edge comes at a chosen clk cycle. TCK is
  // held low in Exit1-DR until then, so the request lands to a fraction of a
  // clk cycle whatever the phase of the two clocks.
  task automatic request_bist_at(input longint release_cycle, output longint request_cycle);
    open_cut();
    tap_instruction(IR_BIST_START);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    @(negedge tck);
    tms         = 1'b1;
    tck_stopped = 1'b1;
    check(cycle < release_cycle, $sformatf("BIST request at cycle %0d could not be held for cycle %0d",
                                           cycle, release_cycle));
    while (cycle < release_cycle)
      @(negedge clk);
    bist_requested = 1'b1;
    request_cycle  = cycle;
    tck_stopped    = 1'b0;
    tap_step(1'b0, 1'b0);
    @(posedge tck);
    note_request(cycle);
  endtask

  // Poll busy, done and pass until done; returns the capture cycle
  task automatic wait_bist_done(input longint request_cycle, input longint repeat_after,
                                output longint done_cycle, output logic [25:0] status);
    logic [63:0] value;
    longint      repeated;
    bit          busy_seen;
    repeated  = 0;
    busy_seen = 1'b0;
    tap_instruction(IR_BIST_STATUS);
    forever begin
      tap_dr(3, 64'd0, value);
      if (value[1] === 1'b1 && dr_capture_cycle > request_cycle + CROSSING_CYCLES)
        break;
      if (dr_capture_cycle > request_cycle + CROSSING_CYCLES) begin
        check(value[0] === 1'b1, $sformatf("BIST busy is %b during the run", value[0]));
        busy_seen = busy_seen || value[0] === 1'b1;
      end
      if (dr_capture_cycle > request_cycle + BIST_LIMIT) begin
        fail("BIST did not finish within 50,000 cycles");
        break;
      end
      if (repeat_after > 0 && repeated == 0 && dr_capture_cycle > request_cycle + repeat_after) begin
        request_bist(repeated, 1'b0);
        tap_instruction(IR_BIST_STATUS);
      end
    end
    done_cycle     = dr_capture_cycle;
    bist_requested = 1'b0;
    check(busy_seen, "BIST never read busy");
    check(done_cycle <= bist_request_leave + DONE_CYCLES + POLL_SLACK,
          $sformatf("BIST done first read %0d cycles after the request left Update-DR",
                    done_cycle - bist_request_leave));
    read_status(status);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A point inside the clk cycle, clear of both edges
  task automatic clear_of_clk_edges();
    @(negedge clk);
    #(clk_period * (0.1 + $urandom_range(0, 30) / 100.0));
  endtask

  task automatic pulse_core_reset();
    clear_of_clk_edges();
    assert_core_reset();
    abort_symbols();
    cut_all();
    bist_window = 1'b0;
    #(4.0 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    fork
      begin
        assert_ring_reset();
        #(4.0 * ring_period);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (4)
          ring_step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
      end
    join
    ring_step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic pulse_tap_reset();
    fork
      begin
        assert_tap_reset();
        #(4.0 * tck_period);
        trst_n = 1'b1;
      end
      begin
        repeat (3)
          tap_step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
        tap_step(1'b1, 1'b0);
      end
    join
    repeat (3)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // All three at once, each at its minimum length
  task automatic pulse_all_resets();
    abort_symbols();
    cut_all();
    bist_window = 1'b0;
    fork
      begin
        assert_core_reset();
        #(4.0 * clk_period);
        rst_n = 1'b1;
      end
      begin
        assert_ring_reset();
        #(4.0 * ring_period);
        ring_rst_n = 1'b1;
      end
      begin
        assert_tap_reset();
        #(4.0 * tck_period);
        trst_n = 1'b1;
      end
    join
    ring_value = CFG_DEFAULT;
  endtask

  // trst_n at its minimum length from a falling edge of TCK, with TMS at
  // random while it is low. TMS is high while trst_n rises and low at the
  // next rising edge, which must already take the TAP into Run-Test/Idle.
  task automatic tap_reset_from_first_edge();
    @(negedge tck);
    #(tck_period * 0.2);
    assert_tap_reset();
    repeat (3) begin
      @(negedge tck);
      tms = 1'($urandom_range(0, 1));
      tdi = 1'($urandom_range(0, 1));
    end
    @(negedge tck);
    tms = 1'b1;
    #(tck_period * 0.2);
    trst_n = 1'b1;
    #(tck_period * 0.1);
    tms = 1'b0;
  endtask

  // IDCODE read from the first rising edge of TCK after trst_n
  task automatic tap_reset_first_access();
    logic [31:0] value;
    logic [31:0] expected;
    tap_reset_from_first_edge();
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 32; k++) begin
      tap_step(k == 31, 1'b0);
      value[k] = tap_sample;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    expected = IDCODE_EXPECTED;
    if (inject == "idcode")
      expected[1] = ~expected[1];
    check(value === expected,
          $sformatf("IDCODE from the first TAP cycle after trst_n: got %08h, expected %08h", value, expected));
  endtask

  // BIST_START loaded through Shift-IR from the first rising edge after
  // trst_n, with no Test-Logic-Reset cycle in between, then written with 1
  task automatic request_bist_after_trst(output longint request_cycle);
    logic [3:0]  captured;
    logic [63:0] value;
    bist_requested = 1'b1;
    tap_reset_from_first_edge();
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_step(k == 3, IR_BIST_START[k]);
      captured[k] = tap_sample;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    check(captured === 4'b0001,
          $sformatf("Shift-IR from the first TCK edge after trst_n captured %04b, expected 0001", captured));
    tap_dr(1, 64'd1, value);
    request_cycle = dr_update_cycle;
    note_request(dr_leave_cycle);
  endtask

  // Ring reset with a shift on the first edge after release, which the
  // synchronizer must ignore. The second edge is left idle, and from the third
  // on every shift must count. Shifting the register out shows both.
  task automatic ring_reset_first_access(input logic [22:0] restore);
    logic [22:0] shifted;
    logic [22:0] seen;
    logic [22:0] expected;
    shifted = 23'($urandom);
    @(negedge ring_clk);
    fork
      begin
        #(ring_period * 0.2);
        assert_ring_reset();
        #(4.0 * ring_period);
        ring_rst_n = 1'b1;
      end
    join_none
    ring_shift  = 1'($urandom_range(0, 1));
    ring_update = 1'($urandom_range(0, 1));
    repeat (3)
      ring_step(1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    ring_step(1'b1, 1'b0, ~CFG_DEFAULT[22]);
    ring_step(1'b0, 1'b0, 1'b0);
    for (int k = 1; k < 23; k++)
      ring_step(1'b1, 1'b0, shifted[k]);
    for (int k = 0; k < 23; k++) begin
      ring_step(1'b1, 1'b0, restore[k]);
      if (k > 0)
        seen[k - 1] = ring_sample;
    end
    ring_step(1'b0, 1'b1, 1'b0);
    seen[22] = ring_sample;
    ring_step(1'b0, 1'b0, 1'b0);
    ring_value = restore;
    expected   = {shifted[22:1], CFG_DEFAULT[22]};
    if (inject == "readback")
      expected[0] = ~expected[0];
    check(seen === expected,
          $sformatf("ring shifts after ring_rst_n: register %06h, expected %06h", seen, expected));
  endtask

  // ==========================================================================
  // Probe bursts
  // ==========================================================================

  // One all-zero symbol decodes to zero bits, so its codeword follows from the
  // configuration alone: the status word shows the iteration limit and the
  // early termination bit that the burst ran with.
  function automatic logic crc_of_zeros(input int bits);
    logic [15:0] register;
    register = 16'hFFFF;
    for (int k = 0; k < bits; k++)
      register = register[15] ? {register[14:0], 1'b0} ^ 16'h1021 : {register[14:0], 1'b0};
    return register == 16'h0000;
  endfunction

  task automatic queue_probe(input logic [22:0] config_value, input logic code, input logic modulation);
    sym_item_t   item;
    exp_item_t   word;
    logic [9:0]  tag;
    logic [3:0]  iterations;
    logic [31:0] status;
    int          info_words;
    int          source;
    int          latency;

    tag        = 10'($urandom);
    info_words = code ? 36 : 24;
    iterations = config_value[10] ? 4'd1 : (config_value[9:6] == 4'd0 ? 4'd1 : config_value[9:6]);
    if (inject == "probe")
      iterations++;
    status        = '0;
    status[0]     = crc_of_zeros(info_words * 32);
    status[1]     = config_value[10];
    status[5:2]   = iterations;
    status[6]     = code;
    status[7]     = modulation;
    status[8]     = 1'b1;
    status[10]    = 1'b1;
    status[24:15] = tag;
    status[31:25] = 7'd127;

    // First word of the lone codeword
    latency = LONE_OVERHEAD + info_words + CIRCULANTS * int'(iterations) + ENGINE_FILL
              + (code ? LAST_LAYER_R34 : LAST_LAYER_R12);
    if (inject == "lone")
      latency++;

    source = source_names.size();
    source_names.push_back($sformatf("probe(iter %0d, early %0b)", config_value[9:6], config_value[10]));
    for (int k = 0; k <= info_words; k++) begin
      word.data     = (k == info_words) ? status : 32'd0;
      word.last     = (k == info_words);
      word.cuttable = 1'b0;
      word.source   = source;
      word.index    = k;
      word.latency  = (k == 0) ? latency : 0;
      exp_fifo.push_back(word);
    end

    item.word      = {8'd0, 2'b00, 1'b1, 1'b1, tag, 4'd0, code, modulation, 10'd0, 10'd0};
    item.full_rate = 1'b0;
    item.lone      = 1'b1;
    sym_fifo.push_back(item);
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_cycles(input longint count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_accepted(input longint target, input longint limit, input string label);
    longint start;
    start = cycle;
    while (accepted < target && cycle - start < limit)
      @(negedge clk);
    if (accepted < target)
      fail($sformatf("%s: only %0d of %0d symbols accepted after %0d cycles", label, accepted, target, limit));
  endtask

  task automatic wait_drained(input longint limit, input string label);
    longint start;
    start = cycle;
    while ((!symbols_idle() || exp_fifo.size() > 0) && cycle - start < limit)
      @(negedge clk);
    if (!symbols_idle() || exp_fifo.size() > 0)
      fail($sformatf("%s: %0d symbols and %0d words still outstanding after %0d cycles",
                     label, sym_fifo.size() + sym_have, exp_fifo.size(), limit));
  endtask

  function automatic longint case_limit();
    return 4 * longint'(case_syms.size()) + 40000;
  endfunction

  task automatic run_probe(input logic [22:0] config_value, input longint accept_limit, input string label);
    longint target;
    target = accepted + 1;
    if (verbose)
      $display("%0.1f ns: %s", $realtime, label);
    queue_probe(config_value, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)));
    wait_accepted(target, accept_limit, label);
    wait_drained(20000, label);
  endtask

  // Case with its own configuration, start to end
  task automatic run_case(input string name, input bit full_rate);
    load_case(name);
    if (ring_value !== case_cfg)
      program_ring(case_cfg);
    queue_case(0, 0, full_rate);
    wait_drained(case_limit(), name);
  endtask

  // Midway through the first burst of what is queued
  task automatic wait_midway(input longint base, input string label);
    longint target;
    target = base + longint'(case_symbol_rows_in_burst(0)) / 2;
    wait_accepted(target, case_limit(), label);
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Mean interval between status words over the longest run of codewords of
  // one code and modulation. A change of code reorders completion times, so
  // intervals across it are left out.
  task automatic report_codeword_cycles();
    int     group_start;
    int     best_start;
    int     best_count;
    longint figure;
    group_start = 0;
    best_start  = 0;
    best_count  = 0;
    for (int k = 1; k <= status_cycles.size(); k++)
      if (k == status_cycles.size() || status_kinds[k] != status_kinds[k - 1]) begin
        if (k - 1 - group_start > best_count) begin
          best_count = k - 1 - group_start;
          best_start = group_start;
        end
        group_start = k;
      end
    check(best_count > 0, "no codeword interval to measure");
    if (best_count > 0) begin
      for (int k = best_start + 1; k <= best_start + best_count; k++)
        $display("codeword %0d done %0d cycles after codeword %0d", k,
                 status_cycles[k] - status_cycles[k - 1], k - 1);
      figure = (status_cycles[best_start + best_count] - status_cycles[best_start] + best_count / 2) / best_count;
      $display("FIGURE codeword_cycles %0d", figure);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained 8PSK at full rate; the power workload
  task automatic test_workload();
    ready_mode = (inject == "throttle") ? READY_LOW : READY_HIGH;
    load_case("workload");
    program_ring(case_cfg);
    queue_case(0, 0, 1'b1);
    if (inject == "throttle")
      queue_case(0, 0, 1'b1);
    wait_drained(case_limit(), "workload");
    report_codeword_cycles();
  endtask

  // Back-to-back one-codeword bursts of both codes and modulations
  task automatic test_mixed();
    ready_mode = READY_HIGH;
    load_case("mixed");
    program_ring(case_cfg);
    queue_case(0, 0, case_cfg[9:6] <= 4'd8);
    wait_drained(case_limit(), "mixed");
  endtask

  task automatic test_case(input string name);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    run_case(name, 1'b0);
  endtask

  // Impulses, then bursts without signal, which must fail their CRC
  task automatic test_impulse();
    int first;
    test_case("impulse");
    first = status_words.size();
    run_case("silent", 1'b0);
    check(status_words.size() - first == 2, $sformatf("%0d status words from the silent case", status_words.size() - first));
    for (int k = first; k < status_words.size(); k++)
      check(status_words[k][0] === ((inject == "silentcrc") ? 1'b1 : 1'b0),
            $sformatf("burst without signal reported crc_ok = %b", status_words[k][0]));
  endtask

  // Window widths raised and lowered between gapless bursts. The ring is
  // reprogrammed during each case's last burst, and the next case follows
  // that burst with no gap.
  task automatic test_window();
    string       names [6];
    logic [22:0] next_cfg;
    longint      base;
    int          last_start;
    names[0] = "window_w1";
    names[1] = "window_w16";
    names[2] = "window_w64";
    names[3] = "window_w1";
    names[4] = "window_w32";
    names[5] = "window_w8";
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    load_case(names[0]);
    program_ring(case_cfg);
    for (int n = 0; n < 6; n++) begin
      // Symbols of the previous case still queued are accepted before this
      // case's first one.
      base       = accepted + sym_fifo.size() + int'(sym_have);
      last_start = burst_symbol_start(case_bursts() - 1);
      queue_case(0, 0, 1'b0);
      if (n == 5)
        break;
      wait_accepted(base + last_start + 1, case_limit(), names[n]);
      load_case(names[n + 1]);
      next_cfg = case_cfg;
      ring_write(next_cfg);
      ring_idle(12);
      if (inject == "gap")
        while (!symbols_idle())
          @(negedge clk);
      check(!symbols_idle(), $sformatf("the last burst of %s ended before the ring had sent %s's window",
                                       names[n], names[n + 1]));
    end
    wait_drained(case_limit(), "window");
  endtask

  // Ring programming, read-back and resets of the core and of the ring
  task automatic test_ring();
    logic [22:0] first_value;
    logic [22:0] second_value;
    longint      base;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    load_case("ring");
    check(case_cfg !== CFG_DEFAULT, "case ring does not change the configuration");
    program_ring(case_cfg);
    ring_check(case_cfg, "after programming");
    queue_case(0, 0, 1'b0);
    wait_drained(case_limit(), "ring");

    // Core reset alone mid-traffic, then the same case from the first cycle
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_midway(base, "ring before rst_n");
    fork
      pulse_core_reset();
      begin
        @(negedge rst_n);
        queue_case(0, 0, 1'b0);
      end
    join
    wait_drained(case_limit(), "ring after rst_n");
    ring_check(case_cfg, "after rst_n");

    // Ring reset alone mid-burst: the burst keeps its configuration
    base = accepted;
    queue_case(0, 1, 1'b0);
    wait_midway(base, "ring before ring_rst_n");
    pulse_ring_reset();
    ring_value = CFG_DEFAULT;
    wait_drained(case_limit(), "ring burst across ring_rst_n");
    ring_idle(12);
    ring_check(CFG_DEFAULT, "after ring_rst_n");
    run_probe(CFG_DEFAULT, 4000, "probe after ring_rst_n");

    // A case on the defaults, decoded with what the ring sent after its reset
    run_case(clean_case, 1'b0);
    check(case_cfg === CFG_DEFAULT, $sformatf("case %s does not run on the defaults", clean_case));

    // An update during a transfer is sent after it: the core ends with the last
    first_value               = CFG_DEFAULT;
    first_value[9:6]          = 4'd4;
    first_value[10]           = 1'b0;
    first_value[11]           = 1'b0;
    for (int gap = 0; gap < 5; gap++) begin
      ring_write(first_value);
      ring_idle(gap);
      ring_step(1'b1, 1'b0, 1'b0);
      ring_step(1'b0, 1'b1, 1'b0);
      ring_step(1'b0, 1'b0, 1'b0);
      second_value = {1'b0, first_value[22:1]};
      ring_value   = second_value;
      ring_idle(12);
      run_probe(second_value, 4000, $sformatf("probe after two updates %0d cycles apart", gap + 3));
      ring_write(CFG_DEFAULT);
      ring_idle(12);
    end
  endtask

  // Output buffer filled by a held dec_ready
  task automatic test_backpressure();
    ready_mode = (inject == "stall") ? READY_HIGH : READY_LOW;
    load_case("workload");
    program_ring(case_cfg);
    queue_case(0, 0, 1'b0);
    queue_case(0, 0, 1'b0);
    while (!stall_seen && !symbols_idle())
      @(negedge clk);
    check(stall_seen, "sym_ready never held the input back while dec_ready was low");
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    wait_drained(3 * case_limit(), "backpressure");
  endtask

  // BIST from the first TCK edge after trst_n; IDCODE, bypass, a BIST run,
  // and a burst after it
  task automatic test_bist();
    longint      request_cycle;
    longint      done_cycle;
    longint      figure;
    logic [25:0] status;
    ready_mode = READY_HIGH;

    request_bist_after_trst(request_cycle);
    wait_bist_done(request_cycle, 0, done_cycle, status);
    check(done_cycle - request_cycle <= MARCH_CYCLES + BIST_OVERHEAD,
          $sformatf("BIST loaded from the first TCK edge after trst_n took %0d cycles", done_cycle - request_cycle));
    check_bist_result(status, "run loaded from the first TCK edge after trst_n");

    tap_reset();
    check_idcode("after reset");
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNUSED);
    for (int code = 0; code < 16; code++)
      check_register_length(4'(code));
    tap_instruction(IR_IDCODE);
    check_idcode("selected again");

    load_case(clean_case);
    program_ring(case_cfg);
    request_bist(request_cycle);
    fork
      begin
        wait_cycles(CROSSING_CYCLES);
        queue_case(0, 0, 1'b0);
      end
    join_none
    wait_bist_done(request_cycle, MARCH_CYCLES / 2, done_cycle, status);
    bist_window = 1'b0;
    close_cut("run during a queued burst");

    figure = done_cycle - request_cycle;
    $display("BIST request at cycle %0d, done seen at the status capture of cycle %0d",
             request_cycle, done_cycle);
    $display("FIGURE bist_cycles %0d", figure);
    check(figure >= MARCH_CYCLES, $sformatf("BIST done after %0d cycles, shorter than the march", figure));
    check(figure <= ((inject == "bistlong") ? MARCH_CYCLES : MARCH_CYCLES + BIST_OVERHEAD),
          $sformatf("BIST took %0d cycles, over the march and its entry and exit", figure));
    check_bist_result(status, "first run");

    wait_drained(case_limit(), "burst after BIST");
    read_status(status);
    check(status[0] === 1'b0, "BIST busy again after the repeated request");

    // A second run that ends while TCK is held low in Run-Test/Idle
    request_bist(request_cycle);
    wait_cycles(CROSSING_CYCLES);
    read_status_after_stop(MARCH_CYCLES + BIST_OVERHEAD, status);
    bist_window = 1'b0;
    close_cut("run that ends while TCK is held");
    check_bist_result(status, "first capture after TCK restarted");
  endtask

  // BIST against traffic: completed, aborted by trst_n, stopped by rst_n
  task automatic test_bist_abort();
    longint      request_cycle;
    longint      done_cycle;
    longint      base;
    longint      burst_cycle;
    longint      first_start;
    longint      second_start;
    int          lead;
    int          closest;
    int          closings;
    logic [31:0] held_data;
    logic        held_last;
    logic [25:0] status;
    ready_mode    = READY_RANDOM;
    ready_percent = 70;

    load_case(clean_case);
    program_ring(case_cfg);
    tap_reset();

    // Requested as a burst ends and the next begins, mid-burst, and while idle
    for (int phase = 0; phase < 3; phase++) begin
      base = accepted;
      queue_case(0, 0, 1'b0);
      case (phase)
        0:       wait_accepted(base + case_symbol_rows_in_burst(0), case_limit(), "first burst before BIST");
        1:       wait_midway(base, "burst before BIST");
        default: wait_drained(case_limit(), "case before BIST");
      endcase
      request_bist(request_cycle);
      wait_cycles(CROSSING_CYCLES);
      abort_symbols();

      case (phase)
        0: begin
          wait_bist_done(request_cycle, 0, done_cycle, status);
          bist_window = 1'b0;
          check_bist_result(status, "run that cut a burst");
        end
        1: begin
          wait_cycles(3000);
          bist_window = 1'b0;
          tap_reset_first_access();
        end
        default: begin
          wait_cycles(3000);
          pulse_core_reset();
        end
      endcase

      close_cut($sformatf("BIST phase %0d", phase));
      base = accepted;
      queue_case(0, 0, 1'b0);
      // After an abort this is well inside the time the march would take
      wait_accepted(base + 1, 4000, "first symbol after BIST");
      wait_drained(case_limit(), "burst after BIST");
      read_status(status);
      check(status[0] === 1'b0, "BIST busy after the run ended");
      if (phase == 1)
        check(status[1] === 1'b0, "BIST done set after a run aborted by trst_n");
    end

    // A request after 200 of the 512 symbols of an 8PSK codeword
    load_case("workload");
    program_ring(case_cfg);
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    base = accepted;
    queue_case(0, 1, 1'b0);
    wait_accepted(base + 1, 4000, "8PSK codeword before BIST");
    request_bist_at(burst_start_cycle + 400, request_cycle);
    $display("BIST request after %0d symbols of an 8PSK codeword", accepted - base);
    wait_cycles(CROSSING_CYCLES);
    abort_symbols();
    wait_bist_done(request_cycle, 0, done_cycle, status);
    bist_window = 1'b0;
    check(done_cycle - request_cycle <= MARCH_CYCLES + BIST_OVERHEAD,
          $sformatf("BIST requested inside an 8PSK codeword took %0d cycles", done_cycle - request_cycle));
    check(accepted - base < 512, $sformatf("%0d symbols of the cut codeword were accepted", accepted - base));
    check_bist_result(status, "run that cut an 8PSK codeword");
    wait_cycles(300);
    close_cut("run that cut an 8PSK codeword");
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_accepted(base + 1, 4000, "first symbol after the cut 8PSK codeword");
    wait_drained(case_limit(), "case after the cut 8PSK codeword");

    // Requests while dec_ready is held low with decoded words waiting. The
    // run must not wait for the consumer. The word on offer is a status
    // word in the first pass and a data word in the second, whose codeword
    // then needs the closing status word.
    for (int held = 0; held < 2; held++) begin
      ready_mode   = READY_COUNT;
      ready_budget = (held == 0) ? 24 : 5;
      queue_case(0, 1, 1'b0);
      base = cycle;
      while ((ready_budget > 0 || dec_valid !== 1'b1) && cycle - base < 20000)
        @(negedge clk);
      wait_cycles(2000);
      held_data = dec_data;
      held_last = dec_last;
      check(dec_valid === 1'b1 && ready_budget == 0 && held_last === (held == 0),
            $sformatf("pass %0d: the word on offer before the BIST request is not the one aimed at", held));
      request_bist(request_cycle);
      wait_cycles(CROSSING_CYCLES);
      abort_symbols();
      wait_bist_done(request_cycle, 0, done_cycle, status);
      bist_window = 1'b0;
      check(done_cycle - request_cycle <= MARCH_CYCLES + BIST_OVERHEAD,
            $sformatf("BIST with dec_ready held low took %0d cycles", done_cycle - request_cycle));
      check_bist_result(status, "run with dec_ready held low");
      check(dec_valid === 1'b1 && dec_data === held_data && dec_last === held_last,
            "the word on offer did not stay through the run with dec_ready held low");
      closings      = cut_closings;
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      wait_cycles(300);
      close_cut("run with dec_ready held low");
      check(cut_closings == closings + held,
            $sformatf("%0d closing status words after a run with word %0d of a codeword on offer",
                      cut_closings - closings, (held == 0) ? 24 : 5));
    end
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_accepted(base + 1, 4000, "first symbol after the runs with dec_ready held low");
    wait_drained(case_limit(), "case after the runs with dec_ready held low");

    // Requests stepped one cycle at a time across the start of a codeword on
    // the decoded stream. A burst without a request gives that start, counted
    // from the burst's first symbol, and each later burst must repeat it.
    ready_mode = READY_HIGH;
    load_case("workload");
    if (ring_value !== case_cfg)
      program_ring(case_cfg);
    base = accepted;
    start_cycles.delete();
    queue_case(0, 1, 1'b0);
    wait_accepted(base + 1, 4000, "burst that times the sweep");
    burst_cycle = burst_start_cycle;
    wait_drained(case_limit(), "burst that times the sweep");
    first_start  = -1;
    second_start = -1;
    if (start_cycles.size() >= 2) begin
      first_start  = start_cycles[0] - burst_cycle;
      second_start = start_cycles[1] - burst_cycle;
    end

    if (inject == "aim")
      first_start++;
    lead = SWEEP_LEAD;
    if (inject == "sweep")
      lead -= 40;
    else if (inject == "hold")
      lead = int'(second_start) + 100;
    closest = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      base = accepted;
      start_cycles.delete();
      queue_case(0, 1, 1'b0);
      wait_accepted(base + 1, 4000, "swept burst");
      burst_cycle = burst_start_cycle;
      request_bist_at(burst_cycle + second_start - lead + step, request_cycle);
      check(start_cycles.size() > 0 && start_cycles[0] - burst_cycle == first_start,
            "a swept burst did not repeat the timing of its first codeword");
      while (cut_cycle == 0 && cycle < request_cycle + 4 * CROSSING_CYCLES)
        @(negedge clk);
      check(cut_cycle > 0, "sym_ready did not fall for a BIST request within a burst at full rate");
      abort_symbols();
      wait_cycles(300);
      $display("request %0d cycles before a codeword start: sym_ready fell %0d cycles before it, %0d codewords began",
               burst_cycle + second_start - request_cycle, burst_cycle + second_start - cut_cycle,
               start_cycles.size());
      if (cut_cycle > 0 && cut_cycle - burst_cycle >= second_start - 2 && cut_cycle - burst_cycle <= second_start)
        closest++;
      bist_window = 1'b0;
      tap_reset_first_access();
      close_cut($sformatf("swept request %0d", step));
    end
    check(closest > 0, "no swept request made sym_ready fall within two cycles before a codeword start");
    $display("codewords closed by a cut status word: %0d", cut_closings);
  endtask

  // A whole run with nothing queued
  task automatic run_bist_idle(input string label);
    longint      request_cycle;
    longint      done_cycle;
    logic [25:0] status;
    request_bist(request_cycle);
    wait_cycles(CROSSING_CYCLES);
    wait_bist_done(request_cycle, 0, done_cycle, status);
    bist_window = 1'b0;
    close_cut(label);
    check_bist_result(status, label);
  endtask

  // Busy polled until a run that a reset had started would have ended.
  // After rst_n, busy may read 1 for 4 TCK periods while the core's
  // acknowledge is held, so captures that early are not judged.
  task automatic watch_no_run(input longint since, input bit done_expected, input string label);
    logic [63:0] value;
    longint      settle;
    settle = longint'(4.0 * tck_period / clk_period) + 1;
    tap_instruction(IR_BIST_STATUS);
    while (cycle < since + MARCH_CYCLES + BIST_OVERHEAD) begin
      tap_dr(3, 64'd0, value);
      if (dr_capture_cycle <= since + settle)
        continue;
      check(value[0] === 1'b0,
            $sformatf("BIST busy %0d cycles after %s", dr_capture_cycle - since, label));
      if (done_expected)
        check(value[1] === 1'b1,
              $sformatf("BIST done cleared %0d cycles after %s", dr_capture_cycle - since, label));
    end
  endtask

  // Each reset alone mid-traffic, all together, and the first access after each
  task automatic test_resets();
    longint      base;
    longint      reset_cycle;
    logic [25:0] status;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;

    load_case(clean_case);
    program_ring(case_cfg);
    tap_reset();

    // After a finished run the TAP's request and the core's copy of it both
    // differ from their reset values, so a reset of either alone must still
    // start nothing
    run_bist_idle("run before trst_n");

    // trst_n: traffic goes on
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_midway(base, "before trst_n");
    reset_cycle = cycle;
    tap_reset_first_access();
    watch_no_run(reset_cycle, 1'b1, "trst_n alone mid-traffic");
    wait_drained(case_limit(), "traffic across trst_n");

    // ring_rst_n: the burst keeps its configuration
    base = accepted;
    queue_case(0, 1, 1'b0);
    wait_midway(base, "before ring_rst_n");
    ring_reset_first_access(case_cfg);
    ring_idle(12);
    wait_drained(case_limit(), "burst across ring_rst_n");
    ring_check(case_cfg, "after ring_rst_n and a rewrite");

    // rst_n: a new burst is offered from the first cycle after release
    run_bist_idle("run before rst_n");
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_midway(base, "before rst_n");
    fork
      pulse_core_reset();
      begin
        @(negedge rst_n);
        base = accepted;
        queue_case(0, 0, 1'b0);
      end
    join
    reset_cycle = cycle;
    wait_accepted(base + 1, 4000, "first symbol after rst_n");
    watch_no_run(reset_cycle, 1'b0, "rst_n alone mid-traffic");
    wait_drained(case_limit(), "case after rst_n");

    // With ring_clk stopped the configuration cannot come back, so rst_n
    // must leave sym_ready low until the ring runs again
    base = accepted;
    ring_clock_stopped = 1'b1;
    wait_cycles(20);
    pulse_core_reset();
    queue_probe(case_cfg, 1'b0, 1'b1);
    wait_cycles(1500);
    check(accepted == base, "a symbol was accepted after rst_n while ring_clk was stopped");
    ring_clock_stopped = 1'b0;
    wait_accepted(base + 1, 4000, "probe after ring_clk restarted");
    wait_drained(20000, "probe after ring_clk restarted");

    // All three together mid-traffic
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_midway(base, "before all resets");
    clear_of_clk_edges();
    pulse_all_resets();
    tap_reset();
    check_idcode("after all resets");
    ring_check(CFG_DEFAULT, "after all resets");
    program_ring(case_cfg);
    queue_case(0, 0, 1'b0);
    wait_drained(case_limit(), "case after all resets");

    // Overlapping in turn: rst_n, then ring_rst_n inside it, then trst_n
    base = accepted;
    queue_case(0, 0, 1'b0);
    wait_midway(base, "before overlapping resets");
    fork
      pulse_core_reset();
      begin
        #(2.5 * clk_period);
        pulse_ring_reset();
      end
      begin
        #(3.5 * clk_period);
        pulse_tap_reset();
      end
    join
    ring_value = CFG_DEFAULT;
    ring_check(CFG_DEFAULT, "after overlapping resets");
    program_ring(case_cfg);
    queue_case(0, 0, 1'b0);
    wait_drained(case_limit(), "case after overlapping resets");

    // No reset starts a BIST run
    read_status(status);
    check(status[0] === 1'b0, "a reset started a BIST run");

    // A whole run after the resets, then traffic again
    run_bist_idle("run after the resets");
    queue_case(0, 0, 1'b0);
    wait_drained(case_limit(), "case after BIST");
  endtask

  // Core reset pulse at its minimum length, at the current time
  task automatic core_reset_now();
    assert_core_reset();
    abort_symbols();
    cut_all();
    bist_window = 1'b0;
    #(4.0 * clk_period);
    rst_n = 1'b1;
  endtask

  // Ring update with a reset placed a given time after its update edge
  task automatic update_with_reset(input logic [22:0] value, input real offset, input bit ring_domain);
    for (int k = 0; k < 23; k++)
      ring_step(1'b1, 1'b0, value[k]);
    ring_step(1'b0, 1'b1, 1'b0);
    ring_value = value;
    fork
      begin
        #(ring_period / 2.0 + offset);
        if (ring_domain)
          pulse_ring_reset();
        else
          core_reset_now();
      end
      ring_step(1'b0, 1'b0, 1'b0);
    join
    if (ring_domain)
      ring_value = CFG_DEFAULT;
  endtask

  // BIST request with a reset placed a given time after its Update-DR edge
  task automatic request_with_reset(input real offset, input bit tap_domain);
    bist_requested = 1'b1;
    tap_instruction(IR_BIST_START);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    // Update-DR acts on the falling edge three quarters of a period from here
    fork
      begin
        #(0.75 * tck_period - 2.0 + offset);
        if (tap_domain) begin
          assert_tap_reset();
          #(4.0 * tck_period);
          tms    = 1'b1;
          trst_n = 1'b1;
        end else
          core_reset_now();
      end
      tap_step(1'b0, 1'b0);
    join
    repeat (3)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    bist_requested = 1'b0;
  endtask

  // One stream under three configurations: before the update, sent by it,
  // and the defaults (the case generator checks that every mix of two of
  // them decodes differently from all three)
  string       ring_cut_names [3] = '{"ringcut_old", "ringcut_new", "ringcut_default"};
  logic [22:0] ring_cut_cfg [3];
  logic [47:0] ring_cut_syms [$];
  logic [35:0] ring_cut_exp_old [$];
  logic [35:0] ring_cut_exp_new [$];
  logic [35:0] ring_cut_exp_default [$];
  int          ring_cut_seen [4];

  task automatic load_ring_cut();
    for (int n = 0; n < 3; n++) begin
      load_case(ring_cut_names[n]);
      ring_cut_cfg[n] = case_cfg;
      if (inject == "ringmix")
        case_exps[0][0] = ~case_exps[0][0];
      case (n)
        0:       ring_cut_exp_old     = case_exps;
        1:       ring_cut_exp_new     = case_exps;
        default: ring_cut_exp_default = case_exps;
      endcase
      if (n == 0)
        ring_cut_syms = case_syms;
      else begin
        bit same;
        same = case_syms.size() == ring_cut_syms.size();
        foreach (case_syms[k])
          same &= case_syms[k] === ring_cut_syms[k];
        check(same, $sformatf("case %s does not carry the symbols of %s", ring_cut_names[n], ring_cut_names[0]));
      end
    end
    foreach (ring_cut_seen[k])
      ring_cut_seen[k] = 0;
    check(ring_cut_cfg[0] != ring_cut_cfg[1] && ring_cut_cfg[1] != CFG_DEFAULT && ring_cut_cfg[2] == CFG_DEFAULT,
          "the ring cut cases do not carry an old, a new and the default configuration");
  endtask

  function automatic bit captured_is(input logic [35:0] expected [$]);
    if (captured.size() != expected.size())
      return 1'b0;
    foreach (expected[k])
      if (captured[k] !== expected[k][32:0])
        return 1'b0;
    return 1'b1;
  endfunction

  // One burst of the ring cut stream; any_whole accepts any of the three
  task automatic run_ring_cut(input bit any_whole, input string label);
    sym_item_t item;
    longint    start;
    int        match;
    check(exp_fifo.size() == 0, $sformatf("%s: words of an earlier case outstanding", label));
    captured.delete();
    capture_on = 1'b1;
    foreach (ring_cut_syms[k]) begin
      item.word      = ring_cut_syms[k];
      item.full_rate = 1'b0;
      item.lone      = 1'b0;
      sym_fifo.push_back(item);
    end
    start = cycle;
    while (captured.size() < ring_cut_exp_default.size() && cycle - start < 20000)
      @(negedge clk);
    wait_cycles(50);
    capture_on = 1'b0;
    match = -1;
    if (any_whole && captured_is(ring_cut_exp_old))
      match = 0;
    else if (any_whole && captured_is(ring_cut_exp_new))
      match = 1;
    else if (captured_is(ring_cut_exp_default))
      match = 2;
    if (verbose || match < 0)
      $display("%s: %0d words, %s", label, captured.size(), (match < 0) ? "no whole configuration" :
               ring_cut_names[match]);
    if (any_whole)
      check(match >= 0, $sformatf("%s decoded with none of the old, new and default configurations", label));
    else
      check(match >= 0, $sformatf("%s decoded with other than the defaults", label));
    if (any_whole)
      ring_cut_seen[(match < 0) ? 3 : match]++;
  endtask

  // Resets placed at every cycle of the transfers between clocks
  task automatic test_reset_sweep();
    logic [22:0] value;
    logic [22:0] other;
    logic [25:0] status;
    real         offset;
    ready_mode = READY_HIGH;
    tap_reset();

    // rst_n across a ring-to-core transfer: the core ends with the ring's value
    for (int step = 0; step < 24; step++) begin
      value      = CFG_DEFAULT;
      value[9:6] = 4'(1 + step % 3);
      value[10]  = 1'b0;
      value[5:0] = 6'($urandom);
      offset     = step * 10.0 + $urandom_range(0, 99) / 100.0;
      update_with_reset(value, offset, 1'b0);
      run_probe(value, 4000, $sformatf("probe after rst_n %0.1f ns into a transfer", offset));
    end

    // ring_rst_n across a ring-to-core transfer. The burst sent at once runs
    // on the value before the update, the value sent or the defaults, whole;
    // the next one runs on the defaults.
    load_ring_cut();
    for (int step = 0; step < 12; step++) begin
      program_ring(ring_cut_cfg[0]);
      offset = step * 20.0 + $urandom_range(0, 99) / 100.0;
      update_with_reset(ring_cut_cfg[1], offset, 1'b1);
      wait_cycles(8 * ((5 * step) % 12));
      run_ring_cut(1'b1, $sformatf("burst just after ring_rst_n %0.1f ns into a transfer", offset));
      ring_idle(12);
      run_ring_cut(1'b0, $sformatf("second burst after ring_rst_n %0.1f ns into a transfer", offset));
      if (step % 2 == 1) begin
        other      = CFG_DEFAULT;
        other[9:6] = 4'd3;
        program_ring(other);
        run_probe(other, 4000, $sformatf("probe after ring_rst_n %0.1f ns into a transfer and an update", offset));
      end
    end
    $display("bursts just after ring_rst_n: %0d on the old value, %0d on the new, %0d on the defaults, %0d on none",
             ring_cut_seen[0], ring_cut_seen[1], ring_cut_seen[2], ring_cut_seen[3]);

    // A second rst_n, or a ring_rst_n, across the resend that follows rst_n
    value      = CFG_DEFAULT;
    value[9:6] = 4'd2;
    program_ring(value);
    for (int step = 0; step < 16; step++) begin
      offset = step * 15.0 + $urandom_range(0, 99) / 100.0;
      clear_of_clk_edges();
      core_reset_now();
      #(offset);
      if (step % 4 == 3) begin
        pulse_ring_reset();
        ring_idle(12);
        run_probe(CFG_DEFAULT, 4000, $sformatf("probe after ring_rst_n %0.1f ns into a resend", offset));
        program_ring(value);
      end else begin
        core_reset_now();
        run_probe(value, 4000, $sformatf("probe after rst_n %0.1f ns into a resend", offset));
      end
    end

    // rst_n and trst_n across a BIST request: no reset may start a run
    value      = CFG_DEFAULT;
    value[9:6] = 4'd1;
    program_ring(value);
    for (int step = 0; step < 20; step++) begin
      offset = (step / 2) * clk_period + $urandom_range(0, 99) / 100.0;
      request_with_reset(offset, step % 2 == 1);
      run_probe(value, 1000, $sformatf("probe after %s %0.1f ns after a BIST request",
                                       (step % 2 == 1) ? "trst_n" : "rst_n", offset));
      read_status(status);
      check(status[0] === 1'b0, "BIST busy after a reset that met its request");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    // Every bench variable is set here, because a random start fills them
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    trst_n       = 1'b1;
    clk          = 1'b0;
    ring_clk     = 1'b0;
    tck          = 1'b0;
    sym_valid    = 1'b0;
    sym_first    = 1'b0;
    sym_last     = 1'b0;
    sym_desc     = '0;
    sym_i        = '0;
    sym_q        = '0;
    dec_ready    = 1'b0;
    ring_sdi     = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    tms          = 1'b1;
    tdi          = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    errors       = 0;
    checks       = 0;
    cycle        = 0;
    watchdog_ns  = 0;
    bench_live   = 1'b0;
    core_reset_seen        = 1'b0;
    core_reset_event       = 1'b0;
    ring_reset_seen        = 1'b0;
    tap_reset_seen         = 1'b0;
    bist_window            = 1'b0;
    ring_edges_after_reset = 0;
    core_release_cycle     = 0;
    previous_ready   = 1'b0;
    previous_valid   = 1'b0;
    previous_taken   = 1'b0;
    previous_last    = 1'b0;
    previous_data    = '0;
    sym_have          = 1'b0;
    sym_wait          = 0;
    sym_abort_request = 1'b0;
    accepted          = 0;
    last_accept_cycle = 0;
    last_accept_valid = 1'b0;
    valid_since       = 0;
    burst_open        = 1'b0;
    burst_length      = 0;
    flush_end         = 0;
    full_rate_failed  = 1'b0;
    stall_seen        = 1'b0;
    burst_start_cycle = 0;
    cut_cycle         = 0;
    lone_accept_cycle = 0;
    lone_accepted     = 1'b0;
    lone_checked      = 0;
    tck_stopped       = 1'b0;
    codeword_symbols  = 512;
    bist_requested    = 1'b0;
    inner_stall_failed = 1'b0;
    ready_mode        = READY_HIGH;
    ready_percent     = 100;
    words_taken       = 0;
    words_matched     = 0;
    in_codeword       = 1'b0;
    cut_scope         = 1'b0;
    taking_cuttable   = 1'b0;
    cut_deadline      = 0;
    cut_closings      = 0;
    capture_on        = 1'b0;
    ready_budget      = 0;
    ring_value        = CFG_DEFAULT;
    ring_sample       = 1'b0;
    tap_sample        = 1'b0;
    tdo_before_rise   = 1'b0;
    dr_capture_cycle  = 0;
    dr_update_cycle   = 0;
    dr_leave_cycle    = 0;
    bist_request_leave = 0;
    bist_window_start = 0;
    bist_window_end   = 0;

    // Options
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("inject=%s", inject))
      inject = "";
    if (!$value$plusargs("clean=%s", clean_case))
      clean_case = "window_w64";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 6.43;
    ring_period = 40.0;
    tck_period  = 50.0;
    void'($urandom(seed));
    $display("test=%s seed=%0d clk=%0.3f ns ring_clk=%0.1f ns tck=%0.1f ns", test_name, seed,
             clk_period, ring_period, tck_period);
    if (inject != "")
      $display("inject=%s", inject);
    if (inject == "nofile")
      clean_case = "missing_case";
    read_fault_plan();

    watchdog_ns = (inject == "watchdog") ? 20000 : 2500000;
    start_clocks();

    // Power-on: every reset at its minimum length, from a random start
    #0.5;
    bench_live = 1'b1;
    pulse_all_resets();
    tap_step(1'b1, 1'b0);
    tap_reset();

    case (test_name)
      "workload":     test_workload();
      "mixed":        test_mixed();
      "framing":      test_case("framing");
      "early":        test_case("early");
      "impulse":      test_impulse();
      "window":       test_window();
      "ring":         test_ring();
      "backpressure": test_backpressure();
      "bist":         test_bist();
      "bist_abort":   test_bist_abort();
      "resets":       test_resets();
      "reset_sweep":  test_reset_sweep();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // Nothing more may come out
    wait_cycles(300);
    check(exp_fifo.size() == 0, $sformatf("%0d expected words never came", exp_fifo.size()));
    finish_run();
  end

endmodule
