// ============================================================================
// scan_shift_tb.sv   Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS    = 16;
  localparam int MAX_BITS  = 16384;

  // --------------------------------------------------------------------------
  // Clocks at the shift mode's periods
  // --------------------------------------------------------------------------
  real clk_ns  = 40.0;
  real ring_ns = 40.0;
  real tck_ns  = 50.0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  // clk and ring_clk start together, so they stay in phase.
  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("ring_ns=%f", ring_ns));
    void'($value$plusargs("tck_ns=%f", tck_ns));
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      forever #(ring_ns / 2.0) ring_clk = ~ring_clk;
      forever #(tck_ns / 2.0) tck = ~tck;
    join
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       dec_data;
  logic              dec_last;
  logic              dec_valid;
  logic              ring_sdo;
  logic              sym_ready;
  logic              tdo;

  // Shift mode: test mode and scan enable high, every reset released, and
  // the functional inputs quiet
  rhone_ldpc dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .sym_valid   (1'b0),
    .sym_ready   (sym_ready),
    .sym_first   (1'b0),
    .sym_last    (1'b0),
    .sym_desc    (16'd0),
    .sym_i       (10'd0),
    .sym_q       (10'd0),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b0),
    .dec_last    (dec_last),
    .dec_data    (dec_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_sdi    (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_sdo    (ring_sdo),
    .tck         (tck),
    .trst_n      (1'b1),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  logic [CHAINS-1:0] pattern [MAX_BITS];
  string             pattern_file;
  int                bits;

  // Bit k of a chain is presented before rising edge k + 1, and scan_out is
  // sampled at the falling edge after rising edge n, so a chain of length L
  // shows bit n - L in sample n.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("bits=%d", bits)) begin
      $display("SCAN ERROR missing +pattern or +bits");
      $finish;
    end
    if (bits < 1 || bits > MAX_BITS) begin
      $display("SCAN ERROR +bits=%0d outside 1 to %0d", bits, MAX_BITS);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, bits - 1);

    scan_in = pattern[0];
    for (int n = 1; n < bits; n++) begin
      @(negedge clk);
      $display("SCAN %0d %b", n, scan_out);
      scan_in = pattern[n];
    end
    @(negedge clk);
    $display("SCAN %0d %b", bits, scan_out);
    $display("SCAN DONE %0d", bits);
    $finish;
  end

endmodule
