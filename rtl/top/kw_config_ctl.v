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

  // TO CONTROLLER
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
  reg [1:0] state_q;
  reg [2:0] check_count;
  reg       acknowledge_q;
  reg       load_wanted_q;
  reg       config_valid_q;
  reg       start_q;
  reg       power_down_q;
  reg       power_up_q;

  wire capture = (state_q == IDLE) & request_sync;
  wire commit = (state_q == CHECK) & request_sync & (check_count == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      check_count <= 3'd0;
      acknowledge_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          check_count <= 3'd0;
          if (request_sync) begin
            state_q <= CHECK;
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

  assign acknowledge = acknowledge_q;
  assign load_wanted = load_wanted_q;
  assign working_config = working_q;
  assign config_valid = config_valid_q;
  assign start_command = start_q;
  assign power_down_command = power_down_q;
  assign power_up_command = power_up_q;

endmodule
