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

  // Key order as a tree of bit-pair decisions, five levels deep, because the
  // plain compare is built as a chain through all 26 bits.
  function less;
    input [25:0] left;
    input [25:0] right;
    reg   [31:0] lower;
    reg   [31:0] same;
    integer width;
    integer place;
    begin
      lower = 32'd0;
      same = {32{1'b1}};
      for (place = 0; place < 26; place = place + 1) begin
        lower[place] = ~left[place] & right[place];
        same[place] = ~(left[place] ^ right[place]);
      end
      for (width = 1; width < 32; width = width * 2) begin
        for (place = 0; place + width < 32; place = place + 2 * width) begin
          lower[place] = lower[place+width] | (same[place+width] & lower[place]);
          same[place] = same[place+width] & same[place];
        end
      end
      less = lower[0];
    end
  endfunction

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
