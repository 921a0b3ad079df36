// Top of the kunzite-wb write-buffer cluster.
module kunzite_wb (
  // CLOCKS AND RESETS
  input  wire         ctl_clk,
  input  wire         hclk,
  input  wire         ctl_rst_n,
  input  wire         hresetn,

  // FABRIC PORT 0
  input  wire         fab0_cmd_valid,
  output wire         fab0_cmd_ready,
  input  wire         fab0_cmd_write,
  input  wire [39:0]  fab0_cmd_addr,
  input  wire [9:0]   fab0_cmd_tag,
  input  wire         fab0_wdata_valid,
  input  wire [319:0] fab0_wdata,
  output wire         fab0_wdata_credit,

  // FABRIC PORT 1
  input  wire         fab1_cmd_valid,
  output wire         fab1_cmd_ready,
  input  wire         fab1_cmd_write,
  input  wire [39:0]  fab1_cmd_addr,
  input  wire [9:0]   fab1_cmd_tag,
  input  wire         fab1_wdata_valid,
  input  wire [319:0] fab1_wdata,
  output wire         fab1_wdata_credit,

  // FABRIC PORT 2
  input  wire         fab2_cmd_valid,
  output wire         fab2_cmd_ready,
  input  wire         fab2_cmd_write,
  input  wire [39:0]  fab2_cmd_addr,
  input  wire [9:0]   fab2_cmd_tag,
  input  wire         fab2_wdata_valid,
  input  wire [319:0] fab2_wdata,
  output wire         fab2_wdata_credit,

  // FABRIC PORT 3
  input  wire         fab3_cmd_valid,
  output wire         fab3_cmd_ready,
  input  wire         fab3_cmd_write,
  input  wire [39:0]  fab3_cmd_addr,
  input  wire [9:0]   fab3_cmd_tag,
  input  wire         fab3_wdata_valid,
  input  wire [319:0] fab3_wdata,
  output wire         fab3_wdata_credit,

  // DFI AND READ ISSUE RECORD OF SLICE 0
  output wire [55:0]  dfi0_address,
  output wire [3:0]   dfi0_cs_n,
  output wire [3:0]   dfi0_wrdata_en,
  output wire [319:0] dfi0_wrdata,
  output wire [3:0]   dfi0_rddata_en,
  output wire         rtag0_valid,
  output wire [9:0]   rtag0_tag,
  output wire [1:0]   rtag0_port,

  // DFI AND READ ISSUE RECORD OF SLICE 1
  output wire [55:0]  dfi1_address,
  output wire [3:0]   dfi1_cs_n,
  output wire [3:0]   dfi1_wrdata_en,
  output wire [319:0] dfi1_wrdata,
  output wire [3:0]   dfi1_rddata_en,
  output wire         rtag1_valid,
  output wire [9:0]   rtag1_tag,
  output wire [1:0]   rtag1_port,

  // DFI AND READ ISSUE RECORD OF SLICE 2
  output wire [55:0]  dfi2_address,
  output wire [3:0]   dfi2_cs_n,
  output wire [3:0]   dfi2_wrdata_en,
  output wire [319:0] dfi2_wrdata,
  output wire [3:0]   dfi2_rddata_en,
  output wire         rtag2_valid,
  output wire [9:0]   rtag2_tag,
  output wire [1:0]   rtag2_port,

  // DFI AND READ ISSUE RECORD OF SLICE 3
  output wire [55:0]  dfi3_address,
  output wire [3:0]   dfi3_cs_n,
  output wire [3:0]   dfi3_wrdata_en,
  output wire [319:0] dfi3_wrdata,
  output wire [3:0]   dfi3_rddata_en,
  output wire         rtag3_valid,
  output wire [9:0]   rtag3_tag,
  output wire [1:0]   rtag3_port,

  // DFI AND READ ISSUE RECORD OF SLICE 4
  output wire [55:0]  dfi4_address,
  output wire [3:0]   dfi4_cs_n,
  output wire [3:0]   dfi4_wrdata_en,
  output wire [319:0] dfi4_wrdata,
  output wire [3:0]   dfi4_rddata_en,
  output wire         rtag4_valid,
  output wire [9:0]   rtag4_tag,
  output wire [1:0]   rtag4_port,

  // DFI AND READ ISSUE RECORD OF SLICE 5
  output wire [55:0]  dfi5_address,
  output wire [3:0]   dfi5_cs_n,
  output wire [3:0]   dfi5_wrdata_en,
  output wire [319:0] dfi5_wrdata,
  output wire [3:0]   dfi5_rddata_en,
  output wire         rtag5_valid,
  output wire [9:0]   rtag5_tag,
  output wire [1:0]   rtag5_port,

  // DFI AND READ ISSUE RECORD OF SLICE 6
  output wire [55:0]  dfi6_address,
  output wire [3:0]   dfi6_cs_n,
  output wire [3:0]   dfi6_wrdata_en,
  output wire [319:0] dfi6_wrdata,
  output wire [3:0]   dfi6_rddata_en,
  output wire         rtag6_valid,
  output wire [9:0]   rtag6_tag,
  output wire [1:0]   rtag6_port,

  // DFI AND READ ISSUE RECORD OF SLICE 7
  output wire [55:0]  dfi7_address,
  output wire [3:0]   dfi7_cs_n,
  output wire [3:0]   dfi7_wrdata_en,
  output wire [319:0] dfi7_wrdata,
  output wire [3:0]   dfi7_rddata_en,
  output wire         rtag7_valid,
  output wire [9:0]   rtag7_tag,
  output wire [1:0]   rtag7_port,

  // AHB-LITE
  input  wire         ahb_hsel,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [11:0]  ahb_haddr,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  // POWER
  output wire         pwr_rail_req,
  input  wire         pwr_rail_good,
  output wire [7:0]   pwr_sr_hold,

  // TEST
  input  wire         scan_en,
  input  wire         test_mode,
  // Chains 32 to 34 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [34:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [34:0]  scan_out
);

  // CONFIGURATION RESET VALUES
  // DDR5-6400AN timing in ctl_clk cycles, packed as the AHB registers hold it.
  localparam [23:0] TIMING0_RESET = {6'd38, 6'd26, 6'd12, 6'd11};
  localparam [23:0] TIMING1_RESET = {6'd7, 6'd8, 6'd4, 6'd2};
  localparam [23:0] TIMING2_RESET = {6'd8, 6'd2, 6'd4, 6'd2};
  localparam [23:0] TIMING3_RESET = {6'd3, 6'd21, 6'd15, 6'd38};
  localparam [21:0] TIMING4_RESET = {10'd328, 12'd3120};
  localparam [17:0] TIMING5_RESET = {4'd10, 4'd8, 10'd336};
  localparam [31:0] POLICY_RESET = {16'd1000, 16'd500};
  localparam [15:0] QUEUE_RESET = {8'd64, 6'd15, 2'd0};
  localparam [11:0] DRAIN_RESET = {6'd4, 6'd8};
  localparam [195:0] CONFIG_RESET = {DRAIN_RESET, QUEUE_RESET, POLICY_RESET, TIMING5_RESET, TIMING4_RESET,
                                     TIMING3_RESET, TIMING2_RESET, TIMING1_RESET, TIMING0_RESET};

  // CONTROLLER CLOCK RESET
  wire rst_n;

  kw_reset_sync u_reset_sync (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .rst_out_n (rst_n)
  );

  // AHB REGISTERS
  wire         config_request;
  wire [3:0]   config_command;
  wire [195:0] config_image;
  wire         config_acknowledge;
  wire         load_wanted;
  wire [21:0]  power_status;
  wire [21:0]  status_word;
  wire         status_toggle;
  wire         status_taken;

  kw_ahb_regs #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (config_request),
    .command       (config_command),
    .config_image  (config_image),
    .acknowledge   (config_acknowledge),
    .load_wanted   (load_wanted),
    .status_word   (status_word),
    .status_toggle (status_toggle),
    .status_taken  (status_taken)
  );

  // WORKING COPY OF THE CONFIGURATION
  wire [195:0] working_config;
  wire         config_valid;
  wire         start_command;
  wire         power_down_command;
  wire         power_up_command;

  kw_config_ctl #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_config_ctl (
    .clk                (ctl_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (config_request),
    .command            (config_command),
    .config_image       (config_image),
    .acknowledge        (config_acknowledge),
    .load_wanted        (load_wanted),
    .status_taken       (status_taken),
    .status_word        (status_word),
    .status_toggle      (status_toggle),
    .status             (power_status),
    .working_config     (working_config),
    .config_valid       (config_valid),
    .start_command      (start_command),
    .power_down_command (power_down_command),
    .power_up_command   (power_up_command)
  );

  // CONFIGURATION FIELDS
  wire [5:0]   cfg_trcd = working_config[5:0];
  wire [5:0]   cfg_trp = working_config[11:6];
  wire [5:0]   cfg_tras = working_config[17:12];
  wire [5:0]   cfg_trc = working_config[23:18];
  wire [5:0]   cfg_trrd_s = working_config[29:24];
  wire [5:0]   cfg_trrd_l = working_config[35:30];
  wire [5:0]   cfg_tfaw = working_config[41:36];
  wire [5:0]   cfg_trtp = working_config[47:42];
  wire [5:0]   cfg_tccd_s = working_config[53:48];
  wire [5:0]   cfg_tccd_l = working_config[59:54];
  wire [5:0]   cfg_tccd_s_wr = working_config[65:60];
  wire [5:0]   cfg_tccd_l_wr = working_config[71:66];
  wire [5:0]   cfg_twr = working_config[77:72];
  wire [5:0]   cfg_twtr_s = working_config[83:78];
  wire [5:0]   cfg_twtr_l = working_config[89:84];
  wire [5:0]   cfg_trtw = working_config[95:90];
  wire [11:0]  cfg_trefi = working_config[107:96];
  wire [9:0]   cfg_trfc = working_config[117:108];
  wire [9:0]   cfg_txs = working_config[127:118];
  wire [3:0]   cfg_wrlat = working_config[131:128];
  wire [3:0]   cfg_rdlat = working_config[135:132];
  wire [15:0]  cfg_thr_low = working_config[151:136];
  wire [15:0]  cfg_thr_high = working_config[167:152];
  wire [1:0]   cfg_size_mode = working_config[169:168];
  wire [5:0]   cfg_wm_margin = working_config[175:170];
  wire [7:0]   cfg_age_limit = working_config[183:176];
  wire [5:0]   cfg_drain_batch = working_config[189:184];
  wire [5:0]   cfg_read_batch = working_config[195:190];

  // POWER SEQUENCER
  wire        isolate_request;
  wire        slice_clock_enable_next;
  wire        slice_rst_n;
  wire        credit_clear;
  wire        slice_run;
  wire        slice_sr_req;
  wire        fabric_enable;
  wire        top_idle;
  wire [15:0] slice_pwr_state;
  wire [7:0]  slice_pwr_idle;

  kw_power_seq u_power_seq (
    .clk                     (ctl_clk),
    .rst_n                   (rst_n),
    .test_mode               (test_mode),
    .pwr_rail_good           (pwr_rail_good),
    .pwr_rail_req            (pwr_rail_req),
    .pwr_sr_hold             (pwr_sr_hold),
    .start_command           (start_command),
    .power_down_command      (power_down_command),
    .power_up_command        (power_up_command),
    .config_valid            (config_valid),
    .top_idle                (top_idle),
    .slice_pwr_state         (slice_pwr_state),
    .slice_pwr_idle          (slice_pwr_idle),
    .isolate_request         (isolate_request),
    .slice_clock_enable_next (slice_clock_enable_next),
    .slice_rst_n             (slice_rst_n),
    .credit_clear            (credit_clear),
    .slice_run               (slice_run),
    .slice_sr_req            (slice_sr_req),
    .fabric_enable           (fabric_enable),
    .status                  (power_status)
  );

  // FABRIC PORTS
  wire [3:0]    head_valid;
  wire [3:0]    head_write;
  wire [31:0]   head_slice;
  wire [19:0]   head_bank;
  wire [67:0]   head_row;
  wire [27:0]   head_col;
  wire [39:0]   head_tag;
  wire [3:0]    head_beats_ready;
  wire [1279:0] head_data;
  wire [3:0]    cmd_pop;
  wire [3:0]    data_pop;
  wire [3:0]    port_idle;
  wire          crossbar_idle;

  kw_fabric_port u_fabric_port0 (
    .clk              (ctl_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept_enable    (fabric_enable),
    .credit_enable    (config_valid),
    .cmd_valid        (fab0_cmd_valid),
    .cmd_ready        (fab0_cmd_ready),
    .cmd_write        (fab0_cmd_write),
    .cmd_addr         (fab0_cmd_addr),
    .cmd_tag          (fab0_cmd_tag),
    .wdata_valid      (fab0_wdata_valid),
    .wdata            (fab0_wdata),
    .wdata_credit     (fab0_wdata_credit),
    .head_valid       (head_valid[0]),
    .head_write       (head_write[0]),
    .head_slice       (head_slice[7:0]),
    .head_bank        (head_bank[4:0]),
    .head_row         (head_row[16:0]),
    .head_col         (head_col[6:0]),
    .head_tag         (head_tag[9:0]),
    .head_beats_ready (head_beats_ready[0]),
    .head_data        (head_data[319:0]),
    .cmd_pop          (cmd_pop[0]),
    .data_pop         (data_pop[0]),
    .idle             (port_idle[0])
  );

  kw_fabric_port u_fabric_port1 (
    .clk              (ctl_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept_enable    (fabric_enable),
    .credit_enable    (config_valid),
    .cmd_valid        (fab1_cmd_valid),
    .cmd_ready        (fab1_cmd_ready),
    .cmd_write        (fab1_cmd_write),
    .cmd_addr         (fab1_cmd_addr),
    .cmd_tag          (fab1_cmd_tag),
    .wdata_valid      (fab1_wdata_valid),
    .wdata            (fab1_wdata),
    .wdata_credit     (fab1_wdata_credit),
    .head_valid       (head_valid[1]),
    .head_write       (head_write[1]),
    .head_slice       (head_slice[15:8]),
    .head_bank        (head_bank[9:5]),
    .head_row         (head_row[33:17]),
    .head_col         (head_col[13:7]),
    .head_tag         (head_tag[19:10]),
    .head_beats_ready (head_beats_ready[1]),
    .head_data        (head_data[639:320]),
    .cmd_pop          (cmd_pop[1]),
    .data_pop         (data_pop[1]),
    .idle             (port_idle[1])
  );

  kw_fabric_port u_fabric_port2 (
    .clk              (ctl_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept_enable    (fabric_enable),
    .credit_enable    (config_valid),
    .cmd_valid        (fab2_cmd_valid),
    .cmd_ready        (fab2_cmd_ready),
    .cmd_write        (fab2_cmd_write),
    .cmd_addr         (fab2_cmd_addr),
    .cmd_tag          (fab2_cmd_tag),
    .wdata_valid      (fab2_wdata_valid),
    .wdata            (fab2_wdata),
    .wdata_credit     (fab2_wdata_credit),
    .head_valid       (head_valid[2]),
    .head_write       (head_write[2]),
    .head_slice       (head_slice[23:16]),
    .head_bank        (head_bank[14:10]),
    .head_row         (head_row[50:34]),
    .head_col         (head_col[20:14]),
    .head_tag         (head_tag[29:20]),
    .head_beats_ready (head_beats_ready[2]),
    .head_data        (head_data[959:640]),
    .cmd_pop          (cmd_pop[2]),
    .data_pop         (data_pop[2]),
    .idle             (port_idle[2])
  );

  kw_fabric_port u_fabric_port3 (
    .clk              (ctl_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .accept_enable    (fabric_enable),
    .credit_enable    (config_valid),
    .cmd_valid        (fab3_cmd_valid),
    .cmd_ready        (fab3_cmd_ready),
    .cmd_write        (fab3_cmd_write),
    .cmd_addr         (fab3_cmd_addr),
    .cmd_tag          (fab3_cmd_tag),
    .wdata_valid      (fab3_wdata_valid),
    .wdata            (fab3_wdata),
    .wdata_credit     (fab3_wdata_credit),
    .head_valid       (head_valid[3]),
    .head_write       (head_write[3]),
    .head_slice       (head_slice[31:24]),
    .head_bank        (head_bank[19:15]),
    .head_row         (head_row[67:51]),
    .head_col         (head_col[27:21]),
    .head_tag         (head_tag[39:30]),
    .head_beats_ready (head_beats_ready[3]),
    .head_data        (head_data[1279:960]),
    .cmd_pop          (cmd_pop[3]),
    .data_pop         (data_pop[3]),
    .idle             (port_idle[3])
  );

  assign top_idle = &port_idle & crossbar_idle;

  // CROSSBAR
  wire [7:0]    req_valid;
  wire [7:0]    req_write;
  wire [7:0]    req_beat;
  wire [39:0]   req_bank;
  wire [135:0]  req_row;
  wire [55:0]   req_col;
  wire [79:0]   req_tag;
  wire [15:0]   req_port;
  wire [2559:0] req_data;
  wire [7:0]    slice_req_ready;
  wire [7:0]    slice_wr_credit;

  kw_crossbar u_crossbar (
    .clk              (ctl_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .credit_clear     ({8{credit_clear}}),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_slice       (head_slice),
    .head_bank        (head_bank),
    .head_row         (head_row),
    .head_col         (head_col),
    .head_tag         (head_tag),
    .head_beats_ready (head_beats_ready),
    .head_data        (head_data),
    .cmd_pop          (cmd_pop),
    .data_pop         (data_pop),
    .slice_ready      (slice_req_ready),
    .slice_credit     (slice_wr_credit),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_beat         (req_beat),
    .req_bank         (req_bank),
    .req_row          (req_row),
    .req_col          (req_col),
    .req_tag          (req_tag),
    .req_port         (req_port),
    .req_data         (req_data),
    .idle             (crossbar_idle)
  );

  assign scan_out[34:32] = 3'b000;

  // SLICE 0
  wire         slice0_clk;
  wire [55:0]   slice0_dfi_address;
  wire [3:0]    slice0_dfi_cs_n;
  wire [3:0]    slice0_dfi_wrdata_en;
  wire [319:0]  slice0_dfi_wrdata;
  wire [3:0]    slice0_dfi_rddata_en;
  wire          slice0_rtag_valid;
  wire [9:0]    slice0_rtag_tag;
  wire [1:0]    slice0_rtag_port;
  wire          slice0_req_ready;
  wire          slice0_wr_credit;
  wire [1:0]    slice0_pwr_state;
  wire          slice0_pwr_idle;
  wire [3:0]    slice0_scan_out;

  kw_slice_clock u_slice_clock0 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice0_clk)
  );

  wb_slice u_slice0 (
    .ctl_clk         (slice0_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[0]),
    .req_write       (req_write[0]),
    .req_beat        (req_beat[0]),
    .req_bank        (req_bank[4:0]),
    .req_row         (req_row[16:0]),
    .req_col         (req_col[6:0]),
    .req_tag         (req_tag[9:0]),
    .req_port        (req_port[1:0]),
    .req_data        (req_data[319:0]),
    .req_ready       (slice0_req_ready),
    .wr_credit       (slice0_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice0_pwr_state),
    .pwr_idle        (slice0_pwr_idle),
    .dfi_address     (slice0_dfi_address),
    .dfi_cs_n        (slice0_dfi_cs_n),
    .dfi_wrdata_en   (slice0_dfi_wrdata_en),
    .dfi_wrdata      (slice0_dfi_wrdata),
    .dfi_rddata_en   (slice0_dfi_rddata_en),
    .rtag_valid      (slice0_rtag_valid),
    .rtag_tag        (slice0_rtag_tag),
    .rtag_port       (slice0_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (slice0_scan_out)
  );

  kw_iso_clamp u_iso_clamp0 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice0_dfi_address),
    .slice_dfi_cs_n      (slice0_dfi_cs_n),
    .slice_dfi_wrdata_en (slice0_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice0_dfi_wrdata),
    .slice_dfi_rddata_en (slice0_dfi_rddata_en),
    .slice_rtag_valid    (slice0_rtag_valid),
    .slice_rtag_tag      (slice0_rtag_tag),
    .slice_rtag_port     (slice0_rtag_port),
    .dfi_address         (dfi0_address),
    .dfi_cs_n            (dfi0_cs_n),
    .dfi_wrdata_en       (dfi0_wrdata_en),
    .dfi_wrdata          (dfi0_wrdata),
    .dfi_rddata_en       (dfi0_rddata_en),
    .rtag_valid          (rtag0_valid),
    .rtag_tag            (rtag0_tag),
    .rtag_port           (rtag0_port)
  );

  kw_iso_handshake u_iso_handshake0 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice0_req_ready),
    .slice_wr_credit (slice0_wr_credit),
    .slice_pwr_state (slice0_pwr_state),
    .slice_pwr_idle  (slice0_pwr_idle),
    .slice_scan_out  (slice0_scan_out),
    .req_ready       (slice_req_ready[0]),
    .wr_credit       (slice_wr_credit[0]),
    .pwr_state       (slice_pwr_state[1:0]),
    .pwr_idle        (slice_pwr_idle[0]),
    .scan_out        (scan_out[3:0])
  );

  // SLICE 1
  wire         slice1_clk;
  wire [55:0]   slice1_dfi_address;
  wire [3:0]    slice1_dfi_cs_n;
  wire [3:0]    slice1_dfi_wrdata_en;
  wire [319:0]  slice1_dfi_wrdata;
  wire [3:0]    slice1_dfi_rddata_en;
  wire          slice1_rtag_valid;
  wire [9:0]    slice1_rtag_tag;
  wire [1:0]    slice1_rtag_port;
  wire          slice1_req_ready;
  wire          slice1_wr_credit;
  wire [1:0]    slice1_pwr_state;
  wire          slice1_pwr_idle;
  wire [3:0]    slice1_scan_out;

  kw_slice_clock u_slice_clock1 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice1_clk)
  );

  wb_slice u_slice1 (
    .ctl_clk         (slice1_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[1]),
    .req_write       (req_write[1]),
    .req_beat        (req_beat[1]),
    .req_bank        (req_bank[9:5]),
    .req_row         (req_row[33:17]),
    .req_col         (req_col[13:7]),
    .req_tag         (req_tag[19:10]),
    .req_port        (req_port[3:2]),
    .req_data        (req_data[639:320]),
    .req_ready       (slice1_req_ready),
    .wr_credit       (slice1_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice1_pwr_state),
    .pwr_idle        (slice1_pwr_idle),
    .dfi_address     (slice1_dfi_address),
    .dfi_cs_n        (slice1_dfi_cs_n),
    .dfi_wrdata_en   (slice1_dfi_wrdata_en),
    .dfi_wrdata      (slice1_dfi_wrdata),
    .dfi_rddata_en   (slice1_dfi_rddata_en),
    .rtag_valid      (slice1_rtag_valid),
    .rtag_tag        (slice1_rtag_tag),
    .rtag_port       (slice1_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (slice1_scan_out)
  );

  kw_iso_clamp u_iso_clamp1 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice1_dfi_address),
    .slice_dfi_cs_n      (slice1_dfi_cs_n),
    .slice_dfi_wrdata_en (slice1_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice1_dfi_wrdata),
    .slice_dfi_rddata_en (slice1_dfi_rddata_en),
    .slice_rtag_valid    (slice1_rtag_valid),
    .slice_rtag_tag      (slice1_rtag_tag),
    .slice_rtag_port     (slice1_rtag_port),
    .dfi_address         (dfi1_address),
    .dfi_cs_n            (dfi1_cs_n),
    .dfi_wrdata_en       (dfi1_wrdata_en),
    .dfi_wrdata          (dfi1_wrdata),
    .dfi_rddata_en       (dfi1_rddata_en),
    .rtag_valid          (rtag1_valid),
    .rtag_tag            (rtag1_tag),
    .rtag_port           (rtag1_port)
  );

  kw_iso_handshake u_iso_handshake1 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice1_req_ready),
    .slice_wr_credit (slice1_wr_credit),
    .slice_pwr_state (slice1_pwr_state),
    .slice_pwr_idle  (slice1_pwr_idle),
    .slice_scan_out  (slice1_scan_out),
    .req_ready       (slice_req_ready[1]),
    .wr_credit       (slice_wr_credit[1]),
    .pwr_state       (slice_pwr_state[3:2]),
    .pwr_idle        (slice_pwr_idle[1]),
    .scan_out        (scan_out[7:4])
  );

  // SLICE 2
  wire         slice2_clk;
  wire [55:0]   slice2_dfi_address;
  wire [3:0]    slice2_dfi_cs_n;
  wire [3:0]    slice2_dfi_wrdata_en;
  wire [319:0]  slice2_dfi_wrdata;
  wire [3:0]    slice2_dfi_rddata_en;
  wire          slice2_rtag_valid;
  wire [9:0]    slice2_rtag_tag;
  wire [1:0]    slice2_rtag_port;
  wire          slice2_req_ready;
  wire          slice2_wr_credit;
  wire [1:0]    slice2_pwr_state;
  wire          slice2_pwr_idle;
  wire [3:0]    slice2_scan_out;

  kw_slice_clock u_slice_clock2 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice2_clk)
  );

  wb_slice u_slice2 (
    .ctl_clk         (slice2_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[2]),
    .req_write       (req_write[2]),
    .req_beat        (req_beat[2]),
    .req_bank        (req_bank[14:10]),
    .req_row         (req_row[50:34]),
    .req_col         (req_col[20:14]),
    .req_tag         (req_tag[29:20]),
    .req_port        (req_port[5:4]),
    .req_data        (req_data[959:640]),
    .req_ready       (slice2_req_ready),
    .wr_credit       (slice2_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice2_pwr_state),
    .pwr_idle        (slice2_pwr_idle),
    .dfi_address     (slice2_dfi_address),
    .dfi_cs_n        (slice2_dfi_cs_n),
    .dfi_wrdata_en   (slice2_dfi_wrdata_en),
    .dfi_wrdata      (slice2_dfi_wrdata),
    .dfi_rddata_en   (slice2_dfi_rddata_en),
    .rtag_valid      (slice2_rtag_valid),
    .rtag_tag        (slice2_rtag_tag),
    .rtag_port       (slice2_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (slice2_scan_out)
  );

  kw_iso_clamp u_iso_clamp2 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice2_dfi_address),
    .slice_dfi_cs_n      (slice2_dfi_cs_n),
    .slice_dfi_wrdata_en (slice2_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice2_dfi_wrdata),
    .slice_dfi_rddata_en (slice2_dfi_rddata_en),
    .slice_rtag_valid    (slice2_rtag_valid),
    .slice_rtag_tag      (slice2_rtag_tag),
    .slice_rtag_port     (slice2_rtag_port),
    .dfi_address         (dfi2_address),
    .dfi_cs_n            (dfi2_cs_n),
    .dfi_wrdata_en       (dfi2_wrdata_en),
    .dfi_wrdata          (dfi2_wrdata),
    .dfi_rddata_en       (dfi2_rddata_en),
    .rtag_valid          (rtag2_valid),
    .rtag_tag            (rtag2_tag),
    .rtag_port           (rtag2_port)
  );

  kw_iso_handshake u_iso_handshake2 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice2_req_ready),
    .slice_wr_credit (slice2_wr_credit),
    .slice_pwr_state (slice2_pwr_state),
    .slice_pwr_idle  (slice2_pwr_idle),
    .slice_scan_out  (slice2_scan_out),
    .req_ready       (slice_req_ready[2]),
    .wr_credit       (slice_wr_credit[2]),
    .pwr_state       (slice_pwr_state[5:4]),
    .pwr_idle        (slice_pwr_idle[2]),
    .scan_out        (scan_out[11:8])
  );

  // SLICE 3
  wire         slice3_clk;
  wire [55:0]   slice3_dfi_address;
  wire [3:0]    slice3_dfi_cs_n;
  wire [3:0]    slice3_dfi_wrdata_en;
  wire [319:0]  slice3_dfi_wrdata;
  wire [3:0]    slice3_dfi_rddata_en;
  wire          slice3_rtag_valid;
  wire [9:0]    slice3_rtag_tag;
  wire [1:0]    slice3_rtag_port;
  wire          slice3_req_ready;
  wire          slice3_wr_credit;
  wire [1:0]    slice3_pwr_state;
  wire          slice3_pwr_idle;
  wire [3:0]    slice3_scan_out;

  kw_slice_clock u_slice_clock3 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice3_clk)
  );

  wb_slice u_slice3 (
    .ctl_clk         (slice3_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[3]),
    .req_write       (req_write[3]),
    .req_beat        (req_beat[3]),
    .req_bank        (req_bank[19:15]),
    .req_row         (req_row[67:51]),
    .req_col         (req_col[27:21]),
    .req_tag         (req_tag[39:30]),
    .req_port        (req_port[7:6]),
    .req_data        (req_data[1279:960]),
    .req_ready       (slice3_req_ready),
    .wr_credit       (slice3_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice3_pwr_state),
    .pwr_idle        (slice3_pwr_idle),
    .dfi_address     (slice3_dfi_address),
    .dfi_cs_n        (slice3_dfi_cs_n),
    .dfi_wrdata_en   (slice3_dfi_wrdata_en),
    .dfi_wrdata      (slice3_dfi_wrdata),
    .dfi_rddata_en   (slice3_dfi_rddata_en),
    .rtag_valid      (slice3_rtag_valid),
    .rtag_tag        (slice3_rtag_tag),
    .rtag_port       (slice3_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (slice3_scan_out)
  );

  kw_iso_clamp u_iso_clamp3 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice3_dfi_address),
    .slice_dfi_cs_n      (slice3_dfi_cs_n),
    .slice_dfi_wrdata_en (slice3_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice3_dfi_wrdata),
    .slice_dfi_rddata_en (slice3_dfi_rddata_en),
    .slice_rtag_valid    (slice3_rtag_valid),
    .slice_rtag_tag      (slice3_rtag_tag),
    .slice_rtag_port     (slice3_rtag_port),
    .dfi_address         (dfi3_address),
    .dfi_cs_n            (dfi3_cs_n),
    .dfi_wrdata_en       (dfi3_wrdata_en),
    .dfi_wrdata          (dfi3_wrdata),
    .dfi_rddata_en       (dfi3_rddata_en),
    .rtag_valid          (rtag3_valid),
    .rtag_tag            (rtag3_tag),
    .rtag_port           (rtag3_port)
  );

  kw_iso_handshake u_iso_handshake3 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice3_req_ready),
    .slice_wr_credit (slice3_wr_credit),
    .slice_pwr_state (slice3_pwr_state),
    .slice_pwr_idle  (slice3_pwr_idle),
    .slice_scan_out  (slice3_scan_out),
    .req_ready       (slice_req_ready[3]),
    .wr_credit       (slice_wr_credit[3]),
    .pwr_state       (slice_pwr_state[7:6]),
    .pwr_idle        (slice_pwr_idle[3]),
    .scan_out        (scan_out[15:12])
  );

  // SLICE 4
  wire         slice4_clk;
  wire [55:0]   slice4_dfi_address;
  wire [3:0]    slice4_dfi_cs_n;
  wire [3:0]    slice4_dfi_wrdata_en;
  wire [319:0]  slice4_dfi_wrdata;
  wire [3:0]    slice4_dfi_rddata_en;
  wire          slice4_rtag_valid;
  wire [9:0]    slice4_rtag_tag;
  wire [1:0]    slice4_rtag_port;
  wire          slice4_req_ready;
  wire          slice4_wr_credit;
  wire [1:0]    slice4_pwr_state;
  wire          slice4_pwr_idle;
  wire [3:0]    slice4_scan_out;

  kw_slice_clock u_slice_clock4 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice4_clk)
  );

  wb_slice u_slice4 (
    .ctl_clk         (slice4_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[4]),
    .req_write       (req_write[4]),
    .req_beat        (req_beat[4]),
    .req_bank        (req_bank[24:20]),
    .req_row         (req_row[84:68]),
    .req_col         (req_col[34:28]),
    .req_tag         (req_tag[49:40]),
    .req_port        (req_port[9:8]),
    .req_data        (req_data[1599:1280]),
    .req_ready       (slice4_req_ready),
    .wr_credit       (slice4_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice4_pwr_state),
    .pwr_idle        (slice4_pwr_idle),
    .dfi_address     (slice4_dfi_address),
    .dfi_cs_n        (slice4_dfi_cs_n),
    .dfi_wrdata_en   (slice4_dfi_wrdata_en),
    .dfi_wrdata      (slice4_dfi_wrdata),
    .dfi_rddata_en   (slice4_dfi_rddata_en),
    .rtag_valid      (slice4_rtag_valid),
    .rtag_tag        (slice4_rtag_tag),
    .rtag_port       (slice4_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (slice4_scan_out)
  );

  kw_iso_clamp u_iso_clamp4 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice4_dfi_address),
    .slice_dfi_cs_n      (slice4_dfi_cs_n),
    .slice_dfi_wrdata_en (slice4_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice4_dfi_wrdata),
    .slice_dfi_rddata_en (slice4_dfi_rddata_en),
    .slice_rtag_valid    (slice4_rtag_valid),
    .slice_rtag_tag      (slice4_rtag_tag),
    .slice_rtag_port     (slice4_rtag_port),
    .dfi_address         (dfi4_address),
    .dfi_cs_n            (dfi4_cs_n),
    .dfi_wrdata_en       (dfi4_wrdata_en),
    .dfi_wrdata          (dfi4_wrdata),
    .dfi_rddata_en       (dfi4_rddata_en),
    .rtag_valid          (rtag4_valid),
    .rtag_tag            (rtag4_tag),
    .rtag_port           (rtag4_port)
  );

  kw_iso_handshake u_iso_handshake4 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice4_req_ready),
    .slice_wr_credit (slice4_wr_credit),
    .slice_pwr_state (slice4_pwr_state),
    .slice_pwr_idle  (slice4_pwr_idle),
    .slice_scan_out  (slice4_scan_out),
    .req_ready       (slice_req_ready[4]),
    .wr_credit       (slice_wr_credit[4]),
    .pwr_state       (slice_pwr_state[9:8]),
    .pwr_idle        (slice_pwr_idle[4]),
    .scan_out        (scan_out[19:16])
  );

  // SLICE 5
  wire         slice5_clk;
  wire [55:0]   slice5_dfi_address;
  wire [3:0]    slice5_dfi_cs_n;
  wire [3:0]    slice5_dfi_wrdata_en;
  wire [319:0]  slice5_dfi_wrdata;
  wire [3:0]    slice5_dfi_rddata_en;
  wire          slice5_rtag_valid;
  wire [9:0]    slice5_rtag_tag;
  wire [1:0]    slice5_rtag_port;
  wire          slice5_req_ready;
  wire          slice5_wr_credit;
  wire [1:0]    slice5_pwr_state;
  wire          slice5_pwr_idle;
  wire [3:0]    slice5_scan_out;

  kw_slice_clock u_slice_clock5 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice5_clk)
  );

  wb_slice u_slice5 (
    .ctl_clk         (slice5_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[5]),
    .req_write       (req_write[5]),
    .req_beat        (req_beat[5]),
    .req_bank        (req_bank[29:25]),
    .req_row         (req_row[101:85]),
    .req_col         (req_col[41:35]),
    .req_tag         (req_tag[59:50]),
    .req_port        (req_port[11:10]),
    .req_data        (req_data[1919:1600]),
    .req_ready       (slice5_req_ready),
    .wr_credit       (slice5_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice5_pwr_state),
    .pwr_idle        (slice5_pwr_idle),
    .dfi_address     (slice5_dfi_address),
    .dfi_cs_n        (slice5_dfi_cs_n),
    .dfi_wrdata_en   (slice5_dfi_wrdata_en),
    .dfi_wrdata      (slice5_dfi_wrdata),
    .dfi_rddata_en   (slice5_dfi_rddata_en),
    .rtag_valid      (slice5_rtag_valid),
    .rtag_tag        (slice5_rtag_tag),
    .rtag_port       (slice5_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (slice5_scan_out)
  );

  kw_iso_clamp u_iso_clamp5 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice5_dfi_address),
    .slice_dfi_cs_n      (slice5_dfi_cs_n),
    .slice_dfi_wrdata_en (slice5_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice5_dfi_wrdata),
    .slice_dfi_rddata_en (slice5_dfi_rddata_en),
    .slice_rtag_valid    (slice5_rtag_valid),
    .slice_rtag_tag      (slice5_rtag_tag),
    .slice_rtag_port     (slice5_rtag_port),
    .dfi_address         (dfi5_address),
    .dfi_cs_n            (dfi5_cs_n),
    .dfi_wrdata_en       (dfi5_wrdata_en),
    .dfi_wrdata          (dfi5_wrdata),
    .dfi_rddata_en       (dfi5_rddata_en),
    .rtag_valid          (rtag5_valid),
    .rtag_tag            (rtag5_tag),
    .rtag_port           (rtag5_port)
  );

  kw_iso_handshake u_iso_handshake5 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice5_req_ready),
    .slice_wr_credit (slice5_wr_credit),
    .slice_pwr_state (slice5_pwr_state),
    .slice_pwr_idle  (slice5_pwr_idle),
    .slice_scan_out  (slice5_scan_out),
    .req_ready       (slice_req_ready[5]),
    .wr_credit       (slice_wr_credit[5]),
    .pwr_state       (slice_pwr_state[11:10]),
    .pwr_idle        (slice_pwr_idle[5]),
    .scan_out        (scan_out[23:20])
  );

  // SLICE 6
  wire         slice6_clk;
  wire [55:0]   slice6_dfi_address;
  wire [3:0]    slice6_dfi_cs_n;
  wire [3:0]    slice6_dfi_wrdata_en;
  wire [319:0]  slice6_dfi_wrdata;
  wire [3:0]    slice6_dfi_rddata_en;
  wire          slice6_rtag_valid;
  wire [9:0]    slice6_rtag_tag;
  wire [1:0]    slice6_rtag_port;
  wire          slice6_req_ready;
  wire          slice6_wr_credit;
  wire [1:0]    slice6_pwr_state;
  wire          slice6_pwr_idle;
  wire [3:0]    slice6_scan_out;

  kw_slice_clock u_slice_clock6 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice6_clk)
  );

  wb_slice u_slice6 (
    .ctl_clk         (slice6_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[6]),
    .req_write       (req_write[6]),
    .req_beat        (req_beat[6]),
    .req_bank        (req_bank[34:30]),
    .req_row         (req_row[118:102]),
    .req_col         (req_col[48:42]),
    .req_tag         (req_tag[69:60]),
    .req_port        (req_port[13:12]),
    .req_data        (req_data[2239:1920]),
    .req_ready       (slice6_req_ready),
    .wr_credit       (slice6_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice6_pwr_state),
    .pwr_idle        (slice6_pwr_idle),
    .dfi_address     (slice6_dfi_address),
    .dfi_cs_n        (slice6_dfi_cs_n),
    .dfi_wrdata_en   (slice6_dfi_wrdata_en),
    .dfi_wrdata      (slice6_dfi_wrdata),
    .dfi_rddata_en   (slice6_dfi_rddata_en),
    .rtag_valid      (slice6_rtag_valid),
    .rtag_tag        (slice6_rtag_tag),
    .rtag_port       (slice6_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (slice6_scan_out)
  );

  kw_iso_clamp u_iso_clamp6 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice6_dfi_address),
    .slice_dfi_cs_n      (slice6_dfi_cs_n),
    .slice_dfi_wrdata_en (slice6_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice6_dfi_wrdata),
    .slice_dfi_rddata_en (slice6_dfi_rddata_en),
    .slice_rtag_valid    (slice6_rtag_valid),
    .slice_rtag_tag      (slice6_rtag_tag),
    .slice_rtag_port     (slice6_rtag_port),
    .dfi_address         (dfi6_address),
    .dfi_cs_n            (dfi6_cs_n),
    .dfi_wrdata_en       (dfi6_wrdata_en),
    .dfi_wrdata          (dfi6_wrdata),
    .dfi_rddata_en       (dfi6_rddata_en),
    .rtag_valid          (rtag6_valid),
    .rtag_tag            (rtag6_tag),
    .rtag_port           (rtag6_port)
  );

  kw_iso_handshake u_iso_handshake6 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice6_req_ready),
    .slice_wr_credit (slice6_wr_credit),
    .slice_pwr_state (slice6_pwr_state),
    .slice_pwr_idle  (slice6_pwr_idle),
    .slice_scan_out  (slice6_scan_out),
    .req_ready       (slice_req_ready[6]),
    .wr_credit       (slice_wr_credit[6]),
    .pwr_state       (slice_pwr_state[13:12]),
    .pwr_idle        (slice_pwr_idle[6]),
    .scan_out        (scan_out[27:24])
  );

  // SLICE 7
  wire         slice7_clk;
  wire [55:0]   slice7_dfi_address;
  wire [3:0]    slice7_dfi_cs_n;
  wire [3:0]    slice7_dfi_wrdata_en;
  wire [319:0]  slice7_dfi_wrdata;
  wire [3:0]    slice7_dfi_rddata_en;
  wire          slice7_rtag_valid;
  wire [9:0]    slice7_rtag_tag;
  wire [1:0]    slice7_rtag_port;
  wire          slice7_req_ready;
  wire          slice7_wr_credit;
  wire [1:0]    slice7_pwr_state;
  wire          slice7_pwr_idle;
  wire [3:0]    slice7_scan_out;

  kw_slice_clock u_slice_clock7 (
    .clk         (ctl_clk),
    .rst_n       (rst_n),
    .enable_next (slice_clock_enable_next),
    .test_enable (scan_en),
    .gated_clk   (slice7_clk)
  );

  wb_slice u_slice7 (
    .ctl_clk         (slice7_clk),
    .rst_n           (slice_rst_n),
    .req_valid       (req_valid[7]),
    .req_write       (req_write[7]),
    .req_beat        (req_beat[7]),
    .req_bank        (req_bank[39:35]),
    .req_row         (req_row[135:119]),
    .req_col         (req_col[55:49]),
    .req_tag         (req_tag[79:70]),
    .req_port        (req_port[15:14]),
    .req_data        (req_data[2559:2240]),
    .req_ready       (slice7_req_ready),
    .wr_credit       (slice7_wr_credit),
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
    .pwr_run         (slice_run),
    .pwr_sr_req      (slice_sr_req),
    .pwr_state       (slice7_pwr_state),
    .pwr_idle        (slice7_pwr_idle),
    .dfi_address     (slice7_dfi_address),
    .dfi_cs_n        (slice7_dfi_cs_n),
    .dfi_wrdata_en   (slice7_dfi_wrdata_en),
    .dfi_wrdata      (slice7_dfi_wrdata),
    .dfi_rddata_en   (slice7_dfi_rddata_en),
    .rtag_valid      (slice7_rtag_valid),
    .rtag_tag        (slice7_rtag_tag),
    .rtag_port       (slice7_rtag_port),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (slice7_scan_out)
  );

  kw_iso_clamp u_iso_clamp7 (
    .clk                 (ctl_clk),
    .rst_n               (rst_n),
    .isolate_request     (isolate_request),
    .test_mode           (test_mode),
    .slice_dfi_address   (slice7_dfi_address),
    .slice_dfi_cs_n      (slice7_dfi_cs_n),
    .slice_dfi_wrdata_en (slice7_dfi_wrdata_en),
    .slice_dfi_wrdata    (slice7_dfi_wrdata),
    .slice_dfi_rddata_en (slice7_dfi_rddata_en),
    .slice_rtag_valid    (slice7_rtag_valid),
    .slice_rtag_tag      (slice7_rtag_tag),
    .slice_rtag_port     (slice7_rtag_port),
    .dfi_address         (dfi7_address),
    .dfi_cs_n            (dfi7_cs_n),
    .dfi_wrdata_en       (dfi7_wrdata_en),
    .dfi_wrdata          (dfi7_wrdata),
    .dfi_rddata_en       (dfi7_rddata_en),
    .rtag_valid          (rtag7_valid),
    .rtag_tag            (rtag7_tag),
    .rtag_port           (rtag7_port)
  );

  kw_iso_handshake u_iso_handshake7 (
    .clk             (ctl_clk),
    .rst_n           (rst_n),
    .isolate_request (isolate_request),
    .test_mode       (test_mode),
    .slice_req_ready (slice7_req_ready),
    .slice_wr_credit (slice7_wr_credit),
    .slice_pwr_state (slice7_pwr_state),
    .slice_pwr_idle  (slice7_pwr_idle),
    .slice_scan_out  (slice7_scan_out),
    .req_ready       (slice_req_ready[7]),
    .wr_credit       (slice_wr_credit[7]),
    .pwr_state       (slice_pwr_state[15:14]),
    .pwr_idle        (slice_pwr_idle[7]),
    .scan_out        (scan_out[31:28])
  );

endmodule
