// One subchannel slice of kunzite-wb, from requests to DFI.
module wb_slice #(
  parameter WQ_DEPTH = 32  // 32 to 64 in steps of 16, sized from the first synthesis
) (
  input  wire         ctl_clk,
  input  wire         rst_n,

  // REQUESTS
  input  wire         req_valid,
  input  wire         req_write,
  input  wire         req_beat,
  input  wire [4:0]   req_bank,
  input  wire [16:0]  req_row,
  input  wire [6:0]   req_col,
  input  wire [9:0]   req_tag,
  input  wire [1:0]   req_port,
  input  wire [319:0] req_data,
  output wire         req_ready,
  output wire         wr_credit,

  // CONFIGURATION
  input  wire [5:0]   cfg_trcd,
  input  wire [5:0]   cfg_trp,
  input  wire [5:0]   cfg_tras,
  input  wire [5:0]   cfg_trc,
  input  wire [5:0]   cfg_trrd_s,
  input  wire [5:0]   cfg_trrd_l,
  input  wire [5:0]   cfg_tfaw,
  input  wire [5:0]   cfg_trtp,
  input  wire [5:0]   cfg_tccd_s,
  input  wire [5:0]   cfg_tccd_l,
  input  wire [5:0]   cfg_tccd_s_wr,
  input  wire [5:0]   cfg_tccd_l_wr,
  input  wire [5:0]   cfg_twr,
  input  wire [5:0]   cfg_twtr_s,
  input  wire [5:0]   cfg_twtr_l,
  input  wire [5:0]   cfg_trtw,
  input  wire [11:0]  cfg_trefi,
  input  wire [9:0]   cfg_trfc,
  input  wire [9:0]   cfg_txs,
  input  wire [3:0]   cfg_wrlat,
  input  wire [3:0]   cfg_rdlat,
  input  wire [15:0]  cfg_thr_low,
  input  wire [15:0]  cfg_thr_high,
  input  wire [1:0]   cfg_size_mode,
  input  wire [5:0]   cfg_wm_margin,
  input  wire [7:0]   cfg_age_limit,
  input  wire [5:0]   cfg_drain_batch,
  input  wire [5:0]   cfg_read_batch,

  // POWER
  input  wire         pwr_run,
  input  wire         pwr_sr_req,
  output wire [1:0]   pwr_state,
  output wire         pwr_idle,

  // DFI
  output wire [55:0]  dfi_address,
  output wire [3:0]   dfi_cs_n,
  output wire [3:0]   dfi_wrdata_en,
  output wire [319:0] dfi_wrdata,
  output wire [3:0]   dfi_rddata_en,

  // READ ISSUE RECORD
  output wire         rtag_valid,
  output wire [9:0]   rtag_tag,
  output wire [1:0]   rtag_port,

  // SCAN
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]   scan_in,      // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]   scan_out
);

  localparam CFG_BITS = 196;

  assign scan_out = 4'b0000;

  // CONFIGURATION REGISTERS
  wire [CFG_BITS-1:0] cfg;
  wire [5:0]  trcd, trp, tras, trc, trrd_s, trrd_l, tfaw, trtp;
  wire [5:0]  tccd_s, tccd_l, tccd_s_wr, tccd_l_wr, twr, twtr_s, twtr_l, trtw;
  wire [11:0] trefi;
  wire [9:0]  trfc, txs;
  wire [3:0]  wrlat, rdlat;
  wire [15:0] thr_low, thr_high;
  wire [1:0]  size_mode;
  wire [5:0]  wm_margin;
  wire [7:0]  age_limit;
  wire [5:0]  drain_batch, read_batch;

  assign {trcd, trp, tras, trc, trrd_s, trrd_l, tfaw, trtp,
          tccd_s, tccd_l, tccd_s_wr, tccd_l_wr, twr, twtr_s, twtr_l, trtw,
          trefi, trfc, txs, wrlat, rdlat, thr_low, thr_high, size_mode,
          wm_margin, age_limit, drain_batch, read_batch} = cfg;

  // INTERNAL NETS
  wire         reset;
  wire         arrival_valid;
  wire         arrival_write;
  wire         arrival_beat;
  wire [4:0]   arrival_bank;
  wire [16:0]  arrival_row;
  wire [6:0]   arrival_col;
  wire [9:0]   arrival_tag;
  wire [1:0]   arrival_port;
  wire [319:0] arrival_data;
  wire         run;
  wire         sr_req;

  wire [6:0]   occupancy;
  wire [6:0]   queue_size;
  wire [2:0]   group_enable;
  wire         aged_any;
  wire         head_bank_wanted;

  wire         arrival_read_wait;
  wire [3:0]   arrival_read_slot;
  wire         arrival_write_wait;
  wire [5:0]   arrival_write_entry;
  wire         arrival_open_hit;

  wire         head_valid;
  wire [4:0]   head_bank;
  wire [16:0]  head_row;
  wire [6:0]   head_col;
  wire [9:0]   head_tag;
  wire [1:0]   head_port;
  wire [3:0]   head_slot;
  wire         head_write_wait;
  wire [5:0]   head_write_entry;
  wire         read_queue_empty;

  wire         head_active;
  wire         head_used;
  wire         head_row_hit;
  wire         head_act_ready;
  wire         head_pre_ready;
  wire         head_col_ready;
  wire         candidate_valid;
  wire [4:0]   candidate_bank;
  wire [16:0]  candidate_row;
  wire         candidate_act_ready;
  wire         candidate_pre_ready;
  wire         arrival_column_ready;
  wire         rcd_event_valid;
  wire [4:0]   rcd_event_bank;
  wire [31:0]  bank_row_ready_next;
  wire         all_pre_ready;
  wire         all_idle;

  wire         write_any;
  wire         write_pending;
  wire [4:0]   pick_bank;
  wire [16:0]  pick_row;
  wire [6:0]   pick_col;
  wire [5:0]   pick_entry;
  wire         issue_write;
  wire [7:0]   group_write_ready;
  wire         drain_active;
  wire         head_block_valid;
  wire [4:0]   head_block_bank;
  wire         blocker_valid;
  wire [5:0]   blocker_entry;
  wire         autoprecharge;
  wire         col_tras_clear;

  wire [2:0]   row_kind_next;
  wire [4:0]   row_bank_next;
  wire [16:0]  row_row_next;
  wire         col_valid_next;
  wire         col_write_next;
  wire [4:0]   col_bank_next;
  wire [3:0]   col_slot_next;
  wire [2:0]   row_kind;
  wire [4:0]   row_bank;
  wire [16:0]  row_row;
  wire         col_valid;
  wire         col_write;
  wire [4:0]   col_bank;
  wire [16:0]  col_row;
  wire [6:0]   col_col;
  wire [9:0]   col_tag;
  wire [1:0]   col_port;
  wire [5:0]   col_entry;

  wire         traffic_enable;
  wire         sr_drain;
  wire         self_refresh;
  wire [2:0]   power_kind;
  wire         power_taken;

  wire         store_write0;
  wire [5:0]   store_address0;
  wire         store_write1;
  wire [5:0]   store_address1;
  wire         read0_enable;
  wire [5:0]   read0_entry;
  wire         read1_enable;
  wire [5:0]   read1_entry;
  wire [319:0] read0_data;
  wire [319:0] read1_data;
  wire         write_data_busy;

  wire queues_idle = read_queue_empty && occupancy == 7'd0 && !arrival_valid && !write_data_busy;

  // INGRESS
  wb_ingress #(
    .CFG_BITS (CFG_BITS)
  ) u_ingress (
    .clk           (ctl_clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_beat      (req_beat),
    .req_bank      (req_bank),
    .req_row       (req_row),
    .req_col       (req_col),
    .req_tag       (req_tag),
    .req_port      (req_port),
    .req_data      (req_data),
    .cfg_in        ({cfg_trcd, cfg_trp, cfg_tras, cfg_trc, cfg_trrd_s, cfg_trrd_l, cfg_tfaw, cfg_trtp,
                     cfg_tccd_s, cfg_tccd_l, cfg_tccd_s_wr, cfg_tccd_l_wr, cfg_twr, cfg_twtr_s, cfg_twtr_l, cfg_trtw,
                     cfg_trefi, cfg_trfc, cfg_txs, cfg_wrlat, cfg_rdlat, cfg_thr_low, cfg_thr_high, cfg_size_mode,
                     cfg_wm_margin, cfg_age_limit, cfg_drain_batch, cfg_read_batch}),
    .pwr_run       (pwr_run),
    .pwr_sr_req    (pwr_sr_req),
    .reset         (reset),
    .arrival_valid (arrival_valid),
    .arrival_write (arrival_write),
    .arrival_beat  (arrival_beat),
    .arrival_bank  (arrival_bank),
    .arrival_row   (arrival_row),
    .arrival_col   (arrival_col),
    .arrival_tag   (arrival_tag),
    .arrival_port  (arrival_port),
    .arrival_data  (arrival_data),
    .cfg           (cfg),
    .run           (run),
    .sr_req        (sr_req),
    .occupancy     (occupancy),
    .queue_size    (queue_size),
    .wr_credit     (wr_credit)
  );

  // READ QUEUE
  wb_read_queue u_read_queue (
    .clk                 (ctl_clk),
    .reset               (reset),
    .arrival_valid       (arrival_valid),
    .arrival_write       (arrival_write),
    .arrival_bank        (arrival_bank),
    .arrival_row         (arrival_row),
    .arrival_col         (arrival_col),
    .arrival_tag         (arrival_tag),
    .arrival_port        (arrival_port),
    .arrival_write_wait  (arrival_write_wait),
    .arrival_write_entry (arrival_write_entry),
    .arrival_read_wait   (arrival_read_wait),
    .arrival_read_slot   (arrival_read_slot),
    .req_ready           (req_ready),
    .col_valid           (col_valid),
    .col_write           (col_write),
    .col_entry           (col_entry),
    .head_valid          (head_valid),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_col            (head_col),
    .head_tag            (head_tag),
    .head_port           (head_port),
    .head_slot           (head_slot),
    .head_write_wait     (head_write_wait),
    .head_write_entry    (head_write_entry),
    .empty               (read_queue_empty)
  );

  // WRITE QUEUE
  wb_write_queue #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_write_queue (
    .clk                    (ctl_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .arrival_valid          (arrival_valid),
    .arrival_write          (arrival_write),
    .arrival_beat           (arrival_beat),
    .arrival_bank           (arrival_bank),
    .arrival_row            (arrival_row),
    .arrival_col            (arrival_col),
    .arrival_read_wait      (arrival_read_wait),
    .arrival_read_slot      (arrival_read_slot),
    .arrival_open_hit       (arrival_open_hit),
    .arrival_column_ready   (arrival_column_ready),
    .arrival_write_wait     (arrival_write_wait),
    .arrival_write_entry    (arrival_write_entry),
    .store_write0           (store_write0),
    .store_address0         (store_address0),
    .store_write1           (store_write1),
    .store_address1         (store_address1),
    .group_enable           (group_enable),
    .bank_row_ready_next    (bank_row_ready_next),
    .rcd_event_valid        (rcd_event_valid),
    .rcd_event_bank         (rcd_event_bank),
    .row_kind               (row_kind),
    .row_bank               (row_bank),
    .row_row                (row_row),
    .col_valid              (col_valid),
    .col_write              (col_write),
    .col_bank               (col_bank),
    .col_row                (col_row),
    .row_kind_next          (row_kind_next),
    .row_bank_next          (row_bank_next),
    .row_row_next           (row_row_next),
    .col_valid_next         (col_valid_next),
    .col_write_next         (col_write_next),
    .col_bank_next          (col_bank_next),
    .col_slot_next          (col_slot_next),
    .col_tras_clear         (col_tras_clear),
    .autoprecharge          (autoprecharge),
    .group_write_ready      (group_write_ready),
    .head_block_valid       (head_block_valid),
    .head_block_bank        (head_block_bank),
    .issue_write            (issue_write),
    .write_any              (write_any),
    .write_pending          (write_pending),
    .pick_bank              (pick_bank),
    .pick_row               (pick_row),
    .pick_col               (pick_col),
    .pick_entry             (pick_entry),
    .row_pick_enable        (drain_active),
    .blocker_valid          (blocker_valid),
    .blocker_entry          (blocker_entry),
    .candidate_valid        (candidate_valid),
    .candidate_bank         (candidate_bank),
    .candidate_row          (candidate_row),
    .retire_valid           (read1_enable),
    .retire_entry           (read1_entry),
    .age_limit              (age_limit),
    .occupancy              (occupancy),
    .aged_any               (aged_any),
    .head_bank_wanted       (head_bank_wanted)
  );

  // BANK TABLE
  wb_bank_table u_bank_table (
    .clk                 (ctl_clk),
    .reset               (reset),
    .cfg_trcd            (trcd),
    .cfg_trp             (trp),
    .cfg_tras            (tras),
    .cfg_trc             (trc),
    .cfg_trtp            (trtp),
    .cfg_twr             (twr),
    .row_kind            (row_kind),
    .row_bank            (row_bank),
    .row_row             (row_row),
    .col_valid           (col_valid),
    .col_write           (col_write),
    .col_bank            (col_bank),
    .col_tras_clear      (col_tras_clear),
    .autoprecharge       (autoprecharge),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_active         (head_active),
    .head_used           (head_used),
    .head_row_hit        (head_row_hit),
    .head_act_ready      (head_act_ready),
    .head_pre_ready      (head_pre_ready),
    .head_col_ready      (head_col_ready),
    .candidate_bank      (candidate_bank),
    .candidate_act_ready (candidate_act_ready),
    .candidate_pre_ready (candidate_pre_ready),
    .arrival_bank        (arrival_bank),
    .arrival_row         (arrival_row),
    .arrival_open_hit    (arrival_open_hit),
    .arrival_column_ready (arrival_column_ready),
    .rcd_event_valid     (rcd_event_valid),
    .rcd_event_bank      (rcd_event_bank),
    .row_ready_next      (bank_row_ready_next),
    .all_pre_ready       (all_pre_ready),
    .all_idle            (all_idle)
  );

  // SCHEDULER
  wb_scheduler u_scheduler (
    .clk                 (ctl_clk),
    .reset               (reset),
    .cfg_trrd_s          (trrd_s),
    .cfg_trrd_l          (trrd_l),
    .cfg_tfaw            (tfaw),
    .cfg_tccd_s          (tccd_s),
    .cfg_tccd_l          (tccd_l),
    .cfg_tccd_s_wr       (tccd_s_wr),
    .cfg_tccd_l_wr       (tccd_l_wr),
    .cfg_twtr_s          (twtr_s),
    .cfg_twtr_l          (twtr_l),
    .cfg_trtw            (trtw),
    .cfg_trefi           (trefi),
    .cfg_trfc            (trfc),
    .cfg_wm_margin       (wm_margin),
    .cfg_drain_batch     (drain_batch),
    .cfg_read_batch      (read_batch),
    .traffic_enable      (traffic_enable),
    .sr_drain            (sr_drain),
    .power_kind          (power_kind),
    .power_taken         (power_taken),
    .head_valid          (head_valid),
    .head_bank           (head_bank),
    .head_row            (head_row),
    .head_col            (head_col),
    .head_tag            (head_tag),
    .head_port           (head_port),
    .head_slot           (head_slot),
    .head_write_wait     (head_write_wait),
    .head_write_entry    (head_write_entry),
    .head_active         (head_active),
    .head_used           (head_used),
    .head_row_hit        (head_row_hit),
    .head_act_ready      (head_act_ready),
    .head_pre_ready      (head_pre_ready),
    .head_col_ready      (head_col_ready),
    .candidate_valid     (candidate_valid),
    .candidate_bank      (candidate_bank),
    .candidate_row       (candidate_row),
    .candidate_act_ready (candidate_act_ready),
    .candidate_pre_ready (candidate_pre_ready),
    .all_pre_ready       (all_pre_ready),
    .all_idle            (all_idle),
    .write_any           (write_any),
    .write_pending       (write_pending),
    .pick_bank           (pick_bank),
    .pick_row            (pick_row),
    .pick_col            (pick_col),
    .pick_entry          (pick_entry),
    .issue_write         (issue_write),
    .group_write_ready   (group_write_ready),
    .drain_active        (drain_active),
    .head_block_valid    (head_block_valid),
    .head_block_bank     (head_block_bank),
    .blocker_valid       (blocker_valid),
    .blocker_entry       (blocker_entry),
    .occupancy           (occupancy),
    .queue_size          (queue_size),
    .aged_any            (aged_any),
    .head_bank_wanted    (head_bank_wanted),
    .row_kind_next       (row_kind_next),
    .row_bank_next       (row_bank_next),
    .row_row_next        (row_row_next),
    .col_valid_next      (col_valid_next),
    .col_write_next      (col_write_next),
    .col_bank_next       (col_bank_next),
    .col_slot_next       (col_slot_next),
    .row_kind            (row_kind),
    .row_bank            (row_bank),
    .row_row             (row_row),
    .col_valid           (col_valid),
    .col_write           (col_write),
    .col_bank            (col_bank),
    .col_row             (col_row),
    .col_col             (col_col),
    .col_tag             (col_tag),
    .col_port            (col_port),
    .col_entry           (col_entry)
  );

  // OCCUPANCY POLICY
  wb_occupancy #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_occupancy (
    .clk           (ctl_clk),
    .reset         (reset),
    .cfg_thr_low   (thr_low),
    .cfg_thr_high  (thr_high),
    .cfg_size_mode (size_mode),
    .access        (col_valid),
    .queue_size    (queue_size),
    .group_enable  (group_enable)
  );

  // POWER SEQUENCES
  wb_power u_power (
    .clk            (ctl_clk),
    .reset          (reset),
    .cfg_trp        (trp),
    .cfg_txs        (txs),
    .run            (run),
    .sr_req         (sr_req),
    .queues_idle    (queues_idle),
    .power_taken    (power_taken),
    .power_kind     (power_kind),
    .traffic_enable (traffic_enable),
    .sr_drain       (sr_drain),
    .self_refresh   (self_refresh),
    .pwr_state      (pwr_state),
    .pwr_idle       (pwr_idle)
  );

  // DATA STORE
  wb_data_store u_data_store (
    .clk            (ctl_clk),
    .write0_enable  (store_write0),
    .write0_address (store_address0),
    .write1_enable  (store_write1),
    .write1_address (store_address1),
    .write_data     (arrival_data),
    .read0_enable   (read0_enable),
    .read0_address  (read0_entry),
    .read1_enable   (read1_enable),
    .read1_address  (read1_entry),
    .read0_data     (read0_data),
    .read1_data     (read1_data)
  );

  // DFI OUTPUT
  wb_dfi_out u_dfi_out (
    .clk             (ctl_clk),
    .reset           (reset),
    .cfg_wrlat       (wrlat),
    .cfg_rdlat       (rdlat),
    .row_kind        (row_kind),
    .row_bank        (row_bank),
    .row_row         (row_row),
    .col_valid       (col_valid),
    .col_write       (col_write),
    .col_bank        (col_bank),
    .col_col         (col_col),
    .col_tag         (col_tag),
    .col_port        (col_port),
    .col_entry       (col_entry),
    .autoprecharge   (autoprecharge),
    .self_refresh    (self_refresh),
    .read0_enable    (read0_enable),
    .read0_entry     (read0_entry),
    .read1_enable    (read1_enable),
    .read1_entry     (read1_entry),
    .read0_data      (read0_data),
    .read1_data      (read1_data),
    .write_data_busy (write_data_busy),
    .dfi_address     (dfi_address),
    .dfi_cs_n        (dfi_cs_n),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_rddata_en   (dfi_rddata_en),
    .rtag_valid      (rtag_valid),
    .rtag_tag        (rtag_tag),
    .rtag_port       (rtag_port)
  );

endmodule
