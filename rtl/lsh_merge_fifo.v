// ============================================================================
// lsh_merge_fifo.v
// Adjacency word output FIFO
// ============================================================================

module lsh_merge_fifo #(
  parameter DEPTH     = 16,
  parameter PTR_WIDTH = 4,
  parameter WIDTH     = 136
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             write_valid,
  input  wire [WIDTH-1:0] write_data,
  input  wire             pop,
  output wire             not_empty,
  output wire [WIDTH-1:0] head
);

  // The issue credits bound the occupancy, so there is no full flag.
  wire [DEPTH*WIDTH-1:0] entries;
  reg [PTR_WIDTH-1:0] write_ptr;
  reg [PTR_WIDTH-1:0] read_ptr;
  reg [PTR_WIDTH:0]   count;

  localparam [PTR_WIDTH-1:0] PTR_ONE = 1;
  localparam [PTR_WIDTH-1:0] PTR_LAST = DEPTH[PTR_WIDTH-1:0] - PTR_ONE;
  localparam [PTR_WIDTH:0]   COUNT_ONE = 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= {PTR_WIDTH{1'b0}};
    end else if (write_valid) begin
      write_ptr <= (write_ptr == PTR_LAST) ? {PTR_WIDTH{1'b0}} : write_ptr + PTR_ONE;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= {PTR_WIDTH{1'b0}};
    end else if (pop) begin
      read_ptr <= (read_ptr == PTR_LAST) ? {PTR_WIDTH{1'b0}} : read_ptr + PTR_ONE;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {(PTR_WIDTH+1){1'b0}};
    end else if (write_valid && !pop) begin
      count <= count + COUNT_ONE;
    end else if (!write_valid && pop) begin
      count <= count - COUNT_ONE;
    end
  end

  // Entry clock gates
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : entry_gate
      localparam [PTR_WIDTH-1:0] INDEX = entry;

      wire entry_clk;

      lsh_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_valid && write_ptr == INDEX),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [WIDTH-1:0] value;

      always @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entries[entry*WIDTH +: WIDTH] = value;
    end
  endgenerate

  assign not_empty = (count != {(PTR_WIDTH+1){1'b0}});
  assign head = entries[read_ptr*WIDTH +: WIDTH];

endmodule
