// Power-down and power-up of the cluster netlist with every slice output unknown while its rail is off.
`timescale 1ns/1ps
`default_nettype none

module kunzite_wb_power_tb;

  localparam real    CTL_PERIOD = 1.25;
  localparam real    AHB_PERIOD = 2.5;
  localparam real    AHB_START = 0.37;        // keeps hclk edges away from ctl_clk edges
  localparam real    RAIL_RISE_NS = 61.3;
  localparam real    RAIL_FALL_NS = 37.9;
  localparam integer CYCLE_LIMIT = 4000;
  localparam integer OFF_CYCLES = 100;
  localparam [9:0]   TXS = 10'd40;
  localparam integer MAX_WRITES = 128;
  localparam integer MAX_READS = 64;
  localparam integer MAX_OPS = 64;            // commands of one port
  localparam integer WQ_DEPTH = 32;           // write queue entries of the slice
  localparam integer PENDING = 16;            // WR commands of one slice waiting for their data

  // The slice registers rst_n before using it, so its outputs take their reset values on the
  // second edge of its clock in reset. The forced unknowns are held until then.
  localparam integer RESET_EDGES = 2;

  localparam [11:0] CONTROL_ADDRESS = 12'h004;
  localparam [11:0] STATUS_ADDRESS  = 12'h008;
  localparam [11:0] TIMING5_ADDRESS = 12'h024;
  localparam [31:0] CONTROL_LOAD       = 32'h1;
  localparam [31:0] CONTROL_START      = 32'h2;
  localparam [31:0] CONTROL_POWER_DOWN = 32'h4;
  localparam [31:0] CONTROL_POWER_UP   = 32'h8;
  localparam [2:0]  STATE_HALTED  = 3'd2;
  localparam [2:0]  STATE_RUNNING = 3'd3;
  localparam [2:0]  STATE_DRAIN   = 3'd4;
  localparam [2:0]  STATE_OFF     = 3'd6;

  // CLOCKS AND RESETS
  reg     ctl_clk = 1'b0;
  reg     hclk = 1'b0;
  reg     ctl_rst_n = 1'b0;
  reg     hresetn = 1'b0;
  integer cycle = 0;
  reg     armed = 1'b0;                   // both resets have acted

  always #(CTL_PERIOD / 2) ctl_clk = ~ctl_clk;

  initial begin
    #(AHB_START);
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  always @(posedge ctl_clk) cycle <= cycle + 1;

  // FABRIC PORTS
  reg  [3:0]    cmd_valid = 4'd0;
  wire [3:0]    cmd_ready;
  reg  [3:0]    cmd_write = 4'd0;
  reg  [159:0]  cmd_addr = 160'd0;
  reg  [39:0]   cmd_tag = 40'd0;
  reg  [3:0]    wdata_valid = 4'd0;
  reg  [1279:0] wdata = 1280'd0;
  wire [3:0]    wdata_credit;

  // DFI AND READ ISSUE RECORDS
  wire [447:0]  dfi_address;
  wire [31:0]   dfi_cs_n;
  wire [31:0]   dfi_wrdata_en;
  wire [2559:0] dfi_wrdata;
  wire [31:0]   dfi_rddata_en;
  wire [7:0]    rtag_valid;
  wire [79:0]   rtag_tag;
  wire [15:0]   rtag_port;

  // AHB-LITE
  reg          ahb_hsel = 1'b0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'b010;
  reg  [11:0]  ahb_haddr = 12'd0;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  // The cluster is the only subordinate, so HREADY is its own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  // POWER AND TEST
  wire         pwr_rail_req;
  reg          pwr_rail_good = 1'b0;
  wire [7:0]   pwr_sr_hold;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg  [34:0]  scan_in = 35'd0;
  wire [34:0]  scan_out;

  kunzite_wb dut (
    .ctl_clk              (ctl_clk),
    .hclk                 (hclk),
    .ctl_rst_n            (ctl_rst_n),
    .hresetn              (hresetn),
    .fab0_cmd_valid       (cmd_valid[0]),
    .fab0_cmd_ready       (cmd_ready[0]),
    .fab0_cmd_write       (cmd_write[0]),
    .fab0_cmd_addr        (cmd_addr[0*40 +: 40]),
    .fab0_cmd_tag         (cmd_tag[0*10 +: 10]),
    .fab0_wdata_valid     (wdata_valid[0]),
    .fab0_wdata           (wdata[0*320 +: 320]),
    .fab0_wdata_credit    (wdata_credit[0]),
    .fab1_cmd_valid       (cmd_valid[1]),
    .fab1_cmd_ready       (cmd_ready[1]),
    .fab1_cmd_write       (cmd_write[1]),
    .fab1_cmd_addr        (cmd_addr[1*40 +: 40]),
    .fab1_cmd_tag         (cmd_tag[1*10 +: 10]),
    .fab1_wdata_valid     (wdata_valid[1]),
    .fab1_wdata           (wdata[1*320 +: 320]),
    .fab1_wdata_credit    (wdata_credit[1]),
    .fab2_cmd_valid       (cmd_valid[2]),
    .fab2_cmd_ready       (cmd_ready[2]),
    .fab2_cmd_write       (cmd_write[2]),
    .fab2_cmd_addr        (cmd_addr[2*40 +: 40]),
    .fab2_cmd_tag         (cmd_tag[2*10 +: 10]),
    .fab2_wdata_valid     (wdata_valid[2]),
    .fab2_wdata           (wdata[2*320 +: 320]),
    .fab2_wdata_credit    (wdata_credit[2]),
    .fab3_cmd_valid       (cmd_valid[3]),
    .fab3_cmd_ready       (cmd_ready[3]),
    .fab3_cmd_write       (cmd_write[3]),
    .fab3_cmd_addr        (cmd_addr[3*40 +: 40]),
    .fab3_cmd_tag         (cmd_tag[3*10 +: 10]),
    .fab3_wdata_valid     (wdata_valid[3]),
    .fab3_wdata           (wdata[3*320 +: 320]),
    .fab3_wdata_credit    (wdata_credit[3]),
    .dfi0_address         (dfi_address[0*56 +: 56]),
    .dfi0_cs_n            (dfi_cs_n[0*4 +: 4]),
    .dfi0_wrdata_en       (dfi_wrdata_en[0*4 +: 4]),
    .dfi0_wrdata          (dfi_wrdata[0*320 +: 320]),
    .dfi0_rddata_en       (dfi_rddata_en[0*4 +: 4]),
    .rtag0_valid          (rtag_valid[0]),
    .rtag0_tag            (rtag_tag[0*10 +: 10]),
    .rtag0_port           (rtag_port[0*2 +: 2]),
    .dfi1_address         (dfi_address[1*56 +: 56]),
    .dfi1_cs_n            (dfi_cs_n[1*4 +: 4]),
    .dfi1_wrdata_en       (dfi_wrdata_en[1*4 +: 4]),
    .dfi1_wrdata          (dfi_wrdata[1*320 +: 320]),
    .dfi1_rddata_en       (dfi_rddata_en[1*4 +: 4]),
    .rtag1_valid          (rtag_valid[1]),
    .rtag1_tag            (rtag_tag[1*10 +: 10]),
    .rtag1_port           (rtag_port[1*2 +: 2]),
    .dfi2_address         (dfi_address[2*56 +: 56]),
    .dfi2_cs_n            (dfi_cs_n[2*4 +: 4]),
    .dfi2_wrdata_en       (dfi_wrdata_en[2*4 +: 4]),
    .dfi2_wrdata          (dfi_wrdata[2*320 +: 320]),
    .dfi2_rddata_en       (dfi_rddata_en[2*4 +: 4]),
    .rtag2_valid          (rtag_valid[2]),
    .rtag2_tag            (rtag_tag[2*10 +: 10]),
    .rtag2_port           (rtag_port[2*2 +: 2]),
    .dfi3_address         (dfi_address[3*56 +: 56]),
    .dfi3_cs_n            (dfi_cs_n[3*4 +: 4]),
    .dfi3_wrdata_en       (dfi_wrdata_en[3*4 +: 4]),
    .dfi3_wrdata          (dfi_wrdata[3*320 +: 320]),
    .dfi3_rddata_en       (dfi_rddata_en[3*4 +: 4]),
    .rtag3_valid          (rtag_valid[3]),
    .rtag3_tag            (rtag_tag[3*10 +: 10]),
    .rtag3_port           (rtag_port[3*2 +: 2]),
    .dfi4_address         (dfi_address[4*56 +: 56]),
    .dfi4_cs_n            (dfi_cs_n[4*4 +: 4]),
    .dfi4_wrdata_en       (dfi_wrdata_en[4*4 +: 4]),
    .dfi4_wrdata          (dfi_wrdata[4*320 +: 320]),
    .dfi4_rddata_en       (dfi_rddata_en[4*4 +: 4]),
    .rtag4_valid          (rtag_valid[4]),
    .rtag4_tag            (rtag_tag[4*10 +: 10]),
    .rtag4_port           (rtag_port[4*2 +: 2]),
    .dfi5_address         (dfi_address[5*56 +: 56]),
    .dfi5_cs_n            (dfi_cs_n[5*4 +: 4]),
    .dfi5_wrdata_en       (dfi_wrdata_en[5*4 +: 4]),
    .dfi5_wrdata          (dfi_wrdata[5*320 +: 320]),
    .dfi5_rddata_en       (dfi_rddata_en[5*4 +: 4]),
    .rtag5_valid          (rtag_valid[5]),
    .rtag5_tag            (rtag_tag[5*10 +: 10]),
    .rtag5_port           (rtag_port[5*2 +: 2]),
    .dfi6_address         (dfi_address[6*56 +: 56]),
    .dfi6_cs_n            (dfi_cs_n[6*4 +: 4]),
    .dfi6_wrdata_en       (dfi_wrdata_en[6*4 +: 4]),
    .dfi6_wrdata          (dfi_wrdata[6*320 +: 320]),
    .dfi6_rddata_en       (dfi_rddata_en[6*4 +: 4]),
    .rtag6_valid          (rtag_valid[6]),
    .rtag6_tag            (rtag_tag[6*10 +: 10]),
    .rtag6_port           (rtag_port[6*2 +: 2]),
    .dfi7_address         (dfi_address[7*56 +: 56]),
    .dfi7_cs_n            (dfi_cs_n[7*4 +: 4]),
    .dfi7_wrdata_en       (dfi_wrdata_en[7*4 +: 4]),
    .dfi7_wrdata          (dfi_wrdata[7*320 +: 320]),
    .dfi7_rddata_en       (dfi_rddata_en[7*4 +: 4]),
    .rtag7_valid          (rtag_valid[7]),
    .rtag7_tag            (rtag_tag[7*10 +: 10]),
    .rtag7_port           (rtag_port[7*2 +: 2]),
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

  // SLICE PROBES
  // Only the slice's ports and the top's isolation request are probed, since the final netlists
  // keep no other hierarchy.
  wire [15:0] slice_state;
  wire [7:0]  slice_idle;
  wire [7:0]  slice_clock;
  wire [7:0]  slice_reset_n;
  wire [7:0]  slice_req_valid;
  wire [7:0]  slice_req_write;
  wire [7:0]  slice_req_beat;
  wire [7:0]  slice_wr_credit;
  wire        isolate_request = dut.isolate_request;

`define SLICE_PROBES(k) \
  assign slice_state[2*k +: 2] = dut.u_slice``k``.pwr_state; \
  assign slice_idle[k] = dut.u_slice``k``.pwr_idle; \
  assign slice_clock[k] = dut.u_slice``k``.ctl_clk; \
  assign slice_reset_n[k] = dut.u_slice``k``.rst_n; \
  assign slice_req_valid[k] = dut.u_slice``k``.req_valid; \
  assign slice_req_write[k] = dut.u_slice``k``.req_write; \
  assign slice_req_beat[k] = dut.u_slice``k``.req_beat; \
  assign slice_wr_credit[k] = dut.u_slice``k``.wr_credit;

  `SLICE_PROBES(0)
  `SLICE_PROBES(1)
  `SLICE_PROBES(2)
  `SLICE_PROBES(3)
  `SLICE_PROBES(4)
  `SLICE_PROBES(5)
  `SLICE_PROBES(6)
  `SLICE_PROBES(7)

  // SLICE RAIL
  // Every output of an unpowered slice is unknown. The force acts on the slice's own ports, so
  // the top netlist sees it exactly as it would see a slice without VDD_SW.
`define UNPOWER(k) \
  force dut.u_slice``k``.req_ready = 1'bx; \
  force dut.u_slice``k``.wr_credit = 1'bx; \
  force dut.u_slice``k``.pwr_state = 2'bxx; \
  force dut.u_slice``k``.pwr_idle = 1'bx; \
  force dut.u_slice``k``.dfi_address = {56{1'bx}}; \
  force dut.u_slice``k``.dfi_cs_n = 4'bxxxx; \
  force dut.u_slice``k``.dfi_wrdata_en = 4'bxxxx; \
  force dut.u_slice``k``.dfi_wrdata = {320{1'bx}}; \
  force dut.u_slice``k``.dfi_rddata_en = 4'bxxxx; \
  force dut.u_slice``k``.rtag_valid = 1'bx; \
  force dut.u_slice``k``.rtag_tag = 10'bxxxxxxxxxx; \
  force dut.u_slice``k``.rtag_port = 2'bxx; \
  force dut.u_slice``k``.scan_out = 4'bxxxx;

`define REPOWER(k) \
  release dut.u_slice``k``.req_ready; \
  release dut.u_slice``k``.wr_credit; \
  release dut.u_slice``k``.pwr_state; \
  release dut.u_slice``k``.pwr_idle; \
  release dut.u_slice``k``.dfi_address; \
  release dut.u_slice``k``.dfi_cs_n; \
  release dut.u_slice``k``.dfi_wrdata_en; \
  release dut.u_slice``k``.dfi_wrdata; \
  release dut.u_slice``k``.dfi_rddata_en; \
  release dut.u_slice``k``.rtag_valid; \
  release dut.u_slice``k``.rtag_tag; \
  release dut.u_slice``k``.rtag_port; \
  release dut.u_slice``k``.scan_out;

  reg [7:0] unpowered = 8'hff;
  reg [7:0] release_due = 8'd0;
  integer   off_cycle = -1;
  integer   unknown_cycles [0:7];          // after pwr_rail_req falls

  task unpower_slice(input integer slice);
    case (slice)
      0: begin `UNPOWER(0) end
      1: begin `UNPOWER(1) end
      2: begin `UNPOWER(2) end
      3: begin `UNPOWER(3) end
      4: begin `UNPOWER(4) end
      5: begin `UNPOWER(5) end
      6: begin `UNPOWER(6) end
      7: begin `UNPOWER(7) end
    endcase
  endtask

  task repower_slice(input integer slice);
    case (slice)
      0: begin `REPOWER(0) end
      1: begin `REPOWER(1) end
      2: begin `REPOWER(2) end
      3: begin `REPOWER(3) end
      4: begin `REPOWER(4) end
      5: begin `REPOWER(5) end
      6: begin `REPOWER(6) end
      7: begin `REPOWER(7) end
    endcase
  endtask

  // DDR5 PROTOCOL
  // The registers keep their reset values in this run, except tXS, so the checkers take the
  // same timing.
  wire [255:0] violations;
  reg  [255:0] violations_seen = 256'd0;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_subchannel
      wire [31:0]  bank_open;
      wire [543:0] bank_row;
      wire [1:0]   dram_state;

      ddr5_checker u_checker (
        .clock         (ctl_clk),
        .enable        (armed),
        .dfi_address   (dfi_address[56*k +: 56]),
        .dfi_cs_n      (dfi_cs_n[4*k +: 4]),
        .dfi_wrdata_en (dfi_wrdata_en[4*k +: 4]),
        .dfi_wrdata    (dfi_wrdata[320*k +: 320]),
        .dfi_rddata_en (dfi_rddata_en[4*k +: 4]),
        .cfg_trcd      (6'd11),
        .cfg_trp       (6'd12),
        .cfg_tras      (6'd26),
        .cfg_trc       (6'd38),
        .cfg_trrd_s    (6'd2),
        .cfg_trrd_l    (6'd4),
        .cfg_tfaw      (6'd8),
        .cfg_trtp      (6'd7),
        .cfg_tccd_s    (6'd2),
        .cfg_tccd_l    (6'd4),
        .cfg_tccd_s_wr (6'd2),
        .cfg_tccd_l_wr (6'd8),
        .cfg_twr       (6'd38),
        .cfg_twtr_s    (6'd15),
        .cfg_twtr_l    (6'd21),
        .cfg_trtw      (6'd3),
        .cfg_trefi     (12'd3120),
        .cfg_trfc      (10'd328),
        .cfg_txs       (TXS),
        .cfg_wrlat     (4'd8),
        .cfg_rdlat     (4'd10),
        .bank_open     (bank_open),
        .bank_row      (bank_row),
        .dram_state    (dram_state),
        .violations    (violations[32*k +: 32])
      );
    end
  endgenerate

  // OFF-PACKAGE REGULATOR
  // VDD_SW is off when the run starts, so the slices begin unpowered as well.
  initial begin : rail_at_start
    integer s;
    for (s = 0; s < 8; s = s + 1)
      unpower_slice(s);
  end

  initial begin
    forever begin
      wait (pwr_rail_req === 1'b1);
      #(RAIL_RISE_NS);
      pwr_rail_good = 1'b1;
      wait (pwr_rail_req === 1'b0);
      #(RAIL_FALL_NS);
      pwr_rail_good = 1'b0;
    end
  end

  // REPORTING
  integer errors = 0;
  string  first_error = "";

  task report(input string message);
    begin
      if (errors == 0)
        first_error = message;
      if (errors < 20)
        $display("ERROR cycle %0d: %0s", cycle, message);
      errors = errors + 1;
    end
  endtask

  task note(input string message);
    $display("cycle %0d: %0s", cycle, message);
  endtask

  // DATA AND ADDRESSES
  function [319:0] beat_data(input integer id, input integer beat);
    reg [31:0]  word;
    reg [319:0] data;
    integer     i;
    begin
      word = id * 32'h9E3779B1 + (beat != 0 ? 32'h7F4A7C15 : 32'h2545F491);
      data[31:0] = {beat[0], 3'b101, id[27:0]};
      for (i = 1; i < 10; i = i + 1) begin
        word = word ^ (word << 13);
        word = word ^ (word >> 17);
        word = word ^ (word << 5);
        data[32*i +: 32] = word;
      end
      beat_data = data;
    end
  endfunction

  // Bits 39, 38 and 5 to 0 are ignored by the hash, so they carry a pattern.
  function [39:0] line_address(input integer slice, input integer bank, input integer row, input integer column);
    reg [39:0] address;
    begin
      address = 40'd0;
      address[39:38] = 2'b10;
      address[5:0] = 6'h2d;
      address[37:21] = row[16:0];
      address[12:6] = column[6:0];
      address[15:13] = slice[2:0] ^ address[23:21];
      address[20:16] = bank[4:0] ^ address[25:21];
      line_address = address;
    end
  endfunction

  // REQUEST TABLES
  integer write_count = 0;
  integer write_slice [0:MAX_WRITES-1];
  integer write_bank [0:MAX_WRITES-1];
  integer write_row [0:MAX_WRITES-1];
  integer write_column [0:MAX_WRITES-1];
  integer write_port [0:MAX_WRITES-1];
  reg     write_accepted [0:MAX_WRITES-1];
  reg     write_done [0:MAX_WRITES-1];

  integer read_count = 0;
  integer read_slice [0:MAX_READS-1];
  integer read_bank [0:MAX_READS-1];
  integer read_row [0:MAX_READS-1];
  integer read_column [0:MAX_READS-1];
  integer read_port [0:MAX_READS-1];
  integer read_tag [0:MAX_READS-1];
  integer read_after [0:MAX_READS-1];    // the write that the read must follow, or -1
  reg     read_accepted [0:MAX_READS-1];
  reg     read_done [0:MAX_READS-1];

  // PORT QUEUES
  integer op_count [0:3];
  integer op_next [0:3];
  reg     op_write [0:4*MAX_OPS-1];
  integer op_number [0:4*MAX_OPS-1];
  integer beat_count [0:3];
  integer beat_next [0:3];
  integer beat_write [0:8*MAX_OPS-1];
  integer beat_number [0:8*MAX_OPS-1];
  integer credits [0:3];
  reg     cmd_taken [0:3];
  reg     fabric_closed = 1'b0;           // between the sequencer's DRAIN and POWER_UP
  reg     powered_up = 1'b0;              // from POWER_UP
  integer ready_again [0:3];
  integer taken_again [0:3];

  integer index;

  initial begin
    for (index = 0; index < 4; index = index + 1) begin
      op_count[index] = 0;
      op_next[index] = 0;
      beat_count[index] = 0;
      beat_next[index] = 0;
      credits[index] = 0;
      cmd_taken[index] = 1'b0;
      ready_again[index] = -1;
      taken_again[index] = -1;
    end
    for (index = 0; index < 8; index = index + 1)
      unknown_cycles[index] = 0;
  end

  function integer command_tag(input integer port);
    command_tag = port * 256 + op_count[port];
  endfunction

  task queue_write(input integer port, input integer slice, input integer bank, input integer row,
                   input integer column);
    integer id;
    integer beat;
    begin
      id = write_count;
      write_count = write_count + 1;
      write_slice[id] = slice;
      write_bank[id] = bank;
      write_row[id] = row;
      write_column[id] = column;
      write_port[id] = port;
      write_accepted[id] = 1'b0;
      write_done[id] = 1'b0;
      op_write[port*MAX_OPS + op_count[port]] = 1'b1;
      op_number[port*MAX_OPS + op_count[port]] = id;
      op_count[port] = op_count[port] + 1;
      for (beat = 0; beat < 2; beat = beat + 1) begin
        beat_write[port*2*MAX_OPS + beat_count[port]] = id;
        beat_number[port*2*MAX_OPS + beat_count[port]] = beat;
        beat_count[port] = beat_count[port] + 1;
      end
    end
  endtask

  task queue_read(input integer port, input integer slice, input integer bank, input integer row,
                  input integer column, input integer after);
    integer number;
    begin
      number = read_count;
      read_count = read_count + 1;
      read_slice[number] = slice;
      read_bank[number] = bank;
      read_row[number] = row;
      read_column[number] = column;
      read_port[number] = port;
      read_tag[number] = command_tag(port);
      read_after[number] = after;
      read_accepted[number] = 1'b0;
      read_done[number] = 1'b0;
      op_write[port*MAX_OPS + op_count[port]] = 1'b0;
      op_number[port*MAX_OPS + op_count[port]] = number;
      op_count[port] = op_count[port] + 1;
    end
  endtask

  task queue_read_back(input integer port, input integer id);
    queue_read(port, write_slice[id], write_bank[id], write_row[id], write_column[id], id);
  endtask

  // FABRIC DRIVERS
  always @(negedge ctl_clk) begin : drive
    integer p;
    integer slot;
    integer number;
    for (p = 0; p < 4; p = p + 1) begin
      if (!cmd_valid[p] || cmd_taken[p]) begin
        cmd_taken[p] = 1'b0;
        if (op_next[p] < op_count[p]) begin
          slot = p * MAX_OPS + op_next[p];
          number = op_number[slot];
          cmd_valid[p] = 1'b1;
          cmd_write[p] = op_write[slot];
          cmd_tag[10*p +: 10] = p * 256 + op_next[p];
          if (op_write[slot])
            cmd_addr[40*p +: 40] = line_address(write_slice[number], write_bank[number], write_row[number],
                                                write_column[number]);
          else
            cmd_addr[40*p +: 40] = line_address(read_slice[number], read_bank[number], read_row[number],
                                                read_column[number]);
        end else begin
          cmd_valid[p] = 1'b0;
        end
      end

      if (beat_next[p] < beat_count[p] && credits[p] > 0) begin
        slot = p * 2 * MAX_OPS + beat_next[p];
        wdata_valid[p] = 1'b1;
        wdata[320*p +: 320] = beat_data(beat_write[slot], beat_number[slot]);
      end else begin
        wdata_valid[p] = 1'b0;
      end
    end
  end

  // The outputs are registered and change 20 ps after the edge, so the edge sees the values
  // that the cluster presented in the cycle before it.
  always @(posedge ctl_clk) begin : sample_ports
    integer p;
    integer slot;
    for (p = 0; p < 4; p = p + 1) begin
      if (armed && wdata_credit[p] === 1'b1) begin
        credits[p] = credits[p] + 1;
        if (credits[p] > 8)
          report($sformatf("port %0d holds %0d credits for an eight-beat FIFO", p, credits[p]));
      end
      if (powered_up && cmd_ready[p] === 1'b1 && ready_again[p] < 0)
        ready_again[p] = cycle;
      if (cmd_valid[p] && cmd_ready[p] === 1'b1 && !cmd_taken[p]) begin
        cmd_taken[p] = 1'b1;
        if (powered_up && taken_again[p] < 0)
          taken_again[p] = cycle;
        slot = p * MAX_OPS + op_next[p];
        if (op_write[slot])
          write_accepted[op_number[slot]] = 1'b1;
        else
          read_accepted[op_number[slot]] = 1'b1;
        op_next[p] = op_next[p] + 1;
        if (fabric_closed)
          report($sformatf("port %0d took a command during the power-down", p));
      end
      if (wdata_valid[p]) begin
        beat_next[p] = beat_next[p] + 1;
        credits[p] = credits[p] - 1;
      end
    end
  end

  // DFI MONITOR
  reg [16:0]  open_row [0:255];           // slice * 32 + bank
  integer     pending_bank [0:8*PENDING-1];
  integer     pending_row [0:8*PENDING-1];
  integer     pending_column [0:8*PENDING-1];
  integer     pending_head [0:7];
  integer     pending_tail [0:7];
  reg [319:0] first_beat [0:7];
  reg         beat_half [0:7];
  integer     writes_done = 0;
  integer     reads_done = 0;
  integer     writes_in [0:7];           // at the slice's ports since its reset
  integer     reads_in [0:7];
  integer     writes_out [0:7];          // both beats on the DFI
  integer     reads_out [0:7];
  integer     credits_given [0:7];

  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      pending_head[index] = 0;
      pending_tail[index] = 0;
      beat_half[index] = 1'b0;
    end
    for (index = 0; index < 256; index = index + 1)
      open_row[index] = 17'd0;
  end

  function integer writes_open();
    integer id;
    begin
      writes_open = 0;
      for (id = 0; id < write_count; id = id + 1)
        if (write_accepted[id] && !write_done[id])
          writes_open = writes_open + 1;
    end
  endfunction

  function integer reads_open();
    integer number;
    begin
      reads_open = 0;
      for (number = 0; number < read_count; number = number + 1)
        if (read_accepted[number] && !read_done[number])
          reads_open = reads_open + 1;
    end
  endfunction

  function string line_text(input integer slice, input integer bank, input integer row, input integer column);
    line_text = $sformatf("slice %0d bank %0d row %0d column %0d", slice, bank, row, column);
  endfunction

  task write_command(input integer slice, input integer bank, input integer column);
    integer slot;
    begin
      if (pending_tail[slice] - pending_head[slice] >= PENDING) begin
        report($sformatf("slice %0d has more than %0d WR commands without data", slice, PENDING));
      end else begin
        slot = slice * PENDING + pending_tail[slice] % PENDING;
        pending_bank[slot] = bank;
        pending_row[slot] = open_row[slice*32 + bank];
        pending_column[slot] = column;
        pending_tail[slice] = pending_tail[slice] + 1;
      end
    end
  endtask

  task resolve_write(input integer slice, input [319:0] beat0, input [319:0] beat1);
    integer slot;
    integer id;
    integer older;
    begin
      if (pending_head[slice] == pending_tail[slice]) begin
        report($sformatf("write data on dfi%0d without a WR", slice));
      end else begin
        slot = slice * PENDING + pending_head[slice] % PENDING;
        pending_head[slice] = pending_head[slice] + 1;
        writes_out[slice] = writes_out[slice] + 1;
        id = beat0[27:0];
        if (id >= write_count || beat0 !== beat_data(id, 0) || beat1 !== beat_data(id, 1)) begin
          report($sformatf("WR to %0s carries data of no write", line_text(slice, pending_bank[slot],
                           pending_row[slot], pending_column[slot])));
        end else if (!write_accepted[id] || write_done[id]) begin
          report($sformatf("data of write %0d appears on dfi%0d, but that write is not outstanding", id, slice));
        end else begin
          if (write_slice[id] != slice || write_bank[id] != pending_bank[slot] || write_row[id] != pending_row[slot]
              || write_column[id] != pending_column[slot])
            report($sformatf("write %0d for %0s was written to %0s", id,
                             line_text(write_slice[id], write_bank[id], write_row[id], write_column[id]),
                             line_text(slice, pending_bank[slot], pending_row[slot], pending_column[slot])));
          for (older = 0; older < id; older = older + 1)
            if (!write_done[older] && write_port[older] == write_port[id] && write_slice[older] == slice
                && write_bank[older] == write_bank[id] && write_row[older] == write_row[id]
                && write_column[older] == write_column[id])
              report($sformatf("write %0d passed older write %0d to the same line", id, older));
          write_done[id] = 1'b1;
          writes_done = writes_done + 1;
        end
      end
    end
  endtask

  function write_issued(input integer slice, input integer id);
    integer position;
    integer slot;
    begin
      write_issued = write_done[id];
      for (position = pending_head[slice]; position < pending_tail[slice]; position = position + 1) begin
        slot = slice * PENDING + position % PENDING;
        if (pending_bank[slot] == write_bank[id] && pending_row[slot] == write_row[id]
            && pending_column[slot] == write_column[id])
          write_issued = 1'b1;
      end
    end
  endfunction

  task read_command(input integer slice, input integer bank, input integer column);
    integer number;
    integer found;
    begin
      found = -1;
      reads_out[slice] = reads_out[slice] + 1;
      if (rtag_valid[slice] !== 1'b1)
        report($sformatf("RD on dfi%0d without rtag%0d_valid", slice, slice));
      for (number = 0; number < read_count; number = number + 1)
        if (read_accepted[number] && !read_done[number] && read_tag[number] == rtag_tag[10*slice +: 10]
            && read_port[number] == rtag_port[2*slice +: 2])
          found = number;
      if (found < 0) begin
        report($sformatf("RD on dfi%0d with tag %h port %0d, which no outstanding read carries", slice,
                         rtag_tag[10*slice +: 10], rtag_port[2*slice +: 2]));
      end else begin
        if (read_slice[found] != slice || read_bank[found] != bank || read_row[found] != open_row[slice*32 + bank]
            || read_column[found] != column)
          report($sformatf("read tag %h for %0s issued to %0s", read_tag[found],
                           line_text(read_slice[found], read_bank[found], read_row[found], read_column[found]),
                           line_text(slice, bank, open_row[slice*32 + bank], column)));
        if (read_after[found] >= 0 && !write_issued(slice, read_after[found]))
          report($sformatf("read tag %h issued before the WR of older write %0d", read_tag[found], read_after[found]));
        read_done[found] = 1'b1;
        reads_done = reads_done + 1;
      end
    end
  endtask

  always @(negedge ctl_clk) begin : monitor
    integer     s;
    reg [55:0]  address;
    reg [3:0]   cs_n;
    reg [13:0]  ca0;
    reg [13:0]  ca1;
    reg [13:0]  ca2;
    reg [13:0]  ca3;
    reg [319:0] data;
    if (armed) begin
      for (s = 0; s < 8; s = s + 1) begin
        address = dfi_address[56*s +: 56];
        cs_n = dfi_cs_n[4*s +: 4];
        ca0 = address[13:0];
        ca1 = address[27:14];
        ca2 = address[41:28];
        ca3 = address[55:42];
        if (cs_n[0] === 1'b0 && ca0 != 14'h3fff && ca0[1:0] == 2'b00)
          open_row[32*s + {ca0[10:8], ca0[7:6]}] = {ca1[12:0], ca0[5:2]};
        if (cs_n[2] === 1'b0 && ca2[4:0] == 5'b01101)
          write_command(s, {ca2[10:8], ca2[7:6]}, ca3[8:2]);
        else if (cs_n[2] === 1'b0 && ca2[4:0] == 5'b11101)
          read_command(s, {ca2[10:8], ca2[7:6]}, ca3[8:2]);
        else if (rtag_valid[s] === 1'b1)
          report($sformatf("rtag%0d_valid without a RD on dfi%0d", s, s));
        if (dfi_wrdata_en[4*s +: 4] === 4'hf) begin
          data = dfi_wrdata[320*s +: 320];
          if (!beat_half[s]) begin
            first_beat[s] = data;
            beat_half[s] = 1'b1;
          end else begin
            beat_half[s] = 1'b0;
            resolve_write(s, first_beat[s], data);
          end
        end
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Icarus gives $isunknown of an indexed part-select as 1 whatever its value, so the bits are
  // reduced instead. Narrower values are zero-extended and stay known.
  function unknown(input [319:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  task check_known(input string name, input integer slice, input unknown);
    if (unknown) begin
      if (slice >= 0 && unpowered[slice])
        report($sformatf("%0s is unknown past the clamps while slice %0d is unpowered", name, slice));
      else
        report($sformatf("%0s is unknown", name));
    end
  endtask

  reg     isolated_before = 1'b1;          // the clamps' registers follow the request a cycle later

  // Chains can end in registers without reset, so scan_out may stay unknown in functional mode.
  // The slices' registers come back unknown with VDD_SW, so a slice's chains are judged only
  // while its clamps hold them, and the top's own chains (scan_out[34:32]) are not judged.
  always @(negedge ctl_clk) begin : outputs_known
    integer p;
    integer s;
    if (armed) begin
      for (p = 0; p < 4; p = p + 1) begin
        check_known($sformatf("fab%0d_cmd_ready", p), -1, unknown(cmd_ready[p]));
        check_known($sformatf("fab%0d_wdata_credit", p), -1, unknown(wdata_credit[p]));
      end
      for (s = 0; s < 8; s = s + 1) begin
        check_known($sformatf("dfi%0d_address", s), s, unknown(dfi_address[56*s +: 56]));
        check_known($sformatf("dfi%0d_cs_n", s), s, unknown(dfi_cs_n[4*s +: 4]));
        check_known($sformatf("dfi%0d_wrdata_en", s), s, unknown(dfi_wrdata_en[4*s +: 4]));
        check_known($sformatf("dfi%0d_wrdata", s), s, unknown(dfi_wrdata[320*s +: 320]));
        check_known($sformatf("dfi%0d_rddata_en", s), s, unknown(dfi_rddata_en[4*s +: 4]));
        check_known($sformatf("rtag%0d_valid", s), s, unknown(rtag_valid[s]));
        check_known($sformatf("rtag%0d_tag", s), s, unknown(rtag_tag[10*s +: 10]));
        check_known($sformatf("rtag%0d_port", s), s, unknown(rtag_port[2*s +: 2]));
        if (unpowered[s] || isolated_before)
          check_known($sformatf("scan_out[%0d:%0d]", 4*s+3, 4*s), s, unknown(scan_out[4*s +: 4]));
      end
      check_known("ahb_hreadyout", -1, unknown(ahb_hreadyout));
      check_known("ahb_hresp", -1, unknown(ahb_hresp));
      check_known("ahb_hrdata", -1, unknown(ahb_hrdata));
      check_known("pwr_rail_req", -1, unknown(pwr_rail_req));
      check_known("pwr_sr_hold", -1, unknown(pwr_sr_hold));

      // Outputs of an unpowered slice must sit at their clamp values.
      for (s = 0; s < 8; s = s + 1) begin
        if (unpowered[s]) begin
          if (off_cycle >= 0)
            unknown_cycles[s] = unknown_cycles[s] + 1;
          if (dfi_cs_n[4*s +: 4] !== 4'hf || dfi_address[56*s +: 56] !== 56'd0 || dfi_wrdata_en[4*s +: 4] !== 4'd0
              || dfi_wrdata[320*s +: 320] !== 320'd0 || dfi_rddata_en[4*s +: 4] !== 4'd0 || rtag_valid[s] !== 1'b0
              || rtag_tag[10*s +: 10] !== 10'd0 || rtag_port[2*s +: 2] !== 2'd0 || scan_out[4*s +: 4] !== 4'd0)
            report($sformatf("dfi%0d is not idle while slice %0d is unpowered (cs_n %b, wrdata_en %b)", s, s,
                             dfi_cs_n[4*s +: 4], dfi_wrdata_en[4*s +: 4]));
        end
      end
    end
  end

  // SLICE QUEUES AND CREDITS
  // Requests are counted at the slice's ports and retired when their command, and for a write
  // both data beats, have left on the DFI. A slice reset empties the queues and both sides then
  // count credits from zero.

  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      writes_in[index] = 0;
      reads_in[index] = 0;
      writes_out[index] = 0;
      reads_out[index] = 0;
      credits_given[index] = 0;
    end
  end

  always @(posedge ctl_clk) begin : slice_ports
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      if (!armed || unpowered[s] || slice_reset_n[s] !== 1'b1) begin
        writes_in[s] = 0;
        reads_in[s] = 0;
        writes_out[s] = 0;
        reads_out[s] = 0;
        credits_given[s] = 0;
      end else begin
        if (slice_wr_credit[s] === 1'b1) begin
          credits_given[s] = credits_given[s] + 1;
          if (isolated_before)
            report($sformatf("slice %0d returns a credit into its clamps", s));
        end
        if ((^{slice_req_valid[s], slice_req_write[s], slice_req_beat[s], slice_wr_credit[s]}) === 1'bx)
          report($sformatf("slice %0d has an unknown request or credit", s));
        else if (slice_req_valid[s] && slice_req_write[s] && !slice_req_beat[s]) begin
          writes_in[s] = writes_in[s] + 1;
          if (writes_in[s] > credits_given[s])
            report($sformatf("write %0d reached slice %0d with %0d credits handed out", writes_in[s], s,
                             credits_given[s]));
        end else if (slice_req_valid[s] && !slice_req_write[s])
          reads_in[s] = reads_in[s] + 1;
      end
    end
    isolated_before = isolate_request !== 1'b0;
  end

  // ISOLATION DURING POWER-DOWN
  reg     powering_down = 1'b0;
  reg     isolation_seen = 1'b0;
  integer isolation_cycle = -1;

  always @(negedge ctl_clk) begin : isolation_watch
    integer s;
    integer open_writes;
    integer open_reads;
    integer errors_before;
    if (powering_down && unpowered == 8'd0 && isolate_request === 1'b1 && !isolation_seen) begin
      isolation_seen = 1'b1;
      isolation_cycle = cycle;
      errors_before = errors;
      for (s = 0; s < 8; s = s + 1) begin
        if (writes_in[s] != writes_out[s])
          report($sformatf("slice %0d holds %0d queued writes when isolation is applied", s,
                           writes_in[s] - writes_out[s]));
        else if (reads_in[s] != reads_out[s])
          report($sformatf("slice %0d holds %0d reads when isolation is applied", s, reads_in[s] - reads_out[s]));
        else if (slice_state[2*s +: 2] !== 2'd3 || slice_idle[s] !== 1'b1)
          report($sformatf("slice %0d is in state %0d, idle %b, when isolation is applied", s,
                           slice_state[2*s +: 2], slice_idle[s]));
      end
      open_writes = writes_open();
      open_reads = reads_open();
      note($sformatf("isolation requested, %0d writes and %0d reads outstanding", open_writes, open_reads));
      if (open_writes != 0 || open_reads != 0)
        report($sformatf("%0d accepted writes and %0d reads not on the DFI when isolation is applied",
                         open_writes, open_reads));

      // Requests still in a slice are lost with its rail, and the run after power-up would only
      // wait for them.
      if (errors != errors_before)
        finish_run;
    end
  end

  // SELF-REFRESH HOLD
  // The PHY drives the DRAM's CS_n low and CA to NOP while pwr_sr_hold is set, and passes the DFI
  // otherwise. After an SRE the DRAM leaves self-refresh at the first cycle with CS_n high on its
  // pins, which must be the start of its own slice (pwr_state 1).
  reg [7:0] dram_held = 8'd0;
  reg [7:0] start_nop = 8'd0;              // the slice sent its start NOP while its DRAM was held
  integer   entry_cycle [0:7];
  integer   hold_set_cycle [0:7];
  integer   start_cycle [0:7];
  integer   hold_clear_cycle [0:7];
  integer   exit_cycle [0:7];

  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      entry_cycle[index] = -1;
      hold_set_cycle[index] = -1;
      start_cycle[index] = -1;
      hold_clear_cycle[index] = -1;
      exit_cycle[index] = -1;
    end
  end

  always @(negedge ctl_clk) begin : self_refresh_hold
    integer    s;
    reg [3:0]  pin_cs_n;
    reg [55:0] pin_address;
    reg [13:0] ca0;
    if (armed) begin
      for (s = 0; s < 8; s = s + 1) begin
        pin_cs_n = pwr_sr_hold[s] ? 4'h0 : dfi_cs_n[4*s +: 4];
        pin_address = pwr_sr_hold[s] ? {56{1'b1}} : dfi_address[56*s +: 56];
        ca0 = pin_address[13:0];
        if (entry_cycle[s] >= 0 && pwr_sr_hold[s] === 1'b1 && hold_set_cycle[s] < 0)
          hold_set_cycle[s] = cycle;
        if (entry_cycle[s] >= 0 && !unpowered[s] && slice_state[2*s +: 2] === 2'd1 && start_cycle[s] < 0)
          start_cycle[s] = cycle;
        if (start_cycle[s] >= 0 && pwr_sr_hold[s] === 1'b0 && hold_clear_cycle[s] < 0)
          hold_clear_cycle[s] = cycle;

        if (!dram_held[s]) begin
          if (pin_cs_n[0] === 1'b0 && ca0[4:0] === 5'b10111 && entry_cycle[s] < 0) begin
            dram_held[s] = 1'b1;
            entry_cycle[s] = cycle;
          end
        end else if (pin_cs_n !== 4'h0) begin
          dram_held[s] = 1'b0;
          exit_cycle[s] = cycle;
          if (unpowered[s] || slice_state[2*s +: 2] !== 2'd1)
            report($sformatf("the DRAM of slice %0d leaves self-refresh while the slice is in state %b (pwr_sr_hold %b, dfi%0d_cs_n %b)",
                             s, unpowered[s] ? 2'bxx : slice_state[2*s +: 2], pwr_sr_hold[s], s, dfi_cs_n[4*s +: 4]));
          else if (start_nop[s])
            report($sformatf("the DRAM of slice %0d leaves self-refresh after the start's NOP", s));
        end else if (!unpowered[s] && slice_state[2*s +: 2] === 2'd1 && dfi_cs_n[4*s] === 1'b0) begin
          start_nop[s] = 1'b1;
        end else if (pin_address !== {56{1'b1}}) begin
          report($sformatf("the DRAM of slice %0d gets CA %h in self-refresh", s, pin_address));
        end else if (!unpowered[s] && slice_state[2*s +: 2] === 2'd2) begin
          report($sformatf("slice %0d is running while pwr_sr_hold keeps its DRAM in self-refresh", s));
          dram_held[s] = 1'b0;
        end
      end
    end
  end

  // RAIL OFF AND ON
  // The rail may be off from the cycle that pwr_rail_req falls.
  always @(negedge pwr_rail_req) begin : rail_off
    integer s;
    if (armed && pwr_rail_req === 1'b0) begin
      off_cycle = cycle;
      note("pwr_rail_req low, slice outputs forced unknown");
      if (!isolation_seen)
        report("pwr_rail_req fell before isolation was requested");
      if (pwr_sr_hold !== 8'hff)
        report($sformatf("pwr_rail_req fell with pwr_sr_hold %b", pwr_sr_hold));
      for (s = 0; s < 8; s = s + 1)
        unpower_slice(s);
      unpowered = 8'hff;
    end
  end

  generate
    for (k = 0; k < 8; k = k + 1) begin : g_rail
      integer reset_edges = 0;

      always @(posedge slice_clock[k]) begin
        if (!unpowered[k])
          reset_edges = 0;
        else if (pwr_rail_good === 1'b1 && slice_reset_n[k] === 1'b0)
          reset_edges = reset_edges + 1;
        if (unpowered[k] && reset_edges == RESET_EDGES)
          release_due[k] = 1'b1;
      end
    end
  endgenerate

  integer release_cycle = -1;

  always @(negedge ctl_clk) begin : rail_on
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      if (release_due[s]) begin
        release_due[s] = 1'b0;
        unpowered[s] = 1'b0;
        repower_slice(s);
        if (s == 0) begin
          release_cycle = cycle;
          note($sformatf("slice outputs released, isolation request %b", isolate_request));
        end
      end
    end
    if (release_cycle >= 0 && isolate_request === 1'b0) begin
      note($sformatf("isolation request low %0d cycles after the slice outputs were released",
                     cycle - release_cycle));
      release_cycle = -1;
    end
  end

  // AHB-LITE MANAGER
  task ahb_transfer(input write, input [11:0] address, input [31:0] value, output [31:0] read_value);
    integer waits;
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_hsize = 3'b010;
      ahb_haddr = address;
      @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = 12'd0;
      ahb_hwdata = write ? value : 32'd0;
      waits = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1) begin
        waits = waits + 1;
        if (waits > 2000) begin
          report($sformatf("AHB transfer to %h not finished after 2000 wait states", address));
          finish_run;
        end
        @(posedge hclk);
      end
      read_value = ahb_hrdata;
      if (ahb_hresp !== 1'b0)
        report($sformatf("AHB transfer to %h got HRESP %b", address, ahb_hresp));
    end
  endtask

  task register_write(input [11:0] address, input [31:0] value);
    reg [31:0] ignored;
    ahb_transfer(1'b1, address, value, ignored);
  endtask

  task wait_status(input [31:0] expected, input [31:0] mask, input integer polls, input string label);
    reg [31:0] value;
    integer    poll;
    begin
      ahb_transfer(1'b0, STATUS_ADDRESS, 32'd0, value);
      for (poll = 1; poll < polls && (value & mask) !== (expected & mask); poll = poll + 1)
        ahb_transfer(1'b0, STATUS_ADDRESS, 32'd0, value);
      if ((value & mask) !== (expected & mask))
        report($sformatf("%0s: STATUS still %h after %0d reads, expected %h under mask %h", label, value, polls,
                         expected, mask));
      else
        note($sformatf("%0s: STATUS %h", label, value));
    end
  endtask

  function [31:0] status_value(input [2:0] state, input rail_good, input isolated, input fabric_ready);
    status_value = {24'd0, fabric_ready, isolated, rail_good, state, 2'b00};
  endfunction

  // STATE, RAIL GOOD, ISOLATED AND FABRIC READY
  localparam [31:0] STATE_MASK = 32'h0000_00fc;
  localparam [31:0] SLICES_MASK = 32'h00ff_ff00;
  localparam [31:0] SLICES_RUNNING = 32'h00aa_aa00;

  // ENDING
  task finish_run;
    integer p;
    integer s;
    integer window;
    begin
      window = unknown_cycles[0];
      for (s = 1; s < 8; s = s + 1)
        if (unknown_cycles[s] < window)
          window = unknown_cycles[s];
      if (errors == 0)
        $display("power cycle: PASS, %0d cycles, %0d writes and %0d reads checked, slice registers %0s at power-up, slice outputs unknown for %0d cycles with every functional output known, queues empty at isolation, every DRAM held in self-refresh until its slice started, all four ports taking commands from cycle %0d",
                 cycle, writes_done, reads_done, $test$plusargs("power_random") ? "random" : "unknown", window,
                 ready_again[0]);
      else
        $display("power cycle: FAIL, %0s (%0d errors)", first_error, errors);
      $finish;
    end
  endtask

  always @(negedge ctl_clk) begin : protocol
    integer s;
    for (s = 0; s < 8; s = s + 1)
      if (violations[32*s +: 32] != violations_seen[32*s +: 32]) begin
        violations_seen[32*s +: 32] = violations[32*s +: 32];
        report($sformatf("DDR5 protocol violation on dfi%0d", s));
      end
  end

  always @(posedge ctl_clk)
    if (errors >= 50)
      finish_run;

  initial begin
    #(CYCLE_LIMIT * CTL_PERIOD);
    report($sformatf("time-out after %0d cycles", CYCLE_LIMIT));
    finish_run;
  end

  // SEQUENCE
  initial begin : scenario
    integer p;
    integer i;
    integer s;
    integer first_write [0:3];
    integer late_write [0:1];
    integer after_write [0:3][0:5];
    integer waited;
    integer polls;
    reg [31:0] status;

    // With test_mode high the clamps pass, so the forced unknowns must show at the top's outputs.
    repeat (8) @(posedge ctl_clk);
    test_mode = 1'b1;
    @(negedge ctl_clk);
    for (s = 0; s < 8; s = s + 1)
      if (!unknown(dfi_cs_n[4*s +: 4]) || !unknown(dfi_wrdata_en[4*s +: 4]) || !unknown(rtag_valid[s])
          || !unknown(scan_out[4*s +: 4]))
        report($sformatf("the forced unknowns of slice %0d do not reach the top's outputs", s));
    test_mode = 1'b0;

    // Outputs are judged once both resets have acted.
    repeat (8) @(posedge ctl_clk);
    #0.2;
    armed = 1'b1;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;

    // BRING-UP
    // Each start waits tXS, which is cut from 336 cycles to keep the gate-level run short.
    wait_status(32'h2, 32'h2, 400, "automatic LOAD after ctl_rst_n");
    register_write(TIMING5_ADDRESS, {4'd0, 4'd10, 4'd0, 4'd8, 6'd0, TXS});
    register_write(CONTROL_ADDRESS, CONTROL_LOAD);
    wait_status(32'h2, 32'h2, 400, "LOAD of the shorter tXS");
    wait_status(status_value(STATE_HALTED, 1'b1, 1'b0, 1'b0), STATE_MASK, 400, "slices halted");
    register_write(CONTROL_ADDRESS, CONTROL_START);
    wait_status(status_value(STATE_RUNNING, 1'b1, 1'b0, 1'b1) | SLICES_RUNNING, STATE_MASK | SLICES_MASK, 600,
                "slices running");

    // TRAFFIC BEFORE POWER-DOWN
    // Each slice gets a page-miss write from every port, which waits in its queue for a drain.
    for (p = 0; p < 4; p = p + 1) begin
      first_write[p] = write_count;
      for (i = 0; i < 8; i = i + 1)
        queue_write(p, (2 * p + i) % 8, 8 * p + i, 200 + 16 * p + i, 3 * i + p);
    end
    queue_write(1, write_slice[first_write[1]], write_bank[first_write[1]], write_row[first_write[1]],
                write_column[first_write[1]]);
    queue_read_back(3, first_write[3]);
    queue_read(0, 5, 31, 777, 9, -1);

    waited = 0;
    while ((op_next[0] < op_count[0] || op_next[1] < op_count[1] || op_next[2] < op_count[2]
            || op_next[3] < op_count[3] || beat_next[0] < beat_count[0] || beat_next[1] < beat_count[1]
            || beat_next[2] < beat_count[2] || beat_next[3] < beat_count[3]) && waited < 1000) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    note($sformatf("%0d writes and %0d reads accepted, %0d writes on the DFI", write_count, read_count, writes_done));

    // POWER-DOWN
    powering_down = 1'b1;
    register_write(CONTROL_ADDRESS, CONTROL_POWER_DOWN);
    wait_status({27'd0, STATE_DRAIN, 2'b00}, 32'h10, 100, "POWER_DOWN seen");
    fabric_closed = 1'b1;
    note($sformatf("%0d accepted writes not yet on the DFI", writes_open()));

    // Commands sent now wait in the ports for power-up, and their beats stay in the FIFO.
    late_write[0] = write_count;
    queue_write(2, 3, 20, 900, 40);
    late_write[1] = write_count;
    queue_write(2, 6, 21, 901, 41);

    waited = 0;
    while (pwr_rail_req !== 1'b0 && waited < 1000) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    if (pwr_rail_req !== 1'b0)
      report("pwr_rail_req still high 1000 cycles after POWER_DOWN");
    wait (pwr_rail_good === 1'b0);

    // STATUS carries each slice's clamped state, so it is read all through the off time.
    waited = cycle;
    polls = 0;
    while (cycle - waited < OFF_CYCLES) begin
      ahb_transfer(1'b0, STATUS_ADDRESS, 32'd0, status);
      polls = polls + 1;
      if (cycle - waited > 20 && (status & (STATE_MASK | SLICES_MASK)) !== status_value(STATE_OFF, 1'b0, 1'b1, 1'b0))
        report($sformatf("STATUS reads %h while the slices are off", status));
    end
    note($sformatf("off: STATUS %h, read %0d times", status, polls));

    // TRAFFIC AFTER POWER-UP
    // Every port has commands waiting before POWER_UP, so each takes one in the first cycle that
    // it is ready. Lines written before the power-down are written again, and every write is read
    // back, which drains it ahead of its read.
    for (p = 0; p < 4; p = p + 1) begin
      for (i = 0; i < 6; i = i + 1) begin
        after_write[p][i] = write_count;
        if (i < 2)
          queue_write(p, write_slice[first_write[p] + i], write_bank[first_write[p] + i],
                      write_row[first_write[p] + i], write_column[first_write[p] + i]);
        else
          queue_write(p, (p + 3 * i) % 8, (5 * i + p) % 32, 400 + 8 * p + i, 7 * i + p);
      end
      for (i = 0; i < 6; i = i + 1)
        queue_read_back(p, after_write[p][i]);
    end
    queue_read_back(2, late_write[0]);
    queue_read_back(2, late_write[1]);

    // POWER-UP
    powering_down = 1'b0;
    fabric_closed = 1'b0;
    powered_up = 1'b1;
    register_write(CONTROL_ADDRESS, CONTROL_POWER_UP);
    wait_status(status_value(STATE_RUNNING, 1'b1, 1'b0, 1'b1), STATE_MASK, 400, "running again");
    if (unpowered != 8'd0)
      report($sformatf("slices %b still unpowered after power-up", unpowered));

    waited = 0;
    while ((writes_open() != 0 || reads_open() != 0 || op_next[0] < op_count[0] || op_next[1] < op_count[1]
            || op_next[2] < op_count[2] || op_next[3] < op_count[3]) && waited < 1500) begin
      @(posedge ctl_clk);
      waited = waited + 1;
    end
    repeat (20) @(posedge ctl_clk);

    // FINAL STATE
    if (writes_done != write_count)
      report($sformatf("%0d of %0d writes reached the DFI", writes_done, write_count));
    if (reads_done != read_count)
      report($sformatf("%0d of %0d reads were issued", reads_done, read_count));
    for (p = 0; p < 4; p = p + 1)
      if (credits[p] != 8)
        report($sformatf("port %0d holds %0d credits at the end, expected 8", p, credits[p]));
    if (!isolation_seen)
      report("the slices were never isolated");
    for (s = 0; s < 8; s = s + 1)
      if (unknown_cycles[s] == 0)
        report($sformatf("slice %0d outputs were never forced unknown", s));
    if (pwr_sr_hold !== 8'h00)
      report($sformatf("pwr_sr_hold is %b with every slice running", pwr_sr_hold));
    for (p = 0; p < 4; p = p + 1) begin
      if (taken_again[p] < 0)
        report($sformatf("port %0d took no command after power-up", p));
      else if (taken_again[p] != ready_again[p])
        report($sformatf("port %0d was ready again in cycle %0d and took its first command in cycle %0d", p,
                         ready_again[p], taken_again[p]));
    end
    note($sformatf("ports ready again in cycles %0d, %0d, %0d and %0d, each taking a command in that cycle",
                   ready_again[0], ready_again[1], ready_again[2], ready_again[3]));
    for (s = 0; s < 8; s = s + 1) begin
      if (credits_given[s] - writes_in[s] != 16 && credits_given[s] - writes_in[s] != WQ_DEPTH)
        report($sformatf("slice %0d has %0d credits out at the end, expected 16 or %0d", s,
                         credits_given[s] - writes_in[s], WQ_DEPTH));
      if (entry_cycle[s] < 0 || exit_cycle[s] < 0 || hold_clear_cycle[s] < 0)
        report($sformatf("slice %0d: SRE in cycle %0d, DRAM exit in cycle %0d, pwr_sr_hold cleared in cycle %0d",
                         s, entry_cycle[s], exit_cycle[s], hold_clear_cycle[s]));
      else
        note($sformatf("slice %0d: pwr_sr_hold set %0d cycles after SRE, %0d before isolation; cleared %0d cycles after the start, DRAM exit %0d after it; %0d credits out",
                       s, hold_set_cycle[s] - entry_cycle[s], isolation_cycle - hold_set_cycle[s],
                       hold_clear_cycle[s] - start_cycle[s], exit_cycle[s] - start_cycle[s],
                       credits_given[s] - writes_in[s]));
    end
    finish_run;
  end

endmodule

`default_nettype wire
