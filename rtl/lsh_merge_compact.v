// ============================================================================
// lsh_merge_compact.v
// Duplicate removal, compaction and adjacency word
// ============================================================================

module lsh_merge_compact (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         sorted_valid,
  input  wire [7:0]   sorted_own,
  input  wire [271:0] sorted_keys,
  output reg          word_valid,
  output reg  [135:0] word
);

  integer i;
  integer j;

  // ---------------------------------------------------------------------------
  // Stage 1: mark survivors
  // ---------------------------------------------------------------------------

  // A key equal to its predecessor is a duplicate. Empty keys sort last and
  // are dropped as well.
  reg [15:0]  survive_next;
  reg [255:0] entries_next;

  always @* begin
    survive_next[0] = !sorted_keys[16];
    for (i = 1; i < 16; i = i + 1) begin
      survive_next[i] = !sorted_keys[i*17+16] && (sorted_keys[i*17 +: 17] != sorted_keys[(i-1)*17 +: 17]);
    end
    for (i = 0; i < 16; i = i + 1) begin
      entries_next[i*16 +: 16] = sorted_keys[i*17 +: 16];
    end
  end

  reg         marked_valid;
  reg [7:0]   marked_own;
  reg [255:0] marked_entries;
  reg [15:0]  marked_survive;

  always @(posedge clk) begin
    if (!rst_n) begin
      marked_valid <= 1'b0;
    end else begin
      marked_valid <= sorted_valid;
    end
  end

  wire marked_clk;

  lsh_clock_gate u_marked_gate (
    .clk         (clk),
    .enable      (sorted_valid),
    .test_enable (scan_en),
    .gated_clk   (marked_clk)
  );

  always @(posedge marked_clk) begin
    marked_own <= sorted_own;
    marked_survive <= survive_next;
    marked_entries <= entries_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: survivors ahead of each entry
  // ---------------------------------------------------------------------------

  // Entry i has rank[i] survivors before it. The counts are summed as a
  // four-level parallel prefix to keep the adder chain short.
  reg [63:0] count_1;
  reg [63:0] count_2;
  reg [63:0] count_4;
  reg [63:0] count_8;
  reg [63:0] rank_next;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      count_1[i*4 +: 4] = {3'd0, marked_survive[i]};
      if (i >= 1) begin
        count_1[i*4 +: 4] = count_1[i*4 +: 4] + {3'd0, marked_survive[i-1]};
      end
    end

    for (i = 0; i < 16; i = i + 1) begin
      count_2[i*4 +: 4] = count_1[i*4 +: 4];
      if (i >= 2) begin
        count_2[i*4 +: 4] = count_1[i*4 +: 4] + count_1[(i-2)*4 +: 4];
      end
    end

    for (i = 0; i < 16; i = i + 1) begin
      count_4[i*4 +: 4] = count_2[i*4 +: 4];
      if (i >= 4) begin
        count_4[i*4 +: 4] = count_2[i*4 +: 4] + count_2[(i-4)*4 +: 4];
      end
    end

    for (i = 0; i < 16; i = i + 1) begin
      count_8[i*4 +: 4] = count_4[i*4 +: 4];
      if (i >= 8) begin
        count_8[i*4 +: 4] = count_4[i*4 +: 4] + count_4[(i-8)*4 +: 4];
      end
    end

    rank_next = {count_8[59:0], 4'd0};
  end

  reg         ranked_valid;
  reg [7:0]   ranked_own;
  reg [255:0] ranked_entries;
  reg [15:0]  ranked_survive;

  always @(posedge clk) begin
    if (!rst_n) begin
      ranked_valid <= 1'b0;
    end else begin
      ranked_valid <= marked_valid;
    end
  end

  wire ranked_clk;

  lsh_clock_gate u_ranked_gate (
    .clk         (clk),
    .enable      (marked_valid),
    .test_enable (scan_en),
    .gated_clk   (ranked_clk)
  );

  always @(posedge ranked_clk) begin
    ranked_own <= marked_own;
    ranked_entries <= marked_entries;
    ranked_survive <= marked_survive;
  end

  // Entry i can have at most i survivors ahead of it, so each rank register
  // is only as wide as that needs, and entry 0 has none.
  genvar entry;
  generate
    for (entry = 1; entry < 16; entry = entry + 1) begin : rank_of
      localparam WIDTH = (entry >= 8) ? 4 : (entry >= 4) ? 3 : (entry >= 2) ? 2 : 1;
      reg [WIDTH-1:0] rank_q;

      always @(posedge ranked_clk) begin
        rank_q <= rank_next[entry*4 +: WIDTH];
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Stage 3: first eight survivors and padding
  // ---------------------------------------------------------------------------

  // Slot j takes the survivor of rank j, which stands at position j or later.
  wire [127:0] slot_take;

  assign slot_take[0] = ranked_survive[0];

  genvar slot;
  generate
    for (slot = 1; slot < 8; slot = slot + 1) begin : first_entry
      assign slot_take[slot*16] = 1'b0;
    end

    for (entry = 1; entry < 16; entry = entry + 1) begin : take
      localparam WIDTH = (entry >= 8) ? 4 : (entry >= 4) ? 3 : (entry >= 2) ? 2 : 1;

      for (slot = 0; slot < 8; slot = slot + 1) begin : slot_of
        if (slot <= entry) begin : reachable
          localparam [WIDTH-1:0] RANK = slot;
          assign slot_take[slot*16+entry] = ranked_survive[entry] && (rank_of[entry].rank_q == RANK);
        end else begin : unreachable
          assign slot_take[slot*16+entry] = 1'b0;
        end
      end
    end
  endgenerate

  reg [127:0] slots_next;
  reg [15:0]  slot_entry;
  reg         slot_found;

  always @* begin
    for (j = 0; j < 8; j = j + 1) begin
      slot_entry = 16'd0;
      slot_found = 1'b0;
      for (i = j; i < 16; i = i + 1) begin
        if (slot_take[j*16+i]) begin
          slot_entry = slot_entry | ranked_entries[i*16 +: 16];
          slot_found = 1'b1;
        end
      end
      slots_next[j*16 +: 16] = slot_found ? slot_entry : {8'hFF, ranked_own};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ranked_valid;
    end
  end

  wire word_clk;

  lsh_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (ranked_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    word <= {slots_next, ranked_own};
  end

endmodule
