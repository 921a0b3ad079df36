// DDR5 command encoding, write data timing and the DFI output registers.
module wb_dfi_out (
  input  wire         clk,
  input  wire         reset,
  input  wire [3:0]   cfg_wrlat,
  input  wire [3:0]   cfg_rdlat,

  // COMMANDS
  input  wire [2:0]   row_kind,
  input  wire [4:0]   row_bank,
  input  wire [16:0]  row_row,
  input  wire         col_valid,
  input  wire         col_write,
  input  wire [4:0]   col_bank,
  input  wire [6:0]   col_col,
  input  wire [9:0]   col_tag,
  input  wire [1:0]   col_port,
  input  wire [5:0]   col_entry,
  input  wire         autoprecharge,
  input  wire         self_refresh,

  // DATA STORE
  output reg          read0_enable,
  output reg  [5:0]   read0_entry,
  output reg          read1_enable,
  output reg  [5:0]   read1_entry,
  input  wire [319:0] read0_data,
  input  wire [319:0] read1_data,
  output wire         write_data_busy,

  // DFI AND READ ISSUE RECORD
  output reg  [55:0]  dfi_address,
  output reg  [3:0]   dfi_cs_n,
  output reg  [3:0]   dfi_wrdata_en,
  output reg  [319:0] dfi_wrdata,
  output reg  [3:0]   dfi_rddata_en,
  output reg          rtag_valid,
  output reg  [9:0]   rtag_tag,
  output reg  [1:0]   rtag_port
);

  localparam [2:0] ROW_ACT   = 3'd1;
  localparam [2:0] ROW_PRE   = 3'd2;
  localparam [2:0] ROW_PREAB = 3'd3;
  localparam [2:0] ROW_REFAB = 3'd4;
  localparam [2:0] ROW_SRE   = 3'd5;
  localparam [2:0] ROW_NOP   = 3'd6;

  // ROW COMMAND ENCODING
  reg [13:0] row_first;
  reg [13:0] row_second;
  always @* begin
    row_second = 14'd0;
    case (row_kind)
      ROW_ACT: begin
        row_first  = {3'b000, row_bank[4:2], row_bank[1:0], row_row[3:0], 2'b00};
        row_second = {1'b0, row_row[16:4]};
      end
      ROW_PRE:   row_first = {3'b000, row_bank[4:2], row_bank[1:0], 1'b0, 5'b11011};
      ROW_PREAB: row_first = {9'd0, 5'b01011};
      ROW_REFAB: row_first = {4'd0, 1'b1, 4'd0, 5'b10011};
      ROW_SRE:   row_first = {3'b000, 2'b01, 4'd0, 5'b10111};
      ROW_NOP:   row_first = 14'h3fff;
      default:   row_first = 14'd0;
    endcase
  end

  // COLUMN COMMAND ENCODING
  // The second half carries CA10 low for auto-precharge. A read never uses it.
  wire        precharge_bit = !(col_write && autoprecharge);
  wire [13:0] col_first     = !col_valid ? 14'd0
                            : {3'b000, col_bank[4:2], col_bank[1:0], 1'b1, col_write ? 5'b01101 : 5'b11101};
  wire [13:0] col_second    = !col_valid ? 14'd0
                            : {2'b00, 1'b1, precharge_bit, 1'b0, col_col, 2'b00};

  // SELF-REFRESH HOLD
  // The DRAM leaves self-refresh when CS_n rises, so from the cycle after the SRE every phase
  // carries CS_n low and a NOP until the start sequence begins.
  reg sr_hold;

  always @(posedge clk) begin
    if (reset)
      sr_hold <= 1'b0;
    else
      sr_hold <= row_kind == ROW_SRE || (sr_hold && self_refresh);
  end

  // COMMAND REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      dfi_address <= 56'd0;
      dfi_cs_n    <= 4'b1111;
      rtag_valid  <= 1'b0;
      rtag_tag    <= 10'd0;
      rtag_port   <= 2'd0;
    end else if (sr_hold) begin
      dfi_address <= {56{1'b1}};
      dfi_cs_n    <= 4'b0000;
      rtag_valid  <= 1'b0;
      rtag_tag    <= 10'd0;
      rtag_port   <= 2'd0;
    end else begin
      dfi_address <= {col_second, col_first, row_second, row_first};
      dfi_cs_n    <= {1'b1, !col_valid, 1'b1, row_kind == 3'd0};
      rtag_valid  <= col_valid && !col_write;
      rtag_tag    <= (col_valid && !col_write) ? col_tag : 10'd0;
      rtag_port   <= (col_valid && !col_write) ? col_port : 2'd0;
    end
  end

  // WRITE DATA DELAY LINE
  // Stage j holds a WR that was on the DFI j cycles ago. The beat 0 read is started so that its
  // registered macro output meets the first cycle of write data.
  reg [12:0] write_stage_valid;
  reg [5:0]  write_stage_entry [0:12];
  reg        send1_valid;

  wire write_now = col_valid && col_write;

  integer n;
  always @(posedge clk) begin
    if (reset)
      write_stage_valid <= 13'd0;
    else
      write_stage_valid <= {write_stage_valid[11:0], write_now};
  end

  always @(posedge clk) begin
    write_stage_entry[0] <= col_entry;
    for (n = 1; n < 13; n = n + 1)
      write_stage_entry[n] <= write_stage_entry[n-1];
  end

  reg       read0_next;
  reg [5:0] read0_entry_next;
  always @* begin
    if (cfg_wrlat <= 4'd2) begin
      read0_next       = write_now;
      read0_entry_next = col_entry;
    end else begin
      read0_next       = write_stage_valid[cfg_wrlat - 4'd3];
      read0_entry_next = write_stage_entry[cfg_wrlat - 4'd3];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      read0_enable <= 1'b0;
      read1_enable <= 1'b0;
      send1_valid  <= 1'b0;
    end else begin
      read0_enable <= read0_next;
      read1_enable <= read0_enable;
      send1_valid  <= read1_enable;
    end
  end

  always @(posedge clk) begin
    read0_entry <= read0_entry_next;
    read1_entry <= read0_entry;
  end

  // WRITE DATA REGISTERS
  always @(posedge clk) begin
    if (reset) begin
      dfi_wrdata_en <= 4'b0000;
      dfi_wrdata    <= 320'd0;
    end else begin
      dfi_wrdata_en <= {4{read1_enable || send1_valid}};
      dfi_wrdata    <= read1_enable ? read0_data : (send1_valid ? read1_data : 320'd0);
    end
  end

  assign write_data_busy = write_now || (|write_stage_valid) || read0_enable || read1_enable || send1_valid;

  // READ DATA ENABLE
  reg [15:0] read_stage;

  always @(posedge clk) begin
    if (reset) begin
      read_stage    <= 16'd0;
      dfi_rddata_en <= 4'b0000;
    end else begin
      read_stage    <= {read_stage[14:0], col_valid && !col_write};
      dfi_rddata_en <= {4{read_stage[cfg_rdlat - 4'd1] || read_stage[cfg_rdlat]}};
    end
  end

endmodule
