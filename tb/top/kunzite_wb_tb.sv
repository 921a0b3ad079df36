`timescale 1ns/1ps

module kunzite_wb_tb;

  // CLOCKS AND RESETS
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_START = 0.37;     // keeps hclk edges away from ctl_clk edges

  real    period_ns;
  logic   ctl_clk;
  logic   hclk;
  logic   hclk_enable = 1'b1;
  logic   ctl_rst_n;
  logic   hresetn;
  longint cycle = 0;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    ctl_clk = 1'b0;
    forever #(period_ns / 2.0) ctl_clk = ~ctl_clk;
  end

  // With hclk_enable low the clock stops low, and it starts again on the same grid.
  initial begin
    hclk = 1'b0;
    #(HCLK_START);
    forever begin
      #(HCLK_PERIOD / 2.0);
      if (hclk_enable || hclk)
        hclk = ~hclk;
    end
  end

  always @(posedge ctl_clk) cycle <= cycle + 1;

  // FABRIC PORTS
  logic [3:0]        fab_cmd_valid;
  wire  [3:0]        fab_cmd_ready;
  logic [3:0]        fab_cmd_write;
  logic [3:0][39:0]  fab_cmd_addr;
  logic [3:0][9:0]   fab_cmd_tag;
  logic [3:0]        fab_wdata_valid;
  logic [3:0][319:0] fab_wdata;
  wire  [3:0]        fab_wdata_credit;

  // DFI AND READ ISSUE RECORDS
  wire [7:0][55:0]   dfi_address;
  wire [7:0][3:0]    dfi_cs_n;
  wire [7:0][3:0]    dfi_wrdata_en;
  wire [7:0][319:0]  dfi_wrdata;
  wire [7:0][3:0]    dfi_rddata_en;
  wire [7:0]         rtag_valid;
  wire [7:0][9:0]    rtag_tag;
  wire [7:0][1:0]    rtag_port;

  // AHB-LITE
  logic        ahb_hsel;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [11:0] ahb_haddr;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  // The cluster is the only subordinate, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // POWER AND TEST
  wire         pwr_rail_req;
  logic        pwr_rail_good;
  wire  [7:0]  pwr_sr_hold;
  logic        scan_en;
  logic        test_mode;
  logic [34:0] scan_in;
  wire  [34:0] scan_out;

  kunzite_wb dut (
    .ctl_clk              (ctl_clk),
    .hclk                 (hclk),
    .ctl_rst_n            (ctl_rst_n),
    .hresetn              (hresetn),
    .fab0_cmd_valid       (fab_cmd_valid[0]),
    .fab0_cmd_ready       (fab_cmd_ready[0]),
    .fab0_cmd_write       (fab_cmd_write[0]),
    .fab0_cmd_addr        (fab_cmd_addr[0]),
    .fab0_cmd_tag         (fab_cmd_tag[0]),
    .fab0_wdata_valid     (fab_wdata_valid[0]),
    .fab0_wdata           (fab_wdata[0]),
    .fab0_wdata_credit    (fab_wdata_credit[0]),
    .fab1_cmd_valid       (fab_cmd_valid[1]),
    .fab1_cmd_ready       (fab_cmd_ready[1]),
    .fab1_cmd_write       (fab_cmd_write[1]),
    .fab1_cmd_addr        (fab_cmd_addr[1]),
    .fab1_cmd_tag         (fab_cmd_tag[1]),
    .fab1_wdata_valid     (fab_wdata_valid[1]),
    .fab1_wdata           (fab_wdata[1]),
    .fab1_wdata_credit    (fab_wdata_credit[1]),
    .fab2_cmd_valid       (fab_cmd_valid[2]),
    .fab2_cmd_ready       (fab_cmd_ready[2]),
    .fab2_cmd_write       (fab_cmd_write[2]),
    .fab2_cmd_addr        (fab_cmd_addr[2]),
    .fab2_cmd_tag         (fab_cmd_tag[2]),
    .fab2_wdata_valid     (fab_wdata_valid[2]),
    .fab2_wdata           (fab_wdata[2]),
    .fab2_wdata_credit    (fab_wdata_credit[2]),
    .fab3_cmd_valid       (fab_cmd_valid[3]),
    .fab3_cmd_ready       (fab_cmd_ready[3]),
    .fab3_cmd_write       (fab_cmd_write[3]),
    .fab3_cmd_addr        (fab_cmd_addr[3]),
    .fab3_cmd_tag         (fab_cmd_tag[3]),
    .fab3_wdata_valid     (fab_wdata_valid[3]),
    .fab3_wdata           (fab_wdata[3]),
    .fab3_wdata_credit    (fab_wdata_credit[3]),
    .dfi0_address         (dfi_address[0]),
    .dfi0_cs_n            (dfi_cs_n[0]),
    .dfi0_wrdata_en       (dfi_wrdata_en[0]),
    .dfi0_wrdata          (dfi_wrdata[0]),
    .dfi0_rddata_en       (dfi_rddata_en[0]),
    .rtag0_valid          (rtag_valid[0]),
    .rtag0_tag            (rtag_tag[0]),
    .rtag0_port           (rtag_port[0]),
    .dfi1_address         (dfi_address[1]),
    .dfi1_cs_n            (dfi_cs_n[1]),
    .dfi1_wrdata_en       (dfi_wrdata_en[1]),
    .dfi1_wrdata          (dfi_wrdata[1]),
    .dfi1_rddata_en       (dfi_rddata_en[1]),
    .rtag1_valid          (rtag_valid[1]),
    .rtag1_tag            (rtag_tag[1]),
    .rtag1_port           (rtag_port[1]),
    .dfi2_address         (dfi_address[2]),
    .dfi2_cs_n            (dfi_cs_n[2]),
    .dfi2_wrdata_en       (dfi_wrdata_en[2]),
    .dfi2_wrdata          (dfi_wrdata[2]),
    .dfi2_rddata_en       (dfi_rddata_en[2]),
    .rtag2_valid          (rtag_valid[2]),
    .rtag2_tag            (rtag_tag[2]),
    .rtag2_port           (rtag_port[2]),
    .dfi3_address         (dfi_address[3]),
    .dfi3_cs_n            (dfi_cs_n[3]),
    .dfi3_wrdata_en       (dfi_wrdata_en[3]),
    .dfi3_wrdata          (dfi_wrdata[3]),
    .dfi3_rddata_en       (dfi_rddata_en[3]),
    .rtag3_valid          (rtag_valid[3]),
    .rtag3_tag            (rtag_tag[3]),
    .rtag3_port           (rtag_port[3]),
    .dfi4_address         (dfi_address[4]),
    .dfi4_cs_n            (dfi_cs_n[4]),
    .dfi4_wrdata_en       (dfi_wrdata_en[4]),
    .dfi4_wrdata          (dfi_wrdata[4]),
    .dfi4_rddata_en       (dfi_rddata_en[4]),
    .rtag4_valid          (rtag_valid[4]),
    .rtag4_tag            (rtag_tag[4]),
    .rtag4_port           (rtag_port[4]),
    .dfi5_address         (dfi_address[5]),
    .dfi5_cs_n            (dfi_cs_n[5]),
    .dfi5_wrdata_en       (dfi_wrdata_en[5]),
    .dfi5_wrdata          (dfi_wrdata[5]),
    .dfi5_rddata_en       (dfi_rddata_en[5]),
    .rtag5_valid          (rtag_valid[5]),
    .rtag5_tag            (rtag_tag[5]),
    .rtag5_port           (rtag_port[5]),
    .dfi6_address         (dfi_address[6]),
    .dfi6_cs_n            (dfi_cs_n[6]),
    .dfi6_wrdata_en       (dfi_wrdata_en[6]),
    .dfi6_wrdata          (dfi_wrdata[6]),
    .dfi6_rddata_en       (dfi_rddata_en[6]),
    .rtag6_valid          (rtag_valid[6]),
    .rtag6_tag            (rtag_tag[6]),
    .rtag6_port           (rtag_port[6]),
    .dfi7_address         (dfi_address[7]),
    .dfi7_cs_n            (dfi_cs_n[7]),
    .dfi7_wrdata_en       (dfi_wrdata_en[7]),
    .dfi7_wrdata          (dfi_wrdata[7]),
    .dfi7_rddata_en       (dfi_rddata_en[7]),
    .rtag7_valid          (rtag_valid[7]),
    .rtag7_tag            (rtag_tag[7]),
    .rtag7_port           (rtag_port[7]),
    .ahb_hsel             (ahb_hsel),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_haddr            (ahb_haddr),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .pwr_rail_req         (pwr_rail_req),
    .pwr_rail_good        (pwr_rail_good),
    .pwr_sr_hold          (pwr_sr_hold),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // WORKING COPY AS THE BENCH EXPECTS IT
  logic [5:0]  cfg_trcd;
  logic [5:0]  cfg_trp;
  logic [5:0]  cfg_tras;
  logic [5:0]  cfg_trc;
  logic [5:0]  cfg_trrd_s;
  logic [5:0]  cfg_trrd_l;
  logic [5:0]  cfg_tfaw;
  logic [5:0]  cfg_trtp;
  logic [5:0]  cfg_tccd_s;
  logic [5:0]  cfg_tccd_l;
  logic [5:0]  cfg_tccd_s_wr;
  logic [5:0]  cfg_tccd_l_wr;
  logic [5:0]  cfg_twr;
  logic [5:0]  cfg_twtr_s;
  logic [5:0]  cfg_twtr_l;
  logic [5:0]  cfg_trtw;
  logic [11:0] cfg_trefi;
  logic [9:0]  cfg_trfc;
  logic [9:0]  cfg_txs;
  logic [3:0]  cfg_wrlat;
  logic [3:0]  cfg_rdlat;

  // CHECKERS AND PHY MODELS
  logic armed = 1'b0;               // reset has acted at least once
  logic checker_enable = 1'b0;
  logic expect_quiet = 1'b0;        // slices halted, no DRAM command allowed
  logic expect_not_ready = 1'b0;
  logic expect_no_credit = 1'b0;

  // The clamps follow pwr_rail_good through its synchroniser and their own register, so they
  // hold from the third edge after it falls.
  int   rail_low_edges = 0;

  wire [7:0][31:0]  checker_bank_open;
  wire [7:0][543:0] checker_bank_row;
  wire [7:0][1:0]   checker_dram_state;
  wire [7:0][31:0]  checker_violations;

  wire [7:0]        row_valid;
  wire [7:0][2:0]   row_kind;
  wire [7:0][4:0]   row_bank;
  wire [7:0]        col_valid;
  wire [7:0]        col_write;
  wire [7:0]        col_autoprecharge;
  wire [7:0][4:0]   col_bank;
  wire [7:0][6:0]   col_column;
  wire [7:0]        dram_in_self_refresh;
  wire [7:0][31:0]  phy_errors;

  localparam [2:0] ROW_ACT   = 3'd0;
  localparam [2:0] ROW_PRE   = 3'd1;
  localparam [2:0] ROW_PREAB = 3'd2;
  localparam [2:0] ROW_REFAB = 3'd3;
  localparam [2:0] ROW_SRE   = 3'd4;
  localparam [2:0] ROW_NOP   = 3'd5;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_subchannel
      ddr5_checker u_checker (
        .clock          (ctl_clk),
        .enable         (checker_enable),
        .dfi_address    (dfi_address[k]),
        .dfi_cs_n       (dfi_cs_n[k]),
        .dfi_wrdata_en  (dfi_wrdata_en[k]),
        .dfi_wrdata     (dfi_wrdata[k]),
        .dfi_rddata_en  (dfi_rddata_en[k]),
        .cfg_trcd       (cfg_trcd),
        .cfg_trp        (cfg_trp),
        .cfg_tras       (cfg_tras),
        .cfg_trc        (cfg_trc),
        .cfg_trrd_s     (cfg_trrd_s),
        .cfg_trrd_l     (cfg_trrd_l),
        .cfg_tfaw       (cfg_tfaw),
        .cfg_trtp       (cfg_trtp),
        .cfg_tccd_s     (cfg_tccd_s),
        .cfg_tccd_l     (cfg_tccd_l),
        .cfg_tccd_s_wr  (cfg_tccd_s_wr),
        .cfg_tccd_l_wr  (cfg_tccd_l_wr),
        .cfg_twr        (cfg_twr),
        .cfg_twtr_s     (cfg_twtr_s),
        .cfg_twtr_l     (cfg_twtr_l),
        .cfg_trtw       (cfg_trtw),
        .cfg_trefi      (cfg_trefi),
        .cfg_trfc       (cfg_trfc),
        .cfg_txs        (cfg_txs),
        .cfg_wrlat      (cfg_wrlat),
        .cfg_rdlat      (cfg_rdlat),
        .bank_open      (checker_bank_open[k]),
        .bank_row       (checker_bank_row[k]),
        .dram_state     (checker_dram_state[k]),
        .violations     (checker_violations[k])
      );

      kw_tb_phy u_phy (
        .clock             (ctl_clk),
        .subchannel        (3'(k)),
        .armed             (armed),
        .rail_good         (pwr_rail_good),
        .clamped           (rail_low_edges >= 3 || pwr_rail_req === 1'b0),
        .quiet             (expect_quiet),
        .dfi_address       (dfi_address[k]),
        .dfi_cs_n          (dfi_cs_n[k]),
        .dfi_wrdata_en     (dfi_wrdata_en[k]),
        .dfi_wrdata        (dfi_wrdata[k]),
        .dfi_rddata_en     (dfi_rddata_en[k]),
        .rtag_valid        (rtag_valid[k]),
        .rtag_tag          (rtag_tag[k]),
        .rtag_port         (rtag_port[k]),
        .sr_hold           (pwr_sr_hold[k]),
        .row_valid         (row_valid[k]),
        .row_kind          (row_kind[k]),
        .row_bank          (row_bank[k]),
        .col_valid         (col_valid[k]),
        .col_write         (col_write[k]),
        .col_autoprecharge (col_autoprecharge[k]),
        .col_bank          (col_bank[k]),
        .col_column        (col_column[k]),
        .in_self_refresh   (dram_in_self_refresh[k]),
        .errors            (phy_errors[k])
      );
    end
  endgenerate

  // OFF-PACKAGE REGULATOR
  localparam real RAIL_RISE_NS = 61.3;
  localparam real RAIL_FALL_NS = 37.9;

  logic rail_up = 1'b0;
  logic rail_fault = 1'b0;          // the regulator drops VDD_SW on its own

  initial begin
    forever begin
      wait (pwr_rail_req === 1'b1);
      #(RAIL_RISE_NS);
      rail_up = 1'b1;
      wait (pwr_rail_req === 1'b0);
      #(RAIL_FALL_NS);
      rail_up = 1'b0;
    end
  end

  always_comb pwr_rail_good = rail_up && !rail_fault;

  always @(posedge ctl_clk)
    rail_low_edges <= (pwr_rail_good === 1'b1) ? 0 : rail_low_edges + 1;

  // The clamps hold from the third edge after a rail failure. Once they hold, only the second beat
  // of a write granted before may still leave a port, and the port returns a credit two cycles
  // after a beat leaves, so no credit may come later than three cycles after that edge.
  bit     credit_watch = 1'b0;
  longint clamp_cycle = -1;

  always @(posedge ctl_clk)
    if (credit_watch && clamp_cycle < 0 && rail_low_edges == 2)
      clamp_cycle = cycle;

  // REPORTING
  string  test_name = "workload";
  int     error_count = 0;
  longint watchdog_ns = 60000;

  task automatic finish_run();
    longint total;
    total = error_count;
    for (int s = 0; s < slice_count; s++)
      total += phy_errors[s] + checker_violations[s];
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endtask

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic note(input string message);
    $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge ctl_clk)
    if (error_count >= 25)
      finish_run();

  initial begin
    #1;
    #(watchdog_ns * 1.0);
    $display("ERROR watchdog: test %s still running after %0d ns", test_name, watchdog_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h008;
  localparam logic [11:0] TIMING0_ADDRESS = 12'h010;
  localparam logic [11:0] TIMING1_ADDRESS = 12'h014;
  localparam logic [11:0] TIMING2_ADDRESS = 12'h018;
  localparam logic [11:0] TIMING3_ADDRESS = 12'h01c;
  localparam logic [11:0] TIMING4_ADDRESS = 12'h020;
  localparam logic [11:0] TIMING5_ADDRESS = 12'h024;
  localparam logic [11:0] POLICY_ADDRESS  = 12'h030;
  localparam logic [11:0] QUEUE_ADDRESS   = 12'h034;
  localparam logic [11:0] DRAIN_ADDRESS   = 12'h038;

  localparam logic [31:0] CONTROL_LOAD       = 32'h1;
  localparam logic [31:0] CONTROL_START      = 32'h2;
  localparam logic [31:0] CONTROL_POWER_DOWN = 32'h4;
  localparam logic [31:0] CONTROL_POWER_UP   = 32'h8;

  localparam int STATE_RAIL_WAIT   = 0;
  localparam int STATE_SLICE_RESET = 1;
  localparam int STATE_HALTED      = 2;
  localparam int STATE_RUNNING     = 3;
  localparam int STATE_DRAIN       = 4;
  localparam int STATE_ISOLATE     = 5;
  localparam int STATE_OFF         = 6;

  logic [31:0] register_shadow [0:15];

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0:       return 32'h4B570100;
      4:       return 32'h261A0C0B;
      5:       return 32'h07080402;
      6:       return 32'h08020402;
      7:       return 32'h03150F26;
      8:       return 32'h01480C30;
      9:       return 32'h0A080150;
      12:      return 32'h03E801F4;
      13:      return 32'h00400F00;
      14:      return 32'h00000408;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      4, 5, 6, 7: return 32'h3F3F3F3F;
      8:          return 32'h03FF0FFF;
      9:          return 32'h0F0F03FF;
      12:         return 32'hFFFFFFFF;
      13:         return 32'h00FF3F03;
      14:         return 32'h00003F3F;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(input logic [11:0] address);
    return address[11:6] == 0 && address[1:0] == 0 && register_mask(int'(address[5:2])) != 0;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    if (address[11:6] != 0 || address[1:0] != 0)
      return 32'h0;
    if (address == ID_ADDRESS)
      return register_reset(0);
    return register_shadow[address[5:2]];
  endfunction

  task automatic reset_register_shadow();
    for (int i = 0; i < 16; i++)
      register_shadow[i] = (register_mask(i) != 0) ? register_reset(i) : 32'h0;
  endtask

  task automatic apply_working_copy();
    cfg_trcd      = register_shadow[4][5:0];
    cfg_trp       = register_shadow[4][13:8];
    cfg_tras      = register_shadow[4][21:16];
    cfg_trc       = register_shadow[4][29:24];
    cfg_trrd_s    = register_shadow[5][5:0];
    cfg_trrd_l    = register_shadow[5][13:8];
    cfg_tfaw      = register_shadow[5][21:16];
    cfg_trtp      = register_shadow[5][29:24];
    cfg_tccd_s    = register_shadow[6][5:0];
    cfg_tccd_l    = register_shadow[6][13:8];
    cfg_tccd_s_wr = register_shadow[6][21:16];
    cfg_tccd_l_wr = register_shadow[6][29:24];
    cfg_twr       = register_shadow[7][5:0];
    cfg_twtr_s    = register_shadow[7][13:8];
    cfg_twtr_l    = register_shadow[7][21:16];
    cfg_trtw      = register_shadow[7][29:24];
    cfg_trefi     = register_shadow[8][11:0];
    cfg_trfc      = register_shadow[8][25:16];
    cfg_txs       = register_shadow[9][9:0];
    cfg_wrlat     = register_shadow[9][19:16];
    cfg_rdlat     = register_shadow[9][27:24];
  endtask

  // ADDRESS HASH
  function automatic int slice_of(input logic [39:0] address);
    return int'(address[15:13] ^ address[23:21]);
  endfunction

  function automatic logic [4:0] bank_of(input logic [39:0] address);
    return address[20:16] ^ address[25:21];
  endfunction

  function automatic logic [39:0] line_address(input int slice, input int bank, input int row, input int column);
    logic [39:0] address;
    address = '0;
    address[39:38] = 2'($urandom);
    address[5:0] = 6'($urandom);
    address[37:21] = 17'(row);
    address[12:6] = 7'(column);
    address[15:13] = 3'(slice) ^ address[23:21];
    address[20:16] = 5'(bank) ^ address[25:21];
    return address;
  endfunction

  // Bank group order 0, 4, 8, ... 28, 1, 5, ... spreads consecutive writes over all groups.
  function automatic int bank_in_group_order(input int index);
    return (index % 8) * 4 + (index % 32) / 8;
  endfunction

  function automatic logic [319:0] beat_data(input int id, input bit beat);
    logic [31:0] words [10];
    logic [31:0] word;
    word = 32'(id) * 32'h9E3779B1 + (beat ? 32'h7F4A7C15 : 32'h2545F491);
    words[0] = {beat, 3'b101, 28'(id)};
    for (int i = 1; i < 10; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      words[i] = word;
    end
    return {words[9], words[8], words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
  endfunction

  // Loops over ports and slices take these variables as bounds, so that Verilator does not unroll them
  // around every inlined queue_write. Unrolled, they made the generated C++ ten times larger.
  int port_count = 4;
  int slice_count = 8;

  // FABRIC DRIVERS
  // The driver makes the address and the data as it presents them, which keeps that code out of every
  // caller of queue_write and queue_read.
  typedef struct {
    bit          write;
    int          slice;
    int          bank;
    int          row;
    int          column;
    bit          addressed;
    logic [39:0] address;
    logic [9:0]  tag;
    int          id;
    bit          measured;
  } command_t;

  typedef struct {
    int id;
    bit beat;
  } beat_t;

  command_t     command_queue [4][$];
  beat_t        beat_queue [4][$];
  command_t     held_command [int];      // writes whose command is sent later than their data
  int           credits [4] = '{default: 0};
  int           command_idle_percent [4] = '{default: 0};
  int           data_idle_percent [4] = '{default: 0};
  bit           command_taken [4] = '{default: 1'b0};
  longint       beats_sent [4] = '{default: 0};
  longint       reads_sent [4] = '{default: 0};
  int           next_id = 0;
  logic [9:0]   next_tag [4] = '{10'd0, 10'd256, 10'd512, 10'd768};

  always @(negedge ctl_clk) begin
    for (int p = 0; p < port_count; p++) begin
      if (!fab_cmd_valid[p] || command_taken[p]) begin
        command_taken[p] = 1'b0;
        if (command_queue[p].size() != 0 && $urandom_range(99) >= command_idle_percent[p]) begin
          if (!command_queue[p][0].addressed) begin
            command_t head;
            head = command_queue[p][0];
            head.address = line_address(head.slice, head.bank, head.row, head.column);
            head.addressed = 1'b1;
            command_queue[p][0] = head;
          end
          fab_cmd_valid[p] = 1'b1;
          fab_cmd_write[p] = command_queue[p][0].write;
          fab_cmd_addr[p] = command_queue[p][0].address;
          fab_cmd_tag[p] = command_queue[p][0].tag;
        end else begin
          fab_cmd_valid[p] = 1'b0;
        end
      end

      if (beat_queue[p].size() != 0 && credits[p] > 0 && $urandom_range(99) >= data_idle_percent[p]) begin
        fab_wdata_valid[p] = 1'b1;
        fab_wdata[p] = beat_data(beat_queue[p][0].id, beat_queue[p][0].beat);
      end else begin
        fab_wdata_valid[p] = 1'b0;
      end
    end
  end

  function automatic int queue_write(input int port, input int slice, input int bank, input int row,
                                     input int column, input bit with_command = 1, input int beats = 2);
    command_t command;
    command.write = 1'b1;
    command.slice = slice;
    command.bank = bank;
    command.row = row;
    command.column = column;
    command.addressed = 1'b0;
    command.address = '0;
    command.tag = next_tag[port];
    command.id = next_id;
    command.measured = 1'b0;
    next_tag[port] = next_tag[port] + 1;
    next_id = next_id + 1;
    if (with_command)
      command_queue[port].push_back(command);
    else
      held_command[command.id] = command;
    for (int b = 0; b < beats; b++)
      beat_queue[port].push_back('{command.id, b[0]});
    return command.id;
  endfunction

  function automatic void queue_beat(input int port, input int id, input bit beat);
    beat_queue[port].push_back('{id, beat});
  endfunction

  function automatic void queue_held_command(input int port, input int id);
    command_queue[port].push_back(held_command[id]);
    held_command.delete(id);
  endfunction

  function automatic logic [9:0] queue_read(input int port, input int slice, input int bank, input int row,
                                            input int column, input bit measured = 0);
    command_t command;
    command.write = 1'b0;
    command.slice = slice;
    command.bank = bank;
    command.row = row;
    command.column = column;
    command.addressed = 1'b0;
    command.address = '0;
    command.tag = next_tag[port];
    command.id = -1;
    command.measured = measured;
    next_tag[port] = next_tag[port] + 1;
    command_queue[port].push_back(command);
    return command.tag;
  endfunction

  // SCOREBOARD
  typedef struct {
    int          id;
    int          port;
    longint      seq;
    int          slice;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [6:0]  column;
    logic [9:0]  tag;
    longint      accepted;
    bit          measured;
  } request_t;

  typedef struct {
    longint      cycle;
    int          port;
    longint      seq;
    logic [4:0]  bank;
    logic [16:0] row;
    logic [6:0]  column;
  } issue_t;

  request_t     write_table [int];          // accepted writes not yet seen with data on a DFI
  longint       data_sent [int];            // cycle in which beat 1 of a write entered its port
  request_t     read_queue [8][4][$];       // accepted reads per slice and port, oldest first
  issue_t       pending_write [8][$];       // WR commands waiting for their data
  issue_t       recent_read [8][$];
  logic [319:0] first_beat [8];
  bit           beat_half [8] = '{default: 1'b0};
  longint       request_seq = 0;
  longint       writes_accepted = 0;
  longint       writes_done = 0;
  longint       reads_done = 0;
  longint       wr_commands = 0;
  longint       act_count [8] = '{default: 0};
  longint       wr_count [8] = '{default: 0};
  longint       refab_count [8] = '{default: 0};
  longint       sre_count [8] = '{default: 0};
  longint       last_act [8][32] = '{default: '{default: -1}};
  longint       last_refresh [8] = '{default: -1};

  // MEASUREMENT HOOKS
  bit           drain_measure = 1'b0;
  longint       drain_cycles [8][$];
  longint       refresh_marks [8][$];
  int           fair_slice = -1;
  int           fair_ports [$];
  int           latency_samples [$];
  int           latency_rejected = 0;
  bit           miss_measure = 1'b0;     // measured reads find their bank open on another row
  int           miss_samples [$];
  bit           age_measure = 1'b0;
  int           age_samples [$];
  bit           yield_watch = 1'b0;      // slices are draining for self-refresh
  logic [4:0]   yield_bank [8];
  bit           row_unused [8][32] = '{default: '{default: 1'b0}};
  longint       last_preab [8] = '{default: -1};
  issue_t       act_log [8][$];
  bit           batch_watch = 1'b0;      // reads wait under a watermark or age drain
  int           wr_run [8] = '{default: 0};  // WR commands since the last RD
  int           rd_run [8] = '{default: 0};  // RD commands at the watermark since the last WR
  longint       wr_run_start [8] = '{default: 0};

  function automatic bit same_line(input logic [4:0] bank_a, input logic [16:0] row_a, input logic [6:0] column_a,
                                   input logic [4:0] bank_b, input logic [16:0] row_b, input logic [6:0] column_b);
    return bank_a == bank_b && row_a == row_b && column_a == column_b;
  endfunction

  function automatic string line_text(input int slice, input logic [4:0] bank, input logic [16:0] row,
                                      input logic [6:0] column);
    return $sformatf("slice %0d bank %0d row %0d column %0d", slice, bank, row, column);
  endfunction

  task automatic accept_command(input int port, input command_t command);
    request_t request;
    request_seq++;
    request.id = command.id;
    request.port = port;
    request.seq = request_seq;
    request.slice = slice_of(command.address);
    request.bank = bank_of(command.address);
    request.row = command.address[37:21];
    request.column = command.address[12:6];
    request.tag = command.tag;
    request.accepted = cycle;
    request.measured = command.measured;
    if (command.write) begin
      write_table[command.id] = request;
      writes_accepted++;
    end else begin
      read_queue[request.slice][port].push_back(request);
      reads_sent[port]++;
    end
  endtask

  function automatic int pending_to_line(input int slice, input logic [4:0] bank, input logic [16:0] row,
                                         input logic [6:0] column);
    int count = 0;
    foreach (pending_write[slice][i])
      if (same_line(pending_write[slice][i].bank, pending_write[slice][i].row, pending_write[slice][i].column,
                    bank, row, column))
        count++;
    return count;
  endfunction

  // Writes of a slice without their WR whose command and both beats entered a port at least 12
  // cycles ago. Such a write is in the slice, or waits in its port because the slice is full.
  function automatic int writes_queued(input int slice);
    int count = 0;
    foreach (write_table[id])
      if (write_table[id].slice == slice && write_table[id].accepted + 12 <= cycle && data_sent.exists(id)
          && data_sent[id] + 12 <= cycle)
        count++;
    return count - pending_write[slice].size();
  endfunction

  // Acceptance cycle of the oldest read of a slice without its RD, or -1.
  function automatic longint oldest_read_waiting(input int slice);
    longint oldest = -1;
    for (int p = 0; p < port_count; p++)
      if (read_queue[slice][p].size() != 0 && (oldest < 0 || read_queue[slice][p][0].accepted < oldest))
        oldest = read_queue[slice][p][0].accepted;
    return oldest;
  endfunction

  task automatic write_command(input int slice, input logic [4:0] bank, input logic [16:0] row, input logic [6:0] column);
    issue_t issue;
    int queued = 0;
    foreach (write_table[id])
      if (write_table[id].slice == slice
          && same_line(write_table[id].bank, write_table[id].row, write_table[id].column, bank, row, column))
        queued++;
    if (queued <= pending_to_line(slice, bank, row, column))
      report_error($sformatf("WR to %s, for which no accepted write is left", line_text(slice, bank, row, column)));
    issue.cycle = cycle;
    issue.port = -1;
    issue.seq = 0;
    issue.bank = bank;
    issue.row = row;
    issue.column = column;
    pending_write[slice].push_back(issue);
    wr_commands++;
    wr_count[slice]++;
    if (wr_run[slice] == 0)
      wr_run_start[slice] = cycle;
    wr_run[slice]++;
    rd_run[slice] = 0;

    // A read that arrived just before the run, or a refresh near it, holds its RD back for other
    // reasons than the drain, so such runs are not judged.
    if (batch_watch && wr_run[slice] == int'(register_shadow[14][5:0]) + 1 && oldest_read_waiting(slice) >= 0
        && oldest_read_waiting(slice) + 20 <= wr_run_start[slice]
        && wr_run_start[slice] - last_refresh[slice] > cfg_trp + cfg_trfc + 100) begin
      report_error($sformatf("slice %0d: %0d WR commands in a row from cycle %0d while a read accepted in cycle %0d waits, drain batch %0d",
                             slice, wr_run[slice], wr_run_start[slice], oldest_read_waiting(slice), register_shadow[14][5:0]));
    end
    if (drain_measure)
      drain_cycles[slice].push_back(cycle);
  endtask

  task automatic resolve_write(input int slice, input issue_t issue, input logic [319:0] beat0, input logic [319:0] beat1);
    int       id;
    request_t w;
    id = int'(beat0[27:0]);
    if (beat0 !== beat_data(id, 1'b0) || beat1 !== beat_data(id, 1'b1)) begin
      report_error($sformatf("WR to %s carries data of no write (beat 0 word %h, beat 1 word %h)",
                             line_text(slice, issue.bank, issue.row, issue.column), beat0[31:0], beat1[31:0]));
      return;
    end
    if (!write_table.exists(id)) begin
      report_error($sformatf("data of write %0d appears on slice %0d, but that write is not outstanding", id, slice));
      return;
    end
    w = write_table[id];
    if (w.slice != slice || !same_line(w.bank, w.row, w.column, issue.bank, issue.row, issue.column))
      report_error($sformatf("write %0d from port %0d for %s was written to %s", id, w.port,
                             line_text(w.slice, w.bank, w.row, w.column),
                             line_text(slice, issue.bank, issue.row, issue.column)));

    // write order per line within a port
    foreach (write_table[other])
      if (write_table[other].port == w.port && write_table[other].seq < w.seq && write_table[other].slice == slice
          && same_line(write_table[other].bank, write_table[other].row, write_table[other].column, w.bank, w.row, w.column))
        report_error($sformatf("write %0d to %s passed older write %0d from port %0d", id,
                               line_text(slice, w.bank, w.row, w.column), other, w.port));

    // a write follows every older read of its line
    foreach (read_queue[slice][w.port][i])
      if (read_queue[slice][w.port][i].seq < w.seq
          && same_line(read_queue[slice][w.port][i].bank, read_queue[slice][w.port][i].row,
                       read_queue[slice][w.port][i].column, w.bank, w.row, w.column))
        report_error($sformatf("write %0d to %s issued before older read tag %h from port %0d", id,
                               line_text(slice, w.bank, w.row, w.column), read_queue[slice][w.port][i].tag, w.port));
    foreach (recent_read[slice][i])
      if (recent_read[slice][i].port == w.port && recent_read[slice][i].seq < w.seq
          && recent_read[slice][i].cycle > issue.cycle
          && same_line(recent_read[slice][i].bank, recent_read[slice][i].row, recent_read[slice][i].column,
                       w.bank, w.row, w.column))
        report_error($sformatf("write %0d to %s issued in cycle %0d, before the RD of an older read", id,
                               line_text(slice, w.bank, w.row, w.column), issue.cycle));

    if (age_measure && last_refresh[slice] < w.accepted - cfg_trp - cfg_trfc)
      age_samples.push_back(int'(issue.cycle - w.accepted));
    write_table.delete(id);
    data_sent.delete(id);
    writes_done++;
  endtask

  task automatic write_beat(input int slice, input logic [319:0] data);
    issue_t issue;
    if (!beat_half[slice]) begin
      first_beat[slice] = data;
      beat_half[slice] = 1'b1;
      return;
    end
    beat_half[slice] = 1'b0;
    if (pending_write[slice].size() == 0) begin
      report_error($sformatf("write data on slice %0d without a WR", slice));
      return;
    end
    issue = pending_write[slice].pop_front();
    resolve_write(slice, issue, first_beat[slice], data);
  endtask

  task automatic read_command(input int slice, input logic [4:0] bank, input logic [16:0] row, input logic [6:0] column,
                              input logic [9:0] tag, input logic [1:0] port);
    request_t r;
    issue_t   issue;
    int       older = 0;
    if (read_queue[slice][port].size() == 0) begin
      report_error($sformatf("RD to %s with tag %h port %0d, but no read from that port is outstanding",
                             line_text(slice, bank, row, column), tag, port));
      return;
    end
    r = read_queue[slice][port].pop_front();
    wr_run[slice] = 0;

    // Once the queue is at its watermark, page-open writes take the column slot after at most
    // cfg_read_batch reads. Twice the batch leaves room for a WR held by its turnaround, and runs
    // near a refresh are not judged. The watch runs with 32 entries enabled.
    if (!batch_watch || writes_queued(slice) < 32 - int'(register_shadow[13][13:8]))
      rd_run[slice] = 0;
    else
      rd_run[slice]++;
    if (rd_run[slice] > 2 * int'(register_shadow[14][13:8]) && cycle - last_refresh[slice] > cfg_trp + cfg_trfc + 100) begin
      report_error($sformatf("slice %0d: %0d RD commands in a row with %0d writes queued, read batch %0d",
                             slice, rd_run[slice], writes_queued(slice), register_shadow[14][13:8]));
      rd_run[slice] = 0;
    end

    if (r.tag != tag || !same_line(r.bank, r.row, r.column, bank, row, column))
      report_error($sformatf("RD to %s tag %h port %0d, expected the oldest read from that port: %s tag %h",
                             line_text(slice, bank, row, column), tag, port,
                             line_text(r.slice, r.bank, r.row, r.column), r.tag));

    // a read follows every older write to its line from its port
    foreach (write_table[id])
      if (write_table[id].port == int'(port) && write_table[id].seq < r.seq && write_table[id].slice == slice
          && same_line(write_table[id].bank, write_table[id].row, write_table[id].column, r.bank, r.row, r.column))
        older++;
    if (older > pending_to_line(slice, r.bank, r.row, r.column))
      report_error($sformatf("RD tag %h to %s issued before an older write to its line", tag,
                             line_text(slice, r.bank, r.row, r.column)));

    if (r.measured && miss_measure) begin
      miss_samples.push_back(int'(cycle - r.accepted));
    end else if (r.measured) begin
      if (last_act[slice][r.bank] > r.accepted)
        latency_rejected++;
      else
        latency_samples.push_back(int'(cycle - r.accepted));
    end
    if (fair_slice == slice)
      fair_ports.push_back(int'(port));

    issue.cycle = cycle;
    issue.port = int'(port);
    issue.seq = r.seq;
    issue.bank = r.bank;
    issue.row = r.row;
    issue.column = r.column;
    recent_read[slice].push_back(issue);
    while (recent_read[slice].size() != 0 && cycle - recent_read[slice][0].cycle > 64)
      void'(recent_read[slice].pop_front());
    reads_done++;
  endtask

  // Writes to a bank that a read needs, accepted and without their WR yet.
  function automatic int writes_waiting(input int slice, input logic [4:0] bank);
    int count = 0;
    foreach (write_table[id])
      if (write_table[id].slice == slice && write_table[id].bank == bank)
        count++;
    foreach (pending_write[slice][i])
      if (pending_write[slice][i].bank == bank)
        count--;
    return count;
  endfunction

  function automatic bit row_of_waiting_write(input int slice, input logic [4:0] bank, input logic [16:0] row);
    foreach (write_table[id])
      if (write_table[id].slice == slice && write_table[id].bank == bank && write_table[id].row == row)
        return 1'b1;
    return 1'b0;
  endfunction

  // A PREab is sent only once every open bank allows it, so every bank is idle tRP after it, and
  // REFab and SRE must go in that cycle. A timing field below 2 acts as 2.
  task automatic all_banks_idle_gap(input int slice, input string name);
    int expected;
    expected = (cfg_trp < 2) ? 2 : int'(cfg_trp);
    if (last_preab[slice] < 0 || cycle - last_preab[slice] != expected)
      report_error($sformatf("slice %0d: %s %0d cycles after its PREab, expected tRP (%0d)", slice, name,
                             cycle - last_preab[slice], expected));
  endtask

  task automatic row_command(input int slice, input logic [2:0] kind, input logic [4:0] bank, input logic [16:0] row);
    case (kind)
      ROW_ACT: begin
        act_count[slice]++;
        last_act[slice][bank] = cycle;
        act_log[slice].push_back('{cycle, -1, 0, bank, row, 7'd0});
        row_unused[slice][bank] = 1'b1;

        // In a drain the head read leaves alone a bank that a queued write still has to open.
        if (yield_watch && bank == yield_bank[slice] && writes_waiting(slice, bank) > 0
            && !row_of_waiting_write(slice, bank, row))
          report_error($sformatf("slice %0d: ACT to bank %0d row %0d for a read during the drain, with %0d writes to the bank waiting",
                                 slice, bank, row, writes_waiting(slice, bank)));
      end
      // A row closed before any RD or WR was opened for nothing, which is the first half of the
      // drain and the head read taking turns on one bank.
      ROW_PRE: begin
        if (row_unused[slice][bank])
          report_error($sformatf("slice %0d: PRE closes bank %0d, whose row has had no column command since its ACT",
                                 slice, bank));
        row_unused[slice][bank] = 1'b0;
      end
      ROW_PREAB: begin
        last_preab[slice] = cycle;
        last_refresh[slice] = cycle;
        row_unused[slice] = '{default: 1'b0};
        if (drain_measure)
          refresh_marks[slice].push_back(cycle);
      end
      ROW_REFAB: begin
        all_banks_idle_gap(slice, "REFab");
        refab_count[slice]++;
        last_refresh[slice] = cycle;
        if (drain_measure)
          refresh_marks[slice].push_back(cycle);
      end
      ROW_SRE: begin
        all_banks_idle_gap(slice, "SRE");
        sre_count[slice]++;
      end
      default: ;
    endcase
  endtask

  // SAMPLE EVERY CYCLE
  always @(posedge ctl_clk) begin
    if (armed) begin
      for (int p = 0; p < port_count; p++) begin
        if (fab_wdata_credit[p] === 1'b1) begin
          credits[p]++;
          if (credit_watch && clamp_cycle >= 0 && cycle > clamp_cycle + 3)
            report_error($sformatf("port %0d returns a credit %0d cycles after the clamps hold, so a beat left it for a slice without power",
                                   p, cycle - clamp_cycle));
          if (credits[p] > 8)
            report_error($sformatf("port %0d holds %0d credits for an eight-beat FIFO", p, credits[p]));
        end
        if (fab_cmd_valid[p] && fab_cmd_ready[p] === 1'b1 && !command_taken[p]) begin
          command_taken[p] = 1'b1;
          accept_command(p, command_queue[p].pop_front());
        end
        if (fab_wdata_valid[p]) begin
          if (beat_queue[p][0].beat)
            data_sent[beat_queue[p][0].id] = cycle;
          void'(beat_queue[p].pop_front());
          credits[p]--;
          beats_sent[p]++;
        end
        if (expect_not_ready && fab_cmd_ready[p] !== 1'b0)
          report_error($sformatf("fab%0d_cmd_ready is %b while the port must not take commands", p, fab_cmd_ready[p]));
        if (expect_no_credit && fab_wdata_credit[p] !== 1'b0)
          report_error($sformatf("fab%0d_wdata_credit is %b while the port must return no credit", p, fab_wdata_credit[p]));
      end

      for (int s = 0; s < slice_count; s++) begin
        if (row_valid[s])
          row_command(s, row_kind[s], row_bank[s], {dfi_address[s][26:14], dfi_address[s][5:2]});
        if (col_valid[s]) begin
          row_unused[s][col_bank[s]] = 1'b0;
          if (col_write[s])
            write_command(s, col_bank[s], checker_bank_row[s][17*col_bank[s] +: 17], col_column[s]);
          else
            read_command(s, col_bank[s], checker_bank_row[s][17*col_bank[s] +: 17], col_column[s],
                         rtag_tag[s], rtag_port[s]);
        end
        if (dfi_wrdata_en[s] == 4'hf)
          write_beat(s, dfi_wrdata[s]);
      end
    end
  end

  // PORTS AFTER CTL_RST_N
  // The constraints take the reset synchroniser's release as reaching fabN_cmd_ready and
  // fabN_wdata_credit no sooner than eight cycles later, so both must be low until then. Each
  // value is judged at the falling edge and just before the rising edge of every cycle from the
  // release to the end of cycle 8.
  int release_edges = 9;

  always @(posedge ctl_rst_n)
    release_edges = 0;

  always @(posedge ctl_clk or negedge ctl_clk) begin
    if (armed && release_edges <= 8)
      for (int p = 0; p < port_count; p++)
        if (fab_cmd_ready[p] !== 1'b0 || fab_wdata_credit[p] !== 1'b0)
          report_error($sformatf("port %0d: fab%0d_cmd_ready %b and fab%0d_wdata_credit %b in cycle %0d after ctl_rst_n was released",
                                 p, p, fab_cmd_ready[p], p, fab_wdata_credit[p], release_edges));
    if (ctl_clk && release_edges <= 8)
      release_edges++;
  end

  function automatic int reads_outstanding();
    int count = 0;
    for (int s = 0; s < slice_count; s++)
      for (int p = 0; p < port_count; p++)
        count += read_queue[s][p].size();
    return count;
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < port_count; p++)
      if (command_queue[p].size() != 0 || beat_queue[p].size() != 0 || fab_cmd_valid[p])
        return 0;
    return 1;
  endfunction

  function automatic bit traffic_idle();
    if (!ports_empty() || write_table.size() != 0 || reads_outstanding() != 0)
      return 0;
    for (int s = 0; s < slice_count; s++)
      if (pending_write[s].size() != 0 || beat_half[s])
        return 0;
    return 1;
  endfunction

  task automatic wait_traffic_done(input int limit, input string label);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge ctl_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: traffic not finished after %0d cycles (%0d writes and %0d reads outstanding, queues %0d %0d %0d %0d)",
                               label, limit, write_table.size(), reads_outstanding(),
                               command_queue[0].size() + beat_queue[0].size(), command_queue[1].size() + beat_queue[1].size(),
                               command_queue[2].size() + beat_queue[2].size(), command_queue[3].size() + beat_queue[3].size()));
        foreach (write_table[id])
          $display("  outstanding write %0d port %0d %s accepted in cycle %0d", id, write_table[id].port,
                   line_text(write_table[id].slice, write_table[id].bank, write_table[id].row, write_table[id].column),
                   write_table[id].accepted);
        return;
      end
    end
  endtask

  task automatic wait_ports_empty(input int limit, input string label);
    int waited = 0;
    while (!ports_empty()) begin
      @(posedge ctl_clk);
      waited++;
      if (waited > limit) begin
        report_error($sformatf("%s: the ports did not take every command and beat in %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // Everything in flight is lost when the ctl_clk domain is reset.
  task automatic drop_traffic();
    for (int p = 0; p < port_count; p++) begin
      command_queue[p].delete();
      beat_queue[p].delete();
      fab_cmd_valid[p] = 1'b0;
      fab_wdata_valid[p] = 1'b0;
      command_taken[p] = 1'b0;
      credits[p] = 0;
    end
    write_table.delete();
    data_sent.delete();
    for (int s = 0; s < slice_count; s++) begin
      for (int p = 0; p < port_count; p++)
        read_queue[s][p].delete();
      pending_write[s].delete();
      recent_read[s].delete();
      beat_half[s] = 1'b0;
    end
  endtask

  // AHB-LITE MANAGER
  int last_write_waits;

  // One process drives the bus, and tasks hand it their transfers.
  bit          ahb_request;
  bit          ahb_request_write;
  logic [11:0] ahb_request_address;
  logic [2:0]  ahb_request_size;
  logic [31:0] ahb_request_wdata;
  logic [31:0] ahb_reply_rdata;
  bit          ahb_reply_error;
  int          ahb_reply_waits;

  initial begin
    bit okay_wait;
    bit error_wait;
    int guard;
    ahb_request = 1'b0;
    forever begin
      wait (ahb_request);

      // address phase
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = ahb_request_write;
      ahb_hsize = ahb_request_size;
      ahb_haddr = ahb_request_address;
      @(posedge hclk);
      guard = 0;
      while (ahb_hreadyout !== 1'b1) begin
        report_error($sformatf("AHB: HREADYOUT low with no transfer in its data phase (address %h)", ahb_request_address));
        @(posedge hclk);
        if (++guard > 20)
          finish_run();
      end

      // data phase
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      ahb_haddr = 12'h0;
      ahb_hwdata = ahb_request_write ? ahb_request_wdata : 32'h0;
      ahb_reply_waits = 0;
      okay_wait = 1'b0;
      error_wait = 1'b0;
      forever begin
        @(posedge hclk);
        if (ahb_hreadyout === 1'b1)
          break;
        if (ahb_hresp === 1'b1)
          error_wait = 1'b1;
        else
          okay_wait = 1'b1;
        ahb_reply_waits++;
        if (ahb_reply_waits > 2000) begin
          report_error($sformatf("AHB: transfer to %h not finished after 2000 wait states", ahb_request_address));
          finish_run();
        end
      end
      ahb_reply_error = (ahb_hresp === 1'b1);
      ahb_reply_rdata = ahb_hrdata;
      if (ahb_reply_error && (ahb_reply_waits != 1 || !error_wait))
        report_error($sformatf("AHB: ERROR response to %h is not two cycles long (%0d wait states)",
                               ahb_request_address, ahb_reply_waits));
      if (!ahb_reply_error && error_wait)
        report_error($sformatf("AHB: HRESP high in a wait state of an OKAY response to %h", ahb_request_address));
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output int waits);
    ahb_request_write = write;
    ahb_request_address = address;
    ahb_request_size = size;
    ahb_request_wdata = wdata;
    ahb_request = 1'b1;
    wait (!ahb_request);
    rdata = ahb_reply_rdata;
    error = ahb_reply_error;
    waits = ahb_reply_waits;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit          error;
    int          waits;
    ahb_transfer(1'b1, address, 3'b010, value, rdata, error, waits);
    last_write_waits = waits;
    if (error)
      report_error($sformatf("AHB write of %h to %h got ERROR", value, address));
    if (waits != 0 && address != CONTROL_ADDRESS && !is_config_register(address))
      report_error($sformatf("AHB write to %h took %0d wait states", address, waits));
    if (is_config_register(address))
      register_shadow[address[5:2]] = value & register_mask(int'(address[5:2]));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    ahb_transfer(1'b0, address, 3'b010, 32'h0, value, error, waits);
    if (error)
      report_error($sformatf("AHB read of %h got ERROR", address));
    if (waits != 0)
      report_error($sformatf("AHB read of %h took %0d wait states", address, waits));
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register %h reads %h, expected %h", label, address, value, expected));
  endtask

  function automatic logic [31:0] status_value(input int state, input bit rail_good, input bit isolated,
                                               input bit fabric_ready, input logic [15:0] slices);
    return {8'h0, slices, fabric_ready, isolated, rail_good, 3'(state), 1'b0, 1'b0};
  endfunction

  // busy and loaded are left out
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_FFFC;

  task automatic status_check(input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] value;
    register_read(STATUS_ADDRESS, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", label, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input int polls, input string label);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      register_read(STATUS_ADDRESS, value);
      if ((value & mask) === (expected & mask))
        return;
    end
    report_error($sformatf("%s: STATUS still %h after %0d reads, waiting for %h under mask %h",
                           label, value, polls, expected, mask));
  endtask

  task automatic wait_not_busy(input string label);
    wait_status(32'h0, 32'h1, 400, label);
  endtask

  // SEQUENCES
  task automatic apply_resets();
    ctl_rst_n = 1'b0;
    hresetn = 1'b0;
    armed = 1'b0;
    checker_enable = 1'b0;
    expect_quiet = 1'b0;
    expect_not_ready = 1'b0;
    expect_no_credit = 1'b0;
    reset_register_shadow();
    apply_working_copy();
    repeat (8) @(posedge ctl_clk);

    // judge outputs only once both resets have acted
    #0.2;
    armed = 1'b1;
    checker_enable = 1'b1;
    expect_quiet = 1'b1;
    expect_not_ready = 1'b1;
    expect_no_credit = 1'b1;
    repeat (4) @(posedge ctl_clk);

    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(posedge ctl_clk);
    #0.45;
    ctl_rst_n = 1'b1;
    expect_no_credit = 1'b0;
  endtask

  task automatic load_configuration();
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    wait_not_busy("LOAD");
    apply_working_copy();
    status_check(32'h2, 32'h3, "STATUS after LOAD");
  endtask

  // START is ignored outside HALTED, so wait for it first.
  task automatic start_slices();
    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0), 32'h0000_001D, 400, "waiting for HALTED before START");
    register_write(CONTROL_ADDRESS, CONTROL_START);
    expect_quiet = 1'b0;
    expect_not_ready = 1'b0;
  endtask

  // STATUS is read in every hclk cycle, with the reads pipelined. A slice that starts shows 1 until
  // it runs and never falls back from 2 to 1. A state held for a single cycle shows only when the
  // STATUS word happens to be taken in that cycle, so the reads go on for 32 hclk cycles after every
  // slice first shows 2, which covers the tRP that follows the PREab of the start.
  task automatic wait_running(input string label, input bit check_credits = 1);
    logic [31:0] expected;
    logic [31:0] value;
    logic [1:0]  slice_state;
    logic [1:0]  seen [8];
    bit          done;
    int          cycles;
    int          after;

    expected = status_value(STATE_RUNNING, 1, 0, 1, 16'hAAAA);
    seen = '{default: 2'd0};
    done = 1'b0;
    cycles = 0;
    after = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = STATUS_ADDRESS;
    @(posedge hclk);
    while (after < 32 && cycles < 2000) begin
      @(posedge hclk);
      cycles++;
      if (done)
        after++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        report_error($sformatf("%s: STATUS read with HREADYOUT %b HRESP %b", label, ahb_hreadyout, ahb_hresp));
      value = ahb_hrdata;
      for (int s = 0; s < slice_count; s++) begin
        slice_state = value[8 + 2 * s +: 2];
        if (seen[s] == 2'd2 && slice_state == 2'd1)
          report_error($sformatf("%s: slice %0d state back to starting after running (STATUS %h)", label, s, value));
        if (slice_state != 2'd0 && slice_state != 2'd3)
          seen[s] = slice_state;
      end
      if ((value & STATUS_MASK) === (expected & STATUS_MASK))
        done = 1'b1;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'h0;
    @(posedge hclk);
    if ((value & STATUS_MASK) !== (expected & STATUS_MASK))
      report_error($sformatf("%s: STATUS %h after %0d hclk cycles, waiting for %h under mask %h",
                             label, value, cycles, expected, STATUS_MASK));
    for (int p = 0; p < 4 && check_credits; p++)
      if (credits[p] != 8)
        report_error($sformatf("%s: port %0d returned %0d credits, expected 8", label, p, credits[p]));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ctl_clk);
  endtask

  task automatic wait_rail_request(input logic level, input int limit, input string label);
    int waited = 0;
    while (pwr_rail_req !== level) begin
      @(posedge ctl_clk);
      if (++waited > limit) begin
        report_error($sformatf("%s: pwr_rail_req not %b after %0d cycles", label, level, limit));
        return;
      end
    end
  endtask

  task automatic wait_rail_good(input logic level);
    while (pwr_rail_good !== level)
      @(posedge ctl_clk);
  endtask

  // The fabric may take commands until the sequencer has seen the request.
  task automatic wait_power_down_seen(input string label);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      register_read(STATUS_ADDRESS, value);
      if (value[4:2] >= 3'(STATE_DRAIN)) begin
        expect_not_ready = 1'b1;
        return;
      end
    end
    report_error($sformatf("%s: sequencer still in state %0d after POWER_DOWN", label, value[4:2]));
  endtask

  task automatic power_down(input string label);
    note({label, ": POWER_DOWN"});
    register_write(CONTROL_ADDRESS, CONTROL_POWER_DOWN);
    wait_power_down_seen(label);
    finish_power_down(label);
  endtask

  task automatic finish_power_down(input string label);
    wait_rail_request(1'b0, 6000, label);
    note({label, ": rail request dropped"});
    if (write_table.size() != 0)
      report_error($sformatf("%s: rail request dropped with %0d accepted writes not on the DFI", label, write_table.size()));
    for (int s = 0; s < slice_count; s++)
      if (!dram_in_self_refresh[s])
        report_error($sformatf("%s: rail request dropped with subchannel %0d out of self-refresh", label, s));
    wait_rail_good(1'b0);
    wait_cycles(40);
    status_check(status_value(STATE_OFF, 0, 1, 0, 16'h0), STATUS_MASK, {label, ": STATUS when off"});
    if (pwr_sr_hold !== 8'hFF)
      report_error($sformatf("%s: pwr_sr_hold is %b while the slices are off", label, pwr_sr_hold));
  endtask

  // SLICE_RESET alone lasts 16 cycles after the rail is good, and the ports stay not ready through it.
  task automatic release_ready_after_rail();
    fork
      begin
        wait_rail_good(1'b1);
        wait_cycles(16);
        expect_not_ready = 1'b0;
      end
    join_none
  endtask

  task automatic power_up(input string label);
    note({label, ": POWER_UP"});
    register_write(CONTROL_ADDRESS, CONTROL_POWER_UP);
    release_ready_after_rail();
    wait_running(label, 0);
    if (pwr_sr_hold !== 8'h00)
      report_error($sformatf("%s: pwr_sr_hold is %b with every slice running", label, pwr_sr_hold));
  endtask

  task automatic random_traffic(input int per_port, input int write_percent, input int slices, input int banks,
                                input int rows, input int columns);
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < per_port; i++) begin
        int slice = $urandom_range(slices - 1);
        int bank = $urandom_range(banks - 1) * 5 % 32;
        int row = 300 + $urandom_range(rows - 1);
        int column = $urandom_range(columns - 1) * 3;
        if ($urandom_range(99) < write_percent)
          void'(queue_write(p, slice, bank, row, column));
        else
          void'(queue_read(p, slice, bank, row, column));
      end
  endtask

  task automatic set_idle(input int command_percent, input int data_percent);
    for (int p = 0; p < port_count; p++) begin
      command_idle_percent[p] = command_percent;
      data_idle_percent[p] = data_percent;
    end
  endtask

  // TESTS
  task automatic program_slow_timing();
    register_write(TIMING0_ADDRESS, {2'b0, 6'd42, 2'b0, 6'd28, 2'b0, 6'd14, 2'b0, 6'd13});
    register_write(TIMING4_ADDRESS, {6'b0, 10'd328, 4'b0, 12'd700});
    register_write(TIMING5_ADDRESS, {4'b0, 4'd12, 4'b0, 4'd10, 6'b0, 10'd340});
    register_write(QUEUE_ADDRESS, 32'h0008_0400);
  endtask

  task automatic wait_refresh_quiet();
    bit busy = 1'b1;
    while (busy) begin
      busy = 1'b0;
      for (int s = 0; s < slice_count; s++)
        if (last_refresh[s] >= 0 && cycle - last_refresh[s] < cfg_trp + cfg_trfc + 8)
          busy = 1'b1;
      if (busy)
        @(posedge ctl_clk);
    end
  endtask

  task automatic wait_wr_quiet(input int quiet, input int limit, input string label);
    longint seen = wr_commands;
    int     still = 0;
    int     waited = 0;
    while (still < quiet) begin
      @(posedge ctl_clk);
      still = (wr_commands == seen) ? still + 1 : 0;
      seen = wr_commands;
      if (++waited > limit) begin
        report_error($sformatf("%s: WR commands still issuing after %0d cycles", label, limit));
        return;
      end
    end
  endtask

  task automatic wait_credits_home(input int limit, input string label);
    int waited = 0;
    while (credits[0] != 8 || credits[1] != 8 || credits[2] != 8 || credits[3] != 8) begin
      @(posedge ctl_clk);
      if (++waited > limit) begin
        report_error($sformatf("%s: write data still in the ports after %0d cycles", label, limit));
        return;
      end
    end
  endtask

  // DRAIN RATE
  // Each slice's WR commands of the drain are in drain_cycles. A refresh inside the drain splits
  // it, and the longest part is measured.
  task automatic measure_drain(input int expected, input string label, output real slowest,
                               output longint earliest, output longint latest);
    slowest = 1.0e9;
    earliest = -1;
    latest = 0;
    for (int s = 0; s < slice_count; s++) begin
      int     count;
      int     segment;
      int     best_count;
      longint best_first;
      longint best_last;
      real    gbps;
      count = drain_cycles[s].size();
      best_count = 0;
      best_first = 0;
      best_last = 0;
      segment = 0;
      for (int i = 1; i <= count; i++) begin
        bit split = (i == count);
        if (!split)
          foreach (refresh_marks[s][m])
            if (refresh_marks[s][m] > drain_cycles[s][i-1] && refresh_marks[s][m] < drain_cycles[s][i])
              split = 1'b1;
        if (split) begin
          if (i - segment > best_count) begin
            best_count = i - segment;
            best_first = drain_cycles[s][segment];
            best_last = drain_cycles[s][i-1];
          end
          segment = i;
        end
      end
      if (count != expected)
        report_error($sformatf("%s: slice %0d issued %0d WR commands in its drain, expected %0d", label, s, count, expected));
      if (best_count < 2) begin
        report_error($sformatf("%s: slice %0d has no drain to measure", label, s));
        slowest = 0.0;
        continue;
      end
      gbps = 64.0 * (best_count - 1) / ((best_last - best_first) * period_ns);
      $display("%s: slice %0d drained %0d writes in %0d cycles (%0d measured), %.2f GB/s",
               label, s, count, drain_cycles[s][count-1] - drain_cycles[s][0] + 1, best_count, gbps);
      if (gbps < slowest)
        slowest = gbps;
      if (earliest < 0 || drain_cycles[s][0] < earliest)
        earliest = drain_cycles[s][0];
      if (drain_cycles[s][count-1] > latest)
        latest = drain_cycles[s][count-1];
    end
  endtask

  task automatic test_workload();
    localparam int MARGIN = 1;
    localparam int SAFE_FILL = 32 - MARGIN - 2;
    int     sent [8];
    int     watermark [8];
    longint act_before [8];
    longint wr_before;
    int     fill;
    int     depth;
    bit     waiting;
    real    slowest;
    longint earliest;
    longint latest;

    // The depth is found at run time, so the fill does not depend on WQ_DEPTH. The age limit is the
    // largest, because the slow part of the fill would otherwise age the first writes into a drain.
    apply_resets();
    register_write(QUEUE_ADDRESS, {8'd0, 8'd255, 2'b0, 6'(MARGIN), 6'b0, 2'd3});
    load_configuration();
    start_slices();
    wait_running("workload start");

    // FILL BELOW ANY WATERMARK
    for (int s = 0; s < slice_count; s++) begin
      sent[s] = 0;
      watermark[s] = 0;
      act_before[s] = act_count[s];
    end
    for (int i = 0; i < SAFE_FILL; i++)
      for (int s = 0; s < slice_count; s++) begin
        void'(queue_write(s / 2, s, bank_in_group_order(sent[s]), 4096 + sent[s], $urandom_range(127)));
        sent[s]++;
      end
    wr_before = wr_commands;
    wait_ports_empty(2000, "workload fill");
    wait_credits_home(200, "workload fill");
    wait_cycles(30);
    if (wr_commands != wr_before)
      report_error($sformatf("workload: %0d WR commands with %0d writes in each slice, below any watermark",
                             wr_commands - wr_before, SAFE_FILL));

    // ONE WRITE A SLICE UNTIL ITS WATERMARK DRAIN STARTS
    waiting = 1'b1;
    for (int step = 0; step < 40 && waiting; step++) begin
      for (int s = 0; s < slice_count; s++)
        if (watermark[s] == 0) begin
          void'(queue_write(s / 2, s, bank_in_group_order(sent[s]), 4096 + sent[s], $urandom_range(127)));
          sent[s]++;
        end
      wait_ports_empty(200, "workload watermark search");
      wait_credits_home(200, "workload watermark search");
      wait_cycles(16);
      wait_refresh_quiet();
      waiting = 1'b0;
      for (int s = 0; s < slice_count; s++) begin
        if (watermark[s] == 0 && act_count[s] != act_before[s])
          watermark[s] = sent[s];
        if (watermark[s] == 0)
          waiting = 1'b1;
      end
    end
    depth = watermark[0] + MARGIN;
    $display("workload: slice 0 starts its watermark drain at %0d writes, so %0d entries are enabled",
             watermark[0], depth);
    for (int s = 1; s < 8; s++)
      if (watermark[s] != watermark[0])
        report_error($sformatf("workload: slice %0d reached its watermark at %0d writes, slice 0 at %0d",
                               s, watermark[s], watermark[0]));
    if (depth < 32 || depth > 64 || depth % 16 != 0)
      report_error($sformatf("workload: %0d enabled entries at size_mode 3, expected 32, 48 or 64", depth));

    // REFILL TO ONE BELOW THE WATERMARK
    // The watermark drain stops at half the enabled size, and the bench tops every slice up again.
    wait_wr_quiet(40, 2000, "workload watermark drain");
    fill = watermark[0] - 1;
    for (int s = 0; s < slice_count; s++) begin
      int left;
      left = 0;
      foreach (write_table[id])
        if (write_table[id].slice == s)
          left++;
      for (int i = left; i < fill; i++) begin
        void'(queue_write(s / 2, s, bank_in_group_order(sent[s]), 4096 + sent[s], $urandom_range(127)));
        sent[s]++;
      end
    end
    wr_before = wr_commands;
    wait_ports_empty(2000, "workload refill");
    wait_credits_home(200, "workload refill");
    wait_cycles(30);
    if (wr_commands != wr_before)
      report_error($sformatf("workload: %0d WR commands during the refill, below the watermark", wr_commands - wr_before));
    if (write_table.size() != 8 * fill)
      report_error($sformatf("workload: %0d writes accepted, expected %0d", write_table.size(), 8 * fill));

    // DRAIN FOR SELF-REFRESH
    drain_measure = 1'b1;
    power_down("workload");
    drain_measure = 1'b0;

    measure_drain(fill, "workload", slowest, earliest, latest);
    $display("FIGURE drain_gbps %.2f", slowest);
    $display("FIGURE drain_start_ns %.1f", (earliest + 0.5) * period_ns);
    $display("FIGURE drain_end_ns %.1f", (latest + 1.5) * period_ns);
    if (slowest < 25.6 - 1.0e-6)
      report_error($sformatf("workload: slowest slice drains at %.2f GB/s, below 25.6", slowest));
  endtask

  // A port moves one transfer a cycle, a read or one beat, so reads count with the beats. The slowest
  // port's beat rate is returned.
  task automatic measure_transfers(input int cycles, input bit with_reads, input string label, output real slowest);
    longint first_beats [4];
    longint first_reads [4];
    for (int p = 0; p < port_count; p++) begin
      first_beats[p] = beats_sent[p];
      first_reads[p] = reads_sent[p];
    end
    wait_cycles(cycles);
    slowest = 1.0e9;
    for (int p = 0; p < port_count; p++) begin
      longint beats;
      longint reads;
      real    beat_rate;
      real    transfer_rate;
      beats = beats_sent[p] - first_beats[p];
      reads = reads_sent[p] - first_reads[p];
      beat_rate = beats / real'(cycles);
      transfer_rate = (beats + reads) / real'(cycles);
      if (beat_rate < slowest)
        slowest = beat_rate;
      $display("stream: port %0d carries %.3f beats and %.3f transfers a cycle over %0d cycles (%0d reads), %s",
               p, beat_rate, transfer_rate, cycles, reads, label);
      if (beat_queue[p].size() == 0)
        report_error($sformatf("stream: the bench ran out of beats on port %0d", p));
      if (with_reads && reads == 0)
        report_error($sformatf("stream: port %0d took no read in the window %s", p, label));
      if (!with_reads && reads != 0)
        report_error($sformatf("stream: port %0d took %0d reads in the window %s", p, reads, label));
      if (with_reads && transfer_rate < 0.98)
        report_error($sformatf("stream: port %0d below one transfer a cycle, %s", p, label));
    end
  endtask

  // Port p streams page-miss writes to slices 2p and 2p+1 in turn, each slice's banks in bank group
  // order and a new row for every write, so each slice takes half its drain rate. The feed keeps
  // every command FIFO full and the driver sends a beat for every credit.
  bit stream_feed = 1'b0;
  bit stream_reads = 1'b0;                // a read to slice 2p+1 after every eighth write

  task automatic feed_stream();
    int written [4] = '{default: 0};
    while (stream_feed) begin
      for (int p = 0; p < port_count; p++)
        while (command_queue[p].size() < 16) begin
          int slice = 2 * p + written[p] % 2;
          int index = written[p] / 2;
          void'(queue_write(p, slice, bank_in_group_order(index), 8192 + index % 4096, $urandom_range(127)));
          written[p]++;
          if (stream_reads && written[p] % 8 == 0)
            void'(queue_read(p, 2 * p + 1, (written[p] / 8 % 4) * 9, 600 + p, $urandom_range(127)));
        end
      @(posedge ctl_clk);
    end
  endtask

  task automatic test_stream();
    localparam int SETTLE = 64;
    longint refresh_end;
    longint refab_before [8];
    real    slowest;

    apply_resets();
    load_configuration();
    start_slices();
    wait_running("stream start");
    set_idle(0, 0);
    stream_feed = 1'b1;
    fork
      feed_stream();
    join_none

    // Each slice's first refresh stops its drain and fills its queue. The window opens SETTLE cycles
    // after the last of them ends, once the restarted drains free entries again.
    refresh_end = -1;
    while (refresh_end < 0 || cycle < refresh_end + SETTLE) begin
      @(posedge ctl_clk);
      refresh_end = 0;
      for (int s = 0; s < slice_count; s++)
        if (refab_count[s] == 0)
          refresh_end = -1;
        else if (refresh_end >= 0 && last_refresh[s] + cfg_trfc > refresh_end)
          refresh_end = last_refresh[s] + cfg_trfc;
    end
    for (int s = 0; s < slice_count; s++)
      refab_before[s] = refab_count[s];
    note($sformatf("stream: the first refresh of every slice has ended by cycle %0d", refresh_end));
    measure_transfers(1600, 1'b0, "writes only", slowest);
    $display("FIGURE stream_beats_per_cycle %.4f", slowest);
    if (slowest < 1.0)
      report_error($sformatf("stream: the slowest port carries %.4f beats a cycle, below one", slowest));

    // Reads between the writes take transfers from the beats, so the transfers are counted.
    stream_reads = 1'b1;
    wait_cycles(100);
    measure_transfers(256, 1'b1, "with reads", slowest);
    for (int s = 0; s < slice_count; s++)
      if (refab_count[s] != refab_before[s])
        report_error($sformatf("stream: slice %0d refreshed inside the windows", s));
    stream_feed = 1'b0;
    wait_traffic_done(5000, "stream");
  endtask

  task automatic test_latency();
    int worst;
    int best;

    apply_resets();
    start_slices();
    wait_running("latency start");

    for (int i = 0; i < 16; i++) begin
      int slice = i % 8;
      int port = (i * 3) % 4;
      int bank = $urandom_range(31);
      int row = 100 + $urandom_range(5000);
      void'(queue_read(port, slice, bank, row, 1));
      wait_traffic_done(600, "latency: read that opens the row");
      wait_cycles(24);
      void'(queue_read(port, slice, bank, row, 2, 1));
      wait_traffic_done(600, "latency: page-hit read");
    end

    // A READ THAT FINDS ANOTHER ROW OPEN
    // It waits for PRE, tRP, ACT and tRCD. Every bank of the list is used on two slices.
    miss_measure = 1'b1;
    for (int i = 0; i < 16; i++) begin
      int slice = i % 8;
      int port = (i * 3 + 1) % 4;
      int bank = (8 * slice + 22 + 16 * (i / 8)) % 32;
      int row = 6000 + $urandom_range(5000);
      void'(queue_read(port, slice, bank, row, 5));
      wait_traffic_done(600, "latency: read that opens the row");
      wait_cycles(40);
      void'(queue_read(port, slice, bank, row + 1, 6, 1));
      wait_traffic_done(600, "latency: read to another row");
    end
    miss_measure = 1'b0;
    worst = 0;
    foreach (miss_samples[i])
      if (miss_samples[i] > worst)
        worst = miss_samples[i];
    $display("latency: %0d reads to another row took up to %0d cycles", miss_samples.size(), worst);
    if (miss_samples.size() != 16)
      report_error($sformatf("latency: %0d reads to another row measured, expected 16", miss_samples.size()));
    if (worst > 8 + cfg_trp + cfg_trcd + 4)
      report_error($sformatf("latency: a read to another row took %0d cycles, more than 8 + tRP + tRCD + 4", worst));

    worst = 0;
    best = 1000;
    foreach (latency_samples[i]) begin
      if (latency_samples[i] > worst)
        worst = latency_samples[i];
      if (latency_samples[i] < best)
        best = latency_samples[i];
    end
    $display("latency: %0d page-hit reads took %0d to %0d cycles from command transfer to RD (%0d found the row closed)",
             latency_samples.size(), best, worst, latency_rejected);
    if (latency_samples.size() < 8)
      report_error($sformatf("latency: only %0d page-hit reads measured", latency_samples.size()));
    if (worst > 8)
      report_error($sformatf("latency: page-hit read took %0d cycles, more than 8", worst));

    reused_entry_order();
    late_hits_then_misses();
  endtask

  // Every bank of every slice gets a page hit long after its ACT and then a read to another row,
  // so its PRE waits for tRTP after the RD. The slices then enter self-refresh with every bank open.
  task automatic late_hits_then_misses();
    for (int b = 0; b < 32; b++)
      for (int s = 0; s < slice_count; s++)
        void'(queue_read(s % 4, s, b, 40000 + b, 1));
    wait_traffic_done(3000, "latency: a row opened in every bank");
    for (int b = 0; b < 32; b++)
      for (int s = 0; s < slice_count; s++) begin
        void'(queue_read(s % 4, s, b, 40000 + b, 2));
        void'(queue_read(s % 4, s, b, 41000 + b, 3));
      end
    wait_traffic_done(4000, "latency: a page hit and a miss in every bank");
    power_down("latency: every bank open");
    power_up("latency: every bank open");
  endtask

  // Writes to one line keep their order when the younger ones take entries below the older one.
  // Each slice queues 21 page-miss writes into entries 0 to 20, a read opens the row of entries 1
  // to 3, and three more writes to the line of entry 20 then take those entries.
  task automatic reused_entry_order();
    longint done_before;

    register_write(QUEUE_ADDRESS, {8'd0, 8'd64, 2'b0, 6'd4, 6'b0, 2'd3});
    load_configuration();
    for (int s = 0; s < slice_count; s++)
      for (int e = 0; e < 21; e++)
        if (e >= 1 && e <= 3)
          void'(queue_write(s % 4, s, 8, 20001, e));
        else if (e == 20)
          void'(queue_write(s % 4, s, 9, 20002, 20));
        else
          void'(queue_write(s % 4, s, 16 + e % 4, 20003, e));
    wait_ports_empty(600, "latency: writes into entries 0 to 20");
    wait_credits_home(200, "latency: writes into entries 0 to 20");
    wait_cycles(20);

    done_before = writes_done;
    for (int s = 0; s < slice_count; s++)
      void'(queue_read(s % 4, s, 8, 20001, 100));
    for (int i = 0; i < 400 && writes_done < done_before + 24; i++)
      wait_cycles(1);
    if (writes_done != done_before + 24)
      report_error($sformatf("latency: %0d of 24 writes to the opened row issued", writes_done - done_before));
    wait_cycles(10);

    for (int s = 0; s < slice_count; s++)
      for (int i = 0; i < 3; i++)
        void'(queue_write(s % 4, s, 9, 20002, 20));
    wait_ports_empty(200, "latency: writes into reused entries");
    wait_credits_home(200, "latency: writes into reused entries");
    wait_cycles(20);
    for (int s = 0; s < slice_count; s++)
      void'(queue_read(s % 4, s, 9, 20002, 101));
    wait_cycles(200);

    // the other rows are opened by reads, so every write drains
    for (int s = 0; s < slice_count; s++)
      for (int b = 16; b < 20; b++)
        void'(queue_read(s % 4, s, b, 20003, 110));
    wait_traffic_done(1500, "latency: writes to one line from reused entries");
  endtask

  task automatic test_power();
    int         half_id;
    int         early_id;

    apply_resets();
    register_write(QUEUE_ADDRESS, 32'h0008_0401);
    load_configuration();
    start_slices();
    wait_running("power start");

    // traffic still in the slices when the power-down starts
    for (int p = 0; p < port_count; p++)
      for (int i = 0; i < 8; i++) begin
        void'(queue_write(p, (2 * p + i) % 8, bank_in_group_order(i + 8 * p), 3000 + i, 5 * i));
        if (i % 3 == 0)
          void'(queue_read(p, (p + i) % 8, 7, 200 + p, i));
      end
    wait_ports_empty(1000, "power: traffic");

    // one write short of beat 1, and one line of data ahead of its command
    half_id = queue_write(0, 5, 3, 777, 9, 1, 1);
    early_id = queue_write(1, 5, 7, 778, 10, 0, 2);
    wait_ports_empty(200, "power: partial writes");
    wait_cycles(4);

    note("power: POWER_DOWN with a write short of beat 1");
    register_write(CONTROL_ADDRESS, CONTROL_POWER_DOWN);
    wait_power_down_seen("power");
    void'(queue_read(2, 3, 1, 55, 4));
    wait_cycles(300);
    if (pwr_rail_req !== 1'b1)
      report_error("power: rail request dropped while an accepted write still lacks beat 1");
    status_check(status_value(STATE_DRAIN, 1, 0, 0, 16'hAAAA), STATUS_MASK,
                 "power: STATUS while a write lacks beat 1");

    note("power: beat 1 sent");
    queue_beat(0, half_id, 1'b1);
    finish_power_down("power");
    if (credits[0] != 8 || credits[1] != 6)
      report_error($sformatf("power: ports 0 and 1 hold %0d and %0d credits when off, expected 8 and 6",
                             credits[0], credits[1]));
    wait_cycles(200);

    power_up("power up");
    queue_held_command(1, early_id);
    for (int i = 0; i < 64; i++)
      void'(queue_write(i % 4, 5, bank_in_group_order(i), 2000 + i, i));
    wait_traffic_done(8000, "power: 64 writes after power-up");
    wait_cycles(20);
    for (int p = 0; p < port_count; p++)
      if (credits[p] != 8)
        report_error($sformatf("power: port %0d holds %0d credits after the traffic, expected 8", p, credits[p]));
    status_check(status_value(STATE_RUNNING, 1, 0, 1, 16'hAAAA), STATUS_MASK, "power: STATUS after power-up");

    power_down_with_reads();
    rail_loss();
    for (int shift = 0; shift < 2; shift++)
      rail_loss_under_writes(shift);
    restart_at_shortest_timing();
    restarts_against_status();
  endtask

  // A slice that starts shows 1 in STATUS until it runs, and 2 from then on. STATUS crosses as one
  // word every few cycles, so a state held for a single cycle shows only at some phases of that
  // sampling. The start is repeated at tXS 4 to 13, which moves it one cycle at a time against the
  // sampling, with tRP at its default so that the state after the PREab lasts for several samples.
  task automatic restarts_against_status();
    for (int txs = 4; txs < 14; txs++) begin
      power_down($sformatf("power: before a restart at tXS %0d", txs));
      register_write(TIMING0_ADDRESS, register_reset(4));
      register_write(TIMING4_ADDRESS, register_reset(8));
      register_write(TIMING5_ADDRESS, {4'b0, 4'd10, 4'b0, 4'd8, 6'b0, 10'(txs)});
      load_configuration();

      // The checker holds the start's PREab to the last REFab by the tRFC now loaded, while that
      // REFab went at tRFC 2, so the first start waits out the default tRFC.
      if (txs == 4)
        wait_cycles(int'(cfg_trfc));
      power_up($sformatf("power: restart at tXS %0d", txs));
    end
  endtask

  // A power-up at tXS, tRP, tRFC and tREFI of 2 runs the start sequence in about 20 cycles and
  // asks for a refresh at once, so the REFab finds the bank table just out of reset. It is done at
  // tXS 2 and 3, which puts the start sequence on either phase of hclk for the STATUS stream.
  task automatic restart_at_shortest_timing();
    longint refab_before [8];

    for (int txs = 2; txs < 4; txs++) begin
      power_down($sformatf("power: before a restart at tXS %0d", txs));
      register_write(TIMING0_ADDRESS, {2'b0, 6'd28, 2'b0, 6'd26, 2'b0, 6'd2, 2'b0, 6'd11});
      register_write(TIMING4_ADDRESS, {6'b0, 10'd2, 4'b0, 12'd2});
      register_write(TIMING5_ADDRESS, {4'b0, 4'd10, 4'b0, 4'd8, 6'b0, 10'(txs)});
      load_configuration();
      for (int s = 0; s < slice_count; s++)
        refab_before[s] = refab_count[s];
      power_up($sformatf("power: restart at tXS %0d", txs));
      wait_cycles(60);
      for (int s = 0; s < slice_count; s++)
        if (refab_count[s] == refab_before[s])
          report_error($sformatf("power: slice %0d sent no REFab at tREFI 2 after the restart at tXS %0d", s, txs));
    end
  endtask

  // Every slice holds page-miss writes, six of them to bank 3K of slice K, when reads to other rows
  // of that bank arrive just ahead of POWER_DOWN. Bank 3K is open for some read when the drain
  // starts, and the drain must open the writes' rows before any further read row.
  task automatic power_down_with_reads();
    register_write(QUEUE_ADDRESS, {8'd0, 8'd64, 2'b0, 6'd4, 6'b0, 2'd3});
    load_configuration();

    // SIXTEEN WRITES ELSEWHERE, THEN SIX TO THE SHARED BANK
    for (int s = 0; s < slice_count; s++) begin
      yield_bank[s] = 5'(3 * s);
      for (int i = 0; i < 16; i++)
        void'(queue_write(s % 4, s, (3 * s + 1 + i) % 32, 30000 + i, i));
      for (int i = 0; i < 6; i++)
        void'(queue_write(s % 4, s, 3 * s, 31000 + i, 40 + i));
    end
    wait_ports_empty(600, "power: writes before the drain");
    wait_credits_home(200, "power: writes before the drain");
    wait_cycles(20);

    note("power: reads to the shared bank, then POWER_DOWN");
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < slice_count; s++)
        void'(queue_read(s % 4, s, 3 * s, 32000 + i, 60 + i));
    wait_ports_empty(100, "power: reads before the drain");
    register_write(CONTROL_ADDRESS, CONTROL_POWER_DOWN);
    wait_power_down_seen("power with reads");

    // Self-refresh is asked once the top has been idle for a few cycles, so the watch starts later.
    fork
      begin
        wait_cycles(24);
        yield_watch = 1'b1;
      end
    join_none
    finish_power_down("power with reads");
    yield_watch = 1'b0;

    power_up("power up after reads");
    wait_traffic_done(3000, "power: reads after power-up");
  endtask

  // VDD_SW fails under a read stream. The clamps must hold the DFI idle, the sequencer goes back to
  // RAIL_WAIT, and once the rail is good again the slices wait halted for START.
  task automatic rail_loss();
    longint reads_before;

    note("power: read stream on every slice, then the rail fails");
    reads_before = reads_done;
    for (int i = 0; i < 12; i++)
      for (int s = 0; s < slice_count; s++)
        void'(queue_read(s % 4, s, (i % 2) ? 7 : 2, 900 + s, i));
    while (reads_done < reads_before + 40)
      @(posedge ctl_clk);
    if (!ports_empty())
      report_error("power: reads still wait in the fabric ports when the rail fails");
    #0.4;
    rail_fault = 1'b1;
    checker_enable = 1'b0;
    note("power: pwr_rail_good falls");

    // reads still in the slices are lost with them
    wait_cycles(4);
    expect_quiet = 1'b1;
    note($sformatf("power: %0d reads lost in the slices", reads_outstanding()));
    for (int s = 0; s < slice_count; s++)
      for (int p = 0; p < port_count; p++)
        read_queue[s][p].delete();
    wait_cycles(4);
    expect_not_ready = 1'b1;
    wait_cycles(60);
    if (pwr_rail_req !== 1'b1)
      report_error($sformatf("power: pwr_rail_req is %b after the rail failed", pwr_rail_req));
    status_check(status_value(STATE_RAIL_WAIT, 0, 1, 0, 16'h0), STATUS_MASK, "power: STATUS with the rail lost");

    // RAIL BACK
    rail_fault = 1'b0;
    note("power: pwr_rail_good back");
    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK, 400, "power: halted after the rail returned");
    checker_enable = 1'b1;
    wait_cycles(150);
    status_check(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK, "power: still halted without START");
    start_slices();
    wait_running("power: running after the rail returned");
    random_traffic(16, 50, 8, 8, 4, 8);
    wait_traffic_done(4000, "power: traffic after the rail returned");
  endtask

  // VDD_SW fails while all four ports stream writes to slice 2, which still has credits. A write
  // granted once the clamps hold would leave its port and be lost on the way, so it must wait
  // there and reach the DFI after START. A write takes the crossbar for two cycles, so the fall
  // is made once on each cycle parity of the stream.
  task automatic rail_loss_under_writes(input int shift);
    int     ids [4][$];
    int     credits_before [4];
    longint sent_before [4];
    longint left [4];
    int     lost = 0;

    note($sformatf("power: writes from every port to slice 2, then the rail fails (shift %0d)", shift));
    register_write(QUEUE_ADDRESS, {8'd0, 8'd8, 2'b0, 6'd4, 6'b0, 2'd3});
    load_configuration();
    for (int p = 0; p < port_count; p++) begin
      credits_before[p] = credits[p];
      sent_before[p] = beats_sent[p];
      for (int i = 0; i < 12; i++)
        ids[p].push_back(queue_write(p, 2, bank_in_group_order(8 * p + i), 10000 + 16 * p + i, i));
    end
    while (beats_sent[0] < sent_before[0] + 4)
      @(posedge ctl_clk);
    wait_cycles(24 + shift);
    #0.4;
    credit_watch = 1'b1;
    clamp_cycle = -1;
    rail_fault = 1'b1;
    checker_enable = 1'b0;
    wait_cycles(4);
    expect_quiet = 1'b1;
    wait_cycles(4);
    expect_not_ready = 1'b1;
    wait_cycles(60);
    credit_watch = 1'b0;

    // Writes that left a port are lost with the slice, and the rest wait in the ports. The beats
    // that left are counted by their credits before the rail returns, because the slice takes
    // writes again as soon as it is out of reset, halted.
    for (int p = 0; p < port_count; p++)
      left[p] = credits[p] - credits_before[p] + beats_sent[p] - sent_before[p];
    rail_fault = 1'b0;
    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK, 400, "power: halted after the rail returned");
    checker_enable = 1'b1;
    for (int p = 0; p < port_count; p++) begin
      foreach (ids[p][i])
        if (2 * (i + 1) <= left[p] && write_table.exists(ids[p][i])) begin
          write_table.delete(ids[p][i]);
          lost++;
        end
    end
    pending_write[2].delete();
    beat_half[2] = 1'b0;
    note($sformatf("power: %0d writes lost in slice 2", lost));
    start_slices();
    wait_running("power: running after the rail failed under writes", 0);
    wait_traffic_done(4000, "power: writes held in the ports across the rail loss");
  endtask

  // The reset is asserted between edges. Command ready and credits fall with it, and the DFI is
  // judged from three cycles on, when the slices are held in reset.
  task automatic ctl_reset_pulse(input string label);
    @(posedge ctl_clk);
    #0.3;
    note({label, ": ctl_rst_n asserted"});
    ctl_rst_n = 1'b0;
    checker_enable = 1'b0;
    expect_not_ready = 1'b1;
    expect_no_credit = 1'b1;
    drop_traffic();
    wait_cycles(3);
    expect_quiet = 1'b1;
    wait_cycles(4);
    #0.45;
    ctl_rst_n = 1'b1;
    checker_enable = 1'b1;
    expect_no_credit = 1'b0;
    note({label, ": ctl_rst_n released"});

    // fabric and AHB accesses in the first cycle after release
    void'(queue_read(0, 6, 2, 99, 3));
    register_check(TIMING0_ADDRESS, register_shadow[4], {label, ": TIMING0 read right after release"});
    register_check(ID_ADDRESS, register_reset(0), {label, ": ID read right after release"});
  endtask

  // Every port offers a write with fabN_cmd_ready high and a credit on its pin when ctl_rst_n falls,
  // phase ns after an edge. At the next edge the fabric would count a command transfer and a credit
  // that the port, already in reset, drops, so both pins must be low from the assertion.
  task automatic reset_under_offers(input real phase, input string label);
    bit found = 1'b0;
    int waited = 0;

    set_idle(0, 0);
    for (int i = 0; i < 48; i++)
      for (int p = 0; p < port_count; p++)
        void'(queue_write(p, 2 * p + i % 2, bank_in_group_order(i / 2), 7000 + i, i % 128));
    while (!found && waited < 300) begin
      @(posedge ctl_clk);
      #(phase);
      found = fab_cmd_valid === 4'hF && fab_cmd_ready === 4'hF && fab_wdata_credit === 4'hF;
      waited++;
    end
    if (!found)
      report_error($sformatf("%s: no cycle in %0d with every port offering a command, ready and returning a credit",
                             label, waited));

    ctl_rst_n = 1'b0;
    checker_enable = 1'b0;
    expect_not_ready = 1'b1;
    expect_no_credit = 1'b1;
    note($sformatf("%s: ctl_rst_n asserted %.2f ns after an edge", label, phase));
    #0.01;
    for (int p = 0; p < port_count; p++)
      if (fab_cmd_ready[p] !== 1'b0 || fab_wdata_credit[p] !== 1'b0)
        report_error($sformatf("%s: port %0d keeps fab%0d_cmd_ready %b and fab%0d_wdata_credit %b after ctl_rst_n fell",
                               label, p, p, fab_cmd_ready[p], p, fab_wdata_credit[p]));

    // the commands stay offered through the next edge
    #(period_ns - phase - 0.02);
    for (int p = 0; p < port_count; p++)
      if (fab_cmd_ready[p] !== 1'b0 || fab_wdata_credit[p] !== 1'b0)
        report_error($sformatf("%s: port %0d shows fab%0d_cmd_ready %b and fab%0d_wdata_credit %b at the first edge in reset",
                               label, p, p, fab_cmd_ready[p], p, fab_wdata_credit[p]));
    @(posedge ctl_clk);
    #0.1;
    drop_traffic();
    wait_cycles(2);
    expect_quiet = 1'b1;
    wait_cycles(4);
    #0.45;
    ctl_rst_n = 1'b1;
    checker_enable = 1'b1;
    expect_no_credit = 1'b0;
    note({label, ": ctl_rst_n released"});
    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK | 32'h1, 400, {label, ": halted"});
    apply_working_copy();
    start_slices();
    wait_running(label);
  endtask

  task automatic after_ctl_reset(input string label);
    wait_cycles(4);
    if (pwr_rail_req !== 1'b1)
      report_error($sformatf("%s: pwr_rail_req is %b after ctl_rst_n", label, pwr_rail_req));
    if (pwr_sr_hold !== 8'hFF)
      report_error($sformatf("%s: pwr_sr_hold is %b after ctl_rst_n", label, pwr_sr_hold));
    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK | 32'h1, 400, {label, ": halted"});
    apply_working_copy();
    wait_cycles(150);
    if (pwr_sr_hold !== 8'hFF)
      report_error($sformatf("%s: pwr_sr_hold is %b before START", label, pwr_sr_hold));
    status_check(status_value(STATE_HALTED, 1, 0, 0, 16'h0), STATUS_MASK, {label, ": still halted"});
    start_slices();
    wait_running(label);
    random_traffic(16, 50, 8, 8, 4, 8);
    wait_traffic_done(4000, {label, ": traffic after restart"});
  endtask

  task automatic wait_act(input int slice, input longint base, input int limit);
    int waited = 0;
    while (act_count[slice] == base && waited < limit) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (waited >= limit)
      report_error($sformatf("no ACT on slice %0d within %0d cycles", slice, limit));
  endtask

  function automatic longint refab_total();
    longint total = 0;
    for (int s = 0; s < slice_count; s++)
      total += refab_count[s];
    return total;
  endfunction

  task automatic test_ctlreset();
    longint base;
    int     waited;
    real    offer_phase [6];

    offer_phase = '{0.04, 0.24, 0.44, 0.56, 0.76, 0.96};
    apply_resets();
    program_slow_timing();
    load_configuration();
    start_slices();
    wait_running("ctl reset start");
    set_idle(30, 10);

    // RESET AFTER AN ACT
    note("ctl reset: traffic, then a reset after an ACT on slice 2");
    random_traffic(12, 50, 8, 8, 4, 8);
    wait_cycles(20);
    base = act_count[2];
    void'(queue_read(1, 2, 9, 1234, 5));
    wait_act(2, base, 1500);
    wait_cycles(3);
    ctl_reset_pulse("reset after ACT");
    after_ctl_reset("reset after ACT");

    // RESET AFTER A REFAB
    note("ctl reset: traffic, then a reset after a REFab");
    random_traffic(40, 50, 8, 8, 4, 8);
    base = refab_total();
    waited = 0;
    while (refab_total() == base && waited < 2000) begin
      @(posedge ctl_clk);
      waited++;
    end
    if (waited >= 2000)
      report_error("ctl reset: no REFab within 2000 cycles at tREFI 700");
    wait_cycles(2);
    ctl_reset_pulse("reset after REFab");
    after_ctl_reset("reset after REFab");

    // RESETS WITH EVERY PORT OFFERING A COMMAND
    wait_traffic_done(4000, "ctl reset: traffic before the resets under offers");
    foreach (offer_phase[i])
      reset_under_offers(offer_phase[i] * period_ns, $sformatf("reset under offers %0d", i));
    set_idle(30, 10);
    random_traffic(16, 50, 8, 8, 4, 8);
    wait_traffic_done(4000, "ctl reset: traffic after the resets under offers");

    // RESET WHILE OFF
    note("ctl reset: power-down, then a reset while off");
    wait_traffic_done(4000, "ctl reset: traffic before power-down");
    power_down("ctl reset power-down");
    ctl_reset_pulse("reset while off");
    after_ctl_reset("reset while off");
  endtask

  // At power-up ctl_clk runs and hclk does not, so the AHB block holds whatever its flops came up
  // with, a request to the ctl_clk side among them. After ctl_rst_n the working copy must still be at
  // its reset values, and the automatic LOAD must follow once hclk runs and hresetn is released. The
  // run takes random power-up values from +verilator+rand+reset+2.
  task automatic test_powerup();
    logic [11:0] config_address [9];

    config_address = '{TIMING0_ADDRESS, TIMING1_ADDRESS, TIMING2_ADDRESS, TIMING3_ADDRESS, TIMING4_ADDRESS,
                       TIMING5_ADDRESS, POLICY_ADDRESS, QUEUE_ADDRESS, DRAIN_ADDRESS};
    ctl_rst_n = 1'b0;
    hresetn = 1'b0;
    reset_register_shadow();
    apply_working_copy();
    repeat (8) @(posedge ctl_clk);
    #0.2;
    armed = 1'b1;
    checker_enable = 1'b1;
    expect_quiet = 1'b1;
    expect_not_ready = 1'b1;
    expect_no_credit = 1'b1;
    repeat (4) @(posedge ctl_clk);
    #0.45;
    ctl_rst_n = 1'b1;
    note("powerup: ctl_rst_n released with hclk stopped");

    // No LOAD can complete before hresetn is released, so no credit may come before then.
    wait_cycles(2000);
    if (pwr_rail_req !== 1'b1 || pwr_sr_hold !== 8'hFF)
      report_error($sformatf("powerup: pwr_rail_req %b and pwr_sr_hold %b before hclk runs", pwr_rail_req, pwr_sr_hold));
    hclk_enable = 1'b1;
    repeat (20) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    expect_no_credit = 1'b0;
    note("powerup: hclk started, hresetn released");

    wait_status(status_value(STATE_HALTED, 1, 0, 0, 16'h0) | 32'h2, 32'h00FF_FFFE, 400, "powerup: HALTED and loaded");
    foreach (config_address[i])
      register_check(config_address[i], register_reset(int'(config_address[i][5:2])), "powerup: reset value");

    // the checker judges every command against the default timing
    start_slices();
    wait_running("powerup start");
    random_traffic(24, 50, 8, 32, 4, 8);
    wait_traffic_done(5000, "powerup: traffic at the default registers");
  endtask

  task automatic hclk_reset_assert();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    reset_register_shadow();
  endtask

  task automatic hclk_reset_release();
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic test_hreset();
    apply_resets();
    program_slow_timing();
    load_configuration();
    start_slices();
    wait_running("hresetn start");
    set_idle(40, 20);

    // HRESETN IN MID-TRAFFIC
    random_traffic(60, 55, 8, 8, 4, 8);
    wait_cycles(150);
    hclk_reset_assert();
    repeat (3) @(posedge hclk);
    hclk_reset_release();
    register_write(POLICY_ADDRESS, 32'h0320_00C8);
    register_check(POLICY_ADDRESS, 32'h0320_00C8, "POLICY written in the first cycle after hresetn");
    register_check(TIMING0_ADDRESS, register_reset(4), "TIMING0 after hresetn");
    register_check(TIMING5_ADDRESS, register_reset(9), "TIMING5 after hresetn");
    register_check(QUEUE_ADDRESS, register_reset(13), "QUEUE after hresetn");
    status_check(status_value(STATE_RUNNING, 1, 0, 1, 16'hAAAA), 32'h00FF_FFFF, "STATUS after hresetn");
    wait_traffic_done(5000, "traffic across hresetn");

    // HRESETN DURING A LOAD HANDSHAKE
    register_write(TIMING5_ADDRESS, {4'b0, 4'd14, 4'b0, 4'd12, 6'b0, 10'd336});
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    hclk_reset_assert();
    repeat (3) @(posedge hclk);
    hclk_reset_release();
    wait_not_busy("after hresetn during LOAD");
    status_check(32'h0, 32'h3, "STATUS.loaded after an abandoned LOAD");
    random_traffic(40, 55, 8, 8, 4, 8);
    wait_traffic_done(5000, "traffic after hresetn during LOAD");

    // A LATER LOAD TAKES THE NEW VALUES
    register_write(TIMING5_ADDRESS, {4'b0, 4'd14, 4'b0, 4'd12, 6'b0, 10'd336});
    load_configuration();
    random_traffic(30, 55, 8, 8, 4, 8);
    wait_traffic_done(5000, "traffic after a LOAD of new values");
  endtask

  task automatic raw_transfer(input logic hsel, input logic [1:0] htrans, input logic [11:0] address,
                              input logic [31:0] wdata, input string label);
    @(negedge hclk);
    ahb_hsel = hsel;
    ahb_htrans = htrans;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    for (int i = 0; i < 3; i++) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        report_error($sformatf("AHB %s: HREADYOUT %b HRESP %b after a transfer that must be ignored",
                               label, ahb_hreadyout, ahb_hresp));
    end
    ahb_hwdata = 32'h0;
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [8];
    logic [11:0] config_address [9];
    logic [2:0]  bad_size [4];
    logic [31:0] value;
    logic [31:0] pattern;
    bit          error;
    int          waits;
    int          previous;
    int          state;

    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h040, 12'h0FC, 12'h810, 12'hFFC};
    config_address = '{TIMING0_ADDRESS, TIMING1_ADDRESS, TIMING2_ADDRESS, TIMING3_ADDRESS, TIMING4_ADDRESS,
                       TIMING5_ADDRESS, POLICY_ADDRESS, QUEUE_ADDRESS, DRAIN_ADDRESS};
    bad_size = '{3'b000, 3'b001, 3'b011, 3'b100};

    apply_resets();

    // RESET VALUES
    hclk_reset_assert();
    repeat (2) @(posedge hclk);
    hclk_reset_release();
    register_check(ID_ADDRESS, 32'h4B57_0100, "ID in the first cycle after hresetn");
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL reset value");
    foreach (config_address[i])
      register_check(config_address[i], register_reset(int'(config_address[i][5:2])), "reset value");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_check(unmapped[i], 32'h0, "unmapped address");
    end
    foreach (config_address[i])
      register_check(config_address[i], register_shadow[config_address[i][5:2]], "after writes to unmapped addresses");

    // READ AND WRITE
    foreach (config_address[i]) begin
      logic [11:0] address = config_address[i];
      register_write(address, 32'hFFFF_FFFF);
      register_check(address, register_mask(int'(address[5:2])), "all ones written");
      register_write(address, 32'h0);
      register_check(address, 32'h0, "all zeros written");
      pattern = $urandom;
      register_write(address, pattern);
      register_check(address, pattern & register_mask(int'(address[5:2])), "pattern written");
      register_write(address, ~pattern);
      register_check(address, ~pattern & register_mask(int'(address[5:2])), "inverse pattern written");
      register_write(address, register_reset(int'(address[5:2])));
    end
    register_write(ID_ADDRESS, 32'h0);
    register_check(ID_ADDRESS, 32'h4B57_0100, "ID after a write");
    register_write(CONTROL_ADDRESS, 32'h0);
    register_check(CONTROL_ADDRESS, 32'h0, "CONTROL reads zero");
    register_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    register_read(STATUS_ADDRESS, value);
    if (value[31:24] !== 8'h0)
      report_error($sformatf("STATUS bits 31 to 24 read %h", value[31:24]));

    // ERROR ON A SIZE OTHER THAN A WORD
    foreach (bad_size[i]) begin
      ahb_transfer(1'b1, TIMING1_ADDRESS, bad_size[i], 32'h0101_0101, value, error, waits);
      if (!error)
        report_error($sformatf("AHB write with HSIZE %b got OKAY", bad_size[i]));
      ahb_transfer(1'b0, TIMING1_ADDRESS, bad_size[i], 32'h0, value, error, waits);
      if (!error)
        report_error($sformatf("AHB read with HSIZE %b got OKAY", bad_size[i]));
    end
    register_check(TIMING1_ADDRESS, register_shadow[5], "TIMING1 after writes with a bad size");

    // TRANSFERS THAT MUST BE IGNORED
    raw_transfer(1'b0, 2'b10, TIMING2_ADDRESS, 32'h0, "without HSEL");
    raw_transfer(1'b1, 2'b00, TIMING2_ADDRESS, 32'h0, "IDLE");
    raw_transfer(1'b1, 2'b01, TIMING2_ADDRESS, 32'h0, "BUSY");
    register_check(TIMING2_ADDRESS, register_shadow[6], "TIMING2 after ignored transfers");

    // LOAD, BUSY AND WAIT STATES
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    register_read(STATUS_ADDRESS, value);
    if (value[0] !== 1'b1)
      report_error($sformatf("STATUS.busy is %b right after a LOAD", value[0]));
    register_write(TIMING2_ADDRESS, register_shadow[6]);
    if (last_write_waits == 0)
      report_error("a register write while busy took no wait states");
    status_check(32'h0, 32'h3, "STATUS after a write held by busy");
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    if (last_write_waits == 0)
      report_error("a CONTROL write while busy took no wait states");
    wait_not_busy("second LOAD");
    status_check(32'h2, 32'h3, "STATUS.loaded after LOAD");
    register_write(DRAIN_ADDRESS, register_shadow[14]);
    status_check(32'h0, 32'h3, "STATUS.loaded after a register write");
    load_configuration();

    // START AND STATUS FIELDS
    status_check(status_value(STATE_HALTED, 1, 0, 0, 16'h0) | 32'h2, 32'hFFFF_FFFF, "STATUS halted");
    start_slices();
    wait_running("ahb start");
    status_check(status_value(STATE_RUNNING, 1, 0, 1, 16'hAAAA) | 32'h2, 32'hFFFF_FFFF, "STATUS running");
    if (fab_cmd_ready !== 4'hF)
      report_error($sformatf("fabric ready is %b while running and idle", fab_cmd_ready));

    // COMMANDS THAT DO NOT FIT THE STATE
    register_write(CONTROL_ADDRESS, CONTROL_POWER_UP);
    wait_not_busy("POWER_UP while running");
    register_write(CONTROL_ADDRESS, CONTROL_START);
    wait_not_busy("START while running");
    wait_cycles(100);
    status_check(status_value(STATE_RUNNING, 1, 0, 1, 16'hAAAA), STATUS_MASK, "STATUS after ignored commands");
    random_traffic(10, 50, 8, 8, 4, 8);
    wait_traffic_done(3000, "ahb traffic");

    // SEQUENCER STATES
    register_write(CONTROL_ADDRESS, CONTROL_POWER_DOWN);
    wait_power_down_seen("ahb");
    previous = STATE_RUNNING;
    for (int i = 0; i < 600 && previous != STATE_OFF; i++) begin
      register_read(STATUS_ADDRESS, value);
      state = int'(value[4:2]);
      if (state < previous || state < STATE_RUNNING)
        report_error($sformatf("power-down: sequencer state %0d after %0d", state, previous));
      if (state == STATE_OFF && value[6] !== 1'b1)
        report_error("power-down: OFF with STATUS.isolated low");
      if (state == STATE_OFF && value[7] !== 1'b0)
        report_error("power-down: fabric ready while off");
      previous = state;
    end
    if (previous != STATE_OFF)
      report_error("power-down: sequencer never reached OFF");
    wait_rail_good(1'b0);
    wait_cycles(40);
    status_check(status_value(STATE_OFF, 0, 1, 0, 16'h0), STATUS_MASK, "STATUS off");

    register_write(CONTROL_ADDRESS, CONTROL_POWER_UP);
    release_ready_after_rail();
    previous = -1;
    for (int i = 0; i < 600; i++) begin
      register_read(STATUS_ADDRESS, value);
      state = int'(value[4:2]);
      if (state == STATE_OFF && previous <= STATE_OFF && previous != -1 && previous != STATE_OFF)
        report_error("power-up: sequencer back in OFF");
      if (previous != -1 && previous != STATE_OFF && state < previous)
        report_error($sformatf("power-up: sequencer state %0d after %0d", state, previous));
      if (state == STATE_RAIL_WAIT && value[6] !== 1'b1)
        report_error("power-up: RAIL_WAIT with STATUS.isolated low");
      if (state > STATE_RUNNING && state != STATE_OFF)
        report_error($sformatf("power-up: sequencer state %0d", state));
      previous = state;
      if (state == STATE_RUNNING && value[23:8] === 16'hAAAA)
        break;
    end
    wait_running("ahb power-up", 1);
    random_traffic(10, 50, 8, 8, 4, 8);
    wait_traffic_done(3000, "ahb traffic after power-up");

    drain_at_slow_write_spacing();
  endtask

  // A LOAD that sets tCCD_S_WR to 4 halves the drain rate of the peak workload, and no more:
  // writes that rotate over all bank groups still issue in the first cycle it allows.
  task automatic drain_at_slow_write_spacing();
    real    slowest;
    longint earliest;
    longint latest;

    register_write(TIMING2_ADDRESS, {2'b0, 6'd8, 2'b0, 6'd4, 2'b0, 6'd4, 2'b0, 6'd2});
    register_write(QUEUE_ADDRESS, {8'd0, 8'd64, 2'b0, 6'd4, 6'b0, 2'd3});
    load_configuration();
    for (int i = 0; i < 24; i++)
      for (int s = 0; s < slice_count; s++)
        void'(queue_write(s / 2, s, bank_in_group_order(i), 40000 + i, $urandom_range(127)));
    wait_ports_empty(600, "ahb: writes at tCCD_S_WR 4");
    wait_credits_home(200, "ahb: writes at tCCD_S_WR 4");
    wait_cycles(20);

    for (int s = 0; s < slice_count; s++) begin
      drain_cycles[s].delete();
      refresh_marks[s].delete();
    end
    drain_measure = 1'b1;
    power_down("ahb at tCCD_S_WR 4");
    drain_measure = 1'b0;
    measure_drain(24, "ahb at tCCD_S_WR 4", slowest, earliest, latest);
    if (slowest < 12.8 - 1.0e-6)
      report_error($sformatf("ahb: slowest slice drains at %.2f GB/s with tCCD_S_WR at 4, below 12.8", slowest));
    power_up("ahb after the drain at tCCD_S_WR 4");
  endtask

  task automatic test_crossbar();
    int n;
    int failures;

    apply_resets();
    register_write(QUEUE_ADDRESS, 32'h0008_0402);
    load_configuration();
    start_slices();
    wait_running("crossbar start");

    // EVERY PORT TO EVERY SLICE, READS AND WRITES ON EACH PAIR
    set_idle(10, 5);
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < port_count; p++) begin
        int slice = (i + 3 * p) % 8;
        int bank = $urandom_range(31);
        int row = $urandom_range(131071);
        int column = $urandom_range(127);
        if ((i / 8 + p) % 2 == 0)
          void'(queue_write(p, slice, bank, row, column));
        else
          void'(queue_read(p, slice, bank, row, column));
      end
    wait_traffic_done(5000, "crossbar: all ports to all slices");

    // ONE LINE FROM SEVERAL PORTS
    set_idle(0, 0);
    void'(queue_write(0, 3, 12, 4321, 17));
    void'(queue_read(0, 3, 12, 4321, 17));
    void'(queue_write(0, 3, 12, 4321, 17));
    void'(queue_read(0, 3, 12, 4321, 17));
    void'(queue_write(0, 3, 12, 4321, 17));
    void'(queue_read(1, 3, 12, 4321, 17));
    void'(queue_write(1, 3, 12, 4321, 17));
    void'(queue_write(2, 6, 30, 17, 100));
    void'(queue_write(2, 6, 30, 17, 100));
    void'(queue_read(2, 6, 30, 17, 100));
    void'(queue_read(3, 6, 30, 17, 100));
    void'(queue_write(3, 6, 30, 17, 100));
    void'(queue_write(3, 3, 12, 4321, 17));
    wait_traffic_done(3000, "crossbar: one line from several ports");

    // WRITES BEHIND READS OF THEIR LINES
    // Each read waits behind a read that must change rows, while its write finds the row open and
    // could take the column slot at once. Every round takes 17 read queue slots, so over three
    // rounds the waiting reads sit in every slot. Rows and columns are all ones, then all zeros.
    for (int i = 0; i < 6; i++) begin
      logic [16:0] row;
      logic [6:0]  base;
      row = (i < 3) ? 17'h1FFFF : 17'h0;
      base = (i < 3) ? 7'h7F : 7'h0;
      for (int s = 0; s < slice_count; s++) begin
        int bank = (3 * s + 5 * i) % 32;
        void'(queue_read((s + i) % 4, s, bank, row, base));
        void'(queue_read((s + i) % 4, s, (bank + 16) % 32, row ^ 17'h100, 0));
      end
      wait_traffic_done(1000, "crossbar: rows opened for writes behind reads");
      for (int s = 0; s < slice_count; s++) begin
        int bank = (3 * s + 5 * i) % 32;
        for (int g = 0; g < 3; g++) begin
          void'(queue_read((s + i) % 4, s, (bank + 16) % 32, row ^ 17'(257 + g), g));
          for (int j = 0; j < 4; j++) begin
            void'(queue_read((s + i) % 4, s, bank, row, base ^ 7'(4 * g + j + 1)));
            void'(queue_write((s + i) % 4, s, bank, row, base ^ 7'(4 * g + j + 1)));
          end
        end
      end
      wait_traffic_done(1500, "crossbar: writes behind reads of their lines");
    end

    // ROUND-ROBIN UNDER BACKPRESSURE
    fair_slice = 4;
    fair_ports.delete();
    for (int i = 0; i < 32; i++)
      for (int p = 0; p < port_count; p++)
        void'(queue_read(p, 4, (i % 8) * 4 + p, 900 + p, i));
    wait_traffic_done(3000, "crossbar: reads from every port to one slice");
    fair_slice = -1;

    // The last reads sit in the read queue after some ports have run dry, so they are left out.
    n = fair_ports.size();
    failures = 0;
    for (int i = 4; i + 4 <= n - 24; i++) begin
      bit [3:0] seen = 4'b0;
      for (int j = 0; j < 4; j++)
        seen[fair_ports[i+j]] = 1'b1;
      if (seen != 4'hF) begin
        if (failures == 0)
          report_error($sformatf("crossbar: reads %0d to %0d on slice 4 come from ports %0d %0d %0d %0d", i, i + 3,
                                 fair_ports[i], fair_ports[i+1], fair_ports[i+2], fair_ports[i+3]));
        failures++;
      end
    end
    $display("crossbar: %0d reads on slice 4, %0d windows of four without every port", n, failures);
  endtask

  // A read that waits on a write makes that write the drain's first row. Each slice queues 31
  // page-miss writes, one to each of banks 0 to 30, and a read drains the write of entry 5. The
  // blocking write to bank 31 then takes entry 5, younger than the writes in entries 0 to 30. The
  // drain may already have picked its oldest write (bank 0) when the read arrives, so at most that
  // one ACT may come before the blocking write's.
  task automatic blocking_write_first();
    longint start;
    int     base;
    int     blocker;
    int     done_before;

    register_write(QUEUE_ADDRESS, {8'd0, 8'd255, 2'b0, 6'd0, 6'b0, 2'd3});
    load_configuration();
    for (int s = 0; s < slice_count; s++)
      for (int e = 0; e < 31; e++)
        void'(queue_write(s / 2, s, e, 6000 + e, e));
    wait_ports_empty(600, "drain: writes into entries 0 to 30");
    wait_credits_home(200, "drain: writes into entries 0 to 30");
    wait_cycles(10);
    done_before = writes_done;
    for (int s = 0; s < slice_count; s++)
      void'(queue_read(s / 2, s, 5, 6005, 100));
    for (int i = 0; i < 300 && writes_done < done_before + 8; i++)
      wait_cycles(1);
    if (writes_done != done_before + 8)
      report_error($sformatf("drain: %0d of 8 writes of entry 5 issued behind the reads that opened their rows",
                             writes_done - done_before));
    wait_cycles(40);

    start = cycle;
    for (int s = 0; s < slice_count; s++) begin
      void'(queue_write(s / 2, s, 31, 7000, 3));
      void'(queue_read(s / 2, s, 31, 7000, 3));
    end
    wait_cycles(200);
    for (int s = 0; s < slice_count; s++) begin
      base = 0;
      while (base < act_log[s].size() && act_log[s][base].cycle < start)
        base++;
      blocker = base;
      while (blocker < act_log[s].size() && act_log[s][blocker].bank != 5'd31)
        blocker++;
      if (blocker == act_log[s].size())
        report_error($sformatf("drain: slice %0d never opened the row of the write that a read waits on", s));
      else if (blocker - base > 1 || (blocker - base == 1 && act_log[s][base].bank != 5'd0))
        report_error($sformatf("drain: slice %0d opened %0d rows, the first in bank %0d, before the write that a read waits on",
                               s, blocker - base, act_log[s][base].bank));
    end

    // age every write out
    register_write(QUEUE_ADDRESS, {8'd0, 8'd1, 2'b0, 6'd0, 6'b0, 2'd3});
    load_configuration();
    wait_traffic_done(3000, "drain: writes aged out");
  endtask

  // Under a watermark drain with reads waiting, at most cfg_drain_batch WRs may pass before reads
  // are served. Two slices at a time take reads on one port and page-open writes on another, so
  // the reads wait in the slice and the writes pass the watermark of 30 of 32 entries.
  task automatic reads_between_batches();
    register_write(QUEUE_ADDRESS, {8'd0, 8'd8, 2'b0, 6'd2, 6'b0, 2'd2});
    load_configuration();
    for (int pair = 0; pair < 4; pair++) begin
      for (int k = 0; k < 2; k++) begin
        int s = 2 * pair + k;
        void'(queue_read(2 * k, s, 1, 5000, 0));
        void'(queue_read(2 * k + 1, s, 8, 5100, 0));
        void'(queue_read(2 * k + 1, s, 13, 5200, 0));
      end
      wait_traffic_done(600, "drain: rows opened for the batches");
      batch_watch = 1'b1;
      for (int k = 0; k < 2; k++) begin
        int s = 2 * pair + k;
        for (int i = 0; i < 80; i++)
          void'(queue_read(2 * k, s, 1, 5000, i + 1));
        for (int i = 0; i < 48; i++)
          void'(queue_write(2 * k + 1, s, (i % 2) ? 8 : 13, (i % 2) ? 5100 : 5200, i));
      end
      wait_traffic_done(4000, "drain: reads between drain batches");
      batch_watch = 1'b0;
    end
  endtask

  // Each slice takes a write, a read of its line and a second write to the line. The read waits on
  // the first write, whose drain opens the row. At an age limit of 1 the second write is over age
  // while the read still waits out tWTR after the first WR, so an age drain offers it the column
  // slot, and it must still wait for the read's RD.
  task automatic write_behind_read_in_age_drain();
    register_write(QUEUE_ADDRESS, {8'd0, 8'd1, 2'b0, 6'd4, 6'b0, 2'd3});
    load_configuration();
    for (int gap = 0; gap < 3; gap++) begin
      for (int s = 0; s < slice_count; s++) begin
        void'(queue_write(s % 4, s, 20, 800 + gap, 9));
        void'(queue_read(s % 4, s, 20, 800 + gap, 9));
      end
      wait_cycles(gap);
      for (int s = 0; s < slice_count; s++)
        void'(queue_write(s % 4, s, 20, 800 + gap, 9));
      wait_traffic_done(1000, "drain: write behind a read of its line");
    end
  endtask

  task automatic test_drain();
    apply_resets();
    load_configuration();
    start_slices();
    wait_running("drain start");
    blocking_write_first();
    reads_between_batches();
    write_behind_read_in_age_drain();
  endtask

  task automatic test_random();
    logic [31:0] value;
    int          waited;

    apply_resets();
    register_write(POLICY_ADDRESS, {16'd120, 16'd40});
    register_write(QUEUE_ADDRESS, {8'd0, 8'd6, 2'b0, 6'd8, 6'b0, 2'd0});
    register_write(DRAIN_ADDRESS, {18'd0, 6'd3, 2'b0, 6'd4});
    load_configuration();
    start_slices();
    wait_running("random start");

    // MODERATE LOAD OVER MANY LINES
    set_idle(50, 30);
    random_traffic(150, 55, 8, 6, 3, 6);
    waited = 0;
    while (!traffic_idle() && waited < 40) begin
      status_check(status_value(STATE_RUNNING, 1, 0, 0, 16'hAAAA), 32'h00FF_FF7C, "random: STATUS under traffic");
      wait_cycles(150);
      waited++;
    end
    wait_traffic_done(6000, "random: moderate load");

    // FULL RATE OVER A FEW LINES
    set_idle(0, 0);
    random_traffic(80, 60, 2, 3, 2, 3);
    wait_traffic_done(6000, "random: few lines");

    // LIGHT LOAD OVER THE WHOLE SLICE
    set_idle(70, 40);
    random_traffic(60, 45, 8, 32, 8, 40);
    wait_traffic_done(6000, "random: light load");
  endtask

  task automatic test_policy();
    longint wr_before [8];
    int     worst;
    int     best;

    // The age limit is lowered by a LOAD while the slices run, so the new limit must hold at once.
    apply_resets();
    register_write(POLICY_ADDRESS, {16'd190, 16'd1});
    load_configuration();
    start_slices();
    wait_running("policy start");
    register_write(QUEUE_ADDRESS, {8'd0, 8'd1, 2'b0, 6'd2, 6'b0, 2'd2});
    load_configuration();

    // AGE LIMIT OF ONE
    // A lone write is over age 16 to 20 cycles after it is queued. The bound adds the fabric path,
    // the ACT and tRCD. Writes that meet a refresh are left out.
    wait_refresh_quiet();
    age_measure = 1'b1;
    for (int i = 0; i < 5; i++) begin
      for (int s = 0; s < slice_count; s++)
        void'(queue_write((s + i) % 4, s, 3 * s + 1 + i, 2500 + i, 9));
      wait_traffic_done(400, "policy: lone writes");
      wait_cycles(10);
    end
    age_measure = 1'b0;
    worst = 0;
    best = 1000;
    foreach (age_samples[i]) begin
      if (age_samples[i] > worst)
        worst = age_samples[i];
      if (age_samples[i] < best)
        best = age_samples[i];
    end
    $display("policy: %0d lone writes at age limit 1 took %0d to %0d cycles from command transfer to WR",
             age_samples.size(), best, worst);
    if (age_samples.size() < 16)
      report_error($sformatf("policy: only %0d lone writes measured", age_samples.size()));
    if (best < 16)
      report_error($sformatf("policy: a lone write issued %0d cycles after its transfer, before its age limit", best));
    if (worst > 20 + cfg_trcd + 16)
      report_error($sformatf("policy: a lone write took %0d cycles, more than 20 + tRCD + 16 at age limit 1", worst));

    // ADAPTIVE SIZE FROM PACED READS
    // A read every 20 cycles makes a window of ten accesses about 200 cycles long, above thr_high, so
    // 16 entries are enabled and 15 writes pass the watermark of 14.
    register_write(QUEUE_ADDRESS, {8'd0, 8'd64, 2'b0, 6'd2, 6'b0, 2'd0});
    load_configuration();
    for (int i = 0; i < 40; i++) begin
      for (int s = 0; s < slice_count; s++)
        void'(queue_read(s / 2, s, 3 * s, 700 + s, i));
      wait_cycles(20);
    end
    wait_traffic_done(400, "policy: paced reads");
    for (int s = 0; s < slice_count; s++)
      wr_before[s] = wr_count[s];
    for (int i = 0; i < 15; i++)
      for (int s = 0; s < slice_count; s++)
        void'(queue_write(s / 2, s, bank_in_group_order(i + 1), 1500 + i, i));
    wait_ports_empty(400, "policy: writes at 16 entries");
    wait_cycles(60);
    for (int s = 0; s < slice_count; s++)
      if (wr_count[s] == wr_before[s])
        report_error($sformatf("policy: slice %0d issued no WR with 15 writes queued, so more than 16 entries are enabled", s));
    wait_traffic_done(3000, "policy: writes at 16 entries");
  endtask

  // MAIN
  // Shared state is initialised where it is declared. Verilator folds a value that this process
  // assigned itself into its later reads, even across waits in which other processes change it.
  initial begin
    fab_cmd_valid = '0;
    fab_cmd_write = '0;
    fab_cmd_addr = '0;
    fab_cmd_tag = '0;
    fab_wdata_valid = '0;
    fab_wdata = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_haddr = 12'h0;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctl_rst_n = 1'b0;
    hresetn = 1'b0;
  end

  initial begin
    string name;
    int    seed;
    name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_name = name;
    if (name == "powerup")
      hclk_enable = 1'b0;
    #0.1;

    case (name)
      "workload":           watchdog_ns = 6000;
      "stream":             watchdog_ns = 12000;
      "policy":             watchdog_ns = 8000;
      "latency":            watchdog_ns = 14000;
      "crossbar":           watchdog_ns = 10000;
      "hreset":             watchdog_ns = 12000;
      "powerup":            watchdog_ns = 12000;
      "power":              watchdog_ns = 22000;
      default:              watchdog_ns = 15000;
    endcase
    $display("test %s, seed %0d, ctl_clk period %.3f ns", name, seed, period_ns);
    case (name)
      "workload": test_workload();
      "stream":   test_stream();
      "latency":  test_latency();
      "power":    test_power();
      "ctlreset": test_ctlreset();
      "hreset":   test_hreset();
      "ahb":      test_ahb();
      "powerup":  test_powerup();
      "crossbar": test_crossbar();
      "random":   test_random();
      "policy":   test_policy();
      "drain":    test_drain();
      default:    report_error($sformatf("unknown test %s", name));
    endcase
    $display("test %s: %0d of %0d writes and %0d reads checked, %0d WR commands, %0d cycles", name,
             writes_done, writes_accepted, reads_done, wr_commands, cycle);
    if (!traffic_idle())
      report_error("traffic left over at the end of the test");
    for (int p = 0; p < port_count; p++)
      if (credits[p] != 8)
        report_error($sformatf("port %0d holds %0d credits at the end, expected 8", p, credits[p]));
    finish_run();
  end

endmodule
