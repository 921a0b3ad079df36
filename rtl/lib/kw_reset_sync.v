// Reset synchroniser with asynchronous assertion and synchronous release.
module kw_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  // These two flops are the only ones in the design with an asynchronous
  // reset. They must stay out of the scan chains.
  reg release_meta;
  reg release_out;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_out <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out <= release_meta;
    end
  end

  assign rst_out_n = release_out;

endmodule
