// ============================================================================
// ldpc_engine.sv   Layered offset min-sum decoding engine
// ============================================================================

module ldpc_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 test_enable,

  output logic                 cw_avail,
  input  logic                 cw_reserve,

  input  logic                 ld_valid,
  output logic                 ld_ready,
  input  logic [191:0]         ld_data,
  input  logic [5:0]           ld_col,
  input  logic                 ld_last,
  input  rhone_pkg::ctx_t      ld_ctx,

  output logic                 ob_valid,
  input  logic                 ob_ready,
  output logic [31:0]          ob_data,
  output logic                 ob_last,

  output logic                 busy,
  input  rhone_pkg::bist_bus_t bist_bus,
  output logic [9:0]           bist_fail
);

  // ==========================================================================
  // Pipeline timing
  // ==========================================================================

  // Cycles from the posterior read request of a layer's last circulant to the
  // write request of the layer's first circulant, when the write side is free:
  // macro read 2, rotator 2, subtract and minimum search 2, write-back 2.
  localparam int READ_TO_WRITE = 8;

  // Cycles from the write request of a column to the earliest read request of
  // the same column.
  localparam int WRITE_TO_READ = 1;

  // Q FIFO entries: the largest layer (16) plus the seven cycles from issue
  // to the pop of a layer's first circulant, plus one.
  localparam int Q_DEPTH     = 24;
  localparam int LAYER_DEPTH = 3;
  localparam int POS_BITS    = 6;
  localparam int OUT_DEPTH   = 6;

  localparam int Q_COUNT_BITS = $clog2(Q_DEPTH + 1);

  // ==========================================================================
  // Codeword buffers
  // ==========================================================================

  typedef enum logic [2:0] {
    BUFFER_FREE,
    BUFFER_RESERVED,
    BUFFER_LOADED,
    BUFFER_DECODING,
    BUFFER_DECODED
  } buffer_state_t;

  buffer_state_t   buffer_state      [2];
  buffer_state_t   buffer_state_next [2];
  rhone_pkg::ctx_t buffer_context    [2];
  logic [3:0]      buffer_iterations [2];
  logic            buffer_converged  [2];

  logic reserve_pointer;
  logic load_pointer;
  logic decode_pointer;
  logic unload_pointer;

  logic reserve_take;
  logic load_take;
  logic load_done;
  logic decode_start;
  logic finish;
  logic unload_start;
  logic unload_finish;
  logic unload_active;

  logic decode_buffer;
  logic decoding;

  assign reserve_take = cw_reserve && cw_avail;
  assign load_take    = ld_valid && ld_ready;
  assign load_done    = load_take && ld_last;

  always_comb begin
    buffer_state_next[0] = buffer_state[0];
    buffer_state_next[1] = buffer_state[1];
    if (reserve_take) begin
      buffer_state_next[reserve_pointer] = BUFFER_RESERVED;
    end
    if (load_done) begin
      buffer_state_next[load_pointer] = BUFFER_LOADED;
    end
    if (decode_start) begin
      buffer_state_next[decode_pointer] = BUFFER_DECODING;
    end
    if (finish) begin
      buffer_state_next[decode_buffer] = BUFFER_DECODED;
    end
    if (unload_finish) begin
      buffer_state_next[unload_pointer] = BUFFER_FREE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      reserve_pointer <= 1'b0;
      load_pointer    <= 1'b0;
      decode_pointer  <= 1'b0;
      unload_pointer  <= 1'b0;
      cw_avail        <= 1'b0;
      ld_ready        <= 1'b0;
    end else if (clear) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      reserve_pointer <= 1'b0;
      load_pointer    <= 1'b0;
      decode_pointer  <= 1'b0;
      unload_pointer  <= 1'b0;
      cw_avail        <= 1'b0;
      ld_ready        <= 1'b0;
    end else begin
      buffer_state[0] <= buffer_state_next[0];
      buffer_state[1] <= buffer_state_next[1];
      reserve_pointer <= reserve_pointer ^ reserve_take;
      load_pointer    <= load_pointer ^ load_done;
      decode_pointer  <= decode_pointer ^ decode_start;
      unload_pointer  <= unload_pointer ^ unload_finish;
      cw_avail        <= buffer_state_next[reserve_pointer ^ reserve_take] == BUFFER_FREE;
      ld_ready        <= buffer_state_next[load_pointer ^ load_done] == BUFFER_RESERVED;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_context
    logic            context_clk;
    rhone_pkg::ctx_t saved_context;

    clock_gate u_context_gate (
      .clk         (clk),
      .enable      (load_done && (load_pointer == 1'(k))),
      .test_enable (test_enable),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      saved_context <= ld_ctx;
    end

    assign buffer_context[k] = saved_context;
  end

  assign busy = (buffer_state[0] != BUFFER_FREE) || (buffer_state[1] != BUFFER_FREE) || unload_active || ob_valid;

  // ==========================================================================
  // Load register
  // ==========================================================================

  logic         load_write;
  logic [6:0]   load_address;
  logic [191:0] load_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_write <= 1'b0;
    end else if (clear) begin
      load_write <= 1'b0;
    end else begin
      load_write <= load_take;
    end
  end

  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_take),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_address <= {load_pointer, ld_col};
    load_word    <= ld_data;
  end

  // ==========================================================================
  // Decoding context
  // ==========================================================================

  logic       decode_code;
  logic [1:0] decode_offset;
  logic       decode_early;
  logic [3:0] decode_limit;
  logic [7:0] circulant_last;

  rhone_pkg::ctx_t start_context;

  assign start_context = buffer_context[decode_pointer];
  assign decode_start  = !decoding && (buffer_state[decode_pointer] == BUFFER_LOADED) && !load_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding      <= 1'b0;
      decode_buffer <= 1'b0;
    end else if (clear) begin
      decoding      <= 1'b0;
      decode_buffer <= 1'b0;
    end else if (decode_start) begin
      decoding      <= 1'b1;
      decode_buffer <= decode_pointer;
    end else if (finish) begin
      decoding      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_start) begin
      decode_code    <= start_context.code_r34;
      decode_offset  <= start_context.offset;
      decode_early   <= start_context.early_term;
      decode_limit   <= (start_context.iter_limit == 4'd0) ? 4'd1 : start_context.iter_limit;
    end
  end

  assign circulant_last = decode_code ? 8'(ldpc_code_pkg::CIRC_COUNT_R34 - 1) : 8'(ldpc_code_pkg::CIRC_COUNT_R12 - 1);

  // ==========================================================================
  // Schedule fetch
  // ==========================================================================

  logic [7:0]  fetch_index;
  logic        fetch;
  logic        entry_valid;
  logic [16:0] entry;
  logic [7:0]  entry_index;
  logic        entry_first;
  logic        entry_layer_end;
  logic [5:0]  entry_column;
  logic [4:0]  entry_turn_first;
  logic [4:0]  entry_turn_steady;
  logic        issue;
  logic        read_done;

  assign entry_layer_end   = entry[16];
  assign entry_column      = entry[15:10];
  assign entry_turn_first  = entry[9:5];
  assign entry_turn_steady = entry[4:0];

  assign fetch = decoding && !read_done && (!entry_valid || issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      fetch_index <= '0;
    end else if (clear || decode_start) begin
      entry_valid <= 1'b0;
      fetch_index <= '0;
    end else if (fetch) begin
      entry_valid <= 1'b1;
      fetch_index <= (fetch_index == circulant_last) ? 8'd0 : fetch_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      entry       <= ldpc_code_pkg::schedule_entry(decode_code, fetch_index);
      entry_index <= fetch_index;
      entry_first <= !entry_valid || entry_layer_end;
    end
  end

  // ==========================================================================
  // Issue with hazard check
  // ==========================================================================

  // A column's bit is set when its read issues and cleared when its
  // write-back enters the port registers, so a later layer's read of the
  // column waits for the new value.
  logic [47:0]             column_pending;
  logic [Q_COUNT_BITS-1:0] outstanding;
  logic [1:0]              layers_open;
  logic [3:0]              read_iteration;
  logic [POS_BITS-1:0]     issue_position;
  logic [POS_BITS-1:0]     entry_position;
  logic                    first_iteration;
  logic                    unload_read;
  logic                    pop;
  logic                    head_layer_end;
  logic [5:0]              head_column;
  logic                    write_move;
  logic [5:0]              w0_column;
  logic                    stop;
  logic                    column_busy;

  always_comb begin
    column_busy = 1'b0;
    for (int c = 0; c < 48; c++) begin
      if (entry_column == 6'(c)) begin
        column_busy = column_pending[c];
      end
    end
  end

  assign first_iteration = read_iteration == 4'd1;
  assign entry_position  = entry_first ? '0 : issue_position + 1'b1;

  assign issue = decoding
              && entry_valid
              && !read_done
              && !column_busy
              && !unload_read
              && (outstanding < Q_COUNT_BITS'(Q_DEPTH))
              && (!entry_first || (layers_open < 2'(LAYER_DEPTH)))
              && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_iteration <= 4'd1;
      read_done      <= 1'b0;
      issue_position <= '0;
    end else if (clear || decode_start) begin
      read_iteration <= 4'd1;
      read_done      <= 1'b0;
      issue_position <= '0;
    end else if (issue) begin
      issue_position <= entry_position;
      if (entry_index == circulant_last) begin
        if (read_iteration == decode_limit) begin
          read_done <= 1'b1;
        end else begin
          read_iteration <= read_iteration + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_pending <= '0;
      outstanding    <= '0;
      layers_open    <= '0;
    end else if (clear || finish) begin
      column_pending <= '0;
      outstanding    <= '0;
      layers_open    <= '0;
    end else begin
      for (int c = 0; c < 48; c++) begin
        if (issue && entry_column == 6'(c)) begin
          column_pending[c] <= 1'b1;
        end else if (write_move && w0_column == 6'(c)) begin
          column_pending[c] <= 1'b0;
        end
      end
      outstanding <= outstanding + Q_COUNT_BITS'(issue) - Q_COUNT_BITS'(pop);
      layers_open <= layers_open + 2'(issue && entry_first) - 2'(pop && head_layer_end);
    end
  end

  // ==========================================================================
  // Read requests and read pipeline
  // ==========================================================================

  logic         post_a_men;
  logic [6:0]   post_a_addr;
  logic [6:0]   unload_address;
  logic         edge_a_men;
  logic [7:0]   edge_a_addr;
  logic [191:0] post_a_rdata;
  logic [127:0] edge_a_rdata;

  // Port A of the posterior memory is shared with the unload, which goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_a_men <= 1'b0;
    end else if (clear) begin
      post_a_men <= 1'b0;
    end else begin
      post_a_men <= issue || unload_read;
    end
  end

  always_ff @(posedge clk) begin
    post_a_addr <= unload_read ? unload_address : {decode_buffer, entry_column};
  end

  // Pipeline tags: stage n holds the circulant whose read was issued n cycles ago
  typedef struct packed {
    logic [POS_BITS-1:0] position;
    logic                first;
    logic                last;
    logic [5:0]          column;
  } tag_t;

  logic       stage_valid [1:6];
  tag_t       stage_tag   [1:6];
  logic [4:0] stage_turn  [1:3];
  logic       stage_zero  [1:4];
  logic [7:0] stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 6; s++) begin
        stage_valid[s] <= 1'b0;
      end
      edge_a_men <= 1'b0;
    end else if (clear || finish) begin
      for (int s = 1; s <= 6; s++) begin
        stage_valid[s] <= 1'b0;
      end
      edge_a_men <= 1'b0;
    end else begin
      stage_valid[1] <= issue;
      for (int s = 2; s <= 6; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      edge_a_men <= stage_valid[1] && !stage_zero[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_tag[1].position <= entry_position;
    stage_tag[1].first    <= entry_first;
    stage_tag[1].last     <= entry_layer_end;
    stage_tag[1].column   <= entry_column;
    stage_turn[1]         <= first_iteration ? entry_turn_first : entry_turn_steady;
    stage_zero[1]         <= first_iteration;
    stage_index           <= entry_index;
    for (int s = 2; s <= 6; s++) begin
      stage_tag[s] <= stage_tag[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      stage_turn[s] <= stage_turn[s-1];
    end
    for (int s = 2; s <= 4; s++) begin
      stage_zero[s] <= stage_zero[s-1];
    end
    edge_a_addr <= stage_index;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic         post_b_men;
  logic [6:0]   post_b_addr;
  logic [191:0] post_b_din;
  logic         edge_b_men;
  logic [7:0]   edge_b_addr;
  logic [127:0] edge_b_din;

  // Posterior: slice k holds bits 32k to 32k+31 of the word
  for (genvar k = 0; k < 6; k++) begin : g_posterior
    sram_2p_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_men     (post_a_men),
      .a_wen     (1'b0),
      .a_ren     (post_a_men),
      .a_addr    ({1'b0, post_a_addr}),
      .a_din     (32'd0),
      .a_rdata   (post_a_rdata[32*k +: 32]),
      .b_men     (post_b_men),
      .b_wen     (post_b_men),
      .b_ren     (1'b0),
      .b_addr    ({1'b0, post_b_addr}),
      .b_din     (post_b_din[32*k +: 32]),
      .b_rdata   (),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[k])
    );
  end

  // Edge messages: slice k holds lanes 8k to 8k+7, sign and magnitude
  for (genvar k = 0; k < 4; k++) begin : g_edge
    sram_2p_256x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .a_men     (edge_a_men),
      .a_wen     (1'b0),
      .a_ren     (edge_a_men),
      .a_addr    (edge_a_addr),
      .a_din     (32'd0),
      .a_rdata   (edge_a_rdata[32*k +: 32]),
      .b_men     (edge_b_men),
      .b_wen     (edge_b_men),
      .b_ren     (1'b0),
      .b_addr    (edge_b_addr),
      .b_din     (edge_b_din[32*k +: 32]),
      .b_rdata   (),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[6+k])
    );
  end

  // ==========================================================================
  // Rotator and lanes
  // ==========================================================================

  logic [191:0] rotated;

  ldpc_rotator u_rotator (
    .clk      (clk),
    .word_in  (post_a_rdata),
    .turn     (stage_turn[3]),
    .word_out (rotated)
  );

  logic                   q_push;
  logic [Q_DEPTH-1:0]     q_head;
  logic                   layer_push;
  logic [LAYER_DEPTH-1:0] layer_head;
  logic [POS_BITS-1:0]    write_position;
  logic [191:0]           lane_post;
  logic [127:0]           lane_edge;
  logic [31:0]            lane_read_sign;

  // Gates shared by all 32 lanes
  logic push_clk;
  logic layer_clk;
  logic pop_clk;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (q_push),
    .test_enable (test_enable),
    .gated_clk   (push_clk)
  );

  clock_gate u_layer_gate (
    .clk         (clk),
    .enable      (layer_push),
    .test_enable (test_enable),
    .gated_clk   (layer_clk)
  );

  clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (pop_clk)
  );

  for (genvar r = 0; r < 32; r++) begin : g_lane
    ldpc_lane #(
      .Q_DEPTH     (Q_DEPTH),
      .LAYER_DEPTH (LAYER_DEPTH),
      .POS_BITS    (POS_BITS)
    ) u_lane (
      .clk           (clk),
      .push_clk      (push_clk),
      .layer_clk     (layer_clk),
      .pop_clk       (pop_clk),
      .post_in       (rotated[6*r +: 6]),
      .edge_in       (edge_a_rdata[4*r +: 4]),
      .edge_zero     (stage_zero[4]),
      .search_first  (stage_tag[6].first),
      .search_index  (stage_tag[6].position),
      .offset        (decode_offset),
      .q_head        (q_head),
      .layer_head    (layer_head),
      .write_index   (write_position),
      .post_out      (lane_post[6*r +: 6]),
      .edge_out      (lane_edge[4*r +: 4]),
      .read_sign     (lane_read_sign[r])
    );
  end

  // ==========================================================================
  // Q FIFO and layer queue control
  // ==========================================================================

  // The head selects are one-hot on the oldest entry and zero when empty. A
  // push moves the oldest entry up by one stage and a pop takes it away.
  logic       q_nonempty;
  logic       layer_pop;
  logic       layer_nonempty;
  logic [6:0] control_stage [Q_DEPTH];
  logic [6:0] control_oldest;

  assign q_push     = stage_valid[6];
  assign layer_push = stage_valid[6] && stage_tag[6].last;
  assign layer_pop  = pop && head_layer_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_head         <= '0;
      q_nonempty     <= 1'b0;
      layer_head     <= '0;
      layer_nonempty <= 1'b0;
    end else if (clear || finish) begin
      q_head         <= '0;
      q_nonempty     <= 1'b0;
      layer_head     <= '0;
      layer_nonempty <= 1'b0;
    end else begin
      if (q_push && !pop) begin
        q_head <= {q_head[Q_DEPTH-2:0], !q_nonempty};
      end else if (pop && !q_push) begin
        q_head <= q_head >> 1;
      end
      q_nonempty <= q_push || (q_nonempty && !(pop && q_head[0]));
      if (layer_push && !layer_pop) begin
        layer_head <= {layer_head[LAYER_DEPTH-2:0], !layer_nonempty};
      end else if (layer_pop && !layer_push) begin
        layer_head <= layer_head >> 1;
      end
      layer_nonempty <= layer_push || (layer_nonempty && !(layer_pop && layer_head[0]));
    end
  end

  // Write-back addresses and layer ends travel beside the lanes' Q values
  always_ff @(posedge push_clk) begin
    control_stage[0] <= {stage_tag[6].last, stage_tag[6].column};
    for (int i = 1; i < Q_DEPTH; i++) begin
      control_stage[i] <= control_stage[i-1];
    end
  end

  always_comb begin
    control_oldest = '0;
    for (int i = 0; i < Q_DEPTH; i++) begin
      control_oldest = control_oldest | ({7{q_head[i]}} & control_stage[i]);
    end
  end

  assign head_layer_end = control_oldest[6];
  assign head_column    = control_oldest[5:0];

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [7:0] write_index;
  logic       write_iteration_end;
  logic       w0_valid;
  logic [7:0] w0_index;
  logic       w0_layer_end;
  logic       w0_iteration_end;
  logic       wb_valid;
  logic       wb_layer_end;
  logic       wb_iteration_end;
  logic       check_wait;

  assign write_iteration_end = write_index == circulant_last;

  // With early termination the first write of an iteration waits in the
  // write stage until the previous iteration's check is registered, so that
  // a stop can still cancel it.
  assign check_wait = decode_early && wb_valid && wb_iteration_end;
  assign write_move = w0_valid && !load_write && !check_wait && !stop;
  assign pop        = decoding && q_nonempty && layer_nonempty && (!w0_valid || write_move) && !finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w0_valid       <= 1'b0;
      write_index    <= '0;
      write_position <= '0;
    end else if (clear || finish) begin
      w0_valid       <= 1'b0;
      write_index    <= '0;
      write_position <= '0;
    end else begin
      if (pop) begin
        w0_valid       <= 1'b1;
        write_index    <= write_iteration_end ? 8'd0 : write_index + 8'd1;
        write_position <= head_layer_end ? '0 : write_position + 1'b1;
      end else if (write_move) begin
        w0_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    w0_column        <= head_column;
    w0_index         <= write_index;
    w0_layer_end     <= head_layer_end;
    w0_iteration_end <= write_iteration_end;
  end

  // Port B: the load write goes first and the write-back waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_b_men <= 1'b0;
      edge_b_men <= 1'b0;
      wb_valid   <= 1'b0;
    end else if (clear) begin
      post_b_men <= 1'b0;
      edge_b_men <= 1'b0;
      wb_valid   <= 1'b0;
    end else begin
      post_b_men <= load_write || write_move;
      edge_b_men <= write_move;
      wb_valid   <= write_move;
    end
  end

  logic [31:0] wb_read_sign;
  logic        port_b_clk;
  logic        write_clk;

  clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (load_write || write_move),
    .test_enable (test_enable),
    .gated_clk   (port_b_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_move),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge port_b_clk) begin
    if (load_write) begin
      post_b_addr <= load_address;
      post_b_din  <= load_word;
    end else begin
      post_b_addr <= {decode_buffer, w0_column};
      post_b_din  <= lane_post;
    end
  end

  always_ff @(posedge write_clk) begin
    edge_b_addr      <= w0_index;
    edge_b_din       <= lane_edge;
    wb_read_sign     <= lane_read_sign;
    wb_layer_end     <= w0_layer_end;
    wb_iteration_end <= w0_iteration_end;
  end

  // ==========================================================================
  // Stopping rule
  // ==========================================================================

  logic [31:0] written_sign;
  logic [31:0] row_parity;
  logic [31:0] parity_next;
  logic        sign_flip;
  logic        layer_clean;
  logic        iteration_clean;
  logic [3:0]  iterations_done;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      written_sign[r] = post_b_din[6*r+5];
    end
  end

  assign parity_next = row_parity ^ written_sign;
  assign sign_flip   = |(written_sign ^ wb_read_sign);
  assign layer_clean = !sign_flip && (!wb_layer_end || (parity_next == 32'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_parity      <= '0;
      iteration_clean <= 1'b1;
      iterations_done <= '0;
      stop            <= 1'b0;
    end else if (clear || finish) begin
      row_parity      <= '0;
      iteration_clean <= 1'b1;
      iterations_done <= '0;
      stop            <= 1'b0;
    end else if (wb_valid) begin
      row_parity <= wb_layer_end ? 32'd0 : parity_next;
      if (wb_iteration_end) begin
        iteration_clean <= 1'b1;
        iterations_done <= iterations_done + 4'd1;
        stop            <= decode_early && iteration_clean && layer_clean;
      end else begin
        iteration_clean <= iteration_clean && layer_clean;
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  assign finish = decoding && (stop || (read_done && (outstanding == '0) && !w0_valid && !wb_valid));

  always_ff @(posedge clk) begin
    if (finish) begin
      buffer_iterations[decode_buffer] <= iterations_done;
      buffer_converged[decode_buffer]  <= stop;
    end
  end

  // ==========================================================================
  // Unload
  // ==========================================================================

  rhone_pkg::ctx_t unload_context;

  assign unload_context = buffer_context[unload_pointer];
  assign unload_start   = !unload_active && (buffer_state[unload_pointer] == BUFFER_DECODED);

  ldpc_unload #(
    .OUT_DEPTH (OUT_DEPTH)
  ) u_unload (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .test_enable    (test_enable),
    .start          (unload_start),
    .start_buffer   (unload_pointer),
    .code_r34       (unload_context.code_r34),
    .context_fields ({unload_context.erasures,
                      unload_context.tag,
                      unload_context.index,
                      unload_context.burst_end,
                      unload_context.overrun,
                      unload_context.short_cw,
                      unload_context.mod_8psk,
                      unload_context.code_r34}),
    .iterations     (buffer_iterations[unload_pointer]),
    .converged      (buffer_converged[unload_pointer]),
    .active         (unload_active),
    .finish         (unload_finish),
    .read_request   (unload_read),
    .read_address   (unload_address),
    .read_data      (post_a_rdata),
    .ob_valid       (ob_valid),
    .ob_ready       (ob_ready),
    .ob_data        (ob_data),
    .ob_last        (ob_last)
  );

endmodule
