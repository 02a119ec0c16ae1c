// ============================================================================
// lsh_tile_control.v
// Event phases and bank ownership of the tile
// ============================================================================

module lsh_tile_control (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [7:0] arrival_last,
  input  wire [3:0] arrival_shift,
  input  wire       prefix_done,
  input  wire       sort_busy,
  output wire       sort_start,
  output reg        sort_bank,
  input  wire       sort_done,
  input  wire       sort_done_bank,
  output reg        evt_valid,
  output reg        evt_bank,
  output reg  [7:0] evt_last,
  output reg  [3:0] evt_shift,
  input  wire       evt_ready,
  input  wire       evt_done,
  input  wire       result_free,
  output reg        search_done,
  output reg  [7:0] search_last
);

  // ---------------------------------------------------------------------------
  // Per-bank state
  // ---------------------------------------------------------------------------

  // Sorted bank holds an event that the search has not finished
  reg [1:0] sorted_busy;

  // Sorted bank is fully written and waits for the search
  reg [1:0] sorted_ready;

  // Result bank holds lists that the merge has not read
  reg [1:0] result_busy;

  reg [7:0] bank_last [0:1];
  reg [3:0] search_shift [0:1];

  reg       sort_pending;
  reg       search_bank;
  reg       done_bank;
  reg       free_bank;

  // ---------------------------------------------------------------------------
  // Sort start
  // ---------------------------------------------------------------------------

  assign sort_start = sort_pending & ~sorted_busy[sort_bank] & ~sort_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      sort_pending <= 1'b0;
      sort_bank <= 1'b0;
    end else begin
      if (prefix_done) begin
        sort_pending <= 1'b1;
      end else if (sort_start) begin
        sort_pending <= 1'b0;
      end
      if (sort_start) begin
        sort_bank <= ~sort_bank;
      end
    end
  end

  // The shift moves from the arrival copy into the bank's search copy here,
  // which the search two events earlier released with its last list.
  always @(posedge clk) begin
    if (sort_start) begin
      bank_last[sort_bank] <= arrival_last;
      search_shift[sort_bank] <= arrival_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Search request
  // ---------------------------------------------------------------------------

  wire accepted = evt_valid & evt_ready;
  wire request  = ~evt_valid & sorted_ready[search_bank] & ~result_busy[search_bank];

  always @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      search_bank <= 1'b0;
    end else begin
      if (request) begin
        evt_valid <= 1'b1;
      end else if (accepted) begin
        evt_valid <= 1'b0;
        search_bank <= ~search_bank;
      end
    end
  end

  always @(posedge clk) begin
    if (request) begin
      evt_bank <= search_bank;
      evt_last <= bank_last[search_bank];
      evt_shift <= search_shift[search_bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Bank release
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      sorted_busy <= 2'b00;
      sorted_ready <= 2'b00;
      result_busy <= 2'b00;
      done_bank <= 1'b0;
      free_bank <= 1'b0;
    end else begin
      if (sort_start) begin
        sorted_busy[sort_bank] <= 1'b1;
      end
      if (evt_done) begin
        sorted_busy[done_bank] <= 1'b0;
        done_bank <= ~done_bank;
      end
      if (sort_done) begin
        sorted_ready[sort_done_bank] <= 1'b1;
      end
      if (accepted) begin
        sorted_ready[evt_bank] <= 1'b0;
        result_busy[evt_bank] <= 1'b1;
      end
      if (result_free) begin
        result_busy[free_bank] <= 1'b0;
        free_bank <= ~free_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Search done to the sequencer
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
      search_last <= 8'd0;
    end else begin
      search_done <= evt_done;
      if (evt_done) begin
        search_last <= bank_last[done_bank];
      end
    end
  end

endmodule
