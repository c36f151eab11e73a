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
  logic       request;
  logic       ack_ring;
  logic       resend_ring;
  logic       update_waiting;
  logic [1:0] start_count;
  logic       started;
  logic       ring_idle;

  // Core side
  logic       request_core;
  logic [1:0] settle_count;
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

  // A transfer is open while the acknowledge differs from the request. The
  // first one waits until the acknowledge synchronizer holds the core's level.
  assign ring_idle = started & (request == ack_ring);

  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      start_count    <= 2'd0;
      started        <= 1'b0;
      request        <= 1'b0;
      update_waiting <= 1'b1;
    end else begin
      if (!started) begin
        start_count <= start_count + 2'd1;
        started     <= (start_count == 2'd3);
      end
      if (ring_update && !ring_shift) begin
        update_waiting <= 1'b1;
      end else if (ring_idle && (update_waiting || resend_ring)) begin
        update_waiting <= 1'b0;
      end
      if (ring_idle && (update_waiting || resend_ring)) begin
        request <= ~request;
      end
    end
  end

  // Held stable for the whole transfer, and left out of the ring reset so
  // that the core never samples it while it changes.
  always_ff @(posedge ring_clk) begin
    if (ring_idle && (update_waiting || resend_ring)) begin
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

  // After a core reset the synchronizer first shows the ring's current
  // request level, which is an old transfer. It is taken as the reference
  // until the synchronizer has settled, so that only a transfer sent after
  // the reset is accepted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
      request_seen <= 1'b0;
      cfg_pending  <= CFG_DEFAULT;
      cfg_seen     <= 1'b0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
      request_seen <= request_core;
    end else if (request_core != request_seen) begin
      request_seen <= request_core;
      cfg_pending  <= transfer_data;
      cfg_seen     <= 1'b1;
    end
  end

  // Ask for a resend until a value has arrived
  assign resend = ~cfg_seen;

endmodule
