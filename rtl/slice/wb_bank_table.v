// Open row and timing counters of the 32 banks.
module wb_bank_table (
  input  wire        clk,
  input  wire        reset,
  input  wire [5:0]  cfg_trcd,
  input  wire [5:0]  cfg_trp,
  input  wire [5:0]  cfg_tras,
  input  wire [5:0]  cfg_trc,
  input  wire [5:0]  cfg_trtp,
  input  wire [5:0]  cfg_twr,

  // COMMANDS OF THE LAST CYCLE
  input  wire [2:0]  row_kind,
  input  wire [4:0]  row_bank,
  input  wire [16:0] row_row,
  input  wire        col_valid,
  input  wire        col_write,
  input  wire [4:0]  col_bank,
  input  wire        autoprecharge,
  output wire        col_tras_clear,    // a precharge tWR after this cycle's WR keeps tRAS

  // READ HEAD LOOKUP
  input  wire [4:0]  head_bank,
  input  wire [16:0] head_row,
  output wire        head_active,
  output wire        head_used,
  output wire        head_row_hit,
  output wire        head_act_ready,
  output wire        head_pre_ready,
  output wire        head_col_ready,

  // ROW CANDIDATE LOOKUP
  input  wire [4:0]  candidate_bank,
  output wire        candidate_act_ready,
  output wire        candidate_pre_ready,

  // ARRIVAL LOOKUP
  input  wire [4:0]  arrival_bank,
  input  wire [16:0] arrival_row,
  output wire        arrival_open_hit,
  output wire        arrival_column_ready,

  // BANK VECTORS
  output wire        rcd_event_valid,   // one bank reaches tRCD in the next cycle
  output reg  [4:0]  rcd_event_bank,
  output wire [31:0] row_ready_next,
  output wire        all_pre_ready,
  output wire        all_idle
);

  localparam [2:0] ROW_ACT   = 3'd1;
  localparam [2:0] ROW_PRE   = 3'd2;
  localparam [2:0] ROW_PREAB = 3'd3;

  // LOAD VALUES
  // Counters are loaded one cycle after the command is picked and read one cycle later, so
  // each load is the timing value less two. The cycle in between is covered by the scheduler,
  // which never picks two commands of one slot back to back. An ACT finds every counter of its
  // bank expired, so it loads without a compare.
  function [6:0] less_two;
    input [6:0] value;
    less_two = (value > 7'd2) ? value - 7'd2 : 7'd0;
  endfunction

  function [6:0] later;
    input [6:0] running;
    input [6:0] load;
    later = (load > running) ? load : running;
  endfunction

  function [6:0] at_least_two;
    input [6:0] value;
    at_least_two = (value > 7'd2) ? value : 7'd2;
  endfunction

  // The configuration is static while traffic flows, so the load values are kept in flops to
  // keep the adders out of the counter paths.
  reg [6:0] trcd_load;
  reg [6:0] trp_load;
  reg [6:0] tras_load;
  reg [6:0] trc_load;
  reg [6:0] trtp_load;
  reg [6:0] twr_load;
  reg [6:0] twr_trp_load;
  reg [6:0] twr_clear_limit;

  always @(posedge clk) begin
    trcd_load    <= less_two({1'b0, cfg_trcd});
    trp_load     <= less_two({1'b0, cfg_trp});
    tras_load    <= less_two({1'b0, cfg_tras});
    trc_load     <= less_two({1'b0, cfg_trc});
    trtp_load    <= less_two({1'b0, cfg_trtp});
    twr_load     <= less_two({1'b0, cfg_twr});
    twr_trp_load <= less_two(at_least_two({1'b0, cfg_twr}) + at_least_two({1'b0, cfg_trp}));
    twr_clear_limit <= less_two({1'b0, cfg_twr}) + 7'd1;
  end

  reg  [31:0] active;
  reg  [31:0] used;
  reg  [16:0] open_row  [0:31];

  wire [31:0] act_ready;
  wire [31:0] pre_ready;
  wire [31:0] col_ready;
  wire [31:0] pre_clear;
  wire [31:0] rcd_event;
  reg  [31:0] tras_clear;

  // BANKS
  genvar b;
  generate
    for (b = 0; b < 32; b = b + 1) begin : g_bank
      // Each bank's timers are registers of their own, so that synthesis keeps their names and
      // does not merge the 32 words of an array into registers of twice the width.
      reg [6:0] act_wait;
      reg [6:0] col_wait;
      reg [6:0] pre_wait;

      wire act_here = row_kind == ROW_ACT && row_bank == b[4:0];
      wire pre_here = (row_kind == ROW_PRE && row_bank == b[4:0]) || row_kind == ROW_PREAB;
      wire rd_here  = col_valid && !col_write && col_bank == b[4:0];
      wire wr_here  = col_valid && col_write && col_bank == b[4:0];
      wire ap_here  = wr_here && autoprecharge;

      wire [6:0] act_count = act_wait - {6'd0, act_wait != 7'd0};
      wire [6:0] col_count = col_wait - {6'd0, col_wait != 7'd0};
      wire [6:0] pre_count = pre_wait - {6'd0, pre_wait != 7'd0};

      reg [6:0] act_next;
      reg [6:0] col_next;
      reg [6:0] pre_next;
      reg       active_next;
      reg       used_next;

      always @* begin
        act_next    = act_count;
        col_next    = col_count;
        pre_next    = pre_count;
        active_next = active[b];
        used_next   = used[b];
        if (act_here) begin
          act_next    = trc_load;
          col_next    = trcd_load;
          pre_next    = tras_load;
          active_next = 1'b1;
          used_next   = 1'b0;
        end else if (pre_here) begin
          act_next    = later(act_count, trp_load);
          active_next = 1'b0;
        end
        if (rd_here) begin
          pre_next  = later(pre_count, trtp_load);
          used_next = 1'b1;
        end
        if (wr_here) begin
          pre_next  = later(pre_count, twr_load);
          used_next = 1'b1;
        end
        if (ap_here) begin
          act_next    = later(act_count, twr_trp_load);
          active_next = 1'b0;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          active[b]   <= 1'b0;
          used[b]     <= 1'b0;
          act_wait    <= 7'd0;
          col_wait    <= 7'd0;
          pre_wait    <= 7'd0;
        end else begin
          active[b]   <= active_next;
          used[b]     <= used_next;
          act_wait    <= act_next;
          col_wait    <= col_next;
          pre_wait    <= pre_next;
        end
      end

      always @(posedge clk) begin
        if (act_here)
          open_row[b] <= row_row;
      end

      // An auto-precharge falls tWR after its WR. This bit says that the tRAS wait left in the
      // next cycle ends by then, so the WR of that cycle may take auto-precharge.
      always @(posedge clk) begin
        if (reset)
          tras_clear[b] <= 1'b1;
        else
          tras_clear[b] <= pre_next <= twr_clear_limit;
      end

      assign act_ready[b] = !active[b] && act_wait == 7'd0;
      assign pre_clear[b] = pre_wait == 7'd0;
      assign pre_ready[b] = active[b] && used[b] && pre_clear[b];
      assign col_ready[b] = col_wait == 7'd0;

      assign rcd_event[b]         = col_next == 7'd0 && (col_wait != 7'd0 || act_here);
      assign row_ready_next[b]    = (!active_next && act_next == 7'd0)
                                 || (active_next && used_next && pre_next == 7'd0);
    end
  endgenerate

  // LOOKUPS
  assign head_active         = active[head_bank];
  assign head_used           = used[head_bank];
  assign head_row_hit        = active[head_bank] && open_row[head_bank] == head_row;
  assign head_act_ready      = act_ready[head_bank];
  assign head_pre_ready      = pre_ready[head_bank];
  assign head_col_ready      = col_ready[head_bank];
  assign candidate_act_ready = act_ready[candidate_bank];
  assign candidate_pre_ready = pre_ready[candidate_bank];
  assign arrival_open_hit     = active[arrival_bank] && open_row[arrival_bank] == arrival_row;
  assign arrival_column_ready = col_ready[arrival_bank];
  assign col_tras_clear       = tras_clear[col_bank];

  // TRCD EVENT
  // ACT commands are at least two cycles apart and share one tRCD, so at most one bank
  // reaches it in a cycle and the bank number can be sent as a plain OR of the hits.
  integer n;
  always @* begin
    rcd_event_bank = 5'd0;
    for (n = 0; n < 32; n = n + 1)
      if (rcd_event[n])
        rcd_event_bank = rcd_event_bank | n[4:0];
  end

  assign rcd_event_valid = |rcd_event;

  assign all_pre_ready = &pre_clear;
  assign all_idle      = &act_ready;

endmodule
