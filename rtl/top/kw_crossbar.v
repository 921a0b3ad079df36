// Request crossbar from the four fabric ports to the eight slices.
module kw_crossbar (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire [7:0]    credit_clear,

  // PORT HEADS
  input  wire [3:0]    head_valid,
  input  wire [3:0]    head_write,
  input  wire [31:0]   head_slice,       // one-hot, eight bits a port
  input  wire [19:0]   head_bank,
  input  wire [67:0]   head_row,
  input  wire [27:0]   head_col,
  input  wire [39:0]   head_tag,
  input  wire [3:0]    head_beats_ready,
  input  wire [1279:0] head_data,
  output wire [3:0]    cmd_pop,
  output wire [3:0]    data_pop,

  // SLICE REQUEST PORTS
  input  wire [7:0]    slice_ready,
  input  wire [7:0]    slice_credit,
  output wire [7:0]    req_valid,
  output wire [7:0]    req_write,
  output wire [7:0]    req_beat,
  output wire [39:0]   req_bank,
  output wire [135:0]  req_row,
  output wire [55:0]   req_col,
  output wire [79:0]   req_tag,
  output wire [15:0]   req_port,
  output wire [2559:0] req_data,
  output wire          idle
);

  wire [31:0] grant;                     // four bits a slice
  wire [7:0]  grant_write;
  wire [7:0]  grant_second_beat;
  wire [7:0]  output_idle;

  genvar slice;
  genvar port;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_output
      wire [3:0] read_request;
      wire [3:0] write_request;

      for (port = 0; port < 4; port = port + 1) begin : g_request
        wire for_slice = head_valid[port] & head_slice[port*8 + slice];
        assign read_request[port] = for_slice & ~head_write[port];
        assign write_request[port] = for_slice & head_write[port] & head_beats_ready[port];
      end

      kw_crossbar_output u_output (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .clear             (credit_clear[slice]),
        .read_request      (read_request),
        .write_request     (write_request),
        .head_bank         (head_bank),
        .head_row          (head_row),
        .head_col          (head_col),
        .head_tag          (head_tag),
        .head_data         (head_data),
        .grant             (grant[slice*4 +: 4]),
        .grant_write       (grant_write[slice]),
        .grant_second_beat (grant_second_beat[slice]),
        .slice_ready       (slice_ready[slice]),
        .slice_credit      (slice_credit[slice]),
        .req_valid         (req_valid[slice]),
        .req_write         (req_write[slice]),
        .req_beat          (req_beat[slice]),
        .req_bank          (req_bank[slice*5 +: 5]),
        .req_row           (req_row[slice*17 +: 17]),
        .req_col           (req_col[slice*7 +: 7]),
        .req_tag           (req_tag[slice*10 +: 10]),
        .req_port          (req_port[slice*2 +: 2]),
        .req_data          (req_data[slice*320 +: 320]),
        .idle              (output_idle[slice])
      );
    end
  endgenerate

  // FIFO POPS
  // A read leaves the command FIFO when granted, a write after its second
  // beat. Every granted write beat leaves the data FIFO.
  reg [3:0] cmd_pop_any;
  reg [3:0] data_pop_any;
  integer   pop_port;
  integer   pop_slice;

  always @* begin
    cmd_pop_any = 4'd0;
    data_pop_any = 4'd0;
    for (pop_port = 0; pop_port < 4; pop_port = pop_port + 1) begin
      for (pop_slice = 0; pop_slice < 8; pop_slice = pop_slice + 1) begin
        cmd_pop_any[pop_port] = cmd_pop_any[pop_port] | (grant[pop_slice*4 + pop_port] & (~grant_write[pop_slice] | grant_second_beat[pop_slice]));
        data_pop_any[pop_port] = data_pop_any[pop_port] | (grant[pop_slice*4 + pop_port] & grant_write[pop_slice]);
      end
    end
  end

  assign cmd_pop = cmd_pop_any;
  assign data_pop = data_pop_any;
  assign idle = &output_idle;

endmodule
