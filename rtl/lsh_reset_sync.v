// ============================================================================
// lsh_reset_sync.v
// Active-low reset synchronizer with scan bypass
// ============================================================================

module lsh_reset_sync (
  input  wire clk,
  input  wire bypass,
  input  wire rst_n_in,
  output wire rst_n_out,
  output wire rst_n_sync
);

  reg stage1;
  reg stage2;

  // Both edges are synchronized because the scan flops have no asynchronous
  // reset. The bypass hands the raw pin to the tester in scan mode.
  always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // A cell of the kit forms the bypass. A mapped multiplexer can keep a
  // consensus term of the raw pin that no select cuts, so the asynchronous
  // pin would reach the core logic in func mode.
  wire bypass_n = ~bypass;

  OA22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_n_in),
    .A2 (bypass_n),
    .B1 (stage2),
    .B2 (bypass),
    .Y  (rst_n_out)
  );

  assign rst_n_sync = stage2;

endmodule
