// ============================================================================
// lsh_result_banks.v
// Result banks written by search, read by merge
// ============================================================================

module lsh_result_banks (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         lst_valid,
  input  wire         lst_bank,
  input  wire [7:0]   lst_id,
  input  wire [3:0]   lst_shift,
  input  wire [103:0] lst_entries,
  input  wire         read_valid,
  input  wire         read_bank,
  input  wire [7:0]   read_addr,
  output wire [63:0]  bank0_data,
  output wire [63:0]  bank1_data
);

  // ---------------------------------------------------------------------------
  // List encoding
  // ---------------------------------------------------------------------------

  wire [63:0] code_word;

  lsh_dist_encode u_encode (
    .shift   (lst_shift),
    .own_id  (lst_id),
    .entries (lst_entries),
    .word    (code_word)
  );

  // The encoded list is registered before the write. The last write of an
  // event then falls in the cycle of evt_done, still well ahead of any read
  // of the bank.
  reg        write_valid;
  reg        write_bank;
  reg [7:0]  write_addr;
  reg [63:0] word;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lst_valid;
    end
  end

  wire write_clk;

  lsh_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (lst_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_bank <= lst_bank;
    write_addr <= lst_id;
    word <= code_word;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  wire [63:0] bank_data [0:1];

  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      wire read  = read_valid & (read_bank == b);
      wire write = write_valid & (write_bank == b) & ~read;

      lsh_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (read ? read_addr : write_addr),
        .wd_in   (word),
        .rd_out  (bank_data[b])
      );
    end
  endgenerate

  assign bank0_data = bank_data[0];
  assign bank1_data = bank_data[1];

endmodule
