`timescale 1ns / 1ps

// counts the cycles in which a watched output is x or z, and the first time it was
module xprop_monitor;

  int unknown_cycles [string];
  realtime first_unknown [string];
  int samples [string];
  int high_cycles [string];

  function automatic void watch(string name, logic [511:0] value, int width);
    logic [511:0] mask = (512'b1 << width) - 1;
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown_cycles[name] = 0;
      high_cycles[name] = 0;
    end
    samples[name]++;
    if ((value & mask) !== '0 && !$isunknown(value & mask))
      high_cycles[name]++;
    if ($isunknown(value & mask)) begin
      if (unknown_cycles[name] == 0)
        first_unknown[name] = $realtime;
      unknown_cycles[name]++;
    end
  endfunction

  // data may be x while its valid is low, but never while it is high
  function automatic void watch_qualified(string name, logic valid, logic [511:0] value, int width);
    if (valid === 1'b1)
      watch(name, value, width);
  endfunction

  function automatic int report();
    int failed = 0;
    $display("%24s %8s %8s %8s %12s", "output", "samples", "nonzero", "unknown", "first x (ns)");
    foreach (samples[name]) begin
      if (unknown_cycles[name] == 0)
        $display("%24s %8d %8d %8d %12s", name, samples[name], high_cycles[name], 0, "-");
      else begin
        $display("%24s %8d %8d %8d %12.3f", name, samples[name], high_cycles[name], unknown_cycles[name],
                 first_unknown[name]);
        failed++;
      end
    end
    foreach (unknown_cycles[name])
      if (unknown_cycles[name] != 0)
        $error("%s is unknown in %0d of %0d samples, first at %.3f ns",
               name, unknown_cycles[name], samples[name], first_unknown[name]);
    return failed;
  endfunction

endmodule
