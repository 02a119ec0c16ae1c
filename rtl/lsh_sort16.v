// ============================================================================
// lsh_sort16.v
// Sixteen-input odd-even merge sorting network
// ============================================================================

module lsh_sort16 #(
  parameter KEY_WIDTH = 17,
  parameter TAG_WIDTH = 8
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,
  input  wire                    in_valid,
  input  wire [TAG_WIDTH-1:0]    in_tag,
  input  wire [16*KEY_WIDTH-1:0] in_keys,
  output wire                    out_valid,
  output wire [TAG_WIDTH-1:0]    out_tag,
  output wire [16*KEY_WIDTH-1:0] out_keys
);

  localparam ALL = 16 * KEY_WIDTH;
  localparam LAYERS = 10;

  // ---------------------------------------------------------------------------
  // Layer buses, index 0 is the network input
  // ---------------------------------------------------------------------------

  wire [(LAYERS+1)*ALL-1:0]       layer_keys;
  wire [LAYERS:0]                 layer_valid;
  wire [(LAYERS+1)*TAG_WIDTH-1:0] layer_tag;

  assign layer_keys[ALL-1:0] = in_keys;
  assign layer_valid[0] = in_valid;
  assign layer_tag[TAG_WIDTH-1:0] = in_tag;

  // ---------------------------------------------------------------------------
  // Compare-exchange layers
  // ---------------------------------------------------------------------------

  // Layers are numbered by merge size P = 2^size and distance K = P / 2^step,
  // in the order of Batcher's iterative form. A register follows every
  // second layer, which gives five pipeline stages.
  genvar size;
  genvar step;
  genvar a;
  generate
    for (size = 0; size < 4; size = size + 1) begin : merge_size
      for (step = 0; step <= size; step = step + 1) begin : distance
        localparam integer LAYER = size * (size + 1) / 2 + step;
        localparam integer P = 1 << size;
        localparam integer K = 1 << (size - step);
        localparam integer OFFSET = (K == P) ? 0 : K;

        wire [ALL-1:0] layer_in = layer_keys[LAYER*ALL +: ALL];
        wire [ALL-1:0] layer_out;

        for (a = 0; a < 16; a = a + 1) begin : position
          localparam LOW = (a >= OFFSET) && (((a - OFFSET) % (2 * K)) < K) &&
                           (a + K <= 15) && ((a / (2 * P)) == ((a + K) / (2 * P)));
          localparam HIGH = (a >= K) && ((a - K) >= OFFSET) && (((a - K - OFFSET) % (2 * K)) < K) &&
                            ((a - K) / (2 * P) == (a / (2 * P)));

          if (LOW) begin : exchange
            wire [KEY_WIDTH-1:0] first = layer_in[a*KEY_WIDTH +: KEY_WIDTH];
            wire [KEY_WIDTH-1:0] second = layer_in[(a+K)*KEY_WIDTH +: KEY_WIDTH];
            wire swap = first > second;
            assign layer_out[a*KEY_WIDTH +: KEY_WIDTH] = swap ? second : first;
            assign layer_out[(a+K)*KEY_WIDTH +: KEY_WIDTH] = swap ? first : second;
          end else if (!HIGH) begin : pass
            assign layer_out[a*KEY_WIDTH +: KEY_WIDTH] = layer_in[a*KEY_WIDTH +: KEY_WIDTH];
          end
        end

        if (LAYER % 2 == 1) begin : stage
          reg [ALL-1:0]       keys_q;
          reg                 valid_q;
          reg [TAG_WIDTH-1:0] tag_q;

          always @(posedge clk) begin
            if (!rst_n) begin
              valid_q <= 1'b0;
            end else begin
              valid_q <= layer_valid[LAYER];
            end
          end

          wire stage_clk;

          lsh_clock_gate u_gate (
            .clk         (clk),
            .enable      (layer_valid[LAYER]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
          );

          always @(posedge stage_clk) begin
            keys_q <= layer_out;
            tag_q <= layer_tag[LAYER*TAG_WIDTH +: TAG_WIDTH];
          end

          assign layer_keys[(LAYER+1)*ALL +: ALL] = keys_q;
          assign layer_valid[LAYER+1] = valid_q;
          assign layer_tag[(LAYER+1)*TAG_WIDTH +: TAG_WIDTH] = tag_q;
        end else begin : direct
          assign layer_keys[(LAYER+1)*ALL +: ALL] = layer_out;
          assign layer_valid[LAYER+1] = layer_valid[LAYER];
          assign layer_tag[(LAYER+1)*TAG_WIDTH +: TAG_WIDTH] = layer_tag[LAYER*TAG_WIDTH +: TAG_WIDTH];
        end
      end
    end
  endgenerate

  assign out_keys = layer_keys[LAYERS*ALL +: ALL];
  assign out_valid = layer_valid[LAYERS];
  assign out_tag = layer_tag[LAYERS*TAG_WIDTH +: TAG_WIDTH];

endmodule
