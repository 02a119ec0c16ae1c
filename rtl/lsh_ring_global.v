// ============================================================================
// lsh_ring_global.v
// Global ring station with shift and status
// ============================================================================

module lsh_ring_global (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        shift_enable,
  input  wire        commit_enable,
  input  wire        capture_load,
  input  wire [39:0] status,
  input  wire        shift_in,
  output wire        shift_out,
  output reg  [3:0]  shift_update
);

  // Ring bits 235:192, distance shift in 235:232 and status in 231:192
  reg [43:0] chain;

  always @(posedge clk) begin
    if (!rst_n) begin
      chain <= 44'd0;
    end else if (shift_enable) begin
      chain <= {shift_in, chain[43:1]};
    end else if (capture_load) begin
      chain[39:0] <= status;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      shift_update <= 4'd0;
    end else if (commit_enable) begin
      shift_update <= chain[43:40];
    end
  end

  assign shift_out = chain[0];

endmodule
