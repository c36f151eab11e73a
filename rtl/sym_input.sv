// ============================================================================
// sym_input.sv   Symbol port, burst framing and slot commands
// ============================================================================

module sym_input #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  // Symbol stream
  input  logic                   sym_valid,
  output logic                   sym_ready,
  input  logic                   sym_first,
  input  logic                   sym_last,
  input  logic [15:0]            sym_desc,
  input  logic [9:0]             sym_i,
  input  logic [9:0]             sym_q,

  // Configuration and BIST hold
  input  rhone_pkg::cfg_t        cfg_pending,
  input  logic                   cfg_seen,
  input  logic                   fe_hold,

  // Engine buffers
  input  logic [NUM_ENGINES-1:0] cw_avail,
  output logic [NUM_ENGINES-1:0] cw_reserve,

  // Sample to the energy pipeline
  output logic [9:0]             sample_i,
  output logic [9:0]             sample_q,
  output logic                   sample_mod,

  // Slot command to the tracker
  output logic                   slot,
  output logic                   cmd_symbol,
  output logic                   cmd_start,
  output logic                   cmd_context,
  output logic                   cmd_end_symbol,
  output logic                   cmd_end_other,
  output logic                   cmd_end_context,
  output logic [5:0]             cmd_window,
  output logic                   cmd_mod,
  output logic [1:0]             cmd_llr_shift,
  output logic [5:0]             cmd_impulse_k,
  output logic [1:0]             cmd_erase_shift,
  input  logic [1:0]             context_busy,
  input  logic [1:0]             flush_done,

  // Codeword records to dispatch
  output logic                   rec_create,
  output logic [9:0]             rec_tag,
  output logic [3:0]             rec_index,
  output logic                   rec_mod,
  output logic                   rec_code,
  output logic [1:0]             rec_offset,
  output logic                   rec_early_term,
  output logic [3:0]             rec_iter_limit,
  output logic                   rec_engine,
  output logic                   rec_burst_end,
  output logic                   rec_short,
  output logic                   rec_closed,
  output logic                   rec_set_end,
  output logic                   rec_set_short,
  output logic                   rec_set_overrun,
  output logic                   rec_set_closed,
  input  logic                   rec_room,

  output logic                   input_idle
);

  import rhone_pkg::*;

  typedef enum logic [1:0] {
    BURST_IDLE,
    BURST_COUNT,
    BURST_FULL
  } burst_state_t;

  localparam int GUARD_CYCLES = 2;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic        decode;
  logic        accepted;
  logic        first_q;
  logic        last_q;
  logic [15:0] desc_q;
  logic [9:0]  i_q;
  logic [9:0]  q_q;
  cfg_t        cfg_q;

  // Slot phase: a symbol is accepted in a slot cycle and decoded in the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode   <= 1'b0;
      slot     <= 1'b0;
      accepted <= 1'b0;
    end else if (clear) begin
      decode   <= 1'b0;
      slot     <= 1'b0;
      accepted <= 1'b0;
    end else begin
      decode   <= !decode;
      slot     <= decode;
      accepted <= sym_valid & sym_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_ready) begin
      first_q <= sym_first;
      last_q  <= sym_last;
      desc_q  <= sym_desc;
      i_q     <= sym_i;
      q_q     <= sym_q;
      cfg_q   <= cfg_pending;
    end
  end

  // ==========================================================================
  // Burst state
  // ==========================================================================

  burst_state_t     state;
  logic             context_q;
  logic             mod_q;
  logic             code_q;
  logic [3:0]       count_q;
  logic [9:0]       tag_q;
  logic [1:0]       offset_q;
  logic             early_term_q;
  logic [3:0]       iter_limit_q;
  logic [13:0]      taken;
  logic [9:0]       cw_symbol;
  logic [3:0]       cw_index;
  logic             next_engine;
  logic             pending;
  logic [1:0]       short_hold;
  logic [NUM_ENGINES-1:0][1:0] guard;

  burst_state_t     state_next;
  logic             context_next;
  logic [13:0]      taken_next;
  logic [9:0]       cw_symbol_next;
  logic [3:0]       cw_index_next;
  logic             next_engine_next;
  logic             pending_next;
  logic [1:0]       short_set;
  logic [1:0]       short_hold_next;
  logic             take;
  logic             new_context;
  logic [9:0]       cw_last_symbol;
  logic             cw_end;
  logic             burst_done;
  logic             reserve_now;
  logic             cw_start_next;
  logic             engine_free;
  logic             start_free;
  logic             ready_next;

  // Command values decided in the decode cycle
  logic             symbol_d;
  logic             start_d;
  logic             end_symbol_d;
  logic             end_other_d;
  logic             end_context_d;
  logic             create_d;
  logic [3:0]       create_index_d;
  logic             create_end_d;
  logic             create_short_d;
  logic             create_closed_d;
  logic             set_end_d;
  logic             set_short_d;
  logic             set_overrun_d;
  logic             set_closed_d;

  assign take           = decode & (accepted | pending);
  assign new_context    = !context_q;
  assign cw_last_symbol = mod_q ? 10'd511 : 10'd767;
  assign cw_end         = cw_symbol == cw_last_symbol;
  assign burst_done     = cw_end & (cw_index == count_q);

  always_comb begin
    state_next      = state;
    context_next    = context_q;
    taken_next      = taken;
    cw_symbol_next  = cw_symbol;
    cw_index_next   = cw_index;
    pending_next    = pending;
    short_set       = '0;
    symbol_d        = 1'b0;
    start_d         = 1'b0;
    end_symbol_d    = 1'b0;
    end_other_d     = 1'b0;
    end_context_d   = context_q;
    create_d        = 1'b0;
    create_index_d  = cw_index;
    create_end_d    = 1'b0;
    create_short_d  = 1'b0;
    create_closed_d = 1'b0;
    set_end_d       = 1'b0;
    set_short_d     = 1'b0;
    set_overrun_d   = 1'b0;
    set_closed_d    = 1'b0;

    if (take & first_q) begin
      // Close the open burst
      if (state == BURST_COUNT) begin
        end_other_d = 1'b1;
        set_end_d   = 1'b1;
        set_short_d = cw_symbol != '0;
        set_closed_d = 1'b1;
        if (taken < 14'd64) begin
          short_set[context_q] = 1'b1;
        end
      end
      if (state == BURST_FULL) begin
        set_closed_d = 1'b1;
      end
      state_next = BURST_IDLE;

      // Open the new one, or hold it until its context and engine buffer are free
      if (!start_free) begin
        pending_next = 1'b1;
      end else begin
        pending_next   = 1'b0;
        context_next   = new_context;
        symbol_d       = 1'b1;
        start_d        = 1'b1;
        create_d       = 1'b1;
        create_index_d = '0;
        taken_next     = 14'd1;
        cw_symbol_next = 10'd1;
        cw_index_next  = '0;
        state_next     = BURST_COUNT;
        if (last_q) begin
          end_symbol_d    = 1'b1;
          create_end_d    = 1'b1;
          create_short_d  = 1'b1;
          create_closed_d = 1'b1;
          short_set[new_context] = 1'b1;
          state_next      = BURST_IDLE;
        end
      end
    end else if (take & (state == BURST_COUNT)) begin
      symbol_d       = 1'b1;
      taken_next     = taken + 14'd1;
      cw_symbol_next = cw_end ? '0 : cw_symbol + 10'd1;
      cw_index_next  = cw_end ? cw_index + 4'd1 : cw_index;
      if (cw_symbol == '0) begin
        create_d = 1'b1;
      end
      if (burst_done) begin
        end_symbol_d = 1'b1;
        set_end_d    = 1'b1;
        state_next   = BURST_FULL;
        if (last_q) begin
          set_closed_d = 1'b1;
          state_next   = BURST_IDLE;
        end
      end else if (last_q) begin
        end_symbol_d = 1'b1;
        state_next   = BURST_IDLE;
        if (taken < 14'd63) begin
          short_set[context_q] = 1'b1;
        end
        if (cw_symbol == '0) begin
          create_end_d    = 1'b1;
          create_short_d  = 1'b1;
          create_closed_d = 1'b1;
        end else begin
          set_end_d    = 1'b1;
          set_short_d  = !cw_end;
          set_closed_d = 1'b1;
        end
      end
    end else if (take & (state == BURST_FULL)) begin
      set_overrun_d = 1'b1;
      if (last_q) begin
        set_closed_d = 1'b1;
        state_next   = BURST_IDLE;
      end
    end
  end

  // Engine buffers, codeword k to engine k mod NUM_ENGINES
  assign reserve_now      = create_d;
  assign next_engine_next = (NUM_ENGINES > 1) ? next_engine ^ reserve_now : 1'b0;
  assign short_hold_next  = (short_hold & ~flush_done) | short_set;
  assign cw_start_next    = (state_next != BURST_COUNT) | (cw_symbol_next == '0);

  // A sym_first inside an open burst may find no free buffer, because
  // sym_ready only waits for one at an expected codeword start.
  always_comb begin
    start_free = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e == int'(next_engine)) begin
        start_free = cw_avail[e] & (guard[e] == '0) & rec_room & !context_busy[new_context];
      end
    end
  end

  always_comb begin
    engine_free = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (e == int'(next_engine_next)) begin
        engine_free = cw_avail[e] & (guard[e] == '0) & !(reserve_now & (next_engine == 1'(e)));
      end
    end
  end

  assign ready_next = decode & cfg_seen & !fe_hold & !pending_next & (short_hold_next == '0)
                    & (!cw_start_next | (engine_free & rec_room));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= BURST_IDLE;
      context_q    <= 1'b1;
      mod_q        <= 1'b0;
      code_q       <= 1'b0;
      count_q      <= '0;
      tag_q        <= '0;
      offset_q     <= '0;
      early_term_q <= 1'b0;
      iter_limit_q <= '0;
      taken        <= '0;
      cw_symbol    <= '0;
      cw_index     <= '0;
      next_engine  <= 1'b0;
      pending      <= 1'b0;
      short_hold   <= '0;
      guard        <= '0;
      sym_ready    <= 1'b0;
    end else if (clear) begin
      state        <= BURST_IDLE;
      context_q    <= 1'b1;
      mod_q        <= 1'b0;
      code_q       <= 1'b0;
      count_q      <= '0;
      tag_q        <= '0;
      offset_q     <= '0;
      early_term_q <= 1'b0;
      iter_limit_q <= '0;
      taken        <= '0;
      cw_symbol    <= '0;
      cw_index     <= '0;
      next_engine  <= 1'b0;
      pending      <= 1'b0;
      short_hold   <= '0;
      guard        <= '0;
      sym_ready    <= 1'b0;
    end else begin
      state       <= state_next;
      context_q   <= context_next;
      taken       <= taken_next;
      cw_symbol   <= cw_symbol_next;
      cw_index    <= cw_index_next;
      next_engine <= next_engine_next;
      pending     <= pending_next;
      short_hold  <= short_hold_next;
      sym_ready   <= ready_next;
      if (start_d) begin
        mod_q        <= desc_q[0];
        code_q       <= desc_q[1];
        count_q      <= desc_q[5:2];
        tag_q        <= desc_q[15:6];
        offset_q     <= cfg_q.offset;
        early_term_q <= cfg_q.early_term;
        iter_limit_q <= cfg_q.iter_limit;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (reserve_now & (next_engine == 1'(e))) begin
          guard[e] <= 2'(GUARD_CYCLES);
        end else if (guard[e] != '0) begin
          guard[e] <= guard[e] - 2'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign sample_i   = i_q;
  assign sample_q   = q_q;
  assign sample_mod = first_q ? desc_q[0] : mod_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_symbol      <= 1'b0;
      cmd_start       <= 1'b0;
      cmd_end_symbol  <= 1'b0;
      cmd_end_other   <= 1'b0;
      rec_create      <= 1'b0;
      rec_set_end     <= 1'b0;
      rec_set_overrun <= 1'b0;
      rec_set_closed  <= 1'b0;
      cw_reserve      <= '0;
    end else if (clear) begin
      cmd_symbol      <= 1'b0;
      cmd_start       <= 1'b0;
      cmd_end_symbol  <= 1'b0;
      cmd_end_other   <= 1'b0;
      rec_create      <= 1'b0;
      rec_set_end     <= 1'b0;
      rec_set_overrun <= 1'b0;
      rec_set_closed  <= 1'b0;
      cw_reserve      <= '0;
    end else begin
      cmd_symbol      <= symbol_d;
      cmd_start       <= start_d;
      cmd_end_symbol  <= end_symbol_d;
      cmd_end_other   <= end_other_d;
      rec_create      <= create_d;
      rec_set_end     <= set_end_d;
      rec_set_overrun <= set_overrun_d;
      rec_set_closed  <= set_closed_d;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        cw_reserve[e] <= reserve_now & (next_engine == 1'(e));
      end
    end
  end

  // Command and record fields, qualified by the strobes above
  always_ff @(posedge clk) begin
    cmd_context     <= context_next;
    cmd_end_context <= end_context_d;
    cmd_window      <= cfg_q.window;
    cmd_mod         <= desc_q[0];
    cmd_llr_shift   <= cfg_q.llr_shift;
    cmd_impulse_k   <= cfg_q.impulse_k;
    cmd_erase_shift <= cfg_q.erase_shift;
    rec_tag         <= start_d ? desc_q[15:6] : tag_q;
    rec_index       <= create_index_d;
    rec_mod         <= start_d ? desc_q[0] : mod_q;
    rec_code        <= start_d ? desc_q[1] : code_q;
    rec_offset      <= start_d ? cfg_q.offset : offset_q;
    rec_early_term  <= start_d ? cfg_q.early_term : early_term_q;
    rec_iter_limit  <= start_d ? cfg_q.iter_limit : iter_limit_q;
    rec_engine      <= next_engine;
    rec_burst_end   <= create_end_d;
    rec_short       <= create_short_d;
    rec_closed      <= create_closed_d;
    rec_set_short   <= set_short_d;
  end

  assign input_idle = (state == BURST_IDLE) & !pending & !accepted;

endmodule
