// Two-flop synchroniser for one level signal.
module kw_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  // Neither stage has a reset, because a reset term would sit in front of
  // the first stage. Both stages flush within two clocks of any reset.
  reg stage_meta;
  reg stage_out;

  always @(posedge clk) begin
    stage_meta <= data_in;
    stage_out <= stage_meta;
  end

  assign data_out = stage_out;

endmodule
