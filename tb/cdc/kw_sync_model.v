`timescale 1ps/1ps

// Two-flop synchroniser whose first stage resolves a change near its edge either way.
module kw_sync (
  input  wire clk,
  input  wire data_in,
  output wire data_out
);

  // The bits of one bus reach their synchronisers up to this far apart, so a change
  // within the window on either side of an edge may be taken on that edge or the next.
  localparam real WINDOW_PS = 150.0;

  reg       stage_meta;
  reg       stage_out;
  reg       value_before;                // data_in before its latest change
  reg       value_now;
  realtime  changed_at;
  realtime  sampled_at;
  integer   seed;
  integer   index;
  string    name;

  // SEED AND POWER-UP VALUES
  initial begin
    changed_at = -1.0e9;
    sampled_at = -1.0e9;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    for (index = 0; index < name.len(); index = index + 1) begin
      seed = seed * 31 + name[index];
    end
    stage_meta = $random(seed);
    stage_out = $random(seed);
  end

  // CHANGE JUST AFTER AN EDGE
  // Taken as if the edge had caught it, so the output moves one cycle early.
  always @(data_in) begin
    value_before = value_now;
    value_now = data_in;
    changed_at = $realtime;
    if ($realtime - sampled_at < WINDOW_PS && $random(seed) % 2 == 0) begin
      stage_meta = data_in;
      kw_status_crossing_tb.sync_early = kw_status_crossing_tb.sync_early + 1;
    end
  end

  // CHANGE JUST BEFORE AN EDGE
  // Missed at random, so the output moves one cycle late.
  always @(posedge clk) begin
    sampled_at = $realtime;
    stage_out <= stage_meta;
    if ($realtime - changed_at < WINDOW_PS && $random(seed) % 2 == 0) begin
      stage_meta <= value_before;
      kw_status_crossing_tb.sync_late = kw_status_crossing_tb.sync_late + 1;
    end else begin
      stage_meta <= data_in;
    end
  end

  assign data_out = stage_out;

endmodule
