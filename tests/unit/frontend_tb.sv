// ============================================================================
// frontend_tb.sv   Front-end testbench against the model's LLR vectors
// ============================================================================

`timescale 1ns / 1ps

module frontend_tb;

  import rhone_pkg::*;

  parameter int NUM_ENGINES = 2;

  localparam int MAX_SYMBOLS = 65536;
  localparam int MAX_BURSTS  = 256;
  localparam int TIMEOUT     = 400000;

  // ==========================================================================
  // Clock, reset and options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clear = 1'b0;

  always #3.215 clk = ~clk;

  string sym_file;
  string cfg_file;
  string llr_file;
  string var_file;
  string word_file;
  int    stall_percent;
  int    decode_cycles;
  int    seed;
  int    clear_at;
  int    hold_at;
  int    hold_length;
  int    full_rate_check;
  int    word_fd;

  logic [47:0] sym_words [MAX_SYMBOLS];
  logic [23:0] cfg_words [MAX_BURSTS];
  logic [18:0] llr_words [MAX_SYMBOLS];
  logic [27:0] var_words [MAX_SYMBOLS];
  int          symbol_burst [MAX_SYMBOLS];

  int symbol_total;
  int llr_total;
  int cfg_total;
  int var_total;
  int burst_seen;

  initial begin
    if (!$value$plusargs("sym=%s", sym_file)) begin
      $fatal(1, "no +sym");
    end
    if (!$value$plusargs("cfg=%s", cfg_file)) begin
      $fatal(1, "no +cfg");
    end
    if (!$value$plusargs("llr=%s", llr_file)) begin
      $fatal(1, "no +llr");
    end
    if (!$value$plusargs("var=%s", var_file)) begin
      var_file = "";
    end
    if (!$value$plusargs("words=%s", word_file)) begin
      word_file = "";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("decode=%d", decode_cycles)) begin
      decode_cycles = 300;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clear_at=%d", clear_at)) begin
      clear_at = 0;
    end
    if (!$value$plusargs("hold_at=%d", hold_at)) begin
      hold_at = 0;
    end
    if (!$value$plusargs("hold_length=%d", hold_length)) begin
      hold_length = 0;
    end
    if (!$value$plusargs("full_rate=%d", full_rate_check)) begin
      full_rate_check = 0;
    end
    void'($urandom(seed));

    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      sym_words[k] = '1;
      llr_words[k] = '1;
      var_words[k] = '1;
    end
    // Bit 23 is never set in a configuration word, so all ones marks a
    // line that the file did not give.
    for (int b = 0; b < MAX_BURSTS; b++) begin
      cfg_words[b] = '1;
    end
    $readmemh(sym_file, sym_words);
    $readmemh(cfg_file, cfg_words);
    $readmemh(llr_file, llr_words);
    if (var_file != "") begin
      $readmemh(var_file, var_words);
    end
    symbol_total = 0;
    while (sym_words[symbol_total] != '1) begin
      symbol_total++;
    end
    llr_total = 0;
    while (llr_words[llr_total] != '1) begin
      llr_total++;
    end
    var_total = 0;
    while (var_words[var_total] != '1) begin
      var_total++;
    end
    if (var_file != "" && var_total != llr_total) begin
      $fatal(1, "%0d variance lines for %0d LLR lines", var_total, llr_total);
    end
    cfg_total = 0;
    while (cfg_total < MAX_BURSTS && cfg_words[cfg_total] != '1) begin
      cfg_total++;
    end
    if (cfg_total == 0) begin
      $fatal(1, "no configuration in %s", cfg_file);
    end

    // Burst of each symbol, for its configuration. Bursts past the last
    // configuration line keep that line.
    burst_seen = -1;
    for (int k = 0; k < symbol_total; k++) begin
      if (sym_words[k][37]) begin
        burst_seen++;
      end
      symbol_burst[k] = (burst_seen < 0) ? 0 : (burst_seen < cfg_total) ? burst_seen : cfg_total - 1;
    end
    if (symbol_total == 0) begin
      $fatal(1, "no symbols in %s", sym_file);
    end
    word_fd = 0;
    if (word_file != "") begin
      word_fd = $fopen(word_file, "w");
    end
    $display("case: %0d symbols, %0d LLR lines, %0d configurations, first %06h", symbol_total, llr_total,
             cfg_total, cfg_words[0]);
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   sym_valid = 1'b0;
  logic                   sym_ready;
  logic                   sym_first = 1'b0;
  logic                   sym_last = 1'b0;
  logic [15:0]            sym_desc = '0;
  logic [9:0]             sym_i = '0;
  logic [9:0]             sym_q = '0;
  cfg_t                   cfg_pending = '0;
  logic                   cfg_seen = 1'b0;
  logic                   fe_hold = 1'b0;
  logic [NUM_ENGINES-1:0] cw_avail;
  logic [NUM_ENGINES-1:0] cw_reserve;
  logic [NUM_ENGINES-1:0] ld_valid;
  logic [NUM_ENGINES-1:0] ld_ready;
  logic [191:0]           ld_data;
  logic [5:0]             ld_col;
  logic                   ld_last;
  ctx_t                   ld_ctx;
  bist_bus_t              bist_bus = '0;
  logic                   history_bist_fail;
  logic                   variance_bist_fail;
  logic                   fe_idle;

  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic        sample_mod;
  logic        slot;
  logic        cmd_symbol;
  logic        cmd_start;
  logic        cmd_context;
  logic        cmd_end_symbol;
  logic        cmd_end_other;
  logic        cmd_end_context;
  logic [5:0]  cmd_window;
  logic        cmd_mod;
  logic [1:0]  cmd_llr_shift;
  logic [5:0]  cmd_impulse_k;
  logic [1:0]  cmd_erase_shift;
  logic [1:0]  context_busy;
  logic [1:0]  flush_done;
  logic        rec_create;
  logic [9:0]  rec_tag;
  logic [3:0]  rec_index;
  logic        rec_mod;
  logic        rec_code;
  logic [1:0]  rec_offset;
  logic        rec_early_term;
  logic [3:0]  rec_iter_limit;
  logic        rec_engine;
  logic        rec_burst_end;
  logic        rec_short;
  logic        rec_closed;
  logic        rec_set_end;
  logic        rec_set_short;
  logic        rec_set_overrun;
  logic        rec_set_closed;
  logic        rec_room;
  logic        input_idle;
  logic        tracker_idle;
  logic        llr_idle;

  logic        tr_valid;
  logic [31:0] tr_sample;
  logic        tr_mod;
  logic [1:0]  tr_llr_shift;
  logic [5:0]  tr_impulse_k;
  logic [1:0]  tr_erase_shift;
  logic        tr_first;
  logic        tr_last;
  logic [15:0] tr_variance;

  logic        llr_valid;
  logic [5:0]  llr0;
  logic [5:0]  llr1;
  logic [5:0]  llr2;
  logic        llr_erased;
  logic        llr_mod;
  logic        llr_first;
  logic        llr_last;

  sym_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_sym_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_desc        (sym_desc),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .cfg_pending     (cfg_pending),
    .cfg_seen        (cfg_seen),
    .fe_hold         (fe_hold),
    .cw_avail        (cw_avail),
    .cw_reserve      (cw_reserve),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_mod      (sample_mod),
    .slot            (slot),
    .cmd_symbol      (cmd_symbol),
    .cmd_start       (cmd_start),
    .cmd_context     (cmd_context),
    .cmd_end_symbol  (cmd_end_symbol),
    .cmd_end_other   (cmd_end_other),
    .cmd_end_context (cmd_end_context),
    .cmd_window      (cmd_window),
    .cmd_mod         (cmd_mod),
    .cmd_llr_shift   (cmd_llr_shift),
    .cmd_impulse_k   (cmd_impulse_k),
    .cmd_erase_shift (cmd_erase_shift),
    .context_busy    (context_busy),
    .flush_done      (flush_done),
    .rec_create      (rec_create),
    .rec_tag         (rec_tag),
    .rec_index       (rec_index),
    .rec_mod         (rec_mod),
    .rec_code        (rec_code),
    .rec_offset      (rec_offset),
    .rec_early_term  (rec_early_term),
    .rec_iter_limit  (rec_iter_limit),
    .rec_engine      (rec_engine),
    .rec_burst_end   (rec_burst_end),
    .rec_short       (rec_short),
    .rec_closed      (rec_closed),
    .rec_set_end     (rec_set_end),
    .rec_set_short   (rec_set_short),
    .rec_set_overrun (rec_set_overrun),
    .rec_set_closed  (rec_set_closed),
    .rec_room        (rec_room),
    .input_idle      (input_idle)
  );

  var_tracker u_var_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_mod         (sample_mod),
    .slot               (slot),
    .cmd_symbol         (cmd_symbol),
    .cmd_start          (cmd_start),
    .cmd_context        (cmd_context),
    .cmd_end_symbol     (cmd_end_symbol),
    .cmd_end_other      (cmd_end_other),
    .cmd_end_context    (cmd_end_context),
    .cmd_window         (cmd_window),
    .cmd_mod            (cmd_mod),
    .cmd_llr_shift      (cmd_llr_shift),
    .cmd_impulse_k      (cmd_impulse_k),
    .cmd_erase_shift    (cmd_erase_shift),
    .context_busy       (context_busy),
    .flush_done         (flush_done),
    .llr_valid          (tr_valid),
    .llr_sample         (tr_sample),
    .llr_mod            (tr_mod),
    .llr_shift          (tr_llr_shift),
    .llr_impulse_k      (tr_impulse_k),
    .llr_erase_shift    (tr_erase_shift),
    .llr_first          (tr_first),
    .llr_last           (tr_last),
    .llr_variance       (tr_variance),
    .bist_bus           (bist_bus),
    .history_bist_fail  (history_bist_fail),
    .variance_bist_fail (variance_bist_fail),
    .tracker_idle       (tracker_idle)
  );

  llr_unit u_llr_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .sample_valid       (tr_valid),
    .sample             (tr_sample),
    .sample_mod         (tr_mod),
    .sample_llr_shift   (tr_llr_shift),
    .sample_impulse_k   (tr_impulse_k),
    .sample_erase_shift (tr_erase_shift),
    .sample_first       (tr_first),
    .sample_last        (tr_last),
    .variance           (tr_variance),
    .llr_valid          (llr_valid),
    .llr0               (llr0),
    .llr1               (llr1),
    .llr2               (llr2),
    .llr_erased         (llr_erased),
    .llr_mod            (llr_mod),
    .llr_first          (llr_first),
    .llr_last           (llr_last),
    .llr_idle           (llr_idle)
  );

  llr_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_llr_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .test_enable     (1'b0),
    .llr_valid       (llr_valid),
    .llr0            (llr0),
    .llr1            (llr1),
    .llr2            (llr2),
    .llr_erased      (llr_erased),
    .llr_mod         (llr_mod),
    .llr_first       (llr_first),
    .llr_last        (llr_last),
    .rec_create      (rec_create),
    .rec_tag         (rec_tag),
    .rec_index       (rec_index),
    .rec_mod         (rec_mod),
    .rec_code        (rec_code),
    .rec_offset      (rec_offset),
    .rec_early_term  (rec_early_term),
    .rec_iter_limit  (rec_iter_limit),
    .rec_engine      (rec_engine),
    .rec_burst_end   (rec_burst_end),
    .rec_short       (rec_short),
    .rec_closed      (rec_closed),
    .rec_set_end     (rec_set_end),
    .rec_set_short   (rec_set_short),
    .rec_set_overrun (rec_set_overrun),
    .rec_set_closed  (rec_set_closed),
    .rec_room        (rec_room),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_data         (ld_data),
    .ld_col          (ld_col),
    .ld_last         (ld_last),
    .ld_ctx          (ld_ctx),
    .input_idle      (input_idle),
    .tracker_idle    (tracker_idle),
    .llr_idle        (llr_idle),
    .fe_idle         (fe_idle)
  );

  // ==========================================================================
  // Engine models: two codeword buffers each, freed after a decode time
  // ==========================================================================

  int reserved [NUM_ENGINES];
  int decoding [NUM_ENGINES][$];
  int load_column [NUM_ENGINES];
  int errors = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || clear) begin
      cw_avail <= '0;
      ld_ready <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        reserved[e] = 0;
        decoding[e].delete();
        load_column[e] = 0;
      end
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (cw_reserve[e]) begin
          if (!cw_avail[e]) begin
            $error("cw_reserve to engine %0d without cw_avail", e);
            errors++;
          end
          reserved[e]++;
        end
        if (ld_valid[e] & ld_ready[e]) begin
          if (reserved[e] == 0) begin
            $error("load to engine %0d without a reserved buffer", e);
            errors++;
          end
          if (int'(ld_col) != load_column[e]) begin
            $error("engine %0d got column %0d, expected %0d", e, ld_col, load_column[e]);
            errors++;
          end
          if (ld_last != (ld_col == 6'd47)) begin
            $error("engine %0d: ld_last %0b at column %0d", e, ld_last, ld_col);
            errors++;
          end
          load_column[e] = ld_last ? 0 : load_column[e] + 1;
          if (ld_last) begin
            reserved[e]--;
            decoding[e].push_back(decode_cycles);
          end
        end
        for (int b = 0; b < decoding[e].size(); b++) begin
          decoding[e][b]--;
        end
        while (decoding[e].size() > 0 && decoding[e][0] <= 0) begin
          void'(decoding[e].pop_front());
        end
        cw_avail[e] <= (reserved[e] + decoding[e].size()) < 2;
        ld_ready[e] <= (reserved[e] > 0) && ($urandom_range(99) >= stall_percent);
      end
    end
  end

  // Transfers for the word check
  logic clear_d1 = 1'b0;

  always @(posedge clk) begin
    clear_d1 <= clear;
    if (clear && !clear_d1 && word_fd != 0) begin
      $fdisplay(word_fd, "CLEAR");
    end
    if (rst_n && !clear && word_fd != 0) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (ld_valid[e] & ld_ready[e]) begin
          $fdisplay(word_fd, "%0d %0d %0d %048h %09h", e, ld_col, ld_last, ld_data, ld_ctx);
        end
      end
    end
  end

  // ==========================================================================
  // Symbol source
  // ==========================================================================

  int          cycle = 0;
  int          next_symbol = 0;
  int          gap_left = -1;
  logic        source_done = 1'b0;

  // Framing of the accepted symbols, to know which ones are taken
  logic        burst_open = 1'b0;
  int          burst_number = -1;
  int          burst_taken = 0;
  int          burst_capacity = 0;
  int          taken_total = 0;
  int          taken_cycle [MAX_SYMBOLS];
  int          taken_accepted [MAX_SYMBOLS];
  int          accepted_cycle [MAX_SYMBOLS];
  logic        accepted_last [MAX_SYMBOLS];

  // The configuration of the symbol's burst, as the ring would have left it
  // pending before the burst's first symbol
  task automatic present(int k);
    cfg_pending <= cfg_t'(cfg_words[symbol_burst[k]][22:0]);
    sym_valid <= 1'b1;
    sym_first <= sym_words[k][37];
    sym_last  <= sym_words[k][36];
    sym_desc  <= sym_words[k][35:20];
    sym_i     <= sym_words[k][19:10];
    sym_q     <= sym_words[k][9:0];
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (clear) begin
      // The case starts again after a clear
      sym_valid      <= 1'b0;
      source_done    <= 1'b0;
      next_symbol    = 0;
      gap_left       = -1;
      burst_open     = 1'b0;
      burst_number   = -1;
      taken_total    = 0;
    end else if (rst_n && !source_done) begin
      if (sym_valid && sym_ready) begin
        // Acceptance of symbol next_symbol
        logic [47:0] w;
        w = sym_words[next_symbol];
        if (w[37]) begin
          burst_open     = 1'b1;
          burst_number   = burst_number + 1;
          burst_taken    = 0;
          burst_capacity = (int'(w[25:22]) + 1) * (w[20] ? 512 : 768);
        end
        if (burst_open && burst_taken < burst_capacity) begin
          taken_cycle[taken_total]    = cycle;
          taken_accepted[taken_total] = next_symbol;
          taken_total++;
          burst_taken++;
        end
        if (w[36]) begin
          burst_open = 1'b0;
        end
        accepted_cycle[next_symbol] = cycle;
        accepted_last[next_symbol]  = w[36];
        next_symbol = next_symbol + 1;
        if (next_symbol >= symbol_total) begin
          sym_valid   <= 1'b0;
          source_done <= 1'b1;
        end else if (sym_words[next_symbol][47:40] == '0) begin
          present(next_symbol);
        end else begin
          sym_valid <= 1'b0;
          gap_left  = int'(sym_words[next_symbol][47:40]) - 1;
        end
      end else if (!sym_valid) begin
        if (gap_left < 0) begin
          gap_left = int'(sym_words[next_symbol][47:40]);
        end
        if (gap_left == 0) begin
          present(next_symbol);
        end else begin
          gap_left = gap_left - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Handshake rule
  logic ready_d1 = 1'b0;

  always @(posedge clk) begin
    ready_d1 <= sym_ready;
    if (ready_d1 && sym_ready) begin
      $error("sym_ready high in two consecutive cycles");
      errors++;
    end
    if (!cfg_seen && sym_ready) begin
      $error("sym_ready high before the configuration arrived");
      errors++;
    end
  end

  // LLRs against the model
  int llr_count = 0;
  int llr_cycle [MAX_SYMBOLS];
  int mismatches = 0;

  always @(posedge clk) begin
    if (clear) begin
      llr_count = 0;
    end else if (rst_n && llr_valid) begin
      logic [18:0] got;
      got = {llr_erased, llr2, llr1, llr0};
      if (llr_count >= llr_total) begin
        $error("LLR %0d beyond the %0d expected", llr_count, llr_total);
        errors++;
      end else if (got !== llr_words[llr_count]) begin
        if (mismatches < 10) begin
          $error("LLR %0d: got %05h, expected %05h", llr_count, got, llr_words[llr_count]);
        end
        mismatches++;
      end
      llr_cycle[llr_count] = cycle;
      llr_count++;
    end
  end

  // Energies and variances against the model
  // The variance reaches the LLR unit five cycles after its sample.
  int energy_count = 0;
  int variance_count = 0;
  int variance_mismatches = 0;

  always @(posedge clk) begin
    if (clear) begin
      energy_count   = 0;
      variance_count = 0;
    end else if (rst_n && var_file != "") begin
      if (tr_valid) begin
        if (energy_count < var_total && tr_sample[11:0] !== var_words[energy_count][27:16]) begin
          if (variance_mismatches < 10) begin
            $error("energy %0d: got %03h, expected %03h", energy_count, tr_sample[11:0],
                   var_words[energy_count][27:16]);
          end
          variance_mismatches++;
        end
        energy_count++;
      end
      if (u_var_tracker.llr_pipe[u_var_tracker.VARIANCE_DELAY]) begin
        if (variance_count < var_total && tr_variance !== var_words[variance_count][15:0]) begin
          if (variance_mismatches < 10) begin
            $error("variance %0d: got %04h, expected %04h", variance_count, tr_variance,
                   var_words[variance_count][15:0]);
          end
          variance_mismatches++;
        end
        variance_count++;
      end
    end
  end

  // ==========================================================================
  // Memory ports
  // ==========================================================================

  // Each macro port takes one access a cycle. The tracker gives it to one
  // requester in slot cycles and to another in decode cycles, so a second
  // request in a cycle, or a request in the other requester's cycle, is an
  // access that the port cannot make.
  string port_name [4] = '{"history A", "history B", "variance A", "variance B"};
  int    port_errors = 0;

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      int asked [4];
      int served [4];

      asked[0]  = int'(u_var_tracker.llr_step) + int'(u_var_tracker.leave_d1[0]);
      served[0] = slot ? int'(u_var_tracker.llr_step) : int'(u_var_tracker.leave_d1[0]);
      asked[1]  = int'(u_var_tracker.write_pipe[u_var_tracker.ENERGY_DELAY+1]) + int'(u_var_tracker.leave_d1[1]);
      served[1] = slot ? int'(u_var_tracker.write_pipe[u_var_tracker.ENERGY_DELAY+1]) : int'(u_var_tracker.leave_d1[1]);
      asked[2]  = int'(u_var_tracker.var_new[0]) + int'(u_var_tracker.llr_pipe[u_var_tracker.ENERGY_DELAY]);
      served[2] = slot ? int'(u_var_tracker.var_new[0]) : int'(u_var_tracker.llr_pipe[u_var_tracker.ENERGY_DELAY]);
      asked[3]  = int'(u_var_tracker.var_new[1]);
      served[3] = slot ? int'(u_var_tracker.var_new[1]) : 0;
      for (int port = 0; port < 4; port++) begin
        if (asked[port] > 1) begin
          if (port_errors < 10) begin
            $error("%s port asked for %0d accesses in one cycle", port_name[port], asked[port]);
          end
          port_errors++;
          errors++;
        end else if (asked[port] != served[port]) begin
          if (port_errors < 10) begin
            $error("%s port asked in the other requester's cycle", port_name[port]);
          end
          port_errors++;
          errors++;
        end
      end
    end
  end

  // Accesses per slot at the macro pins: a slot's requests reach them in
  // its decode cycle and the next slot cycle.
  int slot_history_reads = 0;
  int slot_history_writes = 0;
  int slot_variance_reads = 0;
  int slot_variance_writes = 0;
  int most_history_reads = 0;
  int most_history_writes = 0;
  int most_variance_reads = 0;
  int most_variance_writes = 0;
  int full_history_slots = 0;
  int full_variance_slots = 0;
  int overlap_slots = 0;
  int total_history_reads = 0;
  int total_history_writes = 0;
  int total_variance_reads = 0;
  int total_variance_writes = 0;

  always @(posedge clk) begin
    if (clear) begin
      total_history_reads   = 0;
      total_history_writes  = 0;
      total_variance_reads  = 0;
      total_variance_writes = 0;
    end else if (rst_n) begin
      int history_reads;
      int history_writes;
      int variance_reads;
      int variance_writes;

      history_reads   = int'(u_var_tracker.history_a_men & u_var_tracker.history_a_ren)
                      + int'(u_var_tracker.history_b_men & u_var_tracker.history_b_ren);
      history_writes  = int'(u_var_tracker.history_b_men & u_var_tracker.history_b_wen);
      variance_reads  = int'(u_var_tracker.variance_a_men & u_var_tracker.variance_a_ren);
      variance_writes = int'(u_var_tracker.variance_a_men & u_var_tracker.variance_a_wen)
                      + int'(u_var_tracker.variance_b_men & u_var_tracker.variance_b_wen);
      total_history_reads   += history_reads;
      total_history_writes  += history_writes;
      total_variance_reads  += variance_reads;
      total_variance_writes += variance_writes;

      if (!slot) begin
        slot_history_reads   = history_reads;
        slot_history_writes  = history_writes;
        slot_variance_reads  = variance_reads;
        slot_variance_writes = variance_writes;
      end else begin
        slot_history_reads   += history_reads;
        slot_history_writes  += history_writes;
        slot_variance_reads  += variance_reads;
        slot_variance_writes += variance_writes;
        if (slot_history_reads > 3 || slot_history_writes > 1) begin
          $error("history took %0d reads and %0d writes in one slot", slot_history_reads, slot_history_writes);
          errors++;
        end
        if (slot_variance_reads > 1 || slot_variance_writes > 2) begin
          $error("variance took %0d reads and %0d writes in one slot", slot_variance_reads, slot_variance_writes);
          errors++;
        end
        most_history_reads   = (slot_history_reads > most_history_reads) ? slot_history_reads : most_history_reads;
        most_history_writes  = (slot_history_writes > most_history_writes) ? slot_history_writes : most_history_writes;
        most_variance_reads  = (slot_variance_reads > most_variance_reads) ? slot_variance_reads : most_variance_reads;
        most_variance_writes = (slot_variance_writes > most_variance_writes) ? slot_variance_writes
                                                                             : most_variance_writes;
        if (slot_history_reads == 3 && slot_history_writes == 1) begin
          full_history_slots++;
        end
        if (slot_variance_reads == 1 && slot_variance_writes == 2) begin
          full_variance_slots++;
        end
        if (u_var_tracker.context_busy == 2'b11) begin
          overlap_slots++;
        end
      end
    end
  end

  // Clear: every enable low and the front end idle once it has taken effect
  int clear_cycles = 0;
  int hold_cycles = 0;

  always @(posedge clk) begin
    clear_cycles <= clear ? clear_cycles + 1 : 0;
    hold_cycles  <= fe_hold ? hold_cycles + 1 : 0;
    if (clear_cycles >= 1) begin
      if (sym_ready || llr_valid || ld_valid != '0 || cw_reserve != '0) begin
        $error("activity while clear is high");
        errors++;
      end
      if (u_var_tracker.history_a_men || u_var_tracker.history_b_men
          || u_var_tracker.variance_a_men || u_var_tracker.variance_b_men) begin
        $error("memory enable high while clear is high");
        errors++;
      end
    end
    if (clear_cycles >= 3 && !fe_idle) begin
      $error("fe_idle low while clear is high");
      errors++;
    end
    if (hold_cycles >= 1 && sym_ready) begin
      $error("sym_ready high while fe_hold is high");
      errors++;
    end
  end

  // Coverage of the unusual paths
  int cover_pending = 0;
  int cover_end_other = 0;
  int cover_short_hold = 0;
  int cover_overrun = 0;
  int cover_padding = 0;
  int cover_var_new = 0;
  int cover_var_prev = 0;
  int cover_var_memory = 0;

  always @(posedge clk) begin
    if (rst_n && !clear) begin
      logic context_id;

      if (u_sym_input.pending) begin
        cover_pending++;
      end
      if (u_sym_input.cmd_end_other) begin
        cover_end_other++;
      end
      if (u_sym_input.short_hold != '0) begin
        cover_short_hold++;
      end
      if (u_sym_input.rec_set_overrun) begin
        cover_overrun++;
      end
      if (u_llr_dispatch.padding && u_llr_dispatch.load) begin
        cover_padding++;
      end
      if (u_var_tracker.llr_pipe[u_var_tracker.VARIANCE_DELAY]) begin
        context_id = u_var_tracker.bypass_context;
        if (u_var_tracker.var_match[context_id]) begin
          cover_var_new++;
        end else if (u_var_tracker.prev_match[context_id]) begin
          cover_var_prev++;
        end else begin
          cover_var_memory++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence and latency
  // ==========================================================================

  initial begin
    int idle_cycles;
    int latency;
    int worst_full;
    int worst_any;
    int full_count;
    int throttles;
    logic full_rate;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    cfg_seen = 1'b1;

    fork
      if (hold_at > 0) begin
        wait (cycle >= hold_at);
        @(negedge clk);
        fe_hold = 1'b1;
        repeat (hold_length) @(negedge clk);
        fe_hold = 1'b0;
      end
      if (clear_at > 0) begin
        wait (cycle >= clear_at);
        @(negedge clk);
        clear = 1'b1;
        repeat (8) @(negedge clk);
        clear = 1'b0;
      end
    join_none

    idle_cycles = 0;
    while (idle_cycles < 300 && cycle < TIMEOUT) begin
      @(posedge clk);
      if (source_done && fe_idle && !clear && cycle > clear_at) begin
        idle_cycles++;
      end else begin
        idle_cycles = 0;
      end
    end
    if (cycle >= TIMEOUT) begin
      $error("time-out with %0d of %0d symbols sent", next_symbol, symbol_total);
      errors++;
    end

    if (llr_count != llr_total) begin
      $error("%0d LLRs out, %0d expected", llr_count, llr_total);
      errors++;
    end
    if (taken_total != llr_total) begin
      $error("%0d symbols taken by the framing, %0d LLRs expected", taken_total, llr_total);
      errors++;
    end

    // Latency of each taken symbol. It counts as full rate when the next 64
    // symbols, up to one with sym_last, were accepted every two cycles.
    worst_full = 0;
    worst_any  = 0;
    full_count = 0;
    for (int k = 0; k < llr_count && k < taken_total; k++) begin
      int a;
      latency = llr_cycle[k] - taken_cycle[k];
      full_rate = 1'b1;
      a = taken_accepted[k];
      for (int j = a + 1; j <= a + 64 && j < next_symbol; j++) begin
        if (accepted_last[j-1]) begin
          break;
        end
        if (accepted_cycle[j] - accepted_cycle[j-1] != 2) begin
          full_rate = 1'b0;
        end
      end
      if (latency > worst_any) begin
        worst_any = latency;
      end
      if (full_rate) begin
        full_count++;
        if (latency > worst_full) begin
          worst_full = latency;
        end
      end
    end

    // Full rate: every symbol without a gap of its own is accepted two
    // cycles after the one before it
    throttles = 0;
    for (int k = 1; k < next_symbol; k++) begin
      if (sym_words[k][47:40] == '0 && accepted_cycle[k] - accepted_cycle[k-1] != 2) begin
        if (full_rate_check != 0 && throttles < 5) begin
          $error("symbol %0d accepted %0d cycles after the one before", k, accepted_cycle[k] - accepted_cycle[k-1]);
        end
        throttles++;
      end
    end
    if (full_rate_check != 0 && throttles != 0) begin
      errors++;
    end
    if (var_file != "" && (energy_count != var_total || variance_count != var_total)) begin
      $error("%0d energies and %0d variances out, %0d expected", energy_count, variance_count, var_total);
      errors++;
    end

    $display("LATENCY full_rate_max %0d any_max %0d full_rate_symbols %0d", worst_full, worst_any, full_count);
    $display("THROTTLE %0d", throttles);
    $display("ACCESSES history_reads %0d history_writes %0d variance_reads %0d variance_writes %0d",
             total_history_reads, total_history_writes, total_variance_reads, total_variance_writes);
    $display("VARIANCE %0d compared, %0d mismatches", variance_count, variance_mismatches);
    $display("PORTS history_reads %0d history_writes %0d variance_reads %0d variance_writes %0d full_history_slots %0d full_variance_slots %0d overlap_slots %0d errors %0d",
             most_history_reads, most_history_writes, most_variance_reads, most_variance_writes,
             full_history_slots, full_variance_slots, overlap_slots, port_errors);
    $display("LLRS %0d compared, %0d mismatches", llr_count, mismatches);
    $display("COVER pending %0d end_other %0d short_hold %0d overrun %0d padding %0d var_new %0d var_prev %0d var_memory %0d",
             cover_pending, cover_end_other, cover_short_hold, cover_overrun, cover_padding,
             cover_var_new, cover_var_prev, cover_var_memory);
    if (word_fd != 0) begin
      $fclose(word_fd);
    end
    if (errors == 0 && mismatches == 0 && variance_mismatches == 0) begin
      $display("FRONTEND PASS");
    end else begin
      $display("FRONTEND FAIL (%0d errors, %0d mismatches, %0d variance mismatches)", errors, mismatches,
               variance_mismatches);
    end
    $finish;
  end

endmodule
