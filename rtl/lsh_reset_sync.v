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

  assign rst_n_out  = bypass ? rst_n_in : stage2;
  assign rst_n_sync = stage2;

endmodule
