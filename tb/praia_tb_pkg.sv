`timescale 1ns / 1ps

package praia_tb_pkg;

  import praia_pkg::*;
  import praia_model_pkg::*;

  real core_period_ns = 6.666;
  longint cycle = 0;
  int failures = 0;
  bit lanes_ready = 0;

  // figures
  real worst_latency_cycles = 0.0;
  real worst_resume_cycles = 0.0;
  longint lost_running = 0;
  longint duplicated_running = 0;
  longint router_dwords = 0;
  real open_reach_max_cycles = 0.0;

  // lowest set point that may be in effect, lowered while a SETPOINT write takes effect
  int setpoint_low = 4;

  function automatic void fail(string reason);
    failures++;
    $error("BENCH FAIL %s", reason);
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  // A stream of its own for each process that draws, seeded from +seed and the
  // stream's number. $urandom of a module's process is seeded apart from +seed, and
  // alike in every instance in some simulators, which would run all sixteen phys in step.
  class praia_draw;
    int unsigned state;

    function new(int unsigned seed);
      state = seed;
      state = (state ^ (state >> 16)) * 32'h7FEB_352D;
      state = (state ^ (state >> 15)) * 32'h846C_A68B;
      state = state ^ (state >> 16);
      if (state == 0)
        state = 32'h2545_F491;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (32'(high - low) + 32'd1));
    endfunction
  endclass

  // stream numbers under each seed; the lanes take 16 and up, the restart cases 100 and up
  localparam int STREAM_RESTART = 1;
  localparam int STREAM_ROUTER = 2;
  localparam int STREAM_PHASE = 3;
  localparam int STREAM_AHB = 4;
  localparam int STREAM_STOP = 5;
  localparam int STREAM_RING = 6;

  int bench_seed = 1;

  // The seed goes to new() through a variable, because Verilator passed a wrong value
  // when the argument of new() was a function call.
  function automatic praia_draw stream(int number);
    praia_draw draw;
    int unsigned value;
    value = 32'(bench_seed) * 1000 + 32'(number);
    draw = new(value);
    return draw;
  endfunction

  // resets and stops drawn by the main process
  praia_draw stop_draw;

  function automatic int random_range(int low, int high);
    return stop_draw.range(low, high);
  endfunction

  // restart run: phase of each lock fall and clock stop, by tenth of the period
  int fall_tenths[10] = '{default: 0};
  int stop_tenths[10] = '{default: 0};
  int fall_near_edge = 0;
  int stop_near_edge = 0;
  int stop_truncated = 0;

  // SOF or SOAF when start is set, else EOF or EOAF
  function automatic bit is_delimiter(delivery_t item, bit start);
    int kind;
    kind = item.k ? classify(item.data, K_PRIMITIVE) : -1;
    if (start)
      return kind == int'(PRIM_SOF) || kind == int'(PRIM_SOAF);
    return kind == int'(PRIM_EOF) || kind == int'(PRIM_EOAF);
  endfunction

  function automatic bit near_edge(real offset_ns, real period_ns);
    return offset_ns <= 0.1 || (offset_ns >= period_ns / 2.0 - 0.1 && offset_ns <= period_ns / 2.0 + 0.1)
           || offset_ns >= period_ns - 0.1;
  endfunction

  function automatic void note_phase(bit clock_stop, real offset_ns, real period_ns);
    int tenth;
    tenth = int'($floor(10.0 * offset_ns / period_ns));
    tenth = tenth < 0 ? 0 : (tenth > 9 ? 9 : tenth);
    if (clock_stop) begin
      stop_tenths[tenth]++;
      stop_near_edge += near_edge(offset_ns, period_ns);
    end else begin
      fall_tenths[tenth]++;
      fall_near_edge += near_edge(offset_ns, period_ns);
    end
  endfunction

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  typedef struct {
    int code;
    int epoch;
    real sent_ns;
  } event_t;

  typedef struct {
    logic [31:0] data;
    bit k;
    real given_ns;
  } tx_word_t;

  // a lock loss, or a PHY that breaks its contract, as the agent plays it
  typedef struct {
    bit valid;
    int kind;
    int low_cycles;
    bit stop_clock;
    bit stop_high;
    int glitches;
    real stopped_ns;
    int short_high_cycles;
    // drawn phase, from a rising edge, of the lock fall and of the clock stop; below zero
    // the lock falls early in a low phase and the clock stops at an edge
    real fall_offset_ns;
    real second_offset_ns;
    real stop_offset_ns;
    bit stop_truncates;
    bit joins_stop;
  } lock_command_t;

  // states in which the restart run stops a phy
  localparam int STATE_RUNNING = 0;
  localparam int STATE_OPEN = 1;
  localparam int STATE_CONNECTION = 2;
  localparam int STATE_PAUSE = 3;
  localparam int STATE_DISABLE = 4;

  localparam int LOCK_LOSS = 0;
  localparam int BREAK_STOP_TOGETHER = 1;
  localparam int BREAK_GLITCH_LOCKED = 2;
  localparam int DEAD_CLOCK = 3;
  localparam int LATE_CLOSE = 4;

  class praia_lane;

    int index;
    praia_phy_model model;

    // phy side
    real period_ns = 6.666;
    real phase_ns = 0.0;
    bit rate_3g = 0;
    bit lock = 0;
    bit clock_dead = 0;
    lock_command_t command;

    // traffic profile
    bit traffic = 0;
    bit episodes = 0;
    int frame_percent = 70;
    int min_frame = 2;
    int max_frame = 24;
    int event_percent = 4;
    int align_every = 96;
    int reject_percent = 30;
    bit open_3g = 0;

    // own streams: one for the phy's process, one for the router's
    praia_draw phy_draw;
    praia_draw link_draw;

    word_t words[$];
    int since_align = 0;
    longint content_seq = 0;
    longint idle_seq = 0;
    real quiet_until_ns = 0.0;
    real resume_from_ns = 0.0;

    // episode state
    int episode = 0;
    int frames_left = 0;
    real episode_wait_ns = 0.0;

    // stop bookkeeping
    bit stop_pending = 0;
    int stop_epoch = -1;
    int stale_epoch = -1;
    bit broken = 0;
    bit lossy = 0;
    bit event_lossy = 0;
    int stops_certain = 0;
    int stops_uncertain = 0;
    int lock_stops = 0;
    int forced_stops_expected = 0;
    real lock_rise_ns = -1.0;
    real lock_fall_ns = -1.0;
    real unlocked_valid_ns = -1.0;
    bit waiting_resume = 0;
    bit stopped_ever = 0;
    real lane_resume_cycles = 0.0;
    int resumes = 0;

    // restart run: a stop in progress, lock held low, responses always accepting
    bit restart_busy = 0;
    bit command_running = 0;
    bit lock_hold = 0;
    bit accept_all = 0;
    bit counting_in_disable = 0;
    int joined_lock_falls = 0;
    int fall_state = -1;
    bit fall_connection_3g = 0;

    // scoreboard
    logic [31:0] recent_content[$];
    longint delivered = 0;
    longint aligns_inserted = 0;
    longint idle_drops = 0;
    longint lost_at_stop = 0;
    longint lost = 0;
    longint duplicated = 0;
    longint events_lost = 0;
    longint overflow_lost = 0;
    // content of a frame whose SOF an overflow dropped reads as idle, so the idle drop may take it uncounted
    bit orphaned = 0;
    longint orphan_lost = 0;
    longint discarded_at_break = 0;
    // the interface leaves open whether a discarded dword's errors are counted
    int count_slack[16];
    int idle_drops_low = 0;
    bit measure_latency = 0;
    bit checks_on = 1;
    int forbidden_tag = -1;

    // router side of the receive events
    int rrdy_counted = 0;
    int rrdy_at_accept = -1;

    // router receive link
    int credit_count = 0;
    bit credit_pin = 0;
    bit credit_enabled = 0;
    int pause_left = 0;
    bit pause_random = 0;
    int withheld_total = 0;
    bit backlog_seen = 0;
    longint backlog_cycles = 0;
    int backlog_rises = 0;
    int backlog_early = 0;
    int held_history[3];
    int line_rate_misses = 0;
    bit line_rate_check = 0;

    // router transmit link
    bit tx_traffic = 0;
    int tx_credits = 0;
    tx_word_t tx_sent[$];
    word_t tx_plan[$];
    int tx_event_pending[4];
    real tx_event_oldest_ns[4];
    int rrdy_before_response = 0;
    int rrdy_before_stop = 0;
    bit calling = 0;
    int rrdy_burst = 0;
    int rrdy_after_clear = 0;
    int tx_event_percent = 3;
    longint tx_seq = 0;
    logic [15:0] tx_lfsr = SCRAMBLER_SEED;
    bit tx_in_frame = 0;
    int tx_since_align = 0;
    bit tx_align_seen = 0;
    bit connection_3g_active = 0;
    int run_of_data = 0;
    int grace_slots = 0;
    int tx_valid_last = -1;
    bit run_bit = 0;
    real run_changed_ns = 0.0;
    bit enable_last = 0;
    logic [31:0] tx_history[$];
    int enable_cycles = 0;

    function new(int phy);
      index = phy;
      model = new(phy);
      phy_draw = stream(16 + 2 * phy);
      link_draw = stream(17 + 2 * phy);
      command.valid = 0;
      command.kind = 0;
      command.low_cycles = 0;
      command.stop_clock = 0;
      command.stop_high = 0;
      command.glitches = 0;
      command.stopped_ns = 0.0;
      command.short_high_cycles = 0;
      command.fall_offset_ns = -1.0;
      command.second_offset_ns = -1.0;
      command.stop_offset_ns = -1.0;
      command.stop_truncates = 0;
      command.joins_stop = 0;
      foreach (tx_event_pending[i]) begin
        tx_event_pending[i] = 0;
        tx_event_oldest_ns[i] = 0.0;
      end
      foreach (count_slack[i])
        count_slack[i] = 0;
    endfunction

    function int pick(int low, int high);
      return phy_draw.range(low, high);
    endfunction

    function int link_pick(int low, int high);
      return link_draw.range(low, high);
    endfunction

    // phy stream

    function void put(logic [31:0] data, logic [3:0] k);
      word_t word;
      word.data = data;
      word.k = k;
      words.push_back(word);
    endfunction

    function void put_primitive(logic [7:0] kind, logic [7:0] parameter_byte = 8'h00);
      put(make_primitive(kind, parameter_byte), K_PRIMITIVE);
    endfunction

    function void put_idle();
      put({4'hE, index[3:0], 24'(idle_seq)}, 4'b0000);
      idle_seq++;
    endfunction

    function logic [31:0] next_content();
      content_seq++;
      return {4'hC, index[3:0], 24'(content_seq)};
    endfunction

    // a frame from its plain content; the crc dword is appended
    function void put_frame(bit address, logic [31:0] content[$], bit bad_crc = 0,
                            int inside_percent = 0, bit no_end = 0);
      logic [15:0] lfsr = SCRAMBLER_SEED;
      logic [31:0] crc = CRC_INIT;
      logic [31:0] check;
      put_primitive(address ? PRIM_SOAF : PRIM_SOF);
      foreach (content[i]) begin
        crc = crc_next(crc, content[i]);
        put(content[i] ^ scramble_key(lfsr), 4'b0000);
        lfsr = scramble_advance(lfsr);
        if (pick(1, 100) <= inside_percent)
          put_primitive(pick(0, 2) == 0 ? PRIM_RRDY : (pick(0, 1) ? PRIM_ACK : PRIM_NOTIFY));
      end
      check = ~crc;
      if (bad_crc)
        check = check ^ 32'h0000_0100;
      put(check ^ scramble_key(lfsr), 4'b0000);
      lfsr = scramble_advance(lfsr);
      if (!no_end)
        put_primitive(address ? PRIM_EOAF : PRIM_EOF);
    endfunction

    function void put_data_frame(int length, bit bad_crc = 0);
      logic [31:0] content[$];
      for (int i = 0; i < length; i++)
        content.push_back(next_content());
      put_frame(0, content, bad_crc, event_percent);
    endfunction

    function void put_open(logic [63:0] destination, logic [3:0] rate, logic [3:0] proto,
                           logic [15:0] tag, logic [3:0] frame_type = FRAME_TYPE_OPEN,
                           int extra = 0, bit bad_crc = 0);
      logic [31:0] content[$];
      content.push_back({frame_type, proto, rate, 4'h0, tag});
      content.push_back(destination[63:32]);
      content.push_back(destination[31:0]);
      content.push_back({16'h5A5A, 4'(index), 12'h123});
      content.push_back(32'h0BAD_F00D ^ 32'(index));
      for (int i = 0; i < extra; i++)
        content.push_back(next_content());
      put_frame(1, content, bad_crc);
    endfunction

    function logic [63:0] random_address();
      logic [31:0] high;
      high = 32'h5000_0000 | 32'(phy_draw.next() % 32'h0FFF_FFFF);
      return {high, phy_draw.next()};
    endfunction

    function void refill(real now);
      int choice;
      if (now < quiet_until_ns || !traffic) begin
        put_idle();
        return;
      end
      if (pick(1, 100) <= event_percent) begin
        choice = pick(0, 2);
        put_primitive(choice == 0 ? PRIM_RRDY : (choice == 1 ? PRIM_ACK : PRIM_NAK));
      end
      case (episode)
        1: begin
          if (model.state != CONN_REQUEST && now > episode_wait_ns && !open_in_flight()) begin
            if (model.state == CONN_CONNECTED) begin
              episode = 2;
              frames_left = pick(1, 3);
            end else begin
              episode = 0;
            end
          end
        end
        2: begin
          if (model.state != CONN_CONNECTED) begin
            episode = 0;
          end else if (frames_left == 0) begin
            if (pick(0, 1))
              put_primitive(PRIM_DONE);
            put_primitive(PRIM_CLOSE);
            episode = 3;
            episode_wait_ns = now + 2000.0;
            return;
          end
        end
        3: begin
          if (now > episode_wait_ns && model.state == CONN_IDLE && model.tx_primitives.size() == 0)
            episode = 0;
        end
        default: begin
          if (episodes && pick(1, 100) <= 8) begin
            put_open(random_address(), open_3g ? RATE_3G : RATE_6G, 4'h1, 16'(pick(0, 65535)));
            episode = 1;
            episode_wait_ns = now + 2000.0;
            return;
          end
        end
      endcase
      if (pick(1, 100) <= frame_percent) begin
        put_data_frame(pick(min_frame, max_frame));
        if (frames_left > 0)
          frames_left--;
      end else begin
        choice = pick(1, 4);
        for (int i = 0; i < choice; i++)
          put_idle();
      end
    endfunction

    function bit open_in_flight();
      foreach (model.expected[i])
        if (model.expected[i].action == ACTION_OPEN || model.expected[i].action == ACTION_ADDRESS_ERROR)
          return 1;
      return 0;
    endfunction

    // the dword that the next rising edge at sample_ns will take
    function word_t next_word(real sample_ns, bit counted);
      word_t word;
      if (since_align >= align_every) begin
        since_align = 0;
        word.data = ALIGN_DWORD;
        word.k = K_PRIMITIVE;
      end else begin
        if (words.size() == 0)
          refill(sample_ns);
        word = words.pop_front();
        since_align++;
      end
      counted = counted && (run_bit || counting_in_disable);
      while (model.expected.size() > 3000 && (model.expected[0].droppable || model.expected[0].epoch < model.epoch))
        void'(model.pop_expected());
      if (counted)
        model.receive(word.data, word.k, sample_ns);
      return word;
    endfunction

    // stop and restart, as seen from the phy pins

    // RRDYs pending at a stop or a response belong to the ended connection and
    // may be cleared; a response clears those of an earlier stop as well
    function void rrdy_clearable(bit response);
      if (response) begin
        rrdy_before_response += rrdy_before_stop + tx_event_pending[EVENT_RRDY];
        rrdy_before_stop = 0;
      end else begin
        rrdy_before_stop += tx_event_pending[EVENT_RRDY];
      end
      tx_event_pending[EVENT_RRDY] = 0;
    endfunction

    function void lock_falls(real now, bit certain = 1);
      rrdy_clearable(0);
      stop_pending = 1;
      stop_epoch = model.epoch;
      stopped_ever = 1;
      if (certain) begin
        lock_stops++;
        stops_certain++;
      end else begin
        stops_uncertain++;
      end
      model.stop(now + 400.0 * core_period_ns, !certain);
    endfunction

    // state at the first lock fall of a restart case, for the run's tally
    function void note_fall_state();
      if (fall_state >= 0)
        return;
      if (!run_bit)
        fall_state = STATE_DISABLE;
      else if (pause_left > 0)
        fall_state = STATE_PAUSE;
      else if (model.state == CONN_REQUEST || open_in_flight() || (model.in_frame && model.address_frame))
        fall_state = STATE_OPEN;
      else if (model.state == CONN_CONNECTED || model.state == CONN_DONE)
        fall_state = STATE_CONNECTION;
      else
        fall_state = STATE_RUNNING;
      fall_connection_3g = model.connection_3g;
    endfunction

    function void lock_rises(real now);
      model.new_epoch();
      model.reset_decoder();
      words.delete();
      lock_rise_ns = now;
      waiting_resume = 1;
      quiet_until_ns = now + 70.0 * core_period_ns;
      episode = 0;
    endfunction

    // a software stop keeps lock high, so its restart time is unknown here
    // a phy already stopped by its lock may or may not stop again
    function void commanded_stop(real now);
      bit certain;
      certain = lock && !stop_pending && !broken;
      rrdy_clearable(0);
      stop_pending = 1;
      stop_epoch = model.epoch;
      stopped_ever = 1;
      if (certain)
        stops_certain++;
      else
        stops_uncertain++;
      model.stop(now + 600.0 * core_period_ns, !certain);
      model.new_epoch();
      model.reset_decoder();
      words.delete();
      quiet_until_ns = now + 500.0 * core_period_ns;
      episode = 0;
    endfunction

    // the stop ended a 3 Gb/s connection on a 6 Gb/s phy, and its rate matching with it
    function void stop_request_seen();
      if (stop_pending) begin
        stale_epoch = stop_epoch;
        stop_pending = 0;
      end
      if (connection_3g_active) begin
        connection_3g_active = 0;
        grace_slots = 4;
      end
      broken = 0;
    endfunction

    function void core_reset();
      model.core_reset();
      stop_pending = 0;
      stale_epoch = model.epoch - 1;
      credit_count = 0;
      credit_pin = 0;
      credit_enabled = 0;
      pause_left = 0;
      withheld_total = 0;
      tx_credits = 0;
      tx_sent.delete();
      tx_plan.delete();
      foreach (tx_event_pending[i])
        tx_event_pending[i] = 0;
      rrdy_before_response = 0;
      rrdy_before_stop = 0;
      rrdy_burst = 0;
      calling = 0;
      foreach (count_slack[i])
        count_slack[i] = 0;
      foreach (held_history[i])
        held_history[i] = 0;
      tx_in_frame = 0;
      tx_lfsr = SCRAMBLER_SEED;
      tx_since_align = 0;
      tx_align_seen = 0;
      connection_3g_active = 0;
      run_of_data = 0;
      tx_valid_last = -1;
      run_bit = 0;
      episode = 0;
      waiting_resume = 0;
      stops_certain = 0;
      stops_uncertain = 0;
      lock_stops = 0;
      forced_stops_expected = 0;
      events_lost = 0;
      words.delete();
      quiet_until_ns = 1.0e12;
    endfunction

    // receive link at the router pins, once a core cycle

    function void receive_link(bit valid, logic [31:0] data, bit k, logic [1:0] event_code,
                               bit backlog, real now);
      credit_count += credit_pin;
      if (valid) begin
        if (credit_count <= 0)
          fail($sformatf("phy %0d: rtr_rx_valid with no credit (count %0d)", index, credit_count));
        credit_count--;
        router_dwords++;
        if (!lock)
          unlocked_valid_ns = now;
        deliver(data, k, now);
      end else if (line_rate_check && credit_count >= 2 && lock && !stop_pending && run_bit
                   && now - lock_rise_ns > 200.0 * core_period_ns
                   && now - run_changed_ns > 400.0 * core_period_ns) begin
        line_rate_misses++;
        if (line_rate_misses <= 3)
          fail($sformatf("phy %0d: no dword delivered although %0d credits are held", index, credit_count));
      end
      if (event_code != EVENT_NONE)
        take_event(int'(event_code));
      if (backlog)
        backlog_cycles++;
      if (backlog && !backlog_seen)
        backlog_rises++;
      backlog_seen = backlog;
      check_backlog(backlog);
    endfunction

    // the flag may lag its fill by a cycle or two, never lead it
    function void check_backlog(bit backlog);
      int most;
      held_history[2] = held_history[1];
      held_history[1] = held_history[0];
      held_history[0] = model.current_count;
      if (!backlog || stop_pending || broken || !checks_on || !lock || !run_bit)
        return;
      most = held_history[0];
      foreach (held_history[i])
        if (held_history[i] > most)
          most = held_history[i];
      if (most <= setpoint_low + 8) begin
        backlog_early++;
        if (backlog_early <= 3)
          fail($sformatf("phy %0d: rtr_rx_backlog high with at most %0d dwords held, set point %0d",
                         index, most, setpoint_low));
      end
    endfunction

    function void deliver(logic [31:0] data, bit k, real now);
      int found;
      delivery_t item;
      if (k && data == ALIGN_DWORD) begin
        aligns_inserted++;
        return;
      end
      delivered++;
      if (!checks_on)
        return;
      found = -1;
      begin
        int solid;
        solid = 0;
        for (int i = 0; i < model.expected.size() && solid < 4096; i++) begin
          if (model.expected[i].data == data && model.expected[i].k == k) begin
            found = i;
            break;
          end
          if (!model.expected[i].droppable)
            solid++;
        end
      end
      if (found < 0) begin
        if (broken)
          return;
        foreach (recent_content[i])
          if (recent_content[i] == data && !k) begin
            duplicated++;
            if (!stopped_ever)
              duplicated_running++;
            fail($sformatf("phy %0d: dword %08h delivered twice", index, data));
            return;
          end
        fail($sformatf("phy %0d: unexpected dword %08h k %0d (next expected %s)", index, data, k,
                       model.expected.size() ? $sformatf("%08h k %0d", model.expected[0].data, model.expected[0].k) : "none"));
        return;
      end
      for (int i = 0; i < found; i++) begin
        // An idle is removed only from a buffer above its set point, and the buffer
        // holds at most what was received from that idle on. The fill that the
        // block judges may be a few cycles old, so three dwords delivered since are allowed.
        if (model.expected[0].droppable && model.expected[0].epoch == model.epoch && !stop_pending && !broken
            && model.expected.size() + 3 <= setpoint_low) begin
          idle_drops_low++;
          if (idle_drops_low <= 3)
            fail($sformatf("phy %0d: idle %08h removed with at most %0d dwords in the buffer, set point %0d",
                           index, model.expected[0].data, model.expected.size(), setpoint_low));
        end
        item = model.pop_expected();
        if (item.droppable)
          idle_drops++;
        else if (item.epoch < model.epoch)
          lost_at_stop++;
        else if (item.break_serial > 0) begin
          discarded_at_break++;
          foreach (count_slack[i])
            if (item.counted[i])
              count_slack[i]++;
        end
        else if (lossy || broken) begin
          if (orphaned && !item.k)
            orphan_lost++;
          else
            overflow_lost++;
          if (is_delimiter(item, 1))
            orphaned = 1;
          else if (is_delimiter(item, 0))
            orphaned = 0;
        end
        else begin
          lost++;
          if (!stopped_ever)
            lost_running++;
          fail($sformatf("phy %0d: dword %08h k %0d lost", index, item.data, item.k));
        end
      end
      item = model.pop_expected();
      if (is_delimiter(item, 1) || is_delimiter(item, 0))
        orphaned = 0;
      if (item.break_serial > 0 && item.break_serial <= model.breaks_answered && !broken)
        fail($sformatf("phy %0d: dword %08h k %0d received before a BREAK delivered after the BREAK was taken",
                       index, data, k));
      if (k && data == make_primitive(PRIM_OPEN_ACCEPT))
        rrdy_at_accept = rrdy_counted;
      if (waiting_resume && item.epoch == model.epoch) begin
        waiting_resume = 0;
        resumes++;
        if ((now + core_period_ns / 2.0 - lock_rise_ns) / core_period_ns > lane_resume_cycles)
          lane_resume_cycles = (now + core_period_ns / 2.0 - lock_rise_ns) / core_period_ns;
        if (lane_resume_cycles > worst_resume_cycles)
          worst_resume_cycles = lane_resume_cycles;
      end
      if (item.epoch >= 0 && item.epoch <= stale_epoch)
        fail($sformatf("phy %0d: dword %08h received before a stop delivered after it", index, data));
      if (item.content) begin
        recent_content.push_back(data);
        if (recent_content.size() > 64)
          void'(recent_content.pop_front());
        if (measure_latency && (now + core_period_ns / 2.0 - item.sent_ns) / core_period_ns > worst_latency_cycles)
          worst_latency_cycles = (now + core_period_ns / 2.0 - item.sent_ns) / core_period_ns;
      end
      if (item.action != ACTION_NONE) begin
        // deliveries racing a stop leave the connection to the stop, and what they cause is optional
        if (!stop_pending && item.epoch == model.epoch && item.break_serial > 0)
          model.expect_before_break(item, now + 200.0 * core_period_ns);
        else if (!stop_pending && item.epoch == model.epoch)
          model.deliver(item, now + 200.0 * core_period_ns, 0);
        else if (item.action == ACTION_CLOSE)
          model.expect_tx(make_primitive(PRIM_CLOSE), 1, now);
        else if (item.action == ACTION_OPEN)
          expect_open_before_stop(item, now);
        quiet_until_ns = (quiet_until_ns > now + 60.0 * core_period_ns) ? quiet_until_ns : now + 60.0 * core_period_ns;
      end
    endfunction

    // An OPEN delivered while a stop is on its way may be given before the STOP
    // request, never after it, so it goes ahead of the STOP that the stop expects.
    function void expect_open_before_stop(delivery_t item, real now);
      request_t request;
      int place;
      request.kind = REQ_OPEN;
      request.addr = item.addr;
      request.rate = item.rate;
      request.proto = item.proto;
      request.tag = item.tag;
      request.optional = 1;
      request.made_ns = now;
      request.due_ns = now;
      place = model.requests.size();
      foreach (model.requests[i])
        if (model.requests[i].kind == REQ_STOP) begin
          place = i;
          break;
        end
      model.requests.insert(place, request);
    endfunction

    function void take_event(int code);
      int expected_code;
      if (code == int'(EVENT_RRDY))
        rrdy_counted++;
      if (!checks_on || broken)
        return;
      while (model.events.size() > 0) begin
        expected_code = model.events.pop_front();
        if (expected_code == code)
          return;
        if (event_lossy || stop_pending || stopped_ever) begin
          events_lost++;
          continue;
        end
        fail($sformatf("phy %0d: event %0d on rtr_rx_event, expected %0d", index, code, expected_code));
        return;
      end
      fail($sformatf("phy %0d: event %0d on rtr_rx_event with none received", index, code));
    endfunction

    // credit given toward the next edge
    function bit credit_out();
      bit give;
      give = 0;
      if (pause_left > 0) begin
        pause_left--;
        withheld_total++;
        if (pause_random && backlog_seen && withheld_total >= 180)
          pause_left = 0;
      end else begin
        if (!backlog_seen)
          withheld_total = 0;
        if (pause_random && link_pick(1, 1000) <= 4 && (!backlog_seen || withheld_total < 60))
          pause_left = link_pick(20, 200 - (backlog_seen ? withheld_total : 0));
        // a credit may lag only while few are owed, so the round trip stays within four cycles
        give = credit_enabled && (credit_count + credit_pin < 16)
               && !(16 - credit_count - credit_pin < 4 && link_pick(0, 7) == 0);
      end
      credit_pin = give;
      return give;
    endfunction

    // transmit link from the router

    function void plan_tx_frame();
      int length;
      logic [31:0] content;
      word_t word;
      length = link_pick(1, 12);
      word.data = make_primitive(PRIM_SOF);
      word.k = 1;
      tx_plan.push_back(word);
      for (int i = 0; i < length; i++) begin
        tx_seq++;
        word.data = {4'hA, index[3:0], 24'(tx_seq)};
        word.k = 0;
        tx_plan.push_back(word);
      end
      word.data = make_primitive(PRIM_EOF);
      word.k = 1;
      tx_plan.push_back(word);
    endfunction

    function void transmit_link(bit credit, output bit valid, output logic [31:0] data,
                                output bit k, output logic [1:0] event_code, input real now);
      tx_word_t sent;
      int code;
      valid = 0;
      data = 0;
      k = 0;
      event_code = EVENT_NONE;
      if (credit) begin
        tx_credits++;
        if (tx_credits > TX_QUEUE_DEPTH)
          fail($sformatf("phy %0d: %0d transmit credits outstanding", index, tx_credits));
        if (!credit_enabled)
          credit_enabled = 1;
      end
      if (rrdy_burst > 0 && credit_enabled) begin
        rrdy_burst--;
        if (tx_event_pending[EVENT_RRDY] == 0)
          tx_event_oldest_ns[EVENT_RRDY] = now;
        tx_event_pending[EVENT_RRDY]++;
        event_code = EVENT_RRDY;
        return;
      end
      if (!tx_traffic)
        return;
      if (tx_plan.size() == 0)
        plan_tx_frame();
      if (tx_credits > 0 && link_pick(0, 3) != 0) begin
        word_t word;
        word = tx_plan.pop_front();
        tx_credits--;
        valid = 1;
        data = word.data;
        k = word.k[0];
        sent.data = word.data;
        sent.k = word.k[0];
        sent.given_ns = now;
        tx_sent.push_back(sent);
      end
      // nothing for a calling phy until its response
      if (credit_enabled && model.state != CONN_REQUEST && !calling && link_pick(1, 100) <= tx_event_percent) begin
        code = link_pick(1, 3);
        if (code == int'(EVENT_RRDY) && stop_pending) begin
          rrdy_before_stop++;
          event_code = 2'(code);
        end else if (tx_event_pending[code] < 200) begin
          if (tx_event_pending[code] == 0)
            tx_event_oldest_ns[code] = now;
          tx_event_pending[code]++;
          event_code = 2'(code);
        end
      end
    endfunction

    function void transmit_port(bit valid, logic [31:0] data, logic [3:0] k, bit enable, real now);
      int kind;
      int code;
      logic [31:0] expected_data;
      logic [15:0] lfsr_copy;
      bit matched;
      if (enable && !enable_last && !run_bit && checks_on)
        fail($sformatf("phy %0d: phy_enable rose with RUN clear", index));
      if (!enable && enable_last && run_bit && checks_on)
        fail($sformatf("phy %0d: phy_enable fell with RUN set", index));
      if (checks_on && enable != run_bit && now - run_changed_ns > 400.0 * core_period_ns)
        fail($sformatf("phy %0d: phy_enable %0d does not follow RUN %0d", index, enable, run_bit));
      enable_last = enable;

      if (enable && checks_on && now - run_changed_ns > 10.0 * core_period_ns && tx_valid_last >= 0) begin
        if (!rate_3g && !valid)
          fail($sformatf("phy %0d: phy_tx_valid low at 6 Gb/s", index));
        if (rate_3g && valid == tx_valid_last[0])
          fail($sformatf("phy %0d: phy_tx_valid %0d twice in a row at 3 Gb/s, %0d cycles after phy_enable rose",
                         index, valid, enable_cycles));
      end
      tx_valid_last = enable ? int'(valid) : -1;
      enable_cycles = enable ? enable_cycles + 1 : 0;
      if (!valid || !checks_on)
        return;
      tx_history.push_back(data);
      if (tx_history.size() > 8)
        void'(tx_history.pop_front());

      kind = classify(data, k);
      if (kind == int'(PRIM_ALIGN)) begin
        if (tx_align_seen && !connection_3g_active && grace_slots == 0 && tx_since_align < 2040)
          fail($sformatf("phy %0d: ALIGN after only %0d dwords outside a 3 Gb/s connection", index, tx_since_align));
        tx_since_align = 0;
        tx_align_seen = 1;
        run_of_data = 0;
        if (grace_slots > 0)
          grace_slots--;
        return;
      end
      tx_since_align++;
      if (tx_since_align > 2047 + 4)
        fail($sformatf("phy %0d: %0d dwords sent without an ALIGN", index, tx_since_align));
      if (grace_slots > 0)
        grace_slots--;

      if (kind == int'(PRIM_RRDY) || kind == int'(PRIM_ACK) || kind == int'(PRIM_NAK)) begin
        code = kind - int'(PRIM_RRDY) + 1;
        // RRDYs that a clear may have removed are taken last
        if (tx_event_pending[code] > 0)
          tx_event_pending[code]--;
        else if (code == int'(EVENT_RRDY) && rrdy_before_response > 0)
          rrdy_before_response--;
        else if (code == int'(EVENT_RRDY) && rrdy_before_stop > 0)
          rrdy_before_stop--;
        else
          fail($sformatf("phy %0d: %0d sent on transmit with none pending", index, code));
        tx_event_oldest_ns[code] = now;
        note_data_slot();
        return;
      end
      if (kind == int'(PRIM_BREAK) || kind == int'(PRIM_OPEN_ACCEPT) || kind == int'(PRIM_OPEN_REJECT)
          || kind == int'(PRIM_CLOSE)) begin
        matched = model.take_tx_primitive(data);
        // the response cleared what was pending before it
        if (kind == int'(PRIM_OPEN_ACCEPT) || kind == int'(PRIM_OPEN_REJECT)) begin
          rrdy_after_clear = rrdy_before_response;
          rrdy_before_response = 0;
        end
        if (!matched && !broken)
          fail($sformatf("phy %0d: %08h sent on transmit, expected %s", index, data,
                         model.tx_primitives.size() ? $sformatf("%08h", model.tx_primitives[0].data) : "no primitive"));
        if (kind == int'(PRIM_OPEN_ACCEPT) && model.connection_3g && !rate_3g) begin
          connection_3g_active = 1;
          run_of_data = 0;
          grace_slots = 2;
        end
        if (kind == int'(PRIM_BREAK) || kind == int'(PRIM_CLOSE)) begin
          if (connection_3g_active)
            grace_slots = 4;
          connection_3g_active = 0;
        end
        return;
      end

      if (tx_sent.size() > 0) begin
        expected_data = tx_sent[0].data;
        lfsr_copy = tx_lfsr;
        if (!tx_sent[0].k && tx_in_frame) begin
          expected_data = expected_data ^ scramble_key(lfsr_copy);
          lfsr_copy = scramble_advance(lfsr_copy);
        end
        if (expected_data == data && k == (tx_sent[0].k ? K_PRIMITIVE : 4'b0000)) begin
          tx_lfsr = lfsr_copy;
          if (tx_sent[0].k && (tx_sent[0].data == make_primitive(PRIM_SOF) || tx_sent[0].data == make_primitive(PRIM_SOAF))) begin
            tx_in_frame = 1;
            tx_lfsr = SCRAMBLER_SEED;
          end
          if (tx_sent[0].k && (tx_sent[0].data == make_primitive(PRIM_EOF) || tx_sent[0].data == make_primitive(PRIM_EOAF)))
            tx_in_frame = 0;
          void'(tx_sent.pop_front());
          note_data_slot();
          return;
        end
      end
      if (data == IDLE_DWORD && k == 4'b0000) begin
        if (tx_sent.size() > 0 && now - tx_sent[0].given_ns > 12.0 * core_period_ns)
          fail($sformatf("phy %0d: idle sent while the transmit queue holds %08h", index, tx_sent[0].data));
        for (int code = 1; code <= 3; code++)
          if (tx_event_pending[code] > 0 && now - tx_event_oldest_ns[code] > 12.0 * core_period_ns)
            fail($sformatf("phy %0d: idle sent while event %0d is pending", index, code));
        note_data_slot();
        return;
      end
      fail($sformatf("phy %0d: transmit dword %08h k %h, expected %s", index, data, k,
                     tx_sent.size() ? $sformatf("%08h", tx_sent[0].data) : "idle"));
    endfunction

    // a stop ends the connection at a time that the bench sees only with the STOP request
    function void note_data_slot();
      if (!connection_3g_active || grace_slots > 0 || stop_pending)
        return;
      run_of_data++;
      if (run_of_data >= 2)
        fail($sformatf("phy %0d: two dwords in a row without a rate-matching ALIGN (last slots %p)", index, tx_history));
    endfunction

    // timeouts on what the model still waits for
    function void check_due(real now);
      if (!checks_on)
        return;
      if (model.tx_primitives.size() > 0 && !model.tx_primitives[0].optional
          && model.tx_primitives[0].due_ns < now) begin
        fail($sformatf("phy %0d: primitive %08h not sent on transmit", index, model.tx_primitives[0].data));
        void'(model.tx_primitives.pop_front());
      end
      if (model.requests.size() > 0 && !model.requests[0].optional && model.requests[0].due_ns < now) begin
        fail($sformatf("phy %0d: request kind %0d not given on the OPEN bus", index, model.requests[0].kind));
        void'(model.requests.pop_front());
      end
    endfunction

    // after a quiet spell, nothing of the current epoch may remain
    function void check_drained(real now, real age_ns);
      foreach (model.expected[i])
        if (!model.expected[i].droppable && model.expected[i].epoch == model.epoch
            && model.expected[i].break_serial == 0
            && now - model.expected[i].sent_ns > age_ns && !lossy && !broken) begin
          fail($sformatf("phy %0d: dword %08h received %0.0f ns ago never delivered", index,
                         model.expected[i].data, now - model.expected[i].sent_ns));
          lost++;
          if (!stopped_ever)
            lost_running++;
          break;
        end
      if (!event_lossy && !stopped_ever && model.events.size() > 0)
        fail($sformatf("phy %0d: %0d received events never given", index, model.events.size()));
      foreach (model.tx_primitives[i])
        if (!model.tx_primitives[i].optional)
          fail($sformatf("phy %0d: primitive %08h still not sent", index, model.tx_primitives[i].data));
      foreach (model.requests[i])
        if (!model.requests[i].optional)
          fail($sformatf("phy %0d: request kind %0d still not given", index, model.requests[i].kind));
      if (tx_traffic && tx_sent.size() > 0 && now - tx_sent[0].given_ns > age_ns)
        fail($sformatf("phy %0d: router dword %08h never transmitted", index, tx_sent[0].data));
    endfunction

  endclass

  praia_lane lanes[16];

  // self-test of the scrambler and crc against independent forms
  function automatic void self_test();
    logic [15:0] lfsr;
    logic [31:0] key;
    logic [15:0] window;
    bit next_bit;
    logic [31:0] crc;

    // output bits obey o[t+16] = o[t] ^ o[t+1] ^ o[t+3] ^ o[t+12], window[j] holds o[t+j]
    window = 16'hFFFF;
    lfsr = SCRAMBLER_SEED;
    for (int d = 0; d < 64; d++) begin
      key = scramble_key(lfsr);
      lfsr = scramble_advance(lfsr);
      for (int b = 0; b < 32; b++) begin
        if (key[31 - b] != window[0])
          fail($sformatf("scrambler key %0d bit %0d differs from the output recurrence", d, 31 - b));
        next_bit = window[0] ^ window[1] ^ window[3] ^ window[12];
        window = {next_bit, window[15:1]};
      end
    end
    lfsr = SCRAMBLER_SEED;
    if (scramble_key(lfsr) != 32'hFFFF0F09 || scramble_key(scramble_advance(lfsr)) != 32'hF636C794)
      fail("scrambler keys differ from the known vector");
    crc = crc_next(crc_next(CRC_INIT, 32'h31323334), 32'h35363738);
    if (crc != 32'h49E3C2FB)
      fail($sformatf("crc of 12345678 is %08h", crc));
    crc = crc_next(crc_next(crc_next(CRC_INIT, 32'h01020304), 32'h05060708), 32'h090A0B0C);
    if (crc != 32'hCA7B9597)
      fail($sformatf("crc of 01..0c is %08h", crc));
  endfunction

endpackage


