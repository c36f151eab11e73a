// ============================================================================
// reset_sync.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // Scan takes the reset straight from the port. The second stage is cleared
  // by the same port, so an OR of the two needs no multiplexer and cannot
  // pulse while scan_mode is steady.
  assign sync_rst_n = stable | (scan_mode & async_rst_n);

endmodule
