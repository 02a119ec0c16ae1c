// ============================================================================
// lsh_clock_gate_check.sv
// Testbench check of every clock gate's output edge
// ============================================================================

// A gated clock rises only with the rising edge of its own clock. A gate
// that opened on the falling edge would still load stable data in
// zero-delay simulation, which static timing alone would reject.
module lsh_clock_gate_check (
  input wire clk,
  input wire gated_clk
);

  always @(posedge gated_clk)
    if (clk !== 1'b1)
      lsh_builder_tb.fail($sformatf("%m: gated clock rose while its clock was low"));

endmodule

bind lsh_clock_gate lsh_clock_gate_check u_gate_check (
  .clk       (clk),
  .gated_clk (gated_clk)
);
