// Isolation clamps on the handshake, status and scan outputs of one slice.
module kw_iso_handshake (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       isolate_request,
  input  wire       test_mode,

  // FROM SLICE
  input  wire       slice_req_ready,
  input  wire       slice_wr_credit,
  input  wire [1:0] slice_pwr_state,
  input  wire       slice_pwr_idle,
  input  wire [3:0] slice_scan_out,

  // CLAMPED
  output wire       req_ready,
  output wire       wr_credit,
  output wire [1:0] pwr_state,
  output wire       pwr_idle,
  output wire [3:0] scan_out
);

  // LOCAL ISOLATION REGISTER
  // These outputs leave the slice's north edge for the crossbar and the sequencer, so their
  // clamps sit there with a register of their own instead of sharing the one in the clamp
  // strip at the far edge. It follows the request one cycle later and resets to on, exactly
  // as the strip's register does.
  reg isolate_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      isolate_q <= 1'b1;
    end else begin
      isolate_q <= isolate_request;
    end
  end

  // Scan must reach the slices, so test mode overrides isolation.
  wire isolate = isolate_q & ~test_mode;
  wire pass = ~isolate;

  // EVERYTHING HELD LOW
  assign req_ready = slice_req_ready & pass;
  assign wr_credit = slice_wr_credit & pass;
  assign pwr_state = slice_pwr_state & {2{pass}};
  assign pwr_idle = slice_pwr_idle & pass;
  assign scan_out = slice_scan_out & {4{pass}};

endmodule
