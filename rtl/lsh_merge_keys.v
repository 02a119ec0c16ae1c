// ============================================================================
// lsh_merge_keys.v
// Own-ID alignment and sort key formation
// ============================================================================

module lsh_merge_keys (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         read_enable,
  input  wire [7:0]   read_addr,
  input  wire [255:0] read_data,
  output wire         read_capture,
  output reg          key_valid,
  output reg  [7:0]   key_own,
  output reg  [271:0] keys
);

  // ---------------------------------------------------------------------------
  // Own-ID delay line
  // ---------------------------------------------------------------------------

  // Four stages match the read latency from the address register to the
  // read data input register.
  reg [3:0]  valid_line;
  reg [31:0] id_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= 4'd0;
    end else begin
      valid_line <= {valid_line[2:0], read_enable};
    end
  end

  // The line shifts only while a read enters it or stands in its first
  // three stages. Otherwise the last stage holds an ID already used.
  wire line_clk;

  lsh_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (read_enable || valid_line[2:0] != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always @(posedge line_clk) begin
    id_line <= {id_line[23:0], read_addr};
  end

  wire       data_valid = valid_line[3];
  wire [7:0] data_own = id_line[31:24];

  // Load of the read data input register
  assign read_capture = valid_line[2];

  // ---------------------------------------------------------------------------
  // Keys {empty, code, id}
  // ---------------------------------------------------------------------------

  reg [271:0] keys_next;
  integer e;

  always @* begin
    for (e = 0; e < 16; e = e + 1) begin
      keys_next[e*17 +: 16] = read_data[e*16 +: 16];
      keys_next[e*17+16] = (read_data[e*16 +: 8] == data_own);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= data_valid;
    end
  end

  wire key_clk;

  lsh_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always @(posedge key_clk) begin
    key_own <= data_own;
    keys <= keys_next;
  end

endmodule
