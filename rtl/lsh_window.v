// ============================================================================
// lsh_window.v
// Window search over the sorted bank
// ============================================================================

module lsh_window #(
  parameter LANES = 4
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          evt_valid,
  input  wire          evt_bank,
  input  wire [7:0]    evt_last,
  input  wire [3:0]    evt_shift,
  output reg           evt_ready,

  output reg           srd_en,
  output reg           srd_bank,
  output reg  [7:0]    srd_addr,
  input  wire [63:0]   srd_data,

  output reg           lst_valid,
  output reg           lst_bank,
  output reg  [7:0]    lst_id,
  output reg  [3:0]    lst_shift,
  output reg  [103:0]  lst_entries,

  output reg           evt_done
);

  localparam CYCLES = 12 / LANES;
  localparam ROWS = CYCLES + 1;
  localparam SLOTS = ROWS * LANES;
  localparam DEPTH = 12;
  localparam [17:0] EMPTY_DISTANCE = 18'h3FFFF;
  localparam integer PHASE_COUNT = CYCLES - 1;
  localparam integer ROW_COUNT = ROWS - 1;
  localparam integer COL_COUNT = LANES - 1;
  localparam [1:0]  LAST_PHASE = PHASE_COUNT[1:0];
  localparam [2:0]  LAST_ROW = ROW_COUNT[2:0];
  localparam [2:0]  LAST_COL = COL_COUNT[2:0];
  localparam [3:0]  WRAP = ROWS[3:0];

  `include "lsh_window_less.vh"

  // ===========================================================================
  // Event fetch
  // ===========================================================================

  reg        fetch_active;
  reg  [7:0] fetch_index;
  reg  [7:0] fetch_last;
  reg        fetch_bank;
  reg  [3:0] fetch_shift;

  wire evt_take = evt_valid & evt_ready;
  wire fetch_final = fetch_index == fetch_last;

  // ===========================================================================
  // Slot issue
  // ===========================================================================

  // A slot is one hit position of the window, CYCLES cycles long. Real slots
  // carry a hit, and empty slots keep the window moving until the last real
  // hit has met all of its successors' places.
  reg  [1:0] issue_phase;
  reg  [3:0] drain_count;
  reg  [2:0] issue_row;
  reg  [2:0] issue_col;

  wire issue_start = (issue_phase == 2'd0) & (fetch_active | (drain_count != 4'd0));
  wire issue_busy = issue_start | (issue_phase != 2'd0);
  wire issue_read = issue_start & fetch_active;
  wire fetch_done = issue_read & fetch_final;

  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      evt_ready <= 1'b0;
      fetch_index <= 8'd0;
    end else begin
      evt_ready <= ~(evt_take | (fetch_active & ~fetch_done));
      if (evt_take) begin
        fetch_active <= 1'b1;
        fetch_index <= 8'd0;
      end else if (issue_read) begin
        fetch_active <= ~fetch_final;
        fetch_index <= fetch_index + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (evt_take) begin
      fetch_last <= evt_last;
      fetch_bank <= evt_bank;
      fetch_shift <= evt_shift;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_phase <= 2'd0;
      drain_count <= 4'd0;
      issue_row <= 3'd0;
      issue_col <= 3'd0;
    end else begin
      if (issue_busy) begin
        issue_phase <= (issue_phase == LAST_PHASE) ? 2'd0 : issue_phase + 2'd1;
      end
      if (issue_start) begin
        drain_count <= fetch_active ? DEPTH : drain_count - 4'd1;
        if (issue_col == LAST_COL) begin
          issue_col <= 3'd0;
          issue_row <= (issue_row == LAST_ROW) ? 3'd0 : issue_row + 3'd1;
        end else begin
          issue_col <= issue_col + 3'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Sorted bank read
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      srd_en <= 1'b0;
    end else begin
      srd_en <= issue_read;
    end
  end

  // The read address and stage A load only on a slot's issue
  wire issue_clk;

  lsh_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_start),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always @(posedge issue_clk) begin
    if (fetch_active) begin
      srd_bank <= fetch_bank;
      srd_addr <= fetch_index;
    end
  end

  // ===========================================================================
  // Slot control pipeline
  // ===========================================================================

  // Stage A follows the read address, stage B the read data, stage L0 the
  // lanes' select stage.
  reg        a_busy;
  reg  [1:0] a_phase;
  reg        a_real;
  reg  [7:0] a_index;
  reg        a_bank;
  reg  [3:0] a_shift;
  reg        a_last;
  reg  [2:0] a_row;
  reg  [2:0] a_col;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_busy <= 1'b0;
    end else begin
      a_busy <= issue_busy;
    end
  end

  always @(posedge clk) begin
    a_phase <= issue_phase;
  end

  always @(posedge issue_clk) begin
    a_real <= fetch_active;
    a_index <= fetch_index;
    a_bank <= fetch_bank;
    a_shift <= fetch_shift;
    a_last <= fetch_final;
    a_row <= issue_row;
    a_col <= issue_col;
  end

  reg        b_busy;
  reg  [1:0] b_phase;
  reg        b_real;
  reg  [7:0] b_index;
  reg        b_bank;
  reg  [3:0] b_shift;
  reg        b_last;
  reg  [2:0] b_row;
  reg  [2:0] b_col;

  always @(posedge clk) begin
    if (!rst_n) begin
      b_busy <= 1'b0;
    end else begin
      b_busy <= a_busy;
    end
  end

  always @(posedge clk) begin
    b_phase <= a_phase;
    b_real <= a_real;
    b_index <= a_index;
    b_bank <= a_bank;
    b_shift <= a_shift;
    b_last <= a_last;
    b_row <= a_row;
    b_col <= a_col;
  end

  // New hit
  wire       hit_take = b_busy & (b_phase == 2'd0) & b_real;
  wire       hit_clk;
  reg [39:0] hit_data;

  lsh_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_take),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always @(posedge hit_clk) begin
    hit_data <= srd_data[39:0];
  end

  // Read data check
`ifndef SYNTHESIS
  // Registers start at random values in simulation, so the check waits
  // for the first reset.
  reg checking;
  reg [1:0] bank_read;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    bank_read <= {srd_en & srd_bank, srd_en & ~srd_bank};
  end

  always @(posedge clk) begin
    if (checking && rst_n && hit_take) begin
      assert (bank_read[b_bank])
        else $error("sorted bank %0d: read data taken without a read", b_bank);
    end
  end
`endif

  reg        l0_busy;
  reg  [1:0] l0_phase;
  reg        l0_real;
  reg        l0_bank;
  reg  [3:0] l0_shift;
  reg        l0_last;
  reg  [2:0] l0_row;
  reg  [2:0] l0_col;

  always @(posedge clk) begin
    if (!rst_n) begin
      l0_busy <= 1'b0;
    end else begin
      l0_busy <= b_busy;
    end
  end

  always @(posedge clk) begin
    l0_phase <= b_phase;
    l0_real <= b_real;
    l0_bank <= b_bank;
    l0_shift <= b_shift;
    l0_last <= b_last;
    l0_row <= b_row;
    l0_col <= b_col;
  end

  wire l0_start = l0_busy & (l0_phase == 2'd0);

  // ===========================================================================
  // Lane selects
  // ===========================================================================

  // Lane l serves the slots of column l. In phase f it meets the predecessor
  // at distance DEPTH - f*LANES - ((l - col) mod LANES), farthest first, which
  // sits ROWS - 1 - f rows behind the new hit's row, or one row less for the
  // columns left of it.
  reg  [LANES-1:0]      select_valid;
  reg  [LANES*ROWS-1:0] select_row;

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane_select
      localparam [2:0] COL = l[2:0];

      // Row and distance are worked out from stage A and registered
      // beside stage B, where only the wrap and the index test remain.
      wire       left = COL < a_col;
      wire [2:0] offset = left ? (COL + LAST_COL + 3'd1 - a_col) : (COL - a_col);
      wire [7:0] phase_span = {6'd0, a_phase} * LANES[7:0];

      reg  [3:0] row_sum;
      reg  [7:0] distance;

      always @(posedge clk) begin
        row_sum <= {1'b0, a_row} + {2'b00, a_phase} + (left ? 4'd2 : 4'd1);
        distance <= DEPTH - phase_span - {5'd0, offset};
      end

      wire       valid = b_busy & b_real & (b_index >= distance);

      always @(posedge clk) begin
        if (!rst_n) begin
          select_valid[l] <= 1'b0;
        end else begin
          select_valid[l] <= valid;
        end
      end

      genvar r;
      for (r = 0; r < ROWS; r = r + 1) begin : row_decode
        always @(posedge clk) begin
          select_row[l*ROWS + r] <= (row_sum == r) | (row_sum == r + WRAP);
        end
      end
    end
  endgenerate

  // ===========================================================================
  // Window slots
  // ===========================================================================

  wire [SLOTS-1:0]     slot_live;
  wire [SLOTS*40-1:0]  slot_data;
  wire [SLOTS-1:0]     slot_bank;
  wire [SLOTS*4-1:0]   slot_shift;
  wire [SLOTS-1:0]     slot_last;
  wire [SLOTS*104-1:0] slot_list;

  wire [SLOTS-1:0]     slot_insert;
  wire [SLOTS*26-1:0]  slot_candidate;
  wire [SLOTS*4-1:0]   slot_tree_ahead;
  wire [SLOTS-1:0]     slot_retire;
  wire [SLOTS-1:0]     slot_list_load;
  wire [103:0]         tree_list;

  reg        c5_busy;
  reg  [1:0] c5_phase;
  reg  [2:0] c5_row;
  reg  [2:0] c5_col;

  wire tree_final = c5_busy & (c5_phase == LAST_PHASE);

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : slot
      localparam integer ROW_NUMBER = s / LANES;
      localparam integer COL_NUMBER = s % LANES;
      localparam [2:0] ROW = ROW_NUMBER[2:0];
      localparam [2:0] COL = COL_NUMBER[2:0];

      wire hit_load = l0_start & (l0_row == ROW) & (l0_col == COL);

      // Decoded a cycle ahead, since the write select fans out to the whole
      // list of the slot.
      reg list_load;

      always @(posedge clk) begin
        if (!rst_n) begin
          list_load <= 1'b0;
        end else begin
          list_load <= tree_final & (c5_row == ROW) & (c5_col == COL);
        end
      end

      assign slot_list_load[s] = list_load;

      lsh_window_entry u_entry (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .hit_load   (hit_load),
        .hit_real   (l0_real),
        .hit_data   (hit_data),
        .hit_bank   (l0_bank),
        .hit_shift  (l0_shift),
        .hit_last   (l0_last),
        .retire     (slot_retire[s]),
        .list_load  (slot_list_load[s]),
        .list_data  (tree_list),
        .insert     (slot_insert[s]),
        .candidate  (slot_candidate[s*26 +: 26]),
        .tree_ahead (slot_tree_ahead[s*4 +: 4]),
        .live       (slot_live[s]),
        .data       (slot_data[s*40 +: 40]),
        .bank       (slot_bank[s]),
        .shift      (slot_shift[s*4 +: 4]),
        .last       (slot_last[s]),
        .list       (slot_list[s*104 +: 104])
      );
    end
  endgenerate

  // ===========================================================================
  // Distance lanes
  // ===========================================================================

  reg        c1_busy;
  reg  [1:0] c1_phase;
  reg  [2:0] c1_row;
  reg  [2:0] c1_col;
  reg  [7:0] c1_id;
  reg        c2_busy;
  reg  [1:0] c2_phase;
  reg  [2:0] c2_row;
  reg  [2:0] c2_col;
  reg  [7:0] c2_id;
  reg        c3_busy;
  reg  [1:0] c3_phase;
  reg  [2:0] c3_row;
  reg  [2:0] c3_col;
  reg  [7:0] c3_id;
  reg        c4_busy;
  reg  [1:0] c4_phase;
  reg  [2:0] c4_row;
  reg  [2:0] c4_col;
  reg  [7:0] c4_id;

  always @(posedge clk) begin
    if (!rst_n) begin
      c1_busy <= 1'b0;
      c2_busy <= 1'b0;
      c3_busy <= 1'b0;
      c4_busy <= 1'b0;
    end else begin
      c1_busy <= l0_busy;
      c2_busy <= c1_busy;
      c3_busy <= c2_busy;
      c4_busy <= c3_busy;
    end
  end

  always @(posedge clk) begin
    c1_phase <= l0_phase;
    c1_row <= l0_row;
    c1_col <= l0_col;
    c1_id <= hit_data[39:32];
    c2_phase <= c1_phase;
    c2_row <= c1_row;
    c2_col <= c1_col;
    c2_id <= c1_id;
    c3_phase <= c2_phase;
    c3_row <= c2_row;
    c3_col <= c2_col;
    c3_id <= c2_id;
    c4_phase <= c3_phase;
    c4_row <= c3_row;
    c4_col <= c3_col;
    c4_id <= c3_id;
  end

  wire [LANES-1:0]      lane_valid;
  wire [LANES*ROWS-1:0] lane_row;
  wire [LANES*8-1:0]    lane_neighbor;
  wire [LANES*18-1:0]   lane_distance;
  wire [LANES*26-1:0]   lane_key;
  wire [LANES*4-1:0]    lane_tree_ahead;
  wire [25:0]           empty_key = {EMPTY_DISTANCE, c4_id};

  generate
    for (l = 0; l < LANES; l = l + 1) begin : lane
      wire [ROWS*40-1:0] row_hits;

      genvar r;
      for (r = 0; r < ROWS; r = r + 1) begin : column
        assign row_hits[r*40 +: 40] = slot_data[(r*LANES + l)*40 +: 40];
      end

      lsh_window_lane #(
        .ROWS (ROWS)
      ) u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .select_valid (select_valid[l]),
        .select_row   (select_row[l*ROWS +: ROWS]),
        .row_hits     (row_hits),
        .hit_coords   (hit_data[31:0]),
        .valid        (lane_valid[l]),
        .row          (lane_row[l*ROWS +: ROWS]),
        .neighbor_id  (lane_neighbor[l*8 +: 8]),
        .distance     (lane_distance[l*18 +: 18])
      );

      assign lane_key[l*26 +: 26] = lane_valid[l] ? {lane_distance[l*18 +: 18], lane_neighbor[l*8 +: 8]} : empty_key;

      // The candidate against the tree's list, once for the whole column
      wire [25:0] candidate = {lane_distance[l*18 +: 18], c4_id};

      genvar k;
      for (k = 0; k < 4; k = k + 1) begin : tree_place
        assign lane_tree_ahead[l*4 + k] = less(candidate, tree_list[k*26 +: 26]);
      end

      // Each predecessor takes the new hit as one candidate
      for (r = 0; r < ROWS; r = r + 1) begin : target
        assign slot_insert[r*LANES + l] = lane_valid[l] & lane_row[l*ROWS + r];
        assign slot_candidate[(r*LANES + l)*26 +: 26] = candidate;
        assign slot_tree_ahead[(r*LANES + l)*4 +: 4] = lane_tree_ahead[l*4 +: 4];
      end
    end
  endgenerate

  // ===========================================================================
  // New hit's list
  // ===========================================================================

  wire [103:0] group_next;
  reg  [103:0] group_sorted;

  lsh_window_sort #(
    .COUNT (LANES)
  ) u_sort (
    .keys      (lane_key),
    .empty_key (empty_key),
    .sorted    (group_next)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      c5_busy <= 1'b0;
    end else begin
      c5_busy <= c4_busy;
    end
  end

  always @(posedge clk) begin
    c5_phase <= c4_phase;
    c5_row <= c4_row;
    c5_col <= c4_col;
  end

  wire group_clk;

  lsh_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (c4_busy),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    group_sorted <= group_next;
  end

  wire [103:0] merge_next;
  reg  [103:0] accumulated;

  lsh_window_merge u_merge (
    .first  (accumulated),
    .second (group_sorted),
    .merged (merge_next)
  );

  wire accumulate_clk;

  lsh_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (c5_busy),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always @(posedge accumulate_clk) begin
    accumulated <= (c5_phase == 2'd0) ? group_sorted : merge_next;
  end

  assign tree_list = accumulated;

  // ===========================================================================
  // List output
  // ===========================================================================

  // The slot DEPTH places behind the new hit has taken its last candidate in
  // the cycle before, so it is read out and freed in the new hit's first
  // phase at this stage.
  wire       retire_start = c5_busy & (c5_phase == 2'd0);
  wire [2:0] retire_row = (c5_row == LAST_ROW) ? 3'd0 : c5_row + 3'd1;

  wire [SLOTS-1:0] retire_select;

  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : retire
      localparam integer ROW_NUMBER = s / LANES;
      localparam integer COL_NUMBER = s % LANES;
      localparam [2:0] ROW = ROW_NUMBER[2:0];
      localparam [2:0] COL = COL_NUMBER[2:0];

      assign retire_select[s] = retire_start & (retire_row == ROW) & (c5_col == COL);
      assign slot_retire[s] = retire_select[s] & slot_live[s];
    end
  endgenerate

  reg         read_bank;
  reg  [7:0]  read_id;
  reg  [3:0]  read_shift;
  reg         read_last;
  reg  [103:0] read_list;
  integer n;

  always @* begin
    read_bank = 1'b0;
    read_id = 8'd0;
    read_shift = 4'd0;
    read_last = 1'b0;
    read_list = 104'd0;
    for (n = 0; n < SLOTS; n = n + 1) begin
      if (retire_select[n]) begin
        read_bank = read_bank | slot_bank[n];
        read_id = read_id | slot_data[n*40 + 32 +: 8];
        read_shift = read_shift | slot_shift[n*4 +: 4];
        read_last = read_last | slot_last[n];
        read_list = read_list | slot_list[n*104 +: 104];
      end
    end
  end

  reg lst_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      lst_valid <= 1'b0;
      evt_done <= 1'b0;
    end else begin
      lst_valid <= |slot_retire;
      evt_done <= lst_valid & lst_last;
    end
  end

  // The gate opens on every retire slot, live or not, because the live test
  // is too deep for the gate's enable. The hold stays in the register.
  wire output_clk;

  lsh_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (retire_start),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (|slot_retire) begin
      lst_bank <= read_bank;
      lst_id <= read_id;
      lst_shift <= read_shift;
      lst_last <= read_last;
      lst_entries <= read_list;
    end
  end

endmodule
