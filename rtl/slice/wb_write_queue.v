// Write queue of the slice: entry groups, age order, picks and allocation.
module wb_write_queue #(
  parameter WQ_DEPTH = 32
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  // ARRIVING REQUEST
  input  wire        arrival_valid,
  input  wire        arrival_write,
  input  wire        arrival_beat,
  input  wire [4:0]  arrival_bank,
  input  wire [16:0] arrival_row,
  input  wire [6:0]  arrival_col,
  input  wire        arrival_read_wait,
  input  wire [3:0]  arrival_read_slot,
  input  wire        arrival_open_hit,
  input  wire        arrival_column_ready,
  output wire        arrival_write_wait,
  output reg  [5:0]  arrival_write_entry,

  // DATA STORE WRITES
  output wire        store_write0,
  output wire [5:0]  store_address0,
  output wire        store_write1,
  output wire [5:0]  store_address1,

  // SIZE
  input  wire [2:0]  group_enable,

  // BANK TABLE
  input  wire [31:0] bank_row_ready_next,
  input  wire        rcd_event_valid,
  input  wire [4:0]  rcd_event_bank,

  // COMMANDS
  input  wire [2:0]  row_kind,
  input  wire [4:0]  row_bank,
  input  wire [16:0] row_row,
  input  wire        col_valid,
  input  wire        col_write,
  input  wire [4:0]  col_bank,
  input  wire [16:0] col_row,
  input  wire [2:0]  row_kind_next,
  input  wire [4:0]  row_bank_next,
  input  wire [16:0] row_row_next,
  input  wire        col_valid_next,
  input  wire        col_write_next,
  input  wire [4:0]  col_bank_next,
  input  wire [3:0]  col_slot_next,
  input  wire        col_tras_clear,
  output wire        autoprecharge,

  // COLUMN PICK
  input  wire [7:0]  group_write_ready,
  input  wire        head_block_valid,
  input  wire [4:0]  head_block_bank,
  input  wire        issue_write,
  output wire        write_any,
  output wire        write_pending,
  output reg  [4:0]  pick_bank,
  output reg  [16:0] pick_row,
  output reg  [6:0]  pick_col,
  output reg  [5:0]  pick_entry,

  // ROW PICK
  input  wire        row_pick_enable,
  input  wire        blocker_valid,
  input  wire [5:0]  blocker_entry,
  output reg         candidate_valid,
  output reg  [4:0]  candidate_bank,
  output reg  [16:0] candidate_row,

  // RETIRE AND STATUS
  input  wire        retire_valid,
  input  wire [5:0]  retire_entry,
  input  wire [7:0]  age_limit,
  output reg  [6:0]  occupancy,
  output wire        aged_any,
  output wire        head_bank_wanted
);

  localparam [2:0] ROW_ACT   = 3'd1;
  localparam [2:0] ROW_PRE   = 3'd2;
  localparam [2:0] ROW_PREAB = 3'd3;
  localparam [2:0] ROW_REFAB = 3'd4;
  localparam [2:0] ROW_SRE   = 3'd5;

  localparam LAST_ENTRIES = WQ_DEPTH - 32;
  localparam GROUPS       = (WQ_DEPTH > 32) ? 3 : 2;

  integer n;

  // ENTRY VECTORS
  wire [WQ_DEPTH-1:0]    allocate;
  wire [WQ_DEPTH-1:0]    fill;
  wire [WQ_DEPTH-1:0]    issue;
  wire [WQ_DEPTH-1:0]    retire;
  wire [WQ_DEPTH-1:0]    column_request;
  wire [WQ_DEPTH-1:0]    row_request;
  wire [WQ_DEPTH-1:0]    row_request_group;
  wire [WQ_DEPTH-1:0]    pick_request;
  wire [WQ_DEPTH-1:0]    grant;
  wire [WQ_DEPTH-1:0]    occupied;
  wire [WQ_DEPTH-1:0]    row_sibling;
  wire [WQ_DEPTH-1:0]    line_tail;
  wire [WQ_DEPTH-1:0]    over_age;
  wire [WQ_DEPTH-1:0]    bank_wanted;
  wire [WQ_DEPTH*5-1:0]  bank_tags;
  wire [WQ_DEPTH*17-1:0] row_tags;
  wire [WQ_DEPTH*7-1:0]  col_tags;
  wire [WQ_DEPTH-1:0]    enabled_entries;
  wire [GROUPS-1:0]      group_clk;
  wire [GROUPS-1:0]      group_active;

  // ALLOCATION
  // The entry index is as wide as the depth needs, so that at a depth of 32 no register holds a
  // bit that is always 0; the data store's 6-bit addresses take it with zeros above.
  localparam INDEX_BITS = $clog2(WQ_DEPTH);

  reg                    next_valid;
  reg [WQ_DEPTH-1:0]     next_onehot;
  reg [INDEX_BITS-1:0]   next_index;
  reg                    filling_valid;
  reg [WQ_DEPTH-1:0]     filling_onehot;
  reg [INDEX_BITS-1:0]   filling_index;

  wire allocate_now = arrival_valid && arrival_write && !arrival_beat && next_valid;
  wire fill_now     = arrival_valid && arrival_write && arrival_beat && filling_valid;

  assign allocate = allocate_now ? next_onehot : {WQ_DEPTH{1'b0}};
  assign fill     = fill_now ? filling_onehot : {WQ_DEPTH{1'b0}};
  assign issue    = issue_write ? grant : {WQ_DEPTH{1'b0}};

  genvar g;
  generate
    for (g = 0; g < WQ_DEPTH; g = g + 1) begin : g_entry_events
      assign retire[g]          = retire_valid && retire_entry == g;
      assign enabled_entries[g] = group_enable[(g < 16) ? 0 : ((g < 32) ? 1 : 2)];
    end
  endgenerate

  // Lowest free entry, in an enabled group when there is one. The choice made in an allocation
  // cycle still shows the entry just taken, so it is marked invalid for one cycle. A write has
  // two transfers, so no allocation is lost.
  wire [WQ_DEPTH-1:0] free_entries     = ~occupied;
  wire [WQ_DEPTH-1:0] free_enabled     = free_entries & enabled_entries;
  wire [WQ_DEPTH-1:0] free_choice      = (|free_enabled) ? free_enabled : free_entries;
  wire [WQ_DEPTH-1:0] free_below;
  wire [WQ_DEPTH-1:0] free_lowest      = free_choice & ~free_below;

  // Free entries below each position, as a log-depth prefix OR rather than a ripple chain
  wb_prefix_or #(
    .WIDTH (WQ_DEPTH)
  ) u_free_below (
    .value  ({free_choice[WQ_DEPTH-2:0], 1'b0}),
    .prefix (free_below)
  );

  reg [INDEX_BITS-1:0] free_lowest_index;
  always @* begin
    free_lowest_index = {INDEX_BITS{1'b0}};
    for (n = 0; n < WQ_DEPTH; n = n + 1)
      if (free_lowest[n])
        free_lowest_index = free_lowest_index | n[INDEX_BITS-1:0];
  end

  always @(posedge clk) begin
    if (reset) begin
      next_valid    <= 1'b0;
      filling_valid <= 1'b0;
    end else begin
      next_valid <= (|free_choice) && !allocate_now;
      if (allocate_now)
        filling_valid <= 1'b1;
      else if (fill_now)
        filling_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    next_onehot <= free_lowest;
    next_index  <= free_lowest_index;
    if (allocate_now) begin
      filling_onehot <= next_onehot;
      filling_index  <= next_index;
    end
  end

  assign store_write0   = allocate_now;
  assign store_address0 = {{(6 - INDEX_BITS){1'b0}}, next_index};
  assign store_write1   = fill_now;
  assign store_address1 = {{(6 - INDEX_BITS){1'b0}}, filling_index};

  // PAGE-OPEN OF A NEW ENTRY
  // The bank table lags the command registers by one cycle, so the commands of the last cycle
  // are folded in here. A write that arrives with an auto-precharge to its row is not page-open.
  wire arrival_row_opens  = row_kind == ROW_ACT && row_bank == arrival_bank && row_row == arrival_row;
  wire arrival_row_closes = (row_kind == ROW_PRE && row_bank == arrival_bank)
                         || row_kind == ROW_PREAB || row_kind == ROW_REFAB || row_kind == ROW_SRE;
  wire arrival_col_hit    = col_valid && col_bank == arrival_bank && col_row == arrival_row;
  wire arrival_closing    = arrival_col_hit && col_write && autoprecharge;
  wire new_page_open      = ((arrival_open_hit || arrival_col_hit) && !arrival_row_closes && !arrival_closing)
                         || arrival_row_opens;
  wire new_column_ready   = arrival_column_ready && !(row_kind == ROW_ACT && row_bank == arrival_bank);

  // AGE TICK
  // An entry is over age after five ticks of cfg_age_limit x 4 cycles, so between 16 and 20
  // times the limit. Each entry then needs only a three-bit count.
  // A LOAD that lowers the limit clips the step in progress, so the new limit holds at once.
  reg  [9:0] age_prescale;
  wire [9:0] age_step = (age_limit == 8'd0) ? 10'd0 : {age_limit, 2'b00} - 10'd1;
  wire       age_tick = age_prescale == 10'd0;

  always @(posedge clk) begin
    if (reset || age_tick || age_prescale > age_step)
      age_prescale <= age_step;
    else
      age_prescale <= age_prescale - 10'd1;
  end

  // GROUPS
  wire group_allocation_0 = |allocate[15:0];
  wire group_allocation_1 = |allocate[31:16];

  assign group_active[0] = reset || group_enable[0] || (|occupied[15:0]) || group_allocation_0;
  assign group_active[1] = reset || group_enable[1] || (|occupied[31:16]) || group_allocation_1;

  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      localparam FIRST = g * 16;
      localparam SIZE  = (g < 2) ? 16 : LAST_ENTRIES;

      kw_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (group_active[g]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );

      wb_wq_group #(
        .ENTRIES (SIZE)
      ) u_group (
        .group_clk              (group_clk[g]),
        .reset                  (reset),
        .allocate               (allocate[FIRST +: SIZE]),
        .fill                   (fill[FIRST +: SIZE]),
        .issue                  (issue[FIRST +: SIZE]),
        .retire                 (retire[FIRST +: SIZE]),
        .new_bank               (arrival_bank),
        .new_row                (arrival_row),
        .new_col                (arrival_col),
        .new_page_open          (new_page_open),
        .new_column_ready       (new_column_ready),
        .new_read_wait          (arrival_read_wait),
        .new_read_slot          (arrival_read_slot),
        .row_cast_kind_next     (row_kind_next),
        .row_cast_bank_next     (row_bank_next),
        .row_cast_row_next      (row_row_next),
        .col_cast_valid_next    (col_valid_next),
        .col_cast_write_next    (col_write_next),
        .col_cast_bank_next     (col_bank_next),
        .col_cast_slot_next     (col_slot_next),
        .rcd_cast_valid_next    (rcd_event_valid),
        .rcd_cast_bank_next     (rcd_event_bank),
        .arrival_write          (allocate_now),
        .arrival_bank           (arrival_bank),
        .arrival_row            (arrival_row),
        .arrival_col            (arrival_col),
        .bank_row_ready_next    (bank_row_ready_next),
        .group_write_ready      (group_write_ready),
        .row_pick_enable        (row_pick_enable),
        .head_block_valid       (head_block_valid),
        .head_block_bank        (head_block_bank),
        .age_tick               (age_tick),
        .column_request         (column_request[FIRST +: SIZE]),
        .row_request            (row_request_group[FIRST +: SIZE]),
        .occupied               (occupied[FIRST +: SIZE]),
        .row_sibling            (row_sibling[FIRST +: SIZE]),
        .line_tail              (line_tail[FIRST +: SIZE]),
        .over_age               (over_age[FIRST +: SIZE]),
        .head_bank_wanted       (bank_wanted[FIRST +: SIZE]),
        .bank_tags              (bank_tags[FIRST*5 +: SIZE*5]),
        .row_tags               (row_tags[FIRST*17 +: SIZE*17]),
        .col_tags               (col_tags[FIRST*7 +: SIZE*7])
      );
    end

    if (GROUPS == 3) begin : g_last_active
      assign group_active[2] = reset || group_enable[2] || (|occupied[WQ_DEPTH-1:32]) || (|allocate[WQ_DEPTH-1:32]);
    end else begin : g_no_last
      wire unused_enable = group_enable[2];
    end
  endgenerate

  // BLOCKING WRITES FIRST
  // The preference is registered, so a blocking write that has just lost its row request costs
  // one idle pick rather than a longer path.
  wire [WQ_DEPTH-1:0] blocker_onehot;
  reg                 prefer_blocker;

  generate
    for (g = 0; g < WQ_DEPTH; g = g + 1) begin : g_blocker
      assign blocker_onehot[g] = blocker_valid && blocker_entry == g;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset)
      prefer_blocker <= 1'b0;
    else
      prefer_blocker <= |(row_request_group & blocker_onehot);
  end

  assign row_request = prefer_blocker ? (row_request_group & blocker_onehot) : row_request_group;

  // SHARED PICK
  // One oldest-first pick serves the column slot in even cycles and the row slot in odd ones.
  // WR commands are at least two cycles apart, and a row candidate is decided in the even cycle
  // after its pick, so both slots keep a rate of one command every two cycles.
  reg pick_phase;                     // 0 column, 1 row

  always @(posedge clk) begin
    if (reset)
      pick_phase <= 1'b0;
    else
      pick_phase <= ~pick_phase;
  end

  assign pick_request = pick_phase ? row_request : column_request;

  wb_age_matrix #(
    .ENTRIES (WQ_DEPTH)
  ) u_age_matrix (
    .clk      (clk),
    .allocate (allocate),
    .request  (pick_request),
    .grant    (grant)
  );

  assign write_pending = |column_request;
  assign write_any     = !pick_phase && write_pending;

  always @* begin
    pick_bank  = 5'd0;
    pick_row   = 17'd0;
    pick_col   = 7'd0;
    pick_entry = 6'd0;
    for (n = 0; n < WQ_DEPTH; n = n + 1) begin
      if (grant[n]) begin
        pick_bank  = pick_bank | bank_tags[n*5 +: 5];
        pick_row   = pick_row | row_tags[n*17 +: 17];
        pick_col   = pick_col | col_tags[n*7 +: 7];
        pick_entry = pick_entry | n[5:0];
      end
    end
  end

  // ROW CANDIDATE
  always @(posedge clk) begin
    if (reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= pick_phase && (|row_request);
  end

  always @(posedge clk) begin
    candidate_bank <= pick_bank;
    candidate_row  <= pick_row;
  end

  // AUTO-PRECHARGE
  // Evaluated one cycle after the pick against the column broadcast copies. The picked entry is
  // already ISSUED, and every other pending write to the open row of that bank is page-open.
  // The bank table withholds it while the row is younger than tRAS allows at tWR.
  assign autoprecharge = ~|row_sibling && col_tras_clear;

  // READ DEPENDENCY
  assign arrival_write_wait = |line_tail;

  always @* begin
    arrival_write_entry = 6'd0;
    for (n = 0; n < WQ_DEPTH; n = n + 1)
      if (line_tail[n])
        arrival_write_entry = arrival_write_entry | n[5:0];
  end

  // OCCUPANCY
  always @(posedge clk) begin
    if (reset)
      occupancy <= 7'd0;
    else
      occupancy <= occupancy + {6'd0, allocate_now} - {6'd0, retire_valid};
  end

  assign aged_any         = |over_age;
  assign head_bank_wanted = |bank_wanted;

endmodule
