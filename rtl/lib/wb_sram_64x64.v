// Line data macro of 64 rows by 64 bits, written whole.
module wb_sram_64x64 (
  input  wire        clk,
  input  wire        write_enable,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read_enable,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wclk      (clk),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
