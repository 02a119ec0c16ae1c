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
  // Stage 0: predecessor select and absolute differences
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

  wire [31:0] abs_next;

  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : coord
      wire [8:0] diff = {hit_coords[8*c+7], hit_coords[8*c +: 8]} - {picked[8*c+7], picked[8*c +: 8]};
      wire [7:0] negated = 8'd0 - diff[7:0];
      assign abs_next[8*c +: 8] = diff[8] ? negated : diff[7:0];
    end
  endgenerate

  reg             valid_1;
  reg [ROWS-1:0]  row_1;
  reg [7:0]       neighbor_1;
  reg [31:0]      abs_1;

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
    abs_1 <= abs_next;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: squares
  // ---------------------------------------------------------------------------

  reg             valid_2;
  reg [ROWS-1:0]  row_2;
  reg [7:0]       neighbor_2;
  reg [63:0]      square_2;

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
    square_2[15:0] <= abs_1[7:0] * abs_1[7:0];
    square_2[31:16] <= abs_1[15:8] * abs_1[15:8];
    square_2[47:32] <= abs_1[23:16] * abs_1[23:16];
    square_2[63:48] <= abs_1[31:24] * abs_1[31:24];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: sum of squares
  // ---------------------------------------------------------------------------

  wire [17:0] sum_low = {2'b00, square_2[15:0]} + {2'b00, square_2[31:16]};
  wire [17:0] sum_high = {2'b00, square_2[47:32]} + {2'b00, square_2[63:48]};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_2;
    end
  end

  always @(posedge clk) begin
    row <= row_2;
    neighbor_id <= neighbor_2;
    distance <= sum_low + sum_high;
  end

endmodule
