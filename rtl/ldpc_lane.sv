// ============================================================================
// ldpc_lane.sv   One check-row lane of the min-sum engine
// ============================================================================

module ldpc_lane #(
  parameter int Q_DEPTH     = 24,
  parameter int LAYER_DEPTH = 3,
  parameter int POS_BITS    = 6
) (
  input  logic                   clk,

  // Gated clocks of the push, layer push and pop groups
  input  logic                   push_clk,
  input  logic                   layer_clk,
  input  logic                   pop_clk,

  // Subtract stage, with the edge message a cycle ahead of the posterior
  input  logic [5:0]             post_in,
  input  logic [3:0]             edge_in,
  input  logic                   edge_zero,

  // Minimum search
  input  logic                   search_first,
  input  logic [POS_BITS-1:0]    search_index,
  input  logic [1:0]             offset,

  // Q FIFO head select
  input  logic [Q_DEPTH-1:0]     q_head,

  // Layer result queue head select
  input  logic [LAYER_DEPTH-1:0] layer_head,

  // Write-back
  input  logic [POS_BITS-1:0]    write_index,
  output logic [5:0]             post_out,
  output logic [3:0]             edge_out,
  output logic                   read_sign
);

  localparam int RESULT_BITS = 1 + POS_BITS + 3 + 3;

  // ==========================================================================
  // Subtract stage: Q = sat(P - R_old)
  // ==========================================================================

  // R_old in two's complement, zero in the first iteration
  logic signed [4:0] edge_term;

  always_ff @(posedge clk) begin
    if (edge_zero) begin
      edge_term <= '0;
    end else if (edge_in[3]) begin
      edge_term <= -$signed({2'b00, edge_in[2:0]});
    end else begin
      edge_term <= $signed({2'b00, edge_in[2:0]});
    end
  end

  logic signed [6:0] difference;
  logic signed [6:0] negated;
  logic        [6:0] magnitude_wide;
  logic        [5:0] q_value;
  logic        [4:0] q_magnitude;

  logic [5:0] sub_q;
  logic [4:0] sub_magnitude;
  logic       sub_read_sign;

  always_comb begin
    difference = $signed({post_in[5], post_in}) - 7'(edge_term);
    negated    = 7'(edge_term) - $signed({post_in[5], post_in});

    if (difference > 7'sd31) begin
      q_value = 6'sd31;
    end else if (difference < -7'sd31) begin
      q_value = -6'sd31;
    end else begin
      q_value = difference[5:0];
    end

    magnitude_wide = difference[6] ? negated : difference;
    if (magnitude_wide[6:5] != 2'b00) begin
      q_magnitude = 5'd31;
    end else begin
      q_magnitude = magnitude_wide[4:0];
    end
  end

  always_ff @(posedge clk) begin
    sub_q         <= q_value;
    sub_magnitude <= q_magnitude;
    sub_read_sign <= post_in[5];
  end

  // ==========================================================================
  // Minimum search over the layer
  // ==========================================================================

  logic [4:0]          min1;
  logic [4:0]          min2;
  logic [2:0]          mag1;
  logic [2:0]          mag2;
  logic [POS_BITS-1:0] position;
  logic                sign_product;

  logic [4:0]          min1_next;
  logic [4:0]          min2_next;
  logic [2:0]          mag1_next;
  logic [2:0]          mag2_next;
  logic [POS_BITS-1:0] position_next;
  logic                sign_product_next;

  logic signed [5:0]   reduced;
  logic [2:0]          candidate;
  logic                below1;
  logic                below2;

  always_comb begin
    reduced = $signed({1'b0, sub_magnitude}) - $signed({4'b0000, offset});
    if (reduced < 0) begin
      candidate = 3'd0;
    end else if (reduced > 6'sd7) begin
      candidate = 3'd7;
    end else begin
      candidate = reduced[2:0];
    end

    below1 = sub_magnitude < min1;
    below2 = sub_magnitude < min2;

    if (search_first) begin
      min1_next         = sub_magnitude;
      mag1_next         = candidate;
      position_next     = search_index;
      min2_next         = 5'd31;
      mag2_next         = 3'd7;
      sign_product_next = sub_q[5];
    end else begin
      sign_product_next = sign_product ^ sub_q[5];
      if (below1) begin
        min1_next     = sub_magnitude;
        mag1_next     = candidate;
        position_next = search_index;
        min2_next     = min1;
        mag2_next     = mag1;
      end else begin
        min1_next     = min1;
        mag1_next     = mag1;
        position_next = position;
        if (below2) begin
          min2_next = sub_magnitude;
          mag2_next = candidate;
        end else begin
          min2_next = min2;
          mag2_next = mag2;
        end
      end
    end
  end

  always_ff @(posedge push_clk) begin
    min1         <= min1_next;
    min2         <= min2_next;
    mag1         <= mag1_next;
    mag2         <= mag2_next;
    position     <= position_next;
    sign_product <= sign_product_next;
  end

  // ==========================================================================
  // Q FIFO
  // ==========================================================================

  // A push shifts every stage up by one, and the oldest entry is read
  // through the one-hot head select.
  logic [6:0] q_stage [Q_DEPTH];
  logic [6:0] q_oldest;

  always_ff @(posedge push_clk) begin
    q_stage[0] <= {sub_read_sign, sub_q};
    for (int i = 1; i < Q_DEPTH; i++) begin
      q_stage[i] <= q_stage[i-1];
    end
  end

  always_comb begin
    q_oldest = '0;
    for (int i = 0; i < Q_DEPTH; i++) begin
      q_oldest = q_oldest | ({7{q_head[i]}} & q_stage[i]);
    end
  end

  // ==========================================================================
  // Layer result queue
  // ==========================================================================

  logic [RESULT_BITS-1:0] layer_stage [LAYER_DEPTH];
  logic [RESULT_BITS-1:0] layer_oldest;

  always_ff @(posedge layer_clk) begin
    layer_stage[0] <= {sign_product_next, position_next, mag2_next, mag1_next};
    for (int i = 1; i < LAYER_DEPTH; i++) begin
      layer_stage[i] <= layer_stage[i-1];
    end
  end

  always_comb begin
    layer_oldest = '0;
    for (int i = 0; i < LAYER_DEPTH; i++) begin
      layer_oldest = layer_oldest | ({RESULT_BITS{layer_head[i]}} & layer_stage[i]);
    end
  end

  // ==========================================================================
  // Write-back: R = sign * mag, P = sat(Q + R)
  // ==========================================================================

  logic [5:0]          head_q;
  logic                head_read_sign;
  logic [2:0]          head_mag1;
  logic [2:0]          head_mag2;
  logic [POS_BITS-1:0] head_position;
  logic                head_sign_product;

  assign head_q            = q_oldest[5:0];
  assign head_read_sign    = q_oldest[6];
  assign head_mag1         = layer_oldest[2:0];
  assign head_mag2         = layer_oldest[5:3];
  assign head_position     = layer_oldest[POS_BITS+5:6];
  assign head_sign_product = layer_oldest[RESULT_BITS-1];

  logic [5:0] stage_q;
  logic [2:0] stage_mag;
  logic       stage_sign;

  always_ff @(posedge pop_clk) begin
    stage_q    <= head_q;
    stage_mag  <= (write_index == head_position) ? head_mag2 : head_mag1;
    stage_sign <= head_sign_product ^ head_q[5];
    read_sign  <= head_read_sign;
  end

  logic signed [6:0] sum;

  always_comb begin
    if (stage_sign) begin
      sum = $signed({stage_q[5], stage_q}) - $signed({4'b0000, stage_mag});
    end else begin
      sum = $signed({stage_q[5], stage_q}) + $signed({4'b0000, stage_mag});
    end

    if (sum > 7'sd31) begin
      post_out = 6'sd31;
    end else if (sum < -7'sd31) begin
      post_out = -6'sd31;
    end else begin
      post_out = sum[5:0];
    end
  end

  assign edge_out = {stage_sign, stage_mag};

endmodule
