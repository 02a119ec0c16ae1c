// ============================================================================
// lsh_window_lane.v
// Squared-distance lane of the window search
// ============================================================================

module lsh_window_lane #(
  parameter ROWS = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 select_valid,
  input  wire [ROWS-1:0]      select_row,
  input  wire [ROWS*40-1:0]   row_hits,
  input  wire [31:0]          hit_coords,
  output reg                  valid,
  output reg  [ROWS-1:0]      row,
  output reg  [7:0]           neighbor_id,
  output reg  [17:0]          distance
);

  // ---------------------------------------------------------------------------
  // Carry-save adder
  // ---------------------------------------------------------------------------

  function [35:0] compress;
    input [17:0] first;
    input [17:0] second;
    input [17:0] third;
    reg   [17:0] carry;
    begin
      carry = (first & second) | (first & third) | (second & third);
      compress = {first ^ second ^ third, carry[16:0], 1'b0};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 0: predecessor select and differences
  // ---------------------------------------------------------------------------

  reg [39:0] picked;
  integer r;

  always @* begin
    picked = 40'd0;
    for (r = 0; r < ROWS; r = r + 1) begin
      if (select_row[r]) begin
        picked = picked | row_hits[r*40 +: 40];
      end
    end
  end

  reg             valid_1;
  reg [ROWS-1:0]  row_1;
  reg [7:0]       neighbor_1;
  reg [35:0]      diff_1;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : difference
      always @(posedge clk) begin
        diff_1[9*c +: 9] <= {hit_coords[8*c+7], hit_coords[8*c +: 8]} - {picked[8*c+7], picked[8*c +: 8]};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= select_valid;
    end
  end

  always @(posedge clk) begin
    row_1 <= select_row;
    neighbor_1 <= picked[39:32];
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial squares
  // ---------------------------------------------------------------------------

  // With s the sign and x the difference with every bit flipped by s,
  // |d| = x + s and d^2 = x^2 + s(2x + 1). The square of x is taken in
  // nibbles, x = 16h + l, so that no carry chain runs through the stage.
  reg             valid_2;
  reg [ROWS-1:0]  row_2;
  reg [7:0]       neighbor_2;
  reg [131:0]     part_2;

  generate
    for (c = 0; c < 4; c = c + 1) begin : nibble
      wire       sign   = diff_1[9*c+8];
      wire [7:0] folded = diff_1[9*c +: 8] ^ {8{sign}};
      wire [3:0] high   = folded[7:4];
      wire [3:0] low    = folded[3:0];

      always @(posedge clk) begin
        part_2[33*c +: 8] <= low * low;
        part_2[33*c+8 +: 8] <= high * high;
        part_2[33*c+16 +: 8] <= high * low;
        part_2[33*c+24 +: 9] <= sign ? {folded, 1'b1} : 9'd0;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always @(posedge clk) begin
    row_2 <= row_1;
    neighbor_2 <= neighbor_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: twelve rows to two
  // ---------------------------------------------------------------------------

  wire [17:0] rows [0:11];

  generate
    for (c = 0; c < 4; c = c + 1) begin : rows_of_coord
      assign rows[3*c]   = {2'b00, part_2[33*c+8 +: 8], part_2[33*c +: 8]};
      assign rows[3*c+1] = {5'd0, part_2[33*c+16 +: 8], 5'd0};
      assign rows[3*c+2] = {9'd0, part_2[33*c+24 +: 9]};
    end
  endgenerate

  wire [35:0] level_a0 = compress(rows[0], rows[1], rows[2]);
  wire [35:0] level_a1 = compress(rows[3], rows[4], rows[5]);
  wire [35:0] level_a2 = compress(rows[6], rows[7], rows[8]);
  wire [35:0] level_a3 = compress(rows[9], rows[10], rows[11]);
  wire [35:0] level_b0 = compress(level_a0[35:18], level_a0[17:0], level_a1[35:18]);
  wire [35:0] level_b1 = compress(level_a1[17:0], level_a2[35:18], level_a2[17:0]);
  wire [35:0] level_c0 = compress(level_b0[35:18], level_b0[17:0], level_b1[35:18]);
  wire [35:0] level_c1 = compress(level_b1[17:0], level_a3[35:18], level_a3[17:0]);
  wire [35:0] level_d0 = compress(level_c0[35:18], level_c0[17:0], level_c1[35:18]);
  wire [35:0] level_e0 = compress(level_d0[35:18], level_d0[17:0], level_c1[17:0]);

  reg             valid_3;
  reg [ROWS-1:0]  row_3;
  reg [7:0]       neighbor_3;
  reg [35:0]      saved_3;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always @(posedge clk) begin
    row_3 <= row_2;
    neighbor_3 <= neighbor_2;
    saved_3 <= level_e0;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: sum of squares
  // ---------------------------------------------------------------------------

  // Carry select on the upper half
  wire [9:0] sum_low        = {1'b0, saved_3[26:18]} + {1'b0, saved_3[8:0]};
  wire [8:0] sum_high       = saved_3[35:27] + saved_3[17:9];
  wire [8:0] sum_high_carry = saved_3[35:27] + saved_3[17:9] + 9'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_3;
    end
  end

  always @(posedge clk) begin
    row <= row_3;
    neighbor_id <= neighbor_3;
    distance <= {sum_low[9] ? sum_high_carry : sum_high, sum_low[8:0]};
  end

endmodule
