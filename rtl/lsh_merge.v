// ============================================================================
// lsh_merge.v
// Merge partition of the four tiles' neighbor lists
// ============================================================================

module lsh_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  output wire         rd_en,
  output wire         rd_bank,
  output wire [7:0]   rd_addr,
  input  wire [255:0] rd_data,
  input  wire         seq_event_valid,
  input  wire [7:0]   seq_event_last,
  output wire         seq_event_done,
  output reg          adj_valid,
  output reg  [135:0] adj_data,
  input  wire         adj_ready
);

  // A read owns its FIFO entry from issue until the word leaves. The loop
  // from the address register to the credit return is 15 cycles (read 4,
  // keys 1, sort 5, compaction 3, FIFO 2), so 16 entries keep one read per
  // cycle going while adj_ready stays high.
  localparam DEPTH = 16;
  localparam PTR_WIDTH = 4;

  // Scan chains are stitched in the layout.
  assign scan_out = 4'b0000;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  reg         reset_n_q;
  reg         event_valid_q;
  reg [7:0]   event_last_q;
  reg [255:0] read_data_q;
  reg         adj_ready_q;

  always @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n_q) begin
      event_valid_q <= 1'b0;
      adj_ready_q <= 1'b0;
    end else begin
      event_valid_q <= seq_event_valid;
      adj_ready_q <= adj_ready;
    end
  end

  always @(posedge clk) begin
    event_last_q <= seq_event_last;
  end

  // Read data register, loaded only when a read's words arrive
  wire read_capture;
  wire read_data_clk;

  lsh_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always @(posedge read_data_clk) begin
    read_data_q <= rd_data;
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  wire word_popped;

  lsh_merge_issue #(
    .CREDITS (DEPTH)
  ) u_issue (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .event_valid (event_valid_q),
    .event_last  (event_last_q),
    .word_popped (word_popped),
    .read_enable (rd_en),
    .read_bank   (rd_bank),
    .read_addr   (rd_addr),
    .event_done  (seq_event_done)
  );

  // ---------------------------------------------------------------------------
  // Keys, sort and compaction
  // ---------------------------------------------------------------------------

  wire         key_valid;
  wire [7:0]   key_own;
  wire [271:0] keys;

  lsh_merge_keys u_keys (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .read_enable  (rd_en),
    .read_addr    (rd_addr),
    .read_data    (read_data_q),
    .read_capture (read_capture),
    .key_valid    (key_valid),
    .key_own      (key_own),
    .keys         (keys)
  );

  wire         sorted_valid;
  wire [7:0]   sorted_own;
  wire [271:0] sorted_keys;

  lsh_sort16 #(
    .KEY_WIDTH (17),
    .TAG_WIDTH (8)
  ) u_sort (
    .clk       (clk),
    .rst_n     (reset_n_q),
    .scan_en   (scan_en),
    .in_valid  (key_valid),
    .in_tag    (key_own),
    .in_keys   (keys),
    .out_valid (sorted_valid),
    .out_tag   (sorted_own),
    .out_keys  (sorted_keys)
  );

  wire         word_valid;
  wire [135:0] word;

  lsh_merge_compact u_compact (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .scan_en      (scan_en),
    .sorted_valid (sorted_valid),
    .sorted_own   (sorted_own),
    .sorted_keys  (sorted_keys),
    .word_valid   (word_valid),
    .word         (word)
  );

  // ---------------------------------------------------------------------------
  // Output FIFO and adj_ port
  // ---------------------------------------------------------------------------

  wire         fifo_not_empty;
  wire [135:0] fifo_head;

  // A word is launched only while the registered adj_ready is high. The
  // top's skid FIFO absorbs the words that follow it lowering adj_ready.
  assign word_popped = adj_ready_q && fifo_not_empty;

  lsh_merge_fifo #(
    .DEPTH     (DEPTH),
    .PTR_WIDTH (PTR_WIDTH),
    .WIDTH     (136)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .scan_en     (scan_en),
    .write_valid (word_valid),
    .write_data  (word),
    .pop         (word_popped),
    .not_empty   (fifo_not_empty),
    .head        (fifo_head)
  );

  always @(posedge clk) begin
    if (!reset_n_q) begin
      adj_valid <= 1'b0;
    end else begin
      adj_valid <= word_popped;
    end
  end

  wire adj_data_clk;

  lsh_clock_gate u_adj_data_gate (
    .clk         (clk),
    .enable      (word_popped),
    .test_enable (scan_en),
    .gated_clk   (adj_data_clk)
  );

  always @(posedge adj_data_clk) begin
    adj_data <= fifo_head;
  end

endmodule
