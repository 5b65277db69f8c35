  // write clock phase
  // The gate passes the recovered clock or holds it low, so a write clock that is
  // high while its phy's clock is low at the pin has the wrong edge.
  int write_phase_misses = 0;

  for (genvar phy = 0; phy < 16; phy++) begin : g_write_phase
    always @(negedge phy_rx_clock[phy]) begin
      #0.2;
      if (core_checks && !phy_rx_clock[phy] && praia_tb_probe_pkg::write_clock_level[phy]) begin
        write_phase_misses++;
        if (write_phase_misses <= 3)
          fail($sformatf("phy %0d: buffer write clock high while the recovered clock is low", phy));
      end
    end
  end

  // corners run

  int corner_stops[16];
  bit reopen_watch = 0;
  real reopen_gap_min = 1.0e9;

  // The read side is held from phase 1 and the gate opens only after the
  // acknowledge has crossed back, so delivery stops well ahead of the reopen.
  localparam real REOPEN_AFTER_DELIVERY_CYCLES = 3.0;

  function automatic lock_command_t short_loss(praia_draw draw, real period_ns, int low_cycles);
    lock_command_t command;
    command.valid = 1;
    command.kind = LOCK_LOSS;
    command.low_cycles = low_cycles;
    command.stop_clock = 0;
    command.stop_high = 0;
    command.glitches = 0;
    command.stopped_ns = 0.0;
    command.short_high_cycles = 0;
    command.fall_offset_ns = real'(draw.range(0, int'(period_ns * 1000.0) - 1)) / 1000.0;
    command.second_offset_ns = 0.0;
    command.stop_offset_ns = 0.0;
    command.stop_truncates = 0;
    command.joins_stop = 0;
    return command;
  endfunction

  // every reopen of a write clock needs lock, delivery stopped, and a first write at address 0
  task automatic watch_reopens();
    int seen[16];
    bit first_due[16];
    real last_valid_ns[16];
    real gap;
    foreach (seen[phy]) begin
      seen[phy] = praia_tb_probe_pkg::reopens[phy];
      first_due[phy] = 0;
      last_valid_ns[phy] = $realtime;
    end
    while (reopen_watch) begin
      core_cycles(1);
      foreach (seen[phy]) begin
        if (praia_tb_probe_pkg::reopens[phy] != seen[phy]) begin
          seen[phy] = praia_tb_probe_pkg::reopens[phy];
          first_due[phy] = 1;
          gap = (praia_tb_probe_pkg::reopen_ns[phy] - last_valid_ns[phy]) / core_period_ns;
          reopen_gap_min = gap < reopen_gap_min ? gap : reopen_gap_min;
          if (!lanes[phy].lock || !lanes[phy].run_bit)
            fail($sformatf("phy %0d: write clock reopened without lock and RUN", phy));
          if (gap < REOPEN_AFTER_DELIVERY_CYCLES)
            fail($sformatf("phy %0d: write clock reopened %0.1f cycles after the last delivery", phy, gap));
        end
        if (first_due[phy] && praia_tb_probe_pkg::first_write_address[phy] >= 0) begin
          first_due[phy] = 0;
          if (praia_tb_probe_pkg::first_write_address[phy] != 0)
            fail($sformatf("phy %0d: first write after the reopen at address %0d, not 0", phy,
                           praia_tb_probe_pkg::first_write_address[phy]));
        end
        if (rtr_rx_valid[phy])
          last_valid_ns[phy] = $realtime;
      end
    end
  endtask

  task automatic short_stops(int phy, praia_draw draw, int count);
    repeat (count) begin
      core_cycles(draw.range(20, 80));
      lanes[phy].command = short_loss(draw, lanes[phy].period_ns, 4 + draw.range(0, 1));
      wait_command_done(phy, 2000);
      corner_stops[phy]++;
      core_cycles(100);
      lanes[phy].stop_pending = 0;
    end
  endtask

  // A CLOSE held back by withheld credit is released a swept number of cycles
  // before lock falls, so that it is delivered ahead of the stop, in its first
  // cycle, or not at all.
  task automatic close_at_stop(int phy, int delay, praia_draw draw, inout int counted, inout int first_cycle);
    praia_lane lane;
    logic [31:0] close_dword;
    int close_cycle;
    bit after;
    bit close_sent;
    lane = lanes[phy];
    close_dword = make_primitive(PRIM_CLOSE);
    lane.pause_left = 1000;
    for (int guard = 0; guard < 100 && lane.credit_count > 0; guard++)
      core_cycles(1);
    lane.put_primitive(PRIM_CLOSE);
    core_cycles(24);
    lane.pause_left = 0;

    close_cycle = -1;
    after = 0;
    close_sent = 0;
    for (int cycles = 0; cycles < 60; cycles++) begin
      if (cycles == delay)
        lane.command = short_loss(draw, lane.period_ns, 6);
      core_cycles(1);
      if (close_cycle >= 0 && cycles == close_cycle + 1)
        after = rtr_rx_valid[phy];
      if (rtr_rx_valid[phy] && rtr_rx_k[phy] && rtr_rx_data[32 * phy +: 32] == close_dword)
        close_cycle = cycles;
      if (phy_tx_valid[phy] && phy_tx_k[4 * phy +: 4] == K_PRIMITIVE && phy_tx_data[32 * phy +: 32] == close_dword)
        close_sent = 1;
    end
    if (close_cycle >= 0 && after)
      counted++;
    if (close_cycle >= 0 && !after) begin
      first_cycle++;
      if (close_sent)
        fail($sformatf("phy %0d: CLOSE delivered in the first cycle of a stop was answered with a CLOSE", phy));
    end
    wait_command_done(phy, 2000);
    core_cycles(80);
    lane.stop_pending = 0;
  endtask

  task automatic test_corners();
    praia_draw draw;
    logic [15:0] rate_3g;
    logic [31:0] count_before;
    logic [31:0] invalid_before;
    logic [31:0] value;
    int counted;
    int first_cycle;

    // one phy of each partition at 3 Gb/s, every stream drawn from the seed
    draw = new(32'(seed) * 1000 + 600);
    router_draw = new(32'(seed) * 1000 + 601);
    rate_3g = 16'h0;
    for (int quad = 0; quad < 4; quad++)
      rate_3g[4 * quad + draw.range(0, 3)] = 1'b1;
    foreach (lanes[phy]) begin
      lanes[phy].phy_draw = new(32'(seed) * 1000 + 620 + 2 * phy);
      lanes[phy].link_draw = new(32'(seed) * 1000 + 621 + 2 * phy);
      lanes[phy].rate_3g = rate_3g[phy];
      lanes[phy].period_ns = rate_3g[phy] ? 13.333
                             : 6.666 / (1.0 + (-100.0 + 200.0 * real'(phy) / 15.0) * 1.0e-6);
      lanes[phy].phase_ns = real'(draw.range(0, 5999)) / 1000.0;
      praia_tb_probe_pkg::phy_period_ns[phy] = lanes[phy].period_ns;
      corner_stops[phy] = 0;
    end
    $display("corners: 3 Gb/s phys %04h", rate_3g);
    start(16'hFFFF, rate_3g);
    traffic(16'hFFFF, 1, 0, 1);
    core_cycles(400);

    // gate reopen after stops at the shortest lock low
    praia_tb_probe_pkg::watch_reopen = 1;
    reopen_watch = 1;
    fork
      watch_reopens();
    join_none
    for (int phy = 0; phy < 16; phy++) begin
      praia_draw stop_draw;
      int stop_phy;
      stop_phy = phy;
      stop_draw = new(32'(seed) * 1000 + 660 + phy);
      fork
        short_stops(stop_phy, stop_draw, 3);
      join_none
    end
    core_cycles(20);
    for (int guard = 0; guard < 3000; guard++) begin
      bit busy;
      busy = 0;
      foreach (corner_stops[phy])
        busy |= corner_stops[phy] < 3;
      if (!busy)
        break;
      core_cycles(1);
    end
    core_cycles(60);
    reopen_watch = 0;
    praia_tb_probe_pkg::watch_reopen = 0;
    foreach (corner_stops[phy])
      if (praia_tb_probe_pkg::reopens[phy] != corner_stops[phy])
        fail($sformatf("phy %0d: %0d write clock reopens for %0d stops", phy, praia_tb_probe_pkg::reopens[phy],
                       corner_stops[phy]));

    $display("corners: write clocks reopened at least %0.1f cycles after the last delivery", reopen_gap_min);

    // CLOSE delivered before a stop and in its first cycle
    traffic(16'h0004, 0);
    lanes[2].quiet_until_ns = 1.0e12;
    core_cycles(100);
    reg_read(counter_address(2, ERR_CLOSE), count_before);
    counted = 0;
    first_cycle = 0;
    for (int delay = 0; delay <= 8; delay++)
      close_at_stop(2, delay, draw, counted, first_cycle);
    core_cycles(200);
    reg_read(counter_address(2, ERR_CLOSE), value);
    $display("corners: %0d CLOSEs acted on before a stop, %0d in its first cycle", counted, first_cycle);
    if (first_cycle == 0)
      fail("phy 2: no CLOSE delivered in the first cycle of a stop");
    if (counted == 0)
      fail("phy 2: no CLOSE delivered ahead of a stop");
    if (value - count_before != 32'(counted))
      fail($sformatf("phy 2: %0d CLOSEs counted around stops, expected %0d", value - count_before, counted));

    // Requests fill every slot that partitions 1 to 3 may take and keep partition 0
    // offering all the time, and the errors of phy 1 must still reach their counters
    // within the interface's 1,000 cycles.
    traffic(16'hFFFF, 0);
    core_cycles(200);
    for (int phy = 0; phy < 16; phy++)
      if (phy != 1)
        repeat (240) begin
          lanes[phy].put_primitive(PRIM_BREAK);
          repeat (7)
            lanes[phy].put_idle();
        end
    core_cycles(100);
    reg_read(counter_address(1, ERR_INVALID_DWORD), invalid_before);
    reg_read(counter_address(1, ERR_DELIMITER), count_before);
    repeat (5)
      lanes[1].put(32'h0000_10BD, 4'b0001);
    lanes[1].put_primitive(PRIM_EOF);
    core_cycles(1020);
    reg_read(counter_address(1, ERR_INVALID_DWORD), value);
    if (value - invalid_before != 5)
      fail($sformatf("phy 1: %0d of 5 invalid dwords counted 1,000 cycles after they were received",
                     value - invalid_before));
    reg_read(counter_address(1, ERR_DELIMITER), value);
    if (value - count_before != 1)
      fail($sformatf("phy 1: %0d of 1 delimiter error counted 1,000 cycles after it was received",
                     value - count_before));
    if (lanes[0].words.size() < 50 || lanes[4].words.size() < 50)
      fail("BREAK load ended before the counters of phy 1 were read");
  endtask
