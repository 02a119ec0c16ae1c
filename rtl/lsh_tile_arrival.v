// ============================================================================
// lsh_tile_arrival.v
// Arrival bank, event configuration copy and bucket hash
// ============================================================================

module lsh_tile_arrival (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        head_valid,
  input  wire        head_end,
  input  wire [39:0] head_data,
  output wire        pop,
  input  wire [47:0] cfg_proj,
  input  wire [3:0]  cfg_shift,
  output reg  [47:0] event_proj,
  output reg  [3:0]  event_shift,
  output reg  [7:0]  event_last,
  input  wire        bank_free,
  input  wire        sort_read,
  input  wire [7:0]  sort_addr,
  output wire [33:0] sort_data,
  output wire        count_valid,
  output wire [5:0]  count_bucket,
  output wire        done
);

  // ---------------------------------------------------------------------------
  // Bank ownership and hit index
  // ---------------------------------------------------------------------------

  reg       open;
  reg [7:0] index;

  wire      start;

  assign pop = head_valid & open;
  assign start = pop & (index == 8'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b1;
      index <= 8'd0;
    end else begin
      if (pop && head_end) begin
        open <= 1'b0;
      end else if (bank_free) begin
        open <= 1'b1;
      end
      if (pop) begin
        index <= head_end ? 8'd0 : index + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (pop && head_end) begin
      event_last <= index;
    end
  end

  // ---------------------------------------------------------------------------
  // Event configuration copy
  // ---------------------------------------------------------------------------

  wire config_clk;

  lsh_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    event_proj <= cfg_proj;
    event_shift <= cfg_shift;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: bank write and hash
  // ---------------------------------------------------------------------------

  reg        write_valid;
  reg        write_end;
  reg [39:0] write_hit;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pop;
    end
  end

  wire write_clk;

  lsh_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always @(posedge write_clk) begin
    write_end <= head_end;
    write_hit <= head_data;
  end

  lsh_sram_256x34 u_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_valid | sort_read),
    .we_in   (write_valid),
    .addr_in (write_valid ? write_hit[39:32] : sort_addr),
    .wd_in   ({2'b00, write_hit[31:0]}),
    .rd_out  (sort_data)
  );

  wire [5:0] code;

  lsh_hash u_hash (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (write_valid),
    .coords  (write_hit[31:0]),
    .proj    (event_proj),
    .code    (code)
  );

  // ---------------------------------------------------------------------------
  // Stage 2: hash sign
  // ---------------------------------------------------------------------------

  reg hash_valid;
  reg hash_end;

  always @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= write_valid;
    end
  end

  always @(posedge clk) begin
    hash_end <= write_end;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: bucket count
  // ---------------------------------------------------------------------------

  reg       bucket_valid;
  reg       bucket_end;
  reg [5:0] bucket;

  always @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= 1'b0;
    end else begin
      bucket_valid <= hash_valid;
    end
  end

  always @(posedge clk) begin
    bucket_end <= hash_end;
    bucket <= code;
  end

  assign count_valid = bucket_valid;
  assign count_bucket = bucket;
  assign done = bucket_valid & bucket_end;

endmodule
