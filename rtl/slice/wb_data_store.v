// Line data of the write queue in ten 64x64 macros, row by entry.
module wb_data_store (
  input  wire         clk,
  input  wire         write0_enable,
  input  wire [5:0]   write0_address,
  input  wire         write1_enable,
  input  wire [5:0]   write1_address,
  input  wire [319:0] write_data,
  input  wire         read0_enable,
  input  wire [5:0]   read0_address,
  input  wire         read1_enable,
  input  wire [5:0]   read1_address,
  output wire [319:0] read0_data,
  output wire [319:0] read1_data
);

  // BEAT 0
  wb_sram_64x64 u_sram0 (
    .clk           (clk),
    .write_enable  (write0_enable),
    .write_address (write0_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read0_enable),
    .read_address  (read0_address),
    .read_data     (read0_data[63:0])
  );

  wb_sram_64x64 u_sram1 (
    .clk           (clk),
    .write_enable  (write0_enable),
    .write_address (write0_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read0_enable),
    .read_address  (read0_address),
    .read_data     (read0_data[127:64])
  );

  wb_sram_64x64 u_sram2 (
    .clk           (clk),
    .write_enable  (write0_enable),
    .write_address (write0_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read0_enable),
    .read_address  (read0_address),
    .read_data     (read0_data[191:128])
  );

  wb_sram_64x64 u_sram3 (
    .clk           (clk),
    .write_enable  (write0_enable),
    .write_address (write0_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read0_enable),
    .read_address  (read0_address),
    .read_data     (read0_data[255:192])
  );

  wb_sram_64x64 u_sram4 (
    .clk           (clk),
    .write_enable  (write0_enable),
    .write_address (write0_address),
    .write_data    (write_data[319:256]),
    .read_enable   (read0_enable),
    .read_address  (read0_address),
    .read_data     (read0_data[319:256])
  );

  // BEAT 1
  wb_sram_64x64 u_sram5 (
    .clk           (clk),
    .write_enable  (write1_enable),
    .write_address (write1_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read1_enable),
    .read_address  (read1_address),
    .read_data     (read1_data[63:0])
  );

  wb_sram_64x64 u_sram6 (
    .clk           (clk),
    .write_enable  (write1_enable),
    .write_address (write1_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read1_enable),
    .read_address  (read1_address),
    .read_data     (read1_data[127:64])
  );

  wb_sram_64x64 u_sram7 (
    .clk           (clk),
    .write_enable  (write1_enable),
    .write_address (write1_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read1_enable),
    .read_address  (read1_address),
    .read_data     (read1_data[191:128])
  );

  wb_sram_64x64 u_sram8 (
    .clk           (clk),
    .write_enable  (write1_enable),
    .write_address (write1_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read1_enable),
    .read_address  (read1_address),
    .read_data     (read1_data[255:192])
  );

  wb_sram_64x64 u_sram9 (
    .clk           (clk),
    .write_enable  (write1_enable),
    .write_address (write1_address),
    .write_data    (write_data[319:256]),
    .read_enable   (read1_enable),
    .read_address  (read1_address),
    .read_data     (read1_data[319:256])
  );

endmodule
