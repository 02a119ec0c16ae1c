// ============================================================================
// lsh_bucket_table.v
// Bucket counts, then start offsets, of one event
// ============================================================================

module lsh_bucket_table (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         count_valid,
  input  wire [5:0]   count_bucket,
  input  wire         take_valid,
  input  wire [5:0]   take_bucket,
  output wire [7:0]   take_offset,
  input  wire         load_valid,
  input  wire [1:0]   load_group,
  input  wire [127:0] load_offsets,
  input  wire         clear,
  output wire [511:0] values
);

  // Arrival counts hits per bucket, the prefix overwrites the counts with
  // start offsets, and the sort takes each bucket's next offset. Arrival and
  // sort never step the table in the same cycle, so they share one increment.
  // Counts wrap at 256, which only happens when one bucket holds the whole
  // event, and every offset is still right modulo 256.
  wire [511:0] value;

  wire       step_valid  = count_valid | take_valid;
  wire [5:0] step_bucket = count_valid ? count_bucket : take_bucket;
  wire [7:0] step_value  = value[8*step_bucket +: 8];
  wire [7:0] incremented = step_value + 8'd1;

  assign take_offset = step_value;

  genvar g;
  genvar j;

  generate
    for (g = 0; g < 4; g = g + 1) begin : group
      // Reset and clear are part of the enable
      wire group_load = load_valid && load_group == g;
      wire group_step = step_valid && step_bucket[5:4] == g;
      wire group_clk;

      lsh_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (!rst_n || clear || group_load || group_step),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (j = 0; j < 16; j = j + 1) begin : bucket
        reg [7:0] count;

        always @(posedge group_clk) begin
          if (!rst_n || clear) begin
            count <= 8'd0;
          end else if (group_load) begin
            count <= load_offsets[8*j +: 8];
          end else if (step_valid && step_bucket == 16*g+j) begin
            count <= incremented;
          end
        end

        assign value[8*(16*g+j) +: 8] = count;
      end
    end
  endgenerate

  assign values = value;

endmodule
