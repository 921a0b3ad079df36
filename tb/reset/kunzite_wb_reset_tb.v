`timescale 1ns/1ps

`define CHECK(signal) check(`"signal`", $isunknown(signal));

module kunzite_wb_reset_tb;

  localparam CTL_PERIOD = 1.25;
  localparam AHB_PERIOD = 2.5;
  localparam RESET_CYCLES = 10;
  localparam RUN_CYCLES = 200;
  localparam LOAD_LIMIT = 400;                   // hclk cycles from ctl_rst_n release to STATUS.loaded

  localparam [11:0]  ADDR_STATUS = 12'h008;
  localparam [2:0]   HALTED = 3'd2;
  localparam [21:0]  STATUS_RESET = 22'h000010;     // RAIL_WAIT, rail not good, isolated

  // CLOCKS AND RESETS
  reg          ctl_clk = 1'b0;
  reg          hclk = 1'b0;
  reg          ctl_rst_n = 1'b0;
  reg          hresetn = 1'b0;

  // FABRIC PORTS
  reg          fab0_cmd_valid = 1'b0;
  reg          fab0_cmd_write = 1'b0;
  reg [39:0]   fab0_cmd_addr = 40'd0;
  reg [9:0]    fab0_cmd_tag = 10'd0;
  reg          fab0_wdata_valid = 1'b0;
  reg [319:0]  fab0_wdata = 320'd0;
  wire         fab0_cmd_ready;
  wire         fab0_wdata_credit;

  reg          fab1_cmd_valid = 1'b0;
  reg          fab1_cmd_write = 1'b0;
  reg [39:0]   fab1_cmd_addr = 40'd0;
  reg [9:0]    fab1_cmd_tag = 10'd0;
  reg          fab1_wdata_valid = 1'b0;
  reg [319:0]  fab1_wdata = 320'd0;
  wire         fab1_cmd_ready;
  wire         fab1_wdata_credit;

  reg          fab2_cmd_valid = 1'b0;
  reg          fab2_cmd_write = 1'b0;
  reg [39:0]   fab2_cmd_addr = 40'd0;
  reg [9:0]    fab2_cmd_tag = 10'd0;
  reg          fab2_wdata_valid = 1'b0;
  reg [319:0]  fab2_wdata = 320'd0;
  wire         fab2_cmd_ready;
  wire         fab2_wdata_credit;

  reg          fab3_cmd_valid = 1'b0;
  reg          fab3_cmd_write = 1'b0;
  reg [39:0]   fab3_cmd_addr = 40'd0;
  reg [9:0]    fab3_cmd_tag = 10'd0;
  reg          fab3_wdata_valid = 1'b0;
  reg [319:0]  fab3_wdata = 320'd0;
  wire         fab3_cmd_ready;
  wire         fab3_wdata_credit;

  // DFI AND READ ISSUE RECORDS
  wire [55:0]  dfi0_address;
  wire [3:0]   dfi0_cs_n;
  wire [3:0]   dfi0_wrdata_en;
  wire [319:0] dfi0_wrdata;
  wire [3:0]   dfi0_rddata_en;
  wire         rtag0_valid;
  wire [9:0]   rtag0_tag;
  wire [1:0]   rtag0_port;

  wire [55:0]  dfi1_address;
  wire [3:0]   dfi1_cs_n;
  wire [3:0]   dfi1_wrdata_en;
  wire [319:0] dfi1_wrdata;
  wire [3:0]   dfi1_rddata_en;
  wire         rtag1_valid;
  wire [9:0]   rtag1_tag;
  wire [1:0]   rtag1_port;

  wire [55:0]  dfi2_address;
  wire [3:0]   dfi2_cs_n;
  wire [3:0]   dfi2_wrdata_en;
  wire [319:0] dfi2_wrdata;
  wire [3:0]   dfi2_rddata_en;
  wire         rtag2_valid;
  wire [9:0]   rtag2_tag;
  wire [1:0]   rtag2_port;

  wire [55:0]  dfi3_address;
  wire [3:0]   dfi3_cs_n;
  wire [3:0]   dfi3_wrdata_en;
  wire [319:0] dfi3_wrdata;
  wire [3:0]   dfi3_rddata_en;
  wire         rtag3_valid;
  wire [9:0]   rtag3_tag;
  wire [1:0]   rtag3_port;

  wire [55:0]  dfi4_address;
  wire [3:0]   dfi4_cs_n;
  wire [3:0]   dfi4_wrdata_en;
  wire [319:0] dfi4_wrdata;
  wire [3:0]   dfi4_rddata_en;
  wire         rtag4_valid;
  wire [9:0]   rtag4_tag;
  wire [1:0]   rtag4_port;

  wire [55:0]  dfi5_address;
  wire [3:0]   dfi5_cs_n;
  wire [3:0]   dfi5_wrdata_en;
  wire [319:0] dfi5_wrdata;
  wire [3:0]   dfi5_rddata_en;
  wire         rtag5_valid;
  wire [9:0]   rtag5_tag;
  wire [1:0]   rtag5_port;

  wire [55:0]  dfi6_address;
  wire [3:0]   dfi6_cs_n;
  wire [3:0]   dfi6_wrdata_en;
  wire [319:0] dfi6_wrdata;
  wire [3:0]   dfi6_rddata_en;
  wire         rtag6_valid;
  wire [9:0]   rtag6_tag;
  wire [1:0]   rtag6_port;

  wire [55:0]  dfi7_address;
  wire [3:0]   dfi7_cs_n;
  wire [3:0]   dfi7_wrdata_en;
  wire [319:0] dfi7_wrdata;
  wire [3:0]   dfi7_rddata_en;
  wire         rtag7_valid;
  wire [9:0]   rtag7_tag;
  wire [1:0]   rtag7_port;

  // AHB-LITE
  reg          ahb_hsel = 1'b0;
  reg [1:0]    ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg [2:0]    ahb_hsize = 3'b010;
  reg [11:0]   ahb_haddr = 12'd0;
  reg [31:0]   ahb_hwdata = 32'd0;
  reg          ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;

  // POWER AND TEST
  reg          pwr_rail_good = 1'b1;
  wire         pwr_rail_req;
  wire [7:0]   pwr_sr_hold;
  reg          scan_en = 1'b0;
  reg          test_mode = 1'b0;
  reg [34:0]   scan_in = 35'd0;
  wire [34:0]  scan_out;

  kunzite_wb dut (.*);

  // The two clocks are asynchronous, so hclk starts off the ctl_clk grid.
  always #(CTL_PERIOD / 2) ctl_clk = ~ctl_clk;
  initial begin
    #0.3;
    forever #(AHB_PERIOD / 2) hclk = ~hclk;
  end

  integer errors = 0;

  task check(input [8*24-1:0] name, input unknown);
    if (unknown) begin
      if (errors < 20)
        $display("reset check: %0s is unknown at %0t ps", name, $time);
      errors = errors + 1;
    end
  endtask

  task check_outputs;
    begin
      `CHECK(fab0_cmd_ready)
      `CHECK(fab0_wdata_credit)
      `CHECK(fab1_cmd_ready)
      `CHECK(fab1_wdata_credit)
      `CHECK(fab2_cmd_ready)
      `CHECK(fab2_wdata_credit)
      `CHECK(fab3_cmd_ready)
      `CHECK(fab3_wdata_credit)
      `CHECK(dfi0_address)
      `CHECK(dfi0_cs_n)
      `CHECK(dfi0_wrdata_en)
      `CHECK(dfi0_rddata_en)
      `CHECK(rtag0_valid)
      `CHECK(dfi1_address)
      `CHECK(dfi1_cs_n)
      `CHECK(dfi1_wrdata_en)
      `CHECK(dfi1_rddata_en)
      `CHECK(rtag1_valid)
      `CHECK(dfi2_address)
      `CHECK(dfi2_cs_n)
      `CHECK(dfi2_wrdata_en)
      `CHECK(dfi2_rddata_en)
      `CHECK(rtag2_valid)
      `CHECK(dfi3_address)
      `CHECK(dfi3_cs_n)
      `CHECK(dfi3_wrdata_en)
      `CHECK(dfi3_rddata_en)
      `CHECK(rtag3_valid)
      `CHECK(dfi4_address)
      `CHECK(dfi4_cs_n)
      `CHECK(dfi4_wrdata_en)
      `CHECK(dfi4_rddata_en)
      `CHECK(rtag4_valid)
      `CHECK(dfi5_address)
      `CHECK(dfi5_cs_n)
      `CHECK(dfi5_wrdata_en)
      `CHECK(dfi5_rddata_en)
      `CHECK(rtag5_valid)
      `CHECK(dfi6_address)
      `CHECK(dfi6_cs_n)
      `CHECK(dfi6_wrdata_en)
      `CHECK(dfi6_rddata_en)
      `CHECK(rtag6_valid)
      `CHECK(dfi7_address)
      `CHECK(dfi7_cs_n)
      `CHECK(dfi7_wrdata_en)
      `CHECK(dfi7_rddata_en)
      `CHECK(rtag7_valid)
      `CHECK(ahb_hreadyout)
      `CHECK(ahb_hresp)
      `CHECK(pwr_rail_req)
      `CHECK(pwr_sr_hold)
    end
  endtask

  // STATUS READS
  // Each read is judged at the edge that ends its data phase. While ctl_rst_n is low no word
  // crosses, so STATUS[23:2] must be exactly its reset value, even with the rail good.
  reg     read_in_data = 1'b0;
  reg     loaded_seen = 1'b0;
  integer reads_in_reset = 0;
  integer reads_after_reset = 0;
  integer status_errors = 0;

  task status_error(input [31:0] data, input [8*40-1:0] reason);
    begin
      if (status_errors < 20)
        $display("reset check: STATUS read at %0t ps gave %08h, %0s", $time, data, reason);
      status_errors = status_errors + 1;
    end
  endtask

  task check_status(input [31:0] data);
    begin
      if (!ctl_rst_n)
        reads_in_reset = reads_in_reset + 1;
      else
        reads_after_reset = reads_after_reset + 1;

      if ($isunknown(data))
        status_error(data, "unknown bits");
      else if (data[31:24] != 8'd0)
        status_error(data, "bits above 23 set");
      else if (!ctl_rst_n && data[23:2] != STATUS_RESET)
        status_error(data, "not the reset value");
      else if (data[4:2] > HALTED || data[7] || data[23:8] != 16'd0)
        status_error(data, "past HALTED before START");
      else if (ctl_rst_n && data[1])
        loaded_seen = 1'b1;
    end
  endtask

  always @(posedge hclk) begin
    if (read_in_data && ahb_hreadyout)
      check_status(ahb_hrdata);
    if (ahb_hreadyout)
      read_in_data <= hresetn & ahb_hsel & ahb_hready & ahb_htrans[1] & ~ahb_hwrite;
  end

  task read_status;
    begin
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ADDR_STATUS;
      @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
  endtask

  // Idle hclk cycles between the reads in reset, 0 to 20 ctl_clk cycles
  integer read_gap [0:10];

  initial begin
    read_gap[0] = 0;
    read_gap[1] = 10;
    read_gap[2] = 1;
    read_gap[3] = 4;
    read_gap[4] = 0;
    read_gap[5] = 7;
    read_gap[6] = 2;
    read_gap[7] = 10;
    read_gap[8] = 0;
    read_gap[9] = 5;
    read_gap[10] = 3;
  end

  // OUTPUT CHECKS
  reg run_over = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge ctl_clk);
    while (!run_over) begin
      #(CTL_PERIOD / 4);
      check_outputs;
      @(posedge ctl_clk);
    end
  end

  // POWER-UP
  // The rail is up throughout, so the sequencer resets the slices and lifts isolation within the
  // run, and the slice outputs reach the pins. START is never written.
  integer read;
  integer wait_cycles;

  initial begin
    repeat (RESET_CYCLES) @(posedge ctl_clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    for (read = 0; read < 12; read = read + 1) begin
      if (read > 0)
        repeat (read_gap[read - 1]) @(posedge hclk);
      read_status;
    end
    @(posedge hclk);
    @(posedge hclk);

    // Release, then STATUS back to back until loaded
    @(negedge ctl_clk);
    ctl_rst_n = 1'b1;
    fork
      begin
        repeat (RUN_CYCLES) @(posedge ctl_clk);
      end
      begin
        @(posedge hclk);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ADDR_STATUS;
        wait_cycles = 0;
        while (!loaded_seen && wait_cycles < LOAD_LIMIT) begin
          @(posedge hclk);
          wait_cycles = wait_cycles + 1;
        end
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        @(posedge hclk);
      end
    join
    run_over = 1'b1;

    if (reads_in_reset != 12)
      status_error(32'd0, "twelve reads in reset not all served");
    if (!loaded_seen)
      status_error(32'd0, "loaded never set");
    $display("reset check: %0d STATUS reads with ctl_rst_n low, %0d after its release until loaded",
             reads_in_reset, reads_after_reset);
    if (errors == 0 && status_errors == 0)
      $display("reset check: PASS, kunzite_wb, %0d cycles after reset", RUN_CYCLES);
    else
      $display("reset check: FAIL, kunzite_wb, %0d unknown outputs, %0d bad STATUS reads", errors, status_errors);
    $finish;
  end

endmodule
