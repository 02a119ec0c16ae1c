// ============================================================================
// lsh_config_commit.v
// Commit toggle crossing into the core clock
// ============================================================================

module lsh_config_commit (
  input  wire clk,
  input  wire rst_n,
  input  wire commit_toggle,
  output wire load
);

  wire commit_sync;
  reg  commit_seen;

  lsh_sync #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk      (clk),
    .data_in  (commit_toggle),
    .data_out (commit_sync)
  );

  // The edge detector has no reset. It follows the synchronizer, and the
  // ring reset only masks the load.
  always @(posedge clk) begin
    commit_seen <= commit_sync;
  end

  assign load = rst_n & (commit_sync ^ commit_seen);

endmodule
