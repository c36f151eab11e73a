// ============================================================================
// fe_correlator.sv   Correlation of a sample with the eight points
// ============================================================================

module fe_correlator (
  input  logic             clk,
  input  logic [9:0]       sample_i,
  input  logic [9:0]       sample_q,
  output logic [7:0][19:0] corr
);

  logic signed [19:0] in_phase;
  logic signed [19:0] quadrature;
  logic signed [19:0] sum;
  logic signed [19:0] difference;
  logic signed [19:0] diagonal_sum;
  logic signed [19:0] diagonal_difference;

  assign in_phase            = 20'(signed'(sample_i));
  assign quadrature          = 20'(signed'(sample_q));
  assign sum                 = in_phase + quadrature;
  assign difference          = quadrature - in_phase;
  assign diagonal_sum        = sum * 20'sd181;
  assign diagonal_difference = difference * 20'sd181;

  // Point k at angle k * 45 degrees
  always_ff @(posedge clk) begin
    corr[0] <= in_phase <<< 8;
    corr[1] <= diagonal_sum;
    corr[2] <= quadrature <<< 8;
    corr[3] <= diagonal_difference;
    corr[4] <= -(in_phase <<< 8);
    corr[5] <= -diagonal_sum;
    corr[6] <= -(quadrature <<< 8);
    corr[7] <= -diagonal_difference;
  end

endmodule
