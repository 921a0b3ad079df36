// Isolation clamps on the DFI and read issue outputs of one slice.
module kw_iso_clamp (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          isolate_request,
  input  wire          test_mode,

  // FROM SLICE
  input  wire [55:0]   slice_dfi_address,
  input  wire [3:0]    slice_dfi_cs_n,
  input  wire [3:0]    slice_dfi_wrdata_en,
  input  wire [319:0]  slice_dfi_wrdata,
  input  wire [3:0]    slice_dfi_rddata_en,
  input  wire          slice_rtag_valid,
  input  wire [9:0]    slice_rtag_tag,
  input  wire [1:0]    slice_rtag_port,

  // CLAMPED
  output wire [55:0]   dfi_address,
  output wire [3:0]    dfi_cs_n,
  output wire [3:0]    dfi_wrdata_en,
  output wire [319:0]  dfi_wrdata,
  output wire [3:0]    dfi_rddata_en,
  output wire          rtag_valid,
  output wire [9:0]    rtag_tag,
  output wire [1:0]    rtag_port
);

  // LOCAL ISOLATION REGISTER
  // The request crosses the spine once and is registered beside this slice's clamps, so the
  // path to the DFI pins starts in the clamp strip. Isolation therefore follows the request
  // one cycle later, and resets to on. The handshake clamps north of the slice keep a register
  // of their own with the same behaviour.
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

  // CHIP SELECT HELD HIGH
  assign dfi_cs_n = slice_dfi_cs_n | {4{isolate}};

  // EVERYTHING ELSE HELD LOW
  assign dfi_address = slice_dfi_address & {56{pass}};
  assign dfi_wrdata_en = slice_dfi_wrdata_en & {4{pass}};
  assign dfi_wrdata = slice_dfi_wrdata & {320{pass}};
  assign dfi_rddata_en = slice_dfi_rddata_en & {4{pass}};
  assign rtag_valid = slice_rtag_valid & pass;
  assign rtag_tag = slice_rtag_tag & {10{pass}};
  assign rtag_port = slice_rtag_port & {2{pass}};

endmodule
