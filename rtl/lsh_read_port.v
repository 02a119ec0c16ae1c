// ============================================================================
// lsh_read_port.v
// Registered result read port toward the merge
// ============================================================================

module lsh_read_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rd_en,
  input  wire        rd_bank,
  input  wire [7:0]  rd_addr,
  output reg  [63:0] rd_data,
  output reg         read_valid,
  output reg         read_bank,
  output reg  [7:0]  read_addr,
  input  wire [63:0] bank0_data,
  input  wire [63:0] bank1_data
);

  reg data_valid;
  reg data_bank;

  // Port registers
  always @(posedge clk) begin
    read_valid <= rd_en;
    read_bank <= rd_bank;
    read_addr <= rd_addr;
  end

  // Bank selection after the macro read
  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always @(posedge clk) begin
    data_bank <= read_bank;
  end

  // Output register holds its word between reads, so only the word of a
  // read reaches the pin.
  wire data_clk;

  lsh_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    rd_data <= data_bank ? bank1_data : bank0_data;
  end

  // Read data check
`ifndef SYNTHESIS
  // Registers start at random values in simulation, so the check waits
  // for the first reset.
  reg checking;
  reg [1:0] bank_read;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    bank_read <= {read_valid & read_bank, read_valid & ~read_bank};
  end

  always @(posedge clk) begin
    if (checking && rst_n && data_valid) begin
      assert (bank_read[data_bank])
        else $error("result bank %0d: read data taken without a read", data_bank);
    end
  end
`endif

endmodule
