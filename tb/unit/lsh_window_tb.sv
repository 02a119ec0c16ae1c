// ============================================================================
// lsh_window_tb.sv
// Unit testbench of the window search
// ============================================================================

`timescale 1ns/1ps

module lsh_window_tb;

  parameter LANES = 4;

  localparam CYCLES = 12 / LANES;
  localparam MAX_EVENTS = 96;
  localparam [17:0] EMPTY_DISTANCE = 18'h3FFFF;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  reg          evt_valid = 1'b0;
  reg          evt_bank = 1'b0;
  reg  [7:0]   evt_last = 8'd0;
  reg  [3:0]   evt_shift = 4'd0;
  wire         evt_ready;
  wire         srd_en;
  wire         srd_bank;
  wire [7:0]   srd_addr;
  reg  [39:0]  srd_word;
  wire         lst_valid;
  wire         lst_bank;
  wire [7:0]   lst_id;
  wire [3:0]   lst_shift;
  wire [103:0] lst_entries;
  wire         evt_done;

  lsh_window #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .evt_valid   (evt_valid),
    .evt_bank    (evt_bank),
    .evt_last    (evt_last),
    .evt_shift   (evt_shift),
    .evt_ready   (evt_ready),
    .srd_en      (srd_en),
    .srd_bank    (srd_bank),
    .srd_addr    (srd_addr),
    .srd_data    ({24'd0, srd_word}),
    .lst_valid   (lst_valid),
    .lst_bank    (lst_bank),
    .lst_id      (lst_id),
    .lst_shift   (lst_shift),
    .lst_entries (lst_entries),
    .evt_done    (evt_done)
  );

  // ---------------------------------------------------------------------------
  // Sorted banks
  // ---------------------------------------------------------------------------

  // Read data follows the enabled edge and is unknown otherwise, as in the
  // project's macro model.
  reg [39:0] sorted_bank [0:1][0:255];

  always @(posedge clk) begin
    if (srd_en) begin
      srd_word <= sorted_bank[srd_bank][srd_addr];
    end else begin
      srd_word <= 40'bx;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and expected lists
  // ---------------------------------------------------------------------------

  int         event_count;
  int         event_size [0:MAX_EVENTS-1];
  reg  [3:0]  event_shift [0:MAX_EVENTS-1];
  int         event_gap [0:MAX_EVENTS-1];
  reg  [39:0] event_hit [0:MAX_EVENTS-1][0:255];
  reg  [103:0] event_list [0:MAX_EVENTS-1][0:255];

  function automatic [17:0] squared_distance(input [31:0] a, input [31:0] b);
    int sum;
    int difference;
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      difference = int'($signed(a[8*c +: 8])) - int'($signed(b[8*c +: 8]));
      sum = sum + difference * difference;
    end
    return sum[17:0];
  endfunction

  task automatic expect_lists(input int e);
    reg [25:0] best [0:3];
    reg [25:0] key;
    reg [25:0] held;
    int n;
    n = event_size[e];
    for (int i = 0; i < n; i++) begin
      for (int k = 0; k < 4; k++) begin
        best[k] = {EMPTY_DISTANCE, event_hit[e][i][39:32]};
      end
      for (int j = i - 12; j <= i + 12; j++) begin
        if (j >= 0 && j < n && j != i) begin
          key = {squared_distance(event_hit[e][i][31:0], event_hit[e][j][31:0]), event_hit[e][j][39:32]};
          for (int k = 0; k < 4; k++) begin
            if (key < best[k]) begin
              held = best[k];
              best[k] = key;
              key = held;
            end
          end
        end
      end
      event_list[e][i] = {best[3], best[2], best[1], best[0]};
    end
  endtask

  // IDs are a random permutation of 0 to N-1 in sorted order
  task automatic shuffle_ids(input int e);
    int n;
    int pick;
    reg [7:0] swap;
    n = event_size[e];
    for (int i = 0; i < n; i++) begin
      event_hit[e][i][39:32] = i[7:0];
    end
    for (int i = n - 1; i > 0; i--) begin
      pick = $urandom_range(i, 0);
      swap = event_hit[e][i][39:32];
      event_hit[e][i][39:32] = event_hit[e][pick][39:32];
      event_hit[e][pick][39:32] = swap;
    end
  endtask

  function automatic [7:0] jitter(input [7:0] centre, input int spread);
    int value;
    value = int'($signed(centre)) + int'($urandom_range(2 * spread, 0)) - spread;
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return value[7:0];
  endfunction

  // Kinds: 0 random clusters, 1 line (successor nearest), 2 one point,
  // 3 corners (largest distances), 4 uniform, 5 points repeating with a
  // period of 1 to 12 places (nearest at that distance), 6 clusters with
  // repeated IDs (a protocol error, which must not put the window out of step)
  task automatic add_event(input int size, input int kind, input int gap);
    int e;
    int period;
    reg [31:0] centre;
    reg [31:0] pattern [0:11];
    e = event_count;
    period = $urandom_range(12, 1);
    for (int p = 0; p < 12; p++) begin
      pattern[p] = {($urandom_range(1, 0) == 1) ? 8'h40 : 8'hC0, 8'(20 * p - 120), 8'(-20 * p + 100), 8'($urandom_range(255, 0))};
    end
    event_size[e] = size;
    event_shift[e] = 4'($urandom_range(15, 0));
    event_gap[e] = gap;
    shuffle_ids(e);
    centre = $urandom;
    for (int i = 0; i < size; i++) begin
      case (kind)
        0: begin
          if ($urandom_range(7, 0) == 0) centre = $urandom;
          for (int c = 0; c < 4; c++) begin
            event_hit[e][i][8*c +: 8] = jitter(centre[8*c +: 8], 6);
          end
        end
        1: event_hit[e][i][31:0] = {8'd0, 8'd0, 8'd0, 8'(3 * i - 120)};
        2: event_hit[e][i][31:0] = centre;
        3: event_hit[e][i][31:0] = ($urandom_range(1, 0) == 1) ? 32'h80808080 : 32'h7F7F7F7F;
        5: begin
          for (int c = 0; c < 4; c++) begin
            event_hit[e][i][8*c +: 8] = jitter(pattern[i % period][8*c +: 8], 1);
          end
        end
        6: begin
          event_hit[e][i][39:32] = 8'($urandom_range(7, 0));
          for (int c = 0; c < 4; c++) begin
            event_hit[e][i][8*c +: 8] = jitter(centre[8*c +: 8], 2);
          end
        end
        default: event_hit[e][i][31:0] = $urandom;
      endcase
    end
    expect_lists(e);
    event_count = event_count + 1;
  endtask

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  int  errors = 0;
  int  lists_checked = 0;
  int  check_event = 0;
  int  check_place = 0;
  int  done_count = 0;
  bit  done_due = 1'b0;
  longint cycle = 0;
  longint done_cycle [0:MAX_EVENTS-1];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      done_due <= 1'b0;
    end else begin
      if (evt_done !== done_due) begin
        errors++;
        $display("ERROR cycle %0d: evt_done %b, expected %b", cycle, evt_done, done_due);
      end
      if (evt_done) begin
        done_cycle[done_count] = cycle;
        done_count++;
      end
      done_due <= 1'b0;
      if (lst_valid === 1'b1) begin
        if (check_event >= event_count) begin
          errors++;
          $display("ERROR cycle %0d: list with no event outstanding", cycle);
        end else begin
          if (lst_id !== event_hit[check_event][check_place][39:32] || lst_bank !== check_event[0] ||
              lst_shift !== event_shift[check_event] || lst_entries !== event_list[check_event][check_place]) begin
            errors++;
            if (errors < 20) begin
              $display("ERROR cycle %0d: event %0d place %0d id %h bank %b shift %h list %h", cycle, check_event,
                       check_place, lst_id, lst_bank, lst_shift, lst_entries);
              $display("      expected id %h bank %b shift %h list %h", event_hit[check_event][check_place][39:32],
                       check_event[0], event_shift[check_event], event_list[check_event][check_place]);
            end
          end
          lists_checked++;
          check_place++;
          if (check_place == event_size[check_event]) begin
            check_place = 0;
            check_event++;
            done_due <= 1'b1;
          end
        end
      end else if (lst_valid !== 1'b0) begin
        errors++;
        $display("ERROR cycle %0d: lst_valid unknown", cycle);
      end
    end
  end

  // No port moves while the window is in reset, from the first edge with
  // rst_n low on
  reg rst_n_seen = 1'b0;

  always @(posedge clk) begin
    rst_n_seen <= rst_n;
    if (!rst_n && !rst_n_seen && cycle > 1) begin
      if (evt_ready !== 1'b0 || srd_en !== 1'b0 || lst_valid !== 1'b0 || evt_done !== 1'b0) begin
        errors++;
        $display("ERROR cycle %0d: port active in reset", cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  int sent = 0;

  // The driver changes inputs on the falling edge, where evt_ready already
  // holds the value that the next rising edge samples. Event e may use the
  // bank of event e-2 once that event has written its last list, as the
  // tile's sequencer allows.
  task automatic send_events(input int count);
    int e;
    for (int k = 0; k < count; k++) begin
      e = sent;
      @(negedge clk);
      repeat (event_gap[e]) @(negedge clk);
      while (e >= 2 && done_count < e - 1) @(negedge clk);
      for (int i = 0; i < event_size[e]; i++) begin
        sorted_bank[e % 2][i] = event_hit[e][i];
      end
      evt_valid = 1'b1;
      evt_bank = e[0];
      evt_last = 8'(event_size[e] - 1);
      evt_shift = event_shift[e];
      while (evt_ready !== 1'b1) @(negedge clk);
      @(posedge clk);
      sent++;
      @(negedge clk);
      evt_valid = 1'b0;
    end
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (done_count < sent && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    repeat (64) @(posedge clk);
  endtask

  // Drops every event in flight, as a core reset does
  task automatic reset_window(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    evt_valid = 1'b0;
    repeat (length) @(negedge clk);
    event_count = 0;
    sent = 0;
    check_event = 0;
    check_place = 0;
    done_count = 0;
    rst_n = 1'b1;
  endtask

  int seed;
  int interval;
  int expected_interval;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("lsh_window_tb: LANES %0d seed %0d", LANES, seed);

    event_count = 0;
    reset_window(16);

    // Directed cases
    add_event(20, 1, 3);
    add_event(1, 0, 0);
    add_event(2, 0, 0);
    add_event(12, 0, 0);
    add_event(13, 1, 0);
    add_event(25, 2, 5);
    add_event(256, 3, 0);
    add_event(3, 4, 40);
    add_event(60, 6, 0);
    for (int e = 0; e < 12; e++) begin
      add_event($urandom_range(256, 30), 5, 0);
    end
    send_events(21);
    wait_idle();

    // Random traffic
    for (int e = 0; e < 40; e++) begin
      add_event(($urandom_range(3, 0) == 0) ? 256 : $urandom_range(256, 1), $urandom_range(6, 0),
                ($urandom_range(1, 0) == 1) ? 0 : $urandom_range(60, 0));
    end
    send_events(40);
    wait_idle();

    // Reset in mid-traffic, then an event in the first cycle after it
    reset_window(16);
    for (int e = 0; e < 3; e++) begin
      add_event(256, 0, 0);
    end
    fork
      send_events(3);
    join_none
    repeat (500 + $urandom_range(300, 0)) @(posedge clk);
    disable fork;
    reset_window(16);
    add_event(40, 1, 0);
    add_event(100, 0, 0);
    send_events(2);
    wait_idle();

    // Sustained full events
    reset_window(16);
    for (int e = 0; e < 8; e++) begin
      add_event(256, 4, 0);
    end
    send_events(8);
    wait_idle();
    expected_interval = 256 * CYCLES;
    for (int e = 2; e < 8; e++) begin
      interval = int'(done_cycle[e] - done_cycle[e-1]);
      if (interval != expected_interval) begin
        errors++;
        $display("ERROR event %0d took %0d cycles, expected %0d", e, interval, expected_interval);
      end
    end
    $display("FIGURE window_cycles_per_event %0d", done_cycle[7] - done_cycle[6]);

    if (check_event != event_count) begin
      errors++;
      $display("ERROR %0d of %0d events finished", check_event, event_count);
    end
    $display("lists checked %0d", lists_checked);
    if (errors == 0) begin
      $display("PASS lsh_window_tb LANES %0d", LANES);
      $finish;
    end else begin
      $display("FAIL lsh_window_tb LANES %0d: %0d errors", LANES, errors);
      $fatal(1);
    end
  end

  initial begin
    #2000000;
    $display("FAIL lsh_window_tb: timeout");
    $fatal(1);
  end

endmodule
