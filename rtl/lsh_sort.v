// ============================================================================
// lsh_sort.v
// Counting-sort pass from arrival bank to sorted bank
// ============================================================================

module lsh_sort (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire        start_bank,
  input  wire [7:0]  start_last,
  input  wire [47:0] event_proj,
  output wire        busy,
  output wire        read_valid,
  output wire [7:0]  read_addr,
  input  wire [33:0] read_data,
  output wire        bank_free,
  output wire        event_released,
  output wire        take_valid,
  output wire [5:0]  take_bucket,
  input  wire [7:0]  take_offset,
  output wire        write_valid,
  output wire        write_bank,
  output wire [7:0]  write_addr,
  output wire [63:0] write_data,
  output wire        done
);

  // ---------------------------------------------------------------------------
  // Sort copy of the projection
  // ---------------------------------------------------------------------------

  // The arrival copy is reloaded by the next event while this event's last
  // hits are still being hashed, so the sort keeps its own copy.
  wire        config_clk;
  reg  [47:0] sort_proj;

  lsh_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always @(posedge config_clk) begin
    sort_proj <= event_proj;
  end

  // ---------------------------------------------------------------------------
  // Stage 0: arrival bank read in ID order
  // ---------------------------------------------------------------------------

  reg       active;
  reg       released;
  reg       bank;
  reg [7:0] addr;
  reg [7:0] last;

  reg        near_end;
  wire [7:0] remaining = last - addr;

  assign read_valid = active;
  assign read_addr = addr;

  // Ready rises a few cycles before arrival may restart, about as early as
  // the next event's first hit needs to reach the head of the skid buffer.
  // The test on the remaining hits is made a cycle ahead, one hit early.
  assign event_released = active & ~released & near_end;

  always @(posedge clk) begin
    if (start) begin
      near_end <= (start_last <= 8'd5);
    end else begin
      near_end <= (remaining <= 8'd6);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      released <= 1'b0;
      addr <= 8'd0;
    end else if (start) begin
      active <= 1'b1;
      released <= 1'b0;
      addr <= 8'd0;
    end else if (active) begin
      active <= (addr != last);
      released <= released | event_released;
      addr <= addr + 8'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      bank <= start_bank;
      last <= start_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: bank access
  // ---------------------------------------------------------------------------

  reg       access_valid;
  reg       access_end;
  reg [7:0] access_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= active;
    end
  end

  always @(posedge clk) begin
    access_end <= (addr == last);
    access_id <= addr;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: hash
  // ---------------------------------------------------------------------------

  reg        hash_valid;
  reg        hash_end;
  reg [7:0]  hash_id;
  reg [31:0] hash_coords;

  always @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= access_valid;
    end
  end

  wire hash_clk;

  lsh_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always @(posedge hash_clk) begin
    hash_end <= access_end;
    hash_id <= access_id;
    hash_coords <= read_data[31:0];
  end

  // Read data check
`ifndef SYNTHESIS
  // Registers start at random values in simulation, so the check waits
  // for the first reset.
  reg checking;
  reg bank_read;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    bank_read <= read_valid;
  end

  always @(posedge clk) begin
    if (checking && rst_n && access_valid) begin
      assert (bank_read)
        else $error("arrival bank: read data taken without a read");
    end
  end
`endif

  // The arrival bank is free two cycles earlier, but the next event's first
  // count must wait for this event's last offset to be taken.
  assign bank_free = hash_valid & hash_end;

  // The hash takes the macro output in the access stage and gives the code
  // in this one.
  wire [5:0] code;

  lsh_hash u_hash (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (access_valid),
    .coords  (read_data[31:0]),
    .proj    (sort_proj),
    .code    (code)
  );

  // ---------------------------------------------------------------------------
  // Stage 3: bucket offset
  // ---------------------------------------------------------------------------

  reg        take_end;
  reg        take_pending;
  reg [5:0]  take_code;
  reg [7:0]  take_id;
  reg [31:0] take_coords;

  always @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
    end else begin
      take_pending <= hash_valid;
    end
  end

  wire take_clk;

  lsh_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always @(posedge take_clk) begin
    take_end <= hash_end;
    take_code <= code;
    take_id <= hash_id;
    take_coords <= hash_coords;
  end

  assign take_valid = take_pending;
  assign take_bucket = take_code;

  // ---------------------------------------------------------------------------
  // Stage 4: sorted bank write
  // ---------------------------------------------------------------------------

  reg        store_valid;
  reg        store_end;
  reg [7:0]  store_addr;
  reg [63:0] store_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= take_pending;
    end
  end

  wire store_clk;

  lsh_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (take_pending),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always @(posedge store_clk) begin
    store_end <= take_end;
    store_addr <= take_offset;
    store_data <= {24'd0, take_id, take_coords};
  end

  assign write_valid = store_valid;
  assign write_bank = bank;
  assign write_addr = store_addr;
  assign write_data = store_data;
  assign done = store_valid & store_end;
  assign busy = active | access_valid | hash_valid | take_pending | store_valid;

endmodule
