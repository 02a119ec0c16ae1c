// ============================================================================
// lsh_adj_output_check.sv
// Testbench check of the adjacency output pin register
// ============================================================================

// Out of reset, the pin register loads only when a word is taken or a new
// word is shown, so it holds while the port is idle or stalled. Reset edges
// and the first edge after them are left out, because head_changed resets
// high and reloads the head there. A load is judged one edge later, when
// out_valid shows whether a word came up.
module lsh_adj_output_check (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire load,
  input wire shown,
  input wire adj_ready
);

  reg released   = 1'b0;
  reg judged     = 1'b0;
  reg loaded     = 1'b0;
  reg taken      = 1'b0;
  reg was_shown  = 1'b0;

  always @(posedge clk) begin
    if (judged && loaded && !taken && !(shown && !was_shown))
      lsh_builder_tb.fail($sformatf("%m: pin register loaded with no word taken or shown"));
    released   <= rst_n;
    judged     <= rst_n && released && !scan_en;
    loaded     <= load;
    taken      <= shown && adj_ready;
    was_shown  <= shown;
  end

endmodule

bind lsh_adj_output lsh_adj_output_check u_pin_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .load      (u_output_gate.enable),
  .shown     (out_valid),
  .adj_ready (adj_ready)
);
