// ============================================================================
// lsh_config_copy_check.sv
// Testbench check of the core-side configuration copies
// ============================================================================

// A copy takes the ring's update registers across the clock crossing, so it
// may load only values that have held for the two clk edges of the commit
// synchronizer. An earlier load could catch the registers while they change.
module lsh_config_copy_check (
  input wire        clk,
  input wire        load,
  input wire [51:0] update
);

  reg [51:0] update_1 = '0;
  reg [51:0] update_2 = '0;
  reg [1:0]  samples  = 2'd0;

  always @(posedge clk) begin
    if (load && samples == 2'd2 && (update != update_1 || update_1 != update_2))
      lsh_builder_tb.fail($sformatf("%m: configuration loaded within two clk edges of its change"));
    update_1 <= update;
    update_2 <= update_1;
    if (samples != 2'd2)
      samples <= samples + 2'd1;
  end

endmodule

bind lsh_config_copy lsh_config_copy_check u_copy_check (
  .clk    (clk),
  .load   (load),
  .update ({shift_in, proj_in})
);
