// ============================================================================
// sram_2p_256x16.sv   Two-port 256x16 SRAM with BIST collar
// ============================================================================

module sram_2p_256x16 (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [7:0]           a_addr,
  input  logic [15:0]          a_din,
  output logic [15:0]          a_rdata,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [7:0]           b_addr,
  input  logic [15:0]          b_din,
  output logic [15:0]          b_rdata,
  input  rhone_pkg::bist_bus_t bist_bus,
  output logic                 bist_fail
);

  localparam int WIDTH = 16;

  logic             bist_en;
  logic             a_bist_men;
  logic             b_bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [7:0]       bist_addr;
  logic [WIDTH-1:0] bist_din;
  logic [WIDTH-1:0] a_dout;
  logic [WIDTH-1:0] b_dout;

  // Macro
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // Read registers at the DOUT pins, nothing in between
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // BIST collar
  mbist_collar #(
    .WIDTH (WIDTH)
  ) u_collar (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_bus   (bist_bus),
    .bist_en    (bist_en),
    .a_bist_men (a_bist_men),
    .b_bist_men (b_bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .a_rdata    (a_rdata),
    .b_rdata    (b_rdata),
    .bist_fail  (bist_fail)
  );

  // ==========================================================================
  // BIST enable guard
  // ==========================================================================

  // No access of either kind in the cycle before, of, or after a change of
  // BIST_EN at the pins. A core reset drops the enable at once and is exempt,
  // because it also clears the history below.
  logic a_access;
  logic b_access;
  logic en_d1;
  logic en_d2;
  logic a_access_d1;
  logic a_access_d2;
  logic b_access_d1;
  logic b_access_d2;
  logic guard_violation;

  assign a_access = (a_men & (a_wen | a_ren)) | (a_bist_men & (bist_wen | bist_ren));
  assign b_access = (b_men & (b_wen | b_ren)) | (b_bist_men & (bist_wen | bist_ren));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_d1       <= 1'b0;
      en_d2       <= 1'b0;
      a_access_d1 <= 1'b0;
      a_access_d2 <= 1'b0;
      b_access_d1 <= 1'b0;
      b_access_d2 <= 1'b0;
    end else begin
      en_d1       <= bist_en;
      en_d2       <= en_d1;
      a_access_d1 <= a_access;
      a_access_d2 <= a_access_d1;
      b_access_d1 <= b_access;
      b_access_d2 <= b_access_d1;
    end
  end

  assign guard_violation = (en_d1 != en_d2) & (a_access | a_access_d1 | a_access_d2 | b_access | b_access_d1 | b_access_d2);

  always_ff @(posedge clk) begin
    assert (guard_violation !== 1'b1) else $error("access next to a BIST enable change");
  end

endmodule
