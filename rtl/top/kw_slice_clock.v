// Clock of one slice, with its enable register beside the gate.
module kw_slice_clock (
  input  wire clk,
  input  wire rst_n,
  input  wire enable_next,
  input  wire test_enable,
  output wire gated_clk
);

  reg enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
    end
  end

  kw_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
