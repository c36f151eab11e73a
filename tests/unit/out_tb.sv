// ============================================================================
// out_tb.sv   Output unit testbench
// ============================================================================

`timescale 1ns/1ps

module out_tb;

  import rhone_pkg::*;

  localparam int          NUM_ENGINES = 2;
  localparam logic [31:0] CUT_STATUS  = 32'h0000_0400;

  logic                             clk = 1'b0;
  logic                             rst_n;
  logic                             clear;
  logic                             drain;
  logic [NUM_ENGINES-1:0]           ob_valid;
  logic [NUM_ENGINES-1:0]           ob_ready;
  logic [NUM_ENGINES-1:0][31:0]     ob_data;
  logic [NUM_ENGINES-1:0]           ob_last;
  logic                             dec_valid;
  logic                             dec_ready;
  logic [31:0]                      dec_data;
  logic                             dec_last;
  bist_bus_t                        bist_bus;
  logic                             bist_fail;

  int errors = 0;

  always #3.215 clk = ~clk;

  out_unit #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .drain     (drain),
    .ob_valid  (ob_valid),
    .ob_ready  (ob_ready),
    .ob_data   (ob_data),
    .ob_last   (ob_last),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Engine models
  // ==========================================================================

  // Codeword k goes to engine k mod 2. Word w of codeword k carries k and w,
  // and a codeword has 25 or 37 words.
  function automatic int codeword_length(input int codeword);
    return (codeword % 3 == 1) ? 37 : 25;
  endfunction

  function automatic logic [31:0] word_value(input int codeword, input int word);
    return {8'hC5, codeword[15:0], word[7:0]};
  endfunction

  int  next_codeword  [NUM_ENGINES];
  int  word_index     [NUM_ENGINES];
  int  finish_delay   [NUM_ENGINES];
  int  codeword_limit;
  int  delay_max;
  int  bubble_percent;
  int  restart_base;
  logic engine_enable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        next_codeword[engine] = engine;
        word_index[engine]    = 0;
        finish_delay[engine]  = 0;
        ob_valid[engine]     <= 1'b0;
        ob_data[engine]      <= '0;
        ob_last[engine]      <= 1'b0;
      end
    end else if (clear) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        next_codeword[engine] = restart_base + engine;
        word_index[engine]    = 0;
        finish_delay[engine]  = 0;
        ob_valid[engine]     <= 1'b0;
      end
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (ob_valid[engine] && ob_ready[engine]) begin
          word_index[engine]++;
          if (ob_last[engine]) begin
            word_index[engine]    = 0;
            next_codeword[engine] += NUM_ENGINES;
            finish_delay[engine]  = $urandom_range(delay_max, 0);
          end
        end
        if (ob_valid[engine] && !ob_ready[engine]) begin
          // hold until taken
        end else if (!engine_enable || next_codeword[engine] >= codeword_limit) begin
          ob_valid[engine] <= 1'b0;
        end else if (finish_delay[engine] > 0) begin
          finish_delay[engine]--;
          ob_valid[engine] <= 1'b0;
        end else if (word_index[engine] > 0 && $urandom_range(99, 0) < bubble_percent) begin
          ob_valid[engine] <= 1'b0;
        end else begin
          ob_valid[engine] <= 1'b1;
          ob_data[engine]  <= word_value(next_codeword[engine], word_index[engine]);
          ob_last[engine]  <= (word_index[engine] == codeword_length(next_codeword[engine]) - 1);
        end
      end
    end
  end

  // ==========================================================================
  // Checks on the write side
  // ==========================================================================

  // One engine's whole codeword at a time, and no new one in a drain
  int   owner;
  logic grant_before;
  logic drain_before;

  always @(posedge clk) begin
    if (rst_n && !clear && u_out.grant_valid && !grant_before && drain_before) begin
      $error("write port granted during a drain");
      errors++;
    end
    grant_before = u_out.grant_valid;
    drain_before = drain;
  end


  always @(posedge clk) begin
    if (!rst_n || clear) begin
      owner = -1;
    end else begin
      if (ob_ready[0] && ob_ready[1]) begin
        $error("both engines granted");
        errors++;
      end
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (ob_valid[engine] && ob_ready[engine]) begin
          if (owner != -1 && owner != engine) begin
            $error("engine %0d written inside engine %0d's codeword", engine, owner);
            errors++;
          end
          owner = ob_last[engine] ? -1 : engine;
        end
      end
    end
  end

  int   tie_count;
  logic tie_pending;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      tie_pending = 1'b0;
    end else begin
      if (tie_pending) begin
        if (ob_ready != 2'b01) begin
          $error("tie not given to engine 0");
          errors++;
        end
        tie_count++;
      end
      tie_pending = !u_out.grant_valid && !u_out.commit && !drain && ob_valid == 2'b11 && u_out.full_count[0] != 2'd2 && u_out.full_count[1] != 2'd2;
    end
  end

  // ==========================================================================
  // Checks on the decoded stream
  // ==========================================================================

  // A drain keeps the offered word, then closes a begun codeword with the
  // cut status word, and nothing else leaves until the datapath restarts
  typedef enum {STREAM_NORMAL, STREAM_DRAINING, STREAM_CLOSED} stream_t;

  int      expected_codeword;
  int      expected_word;
  int      received_codewords;
  int      gap_cycles;
  logic    held_valid;
  logic [31:0] held_data;
  logic    held_last;
  logic    check_gaps;
  stream_t stream;
  logic    drain_offered;
  logic    cut_needed;
  logic    restarted;
  int      cut_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
      stream     = STREAM_NORMAL;
    end else begin
      if (held_valid && !(dec_valid && dec_data == held_data && dec_last == held_last)) begin
        $error("decoded word changed before it was taken");
        errors++;
      end

      if (dec_valid && dec_ready) begin
        if (dec_data == CUT_STATUS && dec_last) begin
          if (stream != STREAM_DRAINING || !cut_needed || drain_offered) begin
            $error("cut status word where none is due");
            errors++;
          end
          cut_count++;
          expected_word = 0;
          stream        = STREAM_CLOSED;
        end else if (stream == STREAM_CLOSED || (stream == STREAM_DRAINING && !drain_offered)) begin
          $error("word %h taken after the drain closed the stream", dec_data);
          errors++;
        end else begin
          if (dec_data != word_value(expected_codeword, expected_word) || dec_last != (expected_word == codeword_length(expected_codeword) - 1)) begin
            $error("decoded %h last %b, expected codeword %0d word %0d", dec_data, dec_last, expected_codeword, expected_word);
            errors++;
          end
          expected_word++;
          if (dec_last) begin
            expected_word = 0;
            expected_codeword++;
            received_codewords++;
          end
          if (stream == STREAM_DRAINING) begin
            drain_offered = 1'b0;
            if (dec_last) begin
              stream = STREAM_CLOSED;
            end
          end
        end
      end

      // First edge of a drain: what is offered now may still be taken
      if (stream == STREAM_NORMAL && drain) begin
        drain_offered = dec_valid && !dec_ready;
        cut_needed    = drain_offered ? !dec_last : (expected_word != 0);
        stream        = (drain_offered || cut_needed) ? STREAM_DRAINING : STREAM_CLOSED;
      end

      if (stream == STREAM_CLOSED && restarted) begin
        stream            = STREAM_NORMAL;
        expected_codeword = restart_base;
        expected_word     = 0;
      end

      if (check_gaps && dec_ready && !dec_valid) begin
        gap_cycles++;
      end
      held_valid = dec_valid && !dec_ready;
      held_data  = dec_data;
      held_last  = dec_last;
    end
  end

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int ready_percent;
  int wait_cycles;

  always @(negedge clk) begin
    dec_ready <= ($urandom_range(99, 0) < ready_percent);
  end

  task automatic restart();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n             = 1'b1;
    expected_codeword = 0;
    expected_word     = 0;
  endtask

  initial begin
    rst_n              = 1'b0;
    clear              = 1'b0;
    drain              = 1'b0;
    bist_bus           = '0;
    engine_enable      = 1'b1;
    ready_percent      = 100;
    delay_max          = 0;
    bubble_percent     = 0;
    codeword_limit     = 40;
    received_codewords = 0;
    tie_count          = 0;
    restart_base       = 0;
    restarted          = 1'b0;
    check_gaps         = 1'b0;
    gap_cycles         = 0;

    // Both engines ready at once, consumer always ready: a word every cycle
    restart();
    while (!dec_valid) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_gaps = 1'b1;
    repeat (400) @(posedge clk);
    check_gaps = 1'b0;
    check(gap_cycles == 0, $sformatf("%0d idle cycles with data buffered and dec_ready high", gap_cycles));
    while (received_codewords < codeword_limit) begin
      @(posedge clk);
    end
    check(tie_count > 0, "a tie was seen");

    // Engines finish in random order, with bubbles, and a slow consumer
    for (int trial = 0; trial < 6; trial++) begin
      delay_max          = 40 + 300 * (trial % 3);
      bubble_percent     = 10 * trial;
      ready_percent      = 20 + 15 * trial;
      codeword_limit     = 60;
      received_codewords = 0;
      restart();
      while (received_codewords < codeword_limit) begin
        @(posedge clk);
      end
      repeat (50) @(posedge clk);
      check(!dec_valid, "empty after the last codeword");
    end

    // Drain at any point, with the consumer slow or stopped through the
    // clear: the offered word stays, a begun codeword is cut, and the stream
    // goes on with the codewords that follow the clear
    cut_count = 0;
    for (int trial = 0; trial < 60; trial++) begin
      delay_max          = 5;
      bubble_percent     = 20;
      ready_percent      = 50;
      codeword_limit     = 100000;
      received_codewords = 0;
      restarted          = 1'b0;
      restart();
      repeat (100 + 37 * trial) @(posedge clk);
      #1;
      drain         = 1'b1;
      restart_base  = 1000 * (trial + 1);
      ready_percent = (trial % 3 == 0) ? 0 : 50;
      repeat (1 + trial % 4) @(posedge clk);
      #1;
      clear = 1'b1;
      repeat (8) @(posedge clk);
      #1;
      check(u_out.b_men == 1'b0 && u_out.a_men == 1'b0, "no buffer access under clear");
      clear = 1'b0;
      drain = 1'b0;
      restarted = 1'b1;
      if (trial % 3 == 0) begin
        repeat (100) @(posedge clk);
        ready_percent = 50;
      end
      received_codewords = 0;
      wait_cycles        = 0;
      while (received_codewords < 3 && wait_cycles < 20000) begin
        @(posedge clk);
        wait_cycles++;
      end
      check(received_codewords >= 3, $sformatf("drain %0d: codewords after the clear", trial));
      check(stream == STREAM_NORMAL, "stream restarted after the drain");
    end
    $display("%0d of 60 drains ended a codeword with the cut status word", cut_count);
    check(cut_count > 10 && cut_count < 60, "drains met both begun and unbegun codewords");

    if (errors == 0) begin
      $display("PASS out_tb");
    end else begin
      $fatal(1, "FAIL out_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "time-out");
  end

endmodule
