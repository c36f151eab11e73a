// ============================================================================
// tap_top_tb.sv   Memory BIST through the TAP of the whole block
// ============================================================================

`timescale 1ns/1ps

module tap_top_tb;

  import rhone_pkg::*;

  parameter int NUM_ENGINES = 2;

  localparam logic [31:0] IDCODE         = 32'h5A3C_0F01;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;
  localparam logic [31:0] CUT_STATUS     = 32'h0000_0400;
  localparam logic [15:0] DESC_8PSK_R12  = 16'h0001;

  logic        clk      = 1'b0;
  logic        tck      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        trst_n;
  logic        ring_rst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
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
  logic        ring_sdo;
  logic [15:0] scan_out;

  int errors = 0;
  int run_cycles;

  always #3.215 clk = ~clk;
  always #25 tck = ~tck;
  always #20 ring_clk = ~ring_clk;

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
    .ring_sdi    (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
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

  // No symbol is taken while the datapath is clear, and the only word that
  // can newly appear on the decoded stream then is the cut status word
  logic        offered_before = 1'b0;
  logic        taken_before   = 1'b0;
  logic [31:0] data_before;
  logic        last_before;

  always @(posedge clk) begin
    if (rst_n && dut.u_bist.clear && sym_ready) begin
      $error("sym_ready high while the datapath is clear");
      errors++;
    end
    if (rst_n && dut.u_bist.clear && dec_valid && (!offered_before || taken_before) && !(dec_data == CUT_STATUS && dec_last)) begin
      $error("word %h offered while the datapath is clear", dec_data);
      errors++;
    end
    if (rst_n && offered_before && !taken_before && !(dec_valid && dec_data == data_before && dec_last == last_before)) begin
      $error("decoded word changed before it was taken");
      errors++;
    end
    offered_before = dec_valid;
    taken_before   = dec_valid && dec_ready;
    data_before    = dec_data;
    last_before    = dec_last;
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

  int accepted;

  // Send symbols of one burst, the first with sym_first when asked; each
  // waits for sym_ready, however long
  task automatic send_symbols(input int total, input logic with_first, input logic [15:0] desc);
    accepted = 0;
    for (int index = 0; index < total; index++) begin
      @(negedge clk);
      sym_valid = 1'b1;
      sym_first = with_first && index == 0;
      sym_last  = (index == total - 1);
      sym_desc  = desc;
      sym_i     = 10'($urandom_range(400, 0)) - 10'd200;
      sym_q     = 10'($urandom_range(400, 0)) - 10'd200;
      do begin
        @(posedge clk);
      end while (!sym_ready);
      accepted++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_first = 1'b0;
    sym_last  = 1'b0;
  endtask

  // A decoded codeword of rate 1/2: 24 words and a status word that ran
  // 1 to 15 iterations
  task automatic check_codeword(input int first, input string message);
    check(taken.size() >= first + 25, $sformatf("%s: %0d words taken", message, taken.size() - first));
    if (taken.size() >= first + 25) begin
      for (int index = 0; index < 24; index++) begin
        check(!taken[first + index][32], $sformatf("%s: word %0d not last", message, index));
      end
      check(taken[first + 24][32], $sformatf("%s: status word last", message));
      check(taken[first + 24][5:2] != 4'd0 && taken[first + 24][10], $sformatf("%s: status word %h", message, taken[first + 24][31:0]));
    end
  endtask

  task automatic wait_words(input int count, input int limit);
    int cycles;
    cycles = 0;
    while (taken.size() < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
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

  // Entry and end of a run, counted in core cycles from the tck edge that
  // flips the request, whatever the streams do
  int request_accepted;
  int enable_cycle;
  int done_cycle;
  int ready_late;

  task automatic time_run();
    int   cycle;
    logic done_low;
    @(dut.u_tap.start_toggle);
    request_accepted = accepted;
    done_low     = 1'b0;
    cycle        = 0;
    enable_cycle = -1;
    done_cycle   = -1;
    ready_late   = 0;
    while (done_cycle < 0 && cycle < 12000) begin
      @(posedge clk);
      #0.1;
      cycle++;
      if (cycle >= 5 && done_cycle < 0 && enable_cycle < 0 && sym_ready) ready_late++;
      if (enable_cycle < 0 && dut.u_out.u_buffer.bist_en) enable_cycle = cycle;
      if (!dut.u_bist.status_done) done_low = 1'b1;
      if (done_cycle < 0 && done_low && dut.u_bist.status_done) done_cycle = cycle;
    end
    check(ready_late == 0, $sformatf("sym_ready high %0d times after the fifth cycle", ready_late));
    check(enable_cycle > 0 && enable_cycle <= 14, $sformatf("BIST enables rise %0d cycles after the request", enable_cycle));
    check(done_cycle > 0 && done_cycle <= 10270, $sformatf("done %0d cycles after the request", done_cycle));
  endtask

  task automatic wait_not_busy();
    int cycles;
    cycles = 0;
    while (dut.u_bist.status_busy && cycles < 12000) begin
      @(posedge clk);
      cycles++;
    end
    check(!dut.u_bist.status_busy, "run ends");
  endtask

  // Start a run and poll the status register until done
  task automatic run_bist(output logic [25:0] status);
    logic [63:0] captured;
    shift_ir(IR_BIST_START);
    shift_dr(1, 64'd1, captured);
    run_cycles = 0;
    while (!dut.u_bist.status_busy) begin
      @(posedge clk);
    end
    while (dut.u_bist.status_busy) begin
      @(posedge clk);
      run_cycles++;
    end
    shift_ir(IR_BIST_STATUS);
    do begin
      shift_dr(26, 64'd0, captured);
    end while (captured[0]);
    status = captured[25:0];
  endtask

  // ==========================================================================
  // Faults, one macro at a time, named by its status bit
  // ==========================================================================

  int fault_macro = -1;

  always @(fault_macro) begin
    release dut.u_tracker.u_history.a_dout[3];
    release dut.u_tracker.u_variance.b_dout[15];
    release dut.u_out.u_buffer.b_dout[0];
    release dut.g_engine[0].u_engine.g_posterior[0].u_sram.a_dout[31];
    release dut.g_engine[0].u_engine.g_posterior[5].u_sram.b_dout[7];
    release dut.g_engine[0].u_engine.g_edge[0].u_sram.a_dout[12];
    release dut.g_engine[0].u_engine.g_edge[3].u_sram.b_dout[20];
    case (fault_macro)
      0:       force dut.u_tracker.u_history.a_dout[3] = 1'b1;
      1:       force dut.u_tracker.u_variance.b_dout[15] = 1'b0;
      2:       force dut.u_out.u_buffer.b_dout[0] = 1'b1;
      3:       force dut.g_engine[0].u_engine.g_posterior[0].u_sram.a_dout[31] = 1'b0;
      8:       force dut.g_engine[0].u_engine.g_posterior[5].u_sram.b_dout[7] = 1'b1;
      9:       force dut.g_engine[0].u_engine.g_edge[0].u_sram.a_dout[12] = 1'b0;
      12:      force dut.g_engine[0].u_engine.g_edge[3].u_sram.b_dout[20] = 1'b1;
      default: ;
    endcase
  end

  // Engine 1 exists only with two engines
  if (NUM_ENGINES > 1) begin : g_second
    always @(fault_macro) begin
      release dut.g_engine[1].u_engine.g_posterior[0].u_sram.a_dout[1];
      release dut.g_engine[1].u_engine.g_posterior[5].u_sram.a_dout[30];
      release dut.g_engine[1].u_engine.g_edge[0].u_sram.b_dout[9];
      release dut.g_engine[1].u_engine.g_edge[3].u_sram.b_dout[16];
      case (fault_macro)
        13:      force dut.g_engine[1].u_engine.g_posterior[0].u_sram.a_dout[1] = 1'b1;
        18:      force dut.g_engine[1].u_engine.g_posterior[5].u_sram.a_dout[30] = 1'b0;
        19:      force dut.g_engine[1].u_engine.g_edge[0].u_sram.b_dout[9] = 1'b1;
        22:      force dut.g_engine[1].u_engine.g_edge[3].u_sram.b_dout[16] = 1'b0;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [63:0] captured;
  logic [25:0] status;
  logic [31:0] held_word;
  int          macros [$];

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
      tap_step(1'b1, 1'b0, captured[0]);
    end
    tap_step(1'b0, 1'b0, captured[0]);

    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, "IDCODE");

    run_bist(status);
    $display("bist_cycles %0d", run_cycles);
    check(status[2:0] == 3'b110, "clean run: done and pass");
    check(status[25:3] == '0, "clean run: no fail bit");

    macros = '{0, 1, 2, 3, 8, 9, 12};
    if (NUM_ENGINES > 1) begin
      macros.push_back(13);
      macros.push_back(18);
      macros.push_back(19);
      macros.push_back(22);
    end
    foreach (macros[index]) begin
      fault_macro = macros[index];
      run_bist(status);
      fault_macro = -1;
      check(status[2:0] == 3'b010, $sformatf("fault in macro %0d: done and not pass", macros[index]));
      check(status[25:3] == (23'd1 << macros[index]), $sformatf("fault in macro %0d: fail bits %h", macros[index], status[25:3]));
    end

    run_bist(status);
    check(status[2:0] == 3'b110 && status[25:3] == '0, "clean run at the end");
    repeat (20) @(posedge clk);
    check(!dec_valid, "output empty after BIST");

    // A burst decodes before any traffic test
    taken.delete();
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    wait_words(25, 20000);
    check_codeword(0, "first burst");

    // BIST requested after 200 of 512 symbols of an 8PSK codeword: the run
    // starts on time, the rest of that burst is dropped, and the next burst
    // decodes
    taken.delete();
    shift_ir(IR_BIST_START);
    fork
      send_symbols(512, 1'b1, DESC_8PSK_R12);
      begin
        wait (accepted == 200);
        shift_dr(1, 64'd1, captured);
      end
      time_run();
    join
    $display("mid-burst request: %0d symbols accepted, BIST enables %0d and done %0d cycles after it", request_accepted, enable_cycle, done_cycle);
    wait_not_busy();
    repeat (3000) @(posedge clk);
    check(taken.size() == 0, $sformatf("cut burst gives no word, %0d taken", taken.size()));
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    wait_words(25, 20000);
    check_codeword(0, "burst after a mid-burst run");
    repeat (3000) @(posedge clk);
    check(taken.size() == 25, "nothing more after it");

    // BIST requested while the consumer holds dec_ready low on the first
    // word of two decoded codewords: the run neither waits nor disturbs the
    // word, which is followed by the cut status word and nothing else
    taken.delete();
    dec_ready = 1'b0;
    send_symbols(1024, 1'b1, DESC_8PSK_R12 | 16'h0004);
    repeat (6000) @(posedge clk);
    check(dec_valid && !dec_last, "first word offered and held");
    held_word = dec_data;
    shift_ir(IR_BIST_START);
    fork
      shift_dr(1, 64'd1, captured);
      time_run();
    join
    $display("held-word request: BIST enables %0d and done %0d cycles after it", enable_cycle, done_cycle);
    wait_not_busy();
    repeat (500) @(posedge clk);
    check(dec_valid && !dec_last && dec_data == held_word, "held word still offered after the run");
    @(negedge clk);
    dec_ready = 1'b1;
    repeat (3000) @(posedge clk);
    check(taken.size() == 2, $sformatf("held word and cut status word, %0d taken", taken.size()));
    if (taken.size() >= 2) begin
      check(taken[0] == {1'b0, held_word}, "held word taken unchanged");
      check(taken[1] == {1'b1, CUT_STATUS}, $sformatf("cut status word %h", taken[1]));
    end
    taken.delete();
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    wait_words(25, 20000);
    check_codeword(0, "burst after a held-word run");

    // BIST requested with a status word held: it is taken after the run, and
    // no cut status word follows
    taken.delete();
    fork
      send_symbols(512, 1'b1, DESC_8PSK_R12);
      begin
        while (taken.size() < 24) begin
          @(negedge clk);
        end
        dec_ready = 1'b0;
      end
    join
    repeat (200) @(posedge clk);
    check(taken.size() == 24 && dec_valid && dec_last, "status word offered and held");
    held_word = dec_data;
    fork
      shift_dr(1, 64'd1, captured);
      time_run();
    join
    wait_not_busy();
    @(negedge clk);
    dec_ready = 1'b1;
    repeat (2000) @(posedge clk);
    check(taken.size() == 25 && taken[24] == {1'b1, held_word}, "held status word taken, nothing after it");
    taken.delete();
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    wait_words(25, 20000);
    check_codeword(0, "burst after a status-word run");

    // A new codeword follows a word still untaken after the run
    taken.delete();
    @(negedge clk);
    dec_ready = 1'b0;
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    repeat (5000) @(posedge clk);
    held_word = dec_data;
    fork
      shift_dr(1, 64'd1, captured);
      time_run();
    join
    wait_not_busy();
    send_symbols(512, 1'b1, DESC_8PSK_R12);
    repeat (5000) @(posedge clk);
    @(negedge clk);
    dec_ready = 1'b1;
    wait_words(27, 20000);
    check(taken.size() == 27, $sformatf("held word, cut status word and one codeword, %0d taken", taken.size()));
    if (taken.size() == 27) begin
      check(taken[0] == {1'b0, held_word} && taken[1] == {1'b1, CUT_STATUS}, "held word and cut status word first");
      check_codeword(2, "codeword after an untaken word");
    end

    if (errors == 0) begin
      $display("PASS tap_top_tb");
    end else begin
      $fatal(1, "FAIL tap_top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
