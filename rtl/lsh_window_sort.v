// ============================================================================
// lsh_window_sort.v
// Rank sort of one lane group's candidates
// ============================================================================

module lsh_window_sort #(
  parameter COUNT = 4
) (
  input  wire [COUNT*26-1:0]  keys,
  input  wire [25:0]          empty_key,
  output reg  [103:0]         sorted
);

  `include "lsh_window_less.vh"

  // ---------------------------------------------------------------------------
  // Ranks
  // ---------------------------------------------------------------------------

  // Equal keys are ranked by input position, so the ranks always form a
  // permutation and every output place selects exactly one key.
  reg [2:0] rank [0:COUNT-1];
  integer i;
  integer j;

  always @* begin
    for (i = 0; i < COUNT; i = i + 1) begin
      rank[i] = 3'd0;
      for (j = 0; j < COUNT; j = j + 1) begin
        if (j < i && !less(keys[i*26 +: 26], keys[j*26 +: 26])) begin
          rank[i] = rank[i] + 3'd1;
        end
        if (j > i && less(keys[j*26 +: 26], keys[i*26 +: 26])) begin
          rank[i] = rank[i] + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Four nearest places
  // ---------------------------------------------------------------------------

  integer k;
  integer n;

  always @* begin
    sorted = 104'd0;
    for (k = 0; k < 4; k = k + 1) begin
      if (k >= COUNT) begin
        sorted[k*26 +: 26] = empty_key;
      end else begin
        for (n = 0; n < COUNT; n = n + 1) begin
          if (rank[n] == k[2:0]) begin
            sorted[k*26 +: 26] = sorted[k*26 +: 26] | keys[n*26 +: 26];
          end
        end
      end
    end
  end

endmodule
