// Occupancy policy that sets how many write queue entries are enabled.
module wb_occupancy #(
  parameter WQ_DEPTH = 32
) (
  input  wire        clk,
  input  wire        reset,
  input  wire [15:0] cfg_thr_low,
  input  wire [15:0] cfg_thr_high,
  input  wire [1:0]  cfg_size_mode,
  input  wire        access,          // an RD or WR was picked in the last cycle
  output reg  [6:0]  queue_size,
  output reg  [2:0]  group_enable
);

  localparam [6:0] FULL_SIZE = WQ_DEPTH[6:0];

  reg [15:0] window_cycles;
  reg [3:0]  access_count;
  reg [1:0]  adaptive_size;           // 0 for 16, 1 for 32, 2 for the full queue

  wire [15:0] window_length = (window_cycles == 16'hffff) ? window_cycles : window_cycles + 16'd1;
  wire        window_closes = access && access_count == 4'd9;

  // WINDOW
  always @(posedge clk) begin
    if (reset) begin
      window_cycles <= 16'd0;
      access_count  <= 4'd0;
    end else if (window_closes) begin
      window_cycles <= 16'd0;
      access_count  <= 4'd0;
    end else begin
      window_cycles <= window_length;
      if (access)
        access_count <= access_count + 4'd1;
    end
  end

  // ADAPTIVE SIZE
  always @(posedge clk) begin
    if (reset)
      adaptive_size <= 2'd2;
    else if (window_closes) begin
      if (window_length < cfg_thr_low)
        adaptive_size <= 2'd2;
      else if (window_length < cfg_thr_high)
        adaptive_size <= 2'd1;
      else
        adaptive_size <= 2'd0;
    end
  end

  // ENABLED SIZE
  reg [1:0] size_choice;
  always @* begin
    case (cfg_size_mode)
      2'd1:    size_choice = 2'd0;
      2'd2:    size_choice = 2'd1;
      2'd3:    size_choice = 2'd2;
      default: size_choice = adaptive_size;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_size   <= 7'd0;
      group_enable <= 3'b000;
    end else begin
      case (size_choice)
        2'd0: begin
          queue_size   <= 7'd16;
          group_enable <= 3'b001;
        end
        2'd1: begin
          queue_size   <= 7'd32;
          group_enable <= 3'b011;
        end
        default: begin
          queue_size   <= FULL_SIZE;
          group_enable <= (WQ_DEPTH > 32) ? 3'b111 : 3'b011;
        end
      endcase
    end
  end

endmodule
