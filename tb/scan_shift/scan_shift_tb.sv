// Shifts a random pattern through every scan chain of a netlist and measures each chain's length.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = `SCAN_LONGEST;     // longest chain the stitch reports
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam real PERIOD = 10.0;             // shift at 100 MHz

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // The pattern changes after the falling edge, and the output is sampled 1 ns before each rising edge.
  bit   pattern [CHAINS][CYCLES];
  logic seen    [CHAINS][CYCLES];
  int   expected [CHAINS];

  initial begin
    int seed;
    int file;
    int chain;
    int length;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (expected[index])
      expected[index] = -1;
    file = $fopen(`SCAN_LENGTHS, "r");
    if (file == 0)
      $fatal(1, "scan shift: no chain lengths in %s", `SCAN_LENGTHS);
    while ($fscanf(file, "%d %d\n", chain, length) == 2)
      if (chain >= 0 && chain < CHAINS)
        expected[chain] = length;
    $fclose(file);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        pattern[index][cycle] = $urandom_range(1);
        scan_in[index] = pattern[index][cycle];
      end
      #(PERIOD / 2 - 1.0);
      for (int index = 0; index < CHAINS; index++)
        seen[index][cycle] = scan_out[index];
    end
    judge();
    $finish;
  end

  // JUDGE
  // A chain of L flops shows the bit shifted in L cycles earlier, inverted when L is odd, because each
  // scan flop has only an inverting output. The length is the smallest L for which every later sample
  // agrees, with at least LONGEST samples compared.
  function automatic int measure(int index);
    for (int length = 1; length <= CYCLES - LONGEST; length++) begin
      bit agrees;
      agrees = 1'b1;
      for (int cycle = length; cycle < CYCLES && agrees; cycle++)
        if (seen[index][cycle] !== (pattern[index][cycle - length] ^ length[0]))
          agrees = 1'b0;
      if (agrees)
        return length;
    end
    return -1;
  endfunction

  task automatic judge();
    int failures;
    int shortest;
    int longest;
    failures = 0;
    shortest = CYCLES;
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      int length;
      bit pass;
      length = measure(index);
      pass = length > 0 && length == expected[index];
      if (length > 0) begin
        shortest = length < shortest ? length : shortest;
        longest = length > longest ? length : longest;
      end
      if (!pass)
        failures++;
      if (length < 0)
        $display("chain %0d: FAIL, no shift path (expected %0d flops)", index, expected[index]);
      else
        $display("chain %0d: %s, %0d flops (expected %0d)", index, pass ? "pass" : "FAIL", length, expected[index]);
    end
    $display("scan shift: %0d of %0d chains pass, %0d cycles, lengths %0d to %0d", CHAINS - failures, CHAINS,
             CYCLES, shortest, longest);
    if (failures > 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
  endtask

endmodule
