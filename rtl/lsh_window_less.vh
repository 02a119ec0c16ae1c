// ============================================================================
// lsh_window_less.vh
// Key order of the window search
// ============================================================================

// Key order as a tree of bit-pair decisions, five levels deep, because the
// plain compare is built as a chain through all 26 bits.
function less;
  input [25:0] left;
  input [25:0] right;
  reg   [31:0] lower;
  reg   [31:0] same;
  integer width;
  integer place;
  begin
    lower = 32'd0;
    same = {32{1'b1}};
    for (place = 0; place < 26; place = place + 1) begin
      lower[place] = ~left[place] & right[place];
      same[place] = ~(left[place] ^ right[place]);
    end
    for (width = 1; width < 32; width = width * 2) begin
      for (place = 0; place + width < 32; place = place + 2 * width) begin
        lower[place] = lower[place+width] | (same[place+width] & lower[place]);
        same[place] = same[place+width] & same[place];
      end
    end
    less = lower[0];
  end
endfunction
