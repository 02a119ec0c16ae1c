// ============================================================================
// lsh_builder.v
// Chital-LSH graph builder top level
// ============================================================================

module lsh_builder (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         hit_valid,
  input  wire         hit_last,
  input  wire [39:0]  hit_data,
  input  wire         adj_ready,

  output wire         hit_ready,
  output wire         adj_valid,
  output wire [135:0] adj_data,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in,
  input  wire         ring_shift,
  input  wire         ring_update,
  output wire         ring_out,

  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [22:0]  scan_in,
  output wire [22:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire       core_rst_n;
  wire       core_port_rst_n;
  wire       config_rst_n;
  wire       ring_sync_rst_n;
  wire       ring_logic_rst_n;
  wire [3:0] tile_rst_n;
  wire       merge_rst_n;

  // The stream ports are gated by the synchronizer's own output, which never
  // passes the asynchronous pin, so no path runs from rst_n to an output.
  lsh_reset_sync u_core_reset_sync (
    .clk        (clk),
    .bypass     (scan_mode),
    .rst_n_in   (rst_n),
    .rst_n_out  (core_rst_n),
    .rst_n_sync (core_port_rst_n)
  );

  lsh_reset_sync u_config_reset_sync (
    .clk        (clk),
    .bypass     (scan_mode),
    .rst_n_in   (ring_rst_n),
    .rst_n_out  (config_rst_n),
    .rst_n_sync ()
  );

  lsh_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .bypass     (scan_mode),
    .rst_n_in   (ring_rst_n),
    .rst_n_out  (ring_sync_rst_n),
    .rst_n_sync ()
  );

  // One more stage in the ring clock so that the ring ignores its commands
  // on the first three edges after ring_rst_n rises.
  lsh_reset_pipe #(
    .STAGES (1)
  ) u_ring_reset_pipe (
    .clk       (ring_clk),
    .rst_n_in  (ring_sync_rst_n),
    .rst_n_out (ring_logic_rst_n)
  );

  lsh_reset_pipe #(
    .STAGES (2)
  ) u_tile0_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[0])
  );

  lsh_reset_pipe #(
    .STAGES (2)
  ) u_tile1_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[1])
  );

  lsh_reset_pipe #(
    .STAGES (2)
  ) u_tile2_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[2])
  );

  lsh_reset_pipe #(
    .STAGES (2)
  ) u_tile3_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tile_rst_n[3])
  );

  lsh_reset_pipe #(
    .STAGES (2)
  ) u_merge_reset_pipe (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (merge_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Hit input and broadcast
  // ---------------------------------------------------------------------------

  wire        hit_error_event;
  wire        stream_valid;
  wire        stream_last;
  wire [39:0] stream_data;
  wire        stream_take;
  wire        bc_valid;
  wire        bc_last;
  wire [39:0] bc_data;
  wire [3:0]  bc_ready;

  lsh_hit_input u_hit_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .hit_valid   (hit_valid),
    .hit_last    (hit_last),
    .hit_data    (hit_data),
    .hit_ready   (hit_ready),
    .out_valid   (stream_valid),
    .out_last    (stream_last),
    .out_data    (stream_data),
    .out_take    (stream_take),
    .error_event (hit_error_event)
  );

  lsh_hit_broadcast u_hit_broadcast (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (stream_valid),
    .in_last  (stream_last),
    .in_data  (stream_data),
    .in_take  (stream_take),
    .bc_ready (bc_ready),
    .bc_valid (bc_valid),
    .bc_last  (bc_last),
    .bc_data  (bc_data)
  );

  // ---------------------------------------------------------------------------
  // Event sequencer
  // ---------------------------------------------------------------------------

  wire [3:0] search_done;
  wire [7:0] search_last;
  wire [3:0] result_free;
  wire       seq_event_valid;
  wire [7:0] seq_event_last;
  wire       seq_event_done;
  wire       event_room;

  lsh_event_sequencer u_event_sequencer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .search_done (search_done),
    .search_last (search_last),
    .result_free (result_free),
    .event_valid (seq_event_valid),
    .event_last  (seq_event_last),
    .event_done  (seq_event_done),
    .event_room  (event_room)
  );

  // ---------------------------------------------------------------------------
  // Adjacency output
  // ---------------------------------------------------------------------------

  wire         merge_adj_valid;
  wire [135:0] merge_adj_data;
  wire         merge_adj_ready;
  wire         word_done;
  wire         event_done;

  lsh_adj_output u_adj_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .scan_en     (scan_en),
    .merge_valid (merge_adj_valid),
    .merge_data  (merge_adj_data),
    .merge_ready (merge_adj_ready),
    .adj_valid   (adj_valid),
    .adj_data    (adj_data),
    .adj_ready   (adj_ready),
    .event_push  (seq_event_valid),
    .event_last  (seq_event_last),
    .event_room  (event_room),
    .word_done   (word_done),
    .event_done  (event_done)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  wire        request_toggle;
  wire        acknowledge_toggle;
  wire [39:0] status_hold;

  lsh_status u_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .config_rst_n       (config_rst_n),
    .word_done          (word_done),
    .event_done         (event_done),
    .error_event        (hit_error_event),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .hold               (status_hold)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  wire        shift_enable;
  wire        commit_enable;
  wire        commit_toggle;
  wire        capture_load;
  wire [4:0]  ring_link;
  wire [3:0]  shift_update;
  wire [47:0] proj_update [0:3];

  lsh_ring_control u_ring_control (
    .clk                (ring_clk),
    .rst_n              (ring_logic_rst_n),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .shift_enable       (shift_enable),
    .commit_enable      (commit_enable),
    .commit_toggle      (commit_toggle),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .capture_load       (capture_load)
  );

  lsh_ring_global u_ring_global (
    .clk           (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .shift_enable  (shift_enable),
    .commit_enable (commit_enable),
    .capture_load  (capture_load),
    .status        (status_hold),
    .shift_in      (ring_in),
    .shift_out     (ring_link[0]),
    .shift_update  (shift_update)
  );

  lsh_ring_station #(
    .WIDTH (48)
  ) u_ring_station0 (
    .clk           (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .shift_enable  (shift_enable),
    .commit_enable (commit_enable),
    .shift_in      (ring_link[0]),
    .shift_out     (ring_link[1]),
    .update        (proj_update[0])
  );

  lsh_ring_station #(
    .WIDTH (48)
  ) u_ring_station1 (
    .clk           (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .shift_enable  (shift_enable),
    .commit_enable (commit_enable),
    .shift_in      (ring_link[1]),
    .shift_out     (ring_link[2]),
    .update        (proj_update[1])
  );

  lsh_ring_station #(
    .WIDTH (48)
  ) u_ring_station2 (
    .clk           (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .shift_enable  (shift_enable),
    .commit_enable (commit_enable),
    .shift_in      (ring_link[2]),
    .shift_out     (ring_link[3]),
    .update        (proj_update[2])
  );

  lsh_ring_station #(
    .WIDTH (48)
  ) u_ring_station3 (
    .clk           (ring_clk),
    .rst_n         (ring_logic_rst_n),
    .shift_enable  (shift_enable),
    .commit_enable (commit_enable),
    .shift_in      (ring_link[3]),
    .shift_out     (ring_link[4]),
    .update        (proj_update[3])
  );

  assign ring_out = ring_link[4];

  // ---------------------------------------------------------------------------
  // Core-side configuration
  // ---------------------------------------------------------------------------

  wire        config_load;
  wire [47:0] cfg_proj [0:3];
  wire [3:0]  cfg_shift [0:3];

  lsh_config_commit u_config_commit (
    .clk           (clk),
    .rst_n         (config_rst_n),
    .commit_toggle (commit_toggle),
    .load          (config_load)
  );

  lsh_config_copy u_config_copy0 (
    .clk       (clk),
    .rst_n     (config_rst_n),
    .load      (config_load),
    .proj_in   (proj_update[0]),
    .shift_in  (shift_update),
    .cfg_proj  (cfg_proj[0]),
    .cfg_shift (cfg_shift[0])
  );

  lsh_config_copy u_config_copy1 (
    .clk       (clk),
    .rst_n     (config_rst_n),
    .load      (config_load),
    .proj_in   (proj_update[1]),
    .shift_in  (shift_update),
    .cfg_proj  (cfg_proj[1]),
    .cfg_shift (cfg_shift[1])
  );

  lsh_config_copy u_config_copy2 (
    .clk       (clk),
    .rst_n     (config_rst_n),
    .load      (config_load),
    .proj_in   (proj_update[2]),
    .shift_in  (shift_update),
    .cfg_proj  (cfg_proj[2]),
    .cfg_shift (cfg_shift[2])
  );

  lsh_config_copy u_config_copy3 (
    .clk       (clk),
    .rst_n     (config_rst_n),
    .load      (config_load),
    .proj_in   (proj_update[3]),
    .shift_in  (shift_update),
    .cfg_proj  (cfg_proj[3]),
    .cfg_shift (cfg_shift[3])
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  wire         rd_en;
  wire         rd_bank;
  wire [7:0]   rd_addr;
  wire [255:0] rd_data;

  // The tiles run in lockstep, so the sequencer takes each event's size from
  // tile 0 alone and the other tiles' size outputs stay open.

  lsh_tile u_tile0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .bc_valid        (bc_valid),
    .bc_last         (bc_last),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready[0]),
    .cfg_proj        (cfg_proj[0]),
    .cfg_shift       (cfg_shift[0]),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[63:0]),
    .seq_search_done (search_done[0]),
    .seq_search_last (search_last),
    .seq_result_free (result_free[0])
  );

  lsh_tile u_tile1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .bc_valid        (bc_valid),
    .bc_last         (bc_last),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready[1]),
    .cfg_proj        (cfg_proj[1]),
    .cfg_shift       (cfg_shift[1]),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[127:64]),
    .seq_search_done (search_done[1]),
    .seq_search_last (),
    .seq_result_free (result_free[1])
  );

  lsh_tile u_tile2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .bc_valid        (bc_valid),
    .bc_last         (bc_last),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready[2]),
    .cfg_proj        (cfg_proj[2]),
    .cfg_shift       (cfg_shift[2]),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[191:128]),
    .seq_search_done (search_done[2]),
    .seq_search_last (),
    .seq_result_free (result_free[2])
  );

  lsh_tile u_tile3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .bc_valid        (bc_valid),
    .bc_last         (bc_last),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready[3]),
    .cfg_proj        (cfg_proj[3]),
    .cfg_shift       (cfg_shift[3]),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[255:192]),
    .seq_search_done (search_done[3]),
    .seq_search_last (),
    .seq_result_free (result_free[3])
  );

  lsh_merge u_merge (
    .clk             (clk),
    .rst_n           (merge_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .seq_event_valid (seq_event_valid),
    .seq_event_last  (seq_event_last),
    .seq_event_done  (seq_event_done),
    .adj_valid       (merge_adj_valid),
    .adj_data        (merge_adj_data),
    .adj_ready       (merge_adj_ready)
  );

  // Top chains are stitched in the layout
  assign scan_out[22:20] = 3'b000;

endmodule
