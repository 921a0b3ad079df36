// In-order read queue of sixteen entries with its write dependencies.
module wb_read_queue (
  input  wire        clk,
  input  wire        reset,

  // ARRIVING REQUEST
  input  wire        arrival_valid,
  input  wire        arrival_write,
  input  wire [4:0]  arrival_bank,
  input  wire [16:0] arrival_row,
  input  wire [6:0]  arrival_col,
  input  wire [9:0]  arrival_tag,
  input  wire [1:0]  arrival_port,
  input  wire        arrival_write_wait,
  input  wire [5:0]  arrival_write_entry,
  output wire        arrival_read_wait,
  output reg  [3:0]  arrival_read_slot,
  output reg         req_ready,

  // ISSUED COMMAND
  input  wire        col_valid,
  input  wire        col_write,
  input  wire [5:0]  col_entry,

  // HEAD
  output reg         head_valid,
  output reg  [4:0]  head_bank,
  output reg  [16:0] head_row,
  output reg  [6:0]  head_col,
  output reg  [9:0]  head_tag,
  output reg  [1:0]  head_port,
  output reg  [3:0]  head_slot,
  output reg         head_write_wait,
  output reg  [5:0]  head_write_entry,
  output wire        empty
);

  integer n;

  // SLOTS
  reg [15:0] valid;
  reg [15:0] tail;
  reg [15:0] write_wait;
  reg [4:0]  bank        [0:15];
  reg [16:0] row         [0:15];
  reg [6:0]  col         [0:15];
  reg [9:0]  tag         [0:15];
  reg [1:0]  port        [0:15];
  reg [5:0]  write_entry [0:15];

  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  count;
  reg        ready_last;

  wire push = arrival_valid && !arrival_write;
  wire pop  = col_valid && !col_write;
  wire write_retires = col_valid && col_write;

  wire [3:0] read_pointer_next = read_pointer + {3'd0, pop};

  // ARRIVAL COMPARE
  reg [15:0] line_hit;
  reg [15:0] valid_after_pop;
  always @* begin
    for (n = 0; n < 16; n = n + 1) begin
      line_hit[n]        = valid[n] && bank[n] == arrival_bank && row[n] == arrival_row && col[n] == arrival_col;
      valid_after_pop[n] = valid[n] && !(pop && read_pointer == n[3:0]);
    end
  end

  wire [15:0] read_tail_hit = line_hit & tail & valid_after_pop;
  assign arrival_read_wait = arrival_valid && arrival_write && |read_tail_hit;

  always @* begin
    arrival_read_slot = 4'd0;
    for (n = 0; n < 16; n = n + 1)
      if (read_tail_hit[n])
        arrival_read_slot = arrival_read_slot | n[3:0];
  end

  // NEXT SLOT STATE
  reg [15:0] valid_next;
  reg [15:0] write_wait_next;
  always @* begin
    for (n = 0; n < 16; n = n + 1) begin
      if (push && write_pointer == n[3:0]) begin
        valid_next[n]      = 1'b1;
        write_wait_next[n] = arrival_write_wait;
      end else begin
        valid_next[n]      = valid[n] && !(pop && read_pointer == n[3:0]);
        write_wait_next[n] = write_wait[n] && !(write_retires && col_entry == write_entry[n]);
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      valid      <= 16'd0;
      write_wait <= 16'd0;
    end else begin
      valid      <= valid_next;
      write_wait <= write_wait_next;
    end
  end

  always @(posedge clk) begin
    for (n = 0; n < 16; n = n + 1) begin
      if (push && write_pointer == n[3:0]) begin
        bank[n]        <= arrival_bank;
        row[n]         <= arrival_row;
        col[n]         <= arrival_col;
        tag[n]         <= arrival_tag;
        port[n]        <= arrival_port;
        write_entry[n] <= arrival_write_entry;
        tail[n]        <= 1'b1;
      end else if (push && line_hit[n]) begin
        tail[n] <= 1'b0;
      end
    end
  end

  // POINTERS AND COUNT
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer  <= read_pointer_next;
      count         <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  assign empty = count == 5'd0;

  // HEAD COPY
  // The head is a registered copy of the slot that will be at the read pointer, so the
  // scheduler sees its fields straight from flops. An arriving read lands in it directly.
  wire head_from_arrival = push && write_pointer == read_pointer_next;

  // The blocking entry is cleared while the head is empty, because the slots' entry fields have
  // no reset and an unknown there would reach the row pick of the write queue.
  always @(posedge clk) begin
    if (reset) begin
      head_valid       <= 1'b0;
      head_write_wait  <= 1'b0;
      head_write_entry <= 6'd0;
    end else begin
      head_valid      <= valid_next[read_pointer_next];
      head_write_wait <= write_wait_next[read_pointer_next];
      if (!valid_next[read_pointer_next])
        head_write_entry <= 6'd0;
      else if (head_from_arrival)
        head_write_entry <= arrival_write_entry;
      else
        head_write_entry <= write_entry[read_pointer_next];
    end
  end

  always @(posedge clk) begin
    head_slot <= read_pointer_next;
    if (head_from_arrival) begin
      head_bank <= arrival_bank;
      head_row  <= arrival_row;
      head_col  <= arrival_col;
      head_tag  <= arrival_tag;
      head_port <= arrival_port;
    end else begin
      head_bank <= bank[read_pointer_next];
      head_row  <= row[read_pointer_next];
      head_col  <= col[read_pointer_next];
      head_tag  <= tag[read_pointer_next];
      head_port <= port[read_pointer_next];
    end
  end

  // READY
  // A high req_ready lets one read arrive on the next cycle, and that read reaches a slot two
  // cycles later. Both ready cycles still in flight are counted against the free slots.
  wire [5:0] claimed = {1'b0, count} + {5'd0, push} + {5'd0, ready_last} + {5'd0, req_ready};
  wire       room    = claimed < 6'd16;

  always @(posedge clk) begin
    if (reset) begin
      req_ready  <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      req_ready  <= room;
      ready_last <= req_ready;
    end
  end

endmodule
