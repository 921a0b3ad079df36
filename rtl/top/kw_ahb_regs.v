// AHB-Lite register block and the hclk side of the configuration handshake.
module kw_ahb_regs #(
  parameter [195:0] CONFIG_RESET = 196'd0
) (
  input  wire         hclk,
  input  wire         hresetn,
  input  wire         scan_en,

  // AHB-LITE SUBORDINATE
  input  wire         ahb_hsel,
  // SEQ and NONSEQ are served alike, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [11:0]  ahb_haddr,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,
  output wire [31:0]  ahb_hrdata,

  // CONTROLLER CLOCK SIDE
  output wire         request,
  output wire [3:0]   command,
  output wire [195:0] config_image,
  input  wire         acknowledge,       // ctl_clk
  input  wire         load_wanted,       // ctl_clk
  input  wire [21:0]  status_word,       // ctl_clk, held until taken
  input  wire         status_toggle,     // ctl_clk
  output wire         status_taken
);

  localparam [31:0] BLOCK_ID = 32'h4B570100;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_TIMING0 = 12'h010;
  localparam [11:0] ADDR_TIMING1 = 12'h014;
  localparam [11:0] ADDR_TIMING2 = 12'h018;
  localparam [11:0] ADDR_TIMING3 = 12'h01C;
  localparam [11:0] ADDR_TIMING4 = 12'h020;
  localparam [11:0] ADDR_TIMING5 = 12'h024;
  localparam [11:0] ADDR_POLICY = 12'h030;
  localparam [11:0] ADDR_QUEUE = 12'h034;
  localparam [11:0] ADDR_DRAIN = 12'h038;

  localparam [1:0] HS_IDLE = 2'd0;
  localparam [1:0] HS_WAIT = 2'd1;
  localparam [1:0] HS_REQUEST = 2'd2;
  localparam [1:0] HS_RELEASE = 2'd3;

  // SYNCHRONISERS
  wire        acknowledge_sync;
  wire        load_wanted_sync;
  wire        status_toggle_sync;

  kw_sync u_sync_acknowledge (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  kw_sync u_sync_load_wanted (
    .clk      (hclk),
    .data_in  (load_wanted),
    .data_out (load_wanted_sync)
  );

  kw_sync u_sync_status_toggle (
    .clk      (hclk),
    .data_in  (status_toggle),
    .data_out (status_toggle_sync)
  );

  // STATUS WORD
  // A new word is taken whole when the toggle changes, while the controller
  // side holds it. The toggle is returned as the acknowledge. While hresetn is
  // low the copy holds the reset value, the word that the sequencer holds in
  // reset: RAIL_WAIT, isolation on, the rail not good, fabric not ready and
  // every slice state 0. The returned toggle is then 0, so the controller side
  // loads a new word, which crosses once hresetn is released.
  localparam [21:0] STATUS_RESET = 22'h000010;

  reg         status_taken_q;
  reg  [21:0] status_q;
  wire        status_capture = status_toggle_sync ^ status_taken_q;
  wire        status_clk;

  always @(posedge hclk) begin
    if (!hresetn) begin
      status_taken_q <= 1'b0;
    end else begin
      status_taken_q <= status_toggle_sync;
    end
  end

  kw_clock_gate u_status_clock_gate (
    .clk         (hclk),
    .enable      (status_capture | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    if (!hresetn) begin
      status_q <= STATUS_RESET;
    end else begin
      status_q <= status_word;
    end
  end

  assign status_taken = status_taken_q;

  // DATA PHASE
  reg        data_valid;
  reg        data_write;
  reg        data_bad_size;
  reg [11:0] data_addr;
  reg        error_second;
  reg [1:0]  hs_state;

  wire address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire busy = hs_state != HS_IDLE;

  wire hit_control = data_addr == ADDR_CONTROL;
  wire hit_timing0 = data_addr == ADDR_TIMING0;
  wire hit_timing1 = data_addr == ADDR_TIMING1;
  wire hit_timing2 = data_addr == ADDR_TIMING2;
  wire hit_timing3 = data_addr == ADDR_TIMING3;
  wire hit_timing4 = data_addr == ADDR_TIMING4;
  wire hit_timing5 = data_addr == ADDR_TIMING5;
  wire hit_policy = data_addr == ADDR_POLICY;
  wire hit_queue = data_addr == ADDR_QUEUE;
  wire hit_drain = data_addr == ADDR_DRAIN;
  wire hit_config = hit_timing0 | hit_timing1 | hit_timing2 | hit_timing3 | hit_timing4 | hit_timing5 | hit_policy | hit_queue | hit_drain;

  // A non-word size takes two ERROR cycles. A write that would change the
  // command or the configuration while a handshake runs waits for it.
  wire error_first = data_valid & data_bad_size & ~error_second;
  wire write_ok = data_valid & data_write & ~data_bad_size;
  wire write_held = write_ok & (hit_control | hit_config) & busy;
  wire write_strobe = write_ok & ~write_held;

  always @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_bad_size <= 1'b0;
      data_addr <= 12'd0;
      error_second <= 1'b0;
    end else begin
      if (ahb_hready) begin
        data_valid <= address_phase;
        data_write <= ahb_hwrite;
        data_bad_size <= ahb_hsize != 3'b010;
        data_addr <= ahb_haddr;
      end
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = ~error_first & ~write_held;
  assign ahb_hresp = data_valid & data_bad_size;

  // CONFIGURATION REGISTERS
  reg [23:0] timing0_q;                  // tRC, tRAS, tRP, tRCD
  reg [23:0] timing1_q;                  // tRTP, tFAW, tRRD_L, tRRD_S
  reg [23:0] timing2_q;                  // tCCD_L_WR, tCCD_S_WR, tCCD_L, tCCD_S
  reg [23:0] timing3_q;                  // tRTW, tWTR_L, tWTR_S, tWR
  reg [21:0] timing4_q;                  // tRFC, tREFI
  reg [17:0] timing5_q;                  // RDLAT, WRLAT, tXS
  reg [31:0] policy_q;                   // thr_high, thr_low
  reg [15:0] queue_q;                    // age_limit, wm_margin, size_mode
  reg [11:0] drain_q;                    // read_batch, drain_batch

  always @(posedge hclk) begin
    if (!hresetn) begin
      timing0_q <= CONFIG_RESET[23:0];
      timing1_q <= CONFIG_RESET[47:24];
      timing2_q <= CONFIG_RESET[71:48];
      timing3_q <= CONFIG_RESET[95:72];
      timing4_q <= CONFIG_RESET[117:96];
      timing5_q <= CONFIG_RESET[135:118];
      policy_q <= CONFIG_RESET[167:136];
      queue_q <= CONFIG_RESET[183:168];
      drain_q <= CONFIG_RESET[195:184];
    end else if (write_strobe) begin
      if (hit_timing0) begin
        timing0_q <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
      end
      if (hit_timing1) begin
        timing1_q <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
      end
      if (hit_timing2) begin
        timing2_q <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
      end
      if (hit_timing3) begin
        timing3_q <= {ahb_hwdata[29:24], ahb_hwdata[21:16], ahb_hwdata[13:8], ahb_hwdata[5:0]};
      end
      if (hit_timing4) begin
        timing4_q <= {ahb_hwdata[25:16], ahb_hwdata[11:0]};
      end
      if (hit_timing5) begin
        timing5_q <= {ahb_hwdata[27:24], ahb_hwdata[19:16], ahb_hwdata[9:0]};
      end
      if (hit_policy) begin
        policy_q <= ahb_hwdata;
      end
      if (hit_queue) begin
        queue_q <= {ahb_hwdata[23:16], ahb_hwdata[13:8], ahb_hwdata[1:0]};
      end
      if (hit_drain) begin
        drain_q <= {ahb_hwdata[13:8], ahb_hwdata[5:0]};
      end
    end
  end

  assign config_image = {drain_q, queue_q, policy_q, timing5_q, timing4_q, timing3_q, timing2_q, timing1_q, timing0_q};

  // HANDSHAKE
  // A new request waits for the acknowledge of an earlier one to fall,
  // which matters after an hresetn in mid-handshake.
  reg       request_q;
  reg [3:0] command_q;
  reg       loaded_q;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hs_state <= HS_IDLE;
      request_q <= 1'b0;
      command_q <= 4'd0;
      loaded_q <= 1'b0;
    end else begin
      case (hs_state)
        HS_IDLE: begin
          if (write_strobe & hit_control & |ahb_hwdata[3:0]) begin
            command_q <= ahb_hwdata[3:0];
            hs_state <= HS_WAIT;
          end else if (load_wanted_sync) begin
            command_q <= 4'b0001;
            hs_state <= HS_WAIT;
          end
        end

        HS_WAIT: begin
          if (!acknowledge_sync) begin
            request_q <= 1'b1;
            hs_state <= HS_REQUEST;
          end
        end

        HS_REQUEST: begin
          if (acknowledge_sync) begin
            request_q <= 1'b0;
            hs_state <= HS_RELEASE;
          end
        end

        HS_RELEASE: begin
          if (!acknowledge_sync) begin
            if (command_q[0]) begin
              loaded_q <= 1'b1;
            end
            hs_state <= HS_IDLE;
          end
        end

        default: begin
          hs_state <= HS_IDLE;
        end
      endcase

      // While the controller side asks for a LOAD, its working copy is at the
      // reset values, whatever an abandoned handshake reported.
      if ((write_strobe & hit_config) | load_wanted_sync) begin
        loaded_q <= 1'b0;
      end
    end
  end

  assign request = request_q;
  assign command = command_q;

  // READ DATA
  reg [31:0] read_data;

  always @* begin
    read_data = 32'd0;
    case (data_addr)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_STATUS: read_data = {8'd0, status_q, loaded_q, busy};
      ADDR_TIMING0: read_data = {2'd0, timing0_q[23:18], 2'd0, timing0_q[17:12], 2'd0, timing0_q[11:6], 2'd0, timing0_q[5:0]};
      ADDR_TIMING1: read_data = {2'd0, timing1_q[23:18], 2'd0, timing1_q[17:12], 2'd0, timing1_q[11:6], 2'd0, timing1_q[5:0]};
      ADDR_TIMING2: read_data = {2'd0, timing2_q[23:18], 2'd0, timing2_q[17:12], 2'd0, timing2_q[11:6], 2'd0, timing2_q[5:0]};
      ADDR_TIMING3: read_data = {2'd0, timing3_q[23:18], 2'd0, timing3_q[17:12], 2'd0, timing3_q[11:6], 2'd0, timing3_q[5:0]};
      ADDR_TIMING4: read_data = {6'd0, timing4_q[21:12], 4'd0, timing4_q[11:0]};
      ADDR_TIMING5: read_data = {4'd0, timing5_q[17:14], 4'd0, timing5_q[13:10], 6'd0, timing5_q[9:0]};
      ADDR_POLICY: read_data = policy_q;
      ADDR_QUEUE: read_data = {8'd0, queue_q[15:8], 2'd0, queue_q[7:2], 6'd0, queue_q[1:0]};
      ADDR_DRAIN: read_data = {18'd0, drain_q[11:6], 2'd0, drain_q[5:0]};
      default: read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write & ~data_bad_size) ? read_data : 32'd0;

endmodule
