// ============================================================================
// lsh_builder_tb.sv
// Self-checking top-level testbench of the graph builder
// ============================================================================

`timescale 1ns/1ps

module lsh_builder_tb;

  `include "lsh_builder_tb_model.svh"

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam int  RING_BITS            = 236;
  localparam int  CORE_RESET_CYCLES    = 16;
  localparam int  RING_RESET_CYCLES    = 4;
  localparam int  READY_AFTER_RESET    = 16;
  localparam int  CAPTURE_WAIT         = 6;
  localparam int  STALL_LIMIT          = 6000;
  localparam int  ERROR_LIMIT          = 12;
  localparam real RING_PHASE           = 7.319;
  localparam real RING_INPUT_DELAY     = 3.0;

  // Bounds in clk cycles that the crossings allow with room to spare. An event
  // whose first hit is taken COMMIT_MARGIN cycles after a commit edge must use
  // the new configuration. An event that enters an idle design starts its
  // arrival within ARRIVAL_LATENCY cycles of its first hit. The status snapshot
  // is taken within CAPTURE_LATENCY cycles of the request edge.
  localparam int  COMMIT_MARGIN        = 16;
  localparam int  ARRIVAL_LATENCY      = 16;
  localparam int  CAPTURE_LATENCY      = 12;

  localparam int  STYLE_WIDE           = 0;
  localparam int  STYLE_NARROW         = 1;
  localparam int  STYLE_CLUSTER        = 2;
  localparam int  STYLE_TINY           = 3;

  localparam int  READY_ALWAYS         = 0;
  localparam int  READY_RANDOM         = 1;
  localparam int  READY_BURSTS         = 2;
  localparam int  READY_STALLS         = 3;
  localparam int  READY_MIXED          = 4;

  // Parked in the status field between captures, and unlike any real count
  localparam logic [39:0] STATUS_FILL  = 40'h5A_C3A5_96F0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         hit_valid   = 1'b0;
  logic         hit_last    = 1'b0;
  logic [39:0]  hit_data    = '0;
  logic         adj_ready   = 1'b0;
  wire          hit_ready;
  wire          adj_valid;
  wire [135:0]  adj_data;
  logic         ring_clk    = 1'b0;
  logic         ring_rst_n  = 1'b0;
  logic         ring_in     = 1'b0;
  logic         ring_shift  = 1'b0;
  logic         ring_update = 1'b0;
  wire          ring_out;
  logic         scan_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
  wire  [19:0]  scan_out;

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
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real clk_period  = 0.89286;
  real ring_period = 20.0;

  // Edges are placed from absolute times so that rounding to the time
  // precision does not accumulate into a slower clock.
  initial begin : core_clock
    longint edge_number;
    real    half;
    edge_number = 0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.89286;
    half = clk_period / 2.0;
    forever begin
      edge_number++;
      #(edge_number * half - $realtime);
      clk = ~clk;
    end
  end

  // The case run may shorten the ring period (+ring_ns) because it loads
  // every event's configuration through the 236-bit chain.
  initial begin : ring_clock
    longint edge_number;
    edge_number = 0;
    if (!$value$plusargs("ring_ns=%f", ring_period))
      ring_period = 20.0;
    #(RING_PHASE);
    forever begin
      ring_clk = ~ring_clk;
      edge_number++;
      #(RING_PHASE + edge_number * ring_period / 2.0 - $realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Run state and reporting
  // --------------------------------------------------------------------------

  string  test_name   = "workload";
  int     seed        = 1;
  int     errors      = 0;
  longint cycle       = 0;
  longint run_cycles  = 0;
  bit     verbose     = 1'b0;
  int     lanes       = 3;

  // Counted by the merge event queue check
  int     queue_checks = 0;
  longint queue_pairs  = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("ERROR [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
    $fatal(1, "BENCH FAIL");
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // A private generator gives every simulator the same stimulus.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  class lsh_event;
    int           number;
    int           size;
    logic [39:0]  hit [256];
    bit           last_marked;
    bit           protocol_error;
    int           gap_percent;
    int           gap_max;
    int           required_version;
    bit           entered_idle;
    bit           has_expected;
    logic [135:0] expected [256];
    logic [135:0] mask [256];
    int           accepted;
    longint       first_accept_cycle;
    longint       last_accept_cycle;
    realtime      first_accept_time;
    int           received;
    logic [135:0] word [256];
    longint       first_word_cycle;
    longint       last_word_cycle;
    realtime      first_word_time;
    bit           dropped;
    bit           done;
    int           version_used;

    function new();
      size               = 0;
      last_marked        = 1'b1;
      protocol_error     = 1'b0;
      gap_percent        = 0;
      gap_max            = 1;
      required_version   = -1;
      entered_idle       = 1'b0;
      has_expected       = 1'b0;
      accepted           = 0;
      received           = 0;
      dropped            = 1'b0;
      done               = 1'b0;
      version_used       = -1;
      first_accept_cycle = -1;
      last_accept_cycle  = -1;
      first_word_cycle   = -1;
      last_word_cycle    = -1;
      first_accept_time  = 0.0;
      first_word_time    = 0.0;
    endfunction
  endclass

  lsh_event send_queue   [$];
  lsh_event flight_queue [$];
  longint   completion_cycles [$];

  int events_created  = 0;
  int events_checked  = 0;
  int events_dropped  = 0;
  int words_taken     = 0;
  bit driver_busy     = 1'b0;

  int cluster_center [8][4];

  function automatic logic [7:0] clamp_coordinate(int value);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  function automatic logic [31:0] random_coordinates(int style);
    logic [31:0] coord;
    int          cluster;
    cluster = random_range(0, 7);
    for (int c = 0; c < 4; c++)
      case (style)
        STYLE_WIDE:    coord[8*c +: 8] = random_word() & 8'hFF;
        STYLE_NARROW:  coord[8*c +: 8] = clamp_coordinate(random_range(-16, 15));
        STYLE_TINY:    coord[8*c +: 8] = clamp_coordinate(random_range(-2, 2));
        default:       coord[8*c +: 8] = clamp_coordinate(cluster_center[cluster][c] + random_range(-7, 7));
      endcase
    return coord;
  endfunction

  function automatic bit ids_form_permutation(lsh_event ev);
    bit seen [256];
    for (int i = 0; i < 256; i++)
      seen[i] = 1'b0;
    for (int i = 0; i < ev.size; i++) begin
      int id;
      id = int'(ev.hit[i][39:32]);
      if (id >= ev.size || seen[id])
        return 1'b0;
      seen[id] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic lsh_event new_event(int size, int style);
    lsh_event ev;
    int       order [256];
    ev = new();
    ev.number = events_created;
    ev.size   = size;
    events_created++;

    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 4; c++)
        cluster_center[k][c] = random_range(-110, 110);

    for (int i = 0; i < size; i++)
      order[i] = i;
    for (int i = size - 1; i > 0; i--) begin
      int j;
      int swap;
      j        = random_range(0, i);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    for (int i = 0; i < size; i++)
      ev.hit[i] = {order[i][7:0], random_coordinates(style)};
    return ev;
  endfunction

  function automatic void mark_protocol_error(lsh_event ev);
    ev.protocol_error = !ids_form_permutation(ev);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration versions seen by the core
  // --------------------------------------------------------------------------

  // Version 0 holds the defaults, and every commit or ring reset adds one
  config_t version_config [$];
  realtime version_time   [$];
  int      version_floor  = 0;

  function automatic void add_version(config_t cfg, string reason);
    version_config.push_back(cfg);
    version_time.push_back($realtime);
    note($sformatf("configuration version %0d from %s: shift %0d", version_config.size() - 1, reason, cfg[3:0]));
  endfunction

  function automatic int current_version();
    return version_config.size() - 1;
  endfunction

  // --------------------------------------------------------------------------
  // Status history
  // --------------------------------------------------------------------------

  realtime status_time       [$];
  int      status_hits       [$];
  int      status_events     [$];
  bit      status_flag_set   [$];
  bit      status_flag_maybe [$];

  int      count_hits        = 0;
  int      count_events      = 0;
  bit      flag_set          = 1'b0;
  bit      flag_maybe        = 1'b0;

  function automatic void record_status();
    status_time.push_back($realtime);
    status_hits.push_back(count_hits);
    status_events.push_back(count_events);
    status_flag_set.push_back(flag_set);
    status_flag_maybe.push_back(flag_maybe);
  endfunction

  // The captured word must equal the counts of one clk cycle shortly after the
  // request edge, which the two-flop synchronizer delays by a few cycles
  function automatic void check_status(logic [39:0] status, realtime request_time);
    realtime window_start;
    realtime window_end;
    bit      matched;
    int      hits;
    int      events;
    bit      flag;
    hits         = int'(status[38:16]);
    events       = int'(status[15:0]);
    flag         = status[39];
    window_start = request_time;
    window_end   = request_time + CAPTURE_LATENCY * clk_period;
    matched      = 1'b0;
    for (int i = 0; i < status_time.size(); i++) begin
      realtime state_end;
      state_end = (i + 1 < status_time.size()) ? status_time[i+1] : $realtime;
      if (state_end >= window_start && status_time[i] <= window_end)
        if ((status_hits[i] & 32'h7F_FFFF) == hits && (status_events[i] & 32'hFFFF) == events &&
            (flag ? status_flag_maybe[i] : !status_flag_set[i]))
          matched = 1'b1;
    end
    if (matched)
      note($sformatf("status read back: %0d events, %0d hits, protocol error %0d", events, hits, flag));
    else
      fail($sformatf("status %0d events, %0d hits, flag %0d matches no state around the capture (now %0d events, %0d hits)",
                     events, hits, flag, count_events, count_hits));
  endfunction

  // --------------------------------------------------------------------------
  // Adjacency checks
  // --------------------------------------------------------------------------

  logic [135:0] model_word [256];

  function automatic void model_event(lsh_event ev, config_t cfg);
    for (int i = 0; i < ev.size; i++)
      model_coord[ev.hit[i][39:32]] = ev.hit[i][31:0];
    for (int t = 0; t < 4; t++)
      model_tile(ev.size, t, cfg);
    for (int h = 0; h < ev.size; h++)
      model_word[h] = model_merge(h);
  endfunction

  function automatic string entry_text(logic [135:0] word);
    string text;
    text = $sformatf("own %0d:", word[7:0]);
    for (int k = 0; k < 8; k++)
      text = {text, $sformatf(" (%0d,%0d)", word[16*k + 16 +: 8], word[16*k + 8 +: 8])};
    return text;
  endfunction

  // Shape rules that hold for any configuration
  function automatic void check_shape(lsh_event ev, int index);
    logic [135:0] word;
    logic [7:0]   own;
    bit           empty_seen;
    logic [15:0]  previous;
    bit           seen [256];
    word       = ev.word[index];
    own        = word[7:0];
    empty_seen = 1'b0;
    previous   = '0;
    for (int i = 0; i < 256; i++)
      seen[i] = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] code;
      logic [7:0] id;
      code = word[16*k + 16 +: 8];
      id   = word[16*k + 8 +: 8];
      if (id == own) begin
        if (code != 8'hFF)
          fail($sformatf("event %0d hit %0d entry %0d: own ID with code %0d", ev.number, own, k, code));
        empty_seen = 1'b1;
      end
      else begin
        if (empty_seen)
          fail($sformatf("event %0d hit %0d entry %0d: neighbor after an empty entry", ev.number, own, k));
        if (int'(id) >= ev.size)
          fail($sformatf("event %0d hit %0d entry %0d: ID %0d outside the event", ev.number, own, k, id));
        if (seen[id])
          fail($sformatf("event %0d hit %0d: ID %0d repeated (%s)", ev.number, own, id, entry_text(word)));
        if (k > 0 && {code, id} <= previous)
          fail($sformatf("event %0d hit %0d: entries out of key order (%s)", ev.number, own, entry_text(word)));
        seen[id] = 1'b1;
        previous = {code, id};
      end
    end
  endfunction

  function automatic int first_mismatch(lsh_event ev);
    for (int h = 0; h < ev.size; h++)
      if (ev.word[h] !== model_word[h])
        return h;
    return -1;
  endfunction

  function automatic void check_event(lsh_event ev);
    int low;
    int high;
    int chosen;

    events_checked++;
    if (verbose)
      note($sformatf("event %0d: %0d hits, first hit at cycle %0d, last at %0d, words from %0d to %0d",
                     ev.number, ev.size, ev.first_accept_cycle, ev.last_accept_cycle, ev.first_word_cycle,
                     ev.last_word_cycle));
    if (ev.protocol_error)
      return;
    for (int h = 0; h < ev.size; h++)
      check_shape(ev, h);

    // Expected words from a case file
    if (ev.has_expected) begin
      for (int h = 0; h < ev.size; h++)
        if (((ev.word[h] ^ ev.expected[h]) & ev.mask[h]) != '0 || $isunknown(ev.word[h] & ev.mask[h])) begin
          fail($sformatf("event %0d word %0d: got %s", ev.number, h, entry_text(ev.word[h])));
          fail($sformatf("event %0d word %0d: expected %s", ev.number, h, entry_text(ev.expected[h])));
          break;
        end
    end

    // Configuration range allowed by the commit times. An event that enters an
    // idle design starts its arrival within a few cycles of its first hit.
    low  = 0;
    high = 0;
    for (int v = 0; v < version_time.size(); v++) begin
      if (version_time[v] + COMMIT_MARGIN * clk_period <= ev.first_accept_time)
        low = v;
      if (version_time[v] < ev.first_word_time &&
          (!ev.entered_idle || version_time[v] < ev.first_accept_time + ARRIVAL_LATENCY * clk_period))
        high = v;
    end
    if (ev.required_version >= 0) begin
      low  = ev.required_version;
      high = ev.required_version;
    end
    if (low < version_floor)
      low = version_floor;
    if (low > high) begin
      fail($sformatf("event %0d: configuration %0d already in use, later than the event allows (%0d)",
                     ev.number, version_floor, high));
      return;
    end

    chosen = -1;
    for (int v = low; v <= high && chosen < 0; v++) begin
      model_event(ev, version_config[v]);
      if (first_mismatch(ev) < 0)
        chosen = v;
    end

    if (chosen >= 0) begin
      ev.version_used = chosen;
      version_floor   = chosen;
      if (high > low)
        note($sformatf("event %0d (%0d hits) matches configuration %0d of %0d..%0d",
                       ev.number, ev.size, chosen, low, high));
      if (ev.has_expected)
        for (int h = 0; h < ev.size; h++)
          if ((model_word[h] ^ ev.expected[h]) & ev.mask[h])
            fail($sformatf("event %0d word %0d: testbench model and case file differ", ev.number, h));
    end
    else
      for (int v = low; v <= high; v++) begin
        int h;
        model_event(ev, version_config[v]);
        h = first_mismatch(ev);
        fail($sformatf("event %0d (%0d hits) against configuration %0d: word %0d differs", ev.number, ev.size, v, h));
        note($sformatf("  got      %s", entry_text(ev.word[h])));
        note($sformatf("  expected %s", entry_text(model_word[h])));
      end
  endfunction

  // --------------------------------------------------------------------------
  // Core clock monitor
  // --------------------------------------------------------------------------

  int     ready_mode      = READY_ALWAYS;
  int     ready_percent   = 50;
  int     burst_left      = 0;
  bit     burst_value     = 1'b1;
  int     mixed_left      = 0;
  int     mixed_mode      = READY_ALWAYS;
  longint drop_start      = -1;
  int     drop_length     = 0;

  bit           core_active       = 1'b0;
  int           low_edges         = 0;
  longint       release_cycle     = -1;
  bit           hold_pending      = 1'b0;
  logic [135:0] hold_data         = '0;
  longint       progress_cycle    = 0;
  int           core_resets       = 0;

  function automatic bit ready_for(longint next_cycle);
    int mode;
    if (next_cycle >= drop_start && next_cycle < drop_start + drop_length)
      return 1'b0;
    mode = ready_mode;
    if (mode == READY_MIXED) begin
      if (mixed_left == 0) begin
        mixed_mode = random_range(0, 3);
        mixed_left = random_range(50, 400);
        ready_percent = random_range(10, 90);
      end
      mixed_left--;
      mode = mixed_mode;
    end
    case (mode)
      READY_RANDOM:
        return random_percent(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_value = !burst_value;
          burst_left  = burst_value ? random_range(1, 40) : random_range(1, 24);
        end
        burst_left--;
        return burst_value;
      end
      READY_STALLS: begin
        if (burst_left == 0) begin
          burst_value = !burst_value;
          burst_left  = burst_value ? random_range(1, 30) : random_range(50, 400);
        end
        burst_left--;
        return burst_value;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic void drop_events_for_reset();
    foreach (flight_queue[i]) begin
      flight_queue[i].dropped = 1'b1;
      events_dropped++;
    end
    flight_queue.delete();
    count_hits   = 0;
    count_events = 0;
    flag_set     = 1'b0;
    flag_maybe   = 1'b0;
    record_status();
    core_resets++;
  endfunction

  function automatic void take_word(logic [135:0] word);
    lsh_event ev;
    int       index;
    progress_cycle = cycle;
    if (flight_queue.size() == 0) begin
      fail($sformatf("adjacency word with no event in flight: %s", entry_text(word)));
      return;
    end
    ev    = flight_queue[0];
    index = ev.received;
    if (word[7:0] !== index[7:0])
      fail($sformatf("event %0d: word %0d carries own ID %0d", ev.number, index, word[7:0]));
    if (index == 0) begin
      ev.first_word_cycle = cycle;
      ev.first_word_time  = $realtime;
    end
    ev.word[index] = word;
    ev.received++;
    words_taken++;
    count_hits++;
    if (ev.received == ev.size) begin
      ev.last_word_cycle = cycle;
      ev.done            = 1'b1;
      void'(flight_queue.pop_front());
      completion_cycles.push_back(cycle);
      count_events++;
      if (ev.protocol_error)
        flag_set = 1'b1;
      check_event(ev);
    end
    record_status();
  endfunction

  // Consecutive edges with rst_n low before the current one
  always @(posedge clk)
    low_edges <= rst_n ? 0 : low_edges + 1;

  // The core reset acts from the second edge with rst_n low. Words taken at
  // the first two such edges are delivered, and then every event in flight
  // is dropped.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (low_edges >= 2) begin
      if (hit_ready !== 1'b0)
        fail("hit_ready not low after the second clk edge with rst_n low");
      if (adj_valid !== 1'b0)
        fail("adj_valid not low after the second clk edge with rst_n low");
    end
    else if (core_active && ($isunknown(hit_ready) || $isunknown(adj_valid)))
      fail("hit_ready or adj_valid unknown after reset");

    // Words offered and not taken must hold, once a reset has acted
    if (core_active && low_edges < 2 && hold_pending && (adj_valid !== 1'b1 || adj_data !== hold_data))
      fail("adjacency word withdrawn or changed before it was taken");
    hold_pending = core_active && (adj_valid === 1'b1) && !adj_ready;
    hold_data    = adj_data;

    if (!rst_n) begin
      if (low_edges < 2 && core_active && adj_valid === 1'b1 && adj_ready)
        take_word(adj_data);
      if (low_edges == 1)
        drop_events_for_reset();
      release_cycle = -1;
    end
    else begin
      if (low_edges > 0) begin
        release_cycle = cycle;
        core_active   = 1'b1;
      end
      if (release_cycle >= 0) begin
        if (hit_ready === 1'b1)
          release_cycle = -1;
        else if (cycle - release_cycle > READY_AFTER_RESET) begin
          fail($sformatf("hit_ready still low %0d cycles after rst_n rose", cycle - release_cycle));
          release_cycle = -1;
        end
      end
      if (adj_valid === 1'b1 && adj_ready)
        take_word(adj_data);
    end

    if ((flight_queue.size() > 0 || driver_busy) && cycle - progress_cycle > STALL_LIMIT)
      abort($sformatf("no progress for %0d cycles with %0d events in flight", STALL_LIMIT, flight_queue.size()));
    if (flight_queue.size() == 0 && !driver_busy)
      progress_cycle = cycle;

    adj_ready <= ready_for(cycle + 1);
  end

  // --------------------------------------------------------------------------
  // Hit driver
  // --------------------------------------------------------------------------

  // Inputs change on the falling edge. A hit offered before a reset stays
  // offered through it, and an event that had hits taken is abandoned, also
  // when the hit went in at one of the two edges before the reset acts.
  task automatic drive_event(lsh_event ev);
    for (int i = 0; i < ev.size; i++) begin
      if (i > 0)
        @(negedge clk);
      if (i > 0 && ev.gap_percent > 0 && random_percent(ev.gap_percent)) begin
        hit_valid = 1'b0;
        hit_last  = 1'b0;
        repeat (random_range(1, ev.gap_max))
          @(negedge clk);
      end
      if (ev.dropped)
        return;
      hit_valid = 1'b1;
      hit_last  = (i == ev.size - 1) && ev.last_marked;
      hit_data  = ev.hit[i];
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          if (low_edges < 2 && hit_ready === 1'b1)
            ev.accepted++;
          if (ev.accepted > 0) begin
            ev.dropped = 1'b1;
            return;
          end
        end
        else if (hit_ready === 1'b1)
          break;
      end
      if (i == 0) begin
        ev.entered_idle       = (flight_queue.size() == 0);
        ev.first_accept_cycle = cycle;
        ev.first_accept_time  = $realtime;
        flight_queue.push_back(ev);
        if (ev.protocol_error) begin
          flag_maybe = 1'b1;
          record_status();
        end
      end
      ev.accepted          = i + 1;
      ev.last_accept_cycle = cycle;
      progress_cycle       = cycle;
    end
  endtask

  initial begin : hit_driver
    lsh_event ev;
    forever begin
      @(negedge clk);
      if (send_queue.size() > 0) begin
        ev          = send_queue.pop_front();
        driver_busy = 1'b1;
        drive_event(ev);
        driver_busy = 1'b0;
      end
      else begin
        hit_valid = 1'b0;
        hit_last  = 1'b0;
      end
    end
  end

  task automatic send(lsh_event ev);
    send_queue.push_back(ev);
  endtask

  task automatic send_exact(lsh_event ev);
    ev.required_version = current_version();
    send_queue.push_back(ev);
  endtask

  task automatic wait_idle(int quiet);
    while (send_queue.size() > 0 || driver_busy || flight_queue.size() > 0)
      @(posedge clk);
    repeat (quiet)
      @(posedge clk);
  endtask

  task automatic wait_first_word(lsh_event ev);
    while (ev.received == 0 && !ev.dropped && !ev.done)
      @(posedge clk);
  endtask

  task automatic wait_first_accept(lsh_event ev);
    while (ev.accepted == 0 && !ev.dropped)
      @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Configuration ring: reference chain
  // --------------------------------------------------------------------------

  logic [235:0] ring_value        = '0;
  logic [235:0] ring_known        = '0;
  int           ring_origin [236];
  logic [39:0]  status_bits       = '0;
  logic [39:0]  status_seen       = '0;
  realtime      capture_time      = 0.0;
  bit           capture_open      = 1'b0;
  bit           ring_in_reset     = 1'b1;
  int           ring_age          = 0;
  longint       ring_edges        = 0;
  longint       last_commit_edge  = -100;
  int           captures_checked  = 0;
  int           captures_requested   = 0;

  function automatic config_t ring_config(logic [235:0] image);
    return make_config(image[235:232], image[191:144], image[143:96], image[95:48], image[47:0]);
  endfunction

  function automatic logic [235:0] ring_image(config_t cfg, logic [39:0] fill);
    return {config_shift(cfg), fill, config_proj(cfg, 0), config_proj(cfg, 1), config_proj(cfg, 2), config_proj(cfg, 3)};
  endfunction

  initial
    for (int i = 0; i < RING_BITS; i++)
      ring_origin[i] = -1;

  always @(posedge ring_clk) begin
    ring_edges++;
    if (!ring_rst_n) begin
      ring_in_reset = 1'b1;
      ring_known    = '0;
      capture_open  = 1'b0;
    end
    else begin
      if (ring_in_reset) begin
        ring_in_reset = 1'b0;
        ring_age      = 0;
        ring_value    = '0;
        ring_known    = '1;
        for (int i = 0; i < RING_BITS; i++)
          ring_origin[i] = -1;
      end
      ring_age++;

      // The first three edges after the reset are ignored
      if (ring_age > 3) begin
        if (ring_shift && !ring_update) begin
          if (ring_origin[0] >= 0) begin
            status_bits[ring_origin[0]] = ring_out;
            status_seen[ring_origin[0]] = 1'b1;
            if (capture_open && status_seen == '1) begin
              capture_open = 1'b0;
              captures_checked++;
              check_status(status_bits, capture_time);
            end
          end
          ring_value = {ring_in, ring_value[235:1]};
          ring_known = {1'b1, ring_known[235:1]};
          for (int i = 0; i < RING_BITS - 1; i++)
            ring_origin[i] = ring_origin[i+1];
          ring_origin[RING_BITS-1] = -1;
        end
        else if (ring_update && !ring_shift) begin
          if (ring_edges - 1 - last_commit_edge < 2)
            fail("testbench sent commits closer than 2 ring_clk cycles");
          if (ring_known[235:232] != '1 || ring_known[191:0] != '1)
            fail("commit of a ring image that the testbench does not know");
          last_commit_edge = ring_edges - 1;
          add_version(ring_config(ring_value), "commit");
        end
        else if (ring_update && ring_shift) begin
          ring_known[231:192] = '0;
          for (int s = 0; s < 40; s++)
            ring_origin[192 + s] = s;
          status_seen  = '0;
          capture_open = 1'b1;
          capture_time = $realtime;
        end
      end
    end
  end

  // ring_out is the register R[0]
  always @(negedge ring_clk)
    if (ring_rst_n && !ring_in_reset) begin
      if ($isunknown(ring_out))
        fail("ring_out unknown after ring reset");
      else if (ring_known[0] && ring_out !== ring_value[0])
        fail($sformatf("ring_out %0d, chain bit R[0] should be %0d", ring_out, ring_value[0]));
    end

  // --------------------------------------------------------------------------
  // Configuration ring: host operations
  // --------------------------------------------------------------------------

  // Ring inputs change shortly after the rising edge, inside their input budget
  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_INPUT_DELAY);
  endtask

  task automatic ring_idle(int count);
    repeat (count) begin
      ring_step();
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_in     = 1'b0;
    end
  endtask

  task automatic ring_shift_bits(logic [235:0] bits, int count);
    for (int i = 0; i < count; i++) begin
      ring_step();
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_in     = bits[i];
    end
    ring_idle(1);
  endtask

  // Commit on the edge right after the last shift
  task automatic ring_shift_commit(logic [235:0] bits, int count);
    for (int i = 0; i < count; i++) begin
      ring_step();
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_in     = bits[i];
    end
    ring_step();
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    ring_in     = 1'b0;
    ring_idle(1);
  endtask

  task automatic ring_load(logic [235:0] image);
    ring_shift_bits(image, RING_BITS);
  endtask

  task automatic ring_commit_at(longint edge_index);
    while (ring_edges < edge_index) begin
      ring_step();
      ring_shift  = 1'b0;
      ring_update = 1'b0;
    end
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
  endtask

  task automatic ring_commit();
    ring_step();
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    ring_commit_at(last_commit_edge + 2 > ring_edges ? last_commit_edge + 2 : ring_edges);
  endtask

  task automatic ring_capture_at(longint edge_index);
    while (ring_edges < edge_index) begin
      ring_step();
      ring_shift  = 1'b0;
      ring_update = 1'b0;
    end
    ring_update = 1'b1;
    ring_shift  = 1'b1;
    captures_requested++;
    ring_idle(CAPTURE_WAIT);
  endtask

  task automatic ring_capture();
    ring_step();
    ring_capture_at(ring_edges);
  endtask

  // Reading the status back also loads the next image
  task automatic ring_read_status(config_t cfg);
    ring_load(ring_image(cfg, STATUS_FILL));
    if (capture_open)
      fail("status word not complete after read back");
  endtask

  task automatic ring_wait_usable();
    while (ring_in_reset || ring_age < 2)
      ring_step();
  endtask

  function automatic longint ring_edge_after(realtime moment);
    longint edge_index;
    edge_index = longint'((moment - RING_PHASE) / ring_period) + 1;
    while (RING_PHASE + edge_index * ring_period < moment)
      edge_index++;
    return edge_index;
  endfunction

  function automatic realtime ring_edge_time(longint edge_index);
    return RING_PHASE + edge_index * ring_period;
  endfunction

  function automatic config_t random_config(int shift);
    logic [47:0] proj [4];
    for (int t = 0; t < 4; t++)
      proj[t] = {random_word(), random_word()};
    return make_config(shift[3:0], proj[0], proj[1], proj[2], proj[3]);
  endfunction

  task automatic load_and_commit(config_t cfg);
    ring_shift_commit(ring_image(cfg, STATUS_FILL), RING_BITS);
    @(posedge clk);
    repeat (COMMIT_MARGIN)
      @(posedge clk);
  endtask

  // A short shift gives a new configuration cheaply: every field moves by the
  // count and the new bits enter the shift field.
  task automatic shift_and_commit(int count);
    ring_shift_commit({random_word(), random_word(), random_word(), random_word(), random_word(),
                       random_word(), random_word(), random_word()}, count);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic core_reset_pulse(int cycles);
    rst_n = 1'b0;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  // Asserted at any time, released inside the ring input budget
  task automatic ring_reset_pulse(int cycles);
    ring_rst_n = 1'b0;
    add_version('0, "ring reset");
    #(cycles * ring_period);
    ring_step();
    ring_rst_n = 1'b1;
  endtask

  // Between two clk edges, away from both
  task automatic to_mid_cycle();
    @(posedge clk);
    #(0.37 * clk_period);
  endtask

  task automatic start_resets();
    fork
      begin
        #((CORE_RESET_CYCLES + 0.1) * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * ring_period);
        ring_step();
        ring_rst_n = 1'b1;
      end
    join
    ring_wait_usable();
    for (int i = 0; i < 200 && hit_ready !== 1'b1; i++)
      @(posedge clk);
    if (hit_ready !== 1'b1)
      abort("hit_ready never rose after the first reset");
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    longint  interval;
    longint  worst;
    int      count;
    int      first;
    string   text;

    load_and_commit(random_config(5));
    $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    count = 8;
    first = completion_cycles.size();
    for (int e = 0; e < count; e++)
      send(new_event(256, STYLE_CLUSTER));
    wait_idle(4);
    $display("FIGURE traffic_end_ns %0d", longint'($realtime));

    worst = 0;
    text  = "";
    for (int e = first + 1; e < completion_cycles.size(); e++) begin
      interval = completion_cycles[e] - completion_cycles[e-1];
      text     = {text, $sformatf(" %0d", interval)};
      if (e >= first + 2 && interval > worst)
        worst = interval;
    end
    note({"cycles between the last words of consecutive events:", text});
    if (completion_cycles.size() - first != count)
      fail("workload events missing");
    // The lane count cannot be read from the design, so it comes from +lanes
    if (worst < 3072 / lanes)
      fail($sformatf("%0d cycles per event is faster than %0d lanes allow", worst, lanes));
    $display("FIGURE cycles_per_event %0d", worst);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // --------------------------------------------------------------------------
  // Run: random traffic
  // --------------------------------------------------------------------------

  function automatic lsh_event random_event();
    lsh_event ev;
    int       size;
    int       pick;
    pick = random_range(0, 9);
    if (pick < 3)
      size = random_range(1, 16);
    else if (pick < 6)
      size = random_range(17, 128);
    else if (pick < 8)
      size = random_range(129, 255);
    else
      size = 256;
    ev = new_event(size, random_range(0, 3));
    if (size == 256)
      ev.last_marked = random_percent(50);
    case (random_range(0, 3))
      0:       ev.gap_percent = 0;
      1:       ev.gap_percent = 5;
      2:       ev.gap_percent = 30;
      default: ev.gap_percent = 80;
    endcase
    ev.gap_max = random_range(1, 12);
    return ev;
  endfunction

  task automatic random_traffic(int count);
    int bad;
    bad = random_range(0, count - 1);
    for (int e = 0; e < count; e++) begin
      lsh_event ev;
      ev = random_event();
      if (e == bad && ev.size > 2) begin
        ev.hit[1][39:32] = ev.hit[0][39:32];
        mark_protocol_error(ev);
      end
      send(ev);
    end
    wait_idle(4);
  endtask

  // adj_ready low for 1, 2, 3 and 20 cycles starting at each cycle of an
  // event's output and of the change to the next event
  task automatic backpressure_sweep(int size);
    lsh_event first;
    lsh_event second;
    longint   start;
    int       first_offset;
    int       last_offset;
    int       next_offset;

    ready_mode = READY_ALWAYS;
    @(posedge clk);
    start  = cycle;
    first  = new_event(size, STYLE_NARROW);
    second = new_event(size, STYLE_NARROW);
    send(first);
    send(second);
    wait_idle(2);
    first_offset = int'(first.first_word_cycle - start) - 8;
    last_offset  = int'(first.last_word_cycle - start) + 4;
    next_offset  = int'(second.first_word_cycle - start) - 4;
    note($sformatf("backpressure sweep: drops from cycle %0d to %0d and from %0d to %0d after the launch",
                   first_offset, last_offset, next_offset, next_offset + 8));

    for (int pass = 0; pass < 4; pass++) begin
      int length;
      length = (pass == 3) ? 20 : pass + 1;
      for (int offset = first_offset; offset <= next_offset + 8; offset++) begin
        if (offset > last_offset && offset < next_offset)
          continue;
        @(posedge clk);
        start       = cycle;
        drop_start  = start + offset;
        drop_length = length;
        send(new_event(size, STYLE_NARROW));
        send(new_event(size, STYLE_NARROW));
        wait_idle(1);
        while (cycle < drop_start + drop_length)
          @(posedge clk);
      end
    end
    drop_start  = -1;
    drop_length = 0;
  endtask

  // Many short events pile up behind a long stall of adj_ready
  task automatic short_events_in_stall(int count, int largest, int stall);
    @(posedge clk);
    drop_start  = cycle + 2;
    drop_length = stall;
    for (int e = 0; e < count; e++)
      send(new_event(random_range(1, largest), STYLE_NARROW));
    wait_idle(1);
    drop_start  = -1;
    drop_length = 0;
  endtask

  task automatic run_random(int count, bit sweep);
    load_and_commit(random_config(random_range(0, 6)));
    ready_mode = READY_MIXED;
    random_traffic(count);
    ready_mode = READY_ALWAYS;
    short_events_in_stall(16, 1, 500);
    short_events_in_stall(24, 3, 700);
    if (sweep)
      backpressure_sweep(16);
  endtask

  // --------------------------------------------------------------------------
  // Run: directed cases
  // --------------------------------------------------------------------------

  // Commit for the next event only once the previous one has started its arrival
  task automatic commit_after(lsh_event previous);
    if (previous != null)
      wait_first_word(previous);
    ring_commit();
    @(posedge clk);
    repeat (COMMIT_MARGIN)
      @(posedge clk);
  endtask

  // Hit 0 of the five-hit line sees hits 3, 1, 4 and 2 at growing distance,
  // all at code 255, so its word must list 1, 2, 3, 4 and four empty entries.
  task automatic check_line_case(lsh_event ev);
    logic [135:0] expected;
    wait_idle(1);
    expected = {{4{8'hFF, 8'h00}}, 8'hFF, 8'h04, 8'hFF, 8'h03, 8'hFF, 8'h02, 8'hFF, 8'h01, 8'h00};
    if (ev.word[0] !== expected)
      fail($sformatf("five-hit line: hit 0 gives %s", entry_text(ev.word[0])));
  endtask

  // Case files: hits {7'b0, last, hit}, five configuration lines per event,
  // expected words and compare masks in output order.
  localparam int CASE_LINES = 4096;

  logic [47:0]  case_hits  [CASE_LINES];
  logic [47:0]  case_cfg   [CASE_LINES];
  logic [135:0] case_adj   [CASE_LINES];
  logic [135:0] case_mask  [CASE_LINES];
  lsh_event     case_previous;
  lsh_event     case_first;

  // The case files are read from tests/cases/ of the working folder, or from
  // the folder that +case_dir= gives.
  string case_dir = "tests/cases/";

  task automatic run_case_file(string name);
    string    prefix;
    int       line;
    int       word;
    int       count;
    lsh_event ev;

    prefix = {case_dir, name};
    for (int i = 0; i < CASE_LINES; i++) begin
      case_hits[i] = '1;
      case_cfg[i]  = '0;
      case_adj[i]  = '0;
      case_mask[i] = '0;
    end
    $readmemh({prefix, ".hits.hex"}, case_hits);
    $readmemh({prefix, ".cfg.hex"}, case_cfg);
    $readmemh({prefix, ".adj.hex"}, case_adj);
    $readmemh({prefix, ".mask.hex"}, case_mask);

    line  = 0;
    word  = 0;
    count = 0;
    while (line < CASE_LINES && case_hits[line][47:41] == '0) begin
      config_t cfg;
      ev = new();
      ev.number = events_created;
      events_created++;
      while (ev.size < 256 && line < CASE_LINES && case_hits[line][47:41] == '0) begin
        ev.hit[ev.size] = case_hits[line][39:0];
        ev.size++;
        line++;
        if (case_hits[line-1][40])
          break;
      end
      ev.last_marked  = case_hits[line-1][40];
      ev.has_expected = 1'b1;
      for (int h = 0; h < ev.size; h++) begin
        ev.expected[h] = case_adj[word + h];
        ev.mask[h]     = case_mask[word + h];
        if (case_mask[word + h] == '0)
          fail($sformatf("case %s: fewer expected words than hits", name));
      end
      word = word + ev.size;
      mark_protocol_error(ev);

      cfg = make_config(case_cfg[5*count][3:0], case_cfg[5*count+1][47:0], case_cfg[5*count+2][47:0],
                        case_cfg[5*count+3][47:0], case_cfg[5*count+4][47:0]);
      if (cfg != version_config[current_version()]) begin
        ring_load(ring_image(cfg, STATUS_FILL));
        commit_after(case_previous);
        if (version_config[current_version()] != cfg)
          fail($sformatf("case %s: committed configuration differs from the file", name));
      end
      send_exact(ev);
      case_previous = ev;
      if (count == 0)
        case_first = ev;
      count++;
    end
    note($sformatf("case %s: %0d events, %0d hits", name, count, word));
    if (count == 0)
      fail($sformatf("case %s: no events read", name));
  endtask

  task automatic run_cases();
    case_previous = null;
    run_case_file("line5");
    check_line_case(case_first);
    run_case_file("single");
    run_case_file("small");
    run_case_file("ties");
    run_case_file("successor");
    run_case_file("no_last");
    run_case_file("extremes");
    run_case_file("shifts");
    run_case_file("protocol_error");
    run_case_file("config3");
    run_case_file("sustained");
    wait_idle(1);
  endtask


  // --------------------------------------------------------------------------
  // Run: configuration commits against events
  // --------------------------------------------------------------------------

  // Three events of 256, 5 and 256 hits with a commit between the first hits
  // of the last two.
  task automatic commit_between_events(int ring_delay);
    lsh_event first;
    lsh_event middle;
    lsh_event last;
    shift_and_commit(3);
    repeat (COMMIT_MARGIN + 2)
      @(posedge clk);
    ring_shift_bits({random_word(), random_word()}, 5);
    first  = new_event(256, STYLE_NARROW);
    middle = new_event(5, STYLE_NARROW);
    last   = new_event(256, STYLE_NARROW);
    send(first);
    send(middle);
    send(last);
    wait_first_accept(middle);
    ring_idle(ring_delay);
    ring_commit();
    if (last.accepted > 0)
      note("commit came after the first hit of the third event");
    wait_idle(1);
  endtask

  // Commit edges swept cycle by cycle over the arrival and sort boundary of two events
  task automatic boundary_sweep(int size);
    lsh_event first;
    lsh_event second;
    longint   launch;
    int       to_last;
    int       to_next;
    int       to_end;
    int       lowest;
    int       highest;

    @(posedge clk);
    launch = cycle;
    first  = new_event(size, STYLE_NARROW);
    second = new_event(size, STYLE_NARROW);
    send(first);
    send(second);
    wait_idle(2);
    to_last = int'(first.last_accept_cycle - launch);
    to_next = int'(second.first_accept_cycle - launch);
    to_end  = int'(second.last_accept_cycle - launch);
    note($sformatf("boundary sweep: first event ends at %0d, second runs from %0d to %0d cycles after launch",
                   to_last, to_next, to_end));

    lowest  = 1000;
    highest = -1000;
    for (int offset = -8; offset <= to_end - to_last + 8; offset++) begin
      longint  edge_index;
      realtime now;
      int      wait_cycles;
      int      seen;
      ring_shift_bits({random_word()}, 3);
      @(posedge clk);
      now         = $realtime;
      edge_index  = ring_edge_after(now + (to_end + 40) * clk_period + 2 * ring_period);
      if (edge_index < last_commit_edge + 2)
        edge_index = last_commit_edge + 2;
      wait_cycles = int'((ring_edge_time(edge_index) - now) / clk_period) - to_last - offset;
      first  = new_event(size, STYLE_NARROW);
      second = new_event(size, STYLE_NARROW);
      fork
        ring_commit_at(edge_index);
        begin
          repeat (wait_cycles)
            @(posedge clk);
          send(first);
          send(second);
        end
      join
      wait_idle(1);
      seen = int'((ring_edge_time(edge_index) - first.first_accept_time) / clk_period) -
             int'(first.last_accept_cycle - first.first_accept_cycle);
      if (seen < lowest)
        lowest = seen;
      if (seen > highest)
        highest = seen;
    end
    note($sformatf("boundary sweep covered commits from %0d to %0d cycles after the last hit", lowest, highest));
  endtask

  // Commit edges while an event streams into an idle design: it keeps the old configuration
  task automatic commit_during_arrival(int size);
    for (int delay = ARRIVAL_LATENCY; delay < size; delay += 11) begin
      lsh_event ev;
      ring_shift_bits({random_word()}, 4);
      wait_idle(2);
      ev = new_event(size, STYLE_NARROW);
      send(ev);
      wait_first_accept(ev);
      repeat (delay)
        @(posedge clk);
      ring_commit();
      wait_idle(1);
      if (ev.version_used != current_version() - 1)
        fail($sformatf("event %0d took the configuration committed during its arrival", ev.number));
    end
  endtask

  // Commits at random times in random traffic
  task automatic random_commits(int count);
    for (int e = 0; e < count; e++)
      send(random_event());
    while (send_queue.size() > 0 || driver_busy || flight_queue.size() > 0) begin
      ring_idle(random_range(0, 30));
      shift_and_commit(random_range(1, 6));
    end
    wait_idle(1);
  endtask

  // Hyperplane 0 takes x0 with weight +1 in every tile, so hit 1 (x0 = 0) is
  // alone in bucket 0 and sorts ahead of hit 0. Hit 10 meets hit 1 in the
  // first phase of its window and hit 0 in the second, both at d = 100, and
  // hits 4 to 6 in the third phase are nearer. The tie must go to the lower
  // ID through the window's merge of phases, so hit 10 keeps hit 0 in its
  // fourth place and drops hit 1.
  localparam logic [31:0] TIE_COORDS [11] = '{
    32'h0000_00EC, 32'h0000_0000, 32'h0000_14F6, 32'h0014_00F6,
    32'h0000_01F6, 32'h0002_00F6, 32'h0300_00F6, 32'h0000_ECF6,
    32'h00EC_00F6, 32'hEC00_00F6, 32'h0000_00F6
  };

  task automatic window_tie_event();
    lsh_event    ev;
    logic [7:0]  expected_ids [8];

    load_and_commit(make_config(4'd0, 48'h1, 48'h1, 48'h1, 48'h1));
    ev        = new();
    ev.number = events_created;
    ev.size   = 11;
    events_created++;
    for (int i = 0; i < ev.size; i++)
      ev.hit[i] = {8'(i), TIE_COORDS[i]};
    send_exact(ev);
    wait_idle(1);

    expected_ids = '{8'd4, 8'd5, 8'd6, 8'd0, 8'd10, 8'd10, 8'd10, 8'd10};
    if (!ev.done)
      fail("window tie event not delivered");
    else
      for (int k = 0; k < 8; k++)
        if (ev.word[10][16*k + 8 +: 8] !== expected_ids[k]) begin
          fail($sformatf("window tie: hit 10 gives %s, expected IDs 4, 5, 6, 0", entry_text(ev.word[10])));
          break;
        end
  endtask

  task automatic run_config();
    load_and_commit(random_config(3));
    for (int delay = 0; delay < 12; delay += 4)
      commit_between_events(delay);
    commit_during_arrival(96);
    boundary_sweep(24);
    ready_mode = READY_MIXED;
    random_commits(8);
    ready_mode = READY_ALWAYS;
    window_tie_event();
  endtask

  // --------------------------------------------------------------------------
  // Run: resets
  // --------------------------------------------------------------------------

  task automatic traffic(int count, int low, int high);
    for (int e = 0; e < count; e++)
      send(new_event(random_range(low, high), STYLE_NARROW));
  endtask

  // One check event under the configuration that must be in force
  task automatic check_configuration();
    lsh_event ev;
    wait_idle(1);
    ev = new_event(20, STYLE_NARROW);
    send_exact(ev);
    wait_idle(1);
    if (ev.done)
      note($sformatf("check event uses configuration %0d", ev.version_used));
  endtask

  task automatic core_reset_in_traffic(int delay);
    traffic(4, 30, 200);
    repeat (delay)
      @(posedge clk);
    to_mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_idle(1);
  endtask

  task automatic ring_reset_in_traffic(int delay, bit with_core);
    traffic(4, 30, 200);
    repeat (delay)
      @(posedge clk);
    to_mid_cycle();
    fork
      ring_reset_pulse(RING_RESET_CYCLES);
      if (with_core)
        core_reset_pulse(CORE_RESET_CYCLES);
    join
    wait_idle(1);
    ring_wait_usable();
  endtask

  // Reset asserted at each clk cycle around a commit edge
  task automatic reset_around_commit(bit core, bit ring, int offset);
    longint edge_index;
    realtime when;
    ring_shift_bits({random_word(), random_word()}, ring ? 56 : 3);
    @(posedge clk);
    edge_index = ring_edge_after($realtime + 3 * ring_period);
    if (edge_index < last_commit_edge + 2)
      edge_index = last_commit_edge + 2;
    when = ring_edge_time(edge_index) + (offset + 0.37) * clk_period;
    fork
      ring_commit_at(edge_index);
      begin
        #(when - $realtime);
        fork
          if (core)
            core_reset_pulse(CORE_RESET_CYCLES);
          if (ring)
            ring_reset_pulse(RING_RESET_CYCLES);
        join
      end
    join
    ring_wait_usable();
    check_configuration();
  endtask

  task automatic run_resets();
    load_and_commit(random_config(4));

    // Core reset alone during arrival, during search and during output
    core_reset_in_traffic(40);
    check_configuration();
    core_reset_in_traffic(400);
    core_reset_in_traffic(900);
    check_configuration();

    // Ring reset alone, then both together
    ring_reset_in_traffic(300, 1'b0);
    check_configuration();
    ring_reset_in_traffic(500, 1'b1);
    check_configuration();

    // The ring ignores the first three edges after its reset, and the load starts on the fourth
    to_mid_cycle();
    ring_reset_pulse(RING_RESET_CYCLES);
    ring_shift  = 1'b1;
    ring_in     = 1'b1;
    ring_wait_usable();
    begin
      config_t cfg;
      logic [235:0] image;
      cfg   = random_config(9);
      image = ring_image(cfg, STATUS_FILL);
      image[0]   = 1'b1;
      image[235] = 1'b1;
      ring_load(image);
      ring_commit();
      check_configuration();
    end

    // Ring reset after one commit and after two
    for (int commits = 1; commits <= 2; commits++) begin
      for (int c = 0; c < commits; c++)
        shift_and_commit(5);
      to_mid_cycle();
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_wait_usable();
      ring_shift_bits({random_word(), random_word()}, 40);
      check_configuration();
    end

    // Core reset after one commit and after two, with uncommitted bits in the ring
    load_and_commit(random_config(6));
    for (int commits = 1; commits <= 2; commits++) begin
      for (int c = 0; c < commits; c++)
        shift_and_commit(5);
      ring_shift_bits({random_word(), random_word()}, 20);
      to_mid_cycle();
      core_reset_pulse(CORE_RESET_CYCLES);
      check_configuration();
    end

    // Commit during a core reset
    fork
      begin
        to_mid_cycle();
        core_reset_pulse(CORE_RESET_CYCLES + 40);
      end
      begin
        repeat (4)
          @(posedge clk);
        shift_and_commit(3);
      end
    join
    check_configuration();

    // Each reset at each clk cycle of the commit crossing
    for (int offset = -2; offset <= 8; offset++)
      reset_around_commit(1'b1, 1'b0, offset);
    for (int offset = -2; offset <= 8; offset++)
      reset_around_commit(1'b0, 1'b1, offset);
    for (int offset = 0; offset <= 4; offset += 2)
      reset_around_commit(1'b1, 1'b1, offset);

    // Traffic after everything
    traffic(3, 1, 256);
    wait_idle(1);

    // Scan mode hands the raw reset pins to the logic
    scan_mode = 1'b1;
    to_mid_cycle();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ring_reset_pulse(RING_RESET_CYCLES);
    join
    ring_wait_usable();
    load_and_commit(random_config(7));
    traffic(2, 1, 100);
    check_configuration();
    scan_mode = 1'b0;
    to_mid_cycle();
    core_reset_pulse(CORE_RESET_CYCLES);
    check_configuration();
  endtask

  // --------------------------------------------------------------------------
  // Run: status readback
  // --------------------------------------------------------------------------

  task automatic capture_while_streaming(int size, bit reset, int offset);
    lsh_event ev;
    longint   edge_index;
    realtime  when;
    ev = new_event(size, STYLE_NARROW);
    send(ev);
    wait_first_word(ev);
    edge_index = ring_edge_after($realtime + ring_period);
    when       = ring_edge_time(edge_index) + (offset + 0.37) * clk_period;
    fork
      ring_capture_at(edge_index);
      if (reset) begin
        #(when - $realtime);
        core_reset_pulse(CORE_RESET_CYCLES);
      end
    join
    ring_read_status(ring_config(ring_value));
    wait_idle(1);
  endtask

  task automatic run_status();
    config_t cfg;
    lsh_event ev;
    cfg = random_config(3);
    load_and_commit(cfg);

    // Counts at idle, while streaming, and the protocol-error flag
    ring_capture();
    ring_read_status(cfg);
    traffic(2, 20, 60);
    wait_idle(1);
    ring_capture();
    ring_read_status(cfg);
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    capture_while_streaming(200, 1'b0, 0);
    ev = new_event(30, STYLE_NARROW);
    ev.hit[4][39:32] = ev.hit[9][39:32];
    mark_protocol_error(ev);
    send(ev);
    capture_while_streaming(150, 1'b0, 0);
    ring_capture();
    ring_read_status(cfg);

    // Core reset at each clk cycle around the capture
    for (int offset = -2; offset <= 7; offset++)
      capture_while_streaming(160, 1'b1, offset);

    ring_capture();
    ring_read_status(cfg);
    ready_mode = READY_ALWAYS;
    if (captures_checked != captures_requested)
      fail($sformatf("%0d of %0d status captures read back", captures_checked, captures_requested));
  endtask

  // --------------------------------------------------------------------------
  // Run: output stall at the event bound
  // --------------------------------------------------------------------------

  // The output stage keeps the last own ID of at most four events between
  // their release to the merge and their last word. Each group sends six
  // events behind an adj_ready stall, so the fifth waits at that bound. The
  // fifth is longer than the four before it, so an entry written over the
  // oldest one would be matched late and the events-completed count would
  // fall behind.
  localparam int STALL_GROUP = 6;

  task automatic send_stall_group(int sizes [STALL_GROUP], output lsh_event group [STALL_GROUP]);
    for (int e = 0; e < STALL_GROUP; e++) begin
      group[e] = new_event(sizes[e], STYLE_NARROW);
      send(group[e]);
    end
  endtask

  // The release of adj_ready is swept cycle by cycle over the 48 cycles
  // before the fifth event's first word in an unstalled pass. The fifth event
  // reaches the bound about 24 cycles before that word.
  task automatic event_bound_sweep(int sizes [STALL_GROUP]);
    lsh_event group [STALL_GROUP];
    longint   start;
    int       fifth_offset;

    ready_mode = READY_ALWAYS;
    @(posedge clk);
    start = cycle;
    send_stall_group(sizes, group);
    wait_idle(2);
    fifth_offset = int'(group[4].first_word_cycle - start);
    note($sformatf("event bound sweep: sizes %0d %0d %0d %0d %0d %0d, releases from cycle %0d to %0d after the launch",
                   sizes[0], sizes[1], sizes[2], sizes[3], sizes[4], sizes[5], fifth_offset - 48, fifth_offset));

    for (int offset = fifth_offset - 48; offset <= fifth_offset; offset++) begin
      @(posedge clk);
      start       = cycle;
      drop_start  = start + 2;
      drop_length = offset - 2;
      send_stall_group(sizes, group);
      wait_idle(1);
    end
    drop_start  = -1;
    drop_length = 0;

    ring_capture();
    ring_read_status(ring_config(ring_value));
  endtask

  task automatic run_stall();
    int sizes [STALL_GROUP];
    load_and_commit(random_config(random_range(0, 6)));
    sizes = '{1, 1, 1, 1, 3, 2};
    event_bound_sweep(sizes);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int e = 0; e < 4; e++)
        sizes[e] = random_range(1, 3);
      sizes[4] = random_range(4, 12);
      sizes[5] = random_range(1, 12);
      event_bound_sweep(sizes);
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog and main sequence
  // --------------------------------------------------------------------------

  // Limits are about three times the simulated length of each run
  initial begin : watchdog
    string name;
    real   limit_us;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload":     limit_us = 40.0;
      "cases":        limit_us = 1000.0;
      "status":       limit_us = 400.0;
      default:        limit_us = 250.0;
    endcase
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    abort("watchdog: run did not finish");
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (lanes != 3 && lanes != 4 && lanes != 6)
      fail($sformatf("lane count %0d is not 3, 4 or 6", lanes));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.89286;
    if (!$value$plusargs("ring_ns=%f", ring_period))
      ring_period = 20.0;
    random_state = random_state ^ {32'h0, seed[31:0]} ^ {seed[31:0], 32'h0};
    repeat (4)
      void'(random_word());
    note($sformatf("test %s, seed %0d, clk period %0.5f ns, ring_clk period %0.1f ns", test_name, seed, clk_period,
                   ring_period));

    add_version('0, "defaults");
    record_status();
    start_resets();

    case (test_name)
      "workload":     run_workload();
      "random":       run_random(20, 1'b1);
      "random_start": run_random(8, 1'b0);
      "cases":        run_cases();
      "config":       run_config();
      "resets":       run_resets();
      "status":       run_status();
      "stall":        run_stall();
      default:        fail({"unknown test ", test_name});
    endcase

    wait_idle(20);
    if (adj_valid === 1'b1)
      fail("adjacency word left over at the end");

    // Counts at rest must equal what the testbench took
    if (test_name != "workload") begin
      ring_capture();
      ring_read_status(ring_config(ring_value));
    end
    run_cycles = cycle;
    note($sformatf("%0d events checked, %0d dropped by reset, %0d words, %0d core resets",
                   events_checked, events_dropped, words_taken, core_resets));
    note($sformatf("merge event queue checked in %0d instance(s), two events queued in %0d cycles",
                   queue_checks, queue_pairs));
    if ($test$plusargs("queue_check") && queue_checks == 0)
      fail("+queue_check given, but no merge event queue check is bound");
    $display("FIGURE cycles %0d", run_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
