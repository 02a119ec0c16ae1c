// ============================================================================
// lsh_ring_control.v
// Ring command decode, commit and capture toggles
// ============================================================================

module lsh_ring_control (
  input  wire clk,
  input  wire rst_n,

  input  wire ring_shift,
  input  wire ring_update,

  output wire shift_enable,
  output wire commit_enable,
  output reg  commit_toggle,
  output reg  request_toggle,

  input  wire acknowledge_toggle,
  output wire capture_load
);

  // ---------------------------------------------------------------------------
  // Command decode
  // ---------------------------------------------------------------------------

  wire request;

  assign shift_enable  = ring_shift & ~ring_update;
  assign commit_enable = ring_update & ~ring_shift;
  assign request       = ring_update & ring_shift;

  // ---------------------------------------------------------------------------
  // Commit toggle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      commit_toggle <= 1'b0;
    end else if (commit_enable) begin
      commit_toggle <= ~commit_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Status capture handshake
  // ---------------------------------------------------------------------------

  // Only an acknowledge that answers an open request loads the status, so an
  // acknowledge edge made by a reset of either side is ignored.
  reg  request_open;
  wire acknowledge_sync;
  reg  acknowledge_seen;

  lsh_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  always @(posedge clk) begin
    acknowledge_seen <= acknowledge_sync;
  end

  assign capture_load = request_open & (acknowledge_sync ^ acknowledge_seen);

  always @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_open   <= 1'b0;
    end else begin
      if (request) begin
        request_toggle <= ~request_toggle;
        request_open   <= 1'b1;
      end else if (capture_load) begin
        request_open <= 1'b0;
      end
    end
  end

endmodule
