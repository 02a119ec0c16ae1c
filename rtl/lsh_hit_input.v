// ============================================================================
// lsh_hit_input.v
// Hit stream input slice, skid FIFO and ID check
// ============================================================================

module lsh_hit_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        port_rst_n,
  input  wire        scan_en,

  input  wire        hit_valid,
  input  wire        hit_last,
  input  wire [39:0] hit_data,
  output wire        hit_ready,

  output wire        out_valid,
  output wire        out_last,
  output wire [39:0] out_data,
  input  wire        out_take,

  output reg         error_event
);

  localparam DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Reset pipeline wait
  // ---------------------------------------------------------------------------

  // The partitions leave reset three cycles after this stage (two register
  // stages and their port flop), so ready waits for them.
  reg [2:0] alive;

  always @(posedge clk) begin
    if (!rst_n) begin
      alive <= 3'b000;
    end else begin
      alive <= {alive[1:0], 1'b1};
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  reg        ready_q;
  reg        in_valid;
  reg        in_last;
  reg [39:0] in_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hit_valid & ready_q;
    end
  end

  always @(posedge clk) begin
    in_last <= hit_last;
    in_data <= hit_data;
  end

  // The synchronized reset also gates the pin, so that no hit is taken in the
  // cycle in which the reset is asserted and the slice has not yet cleared.
  assign hit_ready = ready_q & port_rst_n;

  // ---------------------------------------------------------------------------
  // Hit position and event end
  // ---------------------------------------------------------------------------

  reg  [7:0] position;
  wire       in_end;
  wire       in_first;
  wire [7:0] in_id;

  assign in_id    = in_data[39:32];
  assign in_first = (position == 8'd0);
  assign in_end   = in_last | (position == 8'hFF);

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (in_valid) begin
      position <= in_end ? 8'd0 : position + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  wire [DEPTH*41-1:0] entry;
  reg  [1:0]       write_pointer;
  reg  [1:0]       read_pointer;
  reg  [2:0]       count;
  wire [2:0]       count_next;
  wire [DEPTH-1:0] entry_clk;

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      lsh_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid & (write_pointer == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot])
      );

      reg [40:0] value;

      always @(posedge entry_clk[slot]) begin
        value <= {in_end, in_data};
      end

      assign entry[slot*41 +: 41] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (out_take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
    end
  end

  assign count_next = count + {2'b00, in_valid} - {2'b00, out_take};

  // A hit taken at the next edge is written two edges later. The current
  // ready stands in for the hit that may be taken at this edge, and pops are
  // left out to keep the path short.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= alive[2] & ((count + {2'b00, in_valid} + {2'b00, ready_q}) <= 3'd3);
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_last  = entry[read_pointer*41 + 40];
  assign out_data  = entry[read_pointer*41 +: 40];

  // ---------------------------------------------------------------------------
  // Permutation check
  // ---------------------------------------------------------------------------

  // An event is a permutation of 0..N-1 exactly when no ID repeats and the
  // largest ID is N-1 at most.
  reg [255:0] seen;
  reg         check_valid;
  reg         check_end;
  reg         check_repeat;
  reg  [7:0]  check_position;
  reg  [7:0]  largest;
  reg         repeat_seen;
  wire [7:0]  largest_next;
  wire        seen_clk;
  integer     index;

  assign largest_next = (in_first || in_id > largest) ? in_id : largest;

  lsh_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always @(posedge seen_clk) begin
    for (index = 0; index < 256; index = index + 1) begin
      seen[index] <= (seen[index] & ~in_first) | (in_id == index[7:0]);
    end
    largest <= largest_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    check_end      <= in_end;
    check_repeat   <= seen[in_id] & ~in_first;
    check_position <= position;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      repeat_seen <= 1'b0;
      error_event <= 1'b0;
    end else begin
      if (check_valid) begin
        repeat_seen <= ~check_end & (repeat_seen | check_repeat);
      end
      error_event <= check_valid & check_end & (repeat_seen | check_repeat | (largest > check_position));
    end
  end

endmodule
