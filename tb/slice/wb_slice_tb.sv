`timescale 1ns/1ps

module wb_slice_tb;

  // CLOCK AND RESET
  real  period_ns;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever #(period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  // DUT PORTS
  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic         req_beat = 1'b0;
  logic [4:0]   req_bank = '0;
  logic [16:0]  req_row = '0;
  logic [6:0]   req_col = '0;
  logic [9:0]   req_tag = '0;
  logic [1:0]   req_port = '0;
  logic [319:0] req_data = '0;
  logic         req_ready;
  logic         wr_credit;

  logic [5:0]   cfg_trcd;
  logic [5:0]   cfg_trp;
  logic [5:0]   cfg_tras;
  logic [5:0]   cfg_trc;
  logic [5:0]   cfg_trrd_s;
  logic [5:0]   cfg_trrd_l;
  logic [5:0]   cfg_tfaw;
  logic [5:0]   cfg_trtp;
  logic [5:0]   cfg_tccd_s;
  logic [5:0]   cfg_tccd_l;
  logic [5:0]   cfg_tccd_s_wr;
  logic [5:0]   cfg_tccd_l_wr;
  logic [5:0]   cfg_twr;
  logic [5:0]   cfg_twtr_s;
  logic [5:0]   cfg_twtr_l;
  logic [5:0]   cfg_trtw;
  logic [11:0]  cfg_trefi;
  logic [9:0]   cfg_trfc;
  logic [9:0]   cfg_txs;
  logic [3:0]   cfg_wrlat;
  logic [3:0]   cfg_rdlat;
  logic [15:0]  cfg_thr_low;
  logic [15:0]  cfg_thr_high;
  logic [1:0]   cfg_size_mode;
  logic [5:0]   cfg_wm_margin;
  logic [7:0]   cfg_age_limit;
  logic [5:0]   cfg_drain_batch;
  logic [5:0]   cfg_read_batch;

  logic         pwr_run = 1'b0;
  logic         pwr_sr_req = 1'b0;
  logic [1:0]   pwr_state;
  logic         pwr_idle;

  logic [55:0]  dfi_address;
  logic [3:0]   dfi_cs_n;
  logic [3:0]   dfi_wrdata_en;
  logic [319:0] dfi_wrdata;
  logic [3:0]   dfi_rddata_en;
  logic         rtag_valid;
  logic [9:0]   rtag_tag;
  logic [1:0]   rtag_port;

  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  // DDR5-6400AN register defaults
  task automatic set_defaults();
    cfg_trcd = 6'd11;
    cfg_trp = 6'd12;
    cfg_tras = 6'd26;
    cfg_trc = 6'd38;
    cfg_trrd_s = 6'd2;
    cfg_trrd_l = 6'd4;
    cfg_tfaw = 6'd8;
    cfg_trtp = 6'd7;
    cfg_tccd_s = 6'd2;
    cfg_tccd_l = 6'd4;
    cfg_tccd_s_wr = 6'd2;
    cfg_tccd_l_wr = 6'd8;
    cfg_twr = 6'd38;
    cfg_twtr_s = 6'd15;
    cfg_twtr_l = 6'd21;
    cfg_trtw = 6'd3;
    cfg_trefi = 12'd3120;
    cfg_trfc = 10'd328;
    cfg_txs = 10'd336;
    cfg_wrlat = 4'd8;
    cfg_rdlat = 4'd10;
    cfg_thr_low = 16'd500;
    cfg_thr_high = 16'd1000;
    cfg_size_mode = 2'd0;
    cfg_wm_margin = 6'd4;
    cfg_age_limit = 8'd64;
    cfg_drain_batch = 6'd8;
    cfg_read_batch = 6'd4;
  endtask

  initial set_defaults();

  wb_slice dut (
    .ctl_clk         (ctl_clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_beat        (req_beat),
    .req_bank        (req_bank),
    .req_row         (req_row),
    .req_col         (req_col),
    .req_tag         (req_tag),
    .req_port        (req_port),
    .req_data        (req_data),
    .req_ready       (req_ready),
    .wr_credit       (wr_credit),
    .cfg_trcd        (cfg_trcd),
    .cfg_trp         (cfg_trp),
    .cfg_tras        (cfg_tras),
    .cfg_trc         (cfg_trc),
    .cfg_trrd_s      (cfg_trrd_s),
    .cfg_trrd_l      (cfg_trrd_l),
    .cfg_tfaw        (cfg_tfaw),
    .cfg_trtp        (cfg_trtp),
    .cfg_tccd_s      (cfg_tccd_s),
    .cfg_tccd_l      (cfg_tccd_l),
    .cfg_tccd_s_wr   (cfg_tccd_s_wr),
    .cfg_tccd_l_wr   (cfg_tccd_l_wr),
    .cfg_twr         (cfg_twr),
    .cfg_twtr_s      (cfg_twtr_s),
    .cfg_twtr_l      (cfg_twtr_l),
    .cfg_trtw        (cfg_trtw),
    .cfg_trefi       (cfg_trefi),
    .cfg_trfc        (cfg_trfc),
    .cfg_txs         (cfg_txs),
    .cfg_wrlat       (cfg_wrlat),
    .cfg_rdlat       (cfg_rdlat),
    .cfg_thr_low     (cfg_thr_low),
    .cfg_thr_high    (cfg_thr_high),
    .cfg_size_mode   (cfg_size_mode),
    .cfg_wm_margin   (cfg_wm_margin),
    .cfg_age_limit   (cfg_age_limit),
    .cfg_drain_batch (cfg_drain_batch),
    .cfg_read_batch  (cfg_read_batch),
    .pwr_run         (pwr_run),
    .pwr_sr_req      (pwr_sr_req),
    .pwr_state       (pwr_state),
    .pwr_idle        (pwr_idle),
    .dfi_address     (dfi_address),
    .dfi_cs_n        (dfi_cs_n),
    .dfi_wrdata_en   (dfi_wrdata_en),
    .dfi_wrdata      (dfi_wrdata),
    .dfi_rddata_en   (dfi_rddata_en),
    .rtag_valid      (rtag_valid),
    .rtag_tag        (rtag_tag),
    .rtag_port       (rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PROTOCOL CHECKER
  logic [31:0]  checker_bank_open;
  logic [543:0] checker_bank_row;
  logic [1:0]   checker_state;
  logic [31:0]  checker_violations;

  ddr5_checker ddr5 (
    .clock         (ctl_clk),
    .enable        (rst_n),
    .dfi_address   (dfi_address),
    .dfi_cs_n      (dfi_cs_n),
    .dfi_wrdata_en (dfi_wrdata_en),
    .dfi_wrdata    (dfi_wrdata),
    .dfi_rddata_en (dfi_rddata_en),
    .cfg_trcd      (cfg_trcd),
    .cfg_trp       (cfg_trp),
    .cfg_tras      (cfg_tras),
    .cfg_trc       (cfg_trc),
    .cfg_trrd_s    (cfg_trrd_s),
    .cfg_trrd_l    (cfg_trrd_l),
    .cfg_tfaw      (cfg_tfaw),
    .cfg_trtp      (cfg_trtp),
    .cfg_tccd_s    (cfg_tccd_s),
    .cfg_tccd_l    (cfg_tccd_l),
    .cfg_tccd_s_wr (cfg_tccd_s_wr),
    .cfg_tccd_l_wr (cfg_tccd_l_wr),
    .cfg_twr       (cfg_twr),
    .cfg_twtr_s    (cfg_twtr_s),
    .cfg_twtr_l    (cfg_twtr_l),
    .cfg_trtw      (cfg_trtw),
    .cfg_trefi     (cfg_trefi),
    .cfg_trfc      (cfg_trfc),
    .cfg_txs       (cfg_txs),
    .cfg_wrlat     (cfg_wrlat),
    .cfg_rdlat     (cfg_rdlat),
    .bank_open     (checker_bank_open),
    .bank_row      (checker_bank_row),
    .dram_state    (checker_state),
    .violations    (checker_violations)
  );

  // REQUEST TABLE
  localparam integer MAX_REQUESTS = 8192;
  localparam longint NONE = -1;

  logic        request_write [0:MAX_REQUESTS-1];
  logic [4:0]  request_bank [0:MAX_REQUESTS-1];
  logic [16:0] request_row [0:MAX_REQUESTS-1];
  logic [6:0]  request_col [0:MAX_REQUESTS-1];
  longint      request_not_before [0:MAX_REQUESTS-1];
  longint      request_sent [0:MAX_REQUESTS-1];      // cycle of the first transfer
  longint      request_issued [0:MAX_REQUESTS-1];    // cycle of its RD or WR
  logic        request_dropped [0:MAX_REQUESTS-1];   // lost to rst_n before it issued
  logic        request_done [0:MAX_REQUESTS-1];
  logic        request_ap [0:MAX_REQUESTS-1];
  integer      pushed = 0;
  integer      next_to_send = 0;
  integer      oldest_open = 0;                       // every request below it is done or dropped

  // BENCH STATE
  longint cycle = 0;
  longint now;
  longint max_cycles = 100000;
  integer bench_errors = 0;
  string  test_name;
  integer seed = 1;
  logic   idle_noise = 1'b0;
  logic   trace = 1'b0;

  integer credits = 0;
  integer writes_sent = 0;
  integer writes_issued = 0;
  integer writes_finished = 0;
  integer open_requests = 0;
  integer open_write_data = 0;
  integer reads_sent = 0;
  integer reads_issued = 0;
  longint last_send = NONE;

  logic   beat_one_due = 1'b0;
  integer beat_one_id;

  // write data checks, two beats per WR
  localparam integer DATA_SLOTS = 256;
  integer data_id [0:DATA_SLOTS-1];
  logic   data_beat [0:DATA_SLOTS-1];
  longint data_cycle [0:DATA_SLOTS-1];
  integer data_head = 0;
  integer data_tail = 0;

  // occupancy policy model
  integer full_size = 64;                            // learnt from the credits after reset
  logic   learning = 1'b1;
  integer model_size = 64;
  integer size_history [0:7];
  integer access_count = 0;
  longint window_start = 0;
  integer allowed_size;
  integer needed_size;
  integer credit_starve = 0;
  integer idle_wait = 0;

  // event logs for the measurements
  localparam integer LOG_SIZE = 4096;
  longint wr_log [0:LOG_SIZE-1];
  integer wr_count = 0;
  longint refresh_log [0:255];
  integer refresh_count = 0;
  longint last_act_cycle = NONE;
  longint last_ref_cycle = NONE;
  longint sre_cycle = NONE;
  longint last_preab_cycle = NONE;
  logic   sr_hold_due = 1'b0;                        // from the cycle after SRE until the start begins
  longint sr_release = NONE;                         // first cycle with pwr_run high and pwr_sr_req low
  longint sr_exit_cycle = NONE;
  integer sr_state_unheld = 0;
  longint run_low_cycle = NONE;
  integer act_with_rd = 0;
  logic   bank_unused [0:31];                        // opened and not yet used by RD or WR
  integer bank_wasted [0:31];                        // ACTs in a row closed by PRE unused
  integer pre_with_wr = 0;
  integer act_with_wr = 0;
  longint bank_last_act [0:31];
  longint bank_last_pre [0:31];
  integer ref_count = 0;
  integer sre_count = 0;
  logic [1:0] previous_state = 2'd0;
  integer reset_cycles = 0;
  longint release_cycle = NONE;
  longint bank_precharge_due [0:31];                 // first cycle that tRAS, tRTP and tWR allow a PRE
  longint start_nop_cycle = NONE;
  integer start_preab_count = 0;
  integer start_preab_late = 0;                      // start PREab held by the bank timing, not by tXS

  // DFI decode of this cycle
  logic        row_command;
  logic [4:0]  row_opcode;
  logic        row_is_act, row_is_pre, row_is_preab, row_is_ref, row_is_sre, row_is_nop;
  logic [4:0]  row_bank_of;
  logic        column_command;
  logic        column_write;
  logic        column_ap;
  logic [4:0]  column_bank;
  logic [6:0]  column_col;
  logic [16:0] column_row;

  task automatic report_error(input string message);
    bench_errors = bench_errors + 1;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic list_open_requests();
    integer i;
    integer shown;
    shown = 0;
    for (i = oldest_open; i < next_to_send && shown < 24; i = i + 1)
      if (!request_done[i] && !request_dropped[i]) begin
        $display("  open %s %0d bank %0d row %0d col %0d sent %0d issued %0d", request_write[i] ? "write" : "read", i,
                 request_bank[i], request_row[i], request_col[i], request_sent[i], request_issued[i]);
        shown = shown + 1;
      end
    $display("  req_ready %b, credits %0d, pwr_state %0d, pwr_idle %b, next request %0d of %0d", req_ready, credits,
             pwr_state, pwr_idle, next_to_send, pushed);
  endtask

  // LINE DATA
  function automatic logic [319:0] beat_data(input integer id, input logic beat);
    logic [31:0]  word;
    logic [319:0] value;
    integer       j;
    word = {11'h5a3, beat, id[19:0]};
    value[31:0] = word;
    word = word ^ 32'h9e3779b9 ^ (seed * 32'h01000193);
    for (j = 1; j < 10; j = j + 1) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      value[32*j +: 32] = word;
    end
    return value;
  endfunction

  function automatic logic [9:0] tag_of(input integer id);
    return id[9:0] ^ 10'h2a5;
  endfunction

  function automatic logic [1:0] port_of(input integer id);
    return id[3:2] ^ id[1:0];
  endfunction

  function automatic logic same_line(input integer a, input integer b);
    return request_bank[a] == request_bank[b] && request_row[a] == request_row[b] && request_col[a] == request_col[b];
  endfunction

  // REQUEST QUEUE
  task automatic push_request(input logic write, input logic [4:0] bank, input logic [16:0] row,
                              input logic [6:0] col, input longint not_before);
    if (pushed >= MAX_REQUESTS) begin
      report_error("request table full");
      return;
    end
    request_write[pushed] = write;
    request_bank[pushed] = bank;
    request_row[pushed] = row;
    request_col[pushed] = col;
    request_not_before[pushed] = not_before;
    request_sent[pushed] = NONE;
    request_issued[pushed] = NONE;
    request_dropped[pushed] = 1'b0;
    request_done[pushed] = 1'b0;
    request_ap[pushed] = 1'b0;
    pushed = pushed + 1;
  endtask

  task automatic push_read(input logic [4:0] bank, input logic [16:0] row, input logic [6:0] col);
    push_request(1'b0, bank, row, col, 0);
  endtask

  task automatic push_write(input logic [4:0] bank, input logic [16:0] row, input logic [6:0] col);
    push_request(1'b1, bank, row, col, 0);
  endtask

  // peak workload order: bank group first, each write to a new row
  function automatic logic [4:0] rotating_bank(input integer index);
    return {index[2:0], index[4:3]};
  endfunction

  // SCOREBOARD
  task automatic issue_write(input longint at);
    integer i;
    integer found;
    integer others;
    found = -1;
    others = 0;
    for (i = oldest_open; i < next_to_send; i = i + 1)
      if (request_write[i] && !request_dropped[i] && request_issued[i] == NONE && request_sent[i] != NONE &&
          request_bank[i] == column_bank && request_row[i] == column_row) begin
        if (found < 0 && request_col[i] == column_col)
          found = i;
        else if (request_sent[i] <= at - 8)
          others = others + 1;
      end
    if (found < 0) begin
      report_error($sformatf("WR to bank %0d row %0d col %0d matches no queued write", column_bank, column_row, column_col));
      return;
    end

    for (i = oldest_open; i < found; i = i + 1)
      if (!request_write[i] && !request_dropped[i] && request_issued[i] == NONE && same_line(i, found))
        report_error($sformatf("WR of write %0d before the RD of older read %0d to its line", found, i));

    if (column_ap && others > 0)
      report_error($sformatf("WR of write %0d with auto-precharge while %0d more writes to its row are queued", found, others));
    if (!column_ap) begin
      others = 0;
      for (i = oldest_open; i < next_to_send; i = i + 1)
        if (i != found && request_write[i] && !request_dropped[i] && request_issued[i] == NONE && request_sent[i] != NONE &&
            request_sent[i] < at && request_bank[i] == column_bank && request_row[i] == column_row)
          others = others + 1;
      if (others == 0 && at + timing(cfg_twr) >= bank_precharge_due[column_bank])
        report_error($sformatf("WR of write %0d without auto-precharge, no other write to its row and tRAS and tRTP over",
                               found));
    end

    if (trace)
      $display("cycle %0d: WR of write %0d", at, found);
    request_issued[found] = at;
    request_ap[found] = column_ap;
    writes_issued = writes_issued + 1;
    open_requests = open_requests - 1;
    open_write_data = open_write_data + 1;

    if (data_tail - data_head > DATA_SLOTS - 2)
      report_error("write data check list overflow");
    data_id[data_tail % DATA_SLOTS] = found;
    data_beat[data_tail % DATA_SLOTS] = 1'b0;
    data_cycle[data_tail % DATA_SLOTS] = at + cfg_wrlat;
    data_tail = data_tail + 1;
    data_id[data_tail % DATA_SLOTS] = found;
    data_beat[data_tail % DATA_SLOTS] = 1'b1;
    data_cycle[data_tail % DATA_SLOTS] = at + cfg_wrlat + 1;
    data_tail = data_tail + 1;
  endtask

  task automatic issue_read(input longint at);
    integer i;
    integer found;
    found = -1;
    for (i = oldest_open; i < next_to_send && found < 0; i = i + 1)
      if (!request_write[i] && !request_dropped[i] && request_issued[i] == NONE && request_sent[i] != NONE)
        found = i;
    if (found < 0) begin
      report_error($sformatf("RD to bank %0d col %0d with no read queued", column_bank, column_col));
      return;
    end
    if (request_bank[found] != column_bank || request_row[found] != column_row || request_col[found] != column_col)
      report_error($sformatf("RD to bank %0d row %0d col %0d, but the oldest read %0d is bank %0d row %0d col %0d",
                             column_bank, column_row, column_col, found, request_bank[found], request_row[found],
                             request_col[found]));
    if (!rtag_valid || rtag_tag != tag_of(found) || rtag_port != port_of(found))
      report_error($sformatf("read issue record %b %h %0d with the RD of read %0d, expected tag %h port %0d",
                             rtag_valid, rtag_tag, rtag_port, found, tag_of(found), port_of(found)));
    for (i = oldest_open; i < found; i = i + 1)
      if (request_write[i] && !request_dropped[i] && request_issued[i] == NONE && same_line(i, found))
        report_error($sformatf("RD of read %0d before the WR of older write %0d to its line", found, i));
    if (trace)
      $display("cycle %0d: RD of read %0d", at, found);
    request_issued[found] = at;
    request_done[found] = 1'b1;
    reads_issued = reads_issued + 1;
    open_requests = open_requests - 1;
  endtask

  task automatic check_write_data(input longint at);
    integer       id;
    logic [319:0] expected;
    while (data_head < data_tail && data_cycle[data_head % DATA_SLOTS] < at) begin
      report_error("write data check passed over");
      data_head = data_head + 1;
    end
    if (data_head < data_tail && data_cycle[data_head % DATA_SLOTS] == at) begin
      id = data_id[data_head % DATA_SLOTS];
      expected = beat_data(id, data_beat[data_head % DATA_SLOTS]);
      if (dfi_wrdata !== expected) begin
        if (dfi_wrdata[31:21] == 11'h5a3)
          report_error($sformatf("beat %0d on the DFI belongs to write %0d (beat %0d), expected write %0d",
                                 data_beat[data_head % DATA_SLOTS], dfi_wrdata[19:0], dfi_wrdata[20], id));
        else
          report_error($sformatf("beat %0d of write %0d corrupted on the DFI", data_beat[data_head % DATA_SLOTS], id));
      end
      if (data_beat[data_head % DATA_SLOTS]) begin
        request_done[id] = 1'b1;
        writes_finished = writes_finished + 1;
        open_write_data = open_write_data - 1;
      end
      data_head = data_head + 1;
    end
  endtask

  task automatic decode_dfi();
    row_command = !dfi_cs_n[0];
    row_opcode = dfi_address[4:0];
    row_bank_of = {dfi_address[10:8], dfi_address[7:6]};
    row_is_nop = row_command && dfi_address[13:0] == 14'h3fff;
    row_is_act = row_command && !row_is_nop && dfi_address[1:0] == 2'b00;
    row_is_pre = row_command && !row_is_nop && row_opcode == 5'b11011;
    row_is_preab = row_command && !row_is_nop && row_opcode == 5'b01011;
    row_is_ref = row_command && !row_is_nop && row_opcode == 5'b10011;
    row_is_sre = row_command && !row_is_nop && row_opcode == 5'b10111;
    column_command = !dfi_cs_n[2] && (dfi_address[32:28] == 5'b01101 || dfi_address[32:28] == 5'b11101);
    column_write = dfi_address[32:28] == 5'b01101;
    column_bank = {dfi_address[38:36], dfi_address[35:34]};
    column_col = dfi_address[50:44];
    column_ap = !dfi_address[52];
    column_row = checker_bank_row[17*column_bank +: 17];
  endtask

  // OCCUPANCY POLICY MODEL
  function automatic integer fixed_size(input logic [1:0] mode);
    case (mode)
      2'd1: return 16;
      2'd2: return 32;
      default: return full_size;
    endcase
  endfunction

  task automatic count_access(input longint at);
    longint length;
    access_count = access_count + 1;
    if (access_count == 10) begin
      length = at - window_start;
      window_start = at;
      access_count = 0;
      if (cfg_size_mode == 2'd0)
        model_size = (length < cfg_thr_low) ? full_size : (length < cfg_thr_high) ? 32 : 16;
    end
  endtask

  task automatic restart_model(input longint at);
    integer i;
    model_size = (cfg_size_mode == 2'd0) ? full_size : fixed_size(cfg_size_mode);
    for (i = 0; i < 8; i = i + 1)
      size_history[i] = model_size;
    access_count = 0;
    window_start = at;
  endtask

  // a timing field below 2 acts as 2
  function automatic integer timing(input logic [5:0] value);
    return (value < 6'd2) ? 2 : value;
  endfunction

  // MONITOR AND DRIVER
  task automatic monitor_cycle();
    integer i;
    longint expected_preab;
    integer holding_bank;
    decode_dfi();
    check_write_data(now);

    if (trace && (row_command || column_command) && !sr_hold_due)
      $display("cycle %0d: %s%s bank %0d, %s bank %0d row %0d col %0d ap %b, state %0d", now,
               row_is_act ? "ACT" : row_is_pre ? "PRE" : row_is_preab ? "PREab" : row_is_ref ? "REFab" :
               row_is_sre ? "SRE" : row_is_nop ? "NOP" : "-", "", row_bank_of,
               column_command ? (column_write ? "WR" : "RD") : "-", column_bank, column_row, column_col, column_ap,
               pwr_state);

    // self-refresh hold and exit
    if (sr_hold_due && !(dfi_cs_n == 4'h0 && dfi_address == '1)) begin
      if (sr_release == NONE || now <= sr_release)
        report_error($sformatf("self-refresh left (CS_n %b, CA %h) before pwr_sr_req fell with pwr_run high",
                               dfi_cs_n, dfi_address));
      sr_hold_due = 1'b0;
      sr_exit_cycle = now;
    end
    if (sr_hold_due && sr_release == NONE && pwr_run && !pwr_sr_req)
      sr_release = now;
    if (sr_exit_cycle != NONE && row_command) begin
      if (!row_is_nop || now - sr_exit_cycle != 16)
        report_error($sformatf("self-refresh exit at cycle %0d not followed by 16 idle cycles and a NOP", sr_exit_cycle));
      sr_exit_cycle = NONE;
    end
    if (pwr_state == 2'd3 && previous_state == 2'd3 && !sr_hold_due)
      sr_state_unheld = sr_state_unheld + 1;
    else
      sr_state_unheld = 0;
    if (sr_state_unheld == 2)
      report_error("pwr_state in self-refresh while the DFI does not hold CS_n low with NOP");

    // row use, to catch a bank opened and closed in turn without a column command
    if (row_is_act) begin
      last_act_cycle = now;
      bank_last_act[row_bank_of] = now;
      if (column_command && column_write && column_bank != row_bank_of)
        act_with_wr = act_with_wr + 1;
      if (column_command && !column_write && column_bank != row_bank_of)
        act_with_rd = act_with_rd + 1;
      bank_unused[row_bank_of] = 1'b1;
    end
    if (row_is_pre)
      bank_last_pre[row_bank_of] = now;
    if (row_is_pre && bank_unused[row_bank_of]) begin
      bank_wasted[row_bank_of] = bank_wasted[row_bank_of] + 1;
      if (bank_wasted[row_bank_of] == 2)
        report_error($sformatf("bank %0d opened and closed twice in a row without a RD or WR", row_bank_of));
    end
    if (row_is_pre || row_is_preab || row_is_ref)
      for (i = 0; i < 32; i = i + 1)
        if (row_is_pre ? i == row_bank_of : 1'b1)
          bank_unused[i] = 1'b0;
    if (column_command) begin
      bank_unused[column_bank] = 1'b0;
      bank_wasted[column_bank] = 0;
    end

    // start PREab
    // The start sends PREab in the first cycle after its tXS cycles that every bank allows, so
    // after a halt with a row open that bank's own timing sets the cycle.
    if (row_is_nop && !sr_hold_due)
      start_nop_cycle = now;
    if (row_is_preab && start_nop_cycle != NONE) begin
      expected_preab = start_nop_cycle + cfg_txs + 1;
      holding_bank = -1;
      for (i = 0; i < 32; i = i + 1)
        if (bank_precharge_due[i] > expected_preab) begin
          expected_preab = bank_precharge_due[i];
          holding_bank = i;
        end
      start_preab_count = start_preab_count + 1;
      if (holding_bank >= 0)
        start_preab_late = start_preab_late + 1;
      if (now != expected_preab)
        report_error($sformatf("start PREab %0d cycles after its NOP, expected %0d from tXS and bank %0d",
                               now - start_nop_cycle, expected_preab - start_nop_cycle, holding_bank));
      start_nop_cycle = NONE;
    end
    if (row_is_act && bank_precharge_due[row_bank_of] < now + timing(cfg_tras))
      bank_precharge_due[row_bank_of] = now + timing(cfg_tras);
    if (column_command && bank_precharge_due[column_bank] < now + timing(column_write ? cfg_twr : cfg_trtp))
      bank_precharge_due[column_bank] = now + timing(column_write ? cfg_twr : cfg_trtp);

    // ordering and data
    if ((row_is_pre || row_is_preab) && column_command && column_write)
      pre_with_wr = pre_with_wr + 1;
    if (row_is_ref) begin
      last_ref_cycle = now;
      ref_count = ref_count + 1;
    end
    if (row_is_preab && refresh_count < 256) begin
      refresh_log[refresh_count] = now;
      refresh_count = refresh_count + 1;
    end
    if (row_is_preab)
      last_preab_cycle = now;
    if (row_is_act || row_is_ref)
      last_preab_cycle = NONE;
    if (row_is_sre) begin
      sre_cycle = now;
      sre_count = sre_count + 1;
      sr_hold_due = 1'b1;
      sr_release = NONE;
      if (open_requests != 0 || open_write_data != 0 || beat_one_due)
        report_error($sformatf("SRE with %0d requests and %0d write bursts open", open_requests, open_write_data));
      if (last_preab_cycle == NONE || now - last_preab_cycle < cfg_trp)
        report_error("SRE without a PREab at least tRP before it");
    end
    if (column_command) begin
      count_access(now);
      if (column_write) begin
        if (wr_count < LOG_SIZE) begin
          wr_log[wr_count] = now;
          wr_count = wr_count + 1;
        end
        issue_write(now);
      end else begin
        issue_read(now);
      end
    end
    if (!(column_command && !column_write) && (rtag_valid || rtag_tag != 0 || rtag_port != 0))
      report_error($sformatf("read issue record %b %h %0d without a RD", rtag_valid, rtag_tag, rtag_port));

    // commands against the power state
    if (dfi_cs_n != 4'hf) begin
      if (pwr_state == 2'd0 && previous_state == 2'd0)
        report_error("DFI command while halted");
      if (pwr_state == 2'd3 && previous_state == 2'd3 && !sr_hold_due)
        report_error("DFI command in self-refresh");
      if ((row_is_act || row_is_pre || row_is_ref || column_command) && pwr_state != 2'd2 && previous_state != 2'd2)
        report_error("ACT, PRE, REFab, RD or WR while not running");
    end
    if (pwr_state != previous_state &&
        !(previous_state != 2'd3 && pwr_state == 2'd0 && run_low_cycle >= now - 8) &&
        !(previous_state == 2'd0 && pwr_state == 2'd1) &&
        !(previous_state == 2'd1 && pwr_state == 2'd2) &&
        !(previous_state == 2'd2 && pwr_state == 2'd3) &&
        !(previous_state == 2'd3 && pwr_state == 2'd1))
      report_error($sformatf("pwr_state went from %0d to %0d", previous_state, pwr_state));
    if (!pwr_run)
      run_low_cycle = now;
    if (pwr_state == 2'd1 && previous_state == 2'd0 && !pwr_run)
      report_error("slice started without pwr_run");
    previous_state = pwr_state;

    // pwr_idle
    if (pwr_idle) begin
      for (i = oldest_open; i < next_to_send; i = i + 1)
        if (!request_dropped[i] && !request_done[i] && request_sent[i] != NONE &&
            ((request_issued[i] == NONE && request_sent[i] <= now - 4) ||
             (request_issued[i] != NONE && request_issued[i] + cfg_wrlat > now + 1))) begin
          report_error($sformatf("pwr_idle high while request %0d is open", i));
          i = next_to_send;
        end
    end
    if (!pwr_idle && open_requests == 0 && open_write_data == 0 && !beat_one_due &&
        (last_send == NONE || last_send < now - 8))
      idle_wait = idle_wait + 1;
    else
      idle_wait = 0;
    if (idle_wait == 16)
      report_error("pwr_idle low with both queues empty");

    while (oldest_open < next_to_send && (request_done[oldest_open] || request_dropped[oldest_open]))
      oldest_open = oldest_open + 1;
  endtask

  task automatic credit_cycle();
    integer i;
    if (cfg_size_mode != 2'd0)
      model_size = fixed_size(cfg_size_mode);
    for (i = 7; i > 0; i = i - 1)
      size_history[i] = size_history[i-1];
    size_history[0] = model_size;
    allowed_size = 0;
    needed_size = full_size;
    for (i = 0; i < 8; i = i + 1) begin
      if (size_history[i] > allowed_size)
        allowed_size = size_history[i];
      if (size_history[i] < needed_size)
        needed_size = size_history[i];
    end

    if (learning) begin
      credits = credits + wr_credit;
      return;
    end
    if (wr_credit) begin
      credits = credits + 1;
      if (credits + writes_sent - writes_issued > allowed_size)
        report_error($sformatf("credit handed out with %0d credits and at least %0d entries occupied, size %0d",
                               credits, writes_sent - writes_issued, allowed_size));
    end
    if (!wr_credit && credits + writes_sent - writes_finished < needed_size)
      credit_starve = credit_starve + 1;
    else
      credit_starve = 0;
    if (credit_starve == 16)
      report_error($sformatf("no credit for 16 cycles with %0d credits and at most %0d entries occupied, size %0d",
                             credits, writes_sent - writes_finished, needed_size));
  endtask

  task automatic drive_cycle();
    integer id;
    req_valid <= 1'b0;
    req_write <= 1'b0;
    req_beat <= 1'b0;
    if (idle_noise) begin
      req_write <= $urandom;
      req_beat <= $urandom;
      req_bank <= $urandom;
      req_row <= $urandom;
      req_col <= $urandom;
      req_tag <= $urandom;
      req_port <= $urandom;
      req_data <= {10{$urandom}};
    end else begin
      req_bank <= '0;
      req_row <= '0;
      req_col <= '0;
      req_tag <= '0;
      req_port <= '0;
      req_data <= '0;
    end

    if (beat_one_due) begin
      id = beat_one_id;
      req_valid <= 1'b1;
      req_write <= 1'b1;
      req_beat <= 1'b1;
      req_bank <= request_bank[id];
      req_row <= request_row[id];
      req_col <= request_col[id];
      req_tag <= tag_of(id);
      req_port <= port_of(id);
      req_data <= beat_data(id, 1'b1);
      beat_one_due = 1'b0;
      return;
    end

    if (next_to_send >= pushed)
      return;
    id = next_to_send;
    if (request_not_before[id] > now + 1)
      return;
    if (request_write[id] && credits == 0)
      return;
    // a read may only follow a cycle with req_ready high
    if (!request_write[id] && !req_ready)
      return;

    req_valid <= 1'b1;
    req_write <= request_write[id];
    req_beat <= 1'b0;
    req_bank <= request_bank[id];
    req_row <= request_row[id];
    req_col <= request_col[id];
    req_tag <= tag_of(id);
    req_port <= port_of(id);
    req_data <= request_write[id] ? beat_data(id, 1'b0) : '0;
    request_sent[id] = now + 1;
    last_send = now + 1;
    open_requests = open_requests + 1;
    next_to_send = next_to_send + 1;
    if (request_write[id]) begin
      credits = credits - 1;
      writes_sent = writes_sent + 1;
      beat_one_due = 1'b1;
      beat_one_id = id;
    end else begin
      reads_sent = reads_sent + 1;
    end
  endtask

  // rst_n passes an input register, so outputs are checked from the third cycle of reset
  task automatic reset_cycle();
    integer i;
    reset_cycles = reset_cycles + 1;
    if (reset_cycles >= 3) begin
      if (req_ready || wr_credit)
        report_error("req_ready or wr_credit high in reset");
      if (pwr_state != 2'd0)
        report_error("pwr_state not halted in reset");
      if (dfi_cs_n != 4'hf || dfi_address != 0 || dfi_wrdata_en != 0 || dfi_rddata_en != 0 || dfi_wrdata != 0 ||
          rtag_valid || rtag_tag != 0 || rtag_port != 0)
        report_error("DFI or read issue record not idle in reset");
    end

    // every open request is lost
    for (i = oldest_open; i < pushed; i = i + 1)
      if (!request_done[i])
        request_dropped[i] = 1'b1;
    next_to_send = pushed;
    data_head = data_tail;
    open_requests = 0;
    open_write_data = 0;
    beat_one_due = 1'b0;
    credits = 0;
    writes_sent = 0;
    writes_issued = 0;
    writes_finished = 0;
    previous_state = 2'd0;
    sr_hold_due = 1'b0;
    sr_exit_cycle = NONE;
    start_nop_cycle = NONE;
    for (i = 0; i < 32; i = i + 1) begin
      bank_unused[i] = 1'b0;
      bank_wasted[i] = 0;
      bank_precharge_due[i] = NONE;
    end
    credit_starve = 0;
    idle_wait = 0;
    restart_model(now + 1);
    req_valid <= 1'b0;
    req_write <= 1'b0;
  endtask

  always @(posedge ctl_clk) begin
    now = cycle;
    cycle <= cycle + 1;
    if (now > max_cycles) begin
      report_error($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    if (!rst_n) begin
      reset_cycle();
    end else begin
      reset_cycles = 0;
      monitor_cycle();
      credit_cycle();
      drive_cycle();
    end
  end

  // TEST HELPERS
  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge ctl_clk);
  endtask

  task automatic wait_sent(input integer limit);
    integer waited;
    waited = 0;
    while ((next_to_send < pushed || beat_one_due) && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      report_error($sformatf("requests not sent after %0d cycles (%0d of %0d, %0d credits)", limit, next_to_send, pushed, credits));
      list_open_requests();
    end
  endtask

  task automatic wait_quiet(input integer limit);
    integer waited;
    waited = 0;
    while ((next_to_send < pushed || beat_one_due || open_requests != 0 || open_write_data != 0) && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit) begin
      report_error($sformatf("%0d requests and %0d write bursts still open after %0d cycles", open_requests,
                             open_write_data, limit));
      list_open_requests();
    end
  endtask

  task automatic wait_issued(input integer id, input integer limit);
    integer waited;
    waited = 0;
    while (request_issued[id] == NONE && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      report_error($sformatf("request %0d not issued after %0d cycles", id, limit));
  endtask

  task automatic wait_state(input logic [1:0] state, input integer limit);
    integer waited;
    waited = 0;
    while (pwr_state != state && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      report_error($sformatf("pwr_state %0d not reached after %0d cycles", state, limit));
  endtask

  task automatic wait_credits(input integer expected, input integer limit);
    integer waited;
    integer steady;
    waited = 0;
    steady = 0;
    while (steady < 24 && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
      if (credits == expected && open_requests == 0 && open_write_data == 0)
        steady = steady + 1;
      else
        steady = 0;
    end
    if (steady < 24)
      report_error($sformatf("%0d credits held with an empty queue, expected %0d", credits, expected));
    else
      $display("cycle %0d: %0d credits held with an empty queue", cycle, credits);
  endtask

  task automatic wait_event_act(input integer limit);
    integer waited;
    waited = 0;
    while (last_act_cycle == NONE && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      report_error("no ACT seen");
  endtask

  task automatic wait_event_ref(input integer limit);
    integer waited;
    waited = 0;
    while (last_ref_cycle == NONE && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      report_error("no REFab seen");
  endtask

  task automatic apply_reset(input integer length);
    @(posedge ctl_clk);
    rst_n <= 1'b0;
    pwr_run <= 1'b0;
    pwr_sr_req <= 1'b0;
    repeat (length) @(posedge ctl_clk);
    rst_n <= 1'b1;
    release_cycle = cycle + 1;
    @(posedge ctl_clk);
  endtask

  // start sequence: 16 idle, NOP, tXS, PREab, tRP
  task automatic start_slice();
    @(posedge ctl_clk);
    pwr_run <= 1'b1;
    wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 64);
  endtask

  task automatic finish_test();
    wait_quiet(40000);
    wait_cycles(32);
    if (next_to_send != pushed)
      report_error($sformatf("%0d requests never sent", pushed - next_to_send));
    $display("requests %0d, reads issued %0d, WR commands %0d, checker violations %0d, bench errors %0d",
             pushed, reads_issued, wr_count, checker_violations, bench_errors);
    $display("row and column command in one cycle: ACT with WR %0d, ACT with RD %0d, PRE or PREab with WR %0d",
             act_with_wr, act_with_rd, pre_with_wr);
    $display("start PREab: %0d checked, %0d of them held by the bank timing", start_preab_count, start_preab_late);
    $display("REFab %0d, SRE %0d", ref_count, sre_count);
    if (bench_errors == 0 && checker_violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic real gbps(input integer bursts, input longint cycles);
    return 64.0 * bursts / (cycles * period_ns);
  endfunction

  // longest run of WRs in [from, to) with no refresh PREab inside, in wr_log indices
  task automatic best_window(input longint from, input longint to, output integer first, output integer last);
    integer i;
    integer start;
    integer r;
    first = -1;
    last = -1;
    start = -1;
    r = 0;
    for (i = 0; i < wr_count; i = i + 1) begin
      if (wr_log[i] < from || wr_log[i] >= to)
        continue;
      while (r < refresh_count && refresh_log[r] < wr_log[i]) begin
        if (start >= 0 && refresh_log[r] > wr_log[start])
          start = -1;
        r = r + 1;
      end
      if (start < 0)
        start = i;
      if (first < 0 || i - start > last - first) begin
        first = start;
        last = i;
      end
    end
  endtask

  task automatic learn_full_size();
    integer waited;
    integer quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 16 && waited < 200) begin
      @(posedge ctl_clk);
      waited = waited + 1;
      quiet = (credits > 0 && !wr_credit) ? quiet + 1 : 0;
    end
    if (credits < 32 || credits > 64 || quiet < 16) begin
      report_error($sformatf("%0d credits after reset with cfg_size_mode 3, expected 32 to 64", credits));
      $display("BENCH FAIL");
      $finish;
    end
    full_size = credits;
    learning = 1'b0;
  endtask

  // TEST SETTINGS
  task automatic configure_test();
    if (test_name == "broadcast" || test_name == "ordering" || test_name == "shrink" || test_name == "starvation")
      cfg_age_limit = 8'd8;

    // an even tRCD puts drain ACTs and WRs on the same cycle parity, so PRE can meet WR
    if (test_name == "broadcast")
      cfg_trcd = 6'd12;
    if (test_name == "reset")
      cfg_trefi = 12'd700;
    if (test_name == "policy")
      max_cycles = 120000;
    // lone writes close their row, so the age drain paces them
    if (test_name == "policy") begin
      cfg_thr_low = 16'd30;
      cfg_thr_high = 16'd110;
      cfg_age_limit = 8'd1;
    end
    if (test_name == "random") begin
      idle_noise = 1'b1;
      cfg_size_mode = 2'($urandom_range(3, 0));
      cfg_wm_margin = 6'($urandom_range(8, 2));
      cfg_age_limit = 8'($urandom_range(12, 2));
      cfg_drain_batch = 6'($urandom_range(8, 1));
      cfg_read_batch = 6'($urandom_range(4, 1));
      cfg_thr_low = 16'($urandom_range(60, 20));
      cfg_thr_high = cfg_thr_low + 16'($urandom_range(60, 10));
      cfg_trefi = 12'd1200;
    end

    // every window after the first one selects 16 entries
    if (test_name == "shrink") begin
      cfg_thr_low = 16'd1;
      cfg_thr_high = 16'd1;
    end
  endtask

  task automatic wait_act_after(input logic [4:0] bank, input longint after, input integer limit);
    integer waited;
    waited = 0;
    while ((bank_last_act[bank] == NONE || bank_last_act[bank] <= after) && waited < limit) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (waited >= limit)
      report_error($sformatf("no ACT to bank %0d after cycle %0d", bank, after));
  endtask

  // MODEL CASES: ORDERING
  task automatic read_after_autoprecharge();
    integer offset;
    integer read_id;
    integer write_id;
    integer reached;
    reached = 0;
    for (offset = 0; offset < 12; offset = offset + 1) begin
      push_read(5'd1, 17'd70, 7'd100);
      wait_quiet(400);

      // the read of the open row waits behind a page miss while a lone write closes the row
      push_read(5'd18, 17'd71 + offset, 7'd0);
      read_id = pushed;
      push_read(5'd1, 17'd70, 7'd1);
      write_id = pushed;
      push_request(1'b1, 5'd1, 17'd70, 7'd0, cycle + offset);
      wait_quiet(600);
      if (request_ap[write_id] && request_issued[write_id] < request_issued[read_id]) begin
        reached = reached + 1;
        if (bank_last_act[5'd1] < request_issued[write_id])
          report_error($sformatf("read %0d issued after the auto-precharge of write %0d without a new ACT", read_id,
                                 write_id));
      end
    end
    $display("read after a WR with auto-precharge to its row: %0d of 12 rounds", reached);
    if (reached == 0)
      report_error("no round put a WR with auto-precharge ahead of a read of its row");
  endtask

  task automatic writes_behind_read(input logic [4:0] bank);
    integer offset;
    for (offset = 0; offset < 16; offset = offset + 4) begin
      push_read(bank, 17'd80, 7'd9);
      wait_quiet(400);
      push_read(bank, 17'd81 + offset, 7'd1);
      push_request(1'b1, bank, 17'd81 + offset, 7'd1, cycle + offset);
      push_request(1'b1, bank, 17'd81 + offset, 7'd1, cycle + offset);
      wait_quiet(600);
    end

    // younger writes behind a read of another row
    push_read(bank, 17'd91, 7'd3);
    push_read(bank, 17'd90, 7'd3);
    push_write(bank, 17'd90, 7'd3);
    push_write(bank, 17'd90, 7'd3);
    wait_quiet(600);
  endtask

  // A page-open write held by an older read must not keep the row that a read-wait drain needs.
  task automatic held_page_open_write(input logic [16:0] open_row);
    integer first;
    longint start;
    push_read(5'd0, open_row, 7'd5);
    wait_quiet(400);
    first = pushed;
    start = cycle;
    push_write(5'd0, 17'd40, 7'd0);
    push_read(5'd0, 17'd40, 7'd0);
    push_read(5'd0, 17'd41, 7'd0);
    push_write(5'd0, 17'd41, 7'd0);
    wait_quiet(cfg_age_limit * 16 + 600);
    $display("held page-open write with bank 0 on row %0d: done after %0d cycles", open_row, cycle - start);
    if (!(request_issued[first] < request_issued[first + 1] && request_issued[first + 1] < request_issued[first + 2] &&
          request_issued[first + 2] < request_issued[first + 3]))
      report_error($sformatf("requests %0d to %0d issued out of order", first, first + 3));
  endtask

  // Credited writes take the lowest free entry, so the fillers put the line's writes into
  // entries depth - 1 and depth of an empty queue.
  task automatic write_behind_read_at_depth(input integer depth);
    integer i;
    for (i = 0; i < depth - 1; i = i + 1)
      push_write(rotating_bank(i) == 5'd30 ? 5'd29 : rotating_bank(i), 17'd2400 + depth, i[6:0]);
    push_write(5'd30, 17'd2500 + depth, 7'd1);
    push_read(5'd30, 17'd2500 + depth, 7'd1);
    push_write(5'd30, 17'd2500 + depth, 7'd1);
    wait_quiet(cfg_age_limit * 20 + 1200);
  endtask

  // The fillers drain as page hits once the reads open their rows, which leaves the write in
  // entry depth alone. Outside a forced drain nothing may open its row, so it waits for its age.
  task automatic lone_write_at_depth(input integer depth, inout longint worst);
    integer i;
    integer write_id;
    longint latency;
    for (i = 0; i < depth; i = i + 1)
      push_write({i[2:0], 2'd1}, 17'd2600, i[6:0]);
    write_id = pushed;
    push_write(5'd2, 17'd2700 + depth, 7'd0);
    for (i = 0; i < 8; i = i + 1)
      push_read({i[2:0], 2'd1}, 17'd2600, 7'd127);
    wait_issued(write_id, cfg_age_limit * 16 + 1536);
    latency = request_issued[write_id] - request_sent[write_id];
    if (latency > worst)
      worst = latency;
    if (latency < cfg_age_limit * 16)
      report_error($sformatf("write %0d in entry %0d issued after %0d cycles, before any forced drain", write_id,
                             depth, latency));
    wait_quiet(2000);
  endtask

  // MODEL CASES: BROADCASTS
  task automatic write_across_last_read();
    integer offset;
    integer read_id;
    integer write_id;
    integer straddled;
    longint since;
    longint latency;
    straddled = 0;
    for (offset = 0; offset < 8; offset = offset + 1) begin
      read_id = pushed;
      since = cycle;
      push_read(5'd13, 17'd200 + offset, 7'd0);
      wait_act_after(5'd13, since, 400);
      wait_cycles(cfg_trcd - 6 + offset);
      write_id = pushed;
      push_write(5'd13, 17'd200 + offset, 7'd5);
      wait_issued(write_id, 2000);
      latency = request_issued[write_id] - request_sent[write_id];
      if (request_sent[write_id] < request_issued[read_id] && request_issued[read_id] <= request_sent[write_id] + 1)
        straddled = straddled + 1;
      if (latency > 32 || bank_last_act[5'd13] > request_sent[write_id])
        report_error($sformatf("write %0d sent at %0d around the RD at %0d was not page-open (%0d cycles)", write_id,
                               request_sent[write_id], request_issued[read_id], latency));
      wait_quiet(400);
    end
    $display("write with its beats on both sides of the last RD to its row: %0d of 8 rounds", straddled);
    if (straddled == 0)
      report_error("no write had its beats on both sides of the last RD to its row");
  endtask

  task automatic write_across_autoprecharge();
    integer offset;
    longint since;
    for (offset = 0; offset < 10; offset = offset + 1) begin
      push_read(5'd0, 17'd0, 7'd0);
      since = cycle;
      push_read(5'd10, 17'd230 + offset, 7'd1);
      wait_act_after(5'd10, since, 400);
      wait_cycles(cfg_trcd - 3);

      // the first write waits for the RD of its line, the second lands around its auto-precharge
      push_write(5'd10, 17'd230 + offset, 7'd1);
      push_request(1'b1, 5'd10, 17'd230 + offset, 7'd1, cycle + 2 + offset);
      wait_quiet(cfg_age_limit * 16 + 400);
    end
  endtask

  task automatic row_and_read_in_one_cycle();
    integer round;
    integer i;
    longint since;
    for (round = 0; round < 6; round = round + 1) begin
      push_read(5'd14, 17'd241, 7'd0);
      wait_quiet(400);

      // the older write needs its row, the reads keep the column slot busy
      push_write(5'd14, 17'd240, 7'd0);
      for (i = 0; i < 100; i = i + 1)
        push_request(1'b0, i[0] ? 5'd8 : 5'd3, 17'd250, i[6:0], cycle + 3 * i + round);
      since = cycle;
      wait_act_after(5'd14, since, cfg_age_limit * 16 + 600);
      push_write(5'd14, 17'd240, 7'd0);
      wait_quiet(cfg_age_limit * 16 + 2000);
    end
  endtask

  // AUTO-PRECHARGE TIMING
  // A lone page-open write closes its row by auto-precharge, and a read of another row of that
  // bank follows. Its ACT must wait tWR and tRP after the WR, each field taken as at least 2.
  task automatic autoprecharge_then_act(input logic [5:0] twr, input logic [5:0] trp);
    integer offset;
    integer write_id;
    integer bound;
    integer closed;
    integer reached;
    longint gap;
    logic [4:0] bank;
    logic [5:0] saved_twr;
    logic [5:0] saved_trp;
    wait_quiet(400);
    saved_twr = cfg_twr;
    saved_trp = cfg_trp;
    cfg_twr <= twr;
    cfg_trp <= trp;
    wait_cycles(4);
    bound = timing(twr) + timing(trp);
    closed = 0;
    reached = 0;
    for (offset = 0; offset < 8; offset = offset + 1) begin
      bank = rotating_bank(offset + 3);
      push_read(bank, 17'd3300 + offset, 7'd0);
      wait_quiet(400);
      wait_cycles(40);
      write_id = pushed;
      push_write(bank, 17'd3300 + offset, 7'd1);
      push_request(1'b0, bank, 17'd3400 + offset, 7'd0, cycle + offset);
      wait_quiet(cfg_age_limit * 20 + 600);
      if (request_ap[write_id] && bank_last_act[bank] > request_issued[write_id]) begin
        closed = closed + 1;
        gap = bank_last_act[bank] - request_issued[write_id];
        if (gap == bound)
          reached = reached + 1;
        if (gap < bound)
          report_error($sformatf("ACT to bank %0d %0d cycles after a WR with auto-precharge, tWR %0d and tRP %0d need %0d",
                                 bank, gap, twr, trp, bound));
      end
    end
    $display("tWR %0d, tRP %0d: %0d of 8 rounds closed the row by auto-precharge, %0d with the ACT %0d cycles after the WR",
             twr, trp, closed, reached, bound);
    if (reached == 0)
      report_error($sformatf("no round put the ACT %0d cycles after a WR with auto-precharge", bound));
    wait_cycles(64);
    cfg_twr <= saved_twr;
    cfg_trp <= saved_trp;
    wait_cycles(4);
  endtask

  // With tRAS longer than tRCD plus tWR a lone write that follows the opening read may not
  // close the row by auto-precharge before tRAS. The read of another row then needs a PRE.
  task automatic precharge_within_tras();
    integer offset;
    integer write_id;
    integer held;
    integer early_pre;
    integer closed;
    longint act;
    longint precharge;
    logic [4:0] bank;
    logic [5:0] saved_tras;
    logic [5:0] saved_trcd;
    logic [5:0] saved_twr;
    wait_quiet(400);
    saved_tras = cfg_tras;
    saved_trcd = cfg_trcd;
    saved_twr = cfg_twr;
    cfg_tras <= 6'd40;
    cfg_trcd <= 6'd5;
    cfg_twr <= 6'd10;
    wait_cycles(4);
    held = 0;
    early_pre = 0;
    closed = 0;
    // coarse steps, then single cycles across tRAS less tWR
    for (offset = 0; offset < 14; offset = offset + 1) begin
      bank = rotating_bank(offset + 11);
      push_read(bank, 17'd3500 + offset, 7'd0);
      write_id = pushed;
      push_request(1'b1, bank, 17'd3500 + offset, 7'd1, cycle + (offset < 6 ? 4 * offset : 18 + offset));
      wait_issued(write_id, cfg_age_limit * 20 + 400);
      act = bank_last_act[bank];
      push_read(bank, 17'd3600 + offset, 7'd0);
      wait_quiet(cfg_age_limit * 20 + 600);
      if (request_ap[write_id]) begin
        precharge = request_issued[write_id] + timing(cfg_twr);
        closed = closed + 1;
      end else begin
        precharge = bank_last_pre[bank];
        if (precharge <= request_issued[write_id])
          report_error($sformatf("no PRE to bank %0d after write %0d left its row open", bank, write_id));
        if (precharge == act + timing(cfg_tras))
          early_pre = early_pre + 1;
        held = held + 1;
      end
      if (precharge - act < timing(cfg_tras))
        report_error($sformatf("precharge of bank %0d %0d cycles after its ACT, tRAS %0d (write %0d, WR %0d cycles after the ACT%s)",
                               bank, precharge - act, cfg_tras, write_id, request_issued[write_id] - act,
                               request_ap[write_id] ? ", auto-precharge" : ""));
    end
    $display("tRAS %0d: %0d of 14 WRs left the row open (%0d PREs at ACT + tRAS), %0d closed it by auto-precharge",
             cfg_tras, held, early_pre, closed);
    if (held == 0 || closed == 0)
      report_error("the lone writes did not fall both before and after tRAS less tWR");
    wait_cycles(64);
    cfg_tras <= saved_tras;
    cfg_trcd <= saved_trcd;
    cfg_twr <= saved_twr;
    wait_cycles(4);
  endtask

  // A lone write right behind a RD of its row keeps its auto-precharge off until tWR after it
  // also meets tRTP, because the auto-precharge is a precharge like any other.
  task automatic autoprecharge_after_read();
    integer offset;
    integer read_id;
    integer write_id;
    integer held;
    integer closed;
    longint gap;
    logic [4:0] bank;
    logic [5:0] saved_tras;
    logic [5:0] saved_trtp;
    logic [5:0] saved_twr;
    wait_quiet(400);
    saved_tras = cfg_tras;
    saved_trtp = cfg_trtp;
    saved_twr = cfg_twr;
    cfg_tras <= 6'd2;
    cfg_trtp <= 6'd21;
    cfg_twr <= 6'd4;
    wait_cycles(4);
    held = 0;
    closed = 0;
    for (offset = 0; offset < 14; offset = offset + 1) begin
      bank = rotating_bank(offset + 21);
      read_id = pushed;
      push_read(bank, 17'd3700 + offset, 7'd0);
      write_id = pushed;
      push_request(1'b1, bank, 17'd3700 + offset, 7'd1, cycle + (offset < 5 ? 8 + 3 * offset : 20 + offset));
      wait_quiet(cfg_age_limit * 20 + 600);
      gap = request_issued[write_id] + timing(cfg_twr) - request_issued[read_id];
      if (request_ap[write_id]) begin
        closed = closed + 1;
        if (gap < timing(cfg_trtp))
          report_error($sformatf("auto-precharge of write %0d falls %0d cycles after the RD to bank %0d, tRTP %0d",
                                 write_id, gap, bank, cfg_trtp));
      end else begin
        held = held + 1;
      end
    end
    $display("tRTP %0d: %0d of 14 WRs behind a RD of their row left it open, %0d closed it by auto-precharge", cfg_trtp,
             held, closed);
    if (held == 0 || closed == 0)
      report_error("the lone writes did not fall both before and after tRTP less tWR");
    wait_cycles(64);
    cfg_tras <= saved_tras;
    cfg_trtp <= saved_trtp;
    cfg_twr <= saved_twr;
    wait_cycles(4);
  endtask

  // MODEL CASES: DRAINS
  task automatic aged_write_under_reads();
    integer i;
    integer write_id;
    longint latency;
    integer bound;
    push_read(5'd2, 17'd51, 7'd0);
    wait_quiet(400);
    write_id = pushed;
    push_write(5'd2, 17'd50, 7'd1);
    for (i = 0; i < 300; i = i + 1)
      push_read(5'd2, 17'd51, i[6:0]);
    wait_issued(write_id, 4000);
    latency = request_issued[write_id] - request_sent[write_id];
    bound = cfg_age_limit * 16 + 16 + 64 + refresh_allowance(request_sent[write_id], request_issued[write_id]);
    $display("aged write under reads of another row of its bank issued after %0d cycles (bound %0d)", latency, bound);
    if (latency > bound)
      report_error($sformatf("write %0d under reads to its bank issued after %0d cycles, bound %0d", write_id, latency,
                             bound));
    wait_quiet(4000);
  endtask

  // same_line: the writes hit the line of the first read, else other lines of its row
  task automatic drain_behind_head_read(input logic [4:0] bank, input logic same_line);
    integer i;
    integer read_id;
    longint latency;
    integer bound;
    push_read(bank, 17'd61, 7'd0);
    read_id = pushed;
    push_read(bank, 17'd60, 7'd0);
    for (i = 0; i < 2 * full_size; i = i + 1)
      push_write(bank, 17'd61, same_line ? 7'd0 : 7'(i + 1));
    wait_issued(read_id, 4000);
    latency = request_issued[read_id] - request_sent[read_id];
    bound = cfg_age_limit * 16 + read_wait_bound() + refresh_allowance(request_sent[read_id], request_issued[read_id]);
    $display("head read behind writes to the other row of bank %0d issued after %0d cycles (bound %0d)", bank, latency,
             bound);
    if (latency > bound)
      report_error($sformatf("read %0d behind writes to another row issued after %0d cycles, bound %0d", read_id,
                             latency, bound));
    wait_quiet(4000);
  endtask

  // TESTS
  task automatic test_workload();
    integer i;
    integer first;
    integer last;
    longint input_end;
    real    rate;
    start_slice();
    for (i = 0; i < 800; i = i + 1)
      push_write(rotating_bank(i), 17'd4096 + i, i[6:0]);
    wait_sent(4000);
    input_end = cycle;
    wait_quiet(3000);

    // window starts once the drain is under way
    if (wr_count < 200) begin
      report_error($sformatf("only %0d WR commands", wr_count));
    end else begin
      best_window(wr_log[16], input_end, first, last);
      rate = gbps(last - first, wr_log[last] - wr_log[first]);
      $display("window: WR %0d to %0d, cycles %0d to %0d, %0d refreshes in the run", first, last, wr_log[first],
               wr_log[last], refresh_count);
      $display("FIGURE drain_gbps %0.2f", rate);
      if (last - first < 200)
        report_error($sformatf("refresh-free window holds only %0d WR commands", last - first + 1));
      if (rate < 25.6)
        report_error($sformatf("drain rate %0.2f GB/s below 25.6", rate));
    end
    finish_test();
  endtask

  task automatic test_latency();
    integer i;
    integer id;
    integer samples;
    longint latency;
    longint worst;
    logic [4:0] bank;
    start_slice();
    samples = 0;
    worst = 0;
    for (i = 0; i < 8; i = i + 1) begin
      bank = {i[2:0], i[1:0]};
      push_read(bank, 17'd300 + i, 7'd0);
      wait_quiet(400);
      wait_cycles(24);

      // page hit, nothing ahead of it
      id = pushed;
      push_read(bank, 17'd300 + i, 7'd1 + i);
      wait_issued(id, 400);
      if (checker_bank_open[bank] && bank_last_act[bank] < request_sent[id]) begin
        latency = request_issued[id] - request_sent[id];
        $display("page-hit read %0d to bank %0d: %0d cycles from req_ to RD", id, bank, latency);
        samples = samples + 1;
        if (latency > worst)
          worst = latency;
        if (latency > 4)
          report_error($sformatf("page-hit read %0d took %0d cycles from req_ to RD", id, latency));
      end
      wait_cycles(12);
    end

    $display("page-hit read latency: %0d samples, worst %0d cycles", samples, worst);

    // back to back hits in two bank groups, one RD every tCCD_S
    for (i = 0; i < 16; i = i + 1)
      push_read(i[0] ? 5'd5 : 5'd0, i[0] ? 17'd301 : 17'd300, 7'd64 + i);
    wait_quiet(400);
    for (i = pushed - 15; i < pushed; i = i + 1)
      if (request_issued[i] - request_issued[i - 1] > cfg_tccd_s)
        report_error($sformatf("back to back page-hit reads %0d and %0d issued %0d cycles apart", i - 1, i,
                               request_issued[i] - request_issued[i - 1]));
    if (samples < 6)
      report_error($sformatf("only %0d page-hit samples", samples));

    // a margin above the size leaves a watermark of one entry, so a lone write drains at once
    cfg_size_mode <= 2'd1;
    cfg_wm_margin <= 6'd20;
    wait_cycles(4);
    for (i = 0; i < 4; i = i + 1) begin
      id = pushed;
      push_write(5'd22 + i, 17'd330 + i, 7'd0);
      wait_issued(id, cfg_age_limit * 16);
      latency = request_issued[id] - request_sent[id];
      $display("lone write %0d with the watermark at one entry issued after %0d cycles", id, latency);
      if (latency > cfg_trp + cfg_trcd + 32)
        report_error($sformatf("lone write %0d with the watermark at one entry issued after %0d cycles", id, latency));
      wait_quiet(400);
    end
    finish_test();
  endtask

  task automatic test_two_groups();
    integer i;
    longint worst;
    integer first;
    integer last;
    integer steps;
    longint input_end;
    real    rate;
    real    expected;
    start_slice();
    push_read(5'd0, 17'd10, 7'd0);
    push_read(5'd4, 17'd10, 7'd0);
    wait_quiet(400);
    wr_count = 0;
    for (i = 0; i < 240; i = i + 1)
      push_write(i[0] ? 5'd4 : 5'd0, 17'd10, i[7:1]);
    wait_sent(3000);
    input_end = cycle;
    wait_quiet(3000);
    if (wr_count < 16) begin
      report_error($sformatf("only %0d WR commands", wr_count));
      finish_test();
    end
    best_window(wr_log[8], input_end, first, last);
    steps = last - first;
    rate = gbps(steps, wr_log[last] - wr_log[first]);
    expected = 2.0 * 64.0 / (cfg_tccd_l_wr * period_ns);
    $display("two bank groups: %0.2f GB/s over %0d WR commands, expected %0.2f GB/s", rate, steps + 1, expected);
    if (steps < 60)
      report_error($sformatf("window holds only %0d WR commands", steps + 1));
    if (rate < 0.9 * expected)
      report_error($sformatf("two bank groups drain at %0.2f GB/s, below 90%% of %0.2f", rate, expected));

    // an over-age write in every entry, at a fixed size with the watermark at the full size
    cfg_size_mode <= 2'd3;
    cfg_age_limit <= 8'd32;
    cfg_wm_margin <= 6'd0;
    wait_cycles(4);
    worst = 0;
    for (i = 0; i < full_size - 1; i = i + 1)
      lone_write_at_depth(i, worst);
    $display("lone writes to a closed row: latest WR %0d cycles after arrival, age limit %0d cycles", worst,
             cfg_age_limit * 16);
    finish_test();
  endtask

  function automatic integer read_wait_bound();
    return cfg_drain_batch * cfg_tccd_l_wr + cfg_twr + cfg_trp + cfg_trcd + cfg_twtr_l + 16;
  endfunction

  // a refresh inside a wait adds its precharge, tRP and tRFC
  function automatic integer refresh_allowance(input longint from, input longint to);
    integer r;
    for (r = 0; r < refresh_count; r = r + 1)
      if (refresh_log[r] >= from && refresh_log[r] <= to)
        return cfg_twr + cfg_trp + cfg_trfc;
    return 0;
  endfunction

  task automatic test_read_wait();
    integer i;
    integer round;
    integer id;
    longint wait_time;
    longint worst;
    integer bound;
    start_slice();
    worst = 0;
    for (round = 0; round < 3; round = round + 1) begin
      for (i = 0; i < full_size; i = i + 1)
        push_write(rotating_bank(i), 17'd8192 + 64 * round + i, i[6:0]);
      wait_sent(800);

      // round 1 reads a line that a queued write holds
      id = pushed;
      if (round == 1)
        push_read(rotating_bank(full_size / 2), 17'd8192 + 64 + full_size / 2, 7'(full_size / 2));
      else
        push_read(5'd3 + 8 * round, 17'd20000 + round, 7'd9);
      wait_issued(id, 2000);
      wait_time = request_issued[id] - request_sent[id];
      bound = read_wait_bound() + refresh_allowance(request_sent[id], request_issued[id]);
      $display("read %0d behind a full queue waited %0d cycles (bound %0d)", id, wait_time, bound);
      if (wait_time > worst)
        worst = wait_time;
      if (wait_time > bound)
        report_error($sformatf("read %0d waited %0d cycles behind the queue, bound %0d", id, wait_time, bound));
      wait_quiet(3000);
    end
    $display("worst read wait %0d cycles", worst);
    finish_test();
  endtask

  task automatic test_broadcast();
    integer i;
    integer round;
    integer id;
    integer first_write;
    longint latency;
    start_slice();

    // row command in the cycle of a WR: the write that needs a PRE ages out while the drain's WRs flow
    for (round = 0; round < 4; round = round + 1) begin
      for (i = 0; i < 40; i = i + 1) begin
        if (i == 24 + 2 * round)
          push_write(5'd6, 17'd100 + round, 7'd1);
        push_write(rotating_bank(i + 4 * round) == 5'd6 ? 5'd7 : rotating_bank(i + 4 * round), 17'd600 + 64 * round + i,
                   i[6:0]);
      end
      push_read(5'd6, 17'd300 + round, 7'd0);
      wait_quiet(3000);
    end
    if (pre_with_wr + act_with_wr == 0)
      report_error("no row command issued in the cycle of a WR");

    // a write after the last command to its open row
    for (round = 0; round < 3; round = round + 1) begin
      push_read(5'd9 + round, 17'd400, 7'd0);
      wait_quiet(400);
      wait_cycles(60);
      id = pushed;
      push_write(5'd9 + round, 17'd400, 7'd5);
      wait_issued(id, 2000);
      latency = request_issued[id] - request_sent[id];
      $display("write %0d to an open row with nothing queued issued after %0d cycles", id, latency);
      if (latency > 32 || bank_last_act[5'd9 + round] > request_sent[id])
        report_error($sformatf("write %0d to an open row was not taken as page-open (%0d cycles)", id, latency));
    end

    // a write arriving around a WR with auto-precharge to its row
    for (round = 0; round < 10; round = round + 1) begin
      push_read(rotating_bank(round), 17'd500 + round, 7'd0);
      wait_quiet(400);
      wait_cycles(16);
      first_write = pushed;
      push_write(rotating_bank(round), 17'd500 + round, 7'd1);
      wait_sent(100);
      wait_cycles(round);
      push_write(rotating_bank(round), 17'd500 + round, 7'd2);
      wait_sent(100);
      wait_quiet(cfg_age_limit * 16 + 400);
      $display("round %0d: first WR at %0d with auto-precharge %0d, second write sent at %0d, its WR at %0d", round,
               request_issued[first_write], request_ap[first_write], request_sent[first_write + 1],
               request_issued[first_write + 1]);
    end

    write_across_last_read();
    write_across_autoprecharge();
    row_and_read_in_one_cycle();
    if (act_with_rd == 0)
      report_error("no ACT issued in the cycle of a RD");
    autoprecharge_then_act(6'd4, 6'd1);
    autoprecharge_then_act(6'd1, 6'd2);
    precharge_within_tras();
    autoprecharge_after_read();
    finish_test();
  endtask

  task automatic test_shrink();
    integer i;
    integer id;
    longint latency;
    start_slice();
    wait_credits(full_size, 200);

    // eight writes held, the rest of the credits outstanding
    for (i = 0; i < 8; i = i + 1)
      push_write(rotating_bank(i), 17'd700 + i, 7'd3);
    wait_sent(100);
    for (i = 0; i < 10; i = i + 1)
      push_read(5'd1 + 4 * (i % 8), 17'd900, i[6:0]);
    push_read(5'd31, 17'd950, 7'd0);
    wait_issued(pushed - 1, 800);
    if (model_size != 16)
      report_error($sformatf("policy model at %0d entries after a slow window", model_size));
    wait_cycles(20);

    // all credited writes back to back, some to the open row of bank 31
    for (i = 0; i < full_size - 8; i = i + 1)
      if (i % 8 == 7)
        push_write(5'd31, 17'd950, i[6:0]);
      else
        push_write(rotating_bank(i), 17'd800 + (i % 28), i[6:0]);
    wait_sent(200);
    wait_quiet(4000);
    wait_credits(16, 400);

    // grow again
    cfg_thr_low <= 16'd500;
    cfg_thr_high <= 16'd1000;
    wait_cycles(4);
    for (i = 0; i < 20; i = i + 1)
      push_read(5'd1 + 4 * (i % 8), 17'd900, 7'd20 + i);
    wait_quiet(800);
    wait_credits(full_size, 400);
    for (i = 0; i < full_size; i = i + 1)
      push_write(rotating_bank(i), 17'd1000 + i, i[6:0]);
    wait_quiet(4000);
    wait_credits(full_size, 400);

    // shrink to 32, one write, shrink to 16, a second write on an old credit
    cfg_thr_low <= 16'd1;
    cfg_thr_high <= 16'hffff;
    for (i = 0; i < 10; i = i + 1)
      push_read(5'd1 + 4 * (i % 8), 17'd900, 7'd40 + i);
    wait_quiet(800);
    if (model_size != 32)
      report_error($sformatf("policy model at %0d entries, expected 32", model_size));
    push_write(5'd2, 17'd1100, 7'd0);
    wait_sent(100);
    cfg_thr_high <= 16'd1;
    for (i = 0; i < 10; i = i + 1)
      push_read(5'd1 + 4 * (i % 8), 17'd900, 7'd50 + i);
    wait_issued(pushed - 1, 800);
    push_write(5'd3, 17'd1101, 7'd0);
    wait_sent(100);
    for (i = credits; i > 0; i = i - 1)
      push_write(rotating_bank(i), 17'd1102 + i % 4, i[6:0]);
    wait_quiet(2000);
    wait_credits(16, 400);

    // a write after the last command to its open row, small queue
    for (i = 0; i < 3; i = i + 1) begin
      push_read(5'd17 + i, 17'd1200, 7'd0);
      wait_quiet(400);
      wait_cycles(40);
      id = pushed;
      push_write(5'd17 + i, 17'd1200, 7'd5);
      wait_issued(id, 2000);
      latency = request_issued[id] - request_sent[id];
      if (latency > 32 || bank_last_act[5'd17 + i] > request_sent[id])
        report_error($sformatf("write %0d to an open row was not taken as page-open (%0d cycles)", id, latency));
    end
    finish_test();
  endtask

  task automatic test_starvation();
    integer i;
    integer first_write;
    integer writes;
    longint latency;
    longint worst;
    integer bound;
    start_slice();

    // steady page-hit reads, writes to closed rows
    push_read(5'd1, 17'd60, 7'd0);
    push_read(5'd5, 17'd60, 7'd0);
    wait_quiet(400);
    first_write = pushed;
    for (i = 0; i < 900; i = i + 1) begin
      if (i % 60 == 30)
        push_write(5'd9 + 4 * ((i / 60) % 5), 17'd1200 + i, 7'd1);
      push_read(i[0] ? 5'd5 : 5'd1, 17'd60, i[6:0]);
    end
    wait_quiet(4000);
    bound = cfg_age_limit * 16 + 16 + 64;
    worst = 0;
    writes = 0;
    for (i = first_write; i < pushed; i = i + 1)
      if (request_write[i]) begin
        latency = request_issued[i] - request_sent[i];
        writes = writes + 1;
        if (latency > worst)
          worst = latency;
        if (latency > bound + refresh_allowance(request_sent[i], request_issued[i]))
          report_error($sformatf("write %0d under the read stream issued after %0d cycles, bound %0d", i, latency,
                                 bound + refresh_allowance(request_sent[i], request_issued[i])));
      end
    $display("%0d writes under a read stream, worst %0d cycles (bound %0d)", writes, worst, bound);

    // steady page-miss writes, a few unrelated reads
    worst = 0;
    first_write = pushed;
    for (i = 0; i < 500; i = i + 1) begin
      push_write(rotating_bank(i), 17'd3000 + i, i[6:0]);
      if (i % 100 == 80)
        push_read(5'd3 + 8 * ((i / 100) % 4), 17'd30000 + i, 7'd7);
    end
    wait_quiet(4000);
    for (i = first_write; i < pushed; i = i + 1)
      if (!request_write[i]) begin
        latency = request_issued[i] - request_sent[i];
        if (latency > worst)
          worst = latency;
        if (latency > read_wait_bound() + refresh_allowance(request_sent[i], request_issued[i]))
          report_error($sformatf("read %0d in a write stream waited %0d cycles, bound %0d", i, latency,
                                 read_wait_bound() + refresh_allowance(request_sent[i], request_issued[i])));
      end
    $display("reads in a write stream, worst wait %0d cycles (bound %0d, more across a refresh)", worst,
             read_wait_bound());

    aged_write_under_reads();
    drain_behind_head_read(5'd6, 1'b1);
    drain_behind_head_read(5'd7, 1'b0);
    finish_test();
  endtask

  task automatic test_ordering();
    integer i;
    integer id;
    logic [4:0] bank;
    start_slice();

    // read then write, write then read, two writes, to one line each
    push_read(5'd3, 17'd30, 7'd1);
    push_write(5'd3, 17'd30, 7'd1);
    push_write(5'd11, 17'd31, 7'd2);
    push_read(5'd11, 17'd31, 7'd2);
    push_write(5'd7, 17'd40, 7'd3);
    push_write(5'd7, 17'd40, 7'd3);
    push_write(5'd7, 17'd40, 7'd4);
    push_read(5'd7, 17'd40, 7'd3);
    push_write(5'd7, 17'd40, 7'd3);
    push_read(5'd7, 17'd40, 7'd3);
    wait_quiet(3000);

    // same again with the row open
    push_read(5'd20, 17'd50, 7'd0);
    wait_quiet(400);
    push_write(5'd20, 17'd50, 7'd1);
    push_read(5'd20, 17'd50, 7'd1);
    push_write(5'd20, 17'd50, 7'd1);
    push_write(5'd20, 17'd50, 7'd1);
    push_read(5'd20, 17'd50, 7'd1);
    wait_quiet(3000);

    read_after_autoprecharge();
    writes_behind_read(5'd25);
    held_page_open_write(17'd41);
    held_page_open_write(17'd40);
    held_page_open_write(17'd42);

    // no margin, so the watermark is the full size and every entry can hold the line's writes
    cfg_wm_margin <= 6'd0;
    wait_cycles(4);
    for (i = 1; i < full_size - 1; i = i + 1)
      write_behind_read_at_depth(i);
    cfg_wm_margin <= 6'd4;

    // random mix over few lines, mostly in one row per bank
    for (i = 0; i < 400; i = i + 1) begin
      bank = {$urandom_range(1, 0) == 1 ? 3'd5 : 3'd2, 2'($urandom_range(1, 0))};
      push_request($urandom_range(99, 0) < 55, bank, $urandom_range(9, 0) < 8 ? 17'd60 : 17'd61,
                   7'($urandom_range(3, 0)), 0);
    end
    wait_quiet(12000);
    finish_test();
  endtask

  task automatic reset_and_restart(input integer hold_cycles);
    integer read_id;
    apply_reset(6);

    // first access allowed after release: a read on req_ready, a write on the first credit
    read_id = pushed;
    push_read(5'd2, 17'd77, 7'd5);
    push_write(5'd2, 17'd77, 7'd5);
    wait_cycles(hold_cycles);
    if (pwr_state != 2'd0)
      report_error("slice not halted after rst_n");
    if (request_sent[read_id] == NONE || request_sent[read_id + 1] == NONE)
      report_error("requests not accepted while halted");
    else
      $display("first cycle out of reset %0d: read sent in cycle %0d, write in cycle %0d", release_cycle,
               request_sent[read_id], request_sent[read_id + 1]);
    start_slice();
    wait_quiet(3000);
  endtask

  // Each bank in turn gets an ACT and three page hits, then pwr_run falls. With tRAS at 63 the
  // restart's PREab waits for that ACT alone, since every RD came while tRAS was still running.
  task automatic halt_in_every_bank();
    integer bank;
    integer i;
    integer late;
    logic [5:0] tras;
    wait_quiet(400);
    wait_cycles(64);
    tras = cfg_tras;
    cfg_tras <= 6'd63;
    wait_cycles(4);
    late = start_preab_late;
    for (bank = 0; bank < 32; bank = bank + 1) begin
      for (i = 0; i < 4; i = i + 1)
        push_read(bank[4:0], 17'd160 + bank, i[6:0]);
      wait_issued(pushed - 1, 400);
      pwr_run <= 1'b0;
      wait_state(2'd0, 20);
      pwr_run <= 1'b1;
      wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + cfg_tras + 64);
    end
    $display("start after a halt with a row open in each bank: %0d of 32 PREab held by the bank timing",
             start_preab_late - late);
    if (start_preab_late - late < 32)
      report_error("a start PREab after a read stream was not held by tRAS");
    wait_quiet(400);
    cfg_tras <= tras;
    wait_cycles(4);
  endtask

  task automatic test_reset();
    integer i;
    start_slice();
    wait_credits(full_size, 200);

    // rst_n ten cycles after an ACT
    for (i = 0; i < 200; i = i + 1)
      push_request($urandom_range(1, 0), rotating_bank($urandom_range(31, 0)), 17'd90 + $urandom_range(3, 0),
                   7'($urandom_range(3, 0)), 0);
    wait_cycles(100);
    last_act_cycle = NONE;
    wait_event_act(400);
    wait_cycles(10);
    $display("cycle %0d: rst_n after an ACT", cycle);
    reset_and_restart(40);
    wait_credits(full_size, 200);

    // rst_n five cycles after a REFab, traffic queued
    for (i = 0; i < 200; i = i + 1)
      push_request($urandom_range(1, 0), rotating_bank($urandom_range(31, 0)), 17'd95 + $urandom_range(3, 0),
                   7'($urandom_range(3, 0)), 0);
    last_ref_cycle = NONE;
    wait_event_ref(1500);
    wait_cycles(5);
    $display("cycle %0d: rst_n after a REFab", cycle);
    reset_and_restart(20);

    // pwr_run low after an ACT and after a REFab, restarted with a short tXS
    cfg_txs <= 10'd2;
    for (i = 0; i < 2; i = i + 1) begin
      for (int j = 0; j < 120; j = j + 1)
        push_request($urandom_range(1, 0), rotating_bank($urandom_range(31, 0)), 17'd140 + $urandom_range(3, 0),
                     7'($urandom_range(3, 0)), 0);
      last_act_cycle = NONE;
      last_ref_cycle = NONE;
      if (i == 0)
        wait_event_act(400);
      else
        wait_event_ref(1500);
      pwr_run <= 1'b0;
      wait_state(2'd0, 20);
      if (i == 1)
        wait_cycles(30);
      pwr_run <= 1'b1;
      wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + cfg_trfc + 64);
      wait_quiet(3000);
    end
    halt_in_every_bank();
    cfg_txs <= 10'd336;

    // rst_n while writes arrive
    for (i = 0; i < 8; i = i + 1)
      push_write(rotating_bank(i), 17'd120 + i, 7'd0);
    apply_reset(3);
    wait_cycles(2);
    for (i = 0; i < 40; i = i + 1)
      push_request(i[0], rotating_bank(i), 17'd130 + i, 7'd0, 0);
    start_slice();
    finish_test();
  endtask

  task automatic test_self_refresh();
    integer i;
    integer late;
    integer id;
    start_slice();

    // one write still in the data path at the request
    id = pushed;
    push_write(5'd12, 17'd1400, 7'd1);
    wait_sent(100);
    pwr_sr_req <= 1'b1;
    wait_state(2'd3, 3000);
    if (request_issued[id] == NONE || sre_cycle < request_issued[id] + cfg_wrlat + 1)
      report_error($sformatf("SRE at %0d before the data of write %0d (WR at %0d) left", sre_cycle, id,
                             request_issued[id]));
    wait_cycles(20);
    pwr_sr_req <= 1'b0;
    wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 100);

    // a request withdrawn before the queues are empty
    for (i = 0; i < 40; i = i + 1)
      push_write(rotating_bank(i), 17'd1800 + i, i[6:0]);
    wait_sent(200);
    sre_cycle = NONE;
    pwr_sr_req <= 1'b1;
    wait_cycles(6);
    pwr_sr_req <= 1'b0;
    wait_quiet(2000);
    wait_cycles(20);
    if (sre_cycle != NONE || pwr_state != 2'd2)
      report_error("self-refresh entered after the request was withdrawn");

    // the entry PREab right after a read and a write, once for every bank
    for (i = 0; i < 32; i = i + 1) begin
      push_read(i[4:0], 17'd1900 + i, 7'd0);
      push_write(i[4:0] ^ 5'd16, 17'd1950 + i, 7'd0);
      wait_sent(100);
      pwr_sr_req <= 1'b1;
      wait_state(2'd3, 3000);
      wait_cycles(4);
      pwr_sr_req <= 1'b0;
      wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 100);
    end
    sre_cycle = NONE;

    // traffic queued at the request
    for (i = 0; i < 48; i = i + 1) begin
      push_write(rotating_bank(i), 17'd1500 + i, i[6:0]);
      if (i % 6 == 2)
        push_read(rotating_bank(i + 7), 17'd1600 + i, 7'd2);
    end
    wait_sent(400);
    pwr_sr_req <= 1'b1;
    wait_state(2'd3, 3000);
    wait_cycles(2);
    if (sre_cycle == NONE)
      report_error("self-refresh state without SRE");
    if (!pwr_idle)
      report_error("pwr_idle low in self-refresh with no request sent");

    // requests during self-refresh wait for the exit
    wait_cycles(60);
    late = pushed;
    push_read(5'd17, 17'd1700, 7'd3);
    push_write(5'd17, 17'd1700, 7'd3);
    push_read(5'd17, 17'd1700, 7'd3);
    wait_cycles(200);
    for (i = late; i < pushed; i = i + 1)
      if (request_issued[i] != NONE)
        report_error($sformatf("request %0d issued in self-refresh", i));
    if (pwr_idle && request_sent[late] != NONE)
      report_error("pwr_idle high with requests held in self-refresh");
    pwr_sr_req <= 1'b0;
    wait_state(2'd1, 64);
    wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 64);
    wait_quiet(2000);

    // idle entry and exit, then traffic again
    sre_cycle = NONE;
    pwr_sr_req <= 1'b1;
    wait_state(2'd3, 400);
    wait_cycles(40);
    pwr_sr_req <= 1'b0;
    wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 100);
    for (i = 0; i < 64; i = i + 1)
      push_request(i % 3 == 0, rotating_bank(i), 17'd1800 + i % 4, 7'd4, 0);
    finish_test();
  endtask

  task automatic test_policy();
    integer i;
    start_slice();
    wait_credits(full_size, 200);
    push_read(5'd0, 17'd50, 7'd0);
    push_read(5'd4, 17'd50, 7'd0);
    wait_quiet(400);

    // slow windows: 16 entries
    for (i = 0; i < 60; i = i + 1)
      push_request(1'b1, rotating_bank(i), 17'd2000 + i, i[6:0], cycle + 20 * i + 20);
    wait_quiet(2000);
    if (model_size != 16)
      report_error($sformatf("policy model at %0d entries, expected 16", model_size));
    wait_credits(16, 200);

    // medium windows: 32 entries
    for (i = 0; i < 30; i = i + 1)
      push_request(1'b1, rotating_bank(i), 17'd2100 + i, i[6:0], cycle + 7 * i + 7);
    wait_quiet(1000);
    if (model_size != 32)
      report_error($sformatf("policy model at %0d entries, expected 32", model_size));
    wait_credits(32, 200);

    // fast windows: full size
    for (i = 0; i < 20; i = i + 1)
      push_read(i[0] ? 5'd4 : 5'd0, 17'd50, 7'd96 + i);
    wait_quiet(400);
    if (model_size != full_size)
      report_error($sformatf("policy model at %0d entries, expected %0d", model_size, full_size));
    wait_credits(full_size, 200);

    // a window longer than the cycle counter, closed by the reads after the gap
    for (i = 0; i < 20; i = i + 1)
      push_request(1'b0, i[0] ? 5'd4 : 5'd0, 17'd50, 7'd64 + i, i == 10 ? cycle + 66000 : 0);
    wait_quiet(67000);
    if (model_size != 16)
      report_error($sformatf("policy model at %0d entries after a saturated window, expected 16", model_size));

    // fixed at 32, once the credits held have been used
    cfg_size_mode <= 2'd2;
    wait_cycles(4);
    for (i = credits; i > 0; i = i - 1)
      push_write(rotating_bank(i), 17'd2200 + i, i[6:0]);
    wait_quiet(2000);
    wait_credits(32, 200);

    finish_test();
  endtask

  task automatic test_random();
    integer i;
    integer count;
    integer gap;
    logic [4:0] banks [0:7];
    longint at;
    $display("size_mode %0d wm_margin %0d age_limit %0d drain_batch %0d read_batch %0d thr %0d %0d", cfg_size_mode,
             cfg_wm_margin, cfg_age_limit, cfg_drain_batch, cfg_read_batch, cfg_thr_low, cfg_thr_high);
    for (i = 0; i < 8; i = i + 1)
      banks[i] = 5'($urandom_range(31, 0));
    for (i = 0; i < 40; i = i + 1)
      push_request(i[0], banks[i % 8], 17'($urandom_range(3, 0)), 7'($urandom_range(3, 0)), 0);
    start_slice();

    count = 1500;
    at = 0;
    for (i = 0; i < count; i = i + 1) begin
      gap = $urandom_range(99, 0);
      if (gap < 60)
        gap = 0;
      else if (gap < 90)
        gap = $urandom_range(3, 1);
      else
        gap = $urandom_range(40, 4);
      at = at + gap;
      push_request($urandom_range(99, 0) < 55, banks[$urandom_range(7, 0)],
                   $urandom_range(3, 0) == 0 ? 17'($urandom_range(3, 1)) : 17'd0, 7'($urandom_range(7, 0)),
                   gap == 0 ? 0 : cycle + at);

      // one self-refresh round in the middle
      if (i == count / 2) begin
        wait_sent(40000);
        at = 0;
        pwr_sr_req <= 1'b1;
        wait_state(2'd3, 4000);
        wait_cycles(30);
        pwr_sr_req <= 1'b0;
        wait_state(2'd2, 16 + 1 + cfg_txs + cfg_trp + 100);
      end
    end
    finish_test();
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    for (int b = 0; b < 32; b = b + 1) begin
      bank_last_act[b] = NONE;
      bank_last_pre[b] = NONE;
      bank_precharge_due[b] = NONE;
      bank_unused[b] = 1'b0;
      bank_wasted[b] = 0;
    end
    restart_model(0);

    // full size from the credits handed out with cfg_size_mode 3
    cfg_size_mode = 2'd3;
    repeat (8) @(posedge ctl_clk);
    rst_n <= 1'b1;
    learn_full_size();
    set_defaults();
    configure_test();
    apply_reset(4);
    repeat (2) @(posedge ctl_clk);
    $display("test %s, period %0.3f ns, %0d entries", test_name, period_ns, full_size);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "two_groups")
      test_two_groups();
    else if (test_name == "read_wait")
      test_read_wait();
    else if (test_name == "broadcast")
      test_broadcast();
    else if (test_name == "shrink")
      test_shrink();
    else if (test_name == "starvation")
      test_starvation();
    else if (test_name == "ordering")
      test_ordering();
    else if (test_name == "reset")
      test_reset();
    else if (test_name == "self_refresh")
      test_self_refresh();
    else if (test_name == "policy")
      test_policy();
    else if (test_name == "random")
      test_random();
    else begin
      report_error($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
