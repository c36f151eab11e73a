// ============================================================================
// sram_2p_bist_model.sv   Two-port BIST SRAM model with checks
// ============================================================================

`timescale 1ns/1ps

module sram_2p_bist_model #(
  parameter int WIDTH = 32
) (
  input  logic             a_clk,
  input  logic             a_bist_clk,
  input  logic             a_men,
  input  logic             a_wen,
  input  logic             a_ren,
  input  logic [7:0]       a_addr,
  input  logic [WIDTH-1:0] a_din,
  input  logic [WIDTH-1:0] a_bm,
  output logic [WIDTH-1:0] a_dout,
  input  logic             a_bist_en,
  input  logic             a_bist_men,
  input  logic             a_bist_wen,
  input  logic             a_bist_ren,
  input  logic [7:0]       a_bist_addr,
  input  logic [WIDTH-1:0] a_bist_din,
  input  logic [WIDTH-1:0] a_bist_bm,
  input  logic             b_clk,
  input  logic             b_bist_clk,
  input  logic             b_men,
  input  logic             b_wen,
  input  logic             b_ren,
  input  logic [7:0]       b_addr,
  input  logic [WIDTH-1:0] b_din,
  input  logic [WIDTH-1:0] b_bm,
  output logic [WIDTH-1:0] b_dout,
  input  logic             b_bist_en,
  input  logic             b_bist_men,
  input  logic             b_bist_wen,
  input  logic             b_bist_ren,
  input  logic [7:0]       b_bist_addr,
  input  logic [WIDTH-1:0] b_bist_din,
  input  logic [WIDTH-1:0] b_bist_bm
);

  // ==========================================================================
  // Macro number and injected fault
  // ==========================================================================

  // The macro number of the interface's BIST status (0 history, 1 variance,
  // 2 output, 3 + 10e + s posterior slice s and 9 + 10e + s edge slice s of
  // engine e) is read from this instance's own path. Every character that is
  // not a letter or a digit is taken as an underscore, so the RTL's
  // generate names and a netlist's escaped names give the same number.
  function automatic string path_words(input string path);
    string words;
    byte   character;
    bit    gap;
    words = "";
    gap   = 1'b0;
    for (int k = 0; k < path.len(); k++) begin
      character = path.getc(k);
      if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
          || (character >= "0" && character <= "9")) begin
        if (gap)
          words = {words, "_"};
        words = {words, string'(character)};
        gap   = 1'b0;
      end else if (character == "_") begin
        words = {words, "_"};
        gap   = 1'b0;
      end else begin
        gap = words.len() > 0;
      end
    end
    return words;
  endfunction

  function automatic int index_after(input string words, input string key);
    for (int k = 0; k + key.len() < words.len(); k++)
      if (words.substr(k, k + key.len() - 1) == key) begin
        byte digit;
        digit = words.getc(k + key.len());
        if (digit >= "0" && digit <= "9")
          return digit - "0";
      end
    return -1;
  endfunction

  function automatic bit has_word(input string words, input string key);
    for (int k = 0; k + key.len() <= words.len(); k++)
      if (words.substr(k, k + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int macro_number(input string path);
    string words;
    int    engine;
    int    slice;
    words  = path_words(path);
    engine = index_after(words, "g_engine_");
    if (engine >= 0) begin
      slice = index_after(words, "g_posterior_");
      if (slice >= 0)
        return 3 + 10 * engine + slice;
      slice = index_after(words, "g_edge_");
      if (slice >= 0)
        return 9 + 10 * engine + slice;
      return -1;
    end
    if (has_word(words, "u_history"))
      return 0;
    if (has_word(words, "u_variance"))
      return 1;
    if (has_word(words, "u_buffer"))
      return 2;
    return -1;
  endfunction

  // +sram_fault=MACROS:PORT:BIT[:VALUE],... holds DOUT bit BIT of port A or
  // B at VALUE (default 0) in every macro that MACROS names: a number, even,
  // odd or all. The fault shows only on reads made with BIST_EN high, so
  // that traffic in the same run stays exact. +sram_notes prints each
  // faulted instance and every access next to a BIST_EN change.
  int         number;
  bit         fault_a;
  bit         fault_b;
  int         fault_bit_a;
  int         fault_bit_b;
  logic       fault_value_a;
  logic       fault_value_b;

  function automatic bit macros_match(input string macros, input int macro);
    int value;
    if (macro < 0)
      return 1'b0;
    if (macros == "all")
      return 1'b1;
    if (macros == "even")
      return macro % 2 == 0;
    if (macros == "odd")
      return macro % 2 == 1;
    value = macros.atoi();
    return macros.len() > 0 && value == macro && $sformatf("%0d", value) == macros;
  endfunction

  task automatic read_faults();
    string list;
    string item;
    string fields [4];
    int    field;
    int    start;
    if (!$value$plusargs("sram_fault=%s", list))
      return;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k < list.len() && list.getc(k) != ",")
        continue;
      item  = list.substr(start, k - 1);
      start = k + 1;
      field = 0;
      foreach (fields[j])
        fields[j] = "";
      for (int j = 0; j < item.len(); j++)
        if (item.getc(j) == ":")
          field++;
        else if (field < 4)
          fields[field] = {fields[field], string'(item.getc(j))};
      if (field < 2 || field > 3 || !(fields[1] inside {"A", "B"}) || fields[2].len() == 0
          || !(fields[3] inside {"", "0", "1"})) begin
        $error("sram model: cannot read fault %s", item);
        continue;
      end
      if (!macros_match(fields[0], number))
        continue;
      if (fields[2].atoi() >= WIDTH || $sformatf("%0d", fields[2].atoi()) != fields[2]) begin
        $error("sram model: fault %s names no DOUT bit of macro %0d", item, number);
        continue;
      end
      if (fields[1] == "A") begin
        fault_a       = 1'b1;
        fault_bit_a   = fields[2].atoi();
        fault_value_a = fields[3] == "1";
      end else begin
        fault_b       = 1'b1;
        fault_bit_b   = fields[2].atoi();
        fault_value_b = fields[3] == "1";
      end
    end
  endtask

  // ==========================================================================
  // Array and ports
  // ==========================================================================

  // The function follows the kit's behavioural model: BIST_EN selects the
  // BIST pins, a write takes the bit mask and a read in the same access
  // returns the written word, and DOUT holds until the next read.
  logic [WIDTH-1:0] memory [256];
  logic [WIDTH-1:0] a_word;
  logic [WIDTH-1:0] b_word;
  logic             a_word_bist;
  logic             b_word_bist;

  // The BIST clock pins are selected as the kit's model does
  wire              a_clock = a_bist_en ? a_bist_clk : a_clk;
  wire              b_clock = b_bist_en ? b_bist_clk : b_clk;

  // Access history of each port for the BIST enable rule
  bit               a_seen [2];
  logic             a_en_history [2];
  logic             a_access_history;
  logic [7:0]       a_addr_history;
  bit               b_seen [2];
  logic             b_en_history [2];
  logic             b_access_history;
  logic [7:0]       b_addr_history;

  initial begin
    number        = macro_number($sformatf("%m"));
    fault_a       = 1'b0;
    fault_b       = 1'b0;
    fault_bit_a   = 0;
    fault_bit_b   = 0;
    fault_value_a = 1'b0;
    fault_value_b = 1'b0;
    a_seen[0]     = 1'b0;
    a_seen[1]     = 1'b0;
    b_seen[0]     = 1'b0;
    b_seen[1]     = 1'b0;
    a_word_bist   = 1'b0;
    b_word_bist   = 1'b0;
    read_faults();
    if ((fault_a || fault_b) && $test$plusargs("sram_notes"))
      $display("sram model: macro %0d at %m has a stuck DOUT bit", number);
  end

  // A port must neither read nor write in the cycle before, of or after a
  // change of its BIST_EN. An access there is stored inverted, and a read
  // there returns the inverted word, so the violation reaches the BIST
  // result or the decoded data. An access in the cycle before is only known
  // at the change, so its word is inverted one edge later.
  always @(posedge a_clock) begin
    logic             enable;
    logic             men;
    logic             wen;
    logic             ren;
    logic [7:0]       addr;
    logic [WIDTH-1:0] din;
    logic [WIDTH-1:0] mask;
    logic [WIDTH-1:0] stored;
    logic             functional_access;
    logic             bist_access;
    logic             change_now;
    logic             change_before;
    logic             hazard;

    enable = a_bist_en;
    men    = enable ? a_bist_men  : a_men;
    wen    = enable ? a_bist_wen  : a_wen;
    ren    = enable ? a_bist_ren  : a_ren;
    addr   = enable ? a_bist_addr : a_addr;
    din    = enable ? a_bist_din  : a_din;
    mask   = enable ? a_bist_bm   : a_bm;

    functional_access = a_men & (a_wen | a_ren);
    bist_access       = a_bist_men & (a_bist_wen | a_bist_ren);
    change_now        = a_seen[0] && enable !== a_en_history[0];
    change_before     = a_seen[1] && a_en_history[0] !== a_en_history[1];
    hazard            = change_now | change_before;

    if (men && wen) begin
      stored = (memory[addr] & ~mask) | (din & mask);
      memory[addr] <= hazard ? ~stored : stored;
      if (ren) begin
        a_word      <= hazard ? ~stored : stored;
        a_word_bist <= enable;
      end
    end else if (men && ren) begin
      a_word      <= hazard ? ~memory[addr] : memory[addr];
      a_word_bist <= enable;
      if (hazard)
        memory[addr] <= ~memory[addr];
    end

    if (hazard && functional_access && enable)
      memory[a_addr] <= ~memory[a_addr];
    if (hazard && bist_access && !enable)
      memory[a_bist_addr] <= ~memory[a_bist_addr];
    if (change_now && a_access_history)
      memory[a_addr_history] <= ~memory[a_addr_history];
    if (hazard && $test$plusargs("sram_notes") && (functional_access || bist_access || (change_now && a_access_history)))
      $display("sram model: macro %0d port A accessed next to a BIST_EN change at %0t", number, $time);

    a_en_history[1]  <= a_en_history[0];
    a_en_history[0]  <= enable;
    a_seen[1]        <= a_seen[0];
    a_seen[0]        <= 1'b1;
    a_access_history <= functional_access | bist_access;
    if (enable ? bist_access : !functional_access)
      a_addr_history <= a_bist_addr;
    else
      a_addr_history <= a_addr;
  end

  always @(posedge b_clock) begin
    logic             enable;
    logic             men;
    logic             wen;
    logic             ren;
    logic [7:0]       addr;
    logic [WIDTH-1:0] din;
    logic [WIDTH-1:0] mask;
    logic [WIDTH-1:0] stored;
    logic             functional_access;
    logic             bist_access;
    logic             change_now;
    logic             change_before;
    logic             hazard;

    enable = b_bist_en;
    men    = enable ? b_bist_men  : b_men;
    wen    = enable ? b_bist_wen  : b_wen;
    ren    = enable ? b_bist_ren  : b_ren;
    addr   = enable ? b_bist_addr : b_addr;
    din    = enable ? b_bist_din  : b_din;
    mask   = enable ? b_bist_bm   : b_bm;

    functional_access = b_men & (b_wen | b_ren);
    bist_access       = b_bist_men & (b_bist_wen | b_bist_ren);
    change_now        = b_seen[0] && enable !== b_en_history[0];
    change_before     = b_seen[1] && b_en_history[0] !== b_en_history[1];
    hazard            = change_now | change_before;

    if (men && wen) begin
      stored = (memory[addr] & ~mask) | (din & mask);
      memory[addr] <= hazard ? ~stored : stored;
      if (ren) begin
        b_word      <= hazard ? ~stored : stored;
        b_word_bist <= enable;
      end
    end else if (men && ren) begin
      b_word      <= hazard ? ~memory[addr] : memory[addr];
      b_word_bist <= enable;
      if (hazard)
        memory[addr] <= ~memory[addr];
    end

    if (hazard && functional_access && enable)
      memory[b_addr] <= ~memory[b_addr];
    if (hazard && bist_access && !enable)
      memory[b_bist_addr] <= ~memory[b_bist_addr];
    if (change_now && b_access_history)
      memory[b_addr_history] <= ~memory[b_addr_history];
    if (hazard && $test$plusargs("sram_notes") && (functional_access || bist_access || (change_now && b_access_history)))
      $display("sram model: macro %0d port B accessed next to a BIST_EN change at %0t", number, $time);

    b_en_history[1]  <= b_en_history[0];
    b_en_history[0]  <= enable;
    b_seen[1]        <= b_seen[0];
    b_seen[0]        <= 1'b1;
    b_access_history <= functional_access | bist_access;
    if (enable ? bist_access : !functional_access)
      b_addr_history <= b_bist_addr;
    else
      b_addr_history <= b_addr;
  end

  // ==========================================================================
  // Slot schedule of the front-end memories
  // ==========================================================================

  // The slot phase restarts with rst_n, which this model cannot see, so
  // accesses more than PHASE_WINDOW cycles apart are not compared. A reset
  // leaves a longer gap, because the ring resends the configuration first.
  localparam int PHASE_WINDOW = 16;
  localparam int ERROR_LIMIT  = 10;

  longint           edge_count;
  longint           phase_edge;
  bit               phase_valid;
  bit               phase_write;
  bit               walk_valid;
  logic [7:0]       walk_address;
  bit               read_valid;
  logic [7:0]       read_address;
  bit               variance_fresh [256];
  bit               variance_owed  [256];
  int               schedule_errors;

  initial begin
    edge_count      = 0;
    phase_edge      = 0;
    phase_valid     = 1'b0;
    phase_write     = 1'b0;
    walk_valid      = 1'b0;
    walk_address    = '0;
    read_valid      = 1'b0;
    read_address    = '0;
    schedule_errors = 0;
    foreach (variance_fresh[k]) begin
      variance_fresh[k] = 1'b0;
      variance_owed[k]  = 1'b0;
    end
  end

  function automatic void schedule_error(input string message);
    schedule_errors++;
    if (schedule_errors <= ERROR_LIMIT)
      $error("sram model: macro %0d: %s at %0t", number, message, $time);
  endfunction

  function automatic string access_kind(input bit write);
    return write ? "write" : "read";
  endfunction

  always @(posedge a_clk) begin
    logic a_read;
    logic a_write;
    logic b_read;
    logic b_write;
    bit   write_cycle;
    bit   read_cycle;
    bit   history;

    history = number == 0;
    a_read  = a_men & a_ren;
    a_write = a_men & a_wen;
    b_read  = b_men & b_ren;
    b_write = b_men & b_wen;
    edge_count++;

    if (number == 0 || number == 1) begin
      if (a_bist_en !== 1'b0 || b_bist_en !== 1'b0) begin
        phase_valid = 1'b0;
        walk_valid  = 1'b0;
        read_valid  = 1'b0;
        foreach (variance_owed[k])
          variance_owed[k] = 1'b0;
      end else begin
        // Directions
        if (history && a_write)
          schedule_error("history port A writes");
        if (!history && b_read)
          schedule_error("variance port B reads");
        if (history ? (b_read && b_write) : (a_read && a_write))
          schedule_error($sformatf("port %s reads and writes in one access", history ? "B" : "A"));

        // Slot phase
        write_cycle = history ? b_write : (a_write || b_write);
        read_cycle  = history ? b_read : a_read;
        if (write_cycle && read_cycle)
          schedule_error("a write and a read in one cycle of the slot");
        else if (write_cycle || read_cycle) begin
          if (phase_valid && edge_count - phase_edge <= PHASE_WINDOW
              && (write_cycle ^ phase_write) != ((edge_count - phase_edge) % 2 == 1))
            schedule_error($sformatf("%s %0d cycles after a %s", access_kind(write_cycle),
                                     edge_count - phase_edge, access_kind(phase_write)));
          phase_valid = 1'b1;
          phase_edge  = edge_count;
          phase_write = write_cycle;
        end

        // History writes, one per symbol
        if (history && b_write) begin
          if (walk_valid && b_addr !== walk_address + 8'd1 && b_addr !== 8'd0)
            schedule_error($sformatf("history write at %0d after %0d", b_addr, walk_address));
          walk_valid   = 1'b1;
          walk_address = b_addr;
        end

        // Variance writes and reads, one of each per symbol
        if (!history) begin
          if (a_write) begin
            variance_fresh[a_addr] = 1'b1;
            variance_owed[a_addr]  = 1'b0;
          end
          if (b_write) begin
            variance_fresh[b_addr] = 1'b1;
            variance_owed[b_addr]  = 1'b0;
          end
          // A word read ahead of its write (the bypass at W = 63 and 64) must
          // be written before the second read after it
          if (a_read) begin
            if (a_addr === 8'd0) begin
              foreach (variance_owed[k])
                variance_owed[k] = 1'b0;
            end else if (read_valid && a_addr !== read_address + 8'd1) begin
              schedule_error($sformatf("variance read at %0d after %0d", a_addr, read_address));
            end else if (variance_owed[a_addr - 8'd2]) begin
              schedule_error($sformatf("variance of address %0d read but not written", a_addr - 8'd2));
              variance_owed[a_addr - 8'd2] = 1'b0;
            end
            variance_owed[a_addr]  = !variance_fresh[a_addr];
            variance_fresh[a_addr] = 1'b0;
            read_valid   = 1'b1;
            read_address = a_addr;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Outputs with the stuck bit
  // ==========================================================================

  always_comb begin
    a_dout = a_word;
    if (fault_a && a_word_bist)
      a_dout[fault_bit_a] = fault_value_a;
    b_dout = b_word;
    if (fault_b && b_word_bist)
      b_dout[fault_bit_b] = fault_value_b;
  end

endmodule
