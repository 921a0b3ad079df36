module kw_tb_slice_clock_check (
  input wire       clock,
  input wire       reset_n,              // the top's synchronised reset
  input wire       scan_enable,
  input wire       sequencer_enable,     // u_power_seq.clock_enable_q
  input wire [7:0] copy_enable,          // u_slice_clock*.enable_q
  input wire [7:0] gated_clock
);

  logic       reset_seen = 1'b0;
  logic       gate_armed = 1'b0;
  logic [7:0] expected_run;
  int         edges [8] = '{default: 0};

  // COPIES AGAINST THE SEQUENCER
  // Values are read before the edge loads them, which is what the clock gates latched.
  always @(posedge clock) begin
    if (reset_seen) begin
      for (int s = 0; s < 8; s++)
        if (copy_enable[s] !== sequencer_enable)
          kunzite_wb_tb.report_error($sformatf("u_slice_clock%0d.enable_q is %b, u_power_seq.clock_enable_q is %b",
                                               s, copy_enable[s], sequencer_enable));
    end
    gate_armed = reset_seen && scan_enable === 1'b0;
    expected_run = copy_enable;
    if (reset_n === 1'b0)
      reset_seen = 1'b1;
  end

  // GATED CLOCKS
  // Rising edges of each slice clock are counted from one falling edge of ctl_clk to the next, so a
  // pulse in the low phase is caught as well as a missing or extra edge.
  for (genvar s = 0; s < 8; s++) begin : gen_slice
    always @(posedge gated_clock[s])
      edges[s]++;
  end

  always @(negedge clock) begin
    if (gate_armed) begin
      for (int s = 0; s < 8; s++)
        if (edges[s] != int'(expected_run[s]))
          kunzite_wb_tb.report_error($sformatf("slice%0d_clk had %0d rising edges in a cycle in which u_slice_clock%0d.enable_q was %b",
                                               s, edges[s], s, expected_run[s]));
    end
    edges = '{default: 0};
  end

endmodule

// The copies and the gated clocks exist by these names only in the RTL, and the sign-off bench may
// not reach inside the design, so scripts/slice_clock_check.sh binds this check into the RTL alone.
bind kunzite_wb kw_tb_slice_clock_check u_slice_clock_check (
  .clock            (ctl_clk),
  .reset_n          (rst_n),
  .scan_enable      (scan_en),
  .sequencer_enable (u_power_seq.clock_enable_q),
  .copy_enable      ({u_slice_clock7.enable_q, u_slice_clock6.enable_q, u_slice_clock5.enable_q,
                      u_slice_clock4.enable_q, u_slice_clock3.enable_q, u_slice_clock2.enable_q,
                      u_slice_clock1.enable_q, u_slice_clock0.enable_q}),
  .gated_clock      ({slice7_clk, slice6_clk, slice5_clk, slice4_clk,
                      slice3_clk, slice2_clk, slice1_clk, slice0_clk})
);
