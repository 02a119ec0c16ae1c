// ============================================================================
// lsh_prefix.v
// Bucket start offsets, sixteen buckets per cycle
// ============================================================================

module lsh_prefix (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         count_valid,
  input  wire [5:0]   count_bucket,
  input  wire         start,
  input  wire [511:0] counts,
  output wire         load_valid,
  output wire [1:0]   load_group,
  output wire [127:0] load_offsets,
  output reg          done
);

  reg       active;
  reg [1:0] group;
  reg [7:0] running;

  // ---------------------------------------------------------------------------
  // Group totals
  // ---------------------------------------------------------------------------

  // Each group of sixteen buckets is also counted during arrival, so the
  // running total needs one add per cycle rather than a fifth level after
  // the prefix.
  reg [7:0] total [0:3];

  genvar t;

  generate
    for (t = 0; t < 4; t = t + 1) begin : group_total
      always @(posedge clk) begin
        if (!rst_n || done) begin
          total[t] <= 8'd0;
        end else if (count_valid && count_bucket[5:4] == t) begin
          total[t] <= total[t] + 8'd1;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Sklansky prefix over the running total and fifteen counts
  // ---------------------------------------------------------------------------

  wire [127:0] selected = counts[128*group +: 128];
  wire [639:0] level;

  assign level[127:0] = {selected[119:0], running};

  genvar l;
  genvar j;

  generate
    for (l = 0; l < 4; l = l + 1) begin : stage
      for (j = 0; j < 16; j = j + 1) begin : element
        if (((j >> l) % 2) == 1) begin : add
          assign level[128*(l+1) + 8*j +: 8] = level[128*l + 8*j +: 8] + level[128*l + 8*(((j >> l) << l) - 1) +: 8];
        end else begin : pass
          assign level[128*(l+1) + 8*j +: 8] = level[128*l + 8*j +: 8];
        end
      end
    end
  endgenerate

  assign load_valid = active;
  assign load_group = group;
  assign load_offsets = level[639:512];

  // ---------------------------------------------------------------------------
  // Four groups of sixteen
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= active && (group == 2'd3);
      if (start) begin
        active <= 1'b1;
        group <= 2'd0;
      end else if (active) begin
        active <= (group != 2'd3);
        group <= group + 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      running <= 8'd0;
    end else if (active) begin
      running <= running + total[group];
    end
  end

endmodule
