// One crossbar output with its arbiter, multiplexer, output registers and write credits.
module kw_crossbar_output (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          clear,            // slice in reset, or released in this cycle

  // PORT HEADS
  input  wire [3:0]    read_request,
  input  wire [3:0]    write_request,    // both beats stored
  input  wire [19:0]   head_bank,
  input  wire [67:0]   head_row,
  input  wire [27:0]   head_col,
  input  wire [39:0]   head_tag,
  input  wire [1279:0] head_data,
  output wire [3:0]    grant,
  output wire          grant_write,
  output wire          grant_second_beat,

  // SLICE REQUEST PORT
  input  wire          slice_ready,
  input  wire          slice_credit,
  output wire          req_valid,
  output wire          req_write,
  output wire          req_beat,
  output wire [4:0]    req_bank,
  output wire [16:0]   req_row,
  output wire [6:0]    req_col,
  output wire [9:0]    req_tag,
  output wire [1:0]    req_port,
  output wire [319:0]  req_data,
  output wire          idle
);

  function [3:0] lowest_set;
    input [3:0] bits;
    begin
      lowest_set = bits & (~bits + 4'd1);
    end
  endfunction

  reg [6:0] credit_count;
  reg       credit_in;
  reg       lock;                        // second beat of a write is due
  reg [3:0] lock_port;
  reg [3:0] priority_mask;               // ports after the last grant

  // ELIGIBLE REQUESTS
  wire       has_credit = credit_count != 7'd0;
  wire [3:0] write_eligible = write_request & {4{has_credit & ~clear}};
  wire [3:0] read_eligible = read_request & {4{~clear}};
  wire [3:0] any_eligible = read_eligible | write_eligible;

  // ROUND ROBIN
  // Both picks are made ahead, with and without reads, so that req_ready
  // from the slice only drives the last select. It arrives late, over the
  // wire from the slice edge, and is used in the cycle it is seen.
  wire [3:0] masked_any = any_eligible & priority_mask;
  wire [3:0] masked_write = write_eligible & priority_mask;
  wire [3:0] pick_any = (|masked_any) ? lowest_set(masked_any) : lowest_set(any_eligible);
  wire [3:0] pick_write = (|masked_write) ? lowest_set(masked_write) : lowest_set(write_eligible);
  wire [3:0] new_grant = slice_ready ? pick_any : pick_write;
  wire       new_write = |(new_grant & write_request);
  wire       first_beat = ~lock & new_write;

  assign grant = lock ? lock_port : new_grant;
  assign grant_write = lock | new_write;
  assign grant_second_beat = lock;

  always @(posedge clk) begin
    if (!rst_n) begin
      lock <= 1'b0;
      lock_port <= 4'd0;
      priority_mask <= 4'd0;
    end else begin
      lock <= first_beat;
      if (first_beat) begin
        lock_port <= new_grant;
      end
      if (~lock & |new_grant) begin
        priority_mask <= {new_grant[2] | new_grant[1] | new_grant[0], new_grant[1] | new_grant[0], new_grant[0], 1'b0};
      end
    end
  end

  // WRITE CREDITS
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= 7'd0;
    end else if (clear) begin
      credit_in <= 1'b0;
      credit_count <= 7'd0;
    end else begin
      credit_in <= slice_credit;
      credit_count <= credit_count + {6'd0, credit_in} - {6'd0, first_beat};
    end
  end

  // REQUEST MULTIPLEXERS
  // A granted write is always the write pick, because no eligible port
  // lies between the pointer and it. The data path and one copy of the
  // fields therefore select without req_ready, and req_ready picks between
  // the two copies of the fields at the end.
  wire [3:0]   write_select = lock ? lock_port : pick_write;
  wire         take_any = slice_ready & ~lock;
  reg  [4:0]   write_bank;
  reg  [16:0]  write_row;
  reg  [6:0]   write_col;
  reg  [9:0]   write_tag;
  reg  [4:0]   any_bank;
  reg  [16:0]  any_row;
  reg  [6:0]   any_col;
  reg  [9:0]   any_tag;
  reg  [319:0] write_data;
  integer      port;

  always @* begin
    write_bank = 5'd0;
    write_row = 17'd0;
    write_col = 7'd0;
    write_tag = 10'd0;
    any_bank = 5'd0;
    any_row = 17'd0;
    any_col = 7'd0;
    any_tag = 10'd0;
    write_data = 320'd0;
    for (port = 0; port < 4; port = port + 1) begin
      write_bank = write_bank | ({5{write_select[port]}} & head_bank[port*5 +: 5]);
      write_row = write_row | ({17{write_select[port]}} & head_row[port*17 +: 17]);
      write_col = write_col | ({7{write_select[port]}} & head_col[port*7 +: 7]);
      write_tag = write_tag | ({10{write_select[port]}} & head_tag[port*10 +: 10]);
      any_bank = any_bank | ({5{pick_any[port]}} & head_bank[port*5 +: 5]);
      any_row = any_row | ({17{pick_any[port]}} & head_row[port*17 +: 17]);
      any_col = any_col | ({7{pick_any[port]}} & head_col[port*7 +: 7]);
      any_tag = any_tag | ({10{pick_any[port]}} & head_tag[port*10 +: 10]);
      write_data = write_data | ({320{write_select[port]}} & head_data[port*320 +: 320]);
    end
  end

  wire [1:0] write_port = {write_select[3] | write_select[2], write_select[3] | write_select[1]};
  wire [1:0] any_port = {pick_any[3] | pick_any[2], pick_any[3] | pick_any[1]};

  // OUTPUT REGISTERS
  reg         valid_q;
  reg         write_q;
  reg         beat_q;
  reg [4:0]   bank_q;
  reg [16:0]  row_q;
  reg [6:0]   col_q;
  reg [9:0]   tag_q;
  reg [1:0]   port_q;
  reg [319:0] data_q;
  wire        data_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      beat_q <= 1'b0;
    end else begin
      valid_q <= |grant & ~clear;
      write_q <= grant_write & ~clear;
      beat_q <= lock & ~clear;
    end
  end

  always @(posedge clk) begin
    bank_q <= take_any ? any_bank : write_bank;
    row_q <= take_any ? any_row : write_row;
    col_q <= take_any ? any_col : write_col;
    tag_q <= take_any ? any_tag : write_tag;
    port_q <= take_any ? any_port : write_port;
  end

  kw_clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (lock | |write_eligible),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_q <= write_data;
  end

  assign req_valid = valid_q;
  assign req_write = write_q;
  assign req_beat = beat_q;
  assign req_bank = bank_q;
  assign req_row = row_q;
  assign req_col = col_q;
  assign req_tag = tag_q;
  assign req_port = port_q;
  assign req_data = data_q;
  assign idle = ~valid_q & ~lock;

endmodule
