// ============================================================================
// lsh_tile_input.v
// Broadcast hit port, skid buffer and ready
// ============================================================================

module lsh_tile_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        bc_valid,
  input  wire        bc_last,
  input  wire [39:0] bc_data,
  output reg         bc_ready,
  input  wire        pop,
  output wire        head_valid,
  output wire        head_end,
  output wire [39:0] head_data,
  input  wire        event_released
);

  localparam DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  reg        hit_valid;
  reg        hit_last;
  reg [39:0] hit_data;

  always @(posedge clk) begin
    hit_valid <= bc_valid;
    hit_last <= bc_last;
    hit_data <= bc_data;
  end

  // ---------------------------------------------------------------------------
  // Event end
  // ---------------------------------------------------------------------------

  reg [7:0] position;

  wire hit_end = hit_last | (position == 8'd255);

  always @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (hit_valid) begin
      position <= hit_end ? 8'd0 : position + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  wire [DEPTH*41-1:0] slot;
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [3:0]  fill;

  wire [3:0] fill_next = fill + {3'd0, hit_valid} - {3'd0, pop};

  genvar i;

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : entry
      localparam [2:0] INDEX = i[2:0];

      wire slot_clk;

      lsh_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (hit_valid & (write_pointer == INDEX)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      reg [40:0] value;

      always @(posedge slot_clk) begin
        value <= {hit_end, hit_data};
      end

      assign slot[i*41 +: 41] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
    end else begin
      if (hit_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill_next;
    end
  end

  assign head_valid = (fill != 4'd0);
  assign head_end = slot[read_pointer*41 + 40];
  assign head_data = slot[read_pointer*41 +: 40];

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Every cycle of bc_ready high in the last four may still bring a hit, so
  // each counts against the free slots. Four covers the round trip through
  // the top with one cycle to spare.
  reg [2:0] ready_history;

  // Events that have ended at the port and still wait for the arrival bank.
  // Ready stays low while any does, and hits in flight wait in the buffer.
  reg [2:0] closed;

  wire [2:0] closed_next = closed + {2'd0, hit_valid & hit_end} - {2'd0, event_released};
  wire [2:0] in_flight   = {2'd0, bc_ready} + {2'd0, ready_history[0]} + {2'd0, ready_history[1]} + {2'd0, ready_history[2]};
  wire [3:0] committed   = fill_next + {1'b0, in_flight};
  wire       ready_next  = (closed_next == 3'd0) && (committed < DEPTH);

  always @(posedge clk) begin
    if (!rst_n) begin
      closed <= 3'd0;
      ready_history <= 3'd0;
      bc_ready <= 1'b0;
    end else begin
      closed <= closed_next;
      ready_history <= {ready_history[1:0], bc_ready};
      bc_ready <= ready_next;
    end
  end

endmodule
