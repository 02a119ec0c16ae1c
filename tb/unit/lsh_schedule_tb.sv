// ============================================================================
// lsh_schedule_tb.sv
// Tile 0 schedule around a 1-hit event
// ============================================================================

`timescale 1ns/1ps

module lsh_schedule_tb;

  localparam int MAX_CYCLES = 20000;

  // Three 256-hit events bring the flow to its steady state before event
  // e = 3. Event e+1 has one hit.
  localparam int EVENTS = 6;
  localparam int E      = 3;

  int event_size [EVENTS] = '{256, 256, 256, 256, 1, 256};

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  // The clock runs at +period_ns, 1 ns unless given. The checks count cycles.
  realtime half_period = 0.5;
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) half_period = period_ns / 2.0;
  end

  always #(half_period) clk = ~clk;
  always #10.0 ring_clk = ~ring_clk;

  logic         hit_valid = 1'b0;
  logic         hit_last  = 1'b0;
  logic [39:0]  hit_data  = '0;
  logic         adj_ready = 1'b1;
  wire          hit_ready;
  wire          adj_valid;
  wire  [135:0] adj_data;
  wire          ring_out;
  wire  [22:0]  scan_out;

  // The whole top is simulated, because the merge and the event sequencer
  // set the cycles of rule 3.
  lsh_builder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hit_valid   (hit_valid),
    .hit_last    (hit_last),
    .hit_data    (hit_data),
    .adj_ready   (adj_ready),
    .hit_ready   (hit_ready),
    .adj_valid   (adj_valid),
    .adj_data    (adj_data),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Phase records
  // ---------------------------------------------------------------------------

  // Sampled on the falling edge. Cycle c is the cycle that follows rising
  // edge c. Every record of tile 0 is kept per event, in event order.
  int cycle = 0;

  int take           [EVENTS];
  int search_done    [EVENTS];
  int sort_start     [EVENTS];
  int sort_last_read [EVENTS];
  int arrival_free   [EVENTS];
  int sort_done      [EVENTS];
  int merge_launch   [EVENTS];
  int merge_first    [EVENTS];
  int merge_last     [EVENTS];
  int result_free    [EVENTS];

  int takes       = 0;
  int searches    = 0;
  int sorts       = 0;
  int frees       = 0;
  int sorts_done  = 0;
  int launches    = 0;
  int merge_event = 0;
  int merge_index = 0;
  int releases    = 0;

  initial begin
    for (int e = 0; e < EVENTS; e++) begin
      take[e] = -1;
      search_done[e] = -1;
      sort_start[e] = -1;
      sort_last_read[e] = -1;
      arrival_free[e] = -1;
      sort_done[e] = -1;
      merge_launch[e] = -1;
      merge_first[e] = -1;
      merge_last[e] = -1;
      result_free[e] = -1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_tile0.u_control.accepted && takes < EVENTS) take[takes++] = cycle;
      if (dut.u_tile0.evt_done && searches < EVENTS) search_done[searches++] = cycle;
      if (dut.u_tile0.sort_start && sorts < EVENTS) sort_start[sorts++] = cycle;
      if (dut.u_tile0.sort_read && sorts > 0) sort_last_read[sorts - 1] = cycle;
      if (dut.u_tile0.bank_free && frees < EVENTS) arrival_free[frees++] = cycle;
      if (dut.u_tile0.sort_done && sorts_done < EVENTS) sort_done[sorts_done++] = cycle;
      if (dut.u_event_sequencer.launch && launches < EVENTS) merge_launch[launches++] = cycle;
      if (dut.u_tile0.result_free && releases < EVENTS) result_free[releases++] = cycle;

      // The merge reads each event's IDs in order, one read per issue
      if (dut.u_merge.u_issue.issue && merge_event < EVENTS) begin
        if (merge_index == 0) merge_first[merge_event] = cycle;
        if (merge_index == event_size[merge_event] - 1) begin
          merge_last[merge_event] = cycle;
          merge_event++;
          merge_index = 0;
        end else begin
          merge_index++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send_event(int size);
    int order [256];
    int pick;
    int swap;
    for (int i = 0; i < size; i++) order[i] = i;
    for (int i = size - 1; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    for (int i = 0; i < size; i++) begin
      @(negedge clk);
      hit_valid = 1'b1;
      hit_last  = (i == size - 1);
      hit_data  = {8'(order[i]), $urandom};
      do @(posedge clk); while (hit_ready !== 1'b1);
    end
    @(negedge clk);
    hit_valid = 1'b0;
    hit_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  // A phase that never happened is recorded as -1 and fails its check
  task automatic expect_cycle(string name, int at, int origin, int expected);
    int offset;
    offset = (at < 0 || origin < 0) ? -1 : at - origin;
    if (offset == expected) begin
      passed++;
      $display("pass  %-40s %0d", name, offset);
    end else begin
      failed++;
      $display("FAIL  %-40s %0d, expected %0d", name, offset, expected);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("lsh_schedule_tb: LANES %0d seed %0d", dut.u_tile0.LANES, seed);

    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #3.0;
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(posedge ring_clk);

    // A stalled stream must still reach the checks
    fork
      begin
        for (int e = 0; e < EVENTS; e++) send_event(event_size[e]);
        while (takes < EVENTS || releases < E + 1) @(posedge clk);
      end
      wait (cycle >= MAX_CYCLES);
    join_any
    disable fork;
    repeat (8) @(posedge clk);
    @(negedge clk);
    if (takes < EVENTS || releases < E + 1) begin
      $display("ERROR stalled at cycle %0d: %0d searches started, %0d result banks freed", cycle, takes, releases);
    end

    if (dut.u_tile0.LANES != 4) begin
      failed++;
      $display("FAIL  the schedule's cycles hold for 4 lanes, the tile has %0d", dut.u_tile0.LANES);
    end

    // Steady state, in cycles from the window's take of e
    $display("steady state, cycles from the take of e");
    expect_cycle("search of e-1 done",               search_done[E - 1],    take[E], 45);
    expect_cycle("sort of e+1 starts",               sort_start[E + 1],     take[E], 46);
    expect_cycle("merge read of e-1 launched",       merge_launch[E - 1],   take[E], 48);
    expect_cycle("merge read of e-1, first read",    merge_first[E - 1],    take[E], 51);
    expect_cycle("merge read of e-1, last read",     merge_last[E - 1],     take[E], 306);
    expect_cycle("result bank (e-1) mod 2 free",     result_free[E - 1],    take[E], 310);
    expect_cycle("search of e+1 starts",             take[E + 1],           take[E], 768);

    // After the 1-hit event e+1, in cycles from the window's take of e+1
    $display("after the 1-hit event e+1, cycles from the take of e+1");
    expect_cycle("search of e done",                 search_done[E],        take[E + 1], 45);
    expect_cycle("sort of e+2 starts",               sort_start[E + 2],     take[E + 1], 46);
    expect_cycle("sort of e+2, last arrival read",   sort_last_read[E + 2], take[E + 1], 302);
    expect_cycle("arrival bank free",                arrival_free[E + 2],   take[E + 1], 304);
    expect_cycle("sort of e+2 ends",                 sort_done[E + 2],      take[E + 1], 306);
    expect_cycle("merge read of e launched",         merge_launch[E],       take[E + 1], 48);
    expect_cycle("merge read of e, first read",      merge_first[E],        take[E + 1], 51);
    expect_cycle("merge read of e, last read",       merge_last[E],         take[E + 1], 306);
    expect_cycle("result bank e mod 2 free",         result_free[E],        take[E + 1], 310);
    expect_cycle("search of e+2 starts",             take[E + 2],           take[E + 1], 312);

    $display("lsh_schedule_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "schedule");
    end
  end

endmodule
