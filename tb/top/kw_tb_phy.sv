module kw_tb_phy (
  input  logic         clock,
  input  logic [2:0]   subchannel,
  input  logic         armed,          // outputs are judged only after reset has acted
  input  logic         rail_good,      // VDD_SW as the regulator delivers it
  input  logic         clamped,        // the slice must be isolated
  input  logic         quiet,          // the slice must issue no command
  input  logic [55:0]  dfi_address,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [319:0] dfi_wrdata,
  input  logic [3:0]   dfi_rddata_en,
  input  logic         rtag_valid,
  input  logic [9:0]   rtag_tag,
  input  logic [1:0]   rtag_port,
  input  logic         sr_hold,
  output logic         row_valid,
  output logic [2:0]   row_kind,
  output logic [4:0]   row_bank,
  output logic         col_valid,
  output logic         col_write,
  output logic         col_autoprecharge,
  output logic [4:0]   col_bank,
  output logic [6:0]   col_column,
  output logic         in_self_refresh,
  output logic [31:0]  errors
);

  localparam [2:0] ROW_ACT   = 3'd0;
  localparam [2:0] ROW_PRE   = 3'd1;
  localparam [2:0] ROW_PREAB = 3'd2;
  localparam [2:0] ROW_REFAB = 3'd3;
  localparam [2:0] ROW_SRE   = 3'd4;
  localparam [2:0] ROW_NOP   = 3'd5;
  localparam [2:0] ROW_OTHER = 3'd7;

  // The start sequence holds CS_n high for 16 cycles before its NOP.
  localparam integer EXIT_TO_NOP_LIMIT = 24;

  longint cycle;
  integer exit_age;
  logic [13:0] ca0, ca2, ca3;
  logic [3:0]  dram_cs_n;       // CS_n and CA as the DRAM sees them behind the PHY
  logic [55:0] dram_ca;

  initial begin
    cycle = 0;
    in_self_refresh = 1'b0;
    exit_age = -1;
    errors = 0;
  end

  task automatic report(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d subchannel %0d: %s", cycle, subchannel, message);
  endtask

  // COMMAND DECODE
  always_comb begin
    ca0 = dfi_address[13:0];
    ca2 = dfi_address[41:28];
    ca3 = dfi_address[55:42];
    row_valid = !dfi_cs_n[0];
    row_bank = {ca0[10:8], ca0[7:6]};
    if (ca0 == 14'h3fff)
      row_kind = ROW_NOP;
    else if (ca0[1:0] == 2'b00)
      row_kind = ROW_ACT;
    else if (ca0[4:0] == 5'b11011)
      row_kind = ROW_PRE;
    else if (ca0[4:0] == 5'b01011)
      row_kind = ROW_PREAB;
    else if (ca0[4:0] == 5'b10011)
      row_kind = ROW_REFAB;
    else if (ca0[4:0] == 5'b10111)
      row_kind = ROW_SRE;
    else
      row_kind = ROW_OTHER;
    col_valid = !dfi_cs_n[2] && (ca2[4:0] == 5'b01101 || ca2[4:0] == 5'b11101);
    col_write = (ca2[4:0] == 5'b01101);
    col_bank = {ca2[10:8], ca2[7:6]};
    col_column = ca3[8:2];
    col_autoprecharge = !ca3[10];
  end

  always @(posedge clock) begin
    cycle <= cycle + 1;

    if (armed) begin

      // READ ISSUE RECORD
      if (rtag_valid !== (col_valid && !col_write))
        report($sformatf("rtag_valid is %b with %s on the DFI", rtag_valid,
                         col_valid ? (col_write ? "a WR" : "a RD") : "no column command"));
      if (!rtag_valid && (rtag_tag !== 0 || rtag_port !== 0))
        report($sformatf("rtag_tag %h and rtag_port %h not zero without rtag_valid", rtag_tag, rtag_port));

      // ISOLATION CLAMPS
      if (clamped && (dfi_cs_n !== 4'hf || dfi_address !== 0 || dfi_wrdata_en !== 0 || dfi_wrdata !== 0
                      || dfi_rddata_en !== 0 || rtag_valid !== 0 || rtag_tag !== 0 || rtag_port !== 0))
        report($sformatf("isolated slice drives cs_n %b address %h wrdata_en %b rddata_en %b rtag %b",
                         dfi_cs_n, dfi_address, dfi_wrdata_en, dfi_rddata_en, rtag_valid));
      if (quiet && dfi_cs_n !== 4'hf)
        report($sformatf("command while the slice must be halted (cs_n %b, CA %h)", dfi_cs_n, dfi_address));

      // DRAM SELF-REFRESH
      // The rest of the SRE cycle falls within tCPDED, so the DRAM judges CS_n from the next cycle.
      dram_cs_n = (sr_hold === 1'b1) ? 4'h0 : dfi_cs_n;
      dram_ca = (sr_hold === 1'b1) ? {56{1'b1}} : dfi_address;
      if (row_valid && row_kind == ROW_SRE) begin
        if (in_self_refresh)
          report("SRE while the DRAM is in self-refresh");
        in_self_refresh = 1'b1;
        exit_age = -1;
      end else if (in_self_refresh) begin
        if (dram_cs_n !== 4'h0) begin
          in_self_refresh = 1'b0;
          exit_age = 0;
          if (!rail_good)
            report("DRAM left self-refresh while its slice is unpowered");
        end else if (dram_ca !== {56{1'b1}}) begin
          report($sformatf("command to a DRAM in self-refresh (CA %h)", dram_ca));
        end
      end else if (exit_age >= 0) begin
        if (row_valid && row_kind == ROW_NOP) begin
          exit_age = -1;
        end else if (dfi_cs_n !== 4'hf) begin
          report("command after self-refresh exit before the NOP of a start sequence");
          exit_age = -1;
        end else if (exit_age >= EXIT_TO_NOP_LIMIT) begin
          report("DRAM left self-refresh while its slice was not starting");
          exit_age = -1;
        end else begin
          exit_age = exit_age + 1;
        end
      end
    end
  end

endmodule
