// ============================================================================
// lsh_builder_tb_model.svh
// Reference function for the top-level testbench
// ============================================================================

// Configuration: shift in [3:0], projection of tile t in [4+48t +: 48]
typedef logic [195:0] config_t;

function automatic logic [3:0] config_shift(config_t cfg);
  return cfg[3:0];
endfunction

function automatic logic [47:0] config_proj(config_t cfg, int tile);
  return cfg[4 + 48*tile +: 48];
endfunction

function automatic config_t make_config(logic [3:0] shift, logic [47:0] proj0, logic [47:0] proj1,
                                       logic [47:0] proj2, logic [47:0] proj3);
  return {proj3, proj2, proj1, proj0, shift};
endfunction

// ----------------------------------------------------------------------------
// Hash and distance
// ----------------------------------------------------------------------------

function automatic logic [5:0] bucket_code(logic [31:0] coord, logic [47:0] proj);
  logic [5:0] code;
  for (int k = 0; k < 6; k++) begin
    int sum;
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      logic [1:0] weight;
      int         x;
      weight = proj[8*k + 2*c +: 2];
      x      = int'($signed(coord[8*c +: 8]));
      if (weight == 2'b01)
        sum = sum + x;
      else if (weight == 2'b11)
        sum = sum - x;
    end
    code[k] = (sum < 0);
  end
  return code;
endfunction

function automatic int squared_distance(logic [31:0] a, logic [31:0] b);
  int d;
  d = 0;
  for (int c = 0; c < 4; c++) begin
    int diff;
    diff = int'($signed(a[8*c +: 8])) - int'($signed(b[8*c +: 8]));
    d = d + diff * diff;
  end
  return d;
endfunction

function automatic logic [7:0] distance_code(int d, logic [3:0] shift);
  int scaled;
  scaled = d >> shift;
  return (scaled > 255) ? 8'hFF : scaled[7:0];
endfunction

// ----------------------------------------------------------------------------
// Event model
// ----------------------------------------------------------------------------

// Scratch state of the model, indexed by hit ID
logic [31:0] model_coord  [256];
logic [5:0]  model_bucket [256];
int          model_sorted [256];
logic [15:0] model_list   [4][256][4];

// Tile list of every hit: four nearest of the 12 either side in sorted order
function automatic void model_tile(int size, int tile, config_t cfg);
  logic [47:0] proj;
  int          count;
  proj = config_proj(cfg, tile);

  for (int id = 0; id < size; id++)
    model_bucket[id] = bucket_code(model_coord[id], proj);

  count = 0;
  for (int code = 0; code < 64; code++)
    for (int id = 0; id < size; id++)
      if (model_bucket[id] == code[5:0]) begin
        model_sorted[count] = id;
        count++;
      end

  for (int i = 0; i < size; i++) begin
    logic [25:0] best [4];
    int          own;
    own = model_sorted[i];
    for (int k = 0; k < 4; k++)
      best[k] = '1;
    for (int j = i - 12; j <= i + 12; j++) begin
      if (j >= 0 && j < size && j != i) begin
        logic [17:0] d;
        logic [25:0] key;
        int          other;
        other = model_sorted[j];
        d     = 18'(squared_distance(model_coord[own], model_coord[other]));
        key   = {d, other[7:0]};
        for (int k = 0; k < 4; k++)
          if (key < best[k]) begin
            for (int m = 3; m > k; m--)
              best[m] = best[m-1];
            best[k] = key;
            break;
          end
      end
    end
    for (int k = 0; k < 4; k++)
      if (best[k] == '1)
        model_list[tile][own][k] = {8'hFF, own[7:0]};
      else
        model_list[tile][own][k] = {distance_code(int'(best[k][25:8]), config_shift(cfg)), best[k][7:0]};
  end
endfunction

// Merge of the four tile lists of one hit into its adjacency word
function automatic logic [135:0] model_merge(int own);
  logic [16:0]  entry [16];
  logic [135:0] word;
  int           kept;
  logic [16:0]  previous;

  for (int t = 0; t < 4; t++)
    for (int k = 0; k < 4; k++) begin
      logic [15:0] e;
      e = model_list[t][own][k];
      entry[4*t + k] = {(e[7:0] == own[7:0]), e};
    end

  for (int i = 1; i < 16; i++) begin
    logic [16:0] key;
    int          j;
    key = entry[i];
    j   = i - 1;
    while (j >= 0 && entry[j] > key) begin
      entry[j+1] = entry[j];
      j--;
    end
    entry[j+1] = key;
  end

  word       = '0;
  word[7:0]  = own[7:0];
  kept       = 0;
  previous   = '1;
  for (int i = 0; i < 16; i++) begin
    if (!entry[i][16] && entry[i] != previous && kept < 8) begin
      word[16*kept + 8 +: 16] = entry[i][15:0];
      kept++;
    end
    previous = entry[i];
  end
  for (int k = kept; k < 8; k++)
    word[16*k + 8 +: 16] = {8'hFF, own[7:0]};
  return word;
endfunction
