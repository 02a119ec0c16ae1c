// ============================================================================
// lsh_hash.v
// Six-plane sparse projection hash
// ============================================================================

module lsh_hash (
  input  wire [31:0] coords,
  input  wire [47:0] proj,
  output wire [5:0]  code
);

  genvar k;
  genvar c;

  generate
    for (k = 0; k < 6; k = k + 1) begin : plane
      wire signed [10:0] term [0:3];

      for (c = 0; c < 4; c = c + 1) begin : coord
        wire               active   = proj[8*k+2*c];
        wire               negative = proj[8*k+2*c+1];
        wire signed [10:0] value    = {{3{coords[8*c+7]}}, coords[8*c +: 8]};

        assign term[c] = active ? (negative ? -value : value) : 11'sd0;
      end

      wire signed [10:0] sum = term[0] + term[1] + term[2] + term[3];

      assign code[k] = sum[10];
    end
  endgenerate

endmodule
