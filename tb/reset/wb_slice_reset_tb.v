`timescale 1ns/1ps

module wb_slice_reset_tb;

  localparam PERIOD = 1.25;
  localparam RESET_CYCLES = 16;            // as long as the sequencer holds a slice in reset
  localparam RUN_CYCLES = 600;

  // INPUTS
  reg          ctl_clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          req_valid = 1'b0;
  reg          req_write = 1'b0;
  reg          req_beat = 1'b0;
  reg [4:0]    req_bank = 5'd0;
  reg [16:0]   req_row = 17'd0;
  reg [6:0]    req_col = 7'd0;
  reg [9:0]    req_tag = 10'd0;
  reg [1:0]    req_port = 2'd0;
  reg [319:0]  req_data = 320'd0;
  reg          pwr_run = 1'b0;
  reg          pwr_sr_req = 1'b0;
  reg          scan_en = 1'b0;
  reg [3:0]    scan_in = 4'd0;

  // Register defaults (DDR5-6400AN in ctl_clk cycles)
  reg [5:0]    cfg_trcd = 6'd11;
  reg [5:0]    cfg_trp = 6'd12;
  reg [5:0]    cfg_tras = 6'd26;
  reg [5:0]    cfg_trc = 6'd38;
  reg [5:0]    cfg_trrd_s = 6'd2;
  reg [5:0]    cfg_trrd_l = 6'd4;
  reg [5:0]    cfg_tfaw = 6'd8;
  reg [5:0]    cfg_trtp = 6'd7;
  reg [5:0]    cfg_tccd_s = 6'd2;
  reg [5:0]    cfg_tccd_l = 6'd4;
  reg [5:0]    cfg_tccd_s_wr = 6'd2;
  reg [5:0]    cfg_tccd_l_wr = 6'd8;
  reg [5:0]    cfg_twr = 6'd38;
  reg [5:0]    cfg_twtr_s = 6'd15;
  reg [5:0]    cfg_twtr_l = 6'd21;
  reg [5:0]    cfg_trtw = 6'd3;
  reg [11:0]   cfg_trefi = 12'd3120;
  reg [9:0]    cfg_trfc = 10'd328;
  reg [9:0]    cfg_txs = 10'd336;
  reg [3:0]    cfg_wrlat = 4'd8;
  reg [3:0]    cfg_rdlat = 4'd10;
  reg [15:0]   cfg_thr_low = 16'd500;
  reg [15:0]   cfg_thr_high = 16'd1000;
  reg [1:0]    cfg_size_mode = 2'd0;
  reg [5:0]    cfg_wm_margin = 6'd4;
  reg [7:0]    cfg_age_limit = 8'd64;
  reg [5:0]    cfg_drain_batch = 6'd8;
  reg [5:0]    cfg_read_batch = 6'd4;

  // OUTPUTS
  wire         req_ready;
  wire         wr_credit;
  wire [1:0]   pwr_state;
  wire         pwr_idle;
  wire [55:0]  dfi_address;
  wire [3:0]   dfi_cs_n;
  wire [3:0]   dfi_wrdata_en;
  wire [319:0] dfi_wrdata;
  wire [3:0]   dfi_rddata_en;
  wire         rtag_valid;
  wire [9:0]   rtag_tag;
  wire [1:0]   rtag_port;
  wire [3:0]   scan_out;

  wb_slice dut (.*);

  always #(PERIOD / 2) ctl_clk = ~ctl_clk;

  integer errors = 0;

  task check(input [8*16-1:0] name, input unknown);
    if (unknown) begin
      if (errors < 20)
        $display("reset check: %0s is unknown at %0t ps", name, $time);
      errors = errors + 1;
    end
  endtask

  task check_outputs;
    begin
      check("req_ready", $isunknown(req_ready));
      check("wr_credit", $isunknown(wr_credit));
      check("pwr_state", $isunknown(pwr_state));
      check("pwr_idle", $isunknown(pwr_idle));
      check("dfi_cs_n", $isunknown(dfi_cs_n));
      check("dfi_wrdata_en", $isunknown(dfi_wrdata_en));
      check("dfi_rddata_en", $isunknown(dfi_rddata_en));
      check("dfi_address", $isunknown(dfi_address));
      check("rtag_valid", $isunknown(rtag_valid));
    end
  endtask

  integer cycle;

  // The last cycle of reset is checked, then every cycle after it. The slice is started
  // a while after reset so that the start sequence is covered too.
  initial begin
    repeat (RESET_CYCLES) @(posedge ctl_clk);
    #(PERIOD / 4);
    check_outputs;
    rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1) begin
      @(posedge ctl_clk);
      #(PERIOD / 4);
      check_outputs;
      if (cycle == 32)
        pwr_run = 1'b1;
    end
    if (errors == 0)
      $display("reset check: PASS, wb_slice, %0d cycles after reset, pwr_state %0d", RUN_CYCLES, pwr_state);
    else
      $display("reset check: FAIL, wb_slice, %0d unknown outputs", errors);
    $finish;
  end

endmodule
