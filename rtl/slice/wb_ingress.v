// Input registers of the slice and the write credit return.
module wb_ingress #(
  parameter CFG_BITS = 196
) (
  input  wire                clk,
  input  wire                rst_n,

  // PORTS
  input  wire                req_valid,
  input  wire                req_write,
  input  wire                req_beat,
  input  wire [4:0]          req_bank,
  input  wire [16:0]         req_row,
  input  wire [6:0]          req_col,
  input  wire [9:0]          req_tag,
  input  wire [1:0]          req_port,
  input  wire [319:0]        req_data,
  input  wire [CFG_BITS-1:0] cfg_in,
  input  wire                pwr_run,
  input  wire                pwr_sr_req,

  // REGISTERED INPUTS
  output reg                 reset,
  output reg                 arrival_valid,
  output reg                 arrival_write,
  output reg                 arrival_beat,
  output reg  [4:0]          arrival_bank,
  output reg  [16:0]         arrival_row,
  output reg  [6:0]          arrival_col,
  output reg  [9:0]          arrival_tag,
  output reg  [1:0]          arrival_port,
  output reg  [319:0]        arrival_data,
  output reg  [CFG_BITS-1:0] cfg,
  output reg                 run,
  output reg                 sr_req,

  // CREDITS
  input  wire [6:0]          occupancy,
  input  wire [6:0]          queue_size,
  output reg                 wr_credit
);

  reg [6:0] credits_out;

  // RESET
  always @(posedge clk) begin
    reset <= !rst_n;
  end

  // REQUEST REGISTER
  always @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      run           <= 1'b0;
      sr_req        <= 1'b0;
    end else begin
      arrival_valid <= req_valid;
      run           <= pwr_run;
      sr_req        <= pwr_sr_req;
    end
  end

  always @(posedge clk) begin
    arrival_write <= req_write;
    arrival_beat  <= req_beat;
    arrival_bank  <= req_bank;
    arrival_row   <= req_row;
    arrival_col   <= req_col;
    arrival_tag   <= req_tag;
    arrival_port  <= req_port;
    arrival_data  <= req_data;
    cfg           <= cfg_in;
  end

  // CREDITS
  // A credit goes out while the credits outstanding and the occupied entries are below the
  // enabled size. A write moves from the first count to the second in one edge.
  wire write_arrives = arrival_valid && arrival_write && !arrival_beat && credits_out != 7'd0;
  wire give_credit   = {1'b0, credits_out} + {1'b0, occupancy} < {1'b0, queue_size};

  always @(posedge clk) begin
    if (reset) begin
      credits_out <= 7'd0;
      wr_credit   <= 1'b0;
    end else begin
      credits_out <= credits_out + {6'd0, give_credit} - {6'd0, write_arrives};
      wr_credit   <= give_credit;
    end
  end

endmodule
