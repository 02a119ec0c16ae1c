// ============================================================================
// lsh_hash.v
// Six-plane sparse projection hash, two pipeline stages
// ============================================================================

module lsh_hash (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire [31:0] coords,
  input  wire [47:0] proj,
  output wire [5:0]  code
);

  // The code is that of coords and proj in the last cycle with enable high.
  // A negative weight flips the bits of its coordinate, and the ones that
  // each flip leaves out are counted and added back beside the last add,
  // which only needs its sign.
  wire pair_clk;

  lsh_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  genvar k;
  genvar c;

  generate
    for (k = 0; k < 6; k = k + 1) begin : plane
      wire signed [9:0] term [0:3];
      wire        [3:0] flipped;

      for (c = 0; c < 4; c = c + 1) begin : coord
        wire              active   = proj[8*k+2*c];
        wire              negative = proj[8*k+2*c+1];
        wire signed [9:0] value    = {{2{coords[8*c+7]}}, coords[8*c +: 8]};

        assign term[c] = active ? (value ^ {10{negative}}) : 10'sd0;
        assign flipped[c] = active & negative;
      end

      reg signed [9:0] pair_low;
      reg signed [9:0] pair_high;
      reg        [2:0] ones;

      always @(posedge pair_clk) begin
        pair_low <= term[0] + term[1];
        pair_high <= term[2] + term[3];
        ones <= {2'b00, flipped[0]} + {2'b00, flipped[1]} + {2'b00, flipped[2]} + {2'b00, flipped[3]};
      end

      wire signed [10:0] sum = {pair_low[9], pair_low} + {pair_high[9], pair_high} + {8'd0, ones};

      assign code[k] = sum[10];
    end
  endgenerate

endmodule
