// Controller-clock side of the configuration handshake and the working copy.
module kw_config_ctl #(
  parameter [195:0] CONFIG_RESET = 196'd0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // FROM AHB SIDE
  input  wire         request,           // hclk level
  input  wire [3:0]   command,           // held while request is high
  input  wire [195:0] config_image,      // held while request is high
  output wire         acknowledge,
  output wire         load_wanted,
  input  wire         status_taken,      // hclk toggle
  output wire [21:0]  status_word,       // held until taken
  output wire         status_toggle,

  // TO CONTROLLER
  input  wire [21:0]  status,
  output wire [195:0] working_config,
  output wire         config_valid,
  output wire         start_command,
  output wire         power_down_command,
  output wire         power_up_command
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] CHECK = 2'd1;
  localparam [1:0] ACKNOWLEDGE = 2'd2;

  // REQUEST SYNCHRONISER
  wire request_sync;

  kw_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // HANDSHAKE
  // The copy taken on the request is committed only if the request is
  // still high eight cycles later. An hresetn that drops the request while
  // the AHB registers change is seen within three cycles of the capture,
  // so a copy taken during that change is never committed.
  // After ctl_rst_n a request is taken only once it has been seen low. Before
  // hclk runs, the request and command flops may hold power-up values, and
  // a request already high at the reset is acknowledged without a commit so
  // that the AHB side is not left waiting.
  reg [1:0] state_q;
  reg       request_seen_low;
  reg [2:0] check_count;
  reg       acknowledge_q;
  reg       load_wanted_q;
  reg       config_valid_q;
  reg       start_q;
  reg       power_down_q;
  reg       power_up_q;

  wire capture = (state_q == IDLE) & request_sync & request_seen_low;
  wire commit = (state_q == CHECK) & request_sync & (check_count == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      request_seen_low <= 1'b0;
    end else if (!request_sync) begin
      request_seen_low <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      check_count <= 3'd0;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          check_count <= 3'd0;
          if (capture) begin
            state_q <= CHECK;
          end else if (request_sync) begin
            acknowledge_q <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end
        end

        CHECK: begin
          check_count <= check_count + 3'd1;
          if (!request_sync) begin
            state_q <= IDLE;
          end else if (commit) begin
            acknowledge_q <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // CAPTURED COPY
  wire         capture_clk;
  reg  [3:0]   captured_command;
  reg  [195:0] captured_config;

  kw_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    captured_command <= command;
    captured_config <= config_image;
  end

  // WORKING COPY
  wire         commit_load = commit & captured_command[0];
  wire         working_clk;
  reg  [195:0] working_q;

  kw_clock_gate u_working_clock_gate (
    .clk         (clk),
    .enable      (commit_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always @(posedge working_clk) begin
    if (!rst_n) begin
      working_q <= CONFIG_RESET;
    end else begin
      working_q <= captured_config;
    end
  end

  // COMMANDS
  // After ctl_rst_n the working copy is at its reset values, so a LOAD is
  // asked for before the fabric ports may open.
  always @(posedge clk) begin
    if (!rst_n) begin
      load_wanted_q <= 1'b1;
      config_valid_q <= 1'b0;
      start_q <= 1'b0;
      power_down_q <= 1'b0;
      power_up_q <= 1'b0;
    end else begin
      if (commit_load) begin
        load_wanted_q <= 1'b0;
        config_valid_q <= 1'b1;
      end
      start_q <= commit & captured_command[1];
      power_down_q <= commit & captured_command[2];
      power_up_q <= commit & captured_command[3];
    end
  end

  // STATUS WORD
  // The status crosses as one word on a toggle handshake. A new word is taken
  // only after the hclk side has taken the last one, so no read mixes two
  // words. The word is also held while ctl_rst_n is low and for 15 cycles
  // after, about seven hclk cycles, by which time the hclk side has taken any
  // toggle that was in flight when the reset began.
  wire        status_taken_sync;
  reg         status_toggle_q;
  reg  [3:0]  status_settle;
  reg  [21:0] status_word_q;

  kw_sync u_sync_status_taken (
    .clk      (clk),
    .data_in  (status_taken),
    .data_out (status_taken_sync)
  );

  wire status_load = rst_n & (status_settle == 4'd0) & (status_taken_sync == status_toggle_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      status_settle <= 4'd15;
      status_toggle_q <= 1'b0;
    end else begin
      if (status_settle != 4'd0) begin
        status_settle <= status_settle - 4'd1;
      end
      if (status_load) begin
        status_toggle_q <= ~status_toggle_q;
      end
    end
  end

  wire status_clk;

  kw_clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    status_word_q <= status;
  end

  assign status_word = status_word_q;
  assign status_toggle = status_toggle_q;
  assign acknowledge = acknowledge_q;
  assign load_wanted = load_wanted_q;
  assign working_config = working_q;
  assign config_valid = config_valid_q;
  assign start_command = start_q;
  assign power_down_command = power_down_q;
  assign power_up_command = power_up_q;

endmodule
