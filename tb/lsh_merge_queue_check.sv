// ============================================================================
// lsh_merge_queue_check.sv
// Testbench check of the merge's event queue
// ============================================================================

// The merge queues at most two events, because the top announces an event
// only after the reads of the one two before it are issued. The check is bound
// by module name and kept in a file of its own, which only the project's own
// bench builds compile (make bench, with +queue_check): the sign-off testbench
// must not reach inside the design, and netlist runs flatten the merge.
module lsh_merge_queue_check (
  input wire clk,
  input wire rst_n,
  input wire tail_valid,
  input wire event_valid
);

  initial
    lsh_builder_tb.queue_checks++;

  always @(posedge clk) begin
    if (rst_n && tail_valid)
      lsh_builder_tb.queue_pairs++;
    if (rst_n && tail_valid && event_valid)
      lsh_builder_tb.fail($sformatf("%m: third event announced to the merge while two are queued"));
  end

endmodule

bind lsh_merge_issue lsh_merge_queue_check u_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .tail_valid  (tail_valid),
  .event_valid (event_valid)
);
