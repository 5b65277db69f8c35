  // Every dword missing at the router after an overflow is counted, except content after
  // an SOF that the overflow took, which reads as idle and which the idle drop may remove
  // uncounted. Where no events arrive, every counted dword is missing too.
  function automatic void check_overflow_count(int phy, logic [31:0] value, bit no_events = 0);
    praia_lane lane;
    lane = lanes[phy];
    if (value == 0 || longint'(value) < lane.overflow_lost
        || (no_events && longint'(value) > lane.overflow_lost + lane.orphan_lost))
      fail($sformatf("phy %0d overflow count %0d, %0d dwords lost and %0d more after a lost SOF", phy, value,
                     lane.overflow_lost, lane.orphan_lost));
  endfunction

  task automatic test_workload();
    longint first_dwords;
    longint first_cycle;
    real gbytes;
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 1, 1, 1);
    foreach (lanes[phy])
      lanes[phy].measure_latency = 1;
    core_cycles(1500);
    foreach (lanes[phy])
      lanes[phy].line_rate_check = 1;
    first_dwords = router_dwords;
    first_cycle = cycle;
    core_cycles(9000);
    gbytes = real'(router_dwords - first_dwords) * 4.0 / (real'(cycle - first_cycle) * core_period_ns);
    foreach (lanes[phy])
      lanes[phy].line_rate_check = 0;
    drain();
    for (int phy = 0; phy < 16; phy++)
      check_counters(phy, 16'hFFFF, 0, 0);
    if (gbytes < 9.6)
      fail($sformatf("router throughput %0.3f GB/s below 9.6", gbytes));
    if (worst_latency_cycles > 15.0)
      fail($sformatf("receive latency %0.2f cycles above 15", worst_latency_cycles));
    $display("FIGURE router_gbytes_per_s %0.3f", gbytes);
    $display("FIGURE rx_latency_cycles %0.2f", worst_latency_cycles);
  endtask

  // restart run

  localparam int RESTART_STOPS = 200;
  localparam int RESTART_SLOT_CYCLES = 240;
  localparam int RESTART_WINDOW_CYCLES = 50000;

  bit ahb_taken = 0;
  int restart_tally[5][2];
  int restart_connections_3g_on_6g = 0;
  string state_names[5] = '{"running", "OPEN", "connection", "credit pause", "disable"};

  // an offset from a rising edge over the whole period, a quarter of them within 100 ps of an edge
  function automatic real phase_offset(praia_draw draw, real period_ns);
    int period_ps;
    int offset_ps;
    period_ps = int'(period_ns * 1000.0);
    if (draw.range(0, 3) == 0) begin
      offset_ps = (draw.range(0, 1) ? period_ps / 2 : 0) + draw.range(-100, 100);
      if (offset_ps < 0)
        offset_ps += period_ps;
      return real'(offset_ps) / 1000.0;
    end
    return real'(draw.range(0, period_ps - 1)) / 1000.0;
  endfunction

  function automatic lock_command_t phased_loss(praia_draw draw, real period_ns, bit joins);
    lock_command_t command;
    command.valid = 1;
    command.kind = LOCK_LOSS;
    command.low_cycles = draw.range(0, 3) == 0 ? 4 : draw.range(5, 40);
    command.stop_clock = draw.range(0, 9) < 6;
    command.stop_high = 0;
    command.glitches = draw.range(0, 4);
    command.stopped_ns = real'(draw.range(20, 400));
    command.short_high_cycles = (!joins && draw.range(0, 9) == 0) ? draw.range(1, 3) : 0;
    command.fall_offset_ns = phase_offset(draw, period_ns);
    command.second_offset_ns = phase_offset(draw, period_ns);
    command.stop_offset_ns = phase_offset(draw, period_ns);
    command.stop_truncates = draw.range(0, 1);
    command.joins_stop = joins;
    return command;
  endfunction

  function automatic bit restart_idle(praia_lane lane);
    return !lane.restart_busy && lane.lock && !lane.command.valid && !lane.command_running && !lane.stop_pending;
  endfunction

  // no frame half sent, no OPEN waiting and no connection, traffic held off
  task automatic settle_idle(praia_lane lane);
    lane.quiet_until_ns = 1.0e12;
    for (int guard = 0; guard < 200 && (lane.words.size() > 0 || lane.model.state == CONN_REQUEST
                                        || lane.open_in_flight()); guard++)
      core_cycles(1);
    if (lane.model.state == CONN_CONNECTED || lane.model.state == CONN_DONE) begin
      lane.put_primitive(PRIM_CLOSE);
      for (int guard = 0; guard < 100 && lane.model.state != CONN_IDLE; guard++)
        core_cycles(1);
    end
  endtask

  function automatic logic [3:0] open_rate(praia_lane lane, praia_draw draw);
    return (lane.rate_3g || draw.range(0, 1)) ? RATE_3G : RATE_6G;
  endfunction

  task automatic steer_open(praia_lane lane, praia_draw draw);
    settle_idle(lane);
    hold_responses[lane.index] = 4000;
    lane.put_open(lane.random_address(), open_rate(lane, draw), 4'h1, 16'(draw.range(0, 65535)));
    if (draw.range(0, 2) == 0) begin
      core_cycles(draw.range(0, 10));
    end else begin
      for (int guard = 0; guard < 150 && lane.model.state != CONN_REQUEST; guard++)
        core_cycles(1);
      core_cycles(draw.range(0, 40));
    end
  endtask

  task automatic steer_connection(praia_lane lane, praia_draw draw);
    settle_idle(lane);
    lane.accept_all = 1;
    lane.put_open(lane.random_address(), open_rate(lane, draw), 4'h1, 16'(draw.range(0, 65535)));
    for (int guard = 0; guard < 200 && lane.model.state != CONN_CONNECTED; guard++)
      core_cycles(1);
    lane.accept_all = 0;
    lane.episode = 2;
    lane.frames_left = 1000;
    lane.quiet_until_ns = 0.0;
    core_cycles(draw.range(5, 60));
  endtask

  // RUN cleared, lock lost while the disable runs, RUN set again before lock returns
  task automatic disable_with_loss(praia_lane lane, praia_draw draw, lock_command_t command);
    int phy;
    phy = lane.index;
    lane.quiet_until_ns = 1.0e12;
    for (int guard = 0; guard < 200 && lane.words.size() > 0; guard++)
      core_cycles(1);
    core_cycles(3);
    while (ahb_taken)
      core_cycles(1);
    ahb_taken = 1;
    // what the phy takes while the command travels may be delivered, but never after the stop
    lane.commanded_stop($realtime);
    lane.stop_epoch = lane.model.epoch;
    lane.counting_in_disable = 1;
    lane.run_bit = 0;
    lane.run_changed_ns = $realtime;
    run_mirror[phy] = 1'b0;
    reg_write(REG_RUN, {16'h0, run_mirror});
    core_cycles(draw.range(0, 12));
    lane.lock_hold = 1;
    lane.command = command;
    for (int guard = 0; guard < 100 && lane.fall_state < 0; guard++)
      core_cycles(1);

    // The interface leaves open what phy_enable does when RUN is set again before the
    // disable is done, so RUN is set once the disable has taken phy_enable low.
    for (int guard = 0; guard < 400 && phy_enable[phy]; guard++)
      core_cycles(1);
    core_cycles(1);
    lane.run_bit = 1;
    lane.run_changed_ns = $realtime;
    lane.quiet_until_ns = $realtime + 300.0 * core_period_ns;
    run_mirror[phy] = 1'b1;
    reg_write(REG_RUN, {16'h0, run_mirror});
    ahb_taken = 0;
    lane.counting_in_disable = 0;

    // the ring carries RUN to the phy well within 40 cycles, so lock rising starts the restart
    core_cycles(40);
    lane.lock_hold = 0;
  endtask

  task automatic restart_case(int phy, int state, praia_draw draw);
    praia_lane lane;
    lock_command_t command;
    bit resumed;
    lane = lanes[phy];
    command = phased_loss(draw, lane.period_ns, state == STATE_DISABLE);
    lane.fall_state = -1;
    case (state)
      STATE_OPEN: steer_open(lane, draw);
      STATE_CONNECTION: steer_connection(lane, draw);
      STATE_PAUSE: begin
        lane.pause_left = draw.range(60, 200);
        core_cycles(draw.range(5, 50));
        lane.lock_hold = 1;
      end
      STATE_DISABLE: ;
      default: core_cycles(draw.range(0, 120));
    endcase
    if (state == STATE_DISABLE)
      disable_with_loss(lane, draw, command);
    else
      lane.command = command;
    for (int guard = 0; guard < 100 && lane.fall_state < 0; guard++)
      core_cycles(1);
    if (lane.fall_state < 0) begin
      fail($sformatf("phy %0d: lock never fell for a restart case", phy));
    end else begin
      restart_tally[lane.fall_state][lane.rate_3g]++;
      if (lane.fall_state == STATE_CONNECTION && lane.fall_connection_3g && !lane.rate_3g)
        restart_connections_3g_on_6g++;
    end

    // credit is back before lock returns, so the resume is not held by the router
    if (state == STATE_PAUSE) begin
      for (int guard = 0; guard < 300 && lane.pause_left > 0; guard++)
        core_cycles(1);
      core_cycles(20);
      lane.lock_hold = 0;
    end
    for (int guard = 0; guard < 2000 && (lane.command.valid || lane.command_running || !lane.lock); guard++)
      core_cycles(1);
    resumed = 0;
    for (int guard = 0; guard < 300 && !resumed; guard++) begin
      resumed = !lane.waiting_resume;
      core_cycles(1);
    end
    if (!resumed)
      fail($sformatf("phy %0d: nothing delivered 300 cycles after lock rose", phy));

    // a second lock fall that joined the stop gave no STOP request of its own
    core_cycles(60);
    if (lane.stop_pending)
      lane.stop_pending = 0;
    hold_responses[phy] = 0;
    lane.restart_busy = 0;
  endtask

  task automatic test_restart();
    praia_draw draw;
    int stops;
    int kinds[$];
    int rates[$];
    int candidates[$];
    int phy;
    int state;
    int want_3g;
    longint first_cycle;
    longint last_cycle;
    longint lost_total;
    longint duplicated_total;
    real resume_cycles[2];
    int resumes[2];
    string line;
    logic [31:0] value;
    logic [15:0] stopped;
    logic [15:0] rate_3g;

    // one phy of each partition at 3 Gb/s, every stream drawn from the seed
    draw = stream(STREAM_RESTART);
    rate_3g = 16'h0;
    for (int quad = 0; quad < 4; quad++)
      rate_3g[4 * quad + draw.range(0, 3)] = 1'b1;
    foreach (lanes[phy]) begin
      lanes[phy].rate_3g = rate_3g[phy];
      lanes[phy].period_ns = rate_3g[phy] ? 13.333
                             : 6.666 / (1.0 + (-100.0 + 200.0 * real'(phy) / 15.0) * 1.0e-6);
      lanes[phy].phase_ns = real'(draw.range(0, 5999)) / 1000.0;
      lanes[phy].open_3g = rate_3g[phy] || draw.range(0, 1);
      praia_tb_probe_pkg::phy_period_ns[phy] = lanes[phy].period_ns;
    end
    $display("restart: 3 Gb/s phys %04h", rate_3g);
    start(16'hFFFF, rate_3g);
    traffic(16'hFFFF, 1, 1, 1);
    core_cycles(600);

    // lock low for the contract's minimum of four cycles, clock running
    lanes[3].command = lock_loss_command(4, 0, 0);
    wait_command_done(3);
    core_cycles(300);
    if (lanes[3].stop_pending)
      fail("phy 3: no STOP request after a four-cycle lock low");
    reg_expect(stop_count_address(3), 1);
    reg_expect(counter_address(3, ERR_LOCK_LOSS), 1);
    reg_expect(REG_PHY_STATE, 32'h0008_0008, 32'h0008_0008);

    // one stop a slot, in a state and at a rate dealt from shuffled decks, so
    // every state is met at both rates and the window does not depend on the draw
    praia_tb_probe_pkg::clear_write_clock();
    praia_tb_probe_pkg::measure_write_clock = 1;
    foreach (restart_tally[i, j])
      restart_tally[i][j] = 0;
    first_cycle = cycle;
    for (int slot = 0; slot < RESTART_STOPS; slot++) begin
      if (kinds.size() == 0) begin
        kinds = '{STATE_RUNNING, STATE_RUNNING, STATE_RUNNING, STATE_OPEN, STATE_OPEN, STATE_CONNECTION,
                  STATE_CONNECTION, STATE_PAUSE, STATE_PAUSE, STATE_DISABLE};
        for (int i = kinds.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = draw.range(0, i);
          swap = kinds[i];
          kinds[i] = kinds[j];
          kinds[j] = swap;
        end
      end
      if (rates.size() == 0) begin
        rates = '{0, 0, 1};
        for (int i = 2; i > 0; i--) begin
          int j;
          int swap;
          j = draw.range(0, i);
          swap = rates[i];
          rates[i] = rates[j];
          rates[j] = swap;
        end
      end
      state = kinds.pop_front();
      want_3g = rates.pop_front();
      candidates.delete();
      foreach (lanes[phy])
        if (restart_idle(lanes[phy]) && lanes[phy].rate_3g == want_3g[0])
          candidates.push_back(phy);
      if (candidates.size() == 0)
        foreach (lanes[phy])
          if (restart_idle(lanes[phy]))
            candidates.push_back(phy);
      if (candidates.size() == 0) begin
        fail($sformatf("no phy free for restart slot %0d", slot));
      end else begin
        praia_draw case_draw;
        int case_phy;
        int case_state;
        case_phy = candidates[draw.range(0, candidates.size() - 1)];
        case_state = state;
        case_draw = stream(100 + slot);
        lanes[case_phy].restart_busy = 1;
        fork
          restart_case(case_phy, case_state, case_draw);
        join_none
      end
      core_cycles(RESTART_SLOT_CYCLES);
    end
    for (int guard = 0; guard < 3000; guard++) begin
      bit busy;
      busy = 0;
      foreach (lanes[phy])
        busy |= lanes[phy].restart_busy;
      if (!busy)
        break;
      core_cycles(1);
    end
    last_cycle = cycle;
    praia_tb_probe_pkg::measure_write_clock = 0;
    drain(1000);

    // counters and status
    stopped = 16'h0;
    for (int phy = 0; phy < 16; phy++) begin
      stopped[phy] = lanes[phy].stopped_ever;
      check_counters(phy, lanes[phy].stopped_ever ? 16'h0 : 16'hFFFF, lanes[phy].stops_certain,
                     lanes[phy].stops_certain + lanes[phy].stops_uncertain);
      reg_read(counter_address(phy, ERR_LOCK_LOSS), value);
      if (int'(value) < lanes[phy].lock_stops
          || int'(value) > lanes[phy].lock_stops + lanes[phy].stops_uncertain + lanes[phy].joined_lock_falls)
        fail($sformatf("phy %0d lock loss count %0d, expected %0d", phy, value, lanes[phy].lock_stops));
    end
    reg_expect(REG_IRQ_STATUS, {16'h0, stopped});

    // states and rates met
    stops = 0;
    foreach (restart_tally[i, j])
      stops += restart_tally[i][j];
    $display("restart stops by state at the lock fall, 6 Gb/s and 3 Gb/s phys:");
    foreach (restart_tally[i])
      $display("  %-13s %4d %4d", state_names[i], restart_tally[i][0], restart_tally[i][1]);
    $display("  of the connections on 6 Gb/s phys, %0d at 3 Gb/s", restart_connections_3g_on_6g);
    foreach (restart_tally[i, j])
      if (restart_tally[i][j] < 3)
        fail($sformatf("only %0d stops in state %s at %0d Gb/s", restart_tally[i][j], state_names[i], j ? 3 : 6));
    if (restart_connections_3g_on_6g < 2)
      fail($sformatf("only %0d stops in a 3 Gb/s connection on a 6 Gb/s phy", restart_connections_3g_on_6g));

    // phases
    line = "";
    foreach (fall_tenths[i])
      line = {line, $sformatf(" %3d", fall_tenths[i])};
    $display("restart lock fall phase by tenth of the period:%s, %0d within 100 ps of an edge", line, fall_near_edge);
    line = "";
    foreach (stop_tenths[i])
      line = {line, $sformatf(" %3d", stop_tenths[i])};
    $display("restart clock stop phase by tenth of the period:%s, %0d within 100 ps of an edge, %0d cut short",
             line, stop_near_edge, stop_truncated);

    // resume at each rate
    foreach (resume_cycles[i]) begin
      resume_cycles[i] = 0.0;
      resumes[i] = 0;
    end
    foreach (lanes[phy]) begin
      resumes[lanes[phy].rate_3g] += lanes[phy].resumes;
      if (lanes[phy].lane_resume_cycles > resume_cycles[lanes[phy].rate_3g])
        resume_cycles[lanes[phy].rate_3g] = lanes[phy].lane_resume_cycles;
    end
    $display("restart resume: %0d at 6 Gb/s, worst %0.1f cycles; %0d at 3 Gb/s, worst %0.1f cycles",
             resumes[0], resume_cycles[0], resumes[1], resume_cycles[1]);
    if (resumes[0] == 0 || resumes[1] == 0)
      fail("resume not measured at both rates");

    lost_total = 0;
    duplicated_total = 0;
    foreach (lanes[phy]) begin
      lost_total += lanes[phy].lost;
      duplicated_total += lanes[phy].duplicated;
    end
    if (praia_tb_probe_pkg::write_clock_pulses == 0)
      fail("no write clock pulses seen at the buffer SRAMs");
    if (praia_tb_probe_pkg::write_clock_unplaced > 0)
      fail($sformatf("%0d write clock pulses at a buffer SRAM of no known phy", praia_tb_probe_pkg::write_clock_unplaced));
    if (praia_tb_probe_pkg::write_clock_min_pct < 45.0)
      fail($sformatf("gated receive clock pulse of %0.1f%% of a period at %s", praia_tb_probe_pkg::write_clock_min_pct,
                     praia_tb_probe_pkg::write_clock_min_instance));
    if (worst_resume_cycles > 60.0)
      fail($sformatf("first dword %0.1f cycles after lock rose", worst_resume_cycles));
    if (last_cycle - first_cycle > RESTART_WINDOW_CYCLES)
      fail($sformatf("%0d stops took %0d cycles", RESTART_STOPS, last_cycle - first_cycle));
    $display("FIGURE restart_stops %0d", stops);
    $display("FIGURE restart_window_cycles %0d", last_cycle - first_cycle);
    $display("FIGURE restart_lost_dwords %0d", lost_total);
    $display("FIGURE restart_duplicated_dwords %0d", duplicated_total);
    $display("FIGURE restart_min_gated_pulse_pct %0.1f", praia_tb_probe_pkg::write_clock_min_pct);
    $display("FIGURE restart_resume_cycles %0.1f", worst_resume_cycles);
    $display("FIGURE restart_resume_6g_cycles %0.1f", resume_cycles[0]);
    $display("FIGURE restart_resume_3g_cycles %0.1f", resume_cycles[1]);
  endtask

  task automatic check_setpoint_after_reset(logic [31:0] first, logic [31:0] second);
    logic [31:0] value;
    reg_read(REG_SETPOINT, value);
    if (value[3:0] != first[3:0] && value[3:0] != second[3:0])
      fail($sformatf("SETPOINT reads %0d after a reset, expected %0d or %0d", value[3:0], first[3:0], second[3:0]));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    ahb_transfer_t list[$];
    int phy;
    setpoint_low = 2;
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 1, 1, 1);
    core_cycles(800);

    // core reset alone, then accesses in its first cycle
    reg_write(REG_SETPOINT, 6);
    fork
      assert_core_reset(3);
      begin
        wait (!core_rst_n);
        stray_responses.push_back('{phy: 3, due: 0, accept: 1, reason: 4'h0});
      end
    join
    list.push_back(transfer(0, REG_SETPOINT));
    ahb_start_now = 1;
    ahb_run(list);
    if (!list[0].error && list[0].rdata[3:0] != 4)
      fail($sformatf("SETPOINT reads %0d in the first cycle after the core reset", list[0].rdata[3:0]));
    list.delete();
    repeat (10)
      @(posedge hclk);
    reg_expect(REG_SETPOINT, 4, 32'hF);
    reg_expect(REG_ID, 32'h50524C4C);
    wait_links_ready();
    set_run(16'hFFFF);
    core_cycles(900);

    // bus reset alone with reads in flight, then an access in its first cycle
    for (int i = 0; i < 40; i++)
      list.push_back(transfer(i % 2, i % 2 ? REG_IRQ_ENABLE : REG_SETPOINT, 32'h0000_00A5));
    fork
      ahb_run(list);
      begin
        repeat (random_range(5, 30))
          @(posedge hclk);
        assert_hreset(3);
      end
    join
    ahb_start_now = 1;
    reg_expect(REG_SETPOINT, 4, 32'hF);
    reg_write(REG_SETPOINT, 9);
    reg_expect(REG_SETPOINT, 9, 32'hF);
    core_cycles(300);

    // both together at their minimum
    fork
      assert_core_reset(3);
      assert_hreset(3);
    join
    ahb_start_now = 1;
    reg_read(REG_ID, value);
    if (value != 32'h50524C4C)
      fail($sformatf("ID reads %08h in the first cycle after both resets", value));
    repeat (10)
      @(posedge hclk);
    reg_expect(REG_SETPOINT, 4, 32'hF);
    wait_links_ready();
    set_run(16'hFFFF);
    core_cycles(600);

    // core reset in every cycle of a register write crossing to the core
    for (int delay = 0; delay < 14; delay++) begin
      fork
        reg_write(REG_SETPOINT, 32'(5 + delay % 7), 1);
        begin
          repeat (delay)
            @(posedge hclk);
          assert_core_reset(3);
        end
      join
      repeat (10)
        @(posedge hclk);
      check_setpoint_after_reset(4, 5 + delay % 7);
      reg_write(REG_SETPOINT, 4);
      wait_links_ready();
      set_run(16'hFFFF);
      core_cycles(60);
    end

    // bus reset in every cycle of a register write
    reg_write(REG_SETPOINT, 3);
    for (int delay = 0; delay < 14; delay++) begin
      fork
        reg_write(REG_SETPOINT, 32'(6 + delay % 6), 1);
        begin
          repeat (delay)
            @(posedge hclk);
          assert_hreset(3);
        end
      join
      ahb_start_now = 1;
      check_setpoint_after_reset(delay == 0 ? 3 : 6 + (delay - 1) % 6, 6 + delay % 6);
      reg_write(REG_SETPOINT, 32'(6 + delay % 6));
      reg_expect(REG_SETPOINT, 6 + delay % 6, 32'hF);
    end

    // The same late in the cycle. A reset 7 ns after the request rises lets the core
    // side take the request, and the write data must still be the one of the transfer.
    reg_write(REG_SETPOINT, 3);
    for (int delay = 0; delay < 6; delay++) begin
      fork
        reg_write(REG_SETPOINT, 32'(6 + delay), 1);
        begin
          repeat (delay)
            @(posedge hclk);
          assert_hreset(3, 7.0);
        end
      join
      ahb_start_now = 1;
      check_setpoint_after_reset(delay == 0 ? 3 : 5 + delay, 6 + delay);
      reg_write(REG_SETPOINT, 32'(6 + delay));
      reg_expect(REG_SETPOINT, 6 + delay, 32'hF);
    end
    reg_write(REG_SETPOINT, 4);

    // core reset in every cycle of a stop
    for (int delay = 0; delay < 40; delay++) begin
      phy = delay % 16;
      if (delay % 2 == 0) begin
        lanes[phy].command = lock_loss_command(6 + delay % 5, 0, 0);
        while (lanes[phy].lock)
          #(1.0);
      end else begin
        software_restart(phy);
      end
      core_cycles(delay);
      assert_core_reset(3);
      wait_links_ready();
      set_run(16'hFFFF);
      core_cycles(200);
    end
    foreach (lanes[phy])
      wait_command_done(phy);
    core_cycles(400);
    drain();
    for (int phy = 0; phy < 16; phy += 5)
      check_counters(phy, 16'hE7FF, 0, 2);
  endtask

  task automatic test_rates();
    setup_lanes(1, 16'h00FF);
    foreach (lanes[phy])
      lanes[phy].open_3g = (phy < 12);
    start(16'hFFFF, 16'h00FF);
    set_setpoint(10);
    traffic(16'hFFFF, 1, 1, 1);
    core_cycles(9000);
    drain();

    // RRDYs still pending from the last connection are cleared by the next
    // response, accept on phy 2 and reject on phy 3; at 3 Gb/s a burst of one
    // a cycle leaves half of them pending
    for (int phy = 2; phy <= 3; phy++) begin
      connect(phy, RATE_3G);
      lanes[phy].rrdy_burst = 240;
      while (lanes[phy].rrdy_burst > 0)
        core_cycles(1);
      reject_percent = phy == 2 ? 0 : 100;
      lanes[phy].put_primitive(PRIM_CLOSE);
      lanes[phy].put_open(64'h5000_2222_0000_0000 | 64'(phy), RATE_3G, 4'h1, 16'(16'h2200 + phy));
      core_cycles(400);
      reject_percent = 30;
      if (lanes[phy].model.state != (phy == 2 ? CONN_CONNECTED : CONN_IDLE))
        fail($sformatf("phy %0d: connection state %0d after the second OPEN", phy, lanes[phy].model.state));
      if (lanes[phy].rrdy_after_clear == 0)
        fail($sformatf("phy %0d: no transmit RRDY was pending when the response took effect", phy));
      if (phy == 2)
        lanes[phy].put_primitive(PRIM_CLOSE);
      core_cycles(200);
    end

    // a backlog of some 100 RRDYs at 3 Gb/s with nothing to clear it, every one sent
    lanes[1].rrdy_burst = 200;
    lanes[5].rrdy_burst = 200;
    while (lanes[1].rrdy_burst > 0 || lanes[5].rrdy_burst > 0)
      core_cycles(1);
    core_cycles(300);
    for (int phy = 1; phy <= 5; phy += 4)
      if (lanes[phy].tx_event_pending[EVENT_RRDY] != 0)
        fail($sformatf("phy %0d: %0d of 200 RRDYs never sent", phy, lanes[phy].tx_event_pending[EVENT_RRDY]));
    drain();
    for (int phy = 0; phy < 16; phy++)
      check_counters(phy, 16'hFFFF, 0, 0);
  endtask

  task automatic check_phy_status(int phy);
    logic [31:0] value;
    reg_read(phy_status_address(phy), value);
    if (value[1:0] != lanes[phy].model.state)
      fail($sformatf("phy %0d PHY_STATUS state %0d, expected %0d", phy, value[1:0], lanes[phy].model.state));
    if (lanes[phy].model.state == CONN_CONNECTED && value[2] != lanes[phy].model.connection_3g)
      fail($sformatf("phy %0d PHY_STATUS 3 Gb/s bit %0d", phy, value[2]));
    if (value[16:8] > 256)
      fail($sformatf("phy %0d PHY_STATUS buffer fill %0d", phy, value[16:8]));
  endtask

  task automatic test_open();
    int group[$];
    int accepted[$];
    setup_lanes(0, 16'h0);
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 0);
    foreach (lanes[phy])
      lanes[phy].tx_traffic = 1;
    core_cycles(600);

    // colliding requests
    reject_percent = 40;
    group = '{1, 2, 5, 9, 13, 3, 4, 7, 8};
    foreach (group[i])
      lanes[group[i]].put_open(lanes[group[i]].random_address(), RATE_6G, 4'(i), 16'(1000 + i));
    core_cycles(400);
    foreach (group[i]) begin
      if (lanes[group[i]].model.state == CONN_REQUEST)
        fail($sformatf("phy %0d: still waiting for a response", group[i]));
      if (lanes[group[i]].model.state == CONN_CONNECTED)
        accepted.push_back(group[i]);
      check_phy_status(group[i]);
    end
    reject_percent = 30;

    // frames, DONE and CLOSE on the accepted ones
    foreach (accepted[i]) begin
      lanes[accepted[i]].put_data_frame(6);
      if (i % 2 == 0)
        lanes[accepted[i]].put_primitive(PRIM_DONE);
      lanes[accepted[i]].put_primitive(PRIM_CLOSE);
    end
    core_cycles(300);
    foreach (accepted[i])
      if (lanes[accepted[i]].model.state != CONN_IDLE)
        fail($sformatf("phy %0d: connection not closed", accepted[i]));

    // BREAK in a connection and in IDLE
    connect(6, RATE_6G);
    lanes[6].put_primitive(PRIM_BREAK);
    lanes[10].put_primitive(PRIM_BREAK);
    core_cycles(300);
    for (int phy = 6; phy <= 10; phy += 4) begin
      if (lanes[phy].model.breaks_answered != 1)
        fail($sformatf("phy %0d: BREAK received gave %0d BREAK requests", phy, lanes[phy].model.breaks_answered));
      reg_expect(counter_address(phy, ERR_BREAK_SENT), 1);
    end

    // BREAK overtaking the EOAF of its own OPEN, which waits for withheld credit
    lanes[4].pause_left = 200;
    while (lanes[4].credit_count > 0)
      core_cycles(1);
    lanes[4].forbidden_tag = 16'hB4EA;
    lanes[4].put_open(64'h5000_1234_0000_00B4, RATE_6G, 4'h1, 16'hB4EA);
    lanes[4].put_primitive(PRIM_BREAK);
    core_cycles(400);
    if (lanes[4].model.breaks_answered != 1)
      fail("phy 4: BREAK in IDLE gave no BREAK request");
    if (lanes[4].model.state != CONN_IDLE)
      fail("phy 4: left IDLE on an address frame that a BREAK overtook");
    reg_expect(counter_address(4, ERR_OPEN_REQUEST), lanes[4].model.errors[ERR_OPEN_REQUEST]);

    // called phy in IDLE: RRDY right behind OPEN_ACCEPT, given while the OPEN_ACCEPT waits for credit
    begin
      int counted;
      lanes[8].pause_left = 200;
      while (lanes[8].credit_count > 0)
        core_cycles(1);
      counted = lanes[8].rrdy_counted;
      lanes[8].put_primitive(PRIM_OPEN_ACCEPT);
      lanes[8].put_primitive(PRIM_RRDY);
      lanes[8].put_primitive(PRIM_ACK);
      lanes[8].put_primitive(PRIM_RRDY);
      core_cycles(40);
      if (lanes[8].rrdy_counted - counted != 2)
        fail($sformatf("phy 8: %0d of 2 RRDYs given while OPEN_ACCEPT waits for credit",
                       lanes[8].rrdy_counted - counted));
      core_cycles(250);
      if (lanes[8].rrdy_at_accept - counted != 2)
        fail($sformatf("phy 8: router counted %0d RRDYs before OPEN_ACCEPT was delivered, expected 2",
                       lanes[8].rrdy_at_accept - counted));
      if (lanes[8].model.state != CONN_IDLE)
        fail("phy 8: OPEN_ACCEPT received changed the connection state");
      check_phy_status(8);
    end

    // OPEN while waiting and while connected
    hold_responses[12] = 400;
    lanes[12].put_open(64'h5000_1234_0000_0012, RATE_6G, 4'h1, 16'h1212);
    core_cycles(150);
    lanes[12].put_open(64'h5000_1234_0000_0013, RATE_6G, 4'h1, 16'h1313);
    core_cycles(500);
    hold_responses[12] = 0;
    connect(14, RATE_6G);
    lanes[14].put_open(64'h5000_1234_0000_0014, RATE_6G, 4'h1, 16'h1414);
    core_cycles(150);
    lanes[14].put_primitive(PRIM_CLOSE);

    // address frames that are not good OPENs
    lanes[0].put_open(64'h5000_0000_0000_0001, RATE_6G, 4'h1, 16'h0001, 4'h2);
    lanes[0].put_open(64'h5000_0000_0000_0002, RATE_6G, 4'h1, 16'h0002, FRAME_TYPE_OPEN, 1);
    lanes[0].put_open(64'h5000_0000_0000_0003, 4'd8, 4'h1, 16'h0003);
    lanes[0].put_open(64'h5000_0000_0000_0004, RATE_6G, 4'h1, 16'h0004, FRAME_TYPE_OPEN, 0, 1);

    // responses for phys that do not wait
    stray_responses.push_back('{phy: 0, due: 0, accept: 1, reason: 4'h0});
    stray_responses.push_back('{phy: 15, due: 0, accept: 0, reason: 4'h5});
    core_cycles(300);

    // 3 Gb/s connection on a 6 Gb/s phy
    connect(11, RATE_3G);
    check_phy_status(11);
    core_cycles(500);
    lanes[11].put_primitive(PRIM_CLOSE);
    core_cycles(300);

    // address frames of every other type, on every phy
    foreach (lanes[phy])
      for (int frame_type = 0; frame_type < 16; frame_type++)
        if (4'(frame_type) != FRAME_TYPE_OPEN)
          lanes[phy].put_open(64'h5000_0000_0000_0100 | 64'(frame_type), RATE_6G, 4'h1,
                              16'(16'h0100 + frame_type), 4'(frame_type));
    core_cycles(300);
    drain();
    for (int phy = 0; phy < 16; phy++) begin
      check_counters(phy, 16'hFFFF, 0, 0);
      check_phy_status(phy);
    end
    $display("OPEN requests given at most %0.1f cycles after their EOAF was delivered", open_reach_max_cycles);
  endtask

  task automatic test_credits();
    logic [31:0] value;
    setup_lanes(1, 16'h0);
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 1, 0, 1);
    core_cycles(800);

    // a 200-cycle stall on phy 0 and repeated pauses on every other phy
    lanes[0].pause_left = 200;
    for (int phy = 1; phy < 16; phy++)
      lanes[phy].pause_random = 1;
    core_cycles(2500);
    for (int phy = 2; phy < 16; phy++) begin
      lanes[phy].pause_random = 0;
      lanes[phy].pause_left = 0;
    end

    // OPEN address frame whose SOAF is at the pins as the router pauses. Each pause waits
    // for the backlog of the pause before to fall, as the router's rules require, and an
    // ALIGN every four dwords drains it in some 800 cycles.
    lanes[3].traffic = 0;
    lanes[3].align_every = 4;
    for (int offset = -12; offset <= 6; offset += 6) begin
      for (int guard = 0; guard < 4000 && lanes[3].backlog_seen; guard++)
        core_cycles(1);
      if (lanes[3].backlog_seen)
        fail("phy 3: rtr_rx_backlog did not fall with credit given");
      core_cycles(100);
      lanes[3].put_open(lanes[3].random_address(), RATE_6G, 4'h1, 16'(offset + 100));
      if (offset > 0)
        core_cycles(offset);
      else
        lanes[3].words.push_front('{data: IDLE_DWORD | 32'(-offset), k: 4'h0});
      lanes[3].pause_left = 200;
      core_cycles(400);
      if (lanes[3].model.state == CONN_CONNECTED)
        lanes[3].put_primitive(PRIM_CLOSE);
    end
    lanes[3].align_every = 96;

    // CLOSE some 60 dwords after a frame while a backlog is queued
    lanes[4].traffic = 0;
    connect(4, RATE_6G);
    lanes[4].pause_left = 150;
    lanes[4].put_data_frame(20);
    repeat (60)
      lanes[4].put_idle();
    lanes[4].put_primitive(PRIM_CLOSE);
    core_cycles(500);
    if (lanes[4].model.state != CONN_IDLE)
      fail("phy 4: connection not closed after CLOSE");

    // a stop during a connection while credit is withheld
    lanes[5].traffic = 0;
    connect(5, RATE_6G);
    lanes[5].traffic = 1;
    lanes[5].pause_left = 120;
    core_cycles(30);
    lanes[5].command = lock_loss_command(12, 1, 2);
    wait_command_done(5);
    core_cycles(400);

    // a pause beyond the rules in a connection: overflow, BREAK and BREAK request
    lanes[2].traffic = 0;
    connect(2, RATE_6G);
    lanes[2].frame_percent = 100;
    lanes[2].event_percent = 0;
    lanes[2].traffic = 1;
    lanes[2].lossy = 1;
    lanes[2].pause_left = 900;
    lanes[2].model.break_connection($realtime + 1000.0 * core_period_ns);
    lanes[2].model.errors[ERR_BREAK_SENT]--;
    core_cycles(1100);
    drain();
    reg_read(counter_address(2, ERR_OVERFLOW), value);
    check_overflow_count(2, value);

    // set point 12 and a fast phy with no idles: each 200-cycle pause starts as
    // soon as the backlog falls, the most the rules allow, and nothing may overflow
    set_setpoint(12);
    lanes[15].frame_percent = 100;
    lanes[15].event_percent = 0;
    lanes[15].align_every = 8;
    traffic(16'h8000, 1, 0, 1);
    core_cycles(300);
    for (int round = 0; round < 3; round++) begin
      for (int guard = 0; guard < 4000 && lanes[15].backlog_seen; guard++)
        core_cycles(1);
      if (lanes[15].backlog_seen)
        fail("phy 15: rtr_rx_backlog did not fall with credit given");
      lanes[15].pause_left = 200;
      core_cycles(200);
      if (!lanes[15].backlog_seen)
        fail($sformatf("phy 15: rtr_rx_backlog low after a 200-cycle pause, %0d dwords held",
                       lanes[15].model.current_count));
    end
    for (int guard = 0; guard < 4000 && lanes[15].backlog_seen; guard++)
      core_cycles(1);
    if (lanes[15].backlog_seen)
      fail("phy 15: rtr_rx_backlog did not fall after the last pause");
    drain();
    set_setpoint(4);
    lanes[15].frame_percent = 70;
    lanes[15].event_percent = 4;
    lanes[15].align_every = 96;
    reg_read(counter_address(15, ERR_OVERFLOW), value);
    if (value != 0)
      fail($sformatf("phy 15: %0d dwords dropped by overflow within the pause rules", value));
    reg_read(counter_address(2, ERR_BREAK_SENT), value);
    if (value != 1)
      fail($sformatf("phy 2 BREAKs sent %0d, expected 1", value));
    for (int phy = 0; phy < 16; phy++)
      if (phy != 2)
        check_counters(phy, phy == 5 ? 16'h0000 : 16'hFFFF, lanes[phy].stops_certain,
                       lanes[phy].stops_certain + lanes[phy].stops_uncertain);
  endtask

  task automatic test_registers();
    ahb_transfer_t list[$];
    logic [31:0] value;
    int writes[$];
    setpoint_low = 2;
    setup_lanes(0, 16'h0);
    start(16'h0000, 16'h0);

    reg_expect(REG_ID, 32'h50524C4C);
    reg_expect(REG_VERSION, 32'h00010000);
    reg_expect(REG_SETPOINT, 4, 32'hF);
    reg_expect(REG_RUN, 0, 32'hFFFF);

    // back to back, then with IDLEs between
    for (int idles = 0; idles < 3; idles++) begin
      list.delete();
      list.push_back(transfer(1, REG_SETPOINT, 32'd7, idles));
      list.push_back(transfer(0, REG_SETPOINT, 0, idles));
      list.push_back(transfer(1, REG_IRQ_ENABLE, 32'h0000_5A5A, idles));
      list.push_back(transfer(0, REG_IRQ_ENABLE, 0, idles));
      list.push_back(transfer(0, REG_ID, 0, idles));
      list.push_back(transfer(1, stop_count_address(3), 32'h1234, idles));
      list.push_back(transfer(0, stop_count_address(3), 0, idles));
      list.push_back(transfer(0, REG_VERSION, 0, idles));
      list.push_back(transfer(1, counter_address(7, 9), 32'hCAFE_0009, idles));
      list.push_back(transfer(0, counter_address(7, 9), 0, idles));
      list.push_back(transfer(0, REG_SETPOINT, 0, idles));
      ahb_run(list);
      foreach (list[i])
        if (list[i].error)
          fail($sformatf("AHB %s of %03h got ERROR", list[i].write ? "write" : "read", list[i].address));
      if (list[1].rdata[3:0] != 7 || list[3].rdata[15:0] != 16'h5A5A || list[4].rdata != 32'h50524C4C
          || list[6].rdata != 32'h1234 || list[7].rdata != 32'h00010000 || list[9].rdata != 32'hCAFE_0009
          || list[10].rdata[3:0] != 7)
        fail($sformatf("pipelined reads with %0d idles: %08h %08h %08h %08h %08h %08h %08h", idles,
                       list[1].rdata, list[3].rdata, list[4].rdata, list[6].rdata, list[7].rdata,
                       list[9].rdata, list[10].rdata));
      if (list[1].waits == 0)
        fail("SETPOINT read served with no wait state");
    end
    reg_write(stop_count_address(3), 0);
    reg_write(counter_address(7, 9), 0);
    reg_write(REG_IRQ_ENABLE, 0);

    // set point limits
    writes = '{0, 1, 2, 12, 13, 15, 7};
    foreach (writes[i]) begin
      reg_write(REG_SETPOINT, writes[i]);
      reg_expect(REG_SETPOINT, writes[i] < 2 ? 2 : (writes[i][3:0] > 12 ? 12 : writes[i][3:0]), 32'hF);
    end
    reg_write(REG_SETPOINT, 4);

    // unmapped, RESTART and read-only
    reg_write(12'h008, 32'hFFFF_FFFF);
    reg_expect(12'h008, 0);
    reg_expect(12'h028, 0);
    reg_expect(12'h0C0, 0);
    reg_expect(12'h3FC, 0);
    reg_expect(REG_RESTART, 0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h50524C4C);
    reg_write(REG_RATE, 32'h0000_00F0);
    reg_expect(REG_RATE, 32'h0000_00F0, 32'hFFFF);
    reg_write(REG_RATE, 0);

    // sizes other than a word
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        list.delete();
        list.push_back(transfer(size % 2, REG_SETPOINT, 32'd9, 0, 3'(size)));
        list.push_back(transfer(0, REG_SETPOINT, 0, 0));
        ahb_run(list);
        if (!list[0].error)
          fail($sformatf("size %0d transfer got OKAY", size));
        if (list[1].error || list[1].rdata[3:0] != 4)
          fail($sformatf("read after a size %0d ERROR: %08h error %0d", size, list[1].rdata, list[1].error));
      end

    // W1 RESTART and W1C IRQ_STATUS
    set_run(16'h0006);
    traffic(16'h0006, 1, 0, 1);
    core_cycles(600);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0004);
    irq_enable_mirror = 16'h0004;
    software_restart(2);
    core_cycles(300);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0004);
    reg_expect(stop_count_address(2), 1);
    repeat (4)
      @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with an enabled status bit set");
    software_restart(1);
    core_cycles(300);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0006);
    reg_write(REG_IRQ_STATUS, 32'h0000_0002);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0004);
    reg_write(REG_IRQ_STATUS, 32'h0000_0000);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0004);
    reg_write(REG_IRQ_STATUS, 32'h0000_0004);
    reg_expect(REG_IRQ_STATUS, 32'h0000_0000);
    repeat (4)
      @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high with no status bit set");
    reg_expect(REG_PHY_STATE, 32'hFFFF_0006);

    // ERROR while the core is in reset, ID and VERSION still served
    fork
      begin
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        foreach (lanes[phy])
          lanes[phy].core_reset();
        last_given = -1;
        run_mirror = 16'h0;
        core_cycles(60);
        @(posedge core_clk);
        #1.0;
        core_rst_n = 1'b1;
      end
      begin
        repeat (6)
          @(posedge hclk);
        reg_read(REG_SETPOINT, value, 1);
        list.delete();
        list.push_back(transfer(0, REG_SETPOINT));
        list.push_back(transfer(0, REG_ID));
        list.push_back(transfer(1, REG_IRQ_ENABLE, 32'h1));
        list.push_back(transfer(0, REG_VERSION));
        ahb_run(list);
        if (!list[0].error || !list[2].error)
          fail("core register access during the core reset got OKAY");
        if (list[1].error || list[1].rdata != 32'h50524C4C || list[3].error || list[3].rdata != 32'h00010000)
          fail("ID or VERSION not served during the core reset");
      end
    join
    repeat (9)
      @(posedge hclk);
    reg_expect(REG_SETPOINT, 4, 32'hF);
    reg_expect(REG_IRQ_ENABLE, 0);
    wait_links_ready();

    // BREAKs every eight dwords on three phys of a partition keep a request waiting
    // there all the time, and must not hold back the stop report of the fourth
    set_run(16'hF000);
    core_cycles(400);
    for (int phy = 13; phy < 16; phy++)
      repeat (64) begin
        lanes[phy].put_primitive(PRIM_BREAK);
        repeat (7)
          lanes[phy].put_idle();
      end
    core_cycles(100);
    software_restart(12);
    core_cycles(300);
    reg_expect(stop_count_address(12), 1);
    reg_expect(REG_IRQ_STATUS, 32'h0000_1000, 32'h0000_1000);

    // BREAKs on every phy of partitions 1 to 3 keep all three offering in every slot that
    // they may take. Partition 0 still has its own slots, so the errors of phy 1 reach
    // their counters while the load goes on.
    traffic(16'hFFFF, 0);
    set_run(16'hFFFF);
    core_cycles(400);
    for (int phy = 4; phy < 16; phy++)
      repeat (150) begin
        lanes[phy].put_primitive(PRIM_BREAK);
        repeat (7)
          lanes[phy].put_idle();
      end
    core_cycles(200);
    repeat (5)
      lanes[1].put(32'h0000_10BD, 4'b0001);
    lanes[1].put_primitive(PRIM_EOF);
    core_cycles(300);
    check_counters(1, 16'hFFFF);
    if (lanes[4].words.size() < 100)
      fail("BREAK load on partitions 1 to 3 ended before the counters of phy 1 were read");
    drain();
  endtask

  // one each of eight counters: crc, invalid, address frame, NAK, frame, CLOSE, DONE, delimiter
  function automatic void put_counter_load(praia_lane lane, bit with_nak = 1);
    lane.put_data_frame(2, 1);
    lane.put(32'h0000_10BD, 4'b0001);
    lane.put_open(64'h5000_0000_0000_00E0, RATE_6G, 4'h1, 16'h00E0, 4'h2);
    if (with_nak)
      lane.put_primitive(PRIM_NAK);
    lane.put_primitive(PRIM_CLOSE);
    lane.put_primitive(PRIM_DONE);
    lane.put_primitive(PRIM_EOF);
  endfunction

  task automatic test_errors();
    int group[$];
    logic [31:0] value;
    setup_lanes(1, 16'h0);
    lanes[15].period_ns = 6.666 / 1.03;
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 0);

    // Errors on every phy while the counters are still being cleared. They must wait in
    // the partitions until the clear is done, because the queue at the counters holds only 8.
    // The load carries no event, so that the BREAK below stays the first one.
    for (int guard = 0; guard < 200; guard++) begin
      bit all_delivering;
      all_delivering = 1;
      foreach (lanes[phy])
        if (lanes[phy].delivered == 0)
          all_delivering = 0;
      if (all_delivering)
        break;
      core_cycles(1);
    end
    foreach (lanes[phy]) begin
      int saved;
      saved = lanes[phy].event_percent;
      lanes[phy].event_percent = 0;
      put_counter_load(lanes[phy], 0);
      lanes[phy].event_percent = saved;
    end
    $display("counter load put %0d cycles after the core reset", cycle - release_cycle);
    if (cycle - release_cycle > 150)
      fail($sformatf("counter load put %0d cycles after the core reset, too late for the clear", cycle - release_cycle));
    core_cycles(600);

    // a BREAK as the first event of the run, frames after it
    foreach (lanes[phy]) begin
      lanes[phy].put_primitive(PRIM_BREAK);
      lanes[phy].put_data_frame(6);
      lanes[phy].put_primitive(PRIM_NAK);
      lanes[phy].put_data_frame(4);
    end
    core_cycles(300);

    // events back to back, none may be lost
    foreach (lanes[phy])
      for (int i = 0; i < 48; i++)
        lanes[phy].put_primitive(i % 3 == 0 ? PRIM_RRDY : (i % 3 == 1 ? PRIM_ACK : PRIM_NAK));
    core_cycles(200);

    // NAKs back to back on the first phy of each partition while the others keep
    // eight counters each busy, so that the sweep is slow and over 128 NAKs wait
    foreach (lanes[phy])
      if (phy % 4 == 0)
        repeat (400)
          lanes[phy].put_primitive(PRIM_NAK);
      else
        repeat (24)
          put_counter_load(lanes[phy]);
    core_cycles(700);

    group = '{0, 5, 10, 15};
    reject_percent = 0;
    foreach (group[i]) begin
      praia_lane lane;
      lane = lanes[group[i]];
      lane.put_data_frame(5);
      lane.put_data_frame(7, 1);
      lane.put_data_frame(3, 1);
      lane.put(32'h0000_10BC, 4'b0010);
      lane.put(32'h0000_10BD, 4'b0001);
      lane.put(32'h0000_7FBC, 4'b0001);
      lane.put_primitive(PRIM_NAK);
      lane.put_primitive(PRIM_NAK);
      lane.put_primitive(PRIM_EOF);
      lane.put_primitive(PRIM_SOF);
      lane.put_data_frame(4);
      lane.put_primitive(PRIM_BREAK);
      lane.put_open(64'h5000_0000_0000_0001, RATE_6G, 4'h1, 16'h0001, 4'h2);
      lane.put_open(64'h5000_0000_0000_0002, 4'd8, 4'h1, 16'h0002);
      lane.put_open(64'h5000_0000_0000_0003, RATE_6G, 4'h1, 16'h0003, FRAME_TYPE_OPEN, 0, 1);
    end
    core_cycles(400);
    foreach (group[i]) begin
      connect(group[i], RATE_6G);
      lanes[group[i]].put_open(64'h5000_0000_0000_0004, RATE_6G, 4'h1, 16'h0004);
      lanes[group[i]].put_primitive(PRIM_DONE);
      repeat (40)
        lanes[group[i]].put_idle();
      lanes[group[i]].put_primitive(PRIM_BREAK);
    end
    core_cycles(300);
    reject_percent = 100;
    foreach (group[i])
      lanes[group[i]].put_open(64'h5000_0000_0000_0005, RATE_3G, 4'h3, 16'h0005);
    core_cycles(300);
    reject_percent = 0;
    foreach (group[i]) begin
      connect(group[i], RATE_6G);
      lanes[group[i]].put_primitive(PRIM_DONE);
      lanes[group[i]].put_primitive(PRIM_CLOSE);
    end
    core_cycles(200);

    // events faster than one a core cycle on the fast phy
    lanes[15].event_lossy = 1;
    for (int i = 0; i < 1500; i++)
      lanes[15].put_primitive(PRIM_RRDY);
    core_cycles(1700);

    // lock loss, forced stop and overflow
    foreach (group[i])
      lanes[group[i]].command = lock_loss_command(10, 1, 2);
    foreach (group[i])
      wait_command_done(group[i]);
    core_cycles(300);
    foreach (group[i]) begin
      lanes[group[i]].command.kind = BREAK_STOP_TOGETHER;
      lanes[group[i]].command.stopped_ns = 800.0;
      lanes[group[i]].command.valid = 1;
    end
    foreach (group[i])
      wait_command_done(group[i]);
    core_cycles(400);
    foreach (group[i]) begin
      lanes[group[i]].frame_percent = 100;
      lanes[group[i]].event_percent = 0;
      lanes[group[i]].traffic = 1;
      lanes[group[i]].lossy = 1;
      lanes[group[i]].pause_left = 700;
    end

    // phy 3 overflows ten times, with the read pointer stopped at another place each time
    lanes[3].frame_percent = 100;
    lanes[3].event_percent = 0;
    lanes[3].traffic = 1;
    lanes[3].lossy = 1;
    lanes[3].pause_left = 300;
    core_cycles(300);
    for (int round = 0; round < 9; round++) begin
      core_cycles(random_range(1, 6));
      lanes[3].pause_left = 50;
      core_cycles(50);
    end
    core_cycles(100);
    drain();
    foreach (group[i]) begin
      praia_lane lane;
      lane = lanes[group[i]];
      if (group[i] == 15)
        lane.model.errors[ERR_EVENT_OVERFLOW] = lane.model.events.size() + lane.events_lost;
      // frames dropped by the overflow leave the frame count open
      check_counters(group[i], 16'hE3FB, lane.stops_certain, lane.stops_certain + lane.stops_uncertain);
      reg_read(counter_address(group[i], ERR_OVERFLOW), value);
      check_overflow_count(group[i], value);
      reg_read(counter_address(group[i], ERR_FORCED_STOP), value);
      if (int'(value) != lane.forced_stops_expected)
        fail($sformatf("phy %0d forced stops %0d, expected %0d", group[i], value, lane.forced_stops_expected));
      reg_read(counter_address(group[i], ERR_LOCK_LOSS), value);
      if (int'(value) < 1 || int'(value) > 2)
        fail($sformatf("phy %0d lock loss stops %0d, expected 1 or 2", group[i], value));
      reg_write(counter_address(group[i], ERR_NAK_RECEIVED), 32'hFFFF_FFF0);
      reg_expect(counter_address(group[i], ERR_NAK_RECEIVED), 32'hFFFF_FFF0);
    end
    reg_read(counter_address(3, ERR_OVERFLOW), value);
    check_overflow_count(3, value, 1);
    for (int phy = 0; phy < 16; phy++)
      if (phy == 3)
        check_counters(phy, 16'hFBFB, 0, 0);
      else if (phy % 5 != 0)
        check_counters(phy, 16'hFFFF, 0, 0);
    lanes[15].model.events.delete();
  endtask

  task automatic test_contract();
    logic [31:0] value;
    int forced[$] = '{6, 13};
    int late[$] = '{1, 5};
    setup_lanes(1, 16'h0);
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 1, 1, 1);
    core_cycles(800);

    // clock and lock stop together
    foreach (forced[i]) begin
      lanes[forced[i]].command.kind = BREAK_STOP_TOGETHER;
      lanes[forced[i]].command.stopped_ns = 1500.0;
      lanes[forced[i]].command.valid = 1;
    end

    // The clock stops as lock falls and is back after 115 ns, so the gate reports
    // closed about 26 cycles after the fall. That is a normal stop, while a forced
    // stop counter running early would fire before it.
    foreach (late[i]) begin
      lanes[late[i]].command.kind = LATE_CLOSE;
      lanes[late[i]].command.stopped_ns = 115.0;
      lanes[late[i]].command.low_cycles = 12;
      lanes[late[i]].command.valid = 1;
    end

    // clock glitches with lock high
    lanes[9].command.kind = BREAK_GLITCH_LOCKED;
    lanes[9].command.glitches = 20;
    lanes[9].command.valid = 1;
    foreach (forced[i])
      wait_command_done(forced[i]);
    foreach (late[i])
      wait_command_done(late[i]);
    wait_command_done(9);
    core_cycles(600);

    // Forced stop delay, from lock falling at the pin to the last dword delivered. The
    // core's lock synchronizer and the delivery register add up to four cycles to the 32.
    foreach (forced[i]) begin
      real delay;
      delay = (lanes[forced[i]].unlocked_valid_ns - lanes[forced[i]].lock_fall_ns) / core_period_ns;
      $display("phy %0d: forced stop %0.1f cycles after lock fell", forced[i], delay);
      if (delay < 32.0 || delay > 36.0)
        fail($sformatf("phy %0d: forced stop %0.1f cycles after lock fell, expected 32 to 36", forced[i], delay));
    end

    // RUN cleared with a dead clock
    lanes[11].clock_dead = 1;
    lanes[11].command.kind = DEAD_CLOCK;
    lanes[11].command.valid = 1;
    core_cycles(100);
    set_run(16'hF7FF);
    core_cycles(400);
    if (phy_enable[11] !== 1'b0)
      fail("phy_enable 11 still high 400 cycles after RUN was cleared with a dead clock");
    lanes[11].clock_dead = 0;
    wait_command_done(11);
    core_cycles(50);
    set_run(16'hFFFF);
    core_cycles(1500);
    drain();
    for (int phy = 0; phy < 16; phy++)
      check_counters(phy, (phy inside {forced, late, 9, 11}) ? 16'h0 : 16'hFFFF, lanes[phy].stops_certain,
                     lanes[phy].stops_certain + lanes[phy].stops_uncertain);
    foreach (forced[i]) begin
      reg_read(counter_address(forced[i], ERR_FORCED_STOP), value);
      if (value != 1)
        fail($sformatf("phy %0d forced stops %0d, expected 1", forced[i], value));
    end
    foreach (late[i]) begin
      reg_read(counter_address(late[i], ERR_FORCED_STOP), value);
      if (value != 0)
        fail($sformatf("phy %0d forced stops %0d after a gate closed within 32 cycles, expected 0", late[i], value));
      reg_read(counter_address(late[i], ERR_LOCK_LOSS), value);
      if (value != 1)
        fail($sformatf("phy %0d lock loss stops %0d, expected 1", late[i], value));
    end
  endtask

  // control ring at its worst

  // Every phy ends an OPEN address frame at its pins in the same cycle, or phy n in
  // cycle n, after two loads of error events. In a round with stops the last phy of each
  // partition loses lock as its EOAF arrives and pulses lock twice more, and the
  // PHY_STATUS of six phys is read meanwhile.
  task automatic ring_round(praia_draw draw, bit stagger, bit stops, output int spread);
    int length;
    real made_ns[16];
    real first_ns;
    real last_ns;
    foreach (lanes[phy]) begin
      lanes[phy].since_align = 0;
      lanes[phy].event_percent = 0;
      for (int i = 0; i < (stagger ? phy : 0); i++)
        lanes[phy].put_idle();
      repeat (2)
        put_counter_load(lanes[phy]);
      lanes[phy].put_open(lanes[phy].random_address(), RATE_6G, 4'h1, 16'(draw.range(0, 65535)));
      made_ns[phy] = -1.0;
    end
    length = lanes[0].words.size();
    fork
      if (stops)
        for (int step = 0; step < length + 16; step++) begin
          for (int phy = 3; phy < 16; phy += 4)
            if (step == length - 1 + (stagger ? phy : 0))
              lanes[phy].command = lock_loss_command(6 + draw.range(0, 4), 1, 0, 2);
          core_cycles(1);
        end
      if (stops) begin
        core_cycles(length);
        for (int phy = 0; phy < 16; phy += 3) begin
          logic [31:0] value;
          reg_read(phy_status_address(phy), value);
        end
      end
      for (int guard = 0; guard < length + 80; guard++) begin
        foreach (lanes[phy])
          if (made_ns[phy] < 0.0 && lanes[phy].model.requests.size() > 0)
            made_ns[phy] = lanes[phy].model.requests[0].made_ns;
        core_cycles(1);
      end
    join
    foreach (lanes[phy])
      wait_command_done(phy);
    core_cycles(400);

    // spread of the EOAFs at the router pins, once each phy's stagger is taken off
    first_ns = 1.0e12;
    last_ns = 0.0;
    foreach (lanes[phy])
      if (!(stops && phy % 4 == 3)) begin
        real at_ns;
        at_ns = made_ns[phy] - (stagger ? real'(phy) * core_period_ns : 0.0);
        if (made_ns[phy] < 0.0)
          fail($sformatf("phy %0d: OPEN of the ring round never delivered", phy));
        first_ns = at_ns < first_ns ? at_ns : first_ns;
        last_ns = at_ns > last_ns ? at_ns : last_ns;
      end
    spread = int'((last_ns - first_ns) / core_period_ns);
  endtask

  task automatic test_ring();
    praia_draw draw;
    int spread;
    real phase;
    draw = stream(STREAM_RING);
    setup_lanes(0, 16'h0);
    phase = real'(draw.range(0, 5999)) / 1000.0;
    foreach (lanes[phy])
      lanes[phy].phase_ns = phase;
    start(16'hFFFF, 16'h0);
    traffic(16'hFFFF, 0);
    reject_percent = 100;
    core_cycles(600);
    open_reach_max_cycles = 0.0;
    for (int round = 0; round < 4; round++) begin
      ring_round(draw, round / 2, round % 2, spread);
      $display("ring round %0d (%s%s): EOAFs within %0d cycles, worst OPEN so far %0.1f cycles after its EOAF",
               round, round / 2 ? "one cycle apart" : "one cycle", round % 2 ? ", with stops" : "", spread,
               open_reach_max_cycles);
      if (spread > 1)
        fail($sformatf("ring round %0d: EOAFs spread over %0d cycles", round, spread));
    end
    reject_percent = 30;
    drain();
    for (int phy = 0; phy < 16; phy++)
      check_counters(phy, phy % 4 == 3 ? 16'h0 : 16'hFFFF, lanes[phy].stops_certain,
                     lanes[phy].stops_certain + lanes[phy].stops_uncertain);
    $display("ring: bound %0d cycles to the OPEN bus for partition 3, %0d with the round robin",
             OPEN_REACH_CYCLES + 3, OPEN_REACH_CYCLES + 3 + OPEN_ROUND_ROBIN_CYCLES);
    $display("FIGURE ring_open_delay_cycles %0.1f", open_reach_max_cycles);
  endtask
