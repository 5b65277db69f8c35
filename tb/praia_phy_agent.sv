`timescale 1ns / 1ps

module praia_phy_agent #(
  parameter int INDEX = 0
) (
  output logic clock,
  output logic lock,
  output logic [31:0] data,
  output logic [3:0] k
);

  import praia_tb_pkg::*;

  praia_lane lane;
  real edge_ns;
  real fall_ns;
  lock_command_t command;

  task automatic wait_until(real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // one clean period, from a rising edge to just after the next falling edge
  task automatic clean_cycle(bit counted);
    word_t word;
    real period;
    period = lane.period_ns;
    wait_until(edge_ns);
    clock = 1'b1;
    wait_until(edge_ns + 1.0);
    word = lane.next_word(edge_ns + period, counted);

    // The dword is valid only around the rising edge that takes it. Its complement
    // is driven through the high phase, so that sampling on a falling edge shows.
    data = ~word.data;
    k = ~word.k;
    wait_until(edge_ns + period / 2.0);
    clock = 1'b0;
    wait_until(edge_ns + period / 2.0 + 1.0);
    data = word.data;
    k = word.k;
    edge_ns = edge_ns + period;
  endtask

  function automatic int unsigned draw_word();
    return lane.phy_draw.next();
  endfunction

  task automatic glitch_pulses(int count);
    for (int i = 0; i < count; i++) begin
      #(0.3 + real'(draw_word() % 1500) / 1000.0);
      clock = ~clock;
      #(0.2 + real'(draw_word() % 900) / 1000.0);
      clock = ~clock;
    end
  endtask

  task automatic resume_clock();
    clock = 1'b0;
    #(0.2 + real'(draw_word() % 6000) / 1000.0);
    edge_ns = $realtime + lane.period_ns / 2.0;
  endtask

  task automatic raise_lock();
    lock = 1'b1;
    lane.lock = 1;
    lane.lock_rises($realtime);
  endtask

  // lock falls in a low phase, at least four clean cycles follow
  task automatic lock_loss(int low_cycles, bit stop_clock, bit stop_high, int glitches,
                           real stopped_ns, bit certain);
    wait_until(edge_ns - lane.period_ns / 2.0 + 0.1 + real'(lane.pick(0, 2999)) / 1000.0);
    lock = 1'b0;
    lane.lock = 0;
    fall_ns = $realtime;
    lane.lock_falls(fall_ns, certain);
    repeat (4)
      clean_cycle(1);
    if (stop_clock && low_cycles > 4) begin
      if (stop_high) begin
        wait_until(edge_ns);
        clock = 1'b1;
      end
      glitch_pulses(glitches);
      #(stopped_ns);
      resume_clock();
      repeat (2)
        clean_cycle(1);
    end
    while ($realtime + lane.period_ns < fall_ns + real'(low_cycles) * lane.period_ns)
      clean_cycle(1);
    wait_until(fall_ns + real'(low_cycles) * lane.period_ns);
    raise_lock();
  endtask

  task automatic drop_lock(real at_ns, bit certain, bit joins);
    wait_until(at_ns);
    lock = 1'b0;
    lane.lock = 0;
    fall_ns = $realtime;
    lane.note_fall_state();
    if (joins) begin
      lane.lock_fall_ns = fall_ns;
      lane.joined_lock_falls++;
    end else begin
      lane.lock_falls(fall_ns, certain);
    end
  endtask

  // Lock falls at a drawn offset from a rising edge, in either phase, and the
  // clock runs on for four clean cycles. A clock that stops then stops at a
  // drawn offset too, either holding its level or cut short to the other one.
  task automatic lock_loss_at(real offset_ns, int low_cycles, bit stop_clock, bit truncates,
                              real stop_offset_ns, int glitches, real stopped_ns, bit certain, bit joins);
    real period;
    real fall_at;
    real stop_at;
    period = lane.period_ns;
    fall_at = edge_ns + offset_ns;
    note_phase(0, offset_ns, period);
    fork
      drop_lock(fall_at, certain, joins);
    join_none
    while (edge_ns <= fall_at)
      clean_cycle(1);
    repeat (4)
      clean_cycle(1);
    if (stop_clock && low_cycles > 4) begin
      note_phase(1, stop_offset_ns, period);
      stop_truncated += truncates;
      stop_at = edge_ns + stop_offset_ns;
      wait_until(edge_ns);
      clock = 1'b1;
      if (stop_offset_ns >= period / 2.0) begin
        wait_until(edge_ns + period / 2.0);
        clock = 1'b0;
      end
      wait_until(stop_at);
      if (truncates)
        clock = ~clock;
      glitch_pulses(glitches);
      #(stopped_ns);
      resume_clock();
      repeat (2)
        clean_cycle(1);
    end
    while ($realtime + period < fall_at + real'(low_cycles) * period)
      clean_cycle(1);
    while (lane.lock_hold)
      clean_cycle(1);
    wait_until(fall_at + real'(low_cycles) * period);
    raise_lock();
  endtask

  // clock and lock stop at once, outside the contract
  task automatic dead_stop(bit wait_for_bench, real stopped_ns);
    lock = 1'b0;
    lane.lock = 0;
    lane.lock_fall_ns = $realtime;
    lane.unlocked_valid_ns = $realtime;
    lane.broken = 1;
    lane.lock_falls($realtime, 1);
    lane.stops_uncertain++;
    lane.forced_stops_expected++;
    if (wait_for_bench)
      while (lane.clock_dead)
        #(10.0);
    else
      #(stopped_ns);
    resume_clock();
    repeat (12)
      clean_cycle(1);
    wait_until(edge_ns - lane.period_ns / 4.0);
    raise_lock();
  endtask

  // clock and lock stop at once, and the clock comes back before a forced stop is due
  task automatic late_close(real stopped_ns, int low_cycles);
    lock = 1'b0;
    lane.lock = 0;
    lane.lock_fall_ns = $realtime;
    lane.broken = 1;
    lane.lock_falls($realtime, 1);
    #(stopped_ns);
    resume_clock();
    repeat (low_cycles)
      clean_cycle(1);
    wait_until(edge_ns - lane.period_ns / 4.0);
    raise_lock();
  endtask

  initial begin
    clock = 1'b0;
    lock = 1'b0;
    data = 32'h0;
    k = 4'h0;
    edge_ns = 0.0;
    fall_ns = 0.0;
    wait (lanes_ready);
    lane = lanes[INDEX];
    #(lane.phase_ns + 0.5);
    edge_ns = $realtime;
    repeat (6)
      clean_cycle(0);
    lock = 1'b1;
    lane.lock = 1;
    forever begin
      if (lane.command.valid) begin
        command = lane.command;
        lane.command.valid = 0;
        lane.command_running = 1;
        case (command.kind)
          LOCK_LOSS: if (command.fall_offset_ns >= 0.0) begin
            lock_loss_at(command.fall_offset_ns, command.low_cycles, command.stop_clock, command.stop_truncates,
                         command.stop_offset_ns, command.glitches, command.stopped_ns, 1, command.joins_stop);
            if (command.short_high_cycles > 0) begin
              repeat (command.short_high_cycles)
                clean_cycle(1);
              lock_loss_at(command.second_offset_ns, 4 + lane.pick(0, 3), 0, 0, 0.0, 0, 0.0, 0, 0);
            end
          end else begin
            lock_loss(command.low_cycles, command.stop_clock, command.stop_high, command.glitches,
                      command.stopped_ns, 1);
            if (command.short_high_cycles > 0) begin
              repeat (command.short_high_cycles)
                clean_cycle(1);
              lock_loss(4 + lane.pick(0, 3), 0, 0, 0, 0.0, 0);
            end
          end
          BREAK_STOP_TOGETHER:
            dead_stop(0, command.stopped_ns);
          DEAD_CLOCK:
            dead_stop(1, 0.0);
          LATE_CLOSE:
            late_close(command.stopped_ns, command.low_cycles);
          BREAK_GLITCH_LOCKED: begin
            lane.broken = 1;
            for (int i = 0; i < command.glitches; i++) begin
              clean_cycle(1);
              glitch_pulses(1);
            end
            repeat (8)
              clean_cycle(1);
            lock_loss(8, 0, 0, 0, 0.0, 1);
          end
          default: ;
        endcase
        lane.command_running = 0;
      end else begin
        clean_cycle(1);
      end
    end
  end

endmodule
