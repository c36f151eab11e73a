// ============================================================================
// var_tracker.sv   Symbol history, window sums and variance memory
// ============================================================================

module var_tracker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // Sample from the port registers
  input  logic [9:0]           sample_i,
  input  logic [9:0]           sample_q,
  input  logic                 sample_mod,

  // Slot command
  input  logic                 slot,
  input  logic                 cmd_symbol,
  input  logic                 cmd_start,
  input  logic                 cmd_context,
  input  logic                 cmd_end_symbol,
  input  logic                 cmd_end_other,
  input  logic                 cmd_end_context,
  input  logic [5:0]           cmd_window,
  input  logic                 cmd_mod,
  input  logic [1:0]           cmd_llr_shift,
  input  logic [5:0]           cmd_impulse_k,
  input  logic [1:0]           cmd_erase_shift,
  output logic [1:0]           context_busy,
  output logic [1:0]           flush_done,

  // Sample and variance to the LLR unit
  output logic                 llr_valid,
  output logic [31:0]          llr_sample,
  output logic                 llr_mod,
  output logic [1:0]           llr_shift,
  output logic [5:0]           llr_impulse_k,
  output logic [1:0]           llr_erase_shift,
  output logic                 llr_first,
  output logic                 llr_last,
  output logic [15:0]          llr_variance,

  // Memory test
  input  rhone_pkg::bist_bus_t bist_bus,
  output logic                 history_bist_fail,
  output logic                 variance_bist_fail,

  output logic                 tracker_idle
);

  typedef enum logic [1:0] {
    CONTEXT_IDLE,
    CONTEXT_OPEN,
    CONTEXT_FLUSH
  } context_mode_t;

  // Cycles from the slot cycle to each event (slot cycle = 0)
  localparam int SAMPLE_DELAY   = 3;
  localparam int ENERGY_DELAY   = 5;
  localparam int VARIANCE_DELAY = 8;

  // ==========================================================================
  // Reciprocal of the window count
  // ==========================================================================

  typedef logic [16:0] recip_table_t [256];

  function automatic recip_table_t recip_table();
    recip_table_t entries;
    for (int c = 0; c < 256; c++) begin
      entries[c] = '0;
      if (c >= 1 && c <= 129) begin
        entries[c] = 17'((131072 + c) / (2 * c));
      end
    end
    return entries;
  endfunction

  localparam recip_table_t RECIP = recip_table();

  // ==========================================================================
  // Contexts, one per burst that is open or flushing
  // ==========================================================================

  context_mode_t [1:0]     mode;
  logic [1:0][13:0]        position;
  logic [1:0][13:0]        length;
  logic [1:0][6:0]         half_width;
  logic [1:0][7:0]         base;
  logic [1:0]              mod_q;
  logic [1:0][1:0]         llr_shift_q;
  logic [1:0][5:0]         impulse_k_q;
  logic [1:0][1:0]         erase_shift_q;
  logic [7:0]              write_pointer;

  // Step of each context in this slot
  logic [1:0]              start;
  logic [1:0]              symbol;
  logic [1:0]              end_other;
  logic [1:0]              flushing;
  logic [1:0]              step;
  logic [1:0]              later;
  logic [1:0][6:0]         width;
  logic [1:0][13:0]        leave_limit;
  logic [1:0][13:0]        emit_limit;
  logic [1:0][13:0]        last_index;
  logic [1:0][6:0]         upper_next;
  logic [1:0][13:0]        next_index;
  logic [1:0]              leave;
  logic [1:0]              emit;
  logic [1:0]              emit_llr;
  logic [1:0]              first;
  logic [1:0]              last;
  logic [1:0][7:0]         count_high;
  logic [1:0][7:0]         count_low;
  logic [1:0][7:0]         leave_address;
  logic [1:0][7:0]         emit_address;
  logic [1:0][7:0]         llr_address;

  // Every test below reads registers only. A step that starts a burst is at
  // index 0, where none of the flags is set and no address is used, so the
  // tests take the position as the index and the start is masked after.
  // The limits of a flushing burst, and the upper half of the next
  // position, are formed a cycle after the registers they come from change,
  // which is before the next slot.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      upper_next[c]  <= position[c][13:7] + 7'd1;
      leave_limit[c] <= length[c] + 14'({half_width[c], 1'b0});
      emit_limit[c]  <= length[c] + 14'(half_width[c]);
      last_index[c]  <= length[c] + 14'd63;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [13:0] twice;

      start[c]      = slot & cmd_start & (cmd_context == 1'(c));
      symbol[c]     = slot & cmd_symbol & (cmd_context == 1'(c));
      end_other[c]  = slot & cmd_end_other & (cmd_end_context == 1'(c));
      flushing[c]   = slot & ((mode[c] == CONTEXT_FLUSH) | end_other[c]);
      step[c]       = symbol[c] | flushing[c];
      later[c]      = step[c] & !start[c];
      width[c]      = start[c] ? 7'(cmd_window) + 7'd1 : half_width[c];
      twice         = 14'({half_width[c], 1'b0});
      next_index[c] = start[c] ? 14'd1 : {(&position[c][6:0]) ? upper_next[c] : position[c][13:7], position[c][6:0] + 7'd1};

      // Energy of index - 2W - 1 leaves the sum. A burst ended by the next
      // one has its length at the position, which passes every limit.
      leave[c] = later[c] & (position[c] > twice)
                 & (!flushing[c] | end_other[c] | (position[c] <= leave_limit[c]));

      // Window of index - W is complete
      emit[c] = later[c] & (position[c] >= 14'(half_width[c]))
                & (!flushing[c] | end_other[c] | (position[c] < emit_limit[c]));

      // Ends of the window, whose count fits in 8 bits
      count_low[c]  = (position[c] > twice) ? position[c][7:0] - twice[7:0] : 8'd0;
      count_high[c] = !flushing[c] ? position[c][7:0] : end_other[c] ? position[c][7:0] - 8'd1 : length[c][7:0] - 8'd1;

      // LLRs of index - 64
      emit_llr[c] = later[c] & (position[c] >= 14'd64);
      first[c]    = !start[c] & (position[c] == 14'd64);
      last[c]     = flushing[c] & !end_other[c] & !start[c] & (position[c] == last_index[c]);

      leave_address[c] = base[c] + position[c][7:0] - twice[7:0] - 8'd1;
      emit_address[c]  = base[c] + position[c][7:0] - 8'(half_width[c]);
      llr_address[c]   = base[c] + position[c][7:0] - 8'd64;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= {CONTEXT_IDLE, CONTEXT_IDLE};
      position      <= '0;
      length        <= '0;
      half_width    <= '0;
      base          <= '0;
      flush_done    <= '0;
      write_pointer <= '0;
    end else if (clear) begin
      mode          <= {CONTEXT_IDLE, CONTEXT_IDLE};
      position      <= '0;
      length        <= '0;
      half_width    <= '0;
      base          <= '0;
      flush_done    <= '0;
      write_pointer <= '0;
    end else begin
      flush_done <= '0;
      if (slot & cmd_symbol) begin
        write_pointer <= write_pointer + 8'd1;
      end
      for (int c = 0; c < 2; c++) begin
        if (step[c]) begin
          position[c] <= next_index[c];
        end
        if (start[c]) begin
          mode[c]       <= CONTEXT_OPEN;
          half_width[c] <= width[c];
          base[c]       <= write_pointer;
        end
        if (symbol[c] & cmd_end_symbol) begin
          mode[c]   <= CONTEXT_FLUSH;
          length[c] <= next_index[c];
        end
        if (end_other[c]) begin
          mode[c]   <= CONTEXT_FLUSH;
          length[c] <= position[c];
        end
        if (last[c]) begin
          mode[c]       <= CONTEXT_IDLE;
          flush_done[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (start[c]) begin
        mod_q[c]         <= cmd_mod;
        llr_shift_q[c]   <= cmd_llr_shift;
        impulse_k_q[c]   <= cmd_impulse_k;
        erase_shift_q[c] <= cmd_erase_shift;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      context_busy[c] = mode[c] != CONTEXT_IDLE;
    end
  end

  // ==========================================================================
  // Step pipeline
  // ==========================================================================

  // At most one context has LLRs in a slot: a new burst reaches index 64
  // only after the flush of the previous one has ended.
  logic        llr_step;
  logic        llr_context;
  logic [7:0]  llr_step_address;

  assign llr_step         = emit_llr[0] | emit_llr[1];
  assign llr_context      = !emit_llr[0];
  assign llr_step_address = llr_address[llr_context];

  logic [VARIANCE_DELAY:1]       llr_pipe;
  logic [VARIANCE_DELAY:1]       llr_context_pipe;
  logic [VARIANCE_DELAY:1][7:0]  llr_address_pipe;
  logic [SAMPLE_DELAY:1]         mod_pipe;
  logic [SAMPLE_DELAY:1][1:0]    llr_shift_pipe;
  logic [SAMPLE_DELAY:1][5:0]    impulse_k_pipe;
  logic [SAMPLE_DELAY:1][1:0]    erase_shift_pipe;
  logic [SAMPLE_DELAY:1]         first_pipe;
  logic [SAMPLE_DELAY:1]         last_pipe;
  logic [1:0]                    leave_d1;
  logic [1:0][7:0]               leave_address_d1;
  logic [ENERGY_DELAY+1:1]       write_pipe;
  logic [ENERGY_DELAY+1:1][7:0]  write_address_pipe;
  logic [ENERGY_DELAY:1][1:0]    restart_pipe;
  logic [ENERGY_DELAY:1][1:0]    add_pipe;
  logic [ENERGY_DELAY:1][1:0]    sub_pipe;
  logic [ENERGY_DELAY:1][1:0]    emit_pipe;
  logic [ENERGY_DELAY:1][1:0][7:0] emit_address_pipe;
  logic [1:0][7:0]               count_high_d1;
  logic [1:0][7:0]               count_low_d1;
  logic [ENERGY_DELAY-1:2][1:0][7:0] count_pipe;
  logic [1:0][16:0]              recip_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_pipe     <= '0;
      leave_d1     <= '0;
      write_pipe   <= '0;
      restart_pipe <= '0;
      add_pipe     <= '0;
      sub_pipe     <= '0;
      emit_pipe    <= '0;
    end else if (clear) begin
      llr_pipe     <= '0;
      leave_d1     <= '0;
      write_pipe   <= '0;
      restart_pipe <= '0;
      add_pipe     <= '0;
      sub_pipe     <= '0;
      emit_pipe    <= '0;
    end else begin
      llr_pipe     <= {llr_pipe[VARIANCE_DELAY-1:1], llr_step};
      leave_d1     <= leave;
      write_pipe   <= {write_pipe[ENERGY_DELAY:1], slot & cmd_symbol};
      restart_pipe <= {restart_pipe[ENERGY_DELAY-1:1], start};
      add_pipe     <= {add_pipe[ENERGY_DELAY-1:1], symbol};
      sub_pipe     <= {sub_pipe[ENERGY_DELAY-1:1], leave};
      emit_pipe    <= {emit_pipe[ENERGY_DELAY-1:1], emit};
    end
  end

  always_ff @(posedge clk) begin
    llr_context_pipe   <= {llr_context_pipe[VARIANCE_DELAY-1:1], llr_context};
    llr_address_pipe   <= {llr_address_pipe[VARIANCE_DELAY-1:1], llr_step_address};
    mod_pipe           <= {mod_pipe[SAMPLE_DELAY-1:1], mod_q[llr_context]};
    llr_shift_pipe     <= {llr_shift_pipe[SAMPLE_DELAY-1:1], llr_shift_q[llr_context]};
    impulse_k_pipe     <= {impulse_k_pipe[SAMPLE_DELAY-1:1], impulse_k_q[llr_context]};
    erase_shift_pipe   <= {erase_shift_pipe[SAMPLE_DELAY-1:1], erase_shift_q[llr_context]};
    first_pipe         <= {first_pipe[SAMPLE_DELAY-1:1], first[llr_context]};
    last_pipe          <= {last_pipe[SAMPLE_DELAY-1:1], last[llr_context]};
    leave_address_d1   <= leave_address;
    write_address_pipe <= {write_address_pipe[ENERGY_DELAY:1], write_pointer};
    emit_address_pipe  <= {emit_address_pipe[ENERGY_DELAY-1:1], emit_address};
    count_high_d1      <= count_high;
    count_low_d1       <= count_low;
    for (int s = 3; s < ENERGY_DELAY; s++) begin
      count_pipe[s] <= count_pipe[s-1];
    end
    for (int c = 0; c < 2; c++) begin
      count_pipe[2][c] <= count_high_d1[c] - count_low_d1[c] + 8'd1;
      recip_q[c]       <= RECIP[count_pipe[ENERGY_DELAY-1][c]];
    end
  end

  // ==========================================================================
  // Energy of the new symbol
  // ==========================================================================

  logic [11:0] energy;
  logic [9:0]  energy_i;
  logic [9:0]  energy_q;

  fe_energy u_energy (
    .clk        (clk),
    .sample_i   (sample_i),
    .sample_q   (sample_q),
    .mod_8psk   (sample_mod),
    .energy     (energy),
    .energy_i   (energy_i),
    .energy_q   (energy_q)
  );

  // ==========================================================================
  // History memory: I, Q and energy of the last 256 symbols
  // ==========================================================================

  // Port A reads the LLR sample in decode cycles and the leaving energy of
  // context 0 in slot cycles. Port B writes in decode cycles and reads the
  // leaving energy of context 1 in slot cycles. The energy is ready in a
  // decode cycle, so its word waits a slot in the write data register.
  logic        history_a_men;
  logic        history_a_ren;
  logic [7:0]  history_a_addr;
  logic [31:0] history_a_rdata;
  logic        history_b_men;
  logic        history_b_wen;
  logic        history_b_ren;
  logic [7:0]  history_b_addr;
  logic [31:0] history_b_din;
  logic [31:0] history_b_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_a_men <= 1'b0;
      history_a_ren <= 1'b0;
      history_b_men <= 1'b0;
      history_b_wen <= 1'b0;
      history_b_ren <= 1'b0;
    end else if (clear) begin
      history_a_men <= 1'b0;
      history_a_ren <= 1'b0;
      history_b_men <= 1'b0;
      history_b_wen <= 1'b0;
      history_b_ren <= 1'b0;
    end else if (slot) begin
      history_a_men <= llr_step;
      history_a_ren <= llr_step;
      history_b_men <= write_pipe[ENERGY_DELAY+1];
      history_b_wen <= write_pipe[ENERGY_DELAY+1];
      history_b_ren <= 1'b0;
    end else begin
      history_a_men <= leave_d1[0];
      history_a_ren <= leave_d1[0];
      history_b_men <= leave_d1[1];
      history_b_wen <= 1'b0;
      history_b_ren <= leave_d1[1];
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      history_a_addr <= llr_step_address;
      history_b_addr <= write_address_pipe[ENERGY_DELAY+1];
    end else begin
      history_a_addr <= leave_address_d1[0];
      history_b_addr <= leave_address_d1[1];
      history_b_din  <= {energy_i, energy_q, energy};
    end
  end

  sram_2p_256x32 u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_men     (history_a_men),
    .a_wen     (1'b0),
    .a_ren     (history_a_ren),
    .a_addr    (history_a_addr),
    .a_din     ('0),
    .a_rdata   (history_a_rdata),
    .b_men     (history_b_men),
    .b_wen     (history_b_wen),
    .b_ren     (history_b_ren),
    .b_addr    (history_b_addr),
    .b_din     (history_b_din),
    .b_rdata   (history_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (history_bist_fail)
  );

  assign llr_valid       = llr_pipe[SAMPLE_DELAY];
  assign llr_sample      = history_a_rdata;
  assign llr_mod         = mod_pipe[SAMPLE_DELAY];
  assign llr_shift       = llr_shift_pipe[SAMPLE_DELAY];
  assign llr_impulse_k   = impulse_k_pipe[SAMPLE_DELAY];
  assign llr_erase_shift = erase_shift_pipe[SAMPLE_DELAY];
  assign llr_first       = first_pipe[SAMPLE_DELAY];
  assign llr_last        = last_pipe[SAMPLE_DELAY];

  // ==========================================================================
  // Window sums
  // ==========================================================================

  logic [1:0]       var_new;
  logic [1:0][7:0]  var_address;
  logic [1:0][15:0] var_value;
  logic [1:0][15:0] prev_value;
  logic [1:0]       var_match;
  logic [1:0]       prev_match;

  for (genvar c = 0; c < 2; c++) begin : g_window
    fe_window u_window (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .restart       (restart_pipe[ENERGY_DELAY-1][c]),
      .sub_enable    (sub_pipe[ENERGY_DELAY-1][c]),
      .sub_energy    ((c == 0) ? history_a_rdata[11:0] : history_b_rdata[11:0]),
      .add_enable    (add_pipe[ENERGY_DELAY][c]),
      .add_energy    (energy),
      .emit          (emit_pipe[ENERGY_DELAY][c]),
      .emit_address  (emit_address_pipe[ENERGY_DELAY][c]),
      .recip         (recip_q[c]),
      .var_new       (var_new[c]),
      .var_address   (var_address[c]),
      .var_value     (var_value[c]),
      .prev_value    (prev_value[c]),
      .query_address (llr_address_pipe[VARIANCE_DELAY-1]),
      .var_match     (var_match[c]),
      .prev_match    (prev_match[c])
    );
  end

  // ==========================================================================
  // Variance memory
  // ==========================================================================

  // Port A reads in slot cycles, and both ports write in decode cycles. A
  // variance written less than two slots before its read comes from the
  // window registers instead.
  logic        variance_a_men;
  logic        variance_a_wen;
  logic        variance_a_ren;
  logic [7:0]  variance_a_addr;
  logic [15:0] variance_a_din;
  logic [15:0] variance_a_rdata;
  logic        variance_b_men;
  logic        variance_b_wen;
  logic [7:0]  variance_b_addr;
  logic [15:0] variance_b_din;
  logic [15:0] variance_b_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      variance_a_men <= 1'b0;
      variance_a_wen <= 1'b0;
      variance_a_ren <= 1'b0;
      variance_b_men <= 1'b0;
      variance_b_wen <= 1'b0;
    end else if (clear) begin
      variance_a_men <= 1'b0;
      variance_a_wen <= 1'b0;
      variance_a_ren <= 1'b0;
      variance_b_men <= 1'b0;
      variance_b_wen <= 1'b0;
    end else if (slot) begin
      variance_a_men <= var_new[0];
      variance_a_wen <= var_new[0];
      variance_a_ren <= 1'b0;
      variance_b_men <= var_new[1];
      variance_b_wen <= var_new[1];
    end else begin
      variance_a_men <= llr_pipe[ENERGY_DELAY];
      variance_a_wen <= 1'b0;
      variance_a_ren <= llr_pipe[ENERGY_DELAY];
      variance_b_men <= 1'b0;
      variance_b_wen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot) begin
      variance_a_addr <= var_address[0];
      variance_a_din  <= var_value[0];
      variance_b_addr <= var_address[1];
      variance_b_din  <= var_value[1];
    end else begin
      variance_a_addr <= llr_address_pipe[ENERGY_DELAY];
    end
  end

  sram_2p_256x16 u_variance (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_men     (variance_a_men),
    .a_wen     (variance_a_wen),
    .a_ren     (variance_a_ren),
    .a_addr    (variance_a_addr),
    .a_din     (variance_a_din),
    .a_rdata   (variance_a_rdata),
    .b_men     (variance_b_men),
    .b_wen     (variance_b_wen),
    .b_ren     (1'b0),
    .b_addr    (variance_b_addr),
    .b_din     (variance_b_din),
    .b_rdata   (variance_b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (variance_bist_fail)
  );

  // Variance bypass
  // The windows compare their addresses with the LLR's a cycle ahead, so
  // only registers choose the variance here.
  logic bypass_context;

  assign bypass_context = llr_context_pipe[VARIANCE_DELAY];

  always_comb begin
    if (var_match[bypass_context]) begin
      llr_variance = var_value[bypass_context];
    end else if (prev_match[bypass_context]) begin
      llr_variance = prev_value[bypass_context];
    end else begin
      llr_variance = variance_a_rdata;
    end
  end

  assign tracker_idle = (mode == {CONTEXT_IDLE, CONTEXT_IDLE}) & (llr_pipe == '0) & (write_pipe == '0) & (emit_pipe == '0);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n & !clear) begin
      assert (!(emit_llr[0] & emit_llr[1])) else $error("LLRs of both contexts in one slot");
      assert (!(history_a_men & history_b_men & history_b_wen & (history_a_addr == history_b_addr)))
        else $error("history read and write of one address in one cycle");
    end
  end

endmodule
