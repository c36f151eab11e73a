// ============================================================================
// ldpc_unload.sv   Hard decisions, CRC check and status word
// ============================================================================

module ldpc_unload #(
  parameter int OUT_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         test_enable,

  // Codeword to unload
  input  logic         start,
  input  logic         start_buffer,
  input  logic         code_r34,
  input  logic [25:0]  context_fields,
  input  logic [3:0]   iterations,
  input  logic         converged,
  output logic         active,
  output logic         finish,

  // Posterior read port, granted whenever requested
  output logic         read_request,
  output logic [6:0]   read_address,
  input  logic [191:0] read_data,

  // Output stream
  output logic         ob_valid,
  input  logic         ob_ready,
  output logic [31:0]  ob_data,
  output logic         ob_last
);

  localparam int COUNT_BITS = $clog2(OUT_DEPTH + 1);

  // ==========================================================================
  // Codeword registers
  // ==========================================================================

  logic        buffer;
  logic        code;
  logic [25:0] fields;
  logic [3:0]  iteration_count;
  logic        converged_flag;
  logic [5:0]  word_total;
  logic        start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    buffer          <= start_buffer;
    code            <= code_r34;
    fields          <= context_fields;
    iteration_count <= iterations;
    converged_flag  <= converged;
  end

  assign word_total = code ? 6'(ldpc_code_pkg::INFO_WORDS_R34) : 6'(ldpc_code_pkg::INFO_WORDS_R12);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  logic [5:0]            read_column;
  logic [5:0]            pushed_words;
  logic [COUNT_BITS-1:0] reserved;
  logic                  status_push;
  logic                  pop;

  // The read request is registered: it is decided a cycle ahead from the
  // next column and the slots left after this cycle's claims.
  logic                  active_next;
  logic [5:0]            column_next;
  logic [5:0]            total_next;
  logic [COUNT_BITS-1:0] reserved_next;

  assign status_push   = active && (pushed_words == word_total) && (reserved < COUNT_BITS'(OUT_DEPTH));
  assign finish        = status_push;
  assign read_address  = {buffer, read_column};
  assign active_next   = start || (active && !status_push);
  assign column_next   = start ? 6'd0 : read_column + 6'(read_request);
  assign total_next    = start ? (code_r34 ? 6'(ldpc_code_pkg::INFO_WORDS_R34) : 6'(ldpc_code_pkg::INFO_WORDS_R12)) : word_total;
  assign reserved_next = reserved + COUNT_BITS'(read_request) + COUNT_BITS'(status_push) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      read_column  <= '0;
      read_request <= 1'b0;
    end else if (clear) begin
      active       <= 1'b0;
      read_column  <= '0;
      read_request <= 1'b0;
    end else begin
      active       <= active_next;
      read_column  <= column_next;
      read_request <= active_next && (column_next != total_next) && (reserved_next < COUNT_BITS'(OUT_DEPTH));
    end
  end

  // Read pipeline: request, macro, read register
  logic       read_valid [1:3];
  logic [4:0] read_turn  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
    end else if (clear) begin
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
      read_valid[3] <= 1'b0;
    end else begin
      read_valid[1] <= read_request;
      read_valid[2] <= read_valid[1];
      read_valid[3] <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    read_turn[1] <= ldpc_code_pkg::unload_turn(code, read_column);
    read_turn[2] <= read_turn[1];
    read_turn[3] <= read_turn[2];
  end

  // ==========================================================================
  // Hard decisions in natural order
  // ==========================================================================

  logic [31:0] signs;
  logic [63:0] doubled;
  logic [31:0] decided;
  logic        decided_valid;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      signs[r] = read_data[6*r+5];
    end
  end

  assign doubled = {signs, signs} >> read_turn[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
    end else if (clear) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    decided <= doubled[31:0];
  end

  // ==========================================================================
  // CRC-16, x^16 + x^12 + x^5 + 1, bit 0 of each word first
  // ==========================================================================

  function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [31:0] word);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 0; i < 32; i++) begin
      feedback = value[15] ^ word[i];
      value    = {value[14:0], 1'b0} ^ ({16{feedback}} & 16'h1021);
    end
    return value;
  endfunction

  logic [15:0] crc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc          <= 16'hFFFF;
      pushed_words <= '0;
    end else if (clear || start) begin
      crc          <= 16'hFFFF;
      pushed_words <= '0;
    end else if (decided_valid) begin
      crc          <= crc_update(crc, decided);
      pushed_words <= pushed_words + 6'd1;
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic [31:0] status_word;
  logic        push;
  logic [32:0] push_entry;

  assign status_word = {fields, iteration_count, converged_flag, crc == 16'h0000};
  assign push        = decided_valid || status_push;
  assign push_entry  = status_push ? {1'b1, status_word} : {1'b0, decided};

  // Shift-out FIFO with the head in the output registers
  logic [32:0]          stage  [OUT_DEPTH];
  logic [OUT_DEPTH-1:0] filled;
  logic [OUT_DEPTH-1:0] free_slot;
  logic [OUT_DEPTH-1:0] last_slot;
  logic [OUT_DEPTH-1:0] insert;
  logic [OUT_DEPTH-1:0] load;

  assign pop = filled[0] && ob_ready;

  always_comb begin
    for (int i = 0; i < OUT_DEPTH; i++) begin
      if (i == 0) begin
        free_slot[i] = !filled[i];
      end else begin
        free_slot[i] = filled[i-1] && !filled[i];
      end
      if (i == OUT_DEPTH - 1) begin
        last_slot[i] = filled[i];
      end else begin
        last_slot[i] = filled[i] && !filled[i+1];
      end
      insert[i] = push && (pop ? last_slot[i] : free_slot[i]);
      load[i]   = insert[i] || (pop && filled[i]);
    end
  end

  // One gate for each entry
  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_stage
    logic        stage_clk;
    logic [32:0] entry;

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (insert[i] || i == OUT_DEPTH - 1) begin
        entry <= push_entry;
      end else begin
        entry <= stage[(i + 1) % OUT_DEPTH];
      end
    end

    assign stage[i] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled   <= '0;
      reserved <= '0;
    end else if (clear) begin
      filled   <= '0;
      reserved <= '0;
    end else begin
      if (pop && !push) begin
        filled <= filled >> 1;
      end else if (push && !pop) begin
        filled <= filled | free_slot;
      end
      reserved <= reserved_next;
    end
  end

  assign ob_valid = filled[0];
  assign ob_data  = stage[0][31:0];
  assign ob_last  = stage[0][32] && filled[0];

endmodule
