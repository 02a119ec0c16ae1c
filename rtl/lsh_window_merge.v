// ============================================================================
// lsh_window_merge.v
// Four nearest of two sorted key lists
// ============================================================================

module lsh_window_merge (
  input  wire [103:0]  first,
  input  wire [103:0]  second,
  output reg  [103:0]  merged
);

  // ---------------------------------------------------------------------------
  // Pair comparisons
  // ---------------------------------------------------------------------------

  // Only pairs with i + j <= 3 can decide one of the four front places.
  // below[i][j] is set when second[j] goes ahead of first[i]; on equal keys
  // the first list goes ahead.
  reg [3:0] below [0:3];
  integer i;
  integer j;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      below[i] = 4'd0;
      for (j = 0; j + i < 4; j = j + 1) begin
        below[i][j] = second[j*26 +: 26] < first[i*26 +: 26];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Places in the merged list
  // ---------------------------------------------------------------------------

  reg [2:0] place_first [0:3];
  reg [2:0] place_second [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      place_first[i] = i[2:0];
      place_second[i] = i[2:0];
    end
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j + i < 4; j = j + 1) begin
        if (below[i][j]) begin
          place_first[i] = place_first[i] + 3'd1;
        end else begin
          place_second[j] = place_second[j] + 3'd1;
        end
      end
    end
  end

  integer k;

  always @* begin
    merged = 104'd0;
    for (k = 0; k < 4; k = k + 1) begin
      for (i = 0; i < 4; i = i + 1) begin
        if (place_first[i] == k[2:0]) begin
          merged[k*26 +: 26] = merged[k*26 +: 26] | first[i*26 +: 26];
        end
        if (place_second[i] == k[2:0]) begin
          merged[k*26 +: 26] = merged[k*26 +: 26] | second[i*26 +: 26];
        end
      end
    end
  end

endmodule
