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

  localparam int STAGES = 6;

  // The squared distance to point p is |x|^2 + |p|^2 - 2 <x, p>, and <x, p>
  // is the point's correlation, so no square waits for the choice of the
  // point. |p|^2 is 2 * 181^2 = 65522 on the diagonals and 14 more on the
  // axes, where the low 9 bits of 2 <x, p> are zero and take the 14 by OR.
  localparam logic [20:0] DIAGONAL_RADIUS = 21'd65522;
  localparam logic [20:0] AXIS_EXTRA      = 21'd14;

  logic [STAGES-1:0][9:0] i_pipe;
  logic [STAGES-1:0][9:0] q_pipe;
  logic [3:0]             mod_pipe;

  // Sample delay
  always_ff @(posedge clk) begin
    i_pipe[0]   <= sample_i;
    q_pipe[0]   <= sample_q;
    mod_pipe[0] <= mod_8psk;
    for (int s = 1; s < STAGES; s++) begin
      i_pipe[s] <= i_pipe[s-1];
      q_pipe[s] <= q_pipe[s-1];
    end
    for (int s = 1; s < 4; s++) begin
      mod_pipe[s] <= mod_pipe[s-1];
    end
  end

  assign energy_i = i_pipe[STAGES-1];
  assign energy_q = q_pipe[STAGES-1];

  // ==========================================================================
  // Squared radius of the sample plus 65522
  // ==========================================================================

  // Each magnitude m = 32 h + l gives m^2 = 1024 h^2 + 64 h l + l^2. The
  // terms are summed in parts below and above bit 10, then joined.
  logic [1:0][9:0]  magnitude;
  logic [1:0][8:0]  part_hh;
  logic [1:0][9:0]  part_hl;
  logic [1:0][9:0]  part_ll;
  logic [12:0]      square_low;
  logic [10:0]      square_high;
  logic [20:0]      radius;

  always_ff @(posedge clk) begin
    magnitude[0] <= sample_i[9] ? 10'(-sample_i) : sample_i;
    magnitude[1] <= sample_q[9] ? 10'(-sample_q) : sample_q;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      part_hh[c] <= 9'(magnitude[c][9:5]) * 9'(magnitude[c][9:5]);
      part_hl[c] <= 10'(magnitude[c][9:5]) * 10'(magnitude[c][4:0]);
      part_ll[c] <= 10'(magnitude[c][4:0]) * 10'(magnitude[c][4:0]);
    end
  end

  always_ff @(posedge clk) begin
    square_low  <= 13'({part_hl[0][3:0], 6'd0}) + 13'(part_ll[0])
                   + 13'({part_hl[1][3:0], 6'd0}) + 13'(part_ll[1]) + 13'(DIAGONAL_RADIUS[9:0]);
    square_high <= 11'(part_hh[0]) + 11'(part_hh[1])
                   + 11'(part_hl[0][9:4]) + 11'(part_hl[1][9:4]) + 11'(DIAGONAL_RADIUS[20:10]);
  end

  always_ff @(posedge clk) begin
    radius <= {square_high[10:0], 10'd0} + 21'(square_low);
  end

  // ==========================================================================
  // Nearest point, lowest index on a tie
  // ==========================================================================

  logic [7:0][19:0] corr;
  logic [7:0][19:0] corr_d1;
  logic [7:0][7:0]  at_least;
  logic [7:0]       candidate;
  logic [7:0]       nearest;

  // Correlations, three cycles
  fe_correlator u_correlator (
    .clk      (clk),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .corr     (corr)
  );

  // Every pairwise comparison
  always_ff @(posedge clk) begin
    corr_d1 <= corr;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        if (k < j) begin
          at_least[k][j] <= signed'(corr[k]) >= signed'(corr[j]);
        end
      end
    end
  end

  // QPSK points are the odd 8PSK points in the same order.
  assign candidate = mod_pipe[3] ? 8'hFF : 8'hAA;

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

  // ==========================================================================
  // Squared distance, scaled and saturated
  // ==========================================================================

  logic [20:0] term;
  logic [10:0] distance_low;
  logic [7:0]  radius_middle;
  logic [7:0]  term_middle;
  logic [1:0]  top_clear;
  logic [8:0]  distance_middle;
  logic        saturated;

  // The opposite point's correlation is minus the nearest one's.
  always_comb begin
    term = '0;
    for (int k = 0; k < 8; k++) begin
      term = term | (nearest[k] ? 21'(signed'(corr_d1[(k+4)%8])) <<< 1 : 21'd0);
    end
    if ((nearest & 8'h55) != '0) begin
      term = term | AXIS_EXTRA;
    end
  end

  // Bits 0 to 9 are added first, bits 10 to 17 a cycle later. The top 3
  // bits only decide the saturation, so they are tested for zero ahead for
  // both carries into bit 18.
  always_ff @(posedge clk) begin
    distance_low  <= 11'(radius[9:0]) + 11'(term[9:0]);
    radius_middle <= radius[17:10];
    term_middle   <= term[17:10];
    top_clear[0]  <= 3'(radius[20:18] + term[20:18]) == 3'd0;
    top_clear[1]  <= 3'(radius[20:18] + term[20:18] + 3'd1) == 3'd0;
  end

  assign distance_middle = 9'(radius_middle) + 9'(term_middle) + 9'(distance_low[10]);
  assign saturated       = !top_clear[distance_middle[8]];

  always_ff @(posedge clk) begin
    if (saturated) begin
      energy <= 12'd4095;
    end else begin
      energy <= {distance_middle[7:0], distance_low[9:6]};
    end
  end

endmodule
