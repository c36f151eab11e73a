// ============================================================================
// out_unit.sv   Output buffer and decoded stream
// ============================================================================

module out_unit #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              drain,

  // Engine unload streams
  input  logic [NUM_ENGINES-1:0]            ob_valid,
  output logic [NUM_ENGINES-1:0]            ob_ready,
  input  logic [NUM_ENGINES-1:0][31:0]      ob_data,
  input  logic [NUM_ENGINES-1:0]            ob_last,

  // Decoded stream
  output logic                              dec_valid,
  input  logic                              dec_ready,
  output logic [31:0]                       dec_data,
  output logic                              dec_last,

  input  rhone_pkg::bist_bus_t              bist_bus,
  output logic                              bist_fail
);

  localparam int          DEPTH       = 4;
  localparam logic [31:0] CUT_STATUS  = 32'h0000_0400;

  // Write side
  logic                         grant_valid;
  logic                         grant_engine;
  logic                         grant_next_valid;
  logic                         grant_next_engine;
  logic [5:0]                   write_index;
  logic                         accept;
  logic [31:0]                  accept_data;
  logic                         accept_last;
  logic                         commit;
  logic                         commit_engine;
  logic [1:0]                   write_slot;
  logic [1:0][1:0]              full_count;
  logic [1:0][1:0][5:0]         slot_length;
  logic                         a_men;
  logic                         a_wen;
  logic [7:0]                   a_addr;
  logic [31:0]                  a_din;

  // Read side
  logic                         read_engine;
  logic [1:0]                   read_slot;
  logic                         read_active;
  logic [5:0]                   read_index;
  logic [5:0]                   read_length;
  logic                         read_cw_engine;
  logic                         read_cw_slot;
  logic [2:0]                   occupancy;
  logic                         credit;
  logic                         issue_start;
  logic                         issue_next;
  logic                         issue;
  logic                         issue_last;
  logic                         release_slot;
  logic                         release_engine;
  logic                         b_men;
  logic                         b_ren;
  logic [7:0]                   b_addr;
  logic [31:0]                  b_rdata;
  logic [2:0]                   flight_valid;
  logic [2:0]                   flight_last;

  // Skid buffer and output register
  logic [DEPTH-1:0][32:0]       skid;
  logic [1:0]                   skid_write;
  logic [1:0]                   skid_read;
  logic [2:0]                   skid_count;
  logic                         arrive;
  logic [32:0]                  arrive_word;
  logic [32:0]                  head_word;
  logic                         take;
  logic                         out_open;
  logic                         hold;
  logic                         load_head;
  logic                         load_arrive;
  logic                         load_cut;
  logic                         push;
  logic                         stream_open;
  logic                         cut_due;

  // ==========================================================================
  // Write port arbitration
  // ==========================================================================

  // The lower-numbered engine wins a tie and keeps the port for its whole
  // codeword. No grant is made while a commit is pending, because the full
  // count does not show that codeword yet.
  always_comb begin
    grant_next_valid  = 1'b0;
    grant_next_engine = 1'b0;
    for (int engine = NUM_ENGINES - 1; engine >= 0; engine--) begin
      if (ob_valid[engine] && full_count[engine] != 2'd2) begin
        grant_next_valid  = 1'b1;
        grant_next_engine = engine[0];
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      ob_ready[engine] = grant_valid & (grant_engine == engine[0]);
    end
  end

  assign accept      = grant_valid & ob_valid[grant_engine];
  assign accept_data = ob_data[grant_engine];
  assign accept_last = ob_last[grant_engine];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_engine  <= 1'b0;
      write_index   <= 6'd0;
      write_slot    <= 2'b00;
      commit        <= 1'b0;
      commit_engine <= 1'b0;
      slot_length   <= '0;
      a_men         <= 1'b0;
      a_wen         <= 1'b0;
      a_addr        <= 8'd0;
      a_din         <= 32'd0;
    end else if (clear) begin
      grant_valid   <= 1'b0;
      grant_engine  <= 1'b0;
      write_index   <= 6'd0;
      write_slot    <= 2'b00;
      commit        <= 1'b0;
      commit_engine <= 1'b0;
      a_men         <= 1'b0;
      a_wen         <= 1'b0;
    end else begin
      commit <= 1'b0;
      a_men  <= accept;
      a_wen  <= accept;
      if (accept) begin
        a_addr      <= {grant_engine, write_slot[grant_engine], write_index};
        a_din       <= accept_data;
        write_index <= write_index + 6'd1;
      end
      if (accept && accept_last) begin
        slot_length[grant_engine][write_slot[grant_engine]] <= write_index;
        write_slot[grant_engine] <= ~write_slot[grant_engine];
        write_index   <= 6'd0;
        grant_valid   <= 1'b0;
        commit        <= 1'b1;
        commit_engine <= grant_engine;
      end else if (!grant_valid && !drain && !commit) begin
        grant_valid  <= grant_next_valid;
        grant_engine <= grant_next_engine;
      end
    end
  end

  // ==========================================================================
  // Full slots per engine
  // ==========================================================================

  // A slot counts as full one cycle after its last word reaches the write
  // pins, and is released when its last read is issued.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_count <= '0;
    end else if (clear) begin
      full_count <= '0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        full_count[engine] <= full_count[engine] + {1'b0, commit && commit_engine == engine[0]} - {1'b0, release_slot && release_engine == engine[0]};
      end
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Words in flight and in the skid buffer must fit the skid buffer alone.
  // A drain stops every read, also inside a codeword.
  assign occupancy    = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]} + skid_count;
  assign credit       = (occupancy < 3'(DEPTH)) && !drain;
  assign issue_start  = !read_active && credit && full_count[read_engine] != 2'd0;
  assign issue_next   = read_active && credit;
  assign issue        = issue_start | issue_next;
  assign issue_last   = issue_next && (read_index == read_length);
  assign release_slot   = issue_last;
  assign release_engine = read_cw_engine;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_engine    <= 1'b0;
      read_slot      <= 2'b00;
      read_active    <= 1'b0;
      read_index     <= 6'd0;
      read_length    <= 6'd0;
      read_cw_engine <= 1'b0;
      read_cw_slot   <= 1'b0;
      b_men          <= 1'b0;
      b_ren          <= 1'b0;
      b_addr         <= 8'd0;
      flight_valid   <= '0;
      flight_last    <= '0;
    end else if (clear) begin
      read_engine    <= 1'b0;
      read_slot      <= 2'b00;
      read_active    <= 1'b0;
      read_index     <= 6'd0;
      b_men          <= 1'b0;
      b_ren          <= 1'b0;
      flight_valid   <= '0;
      flight_last    <= '0;
    end else begin
      b_men           <= issue;
      b_ren           <= issue;
      flight_valid    <= {flight_valid[1:0], issue};
      flight_last     <= {flight_last[1:0], issue_last};
      if (issue_start) begin
        read_active    <= 1'b1;
        read_index     <= 6'd1;
        read_length    <= slot_length[read_engine][read_slot[read_engine]];
        read_cw_engine <= read_engine;
        read_cw_slot   <= read_slot[read_engine];
        b_addr         <= {read_engine, read_slot[read_engine], 6'd0};
      end else if (issue_next) begin
        read_index <= read_index + 6'd1;
        b_addr     <= {read_cw_engine, read_cw_slot, read_index};
      end
      if (issue_last) begin
        read_active               <= 1'b0;
        read_slot[read_cw_engine] <= ~read_slot[read_cw_engine];
        if (NUM_ENGINES > 1) begin
          read_engine <= ~read_cw_engine;
        end
      end
    end
  end

  // ==========================================================================
  // Output macro
  // ==========================================================================

  sram_2p_256x32 u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .a_men     (a_men),
    .a_wen     (a_wen),
    .a_ren     (1'b0),
    .a_addr    (a_addr),
    .a_din     (a_din),
    .a_rdata   (),
    .b_men     (b_men),
    .b_wen     (1'b0),
    .b_ren     (b_ren),
    .b_addr    (b_addr),
    .b_din     (32'd0),
    .b_rdata   (b_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // ==========================================================================
  // Skid buffer and output register
  // ==========================================================================

  assign arrive      = flight_valid[2];
  assign arrive_word = {flight_last[2], b_rdata};
  assign head_word   = skid[skid_read];

  // In a drain or clear nothing more leaves the buffer. The offered word
  // stays until taken, and a codeword that has begun on the stream is closed
  // by a cut status word from this register, also after the drain has ended.
  assign take        = dec_valid & dec_ready;
  assign out_open    = ~dec_valid | take;
  assign hold        = drain | clear;
  assign load_cut    = out_open & (cut_due | (hold & stream_open));
  assign load_head   = out_open & ~hold & ~cut_due & (skid_count != 3'd0);
  assign load_arrive = out_open & ~hold & ~cut_due & (skid_count == 3'd0) & arrive;
  assign push        = arrive & ~load_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 3'd0;
    end else if (clear) begin
      skid_write <= 2'd0;
      skid_read  <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (push) begin
        skid_write <= skid_write + 2'd1;
      end
      if (load_head) begin
        skid_read <= skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'd0, push} - {2'd0, load_head};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid[skid_write] <= arrive_word;
    end
  end

  // Output register, left alone by clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid   <= 1'b0;
      dec_last    <= 1'b0;
      dec_data    <= 32'd0;
      stream_open <= 1'b0;
      cut_due     <= 1'b0;
    end else begin
      if (load_cut) begin
        dec_valid   <= 1'b1;
        dec_last    <= 1'b1;
        dec_data    <= CUT_STATUS;
        stream_open <= 1'b0;
        cut_due     <= 1'b0;
      end else if (load_head) begin
        dec_valid   <= 1'b1;
        dec_last    <= head_word[32];
        dec_data    <= head_word[31:0];
        stream_open <= ~head_word[32];
      end else if (load_arrive) begin
        dec_valid   <= 1'b1;
        dec_last    <= arrive_word[32];
        dec_data    <= arrive_word[31:0];
        stream_open <= ~arrive_word[32];
      end else begin
        if (out_open) begin
          dec_valid <= 1'b0;
        end
        if (hold & stream_open) begin
          cut_due <= 1'b1;
        end
      end
    end
  end

endmodule
