// ============================================================================
// llr_dispatch.sv   Packs LLRs into posterior words for the engines
// ============================================================================

module llr_dispatch #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   test_enable,

  // LLR stream
  input  logic                   llr_valid,
  input  logic [5:0]             llr0,
  input  logic [5:0]             llr1,
  input  logic [5:0]             llr2,
  input  logic                   llr_erased,
  input  logic                   llr_mod,
  input  logic                   llr_first,
  input  logic                   llr_last,

  // Codeword records
  input  logic                   rec_create,
  input  logic [9:0]             rec_tag,
  input  logic [3:0]             rec_index,
  input  logic                   rec_mod,
  input  logic                   rec_code,
  input  logic [1:0]             rec_offset,
  input  logic                   rec_early_term,
  input  logic [3:0]             rec_iter_limit,
  input  logic                   rec_engine,
  input  logic                   rec_burst_end,
  input  logic                   rec_short,
  input  logic                   rec_closed,
  input  logic                   rec_set_end,
  input  logic                   rec_set_short,
  input  logic                   rec_set_overrun,
  input  logic                   rec_set_closed,
  output logic                   rec_room,

  // Engine load interfaces
  output logic [NUM_ENGINES-1:0] ld_valid,
  input  logic [NUM_ENGINES-1:0] ld_ready,
  output logic [191:0]           ld_data,
  output logic [5:0]             ld_col,
  output logic                   ld_last,
  output rhone_pkg::ctx_t        ld_ctx,

  // Idle of the whole front end
  input  logic                   input_idle,
  input  logic                   tracker_idle,
  input  logic                   llr_idle,
  output logic                   fe_idle
);

  import rhone_pkg::*;

  // The padding of a short codeword (up to 47 words at one a cycle) can
  // meet the first words of the next codeword, so the FIFO holds four.
  localparam int RECORDS = 4;
  localparam int WORDS   = 4;

  // ==========================================================================
  // Codeword records
  // ==========================================================================

  typedef struct packed {
    logic [9:0] tag;
    logic [3:0] index;
    logic       mod_8psk;
    logic       code_r34;
    logic [1:0] offset;
    logic       early_term;
    logic [3:0] iter_limit;
    logic       engine;
    logic       burst_end;
    logic       short_cw;
    logic       overrun;
    logic       closed;
    logic [6:0] erasures;
    logic       filled;
  } record_t;

  record_t [RECORDS-1:0] record;
  logic [1:0]            create_pointer;
  logic [1:0]            fill_pointer;
  logic [2:0]            record_count;
  logic [1:0]            last_created;
  logic                  fill_done;
  logic [6:0]            fill_erasures;
  logic                  record_free;
  logic [2:0]            record_count_next;

  assign last_created      = create_pointer - 2'd1;
  assign record_count_next = record_count + 3'(rec_create) - 3'(record_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record         <= '0;
      create_pointer <= '0;
      fill_pointer   <= '0;
      record_count   <= '0;
      rec_room       <= 1'b0;
    end else if (clear) begin
      record         <= '0;
      create_pointer <= '0;
      fill_pointer   <= '0;
      record_count   <= '0;
      rec_room       <= 1'b0;
    end else begin
      record_count <= record_count_next;
      rec_room     <= record_count_next <= 3'(RECORDS - 2);

      // Updates apply to the record created last, before a create in the same cycle
      if (rec_set_end) begin
        record[last_created].burst_end <= 1'b1;
        record[last_created].short_cw  <= rec_set_short;
      end
      if (rec_set_overrun) begin
        record[last_created].overrun <= 1'b1;
      end
      if (rec_set_closed) begin
        record[last_created].closed <= 1'b1;
      end

      if (rec_create) begin
        record[create_pointer].tag        <= rec_tag;
        record[create_pointer].index      <= rec_index;
        record[create_pointer].mod_8psk   <= rec_mod;
        record[create_pointer].code_r34   <= rec_code;
        record[create_pointer].offset     <= rec_offset;
        record[create_pointer].early_term <= rec_early_term;
        record[create_pointer].iter_limit <= rec_iter_limit;
        record[create_pointer].engine     <= rec_engine;
        record[create_pointer].burst_end  <= rec_burst_end;
        record[create_pointer].short_cw   <= rec_short;
        record[create_pointer].overrun    <= 1'b0;
        record[create_pointer].closed     <= rec_closed;
        record[create_pointer].erasures   <= '0;
        record[create_pointer].filled     <= 1'b0;
        create_pointer                    <= create_pointer + 2'd1;
      end

      if (fill_done) begin
        record[fill_pointer].erasures <= fill_erasures;
        record[fill_pointer].filled   <= 1'b1;
        fill_pointer                  <= fill_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Word assembly, lane r of column c is codeword bit 32c + r
  // ==========================================================================

  logic [31:0][5:0] lanes;
  logic [4:0]       lane_position;
  logic [5:0]       column;
  logic [9:0]       symbols;
  logic [6:0]       erasures;
  logic             spill_pending;

  logic [3:0][5:0]  values;
  logic [1:0]       bits;
  logic [5:0]       lane_end;
  logic [31:0][5:0] current_word;
  logic [31:0][5:0] spill_word;
  logic             word_done;
  logic             spill;
  logic             cw_done;
  logic             pad;
  logic [9:0]       padded;
  logic [7:0]       erasures_sum;
  logic [6:0]       erasures_next;
  logic [7:0]       erasures_padded;

  assign values   = {6'd0, llr2, llr1, llr0};
  assign bits     = llr_mod ? 2'd3 : 2'd2;
  assign lane_end = 6'(lane_position) + 6'(bits);
  assign word_done = lane_end >= 6'd32;
  assign spill     = lane_end > 6'd32;
  assign cw_done   = symbols == (llr_mod ? 10'd511 : 10'd767);
  assign pad       = llr_last & !cw_done;
  assign padded    = (llr_mod ? 10'd511 : 10'd767) - symbols;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      logic [4:0] offset;

      offset          = 5'(r) - lane_position;
      current_word[r] = lanes[r];
      spill_word[r]   = '0;
      if (offset < 5'(bits)) begin
        if (5'(r) >= lane_position) begin
          current_word[r] = values[offset[1:0]];
        end else begin
          spill_word[r] = values[offset[1:0]];
        end
      end
    end
  end

  assign erasures_sum    = 8'(erasures) + 8'(llr_erased);
  assign erasures_next   = (erasures_sum > 8'd127) ? 7'd127 : erasures_sum[6:0];
  assign erasures_padded = ((10'(erasures_next) + padded) > 10'd127) ? 8'd127 : 8'(10'(erasures_next) + padded);

  // Word FIFO entry
  typedef struct packed {
    logic [191:0] data;
    logic [5:0]   column;
    logic         last;
    logic         pad_after;
    logic [1:0]   record;
  } word_t;

  logic  push;
  word_t push_word;

  always_comb begin
    push                = 1'b0;
    push_word.data      = current_word;
    push_word.column    = column;
    push_word.last      = 1'b0;
    push_word.pad_after = 1'b0;
    push_word.record    = fill_pointer;
    fill_done           = 1'b0;
    fill_erasures       = erasures_next;
    if (spill_pending) begin
      push                = 1'b1;
      push_word.data      = lanes;
      push_word.last      = column == 6'd47;
      push_word.pad_after = column != 6'd47;
      fill_done           = 1'b1;
      fill_erasures       = erasures;
    end else if (llr_valid) begin
      if (cw_done) begin
        push           = 1'b1;
        push_word.last = 1'b1;
        fill_done      = 1'b1;
      end else if (pad & !spill) begin
        push                = 1'b1;
        push_word.last      = column == 6'd47;
        push_word.pad_after = column != 6'd47;
        fill_done           = 1'b1;
        fill_erasures       = erasures_padded[6:0];
      end else if (word_done) begin
        push = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_position <= '0;
      column        <= '0;
      symbols       <= '0;
      erasures      <= '0;
      spill_pending <= 1'b0;
    end else if (clear) begin
      lane_position <= '0;
      column        <= '0;
      symbols       <= '0;
      erasures      <= '0;
      spill_pending <= 1'b0;
    end else if (spill_pending) begin
      lane_position <= '0;
      column        <= '0;
      symbols       <= '0;
      erasures      <= '0;
      spill_pending <= 1'b0;
    end else if (llr_valid) begin
      if (cw_done | (pad & !spill)) begin
        lane_position <= '0;
        column        <= '0;
        symbols       <= '0;
        erasures      <= '0;
      end else begin
        lane_position <= 5'(lane_end);
        symbols       <= symbols + 10'd1;
        erasures      <= erasures_next;
        if (word_done) begin
          column <= column + 6'd1;
        end
        if (pad) begin
          spill_pending <= 1'b1;
          erasures      <= erasures_padded[6:0];
        end
      end
    end
  end

  // Lanes restart at zero with each word, so a partial word is padded
  logic lanes_clk;

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (clear | spill_pending | llr_valid),
    .test_enable (test_enable),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes <= '0;
    end else if (clear | spill_pending | cw_done | (pad & !spill)) begin
      lanes <= '0;
    end else if (word_done) begin
      lanes <= spill_word;
    end else begin
      lanes <= current_word;
    end
  end

  // ==========================================================================
  // Word FIFO
  // ==========================================================================

  word_t [WORDS-1:0] fifo;
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  logic              pop;

  // One gate for each entry
  for (genvar k = 0; k < WORDS; k++) begin : g_fifo
    logic  entry_clk;
    word_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (fifo_write == 2'(k))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_word;
    end

    assign fifo[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else if (clear) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // ==========================================================================
  // Sender
  // ==========================================================================

  logic       padding;
  logic [5:0] pad_column;
  logic [1:0] pad_record;
  logic       out_valid;
  logic       out_engine;
  logic       out_free;
  logic       have_word;
  word_t      next_word;
  record_t    next_record;
  logic       word_allowed;
  logic       load;

  always_comb begin
    if (padding) begin
      next_word.data      = '0;
      next_word.column    = pad_column;
      next_word.last      = pad_column == 6'd47;
      next_word.pad_after = 1'b0;
      next_word.record    = pad_record;
      have_word           = 1'b1;
    end else begin
      next_word = fifo[fifo_read];
      have_word = fifo_count != '0;
    end
  end

  // A burst's last word waits until sym_last or a new sym_first has settled
  // its overrun flag.
  assign next_record  = record[next_word.record];
  assign word_allowed = !next_word.last | (next_record.filled & (!next_record.burst_end | next_record.closed));
  assign out_free     = !out_valid | ld_ready[out_engine];
  assign load         = have_word & word_allowed & out_free;
  assign pop          = load & !padding;
  assign record_free  = load & next_word.last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding    <= 1'b0;
      pad_column <= '0;
      pad_record <= '0;
      out_valid  <= 1'b0;
      out_engine <= 1'b0;
    end else if (clear) begin
      padding    <= 1'b0;
      pad_column <= '0;
      pad_record <= '0;
      out_valid  <= 1'b0;
      out_engine <= 1'b0;
    end else begin
      if (load) begin
        out_valid  <= 1'b1;
        out_engine <= (NUM_ENGINES > 1) ? next_record.engine : 1'b0;
      end else if (out_free) begin
        out_valid <= 1'b0;
      end
      if (load & next_word.pad_after) begin
        padding    <= 1'b1;
        pad_column <= next_word.column + 6'd1;
        pad_record <= next_word.record;
      end else if (load & padding) begin
        pad_column <= pad_column + 6'd1;
        if (next_word.last) begin
          padding <= 1'b0;
        end
      end
    end
  end

  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_data <= next_word.data;
    ld_col  <= next_word.column;
    ld_last <= next_word.last;
    ld_ctx  <= '{
      erasures:   next_record.erasures,
      tag:        next_record.tag,
      index:      next_record.index,
      burst_end:  next_record.burst_end,
      overrun:    next_record.overrun,
      short_cw:   next_record.short_cw,
      mod_8psk:   next_record.mod_8psk,
      code_r34:   next_record.code_r34,
      offset:     next_record.offset,
      early_term: next_record.early_term,
      iter_limit: next_record.iter_limit
    };
  end

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      ld_valid[e] = out_valid & (out_engine == 1'(e));
    end
  end

  // ==========================================================================
  // Idle
  // ==========================================================================

  logic dispatch_idle;

  assign dispatch_idle = (record_count == '0) & (fifo_count == '0) & !out_valid & !padding & (symbols == '0) & !spill_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_idle <= 1'b1;
    end else begin
      fe_idle <= input_idle & tracker_idle & llr_idle & dispatch_idle;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n & !clear) begin
      assert (!(push & (fifo_count == 3'(WORDS)) & !pop)) else $error("word FIFO overflow");
      assert (!(rec_create & (record_count == 3'(RECORDS)))) else $error("codeword record overflow");
      assert (!(llr_valid & llr_first & ((symbols != '0) | (lane_position != '0)))) else $error("burst start not at a codeword start");
      assert (!(llr_valid & spill_pending)) else $error("LLR during a spill cycle");
    end
  end

endmodule
