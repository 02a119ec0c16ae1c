// ============================================================================
// lsh_dist_encode.v
// Saturating linear distance code for one list
// ============================================================================

module lsh_dist_encode (
  input  wire [3:0]   shift,
  input  wire [7:0]   own_id,
  input  wire [103:0] entries,
  output wire [63:0]  word
);

  genvar k;

  generate
    for (k = 0; k < 4; k = k + 1) begin : entry
      wire [17:0] distance = entries[26*k+25 : 26*k+8];
      wire [7:0]  neighbor = entries[26*k+7 : 26*k];
      wire [17:0] shifted  = distance >> shift;
      wire        empty    = (neighbor == own_id);
      wire        saturate = |shifted[17:8];
      wire [7:0]  code     = (empty || saturate) ? 8'hFF : shifted[7:0];

      assign word[16*k+15 : 16*k] = {code, neighbor};
    end
  endgenerate

endmodule
