// Command pick of the slice, one row and one column command a cycle.
module wb_scheduler (
  input  wire        clk,
  input  wire        reset,

  // TIMING AND POLICY
  input  wire [5:0]  cfg_trrd_s,
  input  wire [5:0]  cfg_trrd_l,
  input  wire [5:0]  cfg_tfaw,
  input  wire [5:0]  cfg_tccd_s,
  input  wire [5:0]  cfg_tccd_l,
  input  wire [5:0]  cfg_tccd_s_wr,
  input  wire [5:0]  cfg_tccd_l_wr,
  input  wire [5:0]  cfg_twtr_s,
  input  wire [5:0]  cfg_twtr_l,
  input  wire [5:0]  cfg_trtw,
  input  wire [11:0] cfg_trefi,
  input  wire [9:0]  cfg_trfc,
  input  wire [5:0]  cfg_wm_margin,
  input  wire [5:0]  cfg_drain_batch,
  input  wire [5:0]  cfg_read_batch,

  // POWER
  input  wire        traffic_enable,
  input  wire        sr_drain,
  input  wire [2:0]  power_kind,
  output wire        power_taken,

  // READ HEAD
  input  wire        head_valid,
  input  wire [4:0]  head_bank,
  input  wire [16:0] head_row,
  input  wire [6:0]  head_col,
  input  wire [9:0]  head_tag,
  input  wire [1:0]  head_port,
  input  wire [3:0]  head_slot,
  input  wire        head_write_wait,
  input  wire [5:0]  head_write_entry,
  input  wire        head_active,
  input  wire        head_used,
  input  wire        head_row_hit,
  input  wire        head_act_ready,
  input  wire        head_pre_ready,
  input  wire        head_col_ready,

  // ROW CANDIDATE
  input  wire        candidate_valid,
  input  wire [4:0]  candidate_bank,
  input  wire [16:0] candidate_row,
  input  wire        candidate_act_ready,
  input  wire        candidate_pre_ready,
  input  wire        all_pre_ready,
  input  wire        all_idle,

  // WRITE PICK
  input  wire        write_any,
  input  wire        write_pending,
  input  wire [4:0]  pick_bank,
  input  wire [16:0] pick_row,
  input  wire [6:0]  pick_col,
  input  wire [5:0]  pick_entry,
  output wire        issue_write,
  output wire [7:0]  group_write_ready,
  output reg         drain_active,
  output reg         head_block_valid,
  output reg  [4:0]  head_block_bank,
  output wire        blocker_valid,
  output wire [5:0]  blocker_entry,

  // QUEUE STATUS
  input  wire [6:0]  occupancy,
  input  wire [6:0]  queue_size,
  input  wire        aged_any,
  input  wire        head_bank_wanted,

  // COMMANDS, NEXT AND REGISTERED
  output reg  [2:0]  row_kind_next,
  output reg  [4:0]  row_bank_next,
  output reg  [16:0] row_row_next,
  output wire        col_valid_next,
  output wire        col_write_next,
  output wire [4:0]  col_bank_next,
  output wire [3:0]  col_slot_next,
  output reg  [2:0]  row_kind,
  output reg  [4:0]  row_bank,
  output reg  [16:0] row_row,
  output reg         col_valid,
  output reg         col_write,
  output reg  [4:0]  col_bank,
  output reg  [16:0] col_row,
  output reg  [6:0]  col_col,
  output reg  [9:0]  col_tag,
  output reg  [1:0]  col_port,
  output reg  [5:0]  col_entry
);

  localparam [2:0] ROW_NONE  = 3'd0;
  localparam [2:0] ROW_ACT   = 3'd1;
  localparam [2:0] ROW_PRE   = 3'd2;
  localparam [2:0] ROW_PREAB = 3'd3;
  localparam [2:0] ROW_REFAB = 3'd4;
  localparam [2:0] ROW_SRE   = 3'd5;
  localparam [2:0] ROW_NOP   = 3'd6;

  integer n;

  function [5:0] less_two;
    input [5:0] value;
    less_two = (value > 6'd2) ? value - 6'd2 : 6'd0;
  endfunction

  function [5:0] later;
    input [5:0] running;
    input [5:0] load;
    later = (load > running) ? load : running;
  endfunction

  function [5:0] count_down;
    input [5:0] value;
    count_down = value - {5'd0, value != 6'd0};
  endfunction

  // LOAD VALUES
  reg [5:0] trrd_s_load;
  reg [5:0] trrd_l_load;
  reg [5:0] tfaw_load;
  reg [5:0] tccd_s_load;
  reg [5:0] tccd_l_load;
  reg [5:0] tccd_s_wr_load;
  reg [5:0] tccd_l_wr_load;
  reg [5:0] twtr_s_load;
  reg [5:0] twtr_l_load;
  reg [5:0] trtw_load;
  reg [9:0] trfc_load;
  reg [6:0] watermark;
  reg [6:0] half_size;

  always @(posedge clk) begin
    trrd_s_load    <= less_two(cfg_trrd_s);
    trrd_l_load    <= less_two(cfg_trrd_l);
    tfaw_load      <= less_two(cfg_tfaw);
    tccd_s_load    <= less_two(cfg_tccd_s);
    tccd_l_load    <= less_two(cfg_tccd_l);
    tccd_s_wr_load <= less_two(cfg_tccd_s_wr);
    tccd_l_wr_load <= less_two(cfg_tccd_l_wr);
    twtr_s_load    <= less_two(cfg_twtr_s);
    twtr_l_load    <= less_two(cfg_twtr_l);
    trtw_load      <= less_two(cfg_trtw);
    trfc_load      <= (cfg_trfc > 10'd2) ? cfg_trfc - 10'd2 : 10'd0;
    watermark      <= (queue_size > {1'b0, cfg_wm_margin}) ? queue_size - {1'b0, cfg_wm_margin} : 7'd0;
    half_size      <= {1'b0, queue_size[6:1]};
  end

  // RANK AND BANK GROUP TIMERS
  reg [5:0]  rrd_s_wait;
  reg [5:0]  rrd_l_wait [0:7];
  reg [5:0]  faw_wait   [0:3];
  reg [1:0]  faw_pointer;
  reg [5:0]  rd_wait;
  reg [5:0]  rd_group_wait [0:7];
  reg [5:0]  wr_wait;
  reg [5:0]  wr_group_wait [0:7];
  reg [9:0]  rfc_wait;

  wire row_last = row_kind != ROW_NONE;
  wire col_last = col_valid;
  wire rfc_clear = rfc_wait == 10'd0;

  wire [7:0] rd_group_ready;
  wire [7:0] rrd_l_ready;
  genvar gr;
  generate
    for (gr = 0; gr < 8; gr = gr + 1) begin : g_group_ready
      assign rd_group_ready[gr]    = rd_group_wait[gr] == 6'd0;
      assign group_write_ready[gr] = wr_group_wait[gr] == 6'd0;
      assign rrd_l_ready[gr]       = rrd_l_wait[gr] == 6'd0;
    end
  endgenerate

  wire rank_act_ready = rrd_s_wait == 6'd0 && faw_wait[faw_pointer] == 6'd0;

  always @(posedge clk) begin
    if (reset) begin
      rrd_s_wait  <= 6'd0;
      faw_pointer <= 2'd0;
      rd_wait     <= 6'd0;
      wr_wait     <= 6'd0;
      rfc_wait    <= 10'd0;
      for (n = 0; n < 8; n = n + 1) begin
        rrd_l_wait[n]    <= 6'd0;
        rd_group_wait[n] <= 6'd0;
        wr_group_wait[n] <= 6'd0;
      end
      for (n = 0; n < 4; n = n + 1)
        faw_wait[n] <= 6'd0;
    end else begin
      // row commands
      if (row_kind == ROW_ACT) begin
        rrd_s_wait  <= later(count_down(rrd_s_wait), trrd_s_load);
        faw_pointer <= faw_pointer + 2'd1;
      end else begin
        rrd_s_wait  <= count_down(rrd_s_wait);
      end
      for (n = 0; n < 4; n = n + 1) begin
        if (row_kind == ROW_ACT && faw_pointer == n[1:0])
          faw_wait[n] <= tfaw_load;
        else
          faw_wait[n] <= count_down(faw_wait[n]);
      end
      for (n = 0; n < 8; n = n + 1) begin
        if (row_kind == ROW_ACT && row_bank[4:2] == n[2:0])
          rrd_l_wait[n] <= later(count_down(rrd_l_wait[n]), trrd_l_load);
        else
          rrd_l_wait[n] <= count_down(rrd_l_wait[n]);
      end
      if (row_kind == ROW_REFAB)
        rfc_wait <= trfc_load;
      else
        rfc_wait <= rfc_wait - {9'd0, rfc_wait != 10'd0};

      // column commands
      if (col_valid && !col_write) begin
        rd_wait <= later(count_down(rd_wait), tccd_s_load);
        wr_wait <= later(count_down(wr_wait), trtw_load);
      end else if (col_valid && col_write) begin
        rd_wait <= later(count_down(rd_wait), twtr_s_load);
        wr_wait <= later(count_down(wr_wait), tccd_s_wr_load);
      end else begin
        rd_wait <= count_down(rd_wait);
        wr_wait <= count_down(wr_wait);
      end
      for (n = 0; n < 8; n = n + 1) begin
        if (col_valid && col_bank[4:2] == n[2:0]) begin
          rd_group_wait[n] <= later(count_down(rd_group_wait[n]), col_write ? twtr_l_load : tccd_l_load);
          wr_group_wait[n] <= later(count_down(wr_group_wait[n]), col_write ? tccd_l_wr_load : 6'd0);
        end else begin
          rd_group_wait[n] <= count_down(rd_group_wait[n]);
          wr_group_wait[n] <= count_down(wr_group_wait[n]);
        end
      end
    end
  end

  // REFRESH
  reg [11:0] refresh_count;
  reg        refresh_pending;
  reg        refresh_precharged;

  // FORCED DRAIN
  reg        watermark_drain;
  reg        read_phase;
  reg [5:0]  write_count;
  reg [5:0]  read_count;

  wire       read_wait_drain  = head_valid && head_write_wait;
  wire       batch_drain      = watermark_drain || aged_any;
  wire       batch_full       = head_valid && write_count >= cfg_drain_batch;
  wire       write_first      = read_wait_drain || sr_drain || (batch_drain && !read_phase && !batch_full);

  assign blocker_valid = read_wait_drain;
  assign blocker_entry = head_write_entry;

  // COLUMN SLOT
  wire column_open     = traffic_enable && !refresh_pending && !col_last && rfc_clear;
  wire head_closing    = (row_kind == ROW_PRE && row_bank == head_bank) || row_kind == ROW_PREAB
                      || row_kind == ROW_REFAB || row_kind == ROW_SRE;
  wire read_hit        = head_valid && !head_write_wait && head_row_hit && head_col_ready && !head_closing;
  wire read_ready      = read_hit && rd_wait == 6'd0 && rd_group_ready[head_bank[4:2]];
  wire write_ready     = write_any && wr_wait == 6'd0;

  // Writes are picked in even cycles only. In a write-first drain a read therefore holds off
  // whenever a write is eligible in either cycle, a drain PRE waits for a free slot, or a queued
  // write needs another row of the read's bank, since every RD taken would reload tRTW or tRTP
  // or fill the slot again. The bank check uses last cycle's head, which only delays a read. A
  // read still takes a row that has had no column command, because nobody may close it before.
  wire candidate_pre_due = drain_active && candidate_valid && candidate_pre_ready
                        && !(col_last && col_bank == candidate_bank);
  wire issue_read      = column_open && read_ready
                      && !(write_first && (write_pending || candidate_pre_due || (head_bank_wanted && head_used)));


  // Outside a write-first drain a page-hit read that waits only on tCCD or tWTR keeps the slot,
  // because each WR taken meanwhile would push its tWTR out again.
  assign issue_write   = column_open && write_ready && !issue_read && (write_first || !read_hit);
  wire column_now      = issue_read || issue_write;

  // ROW SLOT
  // A PRE never shares a cycle with a column command, because the bank of a picked write is
  // not known until the next cycle. It also waits a cycle after a column command to its bank.
  // In a write-first drain the head read opens no row in a bank that a queued write needs, as
  // its unused row could then be closed by neither side.
  wire row_open        = !row_last && rfc_clear;
  wire head_yields     = write_first && head_bank_wanted;
  wire head_needs_row  = traffic_enable && head_valid && !head_write_wait && !head_row_hit;
  wire head_act        = head_needs_row && !head_yields && !head_active && head_act_ready && !refresh_pending
                      && rank_act_ready && rrd_l_ready[head_bank[4:2]];
  wire head_pre        = head_needs_row && !head_yields && head_pre_ready && !column_now
                      && !(col_last && col_bank == head_bank);
  wire candidate_act   = traffic_enable && drain_active && candidate_valid && candidate_act_ready
                      && !refresh_pending && rank_act_ready && rrd_l_ready[candidate_bank[4:2]];
  wire candidate_pre   = traffic_enable && candidate_pre_due && !column_now;
  wire refresh_pre     = refresh_pending && !refresh_precharged && all_pre_ready && !col_last;
  wire refresh_ref     = refresh_pending && refresh_precharged && all_idle;

  reg power_go;
  always @* begin
    case (power_kind)
      ROW_NOP:   power_go = 1'b1;
      ROW_PREAB: power_go = all_pre_ready && !col_last;
      ROW_SRE:   power_go = all_idle;
      default:   power_go = 1'b0;
    endcase
  end

  assign power_taken = row_open && power_go;

  always @* begin
    row_kind_next = ROW_NONE;
    row_bank_next = candidate_bank;
    row_row_next  = candidate_row;
    if (row_open) begin
      if (power_kind != ROW_NONE) begin
        if (power_go)
          row_kind_next = power_kind;
      end else if (refresh_pending) begin
        if (refresh_pre)
          row_kind_next = ROW_PREAB;
        else if (refresh_ref)
          row_kind_next = ROW_REFAB;
      end else if (write_first && (candidate_act || candidate_pre)) begin
        row_kind_next = candidate_act ? ROW_ACT : ROW_PRE;
      end else if (head_act || head_pre) begin
        row_kind_next = head_act ? ROW_ACT : ROW_PRE;
        row_bank_next = head_bank;
        row_row_next  = head_row;
      end else if (candidate_act || candidate_pre) begin
        row_kind_next = candidate_act ? ROW_ACT : ROW_PRE;
      end
    end
  end

  // COLUMN COMMAND FIELDS
  assign col_valid_next = column_now;
  assign col_write_next = issue_write;
  assign col_bank_next  = issue_write ? pick_bank : head_bank;
  assign col_slot_next  = head_slot;

  // COMMAND REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      row_kind  <= ROW_NONE;
      col_valid <= 1'b0;
    end else begin
      row_kind  <= row_kind_next;
      col_valid <= col_valid_next;
    end
  end

  always @(posedge clk) begin
    row_bank  <= row_bank_next;
    row_row   <= row_row_next;
    col_write <= col_write_next;
    col_bank  <= col_bank_next;
    col_row   <= issue_write ? pick_row : head_row;
    col_col   <= issue_write ? pick_col : head_col;
    col_tag   <= issue_write ? 10'd0 : head_tag;
    col_port  <= issue_write ? 2'd0 : head_port;
    col_entry <= pick_entry;
  end

  // REFRESH STATE
  always @(posedge clk) begin
    if (reset || !traffic_enable) begin
      refresh_count      <= cfg_trefi;
      refresh_pending    <= 1'b0;
      refresh_precharged <= 1'b0;
    end else begin
      if (refresh_count <= 12'd1)
        refresh_count <= cfg_trefi;
      else
        refresh_count <= refresh_count - 12'd1;

      if (refresh_count <= 12'd1)
        refresh_pending <= 1'b1;
      else if (row_kind_next == ROW_REFAB)
        refresh_pending <= 1'b0;

      if (row_kind_next == ROW_PREAB && power_kind == ROW_NONE)
        refresh_precharged <= 1'b1;
      else if (row_kind_next == ROW_REFAB)
        refresh_precharged <= 1'b0;
    end
  end

  // DRAIN STATE
  always @(posedge clk) begin
    if (reset) begin
      watermark_drain <= 1'b0;
      drain_active    <= 1'b0;
    end else begin
      if (occupancy >= watermark)
        watermark_drain <= 1'b1;
      else if (occupancy <= half_size)
        watermark_drain <= 1'b0;
      drain_active <= watermark_drain || aged_any || read_wait_drain || sr_drain;
    end
  end

  // READ AND WRITE BATCHES
  always @(posedge clk) begin
    if (reset || !batch_drain) begin
      read_phase  <= 1'b0;
      write_count <= 6'd0;
      read_count  <= 6'd0;
    end else if (!read_phase) begin
      if (issue_write && head_valid && write_count != 6'h3f)
        write_count <= write_count + 6'd1;
      if (batch_full && !head_write_wait) begin
        read_phase <= 1'b1;
        read_count <= 6'd0;
      end
    end else begin
      if (issue_read)
        read_count <= read_count + 6'd1;
      if (!head_valid || head_write_wait || (issue_read && read_count + 6'd1 >= cfg_read_batch)) begin
        read_phase  <= 1'b0;
        write_count <= 6'd0;
      end
    end
  end

  // HEAD BLOCK
  // Writes to a bank whose row the head read must close are held back while reads have the
  // column slot, so a stream of page-open writes can't keep the PRE waiting on tWR. A row that
  // has had no column command yet is left to its writes, since the head may not close it.
  always @(posedge clk) begin
    if (reset) begin
      head_block_valid <= 1'b0;
    end else begin
      head_block_valid <= head_needs_row && head_active && head_used && !write_first;
    end
  end

  always @(posedge clk) begin
    head_block_bank <= head_bank;
  end

endmodule
