// ============================================================================
// lsh_sort_banks.v
// Two sorted banks shared by sort and search
// ============================================================================

module lsh_sort_banks (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        write_valid,
  input  wire        write_bank,
  input  wire [7:0]  write_addr,
  input  wire [63:0] write_data,
  input  wire        srd_en,
  input  wire        srd_bank,
  input  wire [7:0]  srd_addr,
  output wire [63:0] srd_data
);

  reg         read_bank;
  wire [63:0] bank_data [0:1];

  always @(posedge clk) begin
    read_bank <= srd_bank;
  end

  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      wire read  = srd_en & (srd_bank == b);
      wire write = write_valid & (write_bank == b) & ~read;

      lsh_sram_256x64 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (read ? srd_addr : write_addr),
        .wd_in   (write_data),
        .rd_out  (bank_data[b])
      );
    end
  endgenerate

  assign srd_data = read_bank ? bank_data[1] : bank_data[0];

endmodule
