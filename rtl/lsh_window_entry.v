// ============================================================================
// lsh_window_entry.v
// One window slot with its insertion list
// ============================================================================

module lsh_window_entry (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          hit_load,
  input  wire          hit_real,
  input  wire [39:0]   hit_data,
  input  wire          hit_bank,
  input  wire [3:0]    hit_shift,
  input  wire          hit_last,
  input  wire          retire,
  input  wire          list_load,
  input  wire [103:0]  list_data,
  input  wire          insert,
  input  wire [25:0]   candidate,
  input  wire [3:0]    tree_ahead,
  output reg           live,
  output reg  [39:0]   data,
  output reg           bank,
  output reg  [3:0]    shift,
  output reg           last,
  output reg  [103:0]  list
);

  `include "lsh_window_less.vh"

  // ---------------------------------------------------------------------------
  // Hit and event fields
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else if (hit_load) begin
      live <= hit_real;
    end else if (retire) begin
      live <= 1'b0;
    end
  end

  wire hit_clk;

  lsh_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always @(posedge hit_clk) begin
    data <= hit_data;
    bank <= hit_bank;
    shift <= hit_shift;
    last <= hit_last;
  end

  // ---------------------------------------------------------------------------
  // Insertion loop
  // ---------------------------------------------------------------------------

  // The tree's list bypasses the register, because at six lanes the first
  // successor candidate arrives in the same cycle as the tree's list. The
  // candidate is compared with the tree's list outside, once per lane, so the
  // bypass select stays off the compare path.
  wire [103:0] base = list_load ? list_data : list;

  wire [3:0] list_ahead;
  wire [3:0] ahead = list_load ? tree_ahead : list_ahead;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : place
      assign list_ahead[k] = less(candidate, list[k*26 +: 26]);
    end
  endgenerate

  wire [103:0] inserted;

  assign inserted[25:0] = ahead[0] ? candidate : base[25:0];

  generate
    for (k = 1; k < 4; k = k + 1) begin : shifted
      assign inserted[k*26 +: 26] = ahead[k-1] ? base[(k-1)*26 +: 26] : (ahead[k] ? candidate : base[k*26 +: 26]);
    end
  endgenerate

  // Insert comes from the lane's registered valid and row, not from the
  // key compare, so it is early enough for the gate.
  wire list_clk;

  lsh_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (insert | list_load),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always @(posedge list_clk) begin
    list <= insert ? inserted : list_data;
  end

endmodule
