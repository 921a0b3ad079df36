// Start, self-refresh entry and halt sequences of the slice.
module wb_power (
  input  wire       clk,
  input  wire       reset,
  input  wire [5:0] cfg_trp,
  input  wire [9:0] cfg_txs,
  input  wire       run,
  input  wire       sr_req,
  input  wire       queues_idle,
  input  wire       power_taken,
  output reg  [2:0] power_kind,
  output wire       traffic_enable,
  output wire       sr_drain,
  output wire       self_refresh,
  output reg  [1:0] pwr_state,
  output reg        pwr_idle
);

  localparam [2:0] ROW_NONE  = 3'd0;
  localparam [2:0] ROW_PREAB = 3'd3;
  localparam [2:0] ROW_SRE   = 3'd5;
  localparam [2:0] ROW_NOP   = 3'd6;

  localparam [3:0] HALTED       = 4'd0;
  localparam [3:0] START_WAIT   = 4'd1;
  localparam [3:0] START_NOP    = 4'd2;
  localparam [3:0] START_XS     = 4'd3;
  localparam [3:0] START_PREAB  = 4'd4;
  localparam [3:0] START_RP     = 4'd5;
  localparam [3:0] RUNNING      = 4'd6;
  localparam [3:0] SR_DRAIN     = 4'd7;
  localparam [3:0] SR_PREAB     = 4'd8;
  localparam [3:0] SR_ENTRY     = 4'd9;
  localparam [3:0] SELF_REFRESH = 4'd10;

  reg [3:0] state;
  reg [9:0] count;

  wire starting = state == START_WAIT || state == START_NOP || state == START_XS
               || state == START_PREAB || state == START_RP;

  // SEQUENCE
  always @(posedge clk) begin
    if (reset) begin
      state <= HALTED;
      count <= 10'd0;
    end else begin
      case (state)
        HALTED: begin
          count <= 10'd15;
          if (run)
            state <= START_WAIT;
        end
        START_WAIT: begin
          count <= count - 10'd1;
          if (count == 10'd0)
            state <= START_NOP;
        end
        START_NOP: begin
          count <= cfg_txs;
          if (power_taken)
            state <= START_XS;
        end
        START_XS: begin
          count <= count - 10'd1;
          if (count <= 10'd1)
            state <= START_PREAB;
        end
        START_PREAB: begin
          count <= {4'd0, cfg_trp};
          if (power_taken)
            state <= START_RP;
        end
        START_RP: begin
          count <= count - 10'd1;
          if (count <= 10'd1)
            state <= RUNNING;
        end
        RUNNING: begin
          if (sr_req)
            state <= SR_DRAIN;
        end
        SR_DRAIN: begin
          if (!sr_req)
            state <= RUNNING;
          else if (queues_idle)
            state <= SR_PREAB;
        end
        SR_PREAB: begin
          if (power_taken)
            state <= SR_ENTRY;
        end
        SR_ENTRY: begin
          if (power_taken)
            state <= SELF_REFRESH;
        end
        SELF_REFRESH: begin
          count <= 10'd15;
          if (run && !sr_req)
            state <= START_WAIT;
        end
        default: state <= HALTED;
      endcase

      // pwr_run low stops the slice, except once self-refresh entry has begun
      if (!run && (starting || state == RUNNING || state == SR_DRAIN))
        state <= HALTED;
    end
  end

  // ROW COMMAND REQUEST
  always @* begin
    case (state)
      START_NOP:   power_kind = ROW_NOP;
      START_PREAB: power_kind = ROW_PREAB;
      SR_PREAB:    power_kind = ROW_PREAB;
      SR_ENTRY:    power_kind = ROW_SRE;
      default:     power_kind = ROW_NONE;
    endcase
  end

  assign traffic_enable = state == RUNNING || state == SR_DRAIN;
  assign sr_drain       = state == SR_DRAIN;
  assign self_refresh   = state == SELF_REFRESH;

  // STATUS
  always @(posedge clk) begin
    if (reset) begin
      pwr_state <= 2'd0;
      pwr_idle  <= 1'b0;
    end else begin
      pwr_idle <= queues_idle;
      if (starting)
        pwr_state <= 2'd1;
      else if (state == SELF_REFRESH)
        pwr_state <= 2'd3;
      else if (state == HALTED)
        pwr_state <= 2'd0;
      else
        pwr_state <= 2'd2;
    end
  end

endmodule
