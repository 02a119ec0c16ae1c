// ============================================================================
// lsh_merge_tb.sv
// Unit testbench of the merge partition
// ============================================================================

`timescale 1ns/1ps

module lsh_merge_tb;

  localparam MAX_EVENTS = 512;
  localparam [7:0] EMPTY_CODE = 8'hFF;

  localparam KIND_TILES = 0;
  localparam KIND_LINE = 1;
  localparam KIND_RANDOM = 2;

  localparam READY_HIGH = 0;
  localparam READY_RANDOM = 1;
  localparam READY_DROP = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset and design
  // ---------------------------------------------------------------------------

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  reg          seq_event_valid = 1'b0;
  reg  [7:0]   seq_event_last = 8'd0;
  reg          adj_ready = 1'b0;
  reg  [255:0] rd_data;
  wire         rd_en;
  wire         rd_bank;
  wire [7:0]   rd_addr;
  wire         seq_event_done;
  wire         adj_valid;
  wire [135:0] adj_data;
  wire [3:0]   scan_out;

  lsh_merge dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .seq_event_valid (seq_event_valid),
    .seq_event_last  (seq_event_last),
    .seq_event_done  (seq_event_done),
    .adj_valid       (adj_valid),
    .adj_data        (adj_data),
    .adj_ready       (adj_ready)
  );

  integer cycle = 0;
  integer errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 10) begin
        $fatal(1, "too many errors");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result banks of the four tiles
  // ---------------------------------------------------------------------------

  // The read path matches the tile: port register, macro read, output
  // register. The merge registers the data one edge later.
  logic [63:0] bank_mem [0:3][0:1][0:255];

  reg       tile_en_q = 1'b0;
  reg       tile_bank_q;
  reg [7:0] tile_addr_q;
  reg       macro_en_q = 1'b0;
  reg       macro_bank_q;
  reg [7:0] macro_addr_q;

  always @(posedge clk) begin
    tile_en_q <= rd_en;
    tile_bank_q <= rd_bank;
    tile_addr_q <= rd_addr;
    macro_en_q <= tile_en_q;
    macro_bank_q <= tile_bank_q;
    macro_addr_q <= tile_addr_q;
  end

  integer tile;

  always @(posedge clk) begin
    for (tile = 0; tile < 4; tile = tile + 1) begin
      if (macro_en_q) begin
        rd_data[tile*64 +: 64] <= bank_mem[tile][macro_bank_q][macro_addr_q];
      end else begin
        rd_data[tile*64 +: 64] <= {64{1'bx}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge rule
  // ---------------------------------------------------------------------------

  function automatic [135:0] merge_word(input [7:0] own, input [255:0] lists);
    logic [16:0] keys [0:15];
    logic [16:0] key;
    logic [127:0] slots;
    integer i;
    integer j;
    integer kept;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        keys[i] = {lists[i*16 +: 8] == own, lists[i*16 +: 16]};
      end

      for (i = 1; i < 16; i = i + 1) begin
        key = keys[i];
        j = i - 1;
        while (j >= 0 && keys[j] > key) begin
          keys[j+1] = keys[j];
          j = j - 1;
        end
        keys[j+1] = key;
      end

      kept = 0;
      slots = {8{EMPTY_CODE, own}};
      for (i = 0; i < 16; i = i + 1) begin
        if (!keys[i][16] && (i == 0 || keys[i] != keys[i-1]) && kept < 8) begin
          slots[kept*16 +: 16] = keys[i][15:0];
          kept = kept + 1;
        end
      end

      merge_word = {slots, own};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tile lists
  // ---------------------------------------------------------------------------

  // Each tile is modelled by its window rule on a random bucket order: the
  // candidates of a hit are the hits up to 12 places away, and the list
  // keeps the four nearest by (distance, ID), encoded with the event shift.
  logic signed [7:0] coord [0:255][0:3];
  integer            order [0:255];
  integer            place [0:255];
  logic [5:0]        bucket [0:255];

  function automatic [17:0] distance(input integer a, input integer b);
    integer c;
    integer difference;
    integer sum;
    begin
      sum = 0;
      for (c = 0; c < 4; c = c + 1) begin
        difference = integer'(coord[a][c]) - integer'(coord[b][c]);
        sum = sum + difference * difference;
      end
      distance = sum[17:0];
    end
  endfunction

  task automatic write_tile_lists(input integer tile, input integer bank, input integer hits,
                                  input integer shift, input integer buckets);
    integer h;
    integer j;
    integer b;
    integer n;
    integer k;
    integer p;
    integer held;
    logic [25:0] near [0:3];
    logic [25:0] candidate;
    logic [17:0] d;
    logic [63:0] list;
    begin
      for (h = 0; h < hits; h = h + 1) begin
        bucket[h] = (buckets <= 1) ? 6'd0 : 6'($urandom_range(buckets - 1, 0));
      end
      n = 0;
      for (b = 0; b < 64; b = b + 1) begin
        for (h = 0; h < hits; h = h + 1) begin
          if (bucket[h] == b[5:0]) begin
            order[n] = h;
            place[h] = n;
            n = n + 1;
          end
        end
      end

      for (h = 0; h < hits; h = h + 1) begin
        held = 0;
        for (p = place[h] - 12; p <= place[h] + 12; p = p + 1) begin
          if (p >= 0 && p < hits && p != place[h]) begin
            j = order[p];
            candidate = {distance(h, j), j[7:0]};
            k = held;
            while (k > 0 && near[k-1] > candidate) begin
              if (k < 4) begin
                near[k] = near[k-1];
              end
              k = k - 1;
            end
            if (k < 4) begin
              near[k] = candidate;
            end
            if (held < 4) begin
              held = held + 1;
            end
          end
        end

        for (k = 0; k < 4; k = k + 1) begin
          if (k < held) begin
            d = near[k][25:8] >> shift;
            list[k*16 +: 16] = {(d > 18'd255) ? 8'hFF : d[7:0], near[k][7:0]};
          end else begin
            list[k*16 +: 16] = {EMPTY_CODE, h[7:0]};
          end
        end
        bank_mem[tile][bank][h] = list;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Expected words and event bookkeeping
  // ---------------------------------------------------------------------------

  logic [135:0] expected [$];
  logic         expected_checked [$];
  integer       event_hits [0:MAX_EVENTS-1];
  integer       announced = 0;
  integer       done_count = 0;
  integer       words_seen = 0;
  integer       last_done_cycle = 0;
  integer       events_total = 0;

  // Well-formed events must give distinct IDs in ascending key order.
  task automatic check_word_form(input [135:0] word);
    integer i;
    integer j;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        if (word[i*16+8 +: 8] != word[7:0]) begin
          for (j = 0; j < i; j = j + 1) begin
            if (word[j*16+8 +: 8] == word[i*16+8 +: 8]) begin
              fail($sformatf("hit %0d repeats neighbor %0d", word[7:0], word[i*16+8 +: 8]));
            end
          end
          if (i > 0 && word[i*16+8 +: 16] <= word[(i-1)*16+8 +: 16]) begin
            fail($sformatf("hit %0d entries out of order at %0d", word[7:0], i));
          end
        end
      end
    end
  endtask

  // Cases that the tile lists must contain somewhere in the run
  integer seen_descending = 0;
  integer seen_saturated = 0;
  integer seen_empty = 0;
  integer seen_shared = 0;

  task automatic count_cases(input integer bank, input integer hits);
    integer h;
    integer t;
    integer u;
    integer k;
    integer m;
    logic [15:0] entry;
    logic [15:0] previous;
    begin
      for (h = 0; h < hits; h = h + 1) begin
        for (t = 0; t < 4; t = t + 1) begin
          for (k = 0; k < 4; k = k + 1) begin
            entry = bank_mem[t][bank][h][k*16 +: 16];
            if (entry[7:0] == h[7:0]) begin
              seen_empty = seen_empty + 1;
            end else begin
              if (entry[15:8] == 8'hFF) begin
                seen_saturated = seen_saturated + 1;
              end
              if (k > 0) begin
                previous = bank_mem[t][bank][h][(k-1)*16 +: 16];
                if (previous[15:8] == entry[15:8] && previous[7:0] > entry[7:0]) begin
                  seen_descending = seen_descending + 1;
                end
              end
              for (u = t + 1; u < 4; u = u + 1) begin
                for (m = 0; m < 4; m = m + 1) begin
                  if (bank_mem[u][bank][h][m*16 +: 16] == entry) begin
                    seen_shared = seen_shared + 1;
                  end
                end
              end
            end
          end
        end
      end
    end
  endtask

  task automatic expect_event(input integer bank, input integer hits, input logic checked);
    integer h;
    logic [135:0] word;
    begin
      for (h = 0; h < hits; h = h + 1) begin
        word = merge_word(h[7:0], {bank_mem[3][bank][h], bank_mem[2][bank][h],
                                   bank_mem[1][bank][h], bank_mem[0][bank][h]});
        if (checked) begin
          check_word_form(word);
        end
        expected.push_back(word);
        expected_checked.push_back(checked);
      end
      if (checked) begin
        count_cases(bank, hits);
      end
      events_total = events_total + 1;
    end
  endtask

  // An event may use bank e mod 2 only after the merge has issued the last
  // read of event e-2. The extra cycles cover the relay to the tiles and the
  // read still in the tile.
  task automatic wait_for_bank;
    begin
      while (done_count + 2 <= announced) begin
        @(posedge clk);
      end
      while (cycle < last_done_cycle + 4) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic announce(input integer hits, input integer delay);
    begin
      repeat (delay) @(posedge clk);
      event_hits[announced] = hits;
      announced = announced + 1;
      @(negedge clk);
      seq_event_valid = 1'b1;
      seq_event_last = 8'(hits - 1);
      @(negedge clk);
      seq_event_valid = 1'b0;
      seq_event_last = 8'($urandom);
    end
  endtask

  task automatic tile_event(input integer hits, input integer shift, input integer spread,
                            input integer buckets, input integer delay);
    integer h;
    integer c;
    integer t;
    integer bank;
    begin
      wait_for_bank;
      bank = announced % 2;
      for (h = 0; h < hits; h = h + 1) begin
        for (c = 0; c < 4; c = c + 1) begin
          coord[h][c] = 8'($urandom_range(2 * spread, 0) - spread);
        end
      end
      for (t = 0; t < 4; t = t + 1) begin
        write_tile_lists(t, bank, hits, shift, buckets);
      end
      expect_event(bank, hits, 1'b1);
      announce(hits, delay);
    end
  endtask

  // Arbitrary list words, as after a protocol error. The merge rule still
  // defines the output, but IDs may repeat with different codes.
  task automatic random_event(input integer hits, input integer delay);
    integer h;
    integer t;
    integer k;
    integer bank;
    logic [15:0] entry;
    begin
      wait_for_bank;
      bank = announced % 2;
      for (t = 0; t < 4; t = t + 1) begin
        for (h = 0; h < hits; h = h + 1) begin
          for (k = 0; k < 4; k = k + 1) begin
            entry[15:8] = ($urandom_range(3, 0) == 0) ? 8'hFF : 8'($urandom_range(7, 0));
            entry[7:0] = ($urandom_range(4, 0) == 0) ? h[7:0] : 8'($urandom_range(9, 0));
            bank_mem[t][bank][h][k*16 +: 16] = entry;
          end
        end
      end
      expect_event(bank, hits, 1'b0);
      announce(hits, delay);
    end
  endtask

  // Hit 0 of a five-hit line meets its neighbors at d = 400, 900, 1600 and
  // 2500 (IDs 3, 1, 4, 2). At shift 0 every tile lists them as
  // (255,3) (255,1) (255,4) (255,2).
  task automatic line_event(input integer delay);
    integer h;
    integer t;
    integer bank;
    logic [135:0] word;
    begin
      wait_for_bank;
      bank = announced % 2;
      for (h = 0; h < 5; h = h + 1) begin
        coord[h][1] = 8'sd0;
        coord[h][2] = 8'sd0;
        coord[h][3] = 8'sd0;
      end
      coord[0][0] = 8'sd0;
      coord[3][0] = 8'sd20;
      coord[1][0] = 8'sd30;
      coord[4][0] = 8'sd40;
      coord[2][0] = 8'sd50;
      for (t = 0; t < 4; t = t + 1) begin
        write_tile_lists(t, bank, 5, 0, 1);
        if (bank_mem[t][bank][0] != 64'hFF02_FF04_FF01_FF03) begin
          fail($sformatf("line case: tile %0d list %h", t, bank_mem[t][bank][0]));
        end
      end
      word = merge_word(8'd0, {bank_mem[3][bank][0], bank_mem[2][bank][0],
                               bank_mem[1][bank][0], bank_mem[0][bank][0]});
      if (word != {{4{16'hFF00}}, 16'hFF04, 16'hFF03, 16'hFF02, 16'hFF01, 8'h00}) begin
        fail($sformatf("line case: model word %h", word));
      end
      expect_event(bank, 5, 1'b1);
      announce(5, delay);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Read port monitor
  // ---------------------------------------------------------------------------

  // Reads must walk IDs 0..N-1 of each event in order, on bank e mod 2, and
  // seq_event_done must follow the last read by exactly one cycle.
  integer read_event = 0;
  integer read_id = 0;
  reg     done_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (seq_event_done !== done_due) begin
        fail($sformatf("seq_event_done %b, expected %b", seq_event_done, done_due));
      end
      if (seq_event_done) begin
        done_count = done_count + 1;
        last_done_cycle = cycle;
      end
      done_due <= 1'b0;

      if (rd_en === 1'b1) begin
        if (read_event >= announced) begin
          fail("read without a pending event");
        end else if (rd_addr != read_id[7:0] || rd_bank != read_event[0]) begin
          fail($sformatf("read bank %0d address %0d, expected bank %0d address %0d",
                         rd_bank, rd_addr, read_event % 2, read_id));
        end
        if (read_id == event_hits[read_event] - 1) begin
          done_due <= 1'b1;
          read_event = read_event + 1;
          read_id = 0;
        end else begin
          read_id = read_id + 1;
        end
      end else if (rd_en !== 1'b0) begin
        fail("rd_en unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Adjacency port
  // ---------------------------------------------------------------------------

  // The bench stands for the top's input register, which takes every word
  // that arrives. A word may only follow a cycle in which the merge's copy
  // of adj_ready was high, that is adj_ready two cycles earlier.
  integer       ready_mode = READY_HIGH;
  integer       ready_percent = 100;
  integer       drop_start = 0;
  integer       drop_length = 0;
  reg [1:0]     ready_history = 2'b00;
  integer       output_event = 0;
  integer       output_id = 0;
  logic [135:0] want;
  logic         want_checked;

  always @(posedge clk) begin
    case (ready_mode)
      READY_RANDOM: adj_ready <= ($urandom_range(99, 0) < ready_percent);
      READY_DROP: adj_ready <= !(cycle + 1 >= drop_start && cycle + 1 < drop_start + drop_length);
      default: adj_ready <= 1'b1;
    endcase
  end

  always @(posedge clk) begin
    ready_history <= {ready_history[0], adj_ready};

    if (rst_n && adj_valid === 1'b1) begin
      if (!ready_history[1]) begin
        fail("adj_valid without adj_ready");
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected word %h", adj_data));
      end else begin
        want = expected.pop_front();
        want_checked = expected_checked.pop_front();
        if (adj_data[7:0] != output_id[7:0]) begin
          fail($sformatf("event %0d: word for hit %0d, expected hit %0d", output_event, adj_data[7:0], output_id));
        end
        if (adj_data !== want) begin
          fail($sformatf("event %0d hit %0d: got %h expected %h", output_event, output_id, adj_data, want));
        end
        if (want_checked) begin
          check_word_form(adj_data);
        end
        words_seen = words_seen + 1;
        if (output_id == event_hits[output_event] - 1) begin
          output_event = output_event + 1;
          output_id = 0;
        end else begin
          output_id = output_id + 1;
        end
      end
    end else if (rst_n && adj_valid !== 1'b0) begin
      fail("adj_valid unknown");
    end
  end

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // The merge registers rst_n at its port, so its outputs are low from the
  // second edge after rst_n falls.
  integer reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= 2 && (rd_en !== 1'b0 || seq_event_done !== 1'b0 || adj_valid !== 1'b0)) begin
        fail("output active during reset");
      end
    end
  end

  // A core reset drops every event in flight. The bench forgets them too and
  // starts again at bank 0.
  task automatic core_reset(input integer length);
    begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      expected.delete();
      expected_checked.delete();
      announced = 0;
      done_count = 0;
      read_event = 0;
      read_id = 0;
      done_due = 1'b0;
      output_event = 0;
      output_id = 0;
      rst_n = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic drain(input integer limit);
    integer waited;
    begin
      waited = 0;
      while ((expected.size() != 0 || output_event != announced) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= limit) begin
        fail($sformatf("%0d words still missing", expected.size()));
      end
    end
  endtask

  integer e;
  integer shift;
  integer length;
  integer offset;
  integer start_cycle;
  integer hits;
  integer lengths [0:3];

  initial begin
    lengths[0] = 1;
    lengths[1] = 2;
    lengths[2] = 3;
    lengths[3] = 20;

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Directed: the five-hit line
    line_event(0);
    drain(200);
    $display("line case done");

    // Directed: saturated real entries beside empty ones
    for (hits = 2; hits <= 5; hits = hits + 1) begin
      tile_event(hits, 0, 127, 1, 0);
    end
    drain(400);

    // Every shift, free flow
    for (shift = 0; shift < 16; shift = shift + 1) begin
      tile_event($urandom_range(256, 1), shift, (shift < 4) ? 127 : 40, 8, $urandom_range(3, 0));
    end
    drain(20000);
    $display("shift sweep done, %0d words", words_seen);

    // Back-to-back full events at full rate
    start_cycle = cycle;
    for (e = 0; e < 6; e = e + 1) begin
      tile_event(256, $urandom_range(15, 0), 60, 4, 0);
    end
    drain(20000);
    $display("FIGURE merge_cycles_per_event %0d", (cycle - start_cycle) / 6);

    // Drops of 1, 2, 3 and 20 cycles at every offset of a short event
    ready_mode = READY_DROP;
    for (length = 0; length < 4; length = length + 1) begin
      for (offset = 0; offset < 40; offset = offset + 1) begin
        drop_length = lengths[length];
        drop_start = cycle + 6 + offset;
        tile_event(12, $urandom_range(15, 0), 50, 2, 0);
        drain(400);
      end
    end
    $display("drop sweep done, %0d words", words_seen);

    // Drops across back-to-back events
    for (e = 0; e < 24; e = e + 1) begin
      drop_length = lengths[e % 4];
      drop_start = cycle + $urandom_range(300, 5);
      tile_event($urandom_range(64, 1), $urandom_range(15, 0), 30, 4, 0);
    end
    drain(20000);

    // Random backpressure and event mix
    ready_mode = READY_RANDOM;
    for (e = 0; e < 60; e = e + 1) begin
      ready_percent = (e % 4 == 0) ? 10 : (e % 4 == 1) ? 50 : (e % 4 == 2) ? 80 : 97;
      hits = ($urandom_range(3, 0) == 0) ? (($urandom_range(1, 0) == 0) ? 1 : 256) : $urandom_range(256, 1);
      case ($urandom_range(5, 0))
        0: random_event(hits, $urandom_range(5, 0));
        1: line_event($urandom_range(5, 0));
        default: tile_event(hits, $urandom_range(15, 0), $urandom_range(127, 1), $urandom_range(64, 1),
                            $urandom_range(20, 0));
      endcase
    end
    drain(200000);

    // Core reset in mid-traffic, then an event in the first cycle the merge
    // is out of reset
    for (e = 0; e < 6; e = e + 1) begin
      ready_mode = (e % 2 == 0) ? READY_HIGH : READY_RANDOM;
      tile_event(256, $urandom_range(15, 0), 60, 8, 0);
      tile_event($urandom_range(256, 1), $urandom_range(15, 0), 60, 8, 0);
      repeat ($urandom_range(400, 1)) @(posedge clk);
      core_reset(16);
      tile_event($urandom_range(256, 1), $urandom_range(15, 0), 60, 8, 0);
      drain(20000);
    end
    $display("core reset done");

    ready_mode = READY_HIGH;
    repeat (50) @(posedge clk);
    if (expected.size() != 0) begin
      fail("words left over");
    end
    if (done_count != announced) begin
      fail($sformatf("%0d of %0d events done", done_count, announced));
    end

    $display("tile lists: %0d equal codes in descending ID order, %0d saturated, %0d empty, %0d shared entries",
             seen_descending, seen_saturated, seen_empty, seen_shared);
    if (seen_descending == 0 || seen_saturated == 0 || seen_empty == 0 || seen_shared == 0) begin
      fail("a required list case never occurred");
    end

    if (errors == 0) begin
      $display("%0d events, %0d words checked", events_total, words_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
