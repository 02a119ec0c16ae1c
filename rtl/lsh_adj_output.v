// ============================================================================
// lsh_adj_output.v
// Adjacency output skid FIFO and pin registers
// ============================================================================

module lsh_adj_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         port_rst_n,
  input  wire         scan_en,

  input  wire         merge_valid,
  input  wire [135:0] merge_data,
  output reg          merge_ready,

  output wire         adj_valid,
  output wire [135:0] adj_data,
  input  wire         adj_ready,

  input  wire         event_push,
  input  wire [7:0]   event_last,
  output wire         event_room,

  output reg          word_done,
  output reg          event_done
);

  localparam DEPTH        = 8;
  localparam EVENT_DEPTH  = 4;

  // ---------------------------------------------------------------------------
  // Merge input register
  // ---------------------------------------------------------------------------

  reg         in_valid;
  reg [135:0] in_data;
  wire        input_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= merge_valid;
    end
  end

  // The register loads only with merge_valid, because the FIFO takes in_data
  // only with in_valid. The enable comes straight from the merge's port flop.
  lsh_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (merge_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    in_data <= merge_data;
  end

  // ---------------------------------------------------------------------------
  // Skid FIFO
  // ---------------------------------------------------------------------------

  wire [DEPTH*136-1:0] entry;
  reg  [2:0]       write_pointer;
  reg  [2:0]       read_pointer;
  reg  [3:0]       count;
  reg              out_valid;
  reg  [135:0]     out_data;
  wire             transfer;
  wire             pop;
  wire [DEPTH-1:0] entry_clk;

  assign transfer = out_valid & adj_ready;
  assign pop      = (count != 4'd0) & (~out_valid | adj_ready);

  genvar slot;

  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_entry
      lsh_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (in_valid & (write_pointer == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[slot])
      );

      reg [135:0] value;

      always @(posedge entry_clk[slot]) begin
        value <= in_data;
      end

      assign entry[slot*136 +: 136] = value;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'b000, in_valid} - {3'b000, pop};
    end
  end

  // The merge sees this ready three cycles late and may have four words on
  // their way (its port flop, its output flop and this input register), so
  // ready falls while the FIFO still has room for all of them.
  always @(posedge clk) begin
    if (!rst_n) begin
      merge_ready <= 1'b0;
    end else begin
      merge_ready <= (count + {3'b000, in_valid}) <= (DEPTH - 4);
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (~out_valid | adj_ready) begin
      out_valid <= (count != 4'd0);
    end
  end

  // adj_data still follows the FIFO head whenever ~out_valid | adj_ready, also
  // with the FIFO empty. Such a load can change the register only after the
  // head has moved or been written, which head_changed records, and the gate
  // opens only then.
  wire [2:0] read_next;
  reg        head_changed;
  wire       output_load;
  wire       output_clk;

  assign read_next = read_pointer + {2'b00, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      head_changed <= 1'b1;
    end else begin
      head_changed <= pop | (in_valid & (write_pointer == read_next)) |
                      (head_changed & out_valid & ~adj_ready);
    end
  end

  assign output_load = head_changed & (~out_valid | adj_ready);

  lsh_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    out_data <= entry[read_pointer*136 +: 136];
  end

  assign adj_valid = out_valid & port_rst_n;
  assign adj_data  = out_data;

  // ---------------------------------------------------------------------------
  // Event ends
  // ---------------------------------------------------------------------------

  reg [7:0] event_entry [0:EVENT_DEPTH-1];
  reg [1:0] event_write;
  reg [1:0] event_read;
  reg [2:0] event_count;
  wire      event_end;
  wire      event_clk;

  assign event_end  = transfer & (event_count != 3'd0) & (out_data[7:0] == event_entry[event_read]);
  assign event_room = (event_count + {2'b00, event_push}) < EVENT_DEPTH;

  lsh_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_push),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always @(posedge event_clk) begin
    event_entry[event_write] <= event_last;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_write <= 2'd0;
      event_read  <= 2'd0;
      event_count <= 3'd0;
    end else begin
      if (event_push) begin
        event_write <= event_write + 2'd1;
      end
      if (event_end) begin
        event_read <= event_read + 2'd1;
      end
      event_count <= event_count + {2'b00, event_push} - {2'b00, event_end};
    end
  end

  // ---------------------------------------------------------------------------
  // Status pulses
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      word_done  <= 1'b0;
      event_done <= 1'b0;
    end else begin
      word_done  <= transfer;
      event_done <= event_end;
    end
  end

endmodule
