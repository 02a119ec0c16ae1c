// ============================================================================
// lsh_hit_broadcast.v
// Hit broadcast register to the four tiles
// ============================================================================

module lsh_hit_broadcast (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        in_valid,
  input  wire        in_last,
  input  wire [39:0] in_data,
  output wire        in_take,

  input  wire [3:0]  bc_ready,
  output reg         bc_valid,
  output reg         bc_last,
  output reg  [39:0] bc_data
);

  reg [3:0] ready_copy;

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 4'b0000;
    end else begin
      ready_copy <= bc_ready;
    end
  end

  assign in_take = in_valid & (&ready_copy);

  always @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= in_take;
    end
  end

  wire hit_clk;

  lsh_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always @(posedge hit_clk) begin
    bc_last <= in_last;
    bc_data <= in_data;
  end

endmodule
