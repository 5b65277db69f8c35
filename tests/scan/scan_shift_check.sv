`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int MARGIN = 64,
  parameter realtime PERIOD = 40ns
) (
  output logic scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][$];
  logic captured [CHAINS][$];

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    if ($test$plusargs($sformatf("length%0d=", CHAINS)))
      $fatal(1, "the report has more than %0d chains", CHAINS);

    // every chain gets its own stream, so a crossed pair of chains shows
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < length[chain] + MARGIN; bit_index++)
        pattern[chain].push_back(1'($urandom));

    // the search for the delay runs past the longest chain by the margin
    cycles = 2 * (longest + MARGIN);

    #(PERIOD / 4);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain].push_back(scan_out[chain]);
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'($urandom);
      end
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      #(PERIOD / 4);
    end

    check_chains();
    $finish;
  end

  function automatic int find_delay(int chain);
    int size = pattern[chain].size();
    for (int delay = 0; delay + size <= captured[chain].size(); delay++) begin
      bit same = 1'b1;
      for (int bit_index = 0; bit_index < size && same; bit_index++)
        same = captured[chain][delay + bit_index] === logic'(pattern[chain][bit_index]);
      if (same)
        return delay;
    end
    return -1;
  endfunction

  // for a failed chain: the delay that matches the most bits, and how many
  function automatic void best_delay(int chain, output int best, output int matched);
    int size = pattern[chain].size();
    best = -1;
    matched = 0;
    for (int delay = 0; delay + size <= captured[chain].size(); delay++) begin
      int count = 0;
      for (int bit_index = 0; bit_index < size; bit_index++)
        count += captured[chain][delay + bit_index] === logic'(pattern[chain][bit_index]);
      if (count > matched) begin
        best = delay;
        matched = count;
      end
    end
  endfunction

  task automatic check_chains();
    int failed = 0;
    $display("chain  length  delay  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay = find_delay(chain);
      int unknown = 0;
      for (int cycle = length[chain]; cycle < captured[chain].size(); cycle++)
        if ($isunknown(captured[chain][cycle]))
          unknown++;
      $display("%5d  %6d  %5d  %7d", chain, length[chain], delay, unknown);
      if (delay != length[chain]) begin
        failed++;
        if (delay < 0) begin
          int best, matched;
          best_delay(chain, best, matched);
          $error("chain %0d: pattern never seen at scan_out; best delay %0d matches %0d of %0d bits",
                 chain, best, matched, pattern[chain].size());
        end else
          $error("chain %0d: pattern after %0d shifts, report says %0d", chain, delay, length[chain]);
      end
    end
    if (failed == 0)
      $display("scan shift passed: %0d chains, %0d shifts", CHAINS, cycles + 1);
  endtask

endmodule
