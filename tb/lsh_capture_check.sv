// ============================================================================
// lsh_capture_check.sv
// Testbench check of the status capture handshake
// ============================================================================

// Each load of the status into the ring answers a capture request made
// since the load before. A reset may drop a request, never make a load, so
// the check keeps its request across resets. It starts at the first reset.
module lsh_capture_check (
  input wire clk,
  input wire rst_n,
  input wire request,
  input wire capture_load
);

  reg checking  = 1'b0;
  reg requested = 1'b0;

  always @(posedge clk) begin
    if (checking && capture_load && !requested)
      lsh_builder_tb.fail($sformatf("%m: status loaded into the ring without a capture request"));
    if (!rst_n)
      checking <= 1'b1;
    if (request)
      requested <= 1'b1;
    else if (capture_load)
      requested <= 1'b0;
  end

endmodule

bind lsh_ring_control lsh_capture_check u_capture_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .request      (ring_shift & ring_update),
  .capture_load (capture_load)
);
