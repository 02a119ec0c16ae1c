// ============================================================================
// lsh_merge_issue.v
// Event queue and result read issue
// ============================================================================

module lsh_merge_issue #(
  parameter CREDITS = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       event_valid,
  input  wire [7:0] event_last,
  input  wire       word_popped,
  output reg        read_enable,
  output reg        read_bank,
  output reg  [7:0] read_addr,
  output reg        event_done
);

  // ---------------------------------------------------------------------------
  // Event queue
  // ---------------------------------------------------------------------------

  // Slot 0 is the event being read. The top announces an event only after
  // the merge has issued every read of the event two before it, so two slots
  // always suffice.
  reg       head_valid;
  reg [7:0] head_last;
  reg       tail_valid;
  reg [7:0] tail_last;
  reg [7:0] next_addr;

  wire issue;
  wire at_last = (next_addr == head_last);
  wire finish = issue && at_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (finish) begin
      head_valid <= tail_valid || event_valid;
      tail_valid <= tail_valid && event_valid;
    end else if (event_valid) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      head_last <= tail_valid ? tail_last : event_last;
      tail_last <= event_last;
    end else if (event_valid) begin
      if (head_valid) begin
        tail_last <= event_last;
      end else begin
        head_last <= event_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // One credit per output FIFO entry. A credit is taken when a read is
  // issued and returned when its word leaves the FIFO, so every word in the
  // read path and the sort pipeline already owns its FIFO entry.
  reg [5:0] outstanding;

  assign issue = head_valid && (outstanding != CREDITS);

  always @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
    end else if (issue && !word_popped) begin
      outstanding <= outstanding + 6'd1;
    end else if (!issue && word_popped) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Address generator
  // ---------------------------------------------------------------------------

  reg bank;
  reg read_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      next_addr <= 8'd0;
      bank <= 1'b0;
    end else if (issue) begin
      next_addr <= at_last ? 8'd0 : next_addr + 8'd1;
      bank <= bank ^ at_last;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_last <= 1'b0;
      event_done <= 1'b0;
    end else begin
      read_enable <= issue;
      read_last <= finish;
      event_done <= read_last;
    end
  end

  // The address is reset as well, because the tiles select a result bank
  // by rd_bank.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_addr <= 8'd0;
      read_bank <= 1'b0;
    end else if (issue) begin
      read_addr <= next_addr;
      read_bank <= bank;
    end
  end

endmodule
