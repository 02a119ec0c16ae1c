// ============================================================================
// lsh_prefix.v
// Bucket start offsets, sixteen buckets per cycle
// ============================================================================

module lsh_prefix (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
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

  // The first two levels run in the cycle that selects the group and the last
  // two in the next, so the table loads each group one cycle after it is read.
  wire [127:0] selected = counts[128*group +: 128];
  wire [639:0] level;
  reg  [127:0] partial;

  assign level[127:0] = {selected[119:0], running};

  genvar l;
  genvar j;

  generate
    for (l = 0; l < 4; l = l + 1) begin : stage
      wire [127:0] source;

      if (l == 2) begin : cut
        assign source = partial;
      end else begin : through
        assign source = level[128*l +: 128];
      end

      for (j = 0; j < 16; j = j + 1) begin : element
        if (((j >> l) % 2) == 1) begin : add
          assign level[128*(l+1) + 8*j +: 8] = source[8*j +: 8] + source[8*(((j >> l) << l) - 1) +: 8];
        end else begin : pass
          assign level[128*(l+1) + 8*j +: 8] = source[8*j +: 8];
        end
      end
    end
  endgenerate

  wire partial_clk;

  lsh_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always @(posedge partial_clk) begin
    partial <= level[383:256];
  end

  reg       load_active;
  reg [1:0] load_index;

  assign load_valid = load_active;
  assign load_group = load_index;
  assign load_offsets = level[639:512];

  // ---------------------------------------------------------------------------
  // Four groups of sixteen
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= 2'd0;
      load_active <= 1'b0;
      load_index <= 2'd0;
      done <= 1'b0;
    end else begin
      load_active <= active;
      load_index <= group;
      done <= load_active && (load_index == 2'd3);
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
