// Fabric port with pin registers, command and write data FIFOs, and credit return.
module kw_fabric_port (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          accept_enable,    // sequencer running and configuration loaded
  input  wire          credit_enable,    // configuration loaded since ctl_rst_n

  // FABRIC PINS
  input  wire          cmd_valid,
  output wire          cmd_ready,
  input  wire          cmd_write,
  // Address bits 39, 38 and 5 to 0 are outside the address map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0]   cmd_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [9:0]    cmd_tag,
  input  wire          wdata_valid,
  input  wire [319:0]  wdata,
  output wire          wdata_credit,

  // HEAD TO CROSSBAR
  output wire          head_valid,
  output wire          head_write,
  output wire [7:0]    head_slice,       // one-hot
  output wire [4:0]    head_bank,
  output wire [16:0]   head_row,
  output wire [6:0]    head_col,
  output wire [9:0]    head_tag,
  output wire          head_beats_ready, // both beats of the head write are stored
  output wire [319:0]  head_data,
  input  wire          cmd_pop,
  input  wire          data_pop,
  output wire          idle
);

  // PIN REGISTERS
  reg          in_cmd_valid;
  reg          in_cmd_ready;             // cmd_ready as the fabric saw it
  reg          in_cmd_write;
  reg  [37:6]  in_cmd_addr;
  reg  [9:0]   in_cmd_tag;
  reg          in_wdata_valid;
  reg  [319:0] in_wdata;
  reg          ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_cmd_valid <= 1'b0;
      in_cmd_ready <= 1'b0;
      in_wdata_valid <= 1'b0;
    end else begin
      in_cmd_valid <= cmd_valid;
      in_cmd_ready <= ready_q;
      in_wdata_valid <= wdata_valid;
    end
  end

  always @(posedge clk) begin
    in_cmd_write <= cmd_write;
    in_cmd_addr <= cmd_addr[37:6];
    in_cmd_tag <= cmd_tag;
    in_wdata <= wdata;
  end

  // ADDRESS HASH
  wire [2:0]  hash_slice;
  wire [4:0]  hash_bank;
  wire [16:0] hash_row;
  wire [6:0]  hash_col;

  kw_addr_hash u_addr_hash (
    .address (in_cmd_addr),
    .slice   (hash_slice),
    .bank    (hash_bank),
    .row     (hash_row),
    .col     (hash_col)
  );

  // COMMAND FIFO
  wire        cmd_push = in_cmd_valid & in_cmd_ready;
  wire [7:0]  push_slice = 8'd1 << hash_slice;
  reg  [2:0]  cmd_write_ptr;
  reg  [2:0]  cmd_read_ptr;
  reg  [3:0]  cmd_count;
  reg         cmd_store_write [0:7];
  reg  [7:0]  cmd_store_slice [0:7];
  reg  [4:0]  cmd_store_bank [0:7];
  reg  [16:0] cmd_store_row [0:7];
  reg  [6:0]  cmd_store_col [0:7];
  reg  [9:0]  cmd_store_tag [0:7];

  always @(posedge clk) begin
    if (cmd_push) begin
      cmd_store_write[cmd_write_ptr] <= in_cmd_write;
      cmd_store_slice[cmd_write_ptr] <= push_slice;
      cmd_store_bank[cmd_write_ptr] <= hash_bank;
      cmd_store_row[cmd_write_ptr] <= hash_row;
      cmd_store_col[cmd_write_ptr] <= hash_col;
      cmd_store_tag[cmd_write_ptr] <= in_cmd_tag;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_write_ptr <= 3'd0;
      cmd_read_ptr <= 3'd0;
      cmd_count <= 4'd0;
    end else begin
      if (cmd_push) begin
        cmd_write_ptr <= cmd_write_ptr + 3'd1;
      end
      if (cmd_pop) begin
        cmd_read_ptr <= cmd_read_ptr + 3'd1;
      end
      cmd_count <= cmd_count + {3'd0, cmd_push} - {3'd0, cmd_pop};
    end
  end

  // HEAD REGISTERS
  // The crossbar arbitrates on the head's valid, write and slice bits and pops in the same cycle,
  // so these bits come from registers. Each cycle they load the entry that is the head after this
  // edge: the one after the current head if it pops, else the current head, and a command pushed
  // into that slot in this cycle is taken from the push.
  wire [2:0] cmd_next_ptr = cmd_read_ptr + 3'd1;
  wire [3:0] cmd_count_kept = cmd_count + {3'd0, cmd_push};
  wire       held_pushed = cmd_push & (cmd_write_ptr == cmd_read_ptr);
  wire       next_pushed = cmd_push & (cmd_write_ptr == cmd_next_ptr);
  wire       held_write = held_pushed ? in_cmd_write : cmd_store_write[cmd_read_ptr];
  wire       next_write = next_pushed ? in_cmd_write : cmd_store_write[cmd_next_ptr];
  wire [7:0] held_slice = held_pushed ? push_slice : cmd_store_slice[cmd_read_ptr];
  wire [7:0] next_slice = next_pushed ? push_slice : cmd_store_slice[cmd_next_ptr];
  reg        head_valid_q;
  reg        head_write_q;
  reg  [7:0] head_slice_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_write_q <= 1'b0;
      head_slice_q <= 8'd0;
    end else if (cmd_pop) begin
      head_valid_q <= cmd_count_kept != 4'd1;
      head_write_q <= next_write;
      head_slice_q <= next_slice;
    end else begin
      head_valid_q <= cmd_count_kept != 4'd0;
      head_write_q <= held_write;
      head_slice_q <= held_slice;
    end
  end

  assign head_valid = head_valid_q;
  assign head_write = head_write_q;
  assign head_slice = head_slice_q;
  assign head_bank = cmd_store_bank[cmd_read_ptr];
  assign head_row = cmd_store_row[cmd_read_ptr];
  assign head_col = cmd_store_col[cmd_read_ptr];
  assign head_tag = cmd_store_tag[cmd_read_ptr];

  // COMMAND READY
  // Pops are left out of the sum to keep the crossbar grant off this path.
  // Ready is raised only if the FIFO can also take the command now in the
  // pin register and one more sent against the current ready. Eight entries
  // keep ready high while writes wait a few cycles for their beats.
  wire [3:0] cmd_committed = cmd_count + {3'd0, cmd_push} + {3'd0, ready_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & (cmd_committed < 4'd8);
    end
  end

  // The reset synchroniser asserts rst_n at once, while ready_q clears only
  // at the next edge, so the pin is gated to drop with the reset.
  assign cmd_ready = ready_q & rst_n;
  assign idle = ~ready_q & ~cmd_push & ~head_valid;

  // WRITE DATA FIFO
  // Both pointers are one-hot, so the head is an AND-OR over the entries
  // rather than a binary multiplexer, which halves its cells.
  wire          data_push = in_wdata_valid;
  reg  [7:0]    data_write_select;
  reg  [7:0]    data_read_select;
  reg  [3:0]    data_count;
  wire [319:0]  data_entry [0:7];

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_data_entry
      wire         entry_clk;
      reg  [319:0] entry_data;

      kw_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (data_push & data_write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data <= in_wdata;
      end

      assign data_entry[entry] = entry_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      data_write_select <= 8'd1;
      data_read_select <= 8'd1;
      data_count <= 4'd0;
    end else begin
      if (data_push) begin
        data_write_select <= {data_write_select[6:0], data_write_select[7]};
      end
      if (data_pop) begin
        data_read_select <= {data_read_select[6:0], data_read_select[7]};
      end
      data_count <= data_count + {3'd0, data_push} - {3'd0, data_pop};
    end
  end

  reg [319:0] data_head;
  integer     slot;

  always @* begin
    data_head = 320'd0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      data_head = data_head | ({320{data_read_select[slot]}} & data_entry[slot]);
    end
  end

  // Both beats of the head write are stored once the count after this edge is two or more.
  wire [3:0] data_count_kept = data_count + {3'd0, data_push};
  reg        beats_ready_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats_ready_q <= 1'b0;
    end else if (data_pop) begin
      beats_ready_q <= data_count_kept > 4'd2;
    end else begin
      beats_ready_q <= data_count_kept > 4'd1;
    end
  end

  assign head_data = data_head;
  assign head_beats_ready = beats_ready_q;

  // CREDIT RETURN
  // The first eight credits are owed once the configuration is loaded, and
  // one more for every beat that leaves the FIFO.
  reg       credit_started;
  reg [3:0] credit_owed;
  reg       credit_q;
  wire      credit_start = credit_enable & ~credit_started;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_started <= 1'b0;
      credit_owed <= 4'd0;
      credit_q <= 1'b0;
    end else begin
      if (credit_start) begin
        credit_started <= 1'b1;
      end
      credit_owed <= credit_owed + {credit_start, 3'd0} + {3'd0, data_pop} - {3'd0, credit_owed != 4'd0};
      credit_q <= credit_owed != 4'd0;
    end
  end

  assign wdata_credit = credit_q & rst_n;

endmodule
