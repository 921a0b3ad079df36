`timescale 1ns/1ps

module scan_flush_tb;

  localparam PATTERN = 96;
  localparam PERIOD = 10.0;                // 100 MHz scan clock

  reg               clock = 1'b0;
  reg [`CHAINS-1:0] scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0] scan_out;

  integer           output_of [0:`CHAINS-1];
  integer           length [0:`CHAINS-1];
  integer           inversions [0:`CHAINS-1];
  reg [PATTERN-1:0] stimulus [0:`CHAINS-1];

  // Every clock pin carries the scan clock in shift, and test_mode keeps the slice clamps open.
  `DUT dut (
    .ctl_clk   (clock),
`ifdef CLUSTER
    .hclk      (clock),
    .test_mode (1'b1),
`endif
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  integer         file;
  integer         chain;
  integer         cycle;
  integer         longest;
  integer         found;
  integer         errors;
  integer         seed;
  integer         first_in;
  integer         first_out;
  integer         registers;
  integer         flips;
  reg [8*64-1:0]  master;
  reg [8*64-1:0]  input_name;
  reg [8*64-1:0]  output_name;
  reg             expected;

  initial begin
    // CHAIN TABLE
    for (chain = 0; chain < `CHAINS; chain = chain + 1)
      length[chain] = 0;
    file = $fopen(`CHAIN_FILE, "r");
    if (file == 0) begin
      $display("scan flush: FAIL, no chain table %s", `CHAIN_FILE);
      $finish;
    end
    found = 0;
    while ($fscanf(file, "%s %s %s %d %d\n", master, input_name, output_name, registers, flips) == 5) begin
      if ($sscanf(input_name, "scan_in[%d]", first_in) != 1 || $sscanf(output_name, "scan_out[%d]", first_out) != 1) begin
        $display("scan flush: FAIL, unreadable line for %0s", input_name);
        $finish;
      end
      output_of[first_in] = first_out;
      length[first_in] = registers;
      inversions[first_in] = flips;
      found = found + 1;
    end
    $fclose(file);
    if (found != `CHAINS) begin
      $display("scan flush: FAIL, %0d chains in the table for %0d scan inputs", found, `CHAINS);
      $finish;
    end

    // PATTERNS
    seed = 7;
    longest = 0;
    for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
      stimulus[chain] = {$random(seed), $random(seed), $random(seed)};
      if (length[chain] > longest)
        longest = length[chain];
    end

    // SHIFT
    // After n clocks, a chain of length L shows the bit shifted in before clock n-L+1,
    // inverted once for every inverting stage on the way.
    errors = 0;
    for (cycle = 1; cycle < longest + PATTERN; cycle = cycle + 1) begin
      for (chain = 0; chain < `CHAINS; chain = chain + 1)
        scan_in[chain] = cycle <= PATTERN ? stimulus[chain][cycle-1] : 1'b0;
      @(posedge clock);
      #1;
      for (chain = 0; chain < `CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + PATTERN) begin
          expected = stimulus[chain][cycle-length[chain]] ^ inversions[chain][0];
          if (scan_out[output_of[chain]] !== expected) begin
            if (errors < 20)
              $display("scan flush: chain %0d, clock %0d, scan_out[%0d] is %b, expected %b",
                       chain, cycle, output_of[chain], scan_out[output_of[chain]], expected);
            errors = errors + 1;
          end
        end
      end
    end

    // RESULT
    for (chain = 0; chain < `CHAINS; chain = chain + 1)
      if (length[chain] == 0) begin
        $display("scan flush: chain %0d has no register", chain);
        errors = errors + 1;
      end
    if (errors == 0)
      $display("scan flush: PASS, %0d chains, longest %0d registers, %0d bits each", `CHAINS, longest, PATTERN);
    else
      $display("scan flush: FAIL, %0d mismatches", errors);
    $finish;
  end

endmodule
