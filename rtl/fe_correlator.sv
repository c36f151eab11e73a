// ============================================================================
// fe_correlator.sv   Correlation of a sample with the eight points
// ============================================================================

module fe_correlator (
  input  logic             clk,
  input  logic [9:0]       sample_i,
  input  logic [9:0]       sample_q,
  output logic [7:0][19:0] corr
);

  // Products by 181 = 128 + 32 + 16 + 4 + 1 are summed in two parts split
  // at this bit, and the parts are joined a cycle later, so that no carry
  // runs across the whole word in one cycle.
  localparam int          SPLIT    = 9;
  localparam logic [19:0] LOW_MASK = 20'((1 << SPLIT) - 1);

  logic signed [10:0] in_phase;
  logic signed [10:0] quadrature;
  logic [3:0][10:0]   axis;
  logic [3:0][10:0]   axis_d1;
  logic [3:0][10:0]   diagonal;
  logic [3:0][11:0]   low;
  logic [3:0][10:0]   high;

  assign in_phase   = 11'(signed'(sample_i));
  assign quadrature = 11'(signed'(sample_q));

  // Signs and sums
  // Diagonal point k sits at 45 + 90 k degrees. Each sum takes no carry in,
  // because that form is the shorter one, so all but the first are short of
  // their value by 1 or 2, which returns below as 181 or 362.
  always_ff @(posedge clk) begin
    axis[0]     <= in_phase;
    axis[1]     <= quadrature;
    axis[2]     <= -in_phase;
    axis[3]     <= -quadrature;
    diagonal[0] <= in_phase + quadrature;
    diagonal[1] <= quadrature + ~in_phase;
    diagonal[2] <= ~in_phase + ~quadrature;
    diagonal[3] <= in_phase + ~quadrature;
  end

  // Products in two parts
  always_ff @(posedge clk) begin
    axis_d1 <= axis;
    for (int k = 0; k < 4; k++) begin
      logic signed [19:0]      base;
      logic signed [19:0]      offset;
      logic [4:0][19:0]        term;

      base = 20'(signed'(diagonal[k]));
      case (k)
        0:       offset = 20'sd0;
        2:       offset = 20'sd362;
        default: offset = 20'sd181;
      endcase

      term[0] = base <<< 7;
      term[1] = base <<< 5;
      term[2] = base <<< 4;
      term[3] = base <<< 2;
      term[4] = base;

      low[k]  <= 12'(term[0] & LOW_MASK) + 12'(term[1] & LOW_MASK) + 12'(term[2] & LOW_MASK)
                 + 12'(term[3] & LOW_MASK) + 12'(term[4] & LOW_MASK) + 12'(offset & LOW_MASK);
      high[k] <= 11'(signed'(term[0]) >>> SPLIT) + 11'(signed'(term[1]) >>> SPLIT)
                 + 11'(signed'(term[2]) >>> SPLIT) + 11'(signed'(term[3]) >>> SPLIT)
                 + 11'(signed'(term[4]) >>> SPLIT) + 11'(offset >>> SPLIT);
    end
  end

  // Parts joined, point k at 45 k degrees
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      corr[2*k]   <= 20'(signed'(axis_d1[k])) <<< 8;
      corr[2*k+1] <= (20'(signed'(high[k])) <<< SPLIT) + 20'(low[k]);
    end
  end

endmodule
