// ============================================================================
// lsh_read_port_check.sv
// Testbench check of the tile's result read port
// ============================================================================

// The output register must load only the word of a read, so its gated clock
// may rise only two edges after the port took rd_en. Registers start at
// random values, so the check waits for the first reset, and it holds in
// reset too. It is bound by module name, as the merge event queue check is.
module lsh_read_port_check (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire rd_en,
  input wire data_clk
);

  reg checking = 1'b0;
  reg taken_1  = 1'b0;
  reg taken_2  = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
    taken_1 <= rd_en;
    taken_2 <= taken_1;
  end

  always @(posedge data_clk)
    if (checking && !scan_en && !taken_2)
      lsh_builder_tb.fail($sformatf("%m: read data register loaded without a read"));

endmodule

bind lsh_read_port lsh_read_port_check u_read_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .rd_en    (rd_en),
  .data_clk (data_clk)
);
