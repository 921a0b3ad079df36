module ddr5_checker (
  input  logic         clock,
  input  logic         enable,          // low: nothing checked, data bursts due are dropped, banks kept
  input  logic [55:0]  dfi_address,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [319:0] dfi_wrdata,
  input  logic [3:0]   dfi_rddata_en,
  input  logic [5:0]   cfg_trcd,
  input  logic [5:0]   cfg_trp,
  input  logic [5:0]   cfg_tras,
  input  logic [5:0]   cfg_trc,
  input  logic [5:0]   cfg_trrd_s,
  input  logic [5:0]   cfg_trrd_l,
  input  logic [5:0]   cfg_tfaw,
  input  logic [5:0]   cfg_trtp,
  input  logic [5:0]   cfg_tccd_s,
  input  logic [5:0]   cfg_tccd_l,
  input  logic [5:0]   cfg_tccd_s_wr,
  input  logic [5:0]   cfg_tccd_l_wr,
  input  logic [5:0]   cfg_twr,
  input  logic [5:0]   cfg_twtr_s,
  input  logic [5:0]   cfg_twtr_l,
  input  logic [5:0]   cfg_trtw,
  input  logic [11:0]  cfg_trefi,
  input  logic [9:0]   cfg_trfc,
  input  logic [9:0]   cfg_txs,
  input  logic [3:0]   cfg_wrlat,
  input  logic [3:0]   cfg_rdlat,
  output logic [31:0]  bank_open,       // open banks before this cycle's commands
  output logic [543:0] bank_row,        // open row of bank b in bits 17b+16 to 17b
  output logic [1:0]   dram_state,      // 0 unknown, 1 starting, 2 running, 3 self-refresh
  output logic [31:0]  violations
);

  localparam longint NEVER = -1000000;

  localparam [1:0] UNKNOWN  = 2'd0;
  localparam [1:0] STARTING = 2'd1;
  localparam [1:0] RUNNING  = 2'd2;
  localparam [1:0] SELF_REF = 2'd3;

  // DRAM MODEL STATE
  longint      cycle;
  logic [1:0]  state;
  logic        open_bank [0:31];
  logic [16:0] open_row [0:31];
  longint      last_act [0:31];
  longint      last_rd [0:31];
  longint      last_wr [0:31];
  longint      precharge_at [0:31];   // start of the last precharge, in the future after a WR with auto-precharge
  longint      group_act [0:7];
  longint      group_rd [0:7];
  longint      group_wr [0:7];
  longint      act_history [0:3];     // the four most recent ACTs, newest first
  longint      last_any_rd;
  longint      last_ref;
  longint      last_nop;
  longint      refresh_base;
  integer      idle_run;
  logic [33:0] wr_due;                // bit k: write data due k+1 cycles after this one
  logic [33:0] rd_due;
  integer      error_count;
  string       instance_name;

  // DECODE SCRATCH
  logic [13:0] ca0, ca1, ca2, ca3;
  logic        row_valid, col_valid;
  logic [2:0]  row_kind;
  logic [4:0]  row_bank, col_bank;
  logic [16:0] act_row;
  logic        col_write, col_ap;
  longint      now;
  integer      b;
  logic        due_wr, due_rd;

  localparam [2:0] CMD_ACT   = 3'd0;
  localparam [2:0] CMD_PRE   = 3'd1;
  localparam [2:0] CMD_PREAB = 3'd2;
  localparam [2:0] CMD_REFAB = 3'd3;
  localparam [2:0] CMD_SRE   = 3'd4;
  localparam [2:0] CMD_NOP   = 3'd5;

  function automatic string command_name(input logic [2:0] kind);
    case (kind)
      CMD_ACT:   command_name = "ACT";
      CMD_PRE:   command_name = "PRE";
      CMD_PREAB: command_name = "PREab";
      CMD_REFAB: command_name = "REFab";
      CMD_SRE:   command_name = "SRE";
      default:   command_name = "NOP";
    endcase
  endfunction

  task automatic violation(input string message);
    error_count = error_count + 1;
    $error("%s cycle %0d: %s", instance_name, now, message);
  endtask

  // a timing field below 2 acts as 2
  function automatic integer at_least_two(input integer value);
    return (value < 2) ? 2 : value;
  endfunction

  task automatic require_gap(input longint earlier, input integer gap, input string rule);
    if (now - earlier < at_least_two(gap))
      violation($sformatf("%s: %0d cycles, needs %0d", rule, now - earlier, at_least_two(gap)));
  endtask

  task automatic forget_dram();
    integer i;
    for (i = 0; i < 32; i = i + 1) begin
      open_bank[i] = 1'b0;
      open_row[i] = '0;
      last_act[i] = NEVER;
      last_rd[i] = NEVER;
      last_wr[i] = NEVER;
      precharge_at[i] = NEVER;
    end
    for (i = 0; i < 8; i = i + 1) begin
      group_act[i] = NEVER;
      group_rd[i] = NEVER;
      group_wr[i] = NEVER;
    end
    for (i = 0; i < 4; i = i + 1)
      act_history[i] = NEVER;
    last_any_rd = NEVER;
    last_ref = NEVER;
    last_nop = NEVER;
    refresh_base = NEVER;
  endtask

  initial begin
    instance_name = $sformatf("%m");
    cycle = 0;
    state = UNKNOWN;
    idle_run = 0;
    wr_due = '0;
    rd_due = '0;
    error_count = 0;
    forget_dram();
  end

  // PRECHARGE OF ONE BANK
  task automatic check_precharge(input integer bank, input string name);
    require_gap(last_act[bank], cfg_tras, $sformatf("tRAS: %s after ACT to bank %0d", name, bank));
    require_gap(last_rd[bank], cfg_trtp, $sformatf("tRTP: %s after RD to bank %0d", name, bank));
    require_gap(last_wr[bank], cfg_twr, $sformatf("tWR: %s after WR to bank %0d", name, bank));
  endtask

  task automatic check_all_idle(input string name);
    integer i;
    for (i = 0; i < 32; i = i + 1) begin
      if (open_bank[i])
        violation($sformatf("%s with bank %0d open (row %0d)", name, i, open_row[i]));
      require_gap(precharge_at[i], cfg_trp, $sformatf("tRP: %s after precharge of bank %0d", name, i));
    end
  endtask

  // ROW COMMAND
  task automatic do_row_command();
    integer i;
    if (row_kind == CMD_NOP) begin
      if (idle_run < 16)
        violation($sformatf("start sequence: NOP after %0d cycles without command, needs 16", idle_run));
      state = STARTING;
      last_nop = now;
      return;
    end

    case (state)
      UNKNOWN:  violation($sformatf("%s before the start sequence (NOP, tXS, PREab)", command_name(row_kind)));
      SELF_REF: violation($sformatf("%s in self-refresh", command_name(row_kind)));
      STARTING: if (row_kind != CMD_PREAB)
                  violation($sformatf("start sequence: %s where PREab must follow the NOP", command_name(row_kind)));
      default: ;
    endcase
    require_gap(last_nop, cfg_txs, $sformatf("tXS: %s after NOP", command_name(row_kind)));
    require_gap(last_ref, cfg_trfc, $sformatf("tRFC: %s after REFab", command_name(row_kind)));

    case (row_kind)
      CMD_ACT: begin
        if (open_bank[row_bank])
          violation($sformatf("ACT to bank %0d, which has row %0d open", row_bank, open_row[row_bank]));
        if (precharge_at[row_bank] > now)
          violation($sformatf("tWR: ACT to bank %0d before its auto-precharge", row_bank));
        else
          require_gap(precharge_at[row_bank], cfg_trp, $sformatf("tRP: ACT to bank %0d after precharge", row_bank));
        require_gap(last_act[row_bank], cfg_trc, $sformatf("tRC: ACT to bank %0d", row_bank));
        for (i = 0; i < 8; i = i + 1)
          if (i == row_bank[4:2])
            require_gap(group_act[i], cfg_trrd_l, $sformatf("tRRD_L: ACT to bank group %0d", i));
          else
            require_gap(group_act[i], cfg_trrd_s, $sformatf("tRRD_S: ACT to bank group %0d after bank group %0d", row_bank[4:2], i));
        require_gap(act_history[3], cfg_tfaw, "tFAW: fifth ACT");
        open_bank[row_bank] = 1'b1;
        open_row[row_bank] = act_row;
        last_act[row_bank] = now;
        group_act[row_bank[4:2]] = now;
        for (i = 3; i > 0; i = i - 1)
          act_history[i] = act_history[i-1];
        act_history[0] = now;
      end

      CMD_PRE: begin
        check_precharge(row_bank, "PRE");
        if (open_bank[row_bank]) begin
          open_bank[row_bank] = 1'b0;
          precharge_at[row_bank] = now;
        end
      end

      CMD_PREAB: begin
        for (i = 0; i < 32; i = i + 1) begin
          check_precharge(i, "PREab");
          open_bank[i] = 1'b0;
          if (precharge_at[i] < now)
            precharge_at[i] = now;
        end
        if (state == STARTING) begin
          state = RUNNING;
          refresh_base = now;
        end
      end

      CMD_REFAB: begin
        check_all_idle("REFab");
        last_ref = now;
        refresh_base = now;
      end

      CMD_SRE: begin
        check_all_idle("SRE");
        if (wr_due != 0 || rd_due != 0)
          violation("SRE with a data burst still due");
        state = SELF_REF;
      end

      default: ;
    endcase
  endtask

  // COLUMN COMMAND
  task automatic do_column_command();
    integer i;
    string name;
    name = col_write ? "WR" : "RD";
    case (state)
      UNKNOWN:  violation($sformatf("%s before the start sequence", name));
      SELF_REF: violation($sformatf("%s in self-refresh", name));
      STARTING: violation($sformatf("%s during the start sequence", name));
      default: ;
    endcase
    require_gap(last_nop, cfg_txs, $sformatf("tXS: %s after NOP", name));
    require_gap(last_ref, cfg_trfc, $sformatf("tRFC: %s after REFab", name));

    if (!open_bank[col_bank])
      violation($sformatf("%s to bank %0d, which is closed", name, col_bank));
    require_gap(last_act[col_bank], cfg_trcd, $sformatf("tRCD: %s to bank %0d", name, col_bank));

    if (col_write) begin
      for (i = 0; i < 8; i = i + 1)
        if (i == col_bank[4:2])
          require_gap(group_wr[i], cfg_tccd_l_wr, $sformatf("tCCD_L_WR: WR to bank group %0d", i));
        else
          require_gap(group_wr[i], cfg_tccd_s_wr, $sformatf("tCCD_S_WR: WR to bank group %0d after bank group %0d", col_bank[4:2], i));
      require_gap(last_any_rd, cfg_trtw, "tRTW: WR after RD");
      last_wr[col_bank] = now;
      group_wr[col_bank[4:2]] = now;
      // The auto-precharge falls tWR after the WR and must keep tRAS and tRTP like a PRE. A
      // device may hold it back, but the slice may not rely on that.
      if (col_ap) begin
        open_bank[col_bank] = 1'b0;
        precharge_at[col_bank] = now + at_least_two(cfg_twr);
        if (precharge_at[col_bank] - last_act[col_bank] < at_least_two(cfg_tras))
          violation($sformatf("tRAS: auto-precharge of WR to bank %0d falls %0d cycles after its ACT, needs %0d",
                              col_bank, precharge_at[col_bank] - last_act[col_bank], at_least_two(cfg_tras)));
        if (precharge_at[col_bank] - last_rd[col_bank] < at_least_two(cfg_trtp))
          violation($sformatf("tRTP: auto-precharge of WR to bank %0d falls %0d cycles after a RD, needs %0d",
                              col_bank, precharge_at[col_bank] - last_rd[col_bank], at_least_two(cfg_trtp)));
      end
      if (wr_due[cfg_wrlat-1] || wr_due[cfg_wrlat])
        violation("write data bursts overlap");
      wr_due[cfg_wrlat-1] = 1'b1;
      wr_due[cfg_wrlat] = 1'b1;
    end else begin
      for (i = 0; i < 8; i = i + 1)
        if (i == col_bank[4:2]) begin
          require_gap(group_rd[i], cfg_tccd_l, $sformatf("tCCD_L: RD to bank group %0d", i));
          require_gap(group_wr[i], cfg_twtr_l, $sformatf("tWTR_L: RD to bank group %0d", i));
        end else begin
          require_gap(group_rd[i], cfg_tccd_s, $sformatf("tCCD_S: RD to bank group %0d after bank group %0d", col_bank[4:2], i));
          require_gap(group_wr[i], cfg_twtr_s, $sformatf("tWTR_S: RD to bank group %0d after WR to bank group %0d", col_bank[4:2], i));
        end
      last_rd[col_bank] = now;
      group_rd[col_bank[4:2]] = now;
      last_any_rd = now;
      if (rd_due[cfg_rdlat-1] || rd_due[cfg_rdlat])
        violation("read data bursts overlap");
      rd_due[cfg_rdlat-1] = 1'b1;
      rd_due[cfg_rdlat] = 1'b1;
    end
  endtask

  // PHASE DECODE
  task automatic decode();
    ca0 = dfi_address[13:0];
    ca1 = dfi_address[27:14];
    ca2 = dfi_address[41:28];
    ca3 = dfi_address[55:42];
    row_valid = 1'b0;
    col_valid = 1'b0;
    row_kind = CMD_NOP;
    row_bank = '0;
    act_row = '0;
    col_bank = '0;
    col_write = 1'b0;
    col_ap = 1'b0;

    if (!dfi_cs_n[1])
      violation("CS_n low on phase 1");
    if (!dfi_cs_n[3])
      violation("CS_n low on phase 3");

    if (dfi_cs_n[0]) begin
      if (ca0 != 0 || ca1 != 0)
        violation($sformatf("idle phases 0 and 1 carry CA %h %h", ca0, ca1));
    end else begin
      row_valid = 1'b1;
      row_bank = {ca0[10:8], ca0[7:6]};
      if (ca0 == 14'h3fff) begin
        row_kind = CMD_NOP;
        if (ca1 != 0)
          violation("NOP with phase 1 not idle");
      end else if (ca0[1:0] == 2'b00) begin
        row_kind = CMD_ACT;
        act_row = {ca1[12:0], ca0[5:2]};
        if (ca0[13:11] != 0 || ca1[13] != 0)
          violation($sformatf("ACT with chip ID bits set (CA %h %h)", ca0, ca1));
      end else if (ca0[4:0] == 5'b11011) begin
        row_kind = CMD_PRE;
        if (ca0[5] != 0 || ca0[13:11] != 0 || ca1 != 0)
          violation($sformatf("PRE encoding (CA %h %h)", ca0, ca1));
      end else if (ca0[4:0] == 5'b01011) begin
        row_kind = CMD_PREAB;
        if (ca0[13:5] != 0 || ca1 != 0)
          violation($sformatf("PREab encoding (CA %h %h)", ca0, ca1));
      end else if (ca0[4:0] == 5'b10011) begin
        row_kind = CMD_REFAB;
        if (!ca0[9])
          violation($sformatf("REFab with CA9 low, an RFM on a device with refresh management (CA %h %h)", ca0, ca1));
        if (ca0[10])
          violation($sformatf("REFab with CA10 high, a same-bank command (CA %h %h)", ca0, ca1));
        if (ca0[13:11] != 0 || ca0[8:5] != 0 || ca1 != 0)
          violation($sformatf("REFab encoding (CA %h %h)", ca0, ca1));
      end else if (ca0[4:0] == 5'b10111) begin
        row_kind = CMD_SRE;
        if (ca0[10])
          violation($sformatf("SRE with CA10 high, which is Power Down Entry (CA %h %h)", ca0, ca1));
        else if (!ca0[9])
          violation($sformatf("SRE with CA9 and CA10 low, which is SRE with frequency change (CA %h %h)", ca0, ca1));
        if (ca0[13:11] != 0 || ca0[8:5] != 0 || ca1 != 0)
          violation($sformatf("SRE encoding (CA %h %h)", ca0, ca1));
      end else begin
        row_valid = 1'b0;
        violation($sformatf("phase 0 carries CA %h, which is no row command", ca0));
      end
    end

    if (dfi_cs_n[2]) begin
      if (ca2 != 0 || ca3 != 0)
        violation($sformatf("idle phases 2 and 3 carry CA %h %h", ca2, ca3));
    end else if (ca2[4:0] == 5'b01101 || ca2[4:0] == 5'b11101) begin
      col_valid = 1'b1;
      col_write = (ca2[4:0] == 5'b01101);
      col_bank = {ca2[10:8], ca2[7:6]};
      col_ap = !ca3[10];
      if (ca2[5] != 1'b1 || ca2[13:11] != 0)
        violation($sformatf("%s first half encoding (CA %h)", col_write ? "WR" : "RD", ca2));
      if (ca3[11] != 1'b1 || ca3[1:0] != 0 || ca3[9] != 0 || ca3[13:12] != 0)
        violation($sformatf("%s second half encoding (CA %h)", col_write ? "WR" : "RD", ca3));
      if (!col_write && col_ap)
        violation("RD with auto-precharge");
    end else begin
      violation($sformatf("phase 2 carries CA %h, which is no column command", ca2));
    end
  endtask

  // SAMPLE EVERY CYCLE
  always @(posedge clock) begin
    now = cycle;
    cycle <= cycle + 1;

    if (!enable) begin
      idle_run = 0;
      wr_due = '0;
      rd_due = '0;
    end else if ((^{dfi_address, dfi_cs_n, dfi_wrdata_en, dfi_rddata_en}) === 1'bx) begin
      violation("unknown value on the DFI");
      idle_run = 0;
    end else if (state == SELF_REF && dfi_cs_n == 4'h0 && dfi_address == '1 && dfi_wrdata_en == 0 &&
                 dfi_rddata_en == 0 && dfi_wrdata == 0 && wr_due == 0 && rd_due == 0) begin
      idle_run = 0;
    end else begin
      if (cfg_wrlat < 2 || cfg_rdlat < 2)
        violation("WRLAT and RDLAT must be 2 to 15");

      // The DRAM leaves self-refresh when CS_n rises, so the first idle cycle is the exit and
      // the start sequence must follow. Anything else breaks the hold.
      if (state == SELF_REF) begin
        if (dfi_cs_n != 4'hf)
          violation($sformatf("self-refresh: CS_n %b and CA %h, expected CS_n low and NOP on every phase",
                              dfi_cs_n, dfi_address));
        state = UNKNOWN;
      end

      // data enables of earlier commands
      due_wr = wr_due[0];
      due_rd = rd_due[0];
      wr_due = wr_due >> 1;
      rd_due = rd_due >> 1;
      if (dfi_wrdata_en != (due_wr ? 4'hf : 4'h0))
        violation($sformatf("dfi_wrdata_en is %b, expected %b", dfi_wrdata_en, due_wr ? 4'hf : 4'h0));
      if (dfi_rddata_en != (due_rd ? 4'hf : 4'h0))
        violation($sformatf("dfi_rddata_en is %b, expected %b", dfi_rddata_en, due_rd ? 4'hf : 4'h0));
      if (dfi_wrdata_en == 4'h0 && dfi_wrdata != 0)
        violation("dfi_wrdata not zero without dfi_wrdata_en");

      decode();
      if (row_valid)
        do_row_command();
      if (col_valid)
        do_column_command();

      // refresh may slip by at most four intervals
      if (state == RUNNING && refresh_base != NEVER && now - refresh_base > 5 * cfg_trefi) begin
        violation($sformatf("no REFab for %0d cycles", now - refresh_base));
        refresh_base = now;
      end

      if (dfi_cs_n == 4'hf)
        idle_run = idle_run + 1;
      else
        idle_run = 0;
    end

    for (b = 0; b < 32; b = b + 1) begin
      bank_open[b] <= open_bank[b];
      bank_row[17*b +: 17] <= open_row[b];
    end
    dram_state <= state;
    violations <= error_count;
  end

endmodule
