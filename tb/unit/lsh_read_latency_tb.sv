// ============================================================================
// lsh_read_latency_tb.sv
// Result read latency from merge address to merge input
// ============================================================================

`timescale 1ns/1ps

module lsh_read_latency_tb;

  // The specified latency. A run with LATENCY set to any other value must fail.
  parameter int LATENCY = 4;

  localparam int HITS       = 12;
  localparam int MAX_DELAY  = 8;
  localparam int MAX_CYCLES = 20000;
  localparam int MAX_READS  = 64;

  // ---------------------------------------------------------------------------
  // Clocks, resets and design
  // ---------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.44643 clk = ~clk;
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
  // Stored words
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] stored_word(int tile, logic bank, logic [7:0] address);
    case ({tile[1:0], bank})
      3'b000: return dut.u_tile0.u_result.bank[0].u_sram.u_macro.memory[address];
      3'b001: return dut.u_tile0.u_result.bank[1].u_sram.u_macro.memory[address];
      3'b010: return dut.u_tile1.u_result.bank[0].u_sram.u_macro.memory[address];
      3'b011: return dut.u_tile1.u_result.bank[1].u_sram.u_macro.memory[address];
      3'b100: return dut.u_tile2.u_result.bank[0].u_sram.u_macro.memory[address];
      3'b101: return dut.u_tile2.u_result.bank[1].u_sram.u_macro.memory[address];
      3'b110: return dut.u_tile3.u_result.bank[0].u_sram.u_macro.memory[address];
      default: return dut.u_tile3.u_result.bank[1].u_sram.u_macro.memory[address];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // Registers are sampled on the falling edge, after every rising-edge
  // update. Cycle c is the cycle that follows rising edge c.
  int           cycle = 0;
  int           reads = 0;
  int           read_cycle [MAX_READS];
  logic         read_bank  [MAX_READS];
  logic [7:0]   read_addr  [MAX_READS];
  logic [63:0]  expected   [MAX_READS][4];
  logic [255:0] merge_data [MAX_CYCLES];
  int           words = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (adj_valid && adj_ready)
      words <= words + 1;
  end

  always @(negedge clk) begin
    if (cycle < MAX_CYCLES)
      merge_data[cycle] = dut.u_merge.read_data_q;
    if (dut.u_merge.u_issue.read_enable === 1'b1 && reads < MAX_READS) begin
      read_cycle[reads] = cycle;
      read_bank[reads]  = dut.u_merge.u_issue.read_bank;
      read_addr[reads]  = dut.u_merge.u_issue.read_addr;
      for (int t = 0; t < 4; t++)
        expected[reads][t] = stored_word(t, read_bank[reads], read_addr[reads]);
      reads++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  int errors = 0;

  task automatic send_event();
    for (int i = 0; i < HITS; i++) begin
      @(negedge clk);
      hit_valid = 1'b1;
      hit_last  = (i == HITS - 1);
      hit_data  = {8'(i), random_word()};
      do @(posedge clk); while (hit_ready !== 1'b1);
    end
    @(negedge clk);
    hit_valid = 1'b0;
    hit_last  = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Measurement
  // ---------------------------------------------------------------------------

  // A delay fits a tile if every read's words sit in the merge's input
  // register that many cycles after the address register took the read.
  // Only the specified delay may fit, so reads of equal words cannot pass
  // for another latency.
  function automatic bit delay_fits(int tile, int delay);
    for (int r = 0; r < reads; r++) begin
      int seen;
      seen = read_cycle[r] + delay;
      if (seen >= cycle || seen >= MAX_CYCLES)
        return 1'b0;
      if (merge_data[seen][64*tile +: 64] !== expected[r][tile])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic measure();
    for (int t = 0; t < 4; t++) begin
      string fitting;
      int    count;
      fitting = "";
      count   = 0;
      for (int d = 1; d <= MAX_DELAY; d++)
        if (delay_fits(t, d)) begin
          fitting = {fitting, $sformatf(" %0d", d)};
          count++;
        end
      if (count == 1 && delay_fits(t, LATENCY)) begin
        $display("tile %0d: %0d reads, latency %0d cycles", t, reads, LATENCY);
      end
      else begin
        errors++;
        $display("ERROR tile %0d: %0d reads fit the delays {%s }, expected exactly %0d", t, reads, fitting, LATENCY);
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);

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

    send_event();
    while (words < HITS && cycle < MAX_CYCLES - 2 * MAX_DELAY)
      @(posedge clk);
    repeat (2 * MAX_DELAY) @(posedge clk);
    @(negedge clk);

    if (words != HITS) begin
      errors++;
      $display("ERROR %0d of %0d adjacency words by cycle %0d", words, HITS, cycle);
    end
    if (reads != HITS) begin
      errors++;
      $display("ERROR %0d reads issued for %0d hits", reads, HITS);
    end
    for (int r = 0; r < reads; r++)
      for (int t = 0; t < 4; t++)
        if ($isunknown(expected[r][t])) begin
          errors++;
          $display("ERROR tile %0d bank %0d address %0d read before it was written", t, read_bank[r],
                   read_addr[r]);
        end
    measure();

    if (errors == 0) begin
      $display("PASS read latency %0d cycles on every tile", LATENCY);
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "read latency");
    end
    $finish;
  end

endmodule
