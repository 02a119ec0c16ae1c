// ============================================================================
// lsh_status.v
// Status counters and ring capture handshake
// ============================================================================

module lsh_status (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        config_rst_n,

  input  wire        word_done,
  input  wire        event_done,
  input  wire        error_event,

  input  wire        request_toggle,
  output reg         acknowledge_toggle,
  output reg  [39:0] hold
);

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  reg [15:0] events_completed;
  reg [22:0] hits_completed;
  reg        protocol_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      events_completed <= 16'd0;
      hits_completed   <= 23'd0;
      protocol_error   <= 1'b0;
    end else begin
      if (event_done) begin
        events_completed <= events_completed + 16'd1;
      end
      if (word_done) begin
        hits_completed <= hits_completed + 23'd1;
      end
      if (error_event) begin
        protocol_error <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Capture request from the ring
  // ---------------------------------------------------------------------------

  // This side belongs to the ring reset, so a core reset never loses or
  // repeats an acknowledge. The edge detector needs no reset because it
  // follows the synchronizer while the ring reset masks the capture.
  wire request_sync;
  reg  request_seen;
  wire capture;

  lsh_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  always @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign capture = config_rst_n & (request_sync ^ request_seen);

  always @(posedge clk) begin
    if (capture) begin
      hold <= {protocol_error, hits_completed, events_completed};
    end
  end

  always @(posedge clk) begin
    if (!config_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (capture) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

endmodule
