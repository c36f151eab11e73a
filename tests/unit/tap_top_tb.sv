// ============================================================================
// tap_top_tb.sv   Memory BIST through the TAP of the whole block
// ============================================================================

`timescale 1ns/1ps

module tap_top_tb;

  import rhone_pkg::*;

  parameter int NUM_ENGINES = 2;

  localparam logic [31:0] IDCODE         = 32'h5A3C_0F01;
  localparam logic [3:0]  IR_BIST_START  = 4'b0100;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0101;

  logic        clk      = 1'b0;
  logic        tck      = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        trst_n;
  logic        ring_rst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        sym_ready;
  logic        dec_valid;
  logic        dec_last;
  logic [31:0] dec_data;
  logic        ring_sdo;
  logic [15:0] scan_out;

  int errors = 0;
  int run_cycles;

  always #3.215 clk = ~clk;
  always #25 tck = ~tck;
  always #20 ring_clk = ~ring_clk;

  rhone_ldpc #(
    .NUM_ENGINES (NUM_ENGINES),
    .IDCODE      (IDCODE)
  ) dut (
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

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // No symbol is taken and no word leaves while a run is in progress
  always @(posedge clk) begin
    if (dut.u_bist.status_busy && dut.u_bist.clear && (sym_ready || dec_valid)) begin
      $error("stream active during BIST");
      errors++;
    end
  end

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic shift_ir(input logic [3:0] value);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, value[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Start a run and poll the status register until done
  task automatic run_bist(output logic [25:0] status);
    logic [63:0] captured;
    shift_ir(IR_BIST_START);
    shift_dr(1, 64'd1, captured);
    run_cycles = 0;
    while (!dut.u_bist.status_busy) begin
      @(posedge clk);
    end
    while (dut.u_bist.status_busy) begin
      @(posedge clk);
      run_cycles++;
    end
    shift_ir(IR_BIST_STATUS);
    do begin
      shift_dr(26, 64'd0, captured);
    end while (captured[0]);
    status = captured[25:0];
  endtask

  // ==========================================================================
  // Faults, one macro at a time, named by its status bit
  // ==========================================================================

  int fault_macro = -1;

  always @(fault_macro) begin
    release dut.u_tracker.u_history.a_dout[3];
    release dut.u_tracker.u_variance.b_dout[15];
    release dut.u_out.u_buffer.b_dout[0];
    release dut.g_engine[0].u_engine.g_posterior[0].u_sram.a_dout[31];
    release dut.g_engine[0].u_engine.g_posterior[5].u_sram.b_dout[7];
    release dut.g_engine[0].u_engine.g_edge[0].u_sram.a_dout[12];
    release dut.g_engine[0].u_engine.g_edge[3].u_sram.b_dout[20];
    case (fault_macro)
      0:       force dut.u_tracker.u_history.a_dout[3] = 1'b1;
      1:       force dut.u_tracker.u_variance.b_dout[15] = 1'b0;
      2:       force dut.u_out.u_buffer.b_dout[0] = 1'b1;
      3:       force dut.g_engine[0].u_engine.g_posterior[0].u_sram.a_dout[31] = 1'b0;
      8:       force dut.g_engine[0].u_engine.g_posterior[5].u_sram.b_dout[7] = 1'b1;
      9:       force dut.g_engine[0].u_engine.g_edge[0].u_sram.a_dout[12] = 1'b0;
      12:      force dut.g_engine[0].u_engine.g_edge[3].u_sram.b_dout[20] = 1'b1;
      default: ;
    endcase
  end

  // Engine 1 exists only with two engines
  if (NUM_ENGINES > 1) begin : g_second
    always @(fault_macro) begin
      release dut.g_engine[1].u_engine.g_posterior[0].u_sram.a_dout[1];
      release dut.g_engine[1].u_engine.g_posterior[5].u_sram.a_dout[30];
      release dut.g_engine[1].u_engine.g_edge[0].u_sram.b_dout[9];
      release dut.g_engine[1].u_engine.g_edge[3].u_sram.b_dout[16];
      case (fault_macro)
        13:      force dut.g_engine[1].u_engine.g_posterior[0].u_sram.a_dout[1] = 1'b1;
        18:      force dut.g_engine[1].u_engine.g_posterior[5].u_sram.a_dout[30] = 1'b0;
        19:      force dut.g_engine[1].u_engine.g_edge[0].u_sram.b_dout[9] = 1'b1;
        22:      force dut.g_engine[1].u_engine.g_edge[3].u_sram.b_dout[16] = 1'b0;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [63:0] captured;
  logic [25:0] status;
  int          macros [$];

  initial begin
    rst_n      = 1'b0;
    trst_n     = 1'b0;
    ring_rst_n = 1'b0;
    tms        = 1'b1;
    tdi        = 1'b0;
    repeat (4) @(posedge tck);
    rst_n      = 1'b1;
    trst_n     = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) begin
      tap_step(1'b1, 1'b0, captured[0]);
    end
    tap_step(1'b0, 1'b0, captured[0]);

    shift_dr(32, 64'd0, captured);
    check(captured[31:0] == IDCODE, "IDCODE");

    run_bist(status);
    $display("bist_cycles %0d", run_cycles);
    check(status[2:0] == 3'b110, "clean run: done and pass");
    check(status[25:3] == '0, "clean run: no fail bit");

    macros = '{0, 1, 2, 3, 8, 9, 12};
    if (NUM_ENGINES > 1) begin
      macros.push_back(13);
      macros.push_back(18);
      macros.push_back(19);
      macros.push_back(22);
    end
    foreach (macros[index]) begin
      fault_macro = macros[index];
      run_bist(status);
      fault_macro = -1;
      check(status[2:0] == 3'b010, $sformatf("fault in macro %0d: done and not pass", macros[index]));
      check(status[25:3] == (23'd1 << macros[index]), $sformatf("fault in macro %0d: fail bits %h", macros[index], status[25:3]));
    end

    run_bist(status);
    check(status[2:0] == 3'b110 && status[25:3] == '0, "clean run at the end");
    repeat (20) @(posedge clk);
    check(!dec_valid, "output empty after BIST");

    if (errors == 0) begin
      $display("PASS tap_top_tb");
    end else begin
      $fatal(1, "FAIL tap_top_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
