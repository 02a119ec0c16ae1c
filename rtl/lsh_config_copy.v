// ============================================================================
// lsh_config_copy.v
// Core-side configuration copy beside one tile
// ============================================================================

module lsh_config_copy (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [47:0] proj_in,
  input  wire [3:0]  shift_in,
  output reg  [47:0] cfg_proj,
  output reg  [3:0]  cfg_shift
);

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_proj  <= 48'd0;
      cfg_shift <= 4'd0;
    end else if (load) begin
      cfg_proj  <= proj_in;
      cfg_shift <= shift_in;
    end
  end

endmodule
