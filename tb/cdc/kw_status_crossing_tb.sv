`timescale 1ps/1ps

module kw_status_crossing_tb;

  localparam integer CTL_HALF_PS = 625;
  localparam integer AHB_PERIOD_PS = 2500;
  localparam real    AGE_LIMIT_PS = 40000.0;       // 16 hclk cycles
  localparam real    RESET_VALUE_PS = 20000.0;     // 8 hclk cycles after hresetn with the reset value
  localparam integer SETTLE_CYCLES = 20;           // ctl_clk cycles the word may be held after ctl_rst_n
  localparam integer HISTORY = 262144;

  localparam [2:0] RAIL_WAIT = 3'd0;
  localparam [2:0] SLICE_RESET = 3'd1;
  localparam [2:0] HALTED = 3'd2;
  localparam [2:0] RUNNING = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] ISOLATE = 3'd5;
  localparam [2:0] OFF = 3'd6;

  localparam [21:0] STATUS_RESET = 22'h000010;     // RAIL_WAIT, rail not good, isolated

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_STATUS = 12'h008;

  // SEED AND RUN LENGTH
  integer seed;
  integer seed_given;
  integer run_us;
  integer shown_failures;
  integer sync_early = 0;                          // counted by the synchroniser models
  integer sync_late = 0;

  initial begin
    seed = 1;
    run_us = 100;
    shown_failures = 8;
    void'($value$plusargs("shown=%d", shown_failures));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%d", run_us));
    seed_given = seed;
  end

  function automatic integer pick(input integer low, input integer high);
    integer draw;
    begin
      draw = $random(seed);
      if (draw < 0) begin
        draw = -draw;
      end
      pick = low + draw % (high - low + 1);
    end
  endfunction

  // Mostly the next cycles, sometimes much later.
  function automatic integer dwell();
    integer choice;
    begin
      choice = pick(0, 99);
      if (choice < 60) begin
        dwell = pick(0, 2);
      end else if (choice < 90) begin
        dwell = pick(3, 63);
      end else begin
        dwell = pick(64, 1500);
      end
    end
  endfunction

  // CLOCKS
  // hclk runs a few picoseconds long or short for a while, so its phase against ctl_clk drifts.
  reg     ctl_clk = 1'b0;
  reg     hclk = 1'b0;
  integer hclk_period = AHB_PERIOD_PS;
  integer drift_cycles = 0;

  always #CTL_HALF_PS ctl_clk = ~ctl_clk;

  initial begin
    #1;
    #(pick(0, AHB_PERIOD_PS - 1));
    forever begin
      if (drift_cycles == 0) begin
        hclk_period = AHB_PERIOD_PS + pick(-7, 7);
        drift_cycles = pick(200, 2000);
      end
      drift_cycles = drift_cycles - 1;
      hclk = 1'b1;
      #(hclk_period / 2);
      hclk = 1'b0;
      #(hclk_period - hclk_period / 2);
    end
  end

  // CONTROLLER CLOCK RESET
  reg  ctl_rst_n = 1'b0;
  wire rst_n;

  kw_reset_sync u_reset_sync (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .rst_out_n (rst_n)
  );

  // STATUS SOURCE
  // The sequencer and slice states follow the power sequencer table, with the sequencer's
  // fixed counts and registered outputs, and with every wait on a command, the rail or a
  // slice drawn at random.
  reg  [2:0]  seq_state;
  reg         rail_good;                   // synchronised pwr_rail_good
  reg         isolated;
  reg         fabric_ready;
  reg  [15:0] slice_states;                // after the clamps
  wire [21:0] status = {slice_states, fabric_ready, isolated, rail_good, seq_state};

  reg         source_frozen = 1'b0;
  reg         power_up = 1'b1;             // reads of the power-up phase, no START yet
  reg         rail_held = 1'b1;            // pwr_rail_good low until ctl_rst_n is released
  reg         rail_request;
  reg         rail_fault;
  integer     rail_wait;
  integer     fault_wait;
  reg         iso_hold;
  reg         slice_reset_n;
  reg         slices_run;
  reg         self_refresh_request;
  reg         auto_start;
  reg         config_loaded;
  integer     load_wait;
  integer     state_timer;
  integer     state_wait;
  reg  [15:0] slice_own;                   // each slice's pwr_state, before the clamps
  integer     start_timer;
  integer     start_length;
  integer     slice_wait [0:7];
  integer     slice;
  reg         all_self_refresh;

  initial begin
    rail_good = 1'b0;
    rail_fault = 1'b0;
    rail_wait = 0;
    fault_wait = 0;
  end

  // Regulator, which ctl_rst_n does not reset
  always @(posedge ctl_clk) begin
    if (!source_frozen && !rail_held && rail_request !== 1'bx) begin
      if (rail_good != (rail_request & ~rail_fault)) begin
        if (rail_wait == 0) begin
          rail_good <= rail_request & ~rail_fault;
          rail_wait <= dwell();
        end else begin
          rail_wait <= rail_wait - 1;
        end
      end
      if (rail_fault) begin
        if (fault_wait == 0) begin
          rail_fault <= 1'b0;
        end else begin
          fault_wait <= fault_wait - 1;
        end
      end else if (rail_request & rail_good & (seq_state >= SLICE_RESET) & (seq_state <= DRAIN) & (pick(0, 2999) == 0)) begin
        rail_fault <= 1'b1;
        rail_wait <= 0;
        fault_wait <= dwell();
      end
    end
  end

  // Sequencer
  always @(posedge ctl_clk) begin
    if (!rst_n) begin
      seq_state <= RAIL_WAIT;
      isolated <= 1'b1;
      fabric_ready <= 1'b0;
      slice_states <= 16'd0;
      rail_request <= 1'b1;
      iso_hold <= 1'b1;
      slice_reset_n <= 1'b0;
      slices_run <= 1'b0;
      self_refresh_request <= 1'b0;
      auto_start <= 1'b0;
      config_loaded <= 1'b0;
      load_wait <= pick(20, 120);
      state_timer <= 0;
      state_wait <= 0;
      slice_own <= 16'd0;
      start_timer <= 0;
    end else if (!source_frozen) begin
      isolated <= iso_hold | ~rail_good;
      fabric_ready <= (seq_state == RUNNING) & config_loaded;
      for (slice = 0; slice < 8; slice = slice + 1) begin
        slice_states[2*slice +: 2] <= isolated ? 2'd0 : slice_own[2*slice +: 2];
      end

      // The automatic LOAD after the reset
      if (!config_loaded) begin
        if (load_wait == 0) begin
          config_loaded <= 1'b1;
        end else begin
          load_wait <= load_wait - 1;
        end
      end

      // Slices
      all_self_refresh = 1'b1;
      for (slice = 0; slice < 8; slice = slice + 1) begin
        all_self_refresh = all_self_refresh & (slice_states[2*slice +: 2] == 2'd3);
      end
      if (!slice_reset_n) begin
        slice_own <= 16'd0;
        start_timer <= 0;
      end else if (slices_run) begin
        start_timer <= start_timer + 1;
        for (slice = 0; slice < 8; slice = slice + 1) begin
          if (slice_own[2*slice +: 2] == 2'd0 && start_timer == 2) begin
            slice_own[2*slice +: 2] <= 2'd1;
          end
          if (slice_own[2*slice +: 2] == 2'd1 && start_timer == 2 + start_length) begin
            slice_own[2*slice +: 2] <= 2'd2;
          end
          if (slice_own[2*slice +: 2] == 2'd2 && self_refresh_request) begin
            if (slice_wait[slice] == 0) begin
              slice_own[2*slice +: 2] <= 2'd3;
            end else begin
              slice_wait[slice] <= slice_wait[slice] - 1;
            end
          end
        end
      end

      case (seq_state)
        RAIL_WAIT: begin
          if (rail_good) begin
            seq_state <= SLICE_RESET;
            state_timer <= 0;
          end
        end

        // Isolation falls after 16 cycles of slice reset, the reset three cycles later
        SLICE_RESET: begin
          state_timer <= state_timer + 1;
          if (state_timer == 15) begin
            iso_hold <= 1'b0;
          end
          if (state_timer == 18) begin
            slice_reset_n <= 1'b1;
            seq_state <= HALTED;
            state_wait <= auto_start ? 0 : dwell();
          end
        end

        HALTED: begin
          if (state_wait == 0 && !power_up) begin
            slices_run <= 1'b1;
            auto_start <= 1'b0;
            start_length <= pick(22, 400);
            seq_state <= RUNNING;
            state_wait <= dwell();
          end else begin
            state_wait <= state_wait - 1;
          end
        end

        RUNNING: begin
          if (state_wait == 0) begin
            seq_state <= DRAIN;
            state_wait <= 7 + dwell();
          end else begin
            state_wait <= state_wait - 1;
          end
        end

        // Self-refresh is asked for after eight idle cycles at least
        DRAIN: begin
          if (!self_refresh_request) begin
            if (state_wait == 0) begin
              self_refresh_request <= 1'b1;
              for (slice = 0; slice < 8; slice = slice + 1) begin
                slice_wait[slice] <= dwell();
              end
            end else begin
              state_wait <= state_wait - 1;
            end
          end else if (all_self_refresh) begin
            iso_hold <= 1'b1;
            slices_run <= 1'b0;
            state_timer <= 0;
            seq_state <= ISOLATE;
          end
        end

        ISOLATE: begin
          state_timer <= state_timer + 1;
          if (state_timer == 7) begin
            rail_request <= 1'b0;
            slice_reset_n <= 1'b0;
            self_refresh_request <= 1'b0;
            seq_state <= OFF;
            state_wait <= dwell();
          end
        end

        OFF: begin
          if (state_wait == 0) begin
            rail_request <= 1'b1;
            auto_start <= 1'b1;
            seq_state <= RAIL_WAIT;
          end else begin
            state_wait <= state_wait - 1;
          end
        end

        default: begin
          seq_state <= RAIL_WAIT;
        end
      endcase

      // Rail lost with the slices up
      if (!rail_good && seq_state >= SLICE_RESET && seq_state <= DRAIN) begin
        iso_hold <= 1'b1;
        slice_reset_n <= 1'b0;
        slices_run <= 1'b0;
        self_refresh_request <= 1'b0;
        seq_state <= RAIL_WAIT;
      end
    end
  end

  // HISTORY
  // One entry for each stretch of edges at which the status input held one word.
  reg  [21:0] run_word [0:HISTORY-1];
  realtime    run_first [0:HISTORY-1];
  realtime    run_last [0:HISTORY-1];
  integer     runs = 0;
  integer     state_changes = 0;
  integer     state_moves [0:63];          // {from, to}
  integer     slice_moves [0:15];
  reg         history_full = 1'b0;
  integer     move;

  initial begin
    for (move = 0; move < 64; move = move + 1) begin
      state_moves[move] = 0;
    end
    for (move = 0; move < 16; move = move + 1) begin
      slice_moves[move] = 0;
    end
  end

  always @(posedge ctl_clk) begin
    if (^status !== 1'bx) begin
      if (runs > 0 && run_word[runs-1] === status) begin
        run_last[runs-1] = $realtime;
      end else if (runs == HISTORY) begin
        history_full = 1'b1;
      end else begin
        if (runs > 0 && run_word[runs-1][2:0] !== status[2:0]) begin
          state_changes = state_changes + 1;
          state_moves[{run_word[runs-1][2:0], status[2:0]}] = state_moves[{run_word[runs-1][2:0], status[2:0]}] + 1;
        end
        for (move = 0; move < 8 && runs > 0; move = move + 1) begin
          if (run_word[runs-1][6+2*move +: 2] !== status[6+2*move +: 2]) begin
            slice_moves[{run_word[runs-1][6+2*move +: 2], status[6+2*move +: 2]}]
              = slice_moves[{run_word[runs-1][6+2*move +: 2], status[6+2*move +: 2]}] + 1;
          end
        end
        run_word[runs] = status;
        run_first[runs] = $realtime;
        run_last[runs] = $realtime;
        runs = runs + 1;
      end
    end
  end

  // CROSSING
  // Each bit of the bus that crosses arrives after its own delay, up to the 1,250 ps that the
  // constraints allow on a path between the clocks.
  wire        request;
  wire [3:0]   command;
  wire [195:0] config_image;
  wire         acknowledge;
  wire         load_wanted;
  wire [21:0]  crossing_bus;
  reg  [21:0]  crossing_skewed;
  integer      bit_delay [0:21];
  integer      bit_number;

  initial begin
    #1;
    for (bit_number = 0; bit_number < 22; bit_number = bit_number + 1) begin
      bit_delay[bit_number] = pick(0, 2 * CTL_HALF_PS);
    end
  end

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 22; bit_index = bit_index + 1) begin : g_skew
      always @(crossing_bus[bit_index]) begin
        crossing_skewed[bit_index] <= #(bit_delay[bit_index]) crossing_bus[bit_index];
      end
    end
  endgenerate

  reg         ahb_hsel = 1'b0;
  reg  [1:0]  ahb_htrans = 2'b00;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'b010;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [31:0] ahb_hwdata = 32'd0;
  reg         hresetn = 1'b0;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;

`ifdef STATUS_PER_BIT
  // Each status bit on its own synchroniser, as before the status word had a handshake
  assign crossing_bus = status;

  kw_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .command       (command),
    .config_image  (config_image),
    .acknowledge   (acknowledge),
    .load_wanted   (load_wanted),
    .status        (crossing_skewed)
  );

  kw_config_ctl u_config_ctl (
    .clk                (ctl_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .command            (command),
    .config_image       (config_image),
    .acknowledge        (acknowledge),
    .load_wanted        (load_wanted),
    .working_config     (),
    .config_valid       (),
    .start_command      (),
    .power_down_command (),
    .power_up_command   ()
  );
`else
  wire status_toggle;
  wire status_taken;

  kw_ahb_regs u_ahb_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .request       (request),
    .command       (command),
    .config_image  (config_image),
    .acknowledge   (acknowledge),
    .load_wanted   (load_wanted),
    .status_word   (crossing_skewed),
    .status_toggle (status_toggle),
    .status_taken  (status_taken)
  );

  kw_config_ctl u_config_ctl (
    .clk                (ctl_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .request            (request),
    .command            (command),
    .config_image       (config_image),
    .acknowledge        (acknowledge),
    .load_wanted        (load_wanted),
    .status_taken       (status_taken),
    .status_word        (crossing_bus),
    .status_toggle      (status_toggle),
    .status             (status),
    .working_config     (),
    .config_valid       (),
    .start_command      (),
    .power_down_command (),
    .power_up_command   ()
  );
`endif

  // POWER-UP VALUES
  // Registers without a reset in either block start at values drawn from the seed. The
  // synchroniser models draw their own. The reset synchroniser is cleared here as its
  // asynchronous reset would, because ctl_rst_n is low from time 0 and has no edge.
  integer power_up_seed;

  initial begin
    u_reset_sync.release_meta = 1'b0;
    u_reset_sync.release_out = 1'b0;
`ifndef STATUS_PER_BIT
    power_up_seed = 1;
    void'($value$plusargs("seed=%d", power_up_seed));
    power_up_seed = power_up_seed * 7919 + 17;
    u_ahb_regs.status_q = $random(power_up_seed);
    u_ahb_regs.status_taken_q = $random(power_up_seed);
    u_config_ctl.status_word_q = $random(power_up_seed);
    crossing_skewed = u_config_ctl.status_word_q;
    u_config_ctl.captured_command = $random(power_up_seed);
    u_config_ctl.captured_config = {7{$random(power_up_seed)}};
`endif
  end

  // READ CHECK
  integer  status_reads = 0;
  integer  id_reads = 0;
  integer  changes_read = 0;
  integer  never_held = 0;
  integer  stale = 0;
  integer  bad_responses = 0;
  integer  reads_after_hresetn = 0;
  integer  power_up_in_reset = 0;
  integer  power_up_after = 0;
  integer  power_up_bad = 0;
  reg      power_up_loaded = 1'b0;
  integer  reset_value_reads = 0;
  reg      reset_value_open = 1'b0;
  realtime hreset_released_at = -1.0e12;
  realtime max_age = 0.0;
  realtime max_age_reset = 0.0;
  realtime ctl_reset_at = -1.0e12;
  realtime ctl_reset_hold_until = -1.0e12;
  reg [21:0] last_read;
  reg        read_any = 1'b0;

  function automatic string decode(input [21:0] word);
    decode = $sformatf("state %0d rail %0d iso %0d ready %0d slices %04h", word[2:0], word[3], word[4], word[5],
                       word[21:6]);
  endfunction

  task automatic show_neighbours(input realtime read_time);
    integer index;
    integer shown;
    begin
      shown = 0;
      for (index = runs - 1; index >= 0 && shown < 3; index = index - 1) begin
        if (run_first[index] <= read_time) begin
          $display("    held from %.3f to %.3f ns: %06h (%0s)", run_first[index] / 1000.0, run_last[index] / 1000.0,
                   run_word[index], decode(run_word[index]));
          shown = shown + 1;
        end
      end
    end
  endtask

  // While ctl_rst_n is low only RAIL_WAIT with the rail down can be read, and after its release
  // nothing past HALTED, since START is not written.
  task automatic check_power_up(input [31:0] data);
    reg [21:0] word;
    reg        bad;
    begin
      word = data[23:2];
      if (!ctl_rst_n) begin
        power_up_in_reset = power_up_in_reset + 1;
        bad = word[2:0] !== RAIL_WAIT || word[3] !== 1'b0;
      end else begin
        power_up_after = power_up_after + 1;
        bad = word[2:0] !== RAIL_WAIT && word[2:0] !== SLICE_RESET && word[2:0] !== HALTED;
        if (data[1] === 1'b1) begin
          power_up_loaded = 1'b1;
        end
      end
      if (bad || $isunknown(data) || word[21:5] !== 17'd0) begin
        power_up_bad = power_up_bad + 1;
        if (power_up_bad <= shown_failures) begin
          $display("POWER-UP read at %.3f ns with ctl_rst_n %0d: STATUS %08h (%0s)", $realtime / 1000.0, ctl_rst_n,
                   data, decode(word));
        end
      end
    end
  endtask

  task automatic check_status(input [31:0] data);
    realtime now;
    realtime fresh_from;
    integer  index;
    integer  found;
    reg [21:0] word;
    begin
      now = $realtime;
      word = data[23:2];
      status_reads = status_reads + 1;
      if (power_up) begin
        check_power_up(data);
      end
      fresh_from = now - AGE_LIMIT_PS;
      if (now <= ctl_reset_hold_until && ctl_reset_at - AGE_LIMIT_PS < fresh_from) begin
        fresh_from = ctl_reset_at - AGE_LIMIT_PS;
      end

      found = -1;
      for (index = runs - 1; index >= 0 && found < 0 && run_last[index] >= fresh_from; index = index - 1) begin
        if (run_word[index] === word && run_first[index] <= now) begin
          found = index;
        end
      end

      // After hresetn the reset value is read until the first word crosses
      if (word !== STATUS_RESET) begin
        reset_value_open = 1'b0;
      end

      if (found >= 0) begin
        if (now <= ctl_reset_hold_until) begin
          if (now - run_last[found] > max_age_reset) begin
            max_age_reset = now - run_last[found];
          end
        end else if (now - run_last[found] > max_age) begin
          max_age = now - run_last[found];
        end
      end else if (reset_value_open && now - hreset_released_at <= RESET_VALUE_PS) begin
        reset_value_reads = reset_value_reads + 1;
      end else begin
        for (index = runs - 1; index >= 0 && found < 0; index = index - 1) begin
          if (run_word[index] === word && run_first[index] <= now) begin
            found = index;
          end
        end
        if (found >= 0) begin
          stale = stale + 1;
          if (never_held + stale <= shown_failures) begin
            $display("STALE read at %.3f ns: STATUS %08h (%0s) last held at %.3f ns", now / 1000.0, data,
                     decode(word), run_last[found] / 1000.0);
          end
        end else begin
          never_held = never_held + 1;
          if (never_held + stale <= shown_failures) begin
            $display("NEVER HELD read at %.3f ns: STATUS %08h (%0s)", now / 1000.0, data, decode(word));
            show_neighbours(now);
          end
        end
      end

      if (data[31:24] !== 8'd0) begin
        never_held = never_held + 1;
        $display("NEVER HELD read at %.3f ns: STATUS %08h has bits above 23", now / 1000.0, data);
      end

      if (read_any && word !== last_read) begin
        changes_read = changes_read + 1;
      end
      last_read = word;
      read_any = 1'b1;
    end
  endtask

  // AHB-LITE MANAGER
  // STATUS is read back to back with a few idle cycles and ID reads between. hresetn is
  // asserted and released on an edge, and a read follows in the first cycle after release.
  // The power-up reads are driven by the run below.
  reg        polling = 1'b0;
  reg        data_valid = 1'b0;
  reg [11:0] data_addr = 12'd0;
  reg        data_first = 1'b0;
  reg        address_first = 1'b0;
  integer    hreset_wanted = 0;
  integer    hreset_left = 0;
  integer    h_resets = 0;
  integer    choice;

  always @(posedge hclk) begin
    // Data phase ending at this edge
    if (data_valid && ahb_hreadyout && hresetn) begin
      if (ahb_hresp) begin
        bad_responses = bad_responses + 1;
        $display("ERROR response at %.3f ns", $realtime / 1000.0);
      end else if (data_addr == ADDR_STATUS) begin
        check_status(ahb_hrdata);
        if (data_first) begin
          reads_after_hresetn = reads_after_hresetn + 1;
        end
      end else begin
        id_reads = id_reads + 1;
        if (ahb_hrdata !== 32'h4B570100) begin
          bad_responses = bad_responses + 1;
          $display("ID read at %.3f ns gave %08h", $realtime / 1000.0, ahb_hrdata);
        end
      end
    end

    // Address phase sampled at this edge
    if (ahb_hreadyout || !hresetn) begin
      data_valid <= hresetn & ahb_hsel & ahb_htrans[1];
      data_addr <= ahb_haddr;
      data_first <= address_first;
    end

    // Next address phase
    address_first <= 1'b0;
    if (hreset_left > 0) begin
      hreset_left <= hreset_left - 1;
      if (hreset_left == 1) begin
        hresetn <= 1'b1;
        hreset_released_at = $realtime;
        reset_value_open = 1'b1;
        h_resets <= h_resets + 1;
        $display("hresetn released at %.3f ns", $realtime / 1000.0);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= ADDR_STATUS;
        address_first <= 1'b1;
      end
    end else if (hreset_wanted > 0 && hresetn) begin
      hresetn <= 1'b0;
      hreset_left <= hreset_wanted;
      hreset_wanted <= 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (ahb_hreadyout && hresetn && !power_up) begin
      choice = pick(0, 99);
      ahb_hsel <= polling & (choice < 90);
      ahb_htrans <= (polling & (choice < 85)) ? 2'b10 : 2'b00;
      ahb_haddr <= (choice < 80) ? ADDR_STATUS : ADDR_ID;
    end
  end

  // RESETS AND RUN
  integer ctl_resets = 0;
  integer h_resets_wanted;
  integer round;
  realtime run_end;
  string  moves_text;
  reg     exercised;

  integer read;
  integer wait_cycles;

  initial begin
    // Power-up with both resets low. hresetn is released after ten ctl_clk cycles, and
    // STATUS is read twelve times from the first hclk cycle after, 0 to 20 ctl_clk cycles
    // apart, with ctl_rst_n still low.
    ctl_reset_at = 0.0;
    ctl_reset_hold_until = 1.0e15;
    repeat (10) @(posedge ctl_clk);
    @(posedge hclk);
    hresetn <= 1'b1;
    for (read = 0; read < 12; read = read + 1) begin
      if (read > 0) begin
        repeat (pick(0, 10)) @(posedge hclk);
      end
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= ADDR_STATUS;
      @(posedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end
    repeat (2) @(posedge hclk);

    // ctl_rst_n released with the rail still down, then read back to back until the
    // automatic LOAD sets loaded
    #(pick(0, 2 * CTL_HALF_PS - 1));
    ctl_rst_n = 1'b1;
    ctl_reset_hold_until = $realtime + SETTLE_CYCLES * 2.0 * CTL_HALF_PS + AGE_LIMIT_PS;
    rail_wait = dwell();
    rail_held = 1'b0;
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= ADDR_STATUS;
    wait_cycles = 0;
    while (!power_up_loaded && wait_cycles < 2000) begin
      @(posedge hclk);
      wait_cycles = wait_cycles + 1;
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    repeat (2) @(posedge hclk);
    $display("power-up: %0d STATUS reads with ctl_rst_n low, %0d after its release until loaded, %0d bad",
             power_up_in_reset, power_up_after, power_up_bad);
    power_up = 1'b0;
    polling = 1'b1;
    run_end = $realtime + run_us * 1.0e6;

    // Resets in mid-polling, each alone, taking turns
    round = pick(0, 1);
    while ($realtime + 4.0e6 < run_end) begin
      #(pick(500, 3000) * 1000);
      if (round % 2 == 0) begin
        #(pick(0, 2 * CTL_HALF_PS - 1));
        ctl_rst_n = 1'b0;
        ctl_reset_at = $realtime;
        ctl_reset_hold_until = 1.0e15;
        #(pick(0, 1) ? pick(200, 5000) : pick(5000, 60000));
        ctl_rst_n = 1'b1;
        $display("ctl_rst_n low from %.3f to %.3f ns", ctl_reset_at / 1000.0, $realtime / 1000.0);
        ctl_reset_hold_until = $realtime + SETTLE_CYCLES * 2.0 * CTL_HALF_PS + AGE_LIMIT_PS;
        ctl_resets = ctl_resets + 1;
      end else begin
        h_resets_wanted = h_resets + 1;
        hreset_wanted = pick(1, 12);
        wait (h_resets == h_resets_wanted);
      end
      round = round + 1;
    end
    if ($realtime < run_end) begin
      #(run_end - $realtime);
    end

    // The crossing must catch up once the status stops changing
    source_frozen = 1'b1;
    #200000;
    polling = 1'b0;
    #20000;

    $display("seed %0d, %0d us: %0d STATUS reads (%0d changes seen, %0d right after hresetn), %0d ID reads",
             seed_given, run_us, status_reads, changes_read, reads_after_hresetn, id_reads);
    $display("status input: %0d words in turn, %0d sequencer state changes; ctl_rst_n %0d times, hresetn %0d times",
             runs, state_changes, ctl_resets, h_resets);
    moves_text = "";
    for (move = 0; move < 64; move = move + 1) begin
      if (state_moves[move] > 0) begin
        moves_text = {moves_text, $sformatf(" %0d>%0d %0d", move / 8, move % 8, state_moves[move])};
      end
    end
    $display("sequencer moves:%0s", moves_text);
    moves_text = "";
    for (move = 0; move < 16; move = move + 1) begin
      if (slice_moves[move] > 0) begin
        moves_text = {moves_text, $sformatf(" %0d>%0d %0d", move / 4, move % 4, slice_moves[move])};
      end
    end
    $display("slice moves:%0s", moves_text);
    $display("synchronisers resolved %0d changes a cycle early and %0d a cycle late", sync_early, sync_late);
    $display("oldest word read %.3f ns, %.3f ns around ctl_rst_n", max_age / 1000.0, max_age_reset / 1000.0);
    $display("reset value read %0d times after hresetn and before the first word", reset_value_reads);
    if (status_reads > 0 && last_read !== status) begin
      stale = stale + 1;
      $display("STALE last read %06h while the status input holds %06h", last_read, status);
    end

    // Every step of the power sequencer table, a rail loss or reset, and every slice step
    exercised = state_moves[8*RAIL_WAIT + SLICE_RESET] > 0 && state_moves[8*SLICE_RESET + HALTED] > 0
                && state_moves[8*HALTED + RUNNING] > 0 && state_moves[8*RUNNING + DRAIN] > 0
                && state_moves[8*DRAIN + ISOLATE] > 0 && state_moves[8*ISOLATE + OFF] > 0
                && state_moves[8*OFF + RAIL_WAIT] > 0
                && state_moves[8*SLICE_RESET + RAIL_WAIT] + state_moves[8*HALTED + RAIL_WAIT]
                   + state_moves[8*RUNNING + RAIL_WAIT] + state_moves[8*DRAIN + RAIL_WAIT] > 0
                && slice_moves[1] > 0 && slice_moves[6] > 0 && slice_moves[11] > 0 && slice_moves[12] > 0
                && ctl_resets > 0 && h_resets > 0 && reads_after_hresetn == h_resets
                && sync_early > 0 && sync_late > 0;

    if (power_up_bad > 0 || power_up_in_reset != 12 || !power_up_loaded) begin
      $display("BENCH FAIL power-up: %0d bad STATUS reads, %0d of 12 with ctl_rst_n low, loaded %0d", power_up_bad,
               power_up_in_reset, power_up_loaded);
    end else if (never_held + stale + bad_responses > 0) begin
      $display("BENCH FAIL %0d reads never held, %0d stale, %0d bad ID reads or responses", never_held, stale, bad_responses);
    end else if (history_full) begin
      $display("BENCH FAIL history of %0d words is full", HISTORY);
    end else if (!exercised) begin
      $display("BENCH FAIL a step of the sequence, a reset or a synchroniser outcome was not exercised");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (run_us > 0);
    #((run_us + 50) * 1.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
