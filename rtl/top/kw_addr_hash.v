// Address hash from a fabric line address to slice, bank, row and column.
module kw_addr_hash (
  input  wire [37:6] address,
  output wire [2:0]  slice,
  output wire [4:0]  bank,
  output wire [16:0] row,
  output wire [6:0]  col
);

  // Slice and bank are folded with the low row bits, so the mapping stays
  // one to one over address bits 37 to 6.
  assign slice = address[15:13] ^ address[23:21];
  assign bank = address[20:16] ^ address[25:21];
  assign row = address[37:21];
  assign col = address[12:6];

endmodule
