// Power sequencer for the slice rail, resets, clocks and isolation.
module kw_power_seq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  // RAIL AND PHY
  input  wire        pwr_rail_good,      // asynchronous
  output wire        pwr_rail_req,
  output wire [7:0]  pwr_sr_hold,

  // COMMANDS AND TOP STATE
  input  wire        start_command,
  input  wire        power_down_command,
  input  wire        power_up_command,
  input  wire        config_valid,
  input  wire        top_idle,           // no command held in ports or crossbar

  // SLICE CONTROL
  input  wire [15:0] slice_pwr_state,    // after the clamps
  input  wire [7:0]  slice_pwr_idle,     // after the clamps
  output wire        isolate_request,
  output wire        slice_clock_enable_next,
  output wire        slice_rst_n,
  output wire        credit_clear,
  output wire        slice_run,
  output wire        slice_sr_req,
  output wire        fabric_enable,

  // STATUS
  output wire [21:0] status
);

  localparam [2:0] RAIL_WAIT = 3'd0;
  localparam [2:0] SLICE_RESET = 3'd1;
  localparam [2:0] HALTED = 3'd2;
  localparam [2:0] RUNNING = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] ISOLATE = 3'd5;
  localparam [2:0] OFF = 3'd6;

  // RAIL GOOD SYNCHRONISER
  wire rail_good;

  kw_sync u_sync_rail_good (
    .clk      (clk),
    .data_in  (pwr_rail_good),
    .data_out (rail_good)
  );

  // SLICE STATUS REGISTERS
  reg [15:0] slice_state_q;
  reg [7:0]  slice_idle_q;
  reg        top_idle_q;
  reg [7:0]  sr_hold_q;
  wire [7:0] in_self_refresh;
  wire [7:0] starting;

  genvar slice;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice_status
      assign in_self_refresh[slice] = slice_state_q[2*slice +: 2] == 2'd3;
      assign starting[slice] = slice_state_q[2*slice +: 2] == 2'd1;
    end
  endgenerate

  wire all_self_refresh = &(in_self_refresh & slice_idle_q);

  always @(posedge clk) begin
    if (!rst_n) begin
      slice_state_q <= 16'd0;
      slice_idle_q <= 8'd0;
      top_idle_q <= 1'b0;
      sr_hold_q <= 8'hff;
    end else begin
      slice_state_q <= slice_pwr_state;
      slice_idle_q <= slice_pwr_idle;
      top_idle_q <= top_idle;
      sr_hold_q <= (sr_hold_q | in_self_refresh) & ~starting;
    end
  end

  // SEQUENCER
  reg [2:0] state_q;
  reg [4:0] timer_q;
  reg       auto_start_q;
  reg       rail_req_q;
  reg       iso_q;
  reg       slice_rst_n_q;
  reg       credit_clear_q;
  reg       run_q;
  reg       sr_req_q;
  reg       fabric_enable_q;
  reg       isolated_q;

  wire rail_lost = ~rail_good & (state_q == SLICE_RESET | state_q == HALTED | state_q == RUNNING | state_q == DRAIN);

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= RAIL_WAIT;
      timer_q <= 5'd0;
      auto_start_q <= 1'b0;
      rail_req_q <= 1'b1;
      iso_q <= 1'b1;
      slice_rst_n_q <= 1'b0;
      credit_clear_q <= 1'b1;
      run_q <= 1'b0;
      sr_req_q <= 1'b0;
    end else begin
      // Clear stays high while the slices are in reset and for the
      // first cycle after release.
      credit_clear_q <= ~slice_rst_n_q;

      case (state_q)
        RAIL_WAIT: begin
          if (rail_good) begin
            state_q <= SLICE_RESET;
            timer_q <= 5'd0;
          end
        end

        // Isolation is removed after 16 cycles of reset and the reset
        // is released three cycles later, so the slice outputs are at
        // their reset values before the clamps open.
        SLICE_RESET: begin
          timer_q <= timer_q + 5'd1;
          if (timer_q == 5'd15) begin
            iso_q <= 1'b0;
          end
          if (timer_q == 5'd18) begin
            slice_rst_n_q <= 1'b1;
            state_q <= HALTED;
          end
        end

        HALTED: begin
          if (start_command | auto_start_q) begin
            run_q <= 1'b1;
            auto_start_q <= 1'b0;
            state_q <= RUNNING;
          end
        end

        RUNNING: begin
          if (power_down_command) begin
            timer_q <= 5'd0;
            state_q <= DRAIN;
          end
        end

        // Self-refresh is requested once the top has held no command
        // for eight cycles in a row, which covers commands still on
        // their way from the pins when ready fell.
        DRAIN: begin
          if (!sr_req_q) begin
            if (!top_idle_q) begin
              timer_q <= 5'd0;
            end else if (timer_q == 5'd7) begin
              sr_req_q <= 1'b1;
            end else begin
              timer_q <= timer_q + 5'd1;
            end
          end else if (all_self_refresh) begin
            iso_q <= 1'b1;
            run_q <= 1'b0;
            timer_q <= 5'd0;
            state_q <= ISOLATE;
          end
        end

        ISOLATE: begin
          timer_q <= timer_q + 5'd1;
          if (timer_q == 5'd7) begin
            rail_req_q <= 1'b0;
            slice_rst_n_q <= 1'b0;
            credit_clear_q <= 1'b1;
            sr_req_q <= 1'b0;
            state_q <= OFF;
          end
        end

        OFF: begin
          if (power_up_command) begin
            rail_req_q <= 1'b1;
            auto_start_q <= 1'b1;
            state_q <= RAIL_WAIT;
          end
        end

        default: begin
          state_q <= RAIL_WAIT;
        end
      endcase

      // A rail that drops while the slices are up sends them back
      // through reset once it returns.
      if (rail_lost) begin
        iso_q <= 1'b1;
        slice_rst_n_q <= 1'b0;
        credit_clear_q <= 1'b1;
        run_q <= 1'b0;
        sr_req_q <= 1'b0;
        state_q <= RAIL_WAIT;
      end
    end
  end

  // SLICE CLOCK ENABLE
  // Each slice's clock gate has an enable register of its own beside it, loaded with this next
  // state in the same cycle as the register here. The gates stand up to 600 um from the sequencer,
  // too far for the gating check from one register.
  reg  clock_enable_q;
  wire clock_enable_next;

  assign clock_enable_next = rail_lost ? 1'b0 :
                             (state_q == RAIL_WAIT) & rail_good ? 1'b1 :
                             (state_q == ISOLATE) & (timer_q == 5'd3) ? 1'b0 :
                             clock_enable_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      clock_enable_q <= 1'b0;
    end else begin
      clock_enable_q <= clock_enable_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fabric_enable_q <= 1'b0;
      isolated_q <= 1'b1;
    end else begin
      fabric_enable_q <= (state_q == RUNNING) & config_valid;
      isolated_q <= isolate_request & ~test_mode;
    end
  end

  // OUTPUTS
  assign isolate_request = iso_q | ~rail_good;
  assign pwr_rail_req = rail_req_q;
  assign pwr_sr_hold = sr_hold_q;
  assign slice_clock_enable_next = clock_enable_next;
  assign slice_rst_n = slice_rst_n_q;
  assign credit_clear = credit_clear_q;
  assign slice_run = run_q;
  assign slice_sr_req = sr_req_q;
  assign fabric_enable = fabric_enable_q;
  assign status = {slice_state_q, fabric_enable_q, isolated_q, rail_good, state_q};

endmodule
