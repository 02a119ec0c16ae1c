// ============================================================================
// lsh_ring_station.v
// Tile projection station of the configuration ring
// ============================================================================

module lsh_ring_station #(
  parameter WIDTH = 48
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             shift_enable,
  input  wire             commit_enable,
  input  wire             shift_in,
  output wire             shift_out,
  output reg  [WIDTH-1:0] update
);

  reg [WIDTH-1:0] chain;

  always @(posedge clk) begin
    if (!rst_n) begin
      chain <= {WIDTH{1'b0}};
    end else if (shift_enable) begin
      chain <= {shift_in, chain[WIDTH-1:1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      update <= {WIDTH{1'b0}};
    end else if (commit_enable) begin
      update <= chain;
    end
  end

  assign shift_out = chain[0];

endmodule
