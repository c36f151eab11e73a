// ============================================================================
// ldpc_rotator.sv   Two-stage circulant rotator of a posterior word
// ============================================================================

module ldpc_rotator #(
  parameter int LANE_BITS = 6
) (
  input  logic                    clk,
  input  logic [32*LANE_BITS-1:0] word_in,
  input  logic [4:0]              turn,
  output logic [32*LANE_BITS-1:0] word_out
);

  localparam int WIDTH = 32 * LANE_BITS;

  // Lane r of the output takes lane (r + turn) mod 32 of the input, which is
  // a right rotation of the word by turn lanes.
  logic [WIDTH-1:0] coarse;
  logic [WIDTH-1:0] coarse_word;
  logic [2:0]       fine_turn;
  logic [WIDTH-1:0] fine_word;

  // Coarse stage: multiples of eight lanes
  always_comb begin
    case (turn[4:3])
      2'd0    : coarse = word_in;
      2'd1    : coarse = {word_in[8*LANE_BITS-1:0],  word_in[WIDTH-1:8*LANE_BITS]};
      2'd2    : coarse = {word_in[16*LANE_BITS-1:0], word_in[WIDTH-1:16*LANE_BITS]};
      default : coarse = {word_in[24*LANE_BITS-1:0], word_in[WIDTH-1:24*LANE_BITS]};
    endcase
  end

  always_ff @(posedge clk) begin
    coarse_word <= coarse;
    fine_turn   <= turn[2:0];
  end

  // Fine stage: zero to seven lanes
  always_comb begin
    fine_word = coarse_word;
    if (fine_turn[2]) begin
      fine_word = {fine_word[4*LANE_BITS-1:0], fine_word[WIDTH-1:4*LANE_BITS]};
    end
    if (fine_turn[1]) begin
      fine_word = {fine_word[2*LANE_BITS-1:0], fine_word[WIDTH-1:2*LANE_BITS]};
    end
    if (fine_turn[0]) begin
      fine_word = {fine_word[LANE_BITS-1:0], fine_word[WIDTH-1:LANE_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    word_out <= fine_word;
  end

endmodule
