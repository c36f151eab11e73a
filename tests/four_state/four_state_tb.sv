// ============================================================================
// four_state_tb.sv   Control outputs known after reset, from all-X
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // --------------------------------------------------------------------------
  // Clocks at the functional periods
  // --------------------------------------------------------------------------
  real clk_ns  = 6.43;
  real ring_ns = 40.0;
  real tck_ns  = 50.0;

  logic clk      = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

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
  logic        rst_n;
  logic        ring_rst_n;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic [15:0] scan_out;
  logic [31:0] dec_data;
  logic        dec_last;
  logic        dec_valid;
  logic        ring_sdo;
  logic        sym_ready;
  logic        tdo;

  // Functional mode with no traffic: every input is known from the start,
  // and the decoded stream is ready.
  rhone_ldpc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .sym_valid   (1'b0),
    .sym_ready   (sym_ready),
    .sym_first   (1'b0),
    .sym_last    (1'b0),
    .sym_desc    (16'd0),
    .sym_i       (10'd0),
    .sym_q       (10'd0),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b1),
    .dec_last    (dec_last),
    .dec_data    (dec_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_sdo    (ring_sdo),
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  int    rst_cycles        = 4;
  int    ring_rst_cycles   = 4;
  int    trst_cycles       = 4;
  int    run_cycles        = 4000;
  string hold_off          = "";
  int    released          = 0;
  bit    core_out_of_reset = 1'b0;
  bit    ring_out_of_reset = 1'b0;
  bit    tap_out_of_reset  = 1'b0;

  // Each reset is low from time zero for exactly its minimum length, and
  // rises at a falling edge of its clock. A reset named by +hold_off is never
  // asserted.
  task automatic pulse(ref logic reset, input string name, input int cycles,
                       ref logic clock, ref bit out_of_reset);
    reset = (hold_off == name) ? 1'b1 : 1'b0;
    repeat (cycles) @(posedge clock);
    @(negedge clock);
    reset = 1'b1;
    $display("FOUR_STATE released %s at %0.2f ns%s", name, $realtime,
             (hold_off == name) ? ", never asserted" : "");
    out_of_reset = 1'b1;
    released++;
  endtask

  initial begin
    void'($value$plusargs("rst_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_cycles=%d", ring_rst_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("hold_off=%s", hold_off));
    fork
      pulse(rst_n, "rst_n", rst_cycles, clk, core_out_of_reset);
      pulse(ring_rst_n, "ring_rst_n", ring_rst_cycles, ring_clk, ring_out_of_reset);
      pulse(trst_n, "trst_n", trst_cycles, tck, tap_out_of_reset);
    join_none
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int unknown = 0;

  typedef enum int { SYM_READY, DEC_VALID, DEC_LAST, RING_SDO, TDO, OUTPUTS } output_index;
  bit      reported [OUTPUTS];
  realtime first_high [OUTPUTS];

  // First unknown of each output
  function automatic void see(output_index index, string name, logic value);
    if ($isunknown(value)) begin
      if (!reported[index])
        $display("FOUR_STATE unknown %s at %0.2f ns", name, $realtime);
      reported[index] = 1'b1;
      unknown++;
    end else if (value && first_high[index] == 0) begin
      first_high[index] = $realtime;
    end
  endfunction

  // Each output is watched from the release of its own domain's reset.
  always @(negedge clk) begin
    if (core_out_of_reset) begin
      see(SYM_READY, "sym_ready", sym_ready);
      see(DEC_VALID, "dec_valid", dec_valid);
      see(DEC_LAST, "dec_last", dec_last);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_of_reset) see(RING_SDO, "ring_sdo", ring_sdo);
  end

  // tdo changes on the falling edge, so it is read on the rising one.
  always @(posedge tck) begin
    if (tap_out_of_reset) see(TDO, "tdo", tdo);
  end

  // --------------------------------------------------------------------------
  // TAP reads, which drive tdo from the instruction and data registers
  // --------------------------------------------------------------------------
  task automatic tap_step(input logic mode, input logic data = 1'b0);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic load_instruction(input logic [3:0] code);
    tap_step(0);
    tap_step(1);
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_step(bit_index == 3, code[bit_index]);
    tap_step(1);
    tap_step(0);
  endtask

  task automatic read_data(input int length, output logic [31:0] value);
    value = '0;
    tap_step(1);
    tap_step(0);
    tap_step(0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1);
      @(posedge tck);
      value[bit_index] = tdo;
    end
    tap_step(1);
    tap_step(0);
  endtask

  localparam logic [3:0] BIST_STATUS = 4'b0101;

  logic [31:0] idcode;
  logic [31:0] status;

  initial begin
    wait (released == 3);
    repeat (8) @(posedge tck);
    tap_step(0);
    read_data(32, idcode);
    load_instruction(BIST_STATUS);
    read_data(26, status);
    repeat (5) tap_step(1);
    $display("FOUR_STATE idcode %b status %b", idcode, status[25:0]);
  end

  // --------------------------------------------------------------------------
  // End
  // --------------------------------------------------------------------------
  initial begin
    wait (released == 3);
    repeat (run_cycles) @(posedge clk);
    $display("FOUR_STATE sym_ready first high at %0.2f ns", first_high[SYM_READY]);
    if (unknown == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL %0d unknown samples", unknown);
    $finish;
  end

  initial begin
    #1ms;
    $display("FOUR_STATE FAIL watchdog");
    $finish;
  end

endmodule
