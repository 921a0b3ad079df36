// Prefix OR in log-depth stages, bit i is the OR of value[i:0].
module wb_prefix_or #(
  parameter WIDTH = 64
) (
  input  wire [WIDTH-1:0] value,
  output wire [WIDTH-1:0] prefix
);

  localparam STAGES = $clog2(WIDTH);

  wire [WIDTH-1:0] stage [0:STAGES];

  assign stage[0] = value;

  genvar s, i;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : g_stage
      for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
        if (i >= (1 << s)) begin : g_or
          assign stage[s+1][i] = stage[s][i] | stage[s][i - (1 << s)];
        end else begin : g_pass
          assign stage[s+1][i] = stage[s][i];
        end
      end
    end
  endgenerate

  assign prefix = stage[STAGES];

endmodule
