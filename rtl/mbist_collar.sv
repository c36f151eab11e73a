// ============================================================================
// mbist_collar.sv   BIST collar beside one two-port macro
// ============================================================================

module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  rhone_pkg::bist_bus_t  bist_bus,

  // Macro BIST pins
  output logic                  bist_en,
  output logic                  a_bist_men,
  output logic                  b_bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [7:0]            bist_addr,
  output logic [WIDTH-1:0]      bist_din,

  // Registered read data of both ports
  input  logic [WIDTH-1:0]      a_rdata,
  input  logic [WIDTH-1:0]      b_rdata,

  output logic                  bist_fail
);

  localparam int GROUPS = WIDTH / 8;

  rhone_pkg::bist_bus_t bus_q;

  logic              check_d1;
  logic              port_b_d1;
  logic              polarity_d1;
  logic              checkerboard_d1;
  logic              addr0_d1;
  logic              check_d2;
  logic              port_b_d2;
  logic              polarity_d2;
  logic              checkerboard_d2;
  logic              addr0_d2;
  logic [WIDTH-1:0]  expected;
  logic [WIDTH-1:0]  observed;
  logic [GROUPS-1:0] mismatch;

  // Bus register at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_q <= '0;
    end else begin
      bus_q <= bist_bus;
    end
  end

  // Fan-out to the pins
  assign bist_en    = bus_q.bist_en;
  assign a_bist_men = bus_q.men & ~bus_q.port_b;
  assign b_bist_men = bus_q.men & bus_q.port_b;
  assign bist_wen   = bus_q.wen;
  assign bist_ren   = bus_q.ren;
  assign bist_addr  = bus_q.addr;

  // Solid or checkerboard background, inverted by polarity
  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      bist_din[bit_index] = bus_q.polarity ^ (bus_q.checkerboard & (bit_index[0] ^ bus_q.addr[0]));
    end
  end

  // Expected data follows the read through the macro and the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_d1        <= 1'b0;
      port_b_d1       <= 1'b0;
      polarity_d1     <= 1'b0;
      checkerboard_d1 <= 1'b0;
      addr0_d1        <= 1'b0;
      check_d2        <= 1'b0;
      port_b_d2       <= 1'b0;
      polarity_d2     <= 1'b0;
      checkerboard_d2 <= 1'b0;
      addr0_d2        <= 1'b0;
    end else begin
      check_d1        <= bus_q.bist_en & bus_q.men & bus_q.ren & bus_q.compare;
      port_b_d1       <= bus_q.port_b;
      polarity_d1     <= bus_q.polarity;
      checkerboard_d1 <= bus_q.checkerboard;
      addr0_d1        <= bus_q.addr[0];
      check_d2        <= check_d1;
      port_b_d2       <= port_b_d1;
      polarity_d2     <= polarity_d1;
      checkerboard_d2 <= checkerboard_d1;
      addr0_d2        <= addr0_d1;
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      expected[bit_index] = polarity_d2 ^ (checkerboard_d2 & (bit_index[0] ^ addr0_d2));
    end
  end

  assign observed = port_b_d2 ? b_rdata : a_rdata;

  // Compare and sticky fail
  // Each byte is compared into its own register, and the sticky bit takes
  // their OR, so the read data reaches a register through a short tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch  <= '0;
      bist_fail <= 1'b0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        mismatch[group] <= check_d2 & (observed[8*group +: 8] != expected[8*group +: 8]);
      end
      if (bus_q.clear_fail) begin
        bist_fail <= 1'b0;
      end else if (mismatch != '0) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
