// ============================================================================
// fe_energy.sv   Error energy of a sample to its nearest point
// ============================================================================

module fe_energy (
  input  logic        clk,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  input  logic        mod_8psk,
  output logic [11:0] energy,
  output logic [9:0]  energy_i,
  output logic [9:0]  energy_q
);

  localparam int STAGES = 5;

  localparam logic [7:0][11:0] POINT_I = {12'h0B5, 12'h000, 12'hF4B, 12'hF00, 12'hF4B, 12'h000, 12'h0B5, 12'h100};
  localparam logic [7:0][11:0] POINT_Q = {12'hF4B, 12'hF00, 12'hF4B, 12'h000, 12'h0B5, 12'h100, 12'h0B5, 12'h000};

  logic [STAGES-1:0][9:0] i_pipe;
  logic [STAGES-1:0][9:0] q_pipe;
  logic [2:0]             mod_pipe;

  logic [7:0][19:0]       corr;
  logic [7:0][7:0]        at_least;
  logic [7:0]             candidate;
  logic [7:0]             nearest;
  logic signed [11:0]     point_i;
  logic signed [11:0]     point_q;
  logic signed [11:0]     error_i;
  logic signed [11:0]     error_q;
  logic signed [21:0]     wide_i;
  logic signed [21:0]     wide_q;
  logic [21:0]            square_i;
  logic [21:0]            square_q;
  logic [22:0]            square_sum;

  // Sample delay
  always_ff @(posedge clk) begin
    i_pipe[0]   <= sample_i;
    q_pipe[0]   <= sample_q;
    mod_pipe[0] <= mod_8psk;
    for (int s = 1; s < STAGES; s++) begin
      i_pipe[s] <= i_pipe[s-1];
      q_pipe[s] <= q_pipe[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      mod_pipe[s] <= mod_pipe[s-1];
    end
  end

  assign energy_i = i_pipe[STAGES-1];
  assign energy_q = q_pipe[STAGES-1];

  // Correlations
  fe_correlator u_correlator (
    .clk      (clk),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .corr     (corr)
  );

  // Every pairwise comparison
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (k < j) begin
          at_least[k][j] <= signed'(corr[k]) >= signed'(corr[j]);
        end
      end
    end
  end

  // Nearest point, lowest index on a tie
  // QPSK points are the odd 8PSK points in the same order.
  assign candidate = mod_pipe[1] ? 8'hFF : 8'hAA;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      nearest[k] = candidate[k];
      for (int j = 0; j < 8; j++) begin
        if (j < k) begin
          nearest[k] = nearest[k] & (!candidate[j] | !at_least[j][k]);
        end
        if (j > k) begin
          nearest[k] = nearest[k] & (!candidate[j] | at_least[k][j]);
        end
      end
    end
  end

  always_comb begin
    point_i = '0;
    point_q = '0;
    for (int k = 0; k < 8; k++) begin
      if (nearest[k]) begin
        point_i = point_i | POINT_I[k];
        point_q = point_q | POINT_Q[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    error_i <= 12'(signed'(i_pipe[1])) - point_i;
    error_q <= 12'(signed'(q_pipe[1])) - point_q;
  end

  // Squares
  assign wide_i = 22'(error_i);
  assign wide_q = 22'(error_q);

  always_ff @(posedge clk) begin
    square_i <= wide_i * wide_i;
    square_q <= wide_q * wide_q;
  end

  // Scale and saturate
  assign square_sum = 23'(square_i) + 23'(square_q);

  always_ff @(posedge clk) begin
    if (square_sum[22:6] > 17'd4095) begin
      energy <= 12'd4095;
    end else begin
      energy <= square_sum[17:6];
    end
  end

endmodule
