// ============================================================================
// lsh_tile_tb.sv
// Unit testbench of the round tile
// ============================================================================

`timescale 1ns/1ps

module lsh_tile_tb;

  parameter LANES = 4;

  localparam MAX_EVENTS = 96;
  localparam STALL_LIMIT = 20000;

  localparam KIND_CLUSTER = 0;
  localparam KIND_RANDOM = 1;
  localparam KIND_LINE = 2;
  localparam KIND_DUPLICATE = 3;
  localparam KIND_FIRST_BUCKET = 4;
  localparam KIND_LAST_BUCKET = 5;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  reg         bc_valid = 1'b0;
  reg         bc_last = 1'b0;
  reg  [39:0] bc_data = 40'd0;
  reg  [47:0] cfg_proj = 48'd0;
  reg  [3:0]  cfg_shift = 4'd0;
  reg         rd_en = 1'b0;
  reg         rd_bank = 1'b0;
  reg  [7:0]  rd_addr = 8'd0;
  reg         seq_result_free = 1'b0;
  wire        bc_ready;
  wire [63:0] rd_data;
  wire        seq_search_done;
  wire [7:0]  seq_search_last;
  wire [3:0]  scan_out;

  lsh_tile #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .bc_valid        (bc_valid),
    .bc_last         (bc_last),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready),
    .cfg_proj        (cfg_proj),
    .cfg_shift       (cfg_shift),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .seq_search_done (seq_search_done),
    .seq_search_last (seq_search_last),
    .seq_result_free (seq_result_free)
  );

  // ---------------------------------------------------------------------------
  // Event table
  // ---------------------------------------------------------------------------

  // Per event, the top has no hit to launch in gap percent of cycles, the
  // merge skips stall percent of its read cycles, and with late set the top
  // sees bc_ready a cycle later, so that four hits are in flight when it falls.
  int        event_count = 0;
  int        event_size [MAX_EVENTS];
  bit        event_error [MAX_EVENTS];
  bit        event_open_end [MAX_EVENTS];
  bit [3:0]  event_shift [MAX_EVENTS];
  bit [47:0] event_proj [MAX_EVENTS];
  int        event_gap [MAX_EVENTS];
  int        event_stall [MAX_EVENTS];
  bit        event_late [MAX_EVENTS];
  bit [39:0] event_hit [MAX_EVENTS][256];
  bit [63:0] expected [MAX_EVENTS][256];

  int errors = 0;
  int words_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  function automatic bit [5:0] hash_code(input bit [31:0] coords, input bit [47:0] proj);
    int sum;
    int x;
    bit [1:0] weight;
    for (int k = 0; k < 6; k++) begin
      sum = 0;
      for (int c = 0; c < 4; c++) begin
        x = int'($signed(coords[8*c +: 8]));
        weight = proj[8*k + 2*c +: 2];
        if (weight == 2'b01) sum += x;
        if (weight == 2'b11) sum -= x;
      end
      hash_code[k] = (sum < 0);
    end
  endfunction

  function automatic int distance(input bit [31:0] a, input bit [31:0] b);
    int d;
    int delta;
    d = 0;
    for (int c = 0; c < 4; c++) begin
      delta = int'($signed(a[8*c +: 8])) - int'($signed(b[8*c +: 8]));
      d += delta * delta;
    end
    return d;
  endfunction

  task automatic compute_expected(input int e);
    int        n;
    int        count;
    int        order [256];
    bit [31:0] coords [256];
    bit [25:0] key [4];
    bit [25:0] candidate;
    bit [25:0] swap;
    bit [7:0]  own;
    bit [7:0]  code;
    bit [63:0] word;
    int        d;

    n = event_size[e];
    for (int p = 0; p < n; p++) begin
      coords[event_hit[e][p][39:32]] = event_hit[e][p][31:0];
    end

    count = 0;
    for (int b = 0; b < 64; b++) begin
      for (int id = 0; id < n; id++) begin
        if (int'(hash_code(coords[id], event_proj[e])) == b) begin
          order[count] = id;
          count++;
        end
      end
    end

    for (int i = 0; i < n; i++) begin
      own = 8'(order[i]);
      for (int k = 0; k < 4; k++) key[k] = {18'h3FFFF, own};
      for (int j = i - 12; j <= i + 12; j++) begin
        if (j >= 0 && j < n && j != i) begin
          d = distance(coords[order[i]], coords[order[j]]);
          candidate = {18'(d), 8'(order[j])};
          for (int k = 0; k < 4; k++) begin
            if (candidate < key[k]) begin
              swap = key[k];
              key[k] = candidate;
              candidate = swap;
            end
          end
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (key[k][7:0] == own) begin
          code = 8'hFF;
        end else if ((key[k][25:8] >> event_shift[e]) > 255) begin
          code = 8'hFF;
        end else begin
          code = 8'(key[k][25:8] >> event_shift[e]);
        end
        word[16*k +: 16] = {code, key[k][7:0]};
      end
      expected[e][order[i]] = word;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Event generation
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] near(input bit [7:0] centre, input int spread);
    int value;
    value = int'($signed(centre)) + int'($urandom_range(2 * spread, 0)) - spread;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  int event_kind [MAX_EVENTS];

  task automatic add_event(input int n, input int kind, input int shift, input int gap,
                           input int stall, input bit late, input bit open_end);
    event_size[event_count] = n;
    event_kind[event_count] = kind;
    event_error[event_count] = (kind == KIND_DUPLICATE);
    event_open_end[event_count] = open_end;
    event_shift[event_count] = 4'(shift);
    event_gap[event_count] = gap;
    event_stall[event_count] = stall;
    event_late[event_count] = late;
    event_count++;
  endtask

  task automatic build_event(input int e);
    int        n;
    int        kind;
    int        ids [256];
    int        pick;
    int        swap;
    bit [31:0] centre;
    bit [31:0] coords;

    n = event_size[e];
    kind = event_kind[e];
    case (kind)
      KIND_LINE: event_proj[e] = 48'd0;
      KIND_FIRST_BUCKET: event_proj[e] = 48'd0;
      KIND_LAST_BUCKET: event_proj[e] = 48'h030303030303;
      default: event_proj[e] = {16'($urandom), $urandom};
    endcase

    for (int i = 0; i < n; i++) ids[i] = i;
    for (int i = n - 1; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = ids[i];
      ids[i] = ids[pick];
      ids[pick] = swap;
    end
    if (kind == KIND_DUPLICATE && n > 2) ids[n - 1] = ids[0];

    centre = $urandom;
    for (int p = 0; p < n; p++) begin
      case (kind)
        KIND_CLUSTER: begin
          if ($urandom_range(7, 0) == 0) centre = $urandom;
          coords = {near(centre[31:24], 6), near(centre[23:16], 6), near(centre[15:8], 6), near(centre[7:0], 6)};
        end
        KIND_LINE: begin
          // Hit 0 at the origin, hits 1 to 4 at 20, 30, 40 and 50 along x0
          coords = (ids[p] == 0) ? 32'd0 : {24'd0, 8'(10 * ids[p] + 10)};
        end
        KIND_FIRST_BUCKET: begin
          coords = {near(8'd0, 3), near(8'd0, 3), near(8'd0, 3), near(8'd0, 3)};
        end
        KIND_LAST_BUCKET: begin
          // Every plane weighs x0 by -1, and x0 is positive
          coords = {near(8'd0, 3), near(8'd0, 3), near(8'd0, 3), 8'($urandom_range(12, 1))};
        end
        default: begin
          coords = $urandom;
        end
      endcase
      event_hit[e][p] = {8'(ids[p]), coords};
    end

    if (!event_error[e]) begin
      compute_expected(e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hit broadcast, as the top drives it
  // ---------------------------------------------------------------------------

  int send_event = 0;
  int send_index = 0;
  int restart_event = 0;
  bit ready_copy = 1'b0;
  bit ready_late = 1'b0;
  bit sending = 1'b0;

  always @(posedge clk) begin
    bc_valid <= 1'b0;
    if (!rst_n) begin
      ready_copy <= 1'b0;
      ready_late <= 1'b0;
      send_event <= restart_event;
      send_index <= 0;
    end else begin
      ready_copy <= bc_ready;
      ready_late <= ready_copy;
      if (sending && send_event < event_count) begin
        if ((event_late[send_event] ? ready_late : ready_copy) && $urandom_range(99, 0) >= event_gap[send_event]) begin
          bc_valid <= 1'b1;
          bc_data <= event_hit[send_event][send_index];
          bc_last <= (send_index == event_size[send_event] - 1) && !event_open_end[send_event];
          if (send_index == event_size[send_event] - 1) begin
            send_index <= 0;
            send_event <= send_event + 1;
          end else begin
            send_index <= send_index + 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration per event
  // ---------------------------------------------------------------------------

  // The next event's configuration is put on the port right after the tile
  // takes its copy, so a copy taken late or used after its event is caught.
  int started = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= restart_event;
      cfg_proj <= event_proj[restart_event];
      cfg_shift <= event_shift[restart_event];
    end else if (dut.u_arrival.start) begin
      started <= started + 1;
      if (started + 1 < event_count) begin
        cfg_proj <= event_proj[started + 1];
        cfg_shift <= event_shift[started + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result reads, as the merge makes them
  // ---------------------------------------------------------------------------

  int  done_count = 0;
  int  done_cycle [MAX_EVENTS];
  int  read_event = 0;
  int  read_index = 0;
  bit  free_pipe [2] = '{1'b0, 1'b0};
  bit  pipe_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int  pipe_event [4];
  int  pipe_index [4];
  int  cycle = 0;
  int  last_progress = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      done_count = restart_event;
    end else if (seq_search_done) begin
      if (done_count >= event_count) begin
        fail("search done without an event");
      end else if (seq_search_last != 8'(event_size[done_count] - 1)) begin
        fail($sformatf("event %0d: search last %0d, expected %0d", done_count, seq_search_last, event_size[done_count] - 1));
      end
      done_cycle[done_count] = cycle;
      done_count = done_count + 1;
      last_progress <= cycle;
    end

    // Read check at the merge's input register, four cycles after the address
    if (rst_n && pipe_valid[3]) begin
      words_checked++;
      if (!event_error[pipe_event[3]] && rd_data !== expected[pipe_event[3]][pipe_index[3]]) begin
        fail($sformatf("event %0d id %0d: read %016h, expected %016h", pipe_event[3], pipe_index[3],
                       rd_data, expected[pipe_event[3]][pipe_index[3]]));
      end
    end
    for (int s = 3; s > 0; s--) begin
      pipe_valid[s] <= pipe_valid[s-1];
      pipe_event[s] <= pipe_event[s-1];
      pipe_index[s] <= pipe_index[s-1];
    end

    // Result free through the merge's done register and the top's relay
    free_pipe[1] <= free_pipe[0];
    seq_result_free <= free_pipe[1];

    rd_en <= 1'b0;
    pipe_valid[0] <= 1'b0;
    free_pipe[0] <= 1'b0;
    if (!rst_n) begin
      read_event <= restart_event;
      read_index <= 0;
      for (int s = 1; s < 4; s++) pipe_valid[s] <= 1'b0;
      free_pipe[1] <= 1'b0;
      seq_result_free <= 1'b0;
    end else if (read_event < done_count && $urandom_range(99, 0) >= event_stall[read_event]) begin
      rd_en <= 1'b1;
      rd_bank <= 1'((read_event - restart_event) % 2);
      rd_addr <= 8'(read_index);
      pipe_valid[0] <= 1'b1;
      pipe_event[0] <= read_event;
      pipe_index[0] <= read_index;
      if (read_index == event_size[read_event] - 1) begin
        read_index <= 0;
        read_event <= read_event + 1;
        free_pipe[0] <= 1'b1;
        last_progress <= cycle;
      end else begin
        read_index <= read_index + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
    if (reset_cycles >= 2 && bc_ready) begin
      fail("bc_ready high in reset");
    end
    if ((rst_n || reset_cycles >= 3) && $isunknown({bc_ready, seq_search_done, seq_search_last, scan_out})) begin
      fail("control output unknown");
    end
    if (rst_n && dut.u_input.fill > 8) begin
      fail("hit buffer overflow");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int seed;
  int first_sustained;
  int first_dropped;
  int interval;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("lsh_tile_tb: LANES %0d seed %0d", LANES, seed);

    // Directed events
    add_event(1, KIND_CLUSTER, 0, 0, 0, 0, 0);
    add_event(256, KIND_CLUSTER, 4, 0, 0, 0, 1);
    add_event(256, KIND_RANDOM, 9, 0, 0, 0, 0);
    add_event(5, KIND_LINE, 0, 0, 0, 0, 0);
    add_event(256, KIND_FIRST_BUCKET, 0, 0, 0, 0, 1);
    add_event(256, KIND_LAST_BUCKET, 0, 0, 0, 0, 0);
    for (int shift = 0; shift < 16; shift++) begin
      add_event($urandom_range(80, 13), KIND_CLUSTER, shift, 10, 10, 0, 0);
    end

    // Back-to-back small events, so that whole events are in flight
    for (int i = 0; i < 8; i++) begin
      add_event($urandom_range(3, 1), KIND_CLUSTER, $urandom_range(15, 0), 0, 0, (i % 2) == 1, 0);
    end

    // Four hits in flight when ready falls
    for (int i = 0; i < 6; i++) begin
      add_event($urandom_range(40, 2), KIND_CLUSTER, $urandom_range(15, 0), 0, 0, 1, 0);
    end
    add_event(256, KIND_CLUSTER, 3, 0, 0, 1, 1);

    // Protocol error, then a correct event
    add_event(40, KIND_DUPLICATE, 2, 0, 0, 0, 0);
    add_event(256, KIND_DUPLICATE, 2, 0, 0, 1, 1);
    add_event(30, KIND_CLUSTER, 5, 0, 0, 0, 0);

    // Random traffic
    for (int i = 0; i < 12; i++) begin
      add_event($urandom_range(256, 1), $urandom_range(1, 0), $urandom_range(15, 0),
                $urandom_range(50, 0), $urandom_range(50, 0), $urandom_range(1, 0) == 1, 0);
    end

    // Sustained 256-hit events
    first_sustained = event_count;
    for (int i = 0; i < 8; i++) begin
      add_event(256, KIND_CLUSTER, $urandom_range(15, 0), 0, 0, 0, 0);
    end

    // Core reset in mid-traffic drops these events
    first_dropped = event_count;
    for (int i = 0; i < 4; i++) begin
      add_event($urandom_range(256, 100), KIND_CLUSTER, $urandom_range(15, 0), 0, 0, 0, 0);
    end
    add_event(1, KIND_CLUSTER, 7, 0, 0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      add_event($urandom_range(256, 1), KIND_CLUSTER, $urandom_range(15, 0), 0, 0, 0, 0);
    end

    for (int e = 0; e < event_count; e++) begin
      build_event(e);
    end

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    sending = 1'b1;

    // The reset falls while the dropped events arrive, sort, search and are read
    while (read_event <= first_dropped && cycle - last_progress < STALL_LIMIT) begin
      @(posedge clk);
    end
    repeat ($urandom_range(400, 0)) @(negedge clk);
    restart_event = first_dropped + 4;
    $display("core reset at cycle %0d: %0d events sent, %0d searched, %0d read", cycle, send_event, done_count, read_event);
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    while (read_event < event_count && cycle - last_progress < STALL_LIMIT) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);

    if (read_event < event_count) begin
      fail($sformatf("stalled: %0d events sent, %0d searched, %0d read of %0d",
                     send_event, done_count, read_event, event_count));
    end
    if (started != event_count) begin
      fail($sformatf("%0d arrivals started for %0d events", started, event_count));
    end

    interval = (done_cycle[first_dropped - 1] - done_cycle[first_dropped - 5]) / 4;
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE cycles_per_event %0d", interval);
    if (interval - 3072 / LANES > 32) begin
      fail($sformatf("%0d cycles per event against a goal of %0d", interval, 3072 / LANES + 32));
    end

    $display("%0d events, %0d words checked, %0d errors", event_count, words_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

endmodule
