// ============================================================================
// rhone_ldpc.sv   Rhone-LDPC burst decoder top level
// ============================================================================

module rhone_ldpc #(
  parameter int          NUM_ENGINES = 2,
  parameter logic [31:0] IDCODE      = 32'h0000_0001
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_first,
  input  logic        sym_last,
  input  logic [15:0] sym_desc,
  input  logic [9:0]  sym_i,
  input  logic [9:0]  sym_q,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_last,
  output logic [31:0] dec_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_sdi,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_sdo,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import rhone_pkg::*;

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Resets
  logic                      core_rst_n;
  logic                      tap_rst_clk_n;

  // Configuration
  cfg_t                      cfg_pending;
  logic                      cfg_seen;

  // BIST
  bist_bus_t                 bist_bus;
  logic [NUM_MACROS-1:0]     bist_fail;
  logic                      clear;
  logic                      fe_hold;
  logic                      drain;
  logic                      start_toggle;
  logic                      start_ack;
  logic                      status_busy;
  logic                      status_done;
  logic                      status_pass;
  logic [NUM_MACROS-1:0]     status_fail;

  // Front end
  logic [9:0]                sample_i;
  logic [9:0]                sample_q;
  logic                      sample_mod;
  logic                      slot;
  logic                      cmd_symbol;
  logic                      cmd_start;
  logic                      cmd_context;
  logic                      cmd_end_symbol;
  logic                      cmd_end_other;
  logic                      cmd_end_context;
  logic [5:0]                cmd_window;
  logic                      cmd_mod;
  logic [1:0]                cmd_llr_shift;
  logic [5:0]                cmd_impulse_k;
  logic [1:0]                cmd_erase_shift;
  logic [1:0]                context_busy;
  logic [1:0]                flush_done;
  logic                      rec_create;
  logic [9:0]                rec_tag;
  logic [3:0]                rec_index;
  logic                      rec_mod;
  logic                      rec_code;
  logic [1:0]                rec_offset;
  logic                      rec_early_term;
  logic [3:0]                rec_iter_limit;
  logic                      rec_engine;
  logic                      rec_burst_end;
  logic                      rec_short;
  logic                      rec_closed;
  logic                      rec_set_end;
  logic                      rec_set_short;
  logic                      rec_set_overrun;
  logic                      rec_set_closed;
  logic                      rec_room;
  logic                      input_idle;
  logic                      tracker_idle;
  logic                      llr_idle;
  logic                      fe_idle;
  logic                      sample_valid;
  logic [31:0]               sample;
  logic                      sample_llr_mod;
  logic [1:0]                sample_llr_shift;
  logic [5:0]                sample_impulse_k;
  logic [1:0]                sample_erase_shift;
  logic                      sample_first;
  logic                      sample_last;
  logic [15:0]               variance;
  logic                      llr_valid;
  logic [5:0]                llr0;
  logic [5:0]                llr1;
  logic [5:0]                llr2;
  logic                      llr_erased;
  logic                      llr_mod;
  logic                      llr_first;
  logic                      llr_last;

  // Engines
  logic [NUM_ENGINES-1:0]    cw_avail;
  logic [NUM_ENGINES-1:0]    cw_reserve;
  logic [NUM_ENGINES-1:0]    ld_valid;
  logic [NUM_ENGINES-1:0]    ld_ready;
  logic [191:0]              ld_data;
  logic [5:0]                ld_col;
  logic                      ld_last;
  ctx_t                      ld_ctx;
  logic [NUM_ENGINES-1:0]    ob_valid;
  logic [NUM_ENGINES-1:0]    ob_ready;
  logic [NUM_ENGINES-1:0][31:0] ob_data;
  logic [NUM_ENGINES-1:0]    ob_last;
  logic [NUM_ENGINES-1:0]    engine_busy;
  logic [1:0][9:0]           engine_bist_fail;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // Test reset seen in the core domain, so that it aborts a BIST run
  reset_sync u_tap_reset (
    .clk         (clk),
    .async_rst_n (trst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (tap_rst_clk_n)
  );

  // ==========================================================================
  // Configuration ring
  // ==========================================================================

  cfg_ring u_ring (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .scan_mode   (scan_mode),
    .ring_sdi    (ring_sdi),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_sdo    (ring_sdo),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_pending (cfg_pending),
    .cfg_seen    (cfg_seen)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  sym_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .sym_valid       (sym_valid),
    .sym_ready       (sym_ready),
    .sym_first       (sym_first),
    .sym_last        (sym_last),
    .sym_desc        (sym_desc),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .cfg_pending     (cfg_pending),
    .cfg_seen        (cfg_seen),
    .fe_hold         (fe_hold),
    .cw_avail        (cw_avail),
    .cw_reserve      (cw_reserve),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .sample_mod      (sample_mod),
    .slot            (slot),
    .cmd_symbol      (cmd_symbol),
    .cmd_start       (cmd_start),
    .cmd_context     (cmd_context),
    .cmd_end_symbol  (cmd_end_symbol),
    .cmd_end_other   (cmd_end_other),
    .cmd_end_context (cmd_end_context),
    .cmd_window      (cmd_window),
    .cmd_mod         (cmd_mod),
    .cmd_llr_shift   (cmd_llr_shift),
    .cmd_impulse_k   (cmd_impulse_k),
    .cmd_erase_shift (cmd_erase_shift),
    .context_busy    (context_busy),
    .flush_done      (flush_done),
    .rec_create      (rec_create),
    .rec_tag         (rec_tag),
    .rec_index       (rec_index),
    .rec_mod         (rec_mod),
    .rec_code        (rec_code),
    .rec_offset      (rec_offset),
    .rec_early_term  (rec_early_term),
    .rec_iter_limit  (rec_iter_limit),
    .rec_engine      (rec_engine),
    .rec_burst_end   (rec_burst_end),
    .rec_short       (rec_short),
    .rec_closed      (rec_closed),
    .rec_set_end     (rec_set_end),
    .rec_set_short   (rec_set_short),
    .rec_set_overrun (rec_set_overrun),
    .rec_set_closed  (rec_set_closed),
    .rec_room        (rec_room),
    .input_idle      (input_idle)
  );

  var_tracker u_tracker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .clear              (clear),
    .sample_i           (sample_i),
    .sample_q           (sample_q),
    .sample_mod         (sample_mod),
    .slot               (slot),
    .cmd_symbol         (cmd_symbol),
    .cmd_start          (cmd_start),
    .cmd_context        (cmd_context),
    .cmd_end_symbol     (cmd_end_symbol),
    .cmd_end_other      (cmd_end_other),
    .cmd_end_context    (cmd_end_context),
    .cmd_window         (cmd_window),
    .cmd_mod            (cmd_mod),
    .cmd_llr_shift      (cmd_llr_shift),
    .cmd_impulse_k      (cmd_impulse_k),
    .cmd_erase_shift    (cmd_erase_shift),
    .context_busy       (context_busy),
    .flush_done         (flush_done),
    .llr_valid          (sample_valid),
    .llr_sample         (sample),
    .llr_mod            (sample_llr_mod),
    .llr_shift          (sample_llr_shift),
    .llr_impulse_k      (sample_impulse_k),
    .llr_erase_shift    (sample_erase_shift),
    .llr_first          (sample_first),
    .llr_last           (sample_last),
    .llr_variance       (variance),
    .bist_bus           (bist_bus),
    .history_bist_fail  (bist_fail[0]),
    .variance_bist_fail (bist_fail[1]),
    .tracker_idle       (tracker_idle)
  );

  llr_unit u_llr (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .clear              (clear),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .sample_mod         (sample_llr_mod),
    .sample_llr_shift   (sample_llr_shift),
    .sample_impulse_k   (sample_impulse_k),
    .sample_erase_shift (sample_erase_shift),
    .sample_first       (sample_first),
    .sample_last        (sample_last),
    .variance           (variance),
    .llr_valid          (llr_valid),
    .llr0               (llr0),
    .llr1               (llr1),
    .llr2               (llr2),
    .llr_erased         (llr_erased),
    .llr_mod            (llr_mod),
    .llr_first          (llr_first),
    .llr_last           (llr_last),
    .llr_idle           (llr_idle)
  );

  llr_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clear           (clear),
    .test_enable     (scan_mode),
    .llr_valid       (llr_valid),
    .llr0            (llr0),
    .llr1            (llr1),
    .llr2            (llr2),
    .llr_erased      (llr_erased),
    .llr_mod         (llr_mod),
    .llr_first       (llr_first),
    .llr_last        (llr_last),
    .rec_create      (rec_create),
    .rec_tag         (rec_tag),
    .rec_index       (rec_index),
    .rec_mod         (rec_mod),
    .rec_code        (rec_code),
    .rec_offset      (rec_offset),
    .rec_early_term  (rec_early_term),
    .rec_iter_limit  (rec_iter_limit),
    .rec_engine      (rec_engine),
    .rec_burst_end   (rec_burst_end),
    .rec_short       (rec_short),
    .rec_closed      (rec_closed),
    .rec_set_end     (rec_set_end),
    .rec_set_short   (rec_set_short),
    .rec_set_overrun (rec_set_overrun),
    .rec_set_closed  (rec_set_closed),
    .rec_room        (rec_room),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_data         (ld_data),
    .ld_col          (ld_col),
    .ld_last         (ld_last),
    .ld_ctx          (ld_ctx),
    .input_idle      (input_idle),
    .tracker_idle    (tracker_idle),
    .llr_idle        (llr_idle),
    .fe_idle         (fe_idle)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    ldpc_engine #(
      .ENGINE_ID (engine)
    ) u_engine (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .clear       (clear),
      .test_enable (scan_mode),
      .cw_avail    (cw_avail[engine]),
      .cw_reserve  (cw_reserve[engine]),
      .ld_valid    (ld_valid[engine]),
      .ld_ready    (ld_ready[engine]),
      .ld_data     (ld_data),
      .ld_col      (ld_col),
      .ld_last     (ld_last),
      .ld_ctx      (ld_ctx),
      .ob_valid    (ob_valid[engine]),
      .ob_ready    (ob_ready[engine]),
      .ob_data     (ob_data[engine]),
      .ob_last     (ob_last[engine]),
      .busy        (engine_busy[engine]),
      .bist_bus    (bist_bus),
      .bist_fail   (engine_bist_fail[engine])
    );
  end

  // Fail bits of an absent engine read 0
  for (genvar engine = NUM_ENGINES; engine < 2; engine++) begin : g_absent
    assign engine_bist_fail[engine] = '0;
  end

  assign bist_fail[12:3]  = engine_bist_fail[0];
  assign bist_fail[22:13] = engine_bist_fail[1];

  // ==========================================================================
  // Output
  // ==========================================================================

  out_unit #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .drain     (drain),
    .ob_valid  (ob_valid),
    .ob_ready  (ob_ready),
    .ob_data   (ob_data),
    .ob_last   (ob_last),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .dec_data  (dec_data),
    .dec_last  (dec_last),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[2])
  );

  // ==========================================================================
  // Test access and memory BIST
  // ==========================================================================

  jtag_tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .start_toggle (start_toggle),
    .start_ack    (start_ack),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_pass  (status_pass),
    .status_fail  (status_fail)
  );

  mbist_ctrl u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tap_rst_n    (tap_rst_clk_n),
    .start_toggle (start_toggle),
    .start_ack    (start_ack),
    .fe_idle      (fe_idle),
    .engine_busy  (|engine_busy),
    .clear        (clear),
    .fe_hold      (fe_hold),
    .drain        (drain),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail),
    .status_busy  (status_busy),
    .status_done  (status_done),
    .status_pass  (status_pass),
    .status_fail  (status_fail)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched after placement, where scan_en and scan_in are
  // connected and scan_out is driven from the chain ends.
  assign scan_out = '0;

endmodule
