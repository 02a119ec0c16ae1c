// ============================================================================
// ICGx1_ASAP7_75t_R.v
// Behavioural model of the kit's clock gate
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Enable latch, open while the clock is low. The explicit event list and
  // the nonblocking assignment keep lint from taking it for a stray latch.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
