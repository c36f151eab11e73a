// ============================================================================
// engine_tb.sv   Unit testbench of the decoding engine
// ============================================================================

module engine_tb;

  localparam int MAX_WORDS    = 4096;
  localparam int MAX_CODEWORD = 64;
  localparam int WATCHDOG     = 400000;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n;
  logic clear;

  always #5 clk = ~clk;

  logic                 cw_avail;
  logic                 cw_reserve;
  logic                 ld_valid;
  logic                 ld_ready;
  logic [191:0]         ld_data;
  logic [5:0]           ld_col;
  logic                 ld_last;
  rhone_pkg::ctx_t      ld_ctx;
  logic                 ob_valid;
  logic                 ob_ready;
  logic [31:0]          ob_data;
  logic                 ob_last;
  logic                 busy;
  rhone_pkg::bist_bus_t bist_bus;
  logic [9:0]           bist_fail;

  ldpc_engine #(
    .ENGINE_ID (0)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .test_enable (1'b0),
    .cw_avail    (cw_avail),
    .cw_reserve  (cw_reserve),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_col      (ld_col),
    .ld_last     (ld_last),
    .ld_ctx      (ld_ctx),
    .ob_valid    (ob_valid),
    .ob_ready    (ob_ready),
    .ob_data     (ob_data),
    .ob_last     (ob_last),
    .busy        (busy),
    .bist_bus    (bist_bus),
    .bist_fail   (bist_fail)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  logic [191:0] vector_in  [MAX_WORDS];
  logic [31:0]  vector_out [MAX_WORDS];

  int         codewords = 0;
  logic [7:0] config_of [MAX_CODEWORD];
  int         in_base   [MAX_CODEWORD];
  int         out_base  [MAX_CODEWORD];
  int         out_words [MAX_CODEWORD];
  int         expected_total = 0;

  string case_name;
  string in_file;
  string out_file;
  int    corrupt_word = -1;
  int    load_gap = 0;
  int    ready_percent = 100;
  int    seed = 1;
  string interrupt = "none";
  int    expect_hazard = 0;

  function automatic int info_words(input logic [7:0] config_byte);
    return config_byte[7] ? ldpc_code_pkg::INFO_WORDS_R34 : ldpc_code_pkg::INFO_WORDS_R12;
  endfunction

  // Serial CRC-16 of the specification, bit 0 of each word first
  function automatic logic [15:0] crc_of_words(input int base, input int count);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int w = 0; w < count; w++) begin
      for (int b = 0; b < 32; b++) begin
        feedback = crc[15] ^ vector_out[base + w][b];
        crc      = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h1021;
        end
      end
    end
    return crc;
  endfunction

  // Built-in case: codewords of the all-zero codeword with positive LLRs
  task automatic build_zero_case(input int count, input logic force_limit, input logic [3:0] limit);
    int          in_position;
    int          out_position;
    int          state;
    logic [7:0]  config_byte;
    logic [3:0]  iterations;
    logic [5:0]  llr;
    logic        early;
    in_position  = 0;
    out_position = 0;
    state        = seed;
    for (int k = 0; k < count; k++) begin
      config_byte[7]   = k[0];
      early            = force_limit ? 1'b0 : !k[1];
      config_byte[6]   = early;
      config_byte[5:2] = force_limit ? limit : 4'((k * 5) % 16);
      config_byte[1:0] = 2'(k % 4);
      config_of[k]     = config_byte;
      in_base[k]       = in_position + 1;
      vector_in[in_position] = {184'd0, config_byte};
      in_position++;
      for (int c = 0; c < 48; c++) begin
        for (int r = 0; r < 32; r++) begin
          state = state * 1103515245 + 12345;
          llr   = 6'(1 + ((state >>> 16) & 32'h7FFF) % 31);
          vector_in[in_position][6*r +: 6] = llr;
        end
        in_position++;
      end
      out_base[k]  = out_position;
      out_words[k] = info_words(config_byte);
      for (int w = 0; w < out_words[k]; w++) begin
        vector_out[out_position] = 32'd0;
        out_position++;
      end
      iterations = (config_byte[5:2] == 4'd0) ? 4'd1 : config_byte[5:2];
      if (early) begin
        iterations = 4'd1;
      end
      vector_out[out_position] = {26'd0, iterations, early, crc_of_words(out_base[k], out_words[k]) == 16'h0000};
      out_position++;
    end
    codewords      = count;
    expected_total = out_position;
  endtask

  task automatic read_case_files();
    int in_position;
    int out_position;
    $readmemh(in_file, vector_in);
    $readmemh(out_file, vector_out);
    in_position  = 0;
    out_position = 0;
    while (1) begin
      if (in_position >= MAX_WORDS - 49 || codewords >= MAX_CODEWORD) begin
        $error("no terminator in %s", in_file);
        errors++;
        break;
      end
      if ($isunknown(vector_in[in_position])) begin
        $error("%s ends without a terminator", in_file);
        errors++;
        break;
      end
      if (vector_in[in_position] == {192{1'b1}}) begin
        break;
      end
      config_of[codewords] = vector_in[in_position][7:0];
      in_base[codewords]   = in_position + 1;
      out_base[codewords]  = out_position;
      out_words[codewords] = info_words(vector_in[in_position][7:0]);
      out_position += out_words[codewords] + 1;
      in_position  += 49;
      codewords++;
    end
    if ($isunknown(vector_out[out_position]) || vector_out[out_position] != 32'hFFFFFFFF) begin
      $error("%s does not match %s in length", out_file, in_file);
      errors++;
    end
    if (codewords == 0) begin
      $error("%s holds no codeword", in_file);
      errors++;
    end
    expected_total = out_position;
  endtask

  // The Q FIFO must hold the largest layer and the circulants issued in the
  // cycles before that layer's first write-back, or the reads slow down.
  task automatic check_queue_depth();
    int size;
    int largest;
    logic [16:0] item;
    largest = 0;
    for (int code = 0; code < 2; code++) begin
      size = 0;
      for (int i = 0; i < (code == 1 ? ldpc_code_pkg::CIRC_COUNT_R34 : ldpc_code_pkg::CIRC_COUNT_R12); i++) begin
        item = ldpc_code_pkg::schedule_entry(code[0], 8'(i));
        size++;
        if (item[16]) begin
          largest = (size > largest) ? size : largest;
          size = 0;
        end
      end
    end
    $display("largest layer %0d circulants, Q FIFO %0d entries", largest, dut.Q_DEPTH);
    if (dut.Q_DEPTH < largest + dut.READ_TO_WRITE - 1) begin
      $error("Q FIFO of %0d entries is short for layers of %0d circulants", dut.Q_DEPTH, largest);
      errors++;
    end
  endtask

  // Context of codeword k: fields the engine must copy into the status word
  function automatic rhone_pkg::ctx_t context_of(input int k);
    rhone_pkg::ctx_t ctx;
    ctx.erasures   = 7'((k * 37 + 5) % 128);
    ctx.tag        = 10'((k * 613 + 77) % 1024);
    ctx.index      = 4'(k % 16);
    ctx.burst_end  = k[0];
    ctx.overrun    = k[1];
    ctx.short_cw   = k[2];
    ctx.mod_8psk   = !k[0];
    ctx.code_r34   = config_of[k][7];
    ctx.offset     = config_of[k][1:0];
    ctx.early_term = config_of[k][6];
    ctx.iter_limit = config_of[k][5:2];
    return ctx;
  endfunction

  // ==========================================================================
  // Reservation and load drivers
  // ==========================================================================

  int   reserve_cycle [MAX_CODEWORD];
  int   reserved = 0;
  logic loads_done = 1'b0;
  logic checking = 1'b0;

  task automatic reserve_one();
    @(negedge clk);
    while (!cw_avail) begin
      @(negedge clk);
    end
    cw_reserve = 1'b1;
    @(negedge clk);
    cw_reserve = 1'b0;
  endtask

  task automatic load_one(input int k);
    for (int c = 0; c < 48; c++) begin
      ld_valid = 1'b1;
      ld_data  = vector_in[in_base[k] + c];
      ld_col   = 6'(c);
      ld_last  = (c == 47);
      ld_ctx   = (c == 47) ? context_of(k) : 'x;
      @(posedge clk);
      while (!ld_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
      ld_valid = 1'b0;
      ld_data  = 'x;
      ld_col   = 'x;
      ld_last  = 1'b0;
      repeat (load_gap) @(negedge clk);
    end
  endtask

  // Two codewords in, then a clear or a reset in the middle of decoding
  task automatic interrupt_decoding();
    reserve_one();
    reserve_one();
    load_one(0);
    load_one(1);
    wait (dut.decoding);
    repeat (60) @(negedge clk);
    if (interrupt == "reset") begin
      rst_n = 1'b0;
    end else begin
      clear = 1'b1;
    end
    repeat (6) @(negedge clk);
    if (cw_avail || ld_ready || ob_valid || busy) begin
      $error("interrupted engine: cw_avail %0b ld_ready %0b ob_valid %0b busy %0b", cw_avail, ld_ready, ob_valid, busy);
      errors++;
    end
    rst_n = 1'b1;
    clear = 1'b0;
  endtask

  // No memory enable while clear is high, from its second cycle on
  logic clear_seen = 1'b0;

  always @(posedge clk) begin
    clear_seen <= clear;
    if (clear && clear_seen) begin
      if (dut.post_a_men || dut.post_b_men || dut.edge_a_men || dut.edge_b_men) begin
        $error("memory enable while clear is high");
        errors++;
      end
    end
  end

  initial begin
    rst_n      = 1'b0;
    clear      = 1'b0;
    cw_reserve = 1'b0;
    ld_valid   = 1'b0;
    ld_data    = '0;
    ld_col     = '0;
    ld_last    = 1'b0;
    ld_ctx     = '0;
    bist_bus   = '0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "zero";
    end
    if (!$value$plusargs("in=%s", in_file)) begin
      in_file = {"tests/cases/eng_", case_name, ".in"};
    end
    if (!$value$plusargs("out=%s", out_file)) begin
      out_file = {"tests/cases/eng_", case_name, ".out"};
    end
    void'($value$plusargs("corrupt=%d", corrupt_word));
    void'($value$plusargs("load_gap=%d", load_gap));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("interrupt=%s", interrupt));
    void'($value$plusargs("expect_hazard=%d", expect_hazard));

    if (case_name == "zero") begin
      build_zero_case(8, 1'b0, 4'd0);
    end else if (case_name == "budget") begin
      build_zero_case(8, 1'b1, 4'd8);
    end else begin
      read_case_files();
    end
    if (corrupt_word >= 0 && corrupt_word < expected_total) begin
      vector_out[corrupt_word] = vector_out[corrupt_word] ^ 32'h1;
    end
    $display("case %s: %0d codewords, %0d output words", case_name, codewords, expected_total);
    check_queue_depth();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (interrupt != "none") begin
      interrupt_decoding();
    end
    checking = 1'b1;

    // The next buffer is reserved as soon as one is free, ahead of its load
    fork
      begin
        for (int k = 0; k < codewords; k++) begin
          reserve_one();
          reserve_cycle[k] = cycle;
          reserved++;
        end
      end
      begin
        for (int k = 0; k < codewords; k++) begin
          wait (reserved > k);
          load_one(k);
        end
      end
    join
    loads_done = 1'b1;
  end

  // No unknown control output after reset, and no unknown word offered
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({cw_avail, ld_ready, ob_valid, busy, bist_fail})) begin
        $error("unknown control output");
        errors++;
      end
      if (ob_valid && $isunknown({ob_data, ob_last})) begin
        $error("unknown output word");
        errors++;
      end
    end
  end

  // A buffer is offered only while fewer than two are taken
  int freed = 0;

  always @(posedge clk) begin
    if (checking && dut.unload_finish) begin
      freed++;
    end
    if (checking && cw_avail && reserved - freed >= 2) begin
      $error("cw_avail with both buffers taken");
      errors++;
    end
  end

  // Output backpressure
  int ready_state = 7;

  always @(negedge clk) begin
    ready_state = ready_state * 1103515245 + 12345 + seed;
    ob_ready    = (((ready_state >>> 16) & 32'h7FFF) % 100) < ready_percent;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int received = 0;
  int codeword_out = 0;
  int word_in_codeword = 0;
  int status_cycle [MAX_CODEWORD];
  int start_cycle  [MAX_CODEWORD];
  int finish_cycle [MAX_CODEWORD];
  int started = 0;
  int finished = 0;

  always @(posedge clk) begin
    if (checking && rst_n && ob_valid && ob_ready) begin
      if (received >= expected_total) begin
        $error("extra output word %08h", ob_data);
        errors++;
      end else begin
        logic [31:0] expected;
        logic        is_status;
        rhone_pkg::ctx_t ctx;
        expected  = vector_out[received];
        is_status = word_in_codeword == out_words[codeword_out];
        if (ob_last != is_status) begin
          $error("codeword %0d word %0d: ob_last %0b", codeword_out, word_in_codeword, ob_last);
          errors++;
        end
        if (is_status) begin
          ctx = context_of(codeword_out);
          if (ob_data[5:0] !== expected[5:0]) begin
            $error("codeword %0d status: crc_ok %0b converged %0b iterations %0d, expected %0b %0b %0d",
                   codeword_out, ob_data[0], ob_data[1], ob_data[5:2], expected[0], expected[1], expected[5:2]);
            errors++;
          end
          if (ob_data[31:6] !== {ctx.erasures, ctx.tag, ctx.index, ctx.burst_end, ctx.overrun,
                                 ctx.short_cw, ctx.mod_8psk, ctx.code_r34}) begin
            $error("codeword %0d status context %07h", codeword_out, ob_data[31:6]);
            errors++;
          end
          status_cycle[codeword_out] = cycle;
          $display("codeword %0d: code %s limit %0d early %0b offset %0d -> crc_ok %0b converged %0b iterations %0d",
                   codeword_out, config_of[codeword_out][7] ? "r34" : "r12", config_of[codeword_out][5:2],
                   config_of[codeword_out][6], config_of[codeword_out][1:0], ob_data[0], ob_data[1], ob_data[5:2]);
          codeword_out++;
          word_in_codeword = 0;
        end else begin
          if (ob_data !== expected) begin
            $error("codeword %0d word %0d: %08h, expected %08h", codeword_out, word_in_codeword, ob_data, expected);
            errors++;
          end
          word_in_codeword++;
        end
      end
      received++;
    end
  end

  // Decoding time of each codeword, from the start to the last write-back
  always @(posedge clk) begin
    if (checking && rst_n && dut.decode_start) begin
      start_cycle[started] = cycle;
      started++;
    end
    if (checking && rst_n && dut.finish) begin
      finish_cycle[finished] = cycle;
      finished++;
    end
  end

  // ==========================================================================
  // Memory access rules and read-to-write timing
  // ==========================================================================

  // A read and a write of one address in one cycle return undefined data
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.post_a_men && dut.post_b_men && dut.post_a_addr == dut.post_b_addr) begin
        $error("posterior address %0d read and written in one cycle", dut.post_a_addr);
        errors++;
      end
      if (dut.edge_a_men && dut.edge_b_men && dut.edge_a_addr == dut.edge_b_addr) begin
        $error("edge address %0d read and written in one cycle", dut.edge_a_addr);
        errors++;
      end
    end
  end

  // Reads and write-backs of one codeword follow the schedule in the same
  // order, so the n-th write-back belongs to the n-th read.
  int read_cycle_of  [8192];
  int reads_seen = 0;
  int writes_seen = 0;
  int last_write_of  [64];
  int last_read_of_layer = 0;
  int min_read_to_write = 1 << 30;
  int min_write_to_read = 1 << 30;
  logic [16:0] write_entry;
  logic [16:0] read_entry;
  logic        previous_layer_end = 1'b1;

  always @(posedge clk) begin
    if (rst_n && dut.decode_start) begin
      reads_seen  = 0;
      writes_seen = 0;
      previous_layer_end = 1'b1;
      for (int c = 0; c < 64; c++) begin
        last_write_of[c] = -1;
      end
    end
    if (rst_n && dut.stage_valid[1]) begin
      read_entry = ldpc_code_pkg::schedule_entry(dut.decode_code, 8'(reads_seen % (int'(dut.circulant_last) + 1)));
      if (read_entry[15:10] != dut.post_a_addr[5:0]) begin
        $error("read %0d of column %0d, schedule says %0d", reads_seen, dut.post_a_addr[5:0], read_entry[15:10]);
        errors++;
      end
      if (last_write_of[read_entry[15:10]] >= 0) begin
        if (cycle - last_write_of[read_entry[15:10]] < min_write_to_read) begin
          min_write_to_read = cycle - last_write_of[read_entry[15:10]];
        end
      end
      read_cycle_of[reads_seen % 8192] = cycle;
      reads_seen++;
    end
    if (rst_n && dut.wb_valid) begin
      write_entry = ldpc_code_pkg::schedule_entry(dut.decode_code, 8'(writes_seen % (int'(dut.circulant_last) + 1)));
      if (write_entry[15:10] != dut.post_b_addr[5:0]) begin
        $error("write-back %0d of column %0d, schedule says %0d", writes_seen, dut.post_b_addr[5:0], write_entry[15:10]);
        errors++;
      end
      if (previous_layer_end) begin
        // first write of a layer: its last read is the one before the next layer's reads
        last_read_of_layer = writes_seen;
        while (!ldpc_code_pkg::schedule_entry(dut.decode_code, 8'(last_read_of_layer % (int'(dut.circulant_last) + 1)))[16]) begin
          last_read_of_layer++;
        end
        if (cycle - read_cycle_of[last_read_of_layer % 8192] < min_read_to_write) begin
          min_read_to_write = cycle - read_cycle_of[last_read_of_layer % 8192];
        end
      end
      previous_layer_end = write_entry[16];
      last_write_of[write_entry[15:10]] = cycle;
      writes_seen++;
    end
  end

  // ==========================================================================
  // Stall coverage
  // ==========================================================================

  int hazard_stalls = 0;
  int unload_stalls = 0;
  int queue_stalls  = 0;
  int layer_stalls  = 0;
  int load_delays   = 0;

  always @(posedge clk) begin
    if (checking && rst_n && dut.decoding && dut.entry_valid && !dut.read_done && !dut.stop) begin
      if (dut.column_busy) begin
        hazard_stalls++;
      end else if (dut.unload_read) begin
        unload_stalls++;
      end else if (dut.outstanding >= dut.Q_DEPTH) begin
        queue_stalls++;
      end else if (dut.entry_first && dut.layers_open >= dut.LAYER_DEPTH) begin
        layer_stalls++;
      end
    end
    if (checking && rst_n && dut.load_write && dut.w0_valid) begin
      load_delays++;
    end
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  initial begin
    int interval;
    int worst_interval;
    int worst_decode;
    wait (rst_n);
    fork
      begin
        wait (loads_done && received == expected_total);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (WATCHDOG) @(posedge clk);
        $error("watchdog: %0d of %0d words after %0d cycles", received, expected_total, WATCHDOG);
        errors++;
      end
    join_any

    if (busy) begin
      $error("busy after the last codeword");
      errors++;
    end

    worst_interval = 0;
    worst_decode   = 0;
    for (int k = 0; k < codeword_out; k++) begin
      interval = (k == 0) ? status_cycle[k] - reserve_cycle[k] : status_cycle[k] - status_cycle[k-1];
      $display("codeword %0d cycles: decode %0d, status word %0d after the previous one",
               k, finish_cycle[k] - start_cycle[k], interval);
      if (k > 0 && interval > worst_interval) begin
        worst_interval = interval;
      end
      if (finish_cycle[k] - start_cycle[k] > worst_decode) begin
        worst_decode = finish_cycle[k] - start_cycle[k];
      end
    end
    $display("FIGURE engine_decode_cycles %0d", worst_decode);
    $display("FIGURE engine_codeword_interval %0d", worst_interval);
    $display("read to write: at least %0d cycles seen (READ_TO_WRITE %0d)", min_read_to_write, dut.READ_TO_WRITE);
    $display("write to read: at least %0d cycles seen (WRITE_TO_READ %0d)", min_write_to_read, dut.WRITE_TO_READ);
    if (min_read_to_write < dut.READ_TO_WRITE) begin
      $error("a layer wrote %0d cycles after its last read", min_read_to_write);
      errors++;
    end
    if (min_write_to_read < dut.WRITE_TO_READ) begin
      $error("a column was read %0d cycles after its write", min_write_to_read);
      errors++;
    end
    $display("read stalls: hazard %0d, unload %0d, Q FIFO %0d, layer queue %0d; write-backs delayed by a load %0d",
             hazard_stalls, unload_stalls, queue_stalls, layer_stalls, load_delays);
    if (expect_hazard != 0 && hazard_stalls == 0) begin
      $error("the hazard check never stalled");
      errors++;
    end
    if (case_name == "budget" && worst_interval > 2048) begin
      $error("codeword interval %0d over 2048 cycles", worst_interval);
      errors++;
    end

    if (errors == 0) begin
      $display("ENGINE PASS %s", case_name);
    end else begin
      $display("ENGINE FAIL %s (%0d errors)", case_name, errors);
    end
    $finish;
  end

endmodule
