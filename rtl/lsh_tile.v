// ============================================================================
// lsh_tile.v
// Round tile: one hash round of the graph builder
// ============================================================================

module lsh_tile #(
  parameter LANES = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        bc_valid,
  input  wire        bc_last,
  input  wire [39:0] bc_data,
  output wire        bc_ready,
  input  wire [47:0] cfg_proj,
  input  wire [3:0]  cfg_shift,
  input  wire        rd_en,
  input  wire        rd_bank,
  input  wire [7:0]  rd_addr,
  output wire [63:0] rd_data,
  output wire        seq_search_done,
  output wire [7:0]  seq_search_last,
  input  wire        seq_result_free
);

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  reg        reset_n;
  reg [47:0] cfg_proj_port;
  reg [3:0]  cfg_shift_port;
  reg        result_free;

  always @(posedge clk) begin
    reset_n <= rst_n;
    cfg_proj_port <= cfg_proj;
    cfg_shift_port <= cfg_shift;
    result_free <= seq_result_free;
  end

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  wire        pop;
  wire        head_valid;
  wire        head_end;
  wire [39:0] head_data;
  wire        event_released;

  lsh_tile_input u_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_last        (bc_last),
    .bc_data        (bc_data),
    .bc_ready       (bc_ready),
    .pop            (pop),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_data      (head_data),
    .event_released (event_released)
  );

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------

  wire [47:0] event_proj;
  wire [3:0]  event_shift;
  wire [7:0]  event_last;
  wire        bank_free;
  wire        sort_read;
  wire [7:0]  sort_addr;
  wire [33:0] sort_data;
  wire        count_valid;
  wire [5:0]  count_bucket;
  wire        arrival_done;

  lsh_tile_arrival u_arrival (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_end     (head_end),
    .head_data    (head_data),
    .pop          (pop),
    .cfg_proj     (cfg_proj_port),
    .cfg_shift    (cfg_shift_port),
    .event_proj   (event_proj),
    .event_shift  (event_shift),
    .event_last   (event_last),
    .bank_free    (bank_free),
    .sort_read    (sort_read),
    .sort_addr    (sort_addr),
    .sort_data    (sort_data),
    .count_valid  (count_valid),
    .count_bucket (count_bucket),
    .done         (arrival_done)
  );

  // ---------------------------------------------------------------------------
  // Bucket table, prefix and sort
  // ---------------------------------------------------------------------------

  wire [511:0] counts;
  wire         load_valid;
  wire [1:0]   load_group;
  wire [127:0] load_offsets;
  wire         prefix_done;
  wire         sort_start;
  wire         sort_bank;
  wire         sort_busy;
  wire         take_valid;
  wire [5:0]   take_bucket;
  wire [7:0]   take_offset;
  wire         sorted_write;
  wire         sorted_bank;
  wire [7:0]   sorted_addr;
  wire [63:0]  sorted_data;
  wire         sort_done;

  lsh_bucket_table u_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .count_valid  (count_valid),
    .count_bucket (count_bucket),
    .take_valid   (take_valid),
    .take_bucket  (take_bucket),
    .take_offset  (take_offset),
    .load_valid   (load_valid),
    .load_group   (load_group),
    .load_offsets (load_offsets),
    .clear        (sort_done),
    .values       (counts)
  );

  lsh_prefix u_prefix (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .count_valid  (count_valid),
    .count_bucket (count_bucket),
    .start        (arrival_done),
    .counts       (counts),
    .load_valid   (load_valid),
    .load_group   (load_group),
    .load_offsets (load_offsets),
    .done         (prefix_done)
  );

  lsh_sort u_sort (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .start          (sort_start),
    .start_bank     (sort_bank),
    .start_last     (event_last),
    .event_proj     (event_proj),
    .busy           (sort_busy),
    .read_valid     (sort_read),
    .read_addr      (sort_addr),
    .read_data      (sort_data),
    .bank_free      (bank_free),
    .event_released (event_released),
    .take_valid     (take_valid),
    .take_bucket    (take_bucket),
    .take_offset    (take_offset),
    .write_valid    (sorted_write),
    .write_bank     (sorted_bank),
    .write_addr     (sorted_addr),
    .write_data     (sorted_data),
    .done           (sort_done)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  wire        evt_valid;
  wire        evt_bank;
  wire [7:0]  evt_last;
  wire [3:0]  evt_shift;
  wire        evt_ready;
  wire        evt_done;

  lsh_tile_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .arrival_last   (event_last),
    .arrival_shift  (event_shift),
    .prefix_done    (prefix_done),
    .sort_busy      (sort_busy),
    .sort_start     (sort_start),
    .sort_bank      (sort_bank),
    .sort_done      (sort_done),
    .sort_done_bank (sorted_bank),
    .evt_valid      (evt_valid),
    .evt_bank       (evt_bank),
    .evt_last       (evt_last),
    .evt_shift      (evt_shift),
    .evt_ready      (evt_ready),
    .evt_done       (evt_done),
    .result_free    (result_free),
    .search_done    (seq_search_done),
    .search_last    (seq_search_last)
  );

  // ---------------------------------------------------------------------------
  // Window search and sorted banks
  // ---------------------------------------------------------------------------

  wire         srd_en;
  wire         srd_bank;
  wire [7:0]   srd_addr;
  wire [63:0]  srd_data;
  wire         lst_valid;
  wire         lst_bank;
  wire [7:0]   lst_id;
  wire [3:0]   lst_shift;
  wire [103:0] lst_entries;

  lsh_sort_banks u_sorted (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (sorted_write),
    .write_bank  (sorted_bank),
    .write_addr  (sorted_addr),
    .write_data  (sorted_data),
    .srd_en      (srd_en),
    .srd_bank    (srd_bank),
    .srd_addr    (srd_addr),
    .srd_data    (srd_data)
  );

  lsh_window #(
    .LANES (LANES)
  ) u_window (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .evt_valid   (evt_valid),
    .evt_bank    (evt_bank),
    .evt_last    (evt_last),
    .evt_shift   (evt_shift),
    .evt_ready   (evt_ready),
    .srd_en      (srd_en),
    .srd_bank    (srd_bank),
    .srd_addr    (srd_addr),
    .srd_data    (srd_data),
    .lst_valid   (lst_valid),
    .lst_bank    (lst_bank),
    .lst_id      (lst_id),
    .lst_shift   (lst_shift),
    .lst_entries (lst_entries),
    .evt_done    (evt_done)
  );

  // ---------------------------------------------------------------------------
  // Result banks and read port
  // ---------------------------------------------------------------------------

  wire        read_valid;
  wire        read_bank;
  wire [7:0]  read_addr;
  wire [63:0] bank0_data;
  wire [63:0] bank1_data;

  lsh_result_banks u_result (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .lst_valid   (lst_valid),
    .lst_bank    (lst_bank),
    .lst_id      (lst_id),
    .lst_shift   (lst_shift),
    .lst_entries (lst_entries),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .bank0_data  (bank0_data),
    .bank1_data  (bank1_data)
  );

  lsh_read_port u_read (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .rd_en      (rd_en),
    .rd_bank    (rd_bank),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_addr  (read_addr),
    .bank0_data (bank0_data),
    .bank1_data (bank1_data)
  );

endmodule
