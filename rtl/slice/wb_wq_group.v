// A clock-gated group of write queue entries with its own broadcast copies.
module wb_wq_group #(
  parameter ENTRIES = 16
) (
  input  wire                 group_clk,
  input  wire                 reset,

  // ENTRY EVENTS
  input  wire [ENTRIES-1:0]   allocate,
  input  wire [ENTRIES-1:0]   fill,
  input  wire [ENTRIES-1:0]   issue,
  input  wire [ENTRIES-1:0]   retire,
  input  wire [4:0]           new_bank,
  input  wire [16:0]          new_row,
  input  wire [6:0]           new_col,
  input  wire                 new_page_open,
  input  wire                 new_column_ready,
  input  wire                 new_read_wait,
  input  wire [3:0]           new_read_slot,

  // BROADCASTS, NEXT VALUES
  input  wire [2:0]           row_cast_kind_next,
  input  wire [4:0]           row_cast_bank_next,
  input  wire [16:0]          row_cast_row_next,
  input  wire                 col_cast_valid_next,
  input  wire                 col_cast_write_next,
  input  wire [4:0]           col_cast_bank_next,
  input  wire [3:0]           col_cast_slot_next,
  input  wire                 rcd_cast_valid_next,
  input  wire [4:0]           rcd_cast_bank_next,

  // ARRIVING REQUEST
  input  wire                 arrival_write,     // a write is allocated in this cycle
  input  wire [4:0]           arrival_bank,
  input  wire [16:0]          arrival_row,
  input  wire [6:0]           arrival_col,

  // PICK CONDITIONS
  input  wire [31:0]          bank_row_ready_next,
  input  wire [7:0]           group_write_ready,
  input  wire                 row_pick_enable,
  input  wire                 head_block_valid,
  input  wire [4:0]           head_block_bank,
  input  wire                 age_tick,

  // RESULTS
  output wire [ENTRIES-1:0]   column_request,
  output wire [ENTRIES-1:0]   row_request,
  output wire [ENTRIES-1:0]   occupied,
  output wire [ENTRIES-1:0]   row_sibling,       // pending and page-open in the bank of a broadcast WR
  output wire [ENTRIES-1:0]   line_tail,         // youngest pending write to the arriving line
  output wire [ENTRIES-1:0]   over_age,
  output wire [ENTRIES-1:0]   head_bank_wanted,  // a write needs another row of the head read's bank
  output wire [ENTRIES*5-1:0] bank_tags,
  output wire [ENTRIES*17-1:0] row_tags,
  output wire [ENTRIES*7-1:0] col_tags
);

  localparam [1:0] FREE    = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] QUEUED  = 2'd2;
  localparam [1:0] ISSUED  = 2'd3;

  localparam [2:0] ROW_ACT   = 3'd1;
  localparam [2:0] ROW_PRE   = 3'd2;
  localparam [2:0] ROW_PREAB = 3'd3;
  localparam [2:0] ROW_REFAB = 3'd4;
  localparam [2:0] ROW_SRE   = 3'd5;

  // BROADCAST COPIES
  reg [2:0]  row_cast_kind;
  reg [4:0]  row_cast_bank;
  reg [16:0] row_cast_row;
  reg        col_cast_valid;
  reg        col_cast_write;
  reg [4:0]  col_cast_bank;
  reg [3:0]  col_cast_slot;
  reg        rcd_cast_valid;
  reg [4:0]  rcd_cast_bank;

  always @(posedge group_clk) begin
    if (reset) begin
      row_cast_kind  <= 3'd0;
      col_cast_valid <= 1'b0;
      rcd_cast_valid <= 1'b0;
    end else begin
      row_cast_kind  <= row_cast_kind_next;
      col_cast_valid <= col_cast_valid_next;
      rcd_cast_valid <= rcd_cast_valid_next;
    end
  end

  always @(posedge group_clk) begin
    row_cast_bank  <= row_cast_bank_next;
    row_cast_row   <= row_cast_row_next;
    col_cast_write <= col_cast_write_next;
    col_cast_bank  <= col_cast_bank_next;
    col_cast_slot  <= col_cast_slot_next;
    rcd_cast_bank  <= rcd_cast_bank_next;
  end

  wire row_cast_all = row_cast_kind == ROW_PREAB || row_cast_kind == ROW_REFAB || row_cast_kind == ROW_SRE;

  // ENTRIES
  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      reg [1:0]  state;
      reg [4:0]  bank;
      reg [16:0] row;
      reg [6:0]  col;
      reg        page_open;
      reg        tail;
      reg        read_wait;
      reg [3:0]  read_slot;
      reg [2:0]  age;
      reg        aged;
      reg        column_ready;
      reg        row_ready;

      wire pending    = state == FILLING || state == QUEUED;
      wire row_bank   = row_cast_bank == bank;
      wire row_opens  = row_cast_kind == ROW_ACT && row_bank && row_cast_row == row;
      wire row_closes = (row_cast_kind == ROW_PRE && row_bank) || row_cast_all;
      wire col_closes = col_cast_valid && col_cast_write && col_cast_bank == bank;
      wire rcd_done   = rcd_cast_valid && rcd_cast_bank == bank;
      wire read_done  = col_cast_valid && !col_cast_write && col_cast_slot == read_slot;
      wire line_hit   = arrival_bank == bank && arrival_row == row && arrival_col == col;
      wire head_bank  = head_block_bank == bank;
      wire head_wants = head_block_valid && head_bank;

      // state
      always @(posedge group_clk) begin
        if (reset)
          state <= FREE;
        else if (allocate[e])
          state <= FILLING;
        else if (fill[e])
          state <= QUEUED;
        else if (issue[e])
          state <= ISSUED;
        else if (retire[e])
          state <= FREE;
      end

      // tags
      always @(posedge group_clk) begin
        if (allocate[e]) begin
          bank      <= new_bank;
          row       <= new_row;
          col       <= new_col;
          read_slot <= new_read_slot;
        end
      end

      // page-open and line order
      always @(posedge group_clk) begin
        if (allocate[e]) begin
          page_open <= new_page_open;
          tail      <= 1'b1;
        end else begin
          page_open <= (page_open | row_opens) & ~row_closes;
          if (arrival_write && line_hit)
            tail <= 1'b0;
        end
      end

      // wait for an older read of the line
      always @(posedge group_clk) begin
        if (reset)
          read_wait <= 1'b0;
        else if (allocate[e])
          read_wait <= new_read_wait;
        else if (read_done)
          read_wait <= 1'b0;
      end

      // age, over after the fifth tick
      always @(posedge group_clk) begin
        if (reset || allocate[e]) begin
          age  <= 3'd0;
          aged <= 1'b0;
        end else if (age_tick && state == QUEUED && !aged) begin
          if (age == 3'd4)
            aged <= 1'b1;
          else
            age <= age + 3'd1;
        end
      end

      // bank readiness
      always @(posedge group_clk) begin
        if (allocate[e])
          column_ready <= new_column_ready;
        else if (row_cast_kind == ROW_ACT && row_bank)
          column_ready <= 1'b0;
        else if (rcd_done)
          column_ready <= 1'b1;
        row_ready <= bank_row_ready_next[bank];
      end

      assign column_request[e] = state == QUEUED && page_open && column_ready && !read_wait
                              && group_write_ready[bank[4:2]] && !row_closes && !head_wants;
      assign row_request[e]    = row_pick_enable && state == QUEUED && !page_open && row_ready
                              && !read_wait && !(row_cast_kind != 3'd0 && row_bank);
      assign occupied[e]       = state != FREE;
      assign row_sibling[e]    = pending && page_open && col_closes;
      assign line_tail[e]      = pending && tail && line_hit;
      assign over_age[e]       = aged && state == QUEUED;
      assign head_bank_wanted[e] = state == QUEUED && !page_open && !read_wait && head_bank;

      assign bank_tags[e*5 +: 5]   = bank;
      assign row_tags[e*17 +: 17]  = row;
      assign col_tags[e*7 +: 7]    = col;
    end
  endgenerate

endmodule
