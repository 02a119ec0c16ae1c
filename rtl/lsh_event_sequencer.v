// ============================================================================
// lsh_event_sequencer.v
// Search-done counting and merge event release
// ============================================================================

module lsh_event_sequencer (
  input  wire       clk,
  input  wire       rst_n,

  input  wire [3:0] search_done,
  input  wire [7:0] search_last,
  output wire [3:0] result_free,

  output reg        event_valid,
  output reg  [7:0] event_last,
  input  wire       event_done,
  input  wire       event_room
);

  // ---------------------------------------------------------------------------
  // Tile reports
  // ---------------------------------------------------------------------------

  reg [3:0] done_q;
  reg [7:0] last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 4'b0000;
    end else begin
      done_q <= search_done;
    end
  end

  always @(posedge clk) begin
    last_q <= search_last;
  end

  // ---------------------------------------------------------------------------
  // Pending events per tile
  // ---------------------------------------------------------------------------

  // The tiles keep at most two searched events waiting for the merge, because
  // a search needs the result bank that the merge read two events earlier.
  reg  [1:0] pending [0:3];
  wire [3:0] waiting;
  wire       launch;
  integer    tile;

  assign waiting[0] = (pending[0] != 2'd0);
  assign waiting[1] = (pending[1] != 2'd0);
  assign waiting[2] = (pending[2] != 2'd0);
  assign waiting[3] = (pending[3] != 2'd0);
  assign launch     = (&waiting) & event_room;

  always @(posedge clk) begin
    for (tile = 0; tile < 4; tile = tile + 1) begin
      if (!rst_n) begin
        pending[tile] <= 2'd0;
      end else begin
        pending[tile] <= pending[tile] + {1'b0, done_q[tile]} - {1'b0, launch};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Event sizes from tile 0
  // ---------------------------------------------------------------------------

  reg [7:0] size_entry [0:1];
  reg       size_write;
  reg       size_read;

  always @(posedge clk) begin
    if (done_q[0]) begin
      size_entry[size_write] <= last_q;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      size_write <= 1'b0;
      size_read  <= 1'b0;
    end else begin
      if (done_q[0]) begin
        size_write <= ~size_write;
      end
      if (launch) begin
        size_read <= ~size_read;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge release
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= launch;
    end
  end

  always @(posedge clk) begin
    if (launch) begin
      event_last <= size_entry[size_read];
    end
  end

  // ---------------------------------------------------------------------------
  // Result bank release
  // ---------------------------------------------------------------------------

  reg [3:0] free_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      free_q <= 4'b0000;
    end else begin
      free_q <= {4{event_done}};
    end
  end

  assign result_free = free_q;

endmodule
