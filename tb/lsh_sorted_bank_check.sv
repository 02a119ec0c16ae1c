// ============================================================================
// lsh_sorted_bank_check.sv
// Testbench check of the tile's sorted bank writes
// ============================================================================

// A sorted bank is written only while the sort runs. The search reads the
// bank of the event before, so a write outside the sort would land in a
// bank that the search may be using. The check watches the macros' own
// enables and starts at the first reset.
module lsh_sorted_bank_check (
  input wire       clk,
  input wire       rst_n,
  input wire       sort_busy,
  input wire [1:0] bank_write
);

  reg checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
    if (checking && bank_write != 2'b00 && !sort_busy)
      lsh_builder_tb.fail($sformatf("%m: sorted bank %0d written while the sort is idle", bank_write[1]));
  end

endmodule

bind lsh_tile lsh_sorted_bank_check u_sorted_check (
  .clk        (clk),
  .rst_n      (reset_n),
  .sort_busy  (sort_busy),
  .bank_write ({u_sorted.bank[1].u_sram.ce_in & u_sorted.bank[1].u_sram.we_in,
                u_sorted.bank[0].u_sram.ce_in & u_sorted.bank[0].u_sram.we_in})
);
