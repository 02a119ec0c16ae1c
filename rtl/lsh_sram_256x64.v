// ============================================================================
// lsh_sram_256x64.v
// Wrapper for the 256x64 single-port macro
// ============================================================================

module lsh_sram_256x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  // The macro is clocked only on cycles with an access, so its read data
  // keep their value until the next one.
  wire macro_clk;

  lsh_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce_in),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
