`timescale 1ns / 1ps

package praia_tb_probe_pkg;

  // write-clock pulse widths seen at the buffer SRAMs, each against its own phy's period
  bit measure_write_clock = 0;
  real phy_period_ns[16] = '{default: 6.666};
  real write_clock_min_high_ns = 1.0e9;
  real write_clock_min_low_ns = 1.0e9;
  real write_clock_min_pct = 1.0e9;
  string write_clock_min_instance = "";
  int write_clock_pulses = 0;
  int write_clock_unplaced = 0;

  function automatic void clear_write_clock();
    write_clock_min_high_ns = 1.0e9;
    write_clock_min_low_ns = 1.0e9;
    write_clock_min_pct = 1.0e9;
    write_clock_min_instance = "";
    write_clock_pulses = 0;
    write_clock_unplaced = 0;
  endfunction

  // the first number after a name in a hierarchical path, in a netlist's escaped names as well
  function automatic int index_after(string path, string name);
    int at;
    int value;
    at = -1;
    for (int i = 0; i + name.len() <= path.len(); i++)
      if (path.substr(i, i + name.len() - 1) == name) begin
        at = i + name.len();
        break;
      end
    if (at < 0)
      return -1;
    for (int skipped = 0; skipped < 8 && at < path.len() && (path[at] < "0" || path[at] > "9"); skipped++)
      at++;
    if (at >= path.len() || path[at] < "0" || path[at] > "9")
      return -1;
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = 10 * value + int'(path[at] - "0");
      at++;
    end
    return value;
  endfunction

  function automatic int phy_of(string path);
    int quad;
    int phy;
    quad = index_after(path, "g_quad");
    phy = index_after(path, "g_phy");
    if (quad < 0 || quad > 3 || phy < 0 || phy > 3)
      return -1;
    return 4 * quad + phy;
  endfunction

  string phy_instance[16];

  function automatic int place_write_clock(string path);
    int phy;
    phy = phy_of(path);
    if (phy >= 0)
      phy_instance[phy] = path;
    return phy;
  endfunction

  function automatic void note_write_clock(int phy, bit level, real width_ns);
    real pct;
    write_clock_pulses++;
    if (phy < 0) begin
      write_clock_unplaced++;
      return;
    end
    if (!level && width_ns < write_clock_min_high_ns)
      write_clock_min_high_ns = width_ns;
    if (level && width_ns < write_clock_min_low_ns)
      write_clock_min_low_ns = width_ns;
    pct = 100.0 * width_ns / phy_period_ns[phy];
    if (pct < write_clock_min_pct) begin
      write_clock_min_pct = pct;
      write_clock_min_instance = phy_instance[phy];
    end
  endfunction

  // gated clock at each buffer SRAM: its level, its reopen after a stop and the first write after that
  bit write_clock_level[16] = '{default: 0};
  real write_clock_rise_ns[16] = '{default: -1.0};
  bit watch_reopen = 0;
  int reopens[16] = '{default: 0};
  real reopen_ns[16] = '{default: -1.0};
  bit first_write_due[16] = '{default: 0};
  int first_write_address[16] = '{default: -1};

  function automatic void note_write_edge(int phy, logic level);
    real now;
    if (phy < 0)
      return;
    now = $realtime;
    write_clock_level[phy] = level === 1'b1;
    if (level !== 1'b1)
      return;
    if (watch_reopen && write_clock_rise_ns[phy] >= 0.0 && now - write_clock_rise_ns[phy] > 1.5 * phy_period_ns[phy]) begin
      reopens[phy]++;
      reopen_ns[phy] = now;
      first_write_due[phy] = 1;
      first_write_address[phy] = -1;
    end
    write_clock_rise_ns[phy] = now;
  endfunction

  function automatic void note_write(int phy, int address);
    if (phy < 0 || !first_write_due[phy])
      return;
    first_write_due[phy] = 0;
    first_write_address[phy] = address;
  endfunction

endpackage
