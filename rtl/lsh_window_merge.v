// ============================================================================
// lsh_window_merge.v
// Four nearest of two sorted key lists
// ============================================================================

module lsh_window_merge (
  input  wire [103:0]  first,
  input  wire [103:0]  second,
  output reg  [103:0]  merged
);

  `include "lsh_window_less.vh"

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
        below[i][j] = less(second[j*26 +: 26], first[i*26 +: 26]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Places in the merged list
  // ---------------------------------------------------------------------------

  // Both lists are sorted, so below[i][j] rises once along j and once along
  // i. An entry lands on place k when exactly k - i (or k - j) entries of the
  // other list go ahead of it, which one pair of neighbouring comparisons
  // tells, and no count of the comparisons is needed.
  integer k;
  reg     take_first;
  reg     take_second;

  always @* begin
    merged = 104'd0;
    for (k = 0; k < 4; k = k + 1) begin
      for (i = 0; i <= k; i = i + 1) begin
        take_first = !below[i][k-i];
        take_second = below[k-i][i];
        if (i < k) begin
          take_first = take_first & below[i][k-i-1];
          take_second = take_second & !below[k-i-1][i];
        end
        if (take_first) begin
          merged[k*26 +: 26] = merged[k*26 +: 26] | first[i*26 +: 26];
        end
        if (take_second) begin
          merged[k*26 +: 26] = merged[k*26 +: 26] | second[i*26 +: 26];
        end
      end
    end
  end

endmodule
