// ============================================================================
// lsh_ring_tb.sv
// Configuration ring, commit, capture and reset bench
// ============================================================================

`timescale 1ns/1ps

module lsh_ring_tb;

  // ---------------------------------------------------------------------------
  // Clocks and pins
  // ---------------------------------------------------------------------------

  localparam real CLK_HALF  = 0.4464;
  localparam real RING_HALF = 10.0;
  localparam real CLK_TIME  = 2.0 * CLK_HALF;

  reg          clk = 1'b0;
  reg          ring_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          hit_valid = 1'b0;
  reg          hit_last = 1'b0;
  reg  [39:0]  hit_data = 40'd0;
  reg          adj_ready = 1'b1;
  wire         hit_ready;
  wire         adj_valid;
  wire [135:0] adj_data;
  reg          ring_in = 1'b0;
  reg          ring_shift = 1'b0;
  reg          ring_update = 1'b0;
  wire         ring_out;
  wire [22:0]  scan_out;

  always #CLK_HALF clk = ~clk;

  initial begin
    #3.777;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (23'd0),
    .scan_out    (scan_out)
  );

  integer errors = 0;

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      $display("BENCH FAIL at %0t ns: %s", $time, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hit source
  // ---------------------------------------------------------------------------

  reg  [40:0] source [0:65535];
  integer     source_count = 0;
  integer     source_next = 0;
  integer     random_ready = 0;

  always @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      source_next = source_next + 1;
    end
    if (source_next < source_count) begin
      hit_valid <= 1'b1;
      hit_last  <= source[source_next][40];
      hit_data  <= source[source_next][39:0];
    end else begin
      hit_valid <= 1'b0;
    end
    if (random_ready != 0) begin
      adj_ready <= ($urandom % 100) < random_ready;
    end else begin
      adj_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Adjacency monitor
  // ---------------------------------------------------------------------------

  integer expect_size [0:4095];
  integer expect_count = 0;
  integer expect_event = 0;
  integer expect_id = 0;
  integer words_seen = 0;
  integer events_seen = 0;

  // The reset acts from the second edge with rst_n low, after its synchronizer.
  integer rst_low_edges = 0;

  always @(posedge clk) begin
    rst_low_edges = rst_n ? 0 : rst_low_edges + 1;
    if (rst_low_edges > 2 && (hit_ready || adj_valid)) begin
      fail("a port is ready or valid while rst_n is low");
    end
    if (adj_valid && adj_ready) begin
      if (expect_event >= expect_count) begin
        fail("adjacency word without an event");
      end else if (adj_data[7:0] != expect_id[7:0]) begin
        fail($sformatf("adjacency own ID %0d, expected %0d", adj_data[7:0], expect_id));
      end
      words_seen = words_seen + 1;
      if (expect_id == expect_size[expect_event] - 1) begin
        expect_id = 0;
        expect_event = expect_event + 1;
        events_seen = events_seen + 1;
      end else begin
        expect_id = expect_id + 1;
      end
    end
  end

  // Queue one event of n hits with IDs in a random order. A broken event
  // repeats an ID (1) or carries the ID n in place of one (2).
  task automatic add_event(input integer n, input integer broken);
    integer order [0:255];
    integer i;
    integer j;
    integer t;
    begin
      for (i = 0; i < n; i = i + 1) begin
        order[i] = i;
      end
      for (i = n - 1; i > 0; i = i - 1) begin
        j = $urandom % (i + 1);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      if (broken == 1 && n > 1) begin
        order[n-1] = order[0];
      end
      if (broken == 2) begin
        order[$urandom % n] = n;
      end
      for (i = 0; i < n; i = i + 1) begin
        source[source_count + i] = {(i == n - 1 && n < 256), order[i][7:0], $urandom};
      end
      source_count = source_count + n;
      expect_size[expect_count] = n;
      expect_count = expect_count + 1;
    end
  endtask

  task automatic wait_drained;
    integer limit;
    begin
      limit = 0;
      while ((expect_event < expect_count || source_next < source_count) && limit < 400000) begin
        @(posedge clk);
        limit = limit + 1;
      end
      if (limit >= 400000) begin
        fail("traffic did not drain");
      end
    end
  endtask

  // Forget traffic that a core reset dropped
  task automatic flush_traffic;
    begin
      source_count = source_next;
      expect_count = expect_event;
      expect_id = 0;
      hit_valid <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring host
  // ---------------------------------------------------------------------------

  // Bits 235:232 shift, 231:192 status, then tile 0 to tile 3 projections
  reg [235:0] ring_read;

  task automatic ring_idle(input integer cycles);
    begin
      repeat (cycles) begin
        @(negedge ring_clk);
        ring_shift  = 1'b0;
        ring_update = 1'b0;
      end
    end
  endtask

  task automatic ring_exchange(input [235:0] value, output [235:0] old);
    integer i;
    begin
      for (i = 0; i < 236; i = i + 1) begin
        @(negedge ring_clk);
        old[i]      = ring_out;
        ring_in     = value[i];
        ring_shift  = 1'b1;
        ring_update = 1'b0;
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
    end
  endtask

  task automatic ring_commit;
    begin
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
  endtask

  task automatic ring_capture;
    begin
      @(negedge ring_clk);
      ring_shift  = 1'b1;
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_idle(6);
    end
  endtask

  function automatic [235:0] random_config();
    integer i;
    reg [235:0] value;
    begin
      for (i = 0; i < 236; i = i + 32) begin
        value[i +: 32] = $urandom;
      end
      value[231:192] = 40'd0;
      random_config = value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side copies
  // ---------------------------------------------------------------------------

  integer load_count = 0;

  always @(posedge clk) begin
    if (dut.u_config_commit.load) begin
      load_count = load_count + 1;
    end
  end

  task automatic check_copies(input [235:0] value, input string where);
    begin
      if (dut.u_config_copy0.cfg_proj !== value[191:144] ||
          dut.u_config_copy1.cfg_proj !== value[143:96] ||
          dut.u_config_copy2.cfg_proj !== value[95:48] ||
          dut.u_config_copy3.cfg_proj !== value[47:0]) begin
        fail({where, ": projection copies differ from the ring"});
      end
      if (dut.u_config_copy0.cfg_shift !== value[235:232] ||
          dut.u_config_copy1.cfg_shift !== value[235:232] ||
          dut.u_config_copy2.cfg_shift !== value[235:232] ||
          dut.u_config_copy3.cfg_shift !== value[235:232]) begin
        fail({where, ": shift copies differ from the ring"});
      end
    end
  endtask

  // All four copies must load in the same clk cycle
  reg [207:0] copy_previous;
  wire [207:0] copy_now = {dut.u_config_copy0.cfg_shift, dut.u_config_copy0.cfg_proj,
                           dut.u_config_copy1.cfg_shift, dut.u_config_copy1.cfg_proj,
                           dut.u_config_copy2.cfg_shift, dut.u_config_copy2.cfg_proj,
                           dut.u_config_copy3.cfg_shift, dut.u_config_copy3.cfg_proj};

  always @(posedge clk) begin
    copy_previous <= copy_now;
  end

  always @(negedge clk) begin
    if (copy_now[203:156] !== copy_previous[203:156]) begin
      if (copy_now[151:104] === copy_previous[151:104] ||
          copy_now[99:52] === copy_previous[99:52] ||
          copy_now[47:0] === copy_previous[47:0]) begin
        fail("copies loaded in different cycles");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  integer words_at_reset = 0;
  integer events_at_reset = 0;

  task automatic core_reset(input integer cycles);
    begin
      words_at_reset  = words_seen;
      events_at_reset = events_seen;
      words_seen      = 0;
      events_seen     = 0;
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(CLK_HALF / 2.0);
      rst_n = 1'b1;
      flush_traffic();
    end
  endtask

  task automatic ring_reset(input integer cycles);
    begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (cycles) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_idle(3);
    end
  endtask

  task automatic wait_ready;
    integer limit;
    begin
      limit = 0;
      while (!hit_ready && limit < 16) begin
        @(posedge clk);
        limit = limit + 1;
      end
      if (!hit_ready) begin
        fail("hit_ready did not rise within 16 cycles of rst_n");
      end
    end
  endtask

  function automatic [39:0] status_of(input [235:0] value);
    status_of = value[231:192];
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  reg [235:0] config_a;
  reg [235:0] config_b;
  reg [39:0]  status;
  integer     offset;
  integer     loads_before;
  integer     words_low;
  integer     words_high;
  integer     events_low;
  integer     events_high;
  integer     i;

  initial begin
    #40_000_000;
    fail("watchdog expired");
    $finish;
  end

  initial begin
    void'($urandom(7));

    // Power-up, both resets
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    ring_idle(4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(3);
    wait_ready();
    check_copies(236'd0, "after power-up");

    // Default ring contents read back as zero
    config_a = random_config();
    ring_exchange(config_a, ring_read);
    if (ring_read !== 236'd0) begin
      fail("ring not zero after reset");
    end
    check_copies(236'd0, "shift without commit");

    // Commit and readback
    loads_before = load_count;
    ring_commit();
    ring_idle(2);
    check_copies(config_a, "first commit");
    if (load_count != loads_before + 1) begin
      fail("one commit gave other than one load");
    end
    config_b = random_config();
    ring_exchange(config_b, ring_read);
    if (ring_read !== config_a) begin
      fail("readback differs from the shifted configuration");
    end
    check_copies(config_a, "shift after commit");

    // Two commits two ring cycles apart
    config_a = random_config();
    ring_exchange(config_a, ring_read);
    loads_before = load_count;
    ring_commit();
    ring_commit();
    ring_idle(2);
    check_copies(config_a, "back-to-back commits");
    if (load_count != loads_before + 2) begin
      fail("two commits two cycles apart gave other than two loads");
    end

    // First permitted edge after a ring reset: a shift on edges 1 to 4 is
    // taken only on edge 4, and a commit on edges 1 to 3 is ignored
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(4);
    #(RING_HALF / 2.0);
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    ring_in    = 1'b1;
    repeat (4) @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    ring_exchange(236'd0, ring_read);
    if (ring_read !== {1'b1, 235'd0}) begin
      fail($sformatf("first permitted edge wrong, ring read %h", ring_read));
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle(4);
    #(RING_HALF / 2.0);
    ring_rst_n  = 1'b1;
    ring_update = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_update = 1'b0;
    if (dut.u_ring_control.commit_toggle !== 1'b0) begin
      fail("commit taken within three edges of ring_rst_n");
    end
    ring_commit();
    if (dut.u_ring_control.commit_toggle !== 1'b1) begin
      fail("commit on the fifth edge not taken");
    end
    ring_idle(2);
    check_copies(236'd0, "ring reset");

    // Status of idle design
    ring_capture();
    ring_exchange(236'd0, ring_read);
    if (status_of(ring_read) !== 40'd0) begin
      fail("status not zero after reset");
    end

    // Traffic, then capture
    add_event(10, 0);
    add_event(256, 0);
    add_event(1, 0);
    add_event(77, 0);
    wait_drained();
    repeat (20) @(posedge clk);
    ring_capture();
    ring_exchange(236'd0, ring_read);
    status = status_of(ring_read);
    $display("status after traffic: events %0d, hits %0d, error %0d", status[15:0], status[38:16], status[39]);
    if (status !== {1'b0, 23'd344, 16'd4}) begin
      fail($sformatf("status %h after 4 events of 344 hits", status));
    end

    // Each kind of protocol error sets the sticky flag
    add_event(12, 1);
    add_event(3, 0);
    wait_drained();
    repeat (20) @(posedge clk);
    ring_capture();
    ring_exchange(236'd0, ring_read);
    status = status_of(ring_read);
    if (status !== {1'b1, 23'd359, 16'd6}) begin
      fail($sformatf("status %h after a repeated ID", status));
    end
    core_reset(16);
    wait_ready();
    add_event(20, 2);
    wait_drained();
    repeat (20) @(posedge clk);
    ring_capture();
    ring_exchange(236'd0, ring_read);
    status = status_of(ring_read);
    if (status !== {1'b1, 23'd20, 16'd1}) begin
      fail($sformatf("status %h after an ID out of range", status));
    end
    add_event(200, 0);
    wait_drained();
    repeat (20) @(posedge clk);

    // A commit leaves the status field alone
    config_a = random_config();
    config_a[231:192] = 40'h12_3456_789A;
    ring_exchange(config_a, ring_read);
    ring_commit();
    ring_idle(2);
    ring_exchange(config_a, ring_read);
    if (ring_read !== config_a) begin
      fail("commit changed the status field");
    end

    // Capture while the merge streams, with random backpressure
    random_ready = 30;
    for (i = 0; i < 12; i = i + 1) begin
      add_event(100 + ($urandom % 157), 0);
    end
    for (i = 0; i < 5; i = i + 1) begin
      repeat (200 + $urandom % 500) @(posedge clk);
      @(negedge ring_clk);
      words_low   = words_seen;
      events_low  = events_seen;
      ring_shift  = 1'b1;
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      ring_idle(6);
      words_high  = words_seen;
      events_high = events_seen;
      ring_exchange(236'd0, ring_read);
      status = status_of(ring_read);
      if (status[38:16] < words_low || status[38:16] > words_high ||
          status[15:0] < events_low || status[15:0] > events_high || status[39] !== 1'b1) begin
        fail($sformatf("status %h during traffic, words %0d..%0d, events %0d..%0d",
                       status, words_low, words_high, events_low, events_high));
      end
    end
    wait_drained();
    random_ready = 0;

    // Core reset alone around a commit: configuration kept, one load per commit
    config_a = random_config();
    ring_exchange(config_a, ring_read);
    ring_commit();
    ring_idle(2);
    for (offset = -6; offset <= 10; offset = offset + 1) begin
      config_b = random_config();
      ring_exchange(config_b, ring_read);
      loads_before = load_count;
      @(negedge ring_clk);
      fork
        begin
          ring_update = 1'b1;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        begin
          #(RING_HALF + offset * CLK_TIME);
          core_reset(16);
        end
      join
      wait_ready();
      ring_idle(3);
      check_copies(config_b, $sformatf("core reset at offset %0d", offset));
      if (load_count != loads_before + 1) begin
        fail($sformatf("core reset at offset %0d gave %0d loads", offset, load_count - loads_before));
      end
    end

    // Commit while the core is held in reset
    config_a = random_config();
    ring_exchange(config_a, ring_read);
    rst_n = 1'b0;
    ring_commit();
    ring_idle(2);
    check_copies(config_a, "commit during core reset");
    rst_n = 1'b1;
    wait_ready();
    ring_exchange(config_a, ring_read);
    if (ring_read !== config_a) begin
      fail("core reset changed the ring stations");
    end

    // Ring reset alone after one and after two commits
    for (i = 1; i <= 2; i = i + 1) begin
      config_a = random_config();
      ring_exchange(config_a, ring_read);
      repeat (i) begin
        ring_commit();
        ring_idle(2);
      end
      check_copies(config_a, "commits before ring reset");
      add_event(40, 0);
      ring_reset(4);
      ring_idle(4);
      check_copies(236'd0, $sformatf("ring reset after %0d commits", i));
      ring_exchange(config_a, ring_read);
      if (ring_read !== 236'd0) begin
        fail("ring reset left station bits");
      end
      ring_idle(4);
      check_copies(236'd0, "ring reset, later");
      wait_drained();
    end

    // Ring reset in each core cycle around a commit
    for (offset = -4; offset <= 30; offset = offset + 1) begin
      config_a = random_config();
      ring_exchange(config_a, ring_read);
      @(negedge ring_clk);
      fork
        begin
          ring_update = 1'b1;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        begin
          #(RING_HALF + offset * CLK_TIME);
          ring_rst_n = 1'b0;
          #(8.0 * RING_HALF);
          ring_rst_n = 1'b1;
        end
      join
      ring_idle(6);
      check_copies(236'd0, $sformatf("ring reset at offset %0d", offset));
      ring_exchange(236'd0, ring_read);
      if (ring_read !== 236'd0) begin
        fail($sformatf("ring reset at offset %0d left station bits", offset));
      end
    end

    // A commit after the ring resets still works
    config_a = random_config();
    ring_exchange(config_a, ring_read);
    ring_commit();
    ring_idle(2);
    check_copies(config_a, "commit after ring resets");

    // Core reset in each core cycle around a capture while words stream: the
    // status is a count seen at the port or zero, never a torn or early one
    random_ready = 95;
    for (offset = -4; offset <= 12; offset = offset + 1) begin
      core_reset(16);
      wait_ready();
      ring_exchange({config_a[235:232], 40'hA5_5A5A_A5A5, config_a[191:0]}, ring_read);
      for (i = 0; i < 4; i = i + 1) begin
        add_event(256, 0);
      end
      while (words_seen < 600 + offset * 7) begin
        @(posedge clk);
      end
      @(negedge ring_clk);
      words_low  = words_seen;
      events_low = events_seen;
      fork
        begin
          ring_shift  = 1'b1;
          ring_update = 1'b1;
          @(negedge ring_clk);
          ring_shift  = 1'b0;
          ring_update = 1'b0;
          ring_idle(6);
        end
        begin
          #(RING_HALF + offset * CLK_TIME);
          core_reset(16);
        end
      join
      ring_exchange(config_a, ring_read);
      status = status_of(ring_read);
      // Words taken at the two edges before the synchronized reset acts still
      // count, and a capture served after the reset may count new traffic
      if (status !== 40'd0 &&
          (status[38:16] < words_low || status[38:16] > words_at_reset + 2 ||
           status[15:0] < events_low || status[15:0] > events_at_reset + 1 || status[39] !== 1'b0) &&
          (status[38:16] > words_seen || status[15:0] > events_seen || status[39] !== 1'b0)) begin
        fail($sformatf("capture with core reset at offset %0d read %h, words %0d..%0d",
                       offset, status, words_low, words_at_reset));
      end
      if (ring_read[235:232] !== config_a[235:232] || ring_read[191:0] !== config_a[191:0]) begin
        fail("capture disturbed the configuration bits");
      end
      wait_ready();
    end
    core_reset(16);
    wait_ready();
    random_ready = 0;

    repeat (50) @(posedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
