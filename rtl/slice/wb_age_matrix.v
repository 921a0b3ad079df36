// Age order of the write queue entries and the oldest-first pick.
module wb_age_matrix #(
  parameter ENTRIES = 64
) (
  input  wire               clk,
  input  wire [ENTRIES-1:0] allocate,        // the entry becomes the youngest
  input  wire [ENTRIES-1:0] request,
  output wire [ENTRIES-1:0] grant
);

  // older[i*ENTRIES+j] is set when entry j is older than entry i
  wire [ENTRIES*ENTRIES-1:0] older;

  genvar i, j;

  // PAIR STORAGE
  // One flop per pair holds whether the lower-numbered entry is the older one. It needs no
  // reset, because both entries of a pair have written it before either can make a request.
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_row
      for (j = 0; j < ENTRIES; j = j + 1) begin : g_col
        if (i < j) begin : g_pair
          reg lower_older;

          always @(posedge clk) begin
            if (allocate[j])
              lower_older <= 1'b1;
            else if (allocate[i])
              lower_older <= 1'b0;
          end

          assign older[j*ENTRIES+i] = lower_older;
          assign older[i*ENTRIES+j] = ~lower_older;
        end else if (i == j) begin : g_self
          assign older[i*ENTRIES+j] = 1'b0;
        end
      end
    end
  endgenerate

  // OLDEST FIRST PICK
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : g_pick
      assign grant[i] = request[i] & ~|(request & older[i*ENTRIES +: ENTRIES]);
    end
  endgenerate

endmodule
