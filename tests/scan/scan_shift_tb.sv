`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST_ALLOWED = 8192;
  localparam int PATTERN_CLOCKS = 512;

  // SHIFT MODE
  logic clock = 1'b0;
  logic test_se = 1'b1;
  logic [CHAINS-1:0] test_si = '0;
  wire  [CHAINS-1:0] test_so;

  always #5 clock = ~clock;

  `SCAN_LEVEL dut (
    .core_clk (clock),
`ifdef SCAN_APB_CLOCK
    .apb_clk  (clock),
`endif
    .test_se  (test_se),
    .test_si  (test_si),
    .test_so  (test_so)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit parity [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    string level;
    int channel;
    int chain;
    int chain_length;
    int chain_parity;
    int found = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    channel = $fopen(path, "r");
    if (channel == 0)
      $fatal(1, "cannot open %s", path);
    while ($fscanf(channel, "%s %d %d %d", level, chain, chain_length, chain_parity) == 4) begin
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "%s names chain %0d of %0d", path, chain, CHAINS);
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      found++;
    end
    $fclose(channel);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, the netlist has %0d", path, found, CHAINS);
  endtask

  // PATTERN SOURCE
  logic [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  bit history [CHAINS][LONGEST_ALLOWED + PATTERN_CLOCKS];
  int mismatches [CHAINS];
  int compared [CHAINS];

  initial begin
    int failed;

    failed = 0;
    read_table();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || length[k] > LONGEST_ALLOWED)
        $fatal(1, "chain %0d has length %0d", k, length[k]);
      if (length[k] > longest)
        longest = length[k];
      state[k] = 32'h2545F491 ^ (32'h9E3779B9 * (k + 1));
    end

    // ZERO FLUSH
    // Inputs change at the falling edge and outputs are sampled there.
    repeat (longest + 8) @(negedge clock);
    for (int k = 0; k < CHAINS; k++) begin
      if (test_so[k] !== parity[k]) begin
        $display("SCAN chain %0d: a zero flush gives %b, the netlist's inversion parity is %0d", k, test_so[k], parity[k]);
        failed++;
      end
    end

    // PATTERN SHIFT
    // After the edge of clock c the scan output shows the bit shifted in at
    // clock c - length + 1, or the flush value before that.
    for (int cycle = 0; cycle < longest + PATTERN_CLOCKS; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        history[k][cycle] = next_bit(k);
        test_si[k] = history[k][cycle];
      end

      @(negedge clock);

      for (int k = 0; k < CHAINS; k++) begin
        int source;
        bit expected;
        source = cycle - length[k] + 1;
        expected = parity[k];
        if (source >= 0) begin
          expected ^= history[k][source];
          compared[k]++;
        end
        if (test_so[k] !== expected) begin
          if (mismatches[k] < 3)
            $display("SCAN chain %0d: clock %0d gives %b, expected %b", k, cycle, test_so[k], expected);
          mismatches[k]++;
        end
      end
    end

    // RESULT
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: length %0d, inversion parity %0d, %0d pattern bits compared, %0d mismatches",
               k, length[k], parity[k], compared[k], mismatches[k]);
      if (mismatches[k] > 0)
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "%0d chain checks failed", failed);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
