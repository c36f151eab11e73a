// ============================================================================
// cfg_ring.sv   Configuration ring and transfer into the core
// ============================================================================

module cfg_ring (
  // Ring domain
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_mode,
  input  logic              ring_sdi,
  input  logic              ring_shift,
  input  logic              ring_update,
  output logic              ring_sdo,

  // Core domain
  input  logic              clk,
  input  logic              rst_n,
  output rhone_pkg::cfg_t   cfg_pending,
  output logic              cfg_seen
);

  import rhone_pkg::*;

  logic ring_sync_rst_n;

  // Ring side
  cfg_t       shift_reg;
  cfg_t       update_reg;
  cfg_t       transfer_data;
  logic       load;
  logic       loaded;
  logic       request;
  logic       ack_ring;
  logic       resend_ring;
  logic       update_waiting;
  logic [1:0] start_count;
  logic       started;
  logic       ring_idle;
  logic       send;

  // Core side
  logic       request_core;
  logic       request_seen;
  logic       resend;

  reset_sync u_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // ==========================================================================
  // Shift and update registers
  // ==========================================================================

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      shift_reg  <= CFG_DEFAULT;
      update_reg <= CFG_DEFAULT;
      ring_sdo   <= 1'b0;
    end else begin
      ring_sdo <= shift_reg[0];
      case ({ring_shift, ring_update})
        2'b10:   shift_reg  <= {ring_sdi, shift_reg[CFG_BITS-1:1]};
        2'b01:   update_reg <= shift_reg;
        2'b11:   shift_reg  <= update_reg;
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Transfer, ring side
  // ==========================================================================

  cdc_sync #(
    .WIDTH (2)
  ) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     ({request_seen, resend}),
    .q     ({ack_ring, resend_ring})
  );

  // Four phases: load the transfer register, raise the request, lower it on
  // the acknowledge, and wait for the acknowledge to fall. The first transfer
  // after a ring reset waits until the acknowledge synchronizer holds the
  // core's level.
  assign ring_idle = started & ~load & ~loaded & ~request & ~ack_ring;
  assign send      = ring_idle & (update_waiting | resend_ring);

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      start_count    <= 2'd0;
      started        <= 1'b0;
      load           <= 1'b0;
      loaded         <= 1'b0;
      request        <= 1'b0;
      update_waiting <= 1'b1;
    end else begin
      if (!started) begin
        start_count <= start_count + 2'd1;
        started     <= (start_count == 2'd3);
      end
      if (ring_update && !ring_shift) begin
        update_waiting <= 1'b1;
      end else if (send) begin
        update_waiting <= 1'b0;
      end
      load    <= send;
      loaded  <= load;
      request <= loaded | (request & ~ack_ring);
    end
  end

  // The transfer register has no reset and loads only from the registered
  // load bit, so a ring reset cannot glitch its enable. The request rises a
  // cycle after the load, so a reset that meets the load edge and leaves
  // this register undefined also keeps the request low.
  always_ff @(posedge ring_clk) begin
    if (load) begin
      transfer_data <= update_reg;
    end
  end

  // ==========================================================================
  // Transfer, core side
  // ==========================================================================

  cdc_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // The acknowledge is the request level seen. A value is taken only on a
  // rising request. A high request after a core reset is a transfer still
  // open, whose data is stable, so it is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      cfg_pending  <= CFG_DEFAULT;
      cfg_seen     <= 1'b0;
    end else begin
      request_seen <= request_core;
      if (request_core && !request_seen) begin
        cfg_pending <= transfer_data;
        cfg_seen    <= 1'b1;
      end
    end
  end

  // Ask for a resend until a value has arrived
  assign resend = ~cfg_seen;

endmodule
