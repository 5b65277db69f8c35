`timescale 1ns / 1ps

module tb;

  localparam realtime CLOCK_PERIOD = 40.0ns;
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 20;
  localparam int ALONE_CYCLES = 150;
  localparam int RUN_CYCLES = 120;
  localparam int INVALID_DWORDS = 5;
  localparam int DATA_DWORDS = 4;
  localparam int RRDY_COUNT = 3;
  localparam int MESSAGE_LIMIT = 30;

  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_STOP_COUNT = 12'h040;
  localparam logic [3:0] K_PRIMITIVE = 4'b0001;
  localparam logic [31:0] ALIGN_DWORD = 32'h0000_01BC;
  localparam logic [31:0] RRDY_DWORD = 32'h0000_10BC;
  localparam int ERR_INVALID_DWORD = 1;
  localparam int ERR_OVERFLOW = 2;
  localparam int ERR_EVENT_OVERFLOW = 3;
  localparam int ERR_LOCK_LOSS = 11;
  localparam int ERR_FORCED_STOP = 12;

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  int failures = 0;
  int messages = 0;

  // One clock drives every clock pin. In test mode scan_clk is the core clock of the whole tile and the raw
  // clock of every phy, and with a single clock test_mode can rise in a low phase without a glitch on any tree.
  logic clock = 1'b0;
  bit clock_on = 1;
  logic [15:0] rx_clock_on = '1;
  logic [15:0] phy_rx_clk;

  initial
    forever begin
      #(CLOCK_PERIOD / 2);
      clock = clock_on;
      #(CLOCK_PERIOD / 2);
      clock = 1'b0;
    end

  assign phy_rx_clk = {16{clock}} & rx_clock_on;

  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  logic [15:0] phy_rx_lock = '0;
  logic [511:0] phy_rx_data = '0;
  logic [63:0] phy_rx_k = '0;
  logic [35:0] scan_out;
  logic [511:0] phy_tx_data;
  logic [63:0] phy_tx_k;
  logic [15:0] phy_tx_valid;
  logic [15:0] phy_enable;
  logic [511:0] rtr_rx_data;
  logic [15:0] rtr_rx_k;
  logic [15:0] rtr_rx_valid;
  logic [31:0] rtr_rx_event;
  logic [15:0] rtr_rx_backlog;
  logic [15:0] rtr_rx_credit = '0;
  logic [15:0] rtr_tx_credit;
  logic opn_req_valid;
  logic [3:0] opn_req_phy;
  logic [1:0] opn_req_kind;
  logic [63:0] opn_req_addr;
  logic [3:0] opn_req_rate;
  logic [3:0] opn_req_proto;
  logic [15:0] opn_req_tag;

  praia_ll dut (
    .core_clk(clock),
    .core_rst_n(core_rst_n),
    .hclk(clock),
    .hresetn(hresetn),
    .scan_clk(clock),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in('0),
    .scan_out(scan_out),
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .phy_rx_clk_0(phy_rx_clk[0]),
    .phy_rx_clk_1(phy_rx_clk[1]),
    .phy_rx_clk_2(phy_rx_clk[2]),
    .phy_rx_clk_3(phy_rx_clk[3]),
    .phy_rx_clk_4(phy_rx_clk[4]),
    .phy_rx_clk_5(phy_rx_clk[5]),
    .phy_rx_clk_6(phy_rx_clk[6]),
    .phy_rx_clk_7(phy_rx_clk[7]),
    .phy_rx_clk_8(phy_rx_clk[8]),
    .phy_rx_clk_9(phy_rx_clk[9]),
    .phy_rx_clk_10(phy_rx_clk[10]),
    .phy_rx_clk_11(phy_rx_clk[11]),
    .phy_rx_clk_12(phy_rx_clk[12]),
    .phy_rx_clk_13(phy_rx_clk[13]),
    .phy_rx_clk_14(phy_rx_clk[14]),
    .phy_rx_clk_15(phy_rx_clk[15]),
    .phy_rx_lock(phy_rx_lock),
    .phy_rx_data(phy_rx_data),
    .phy_rx_k(phy_rx_k),
    .phy_tx_data(phy_tx_data),
    .phy_tx_k(phy_tx_k),
    .phy_tx_valid(phy_tx_valid),
    .phy_enable(phy_enable),
    .rtr_rx_data(rtr_rx_data),
    .rtr_rx_k(rtr_rx_k),
    .rtr_rx_valid(rtr_rx_valid),
    .rtr_rx_event(rtr_rx_event),
    .rtr_rx_backlog(rtr_rx_backlog),
    .rtr_rx_credit(rtr_rx_credit),
    .rtr_tx_data('0),
    .rtr_tx_k('0),
    .rtr_tx_valid('0),
    .rtr_tx_event('0),
    .rtr_tx_credit(rtr_tx_credit),
    .opn_req_valid(opn_req_valid),
    .opn_req_phy(opn_req_phy),
    .opn_req_kind(opn_req_kind),
    .opn_req_addr(opn_req_addr),
    .opn_req_rate(opn_req_rate),
    .opn_req_proto(opn_req_proto),
    .opn_req_tag(opn_req_tag),
    .opn_rsp_valid(1'b0),
    .opn_rsp_phy('0),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason('0)
  );

  // the first failures of each round are reported one by one, and a summary line always is
  function automatic void fail(string reason, bit summary = 0);
    failures++;
    if (!summary)
      messages++;
    if (summary || messages <= MESSAGE_LIMIT)
      $error("%s", reason);
    else if (messages == MESSAGE_LIMIT + 1)
      $error("more failures follow, only counted until the round's summary");
  endfunction

  task automatic cycles(int count);
    repeat (count)
      @(negedge clock);
  endtask

  // phy receive data, one dword a clock, ALIGN when none waits
  word_t rx_words[16][$];

  always @(negedge clock)
    foreach (rx_words[phy]) begin
      word_t word;
      word.data = ALIGN_DWORD;
      word.k = K_PRIMITIVE;
      if (rx_words[phy].size() > 0)
        word = rx_words[phy].pop_front();
      phy_rx_data[32 * phy +: 32] = word.data;
      phy_rx_k[4 * phy +: 4] = word.k;
    end

  // router credit, while fewer than 16 are outstanding and once the phy's first transmit credit is seen
  bit [15:0] router_ready = '0;
  int outstanding[16];

  always @(negedge clock) begin
    logic [15:0] credit;
    credit = '0;
    if (core_rst_n !== 1'b1) begin
      router_ready = '0;
      foreach (outstanding[phy])
        outstanding[phy] = 0;
    end else begin
      foreach (outstanding[phy]) begin
        if (rtr_tx_credit[phy] === 1'b1)
          router_ready[phy] = 1'b1;
        if (rtr_rx_valid[phy] === 1'b1)
          outstanding[phy]--;
        if (router_ready[phy] && outstanding[phy] < 16) begin
          credit[phy] = 1'b1;
          outstanding[phy]++;
        end
      end
    end
    rtr_rx_credit = credit;
  end

  // After a core reset nothing but ALIGNs is received, so every dword other than fill and every event
  // delivered is stale, and while RUN is 0 no phy may deliver, be enabled or request anything.
  string round = "start";
  bit watching = 0;
  bit run_zero = 0;
  int stale_dwords[16];
  int stale_events[16];
  int alone_cycles[16];
  int enabled_cycles[16];
  int request_cycles[16];

  always @(negedge clock)
    if (watching) begin
      foreach (stale_dwords[phy]) begin
        if (rtr_rx_valid[phy] !== 1'b0 && (rtr_rx_valid[phy] !== 1'b1 || rtr_rx_k[phy] !== 1'b1
                                            || rtr_rx_data[32 * phy +: 32] !== ALIGN_DWORD)) begin
          if (stale_dwords[phy] == 0)
            fail($sformatf("%s, phy %0d: delivered %08h (k %b, valid %b) at %.1f ns after the core reset, %s", round,
                           phy, rtr_rx_data[32 * phy +: 32], rtr_rx_k[phy], rtr_rx_valid[phy], $realtime,
                           "only ALIGNs received"));
          stale_dwords[phy]++;
        end
        if (rtr_rx_event[2 * phy +: 2] !== 2'd0) begin
          if (stale_events[phy] == 0)
            fail($sformatf("%s, phy %0d: event %b given at %.1f ns after the core reset, none received",
                           round, phy, rtr_rx_event[2 * phy +: 2], $realtime));
          stale_events[phy]++;
        end
        if (run_zero && rtr_rx_valid[phy] !== 1'b0) begin
          if (alone_cycles[phy] == 0)
            fail($sformatf("%s, phy %0d: delivering at %.1f ns with RUN at 0 after the core reset", round, phy,
                           $realtime));
          alone_cycles[phy]++;
        end
        if (run_zero && phy_enable[phy] !== 1'b0) begin
          if (enabled_cycles[phy] == 0)
            fail($sformatf("%s, phy %0d: phy_enable is %b at %.1f ns with RUN at 0 after the core reset",
                           round, phy, phy_enable[phy], $realtime));
          enabled_cycles[phy]++;
        end
      end
      if (run_zero && opn_req_valid !== 1'b0) begin
        if ($isunknown({opn_req_valid, opn_req_phy}))
          fail($sformatf("%s: OPEN bus valid %b, phy %b at %.1f ns with RUN at 0 after the core reset", round,
                         opn_req_valid, opn_req_phy, $realtime));
        else begin
          if (request_cycles[opn_req_phy] == 0)
            fail($sformatf("%s, phy %0d: request of kind %0d at %.1f ns with RUN at 0 after the core reset", round,
                           opn_req_phy, opn_req_kind, $realtime));
          request_cycles[opn_req_phy]++;
        end
      end
    end

  // ahb master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;
    @(posedge clock);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge clock);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(negedge clock);
      ready = ahb_hreadyout === 1'b1;
      error = ahb_hresp !== 1'b0;
      rdata = ahb_hrdata;
      waits++;
      if (waits > 600) begin
        fail($sformatf("transfer at %03h never completed", address));
        ready = 1;
      end
      @(posedge clock);
      #1;
    end while (!ready);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, value, rdata, error);
    if (error)
      fail($sformatf("write of %03h got ERROR", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(0, address, 32'h0, value, error);
    if (error)
      fail($sformatf("read of %03h got ERROR", address));
  endtask

  function automatic logic [11:0] counter_address(int phy, int counter);
    return 12'h400 + 12'(64 * phy) + 12'(4 * counter);
  endfunction

  task automatic wait_running(logic [15:0] expected, string when);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      cycles(20);
      reg_read(REG_PHY_STATE, value);
      polls++;
    end while (value[15:0] !== expected && polls < 30);
    if (value[15:0] !== expected)
      fail($sformatf("PHY_STATE reads %08h %s, expected running bits %04h", value, when, expected));
  endtask

  // invalid dwords, data and RRDYs for the receive side of every phy, taken while it runs
  task automatic load_receive_sides();
    foreach (rx_words[phy]) begin
      word_t word;
      for (int i = 0; i < INVALID_DWORDS; i++) begin
        word.data = {8'hEE, 8'(phy), 8'(i), 8'hBC};
        word.k = 4'b0011;
        rx_words[phy].push_back(word);
      end
      for (int i = 0; i < DATA_DWORDS; i++) begin
        word.data = {8'hD0, 8'(phy), 8'(i), 8'h5A};
        word.k = 4'b0000;
        rx_words[phy].push_back(word);
      end
      for (int i = 0; i < RRDY_COUNT; i++) begin
        word.data = RRDY_DWORD;
        word.k = K_PRIMITIVE;
        rx_words[phy].push_back(word);
      end
    end
    cycles(INVALID_DWORDS + DATA_DWORDS + RRDY_COUNT + 40);
  endtask

`ifdef RESET_RTL_PROBES
  // the handshake's state and the raw and receive sides of each phy, by name in the RTL
  logic [2:0] core_state[16];
  logic [5:0] core_timer[16];
  logic [1:0] core_settle[16];
  logic core_ack[16];
  logic core_request[16];
  logic core_stop_wanted[16];
  logic raw_reset[16];
  logic rx_reset[16];
  logic gate_enable[16];
  logic stop_request[16];
  logic raw_ack[16];
  logic [5:0] raw_sync[16];
  logic pin_valid[16];
  logic [3:0] decoder_valids[16];
  logic [8:0] write_pointer[16];
  logic [8:0] write_gray[16];
  logic [8:0] read_pointer_rx[16];
  logic [3:0] event_write_pointer[16];
  logic [3:0] event_write_gray[16];
  logic [3:0] event_read_pointer_rx[16];
  logic [11:0] error_count[16];
  logic [11:0] error_gray[16];

`define PROBE_PHY dut.g_quad[quad].u_quad.g_phy[lane].u_phy
`define PROBE_CTRL `PROBE_PHY.u_rx_clock_ctrl
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_probe
    for (genvar lane = 0; lane < 4; lane++) begin : g_phy_probe
      localparam int PHY = 4 * quad + lane;
      assign core_state[PHY] = `PROBE_CTRL.state;
      assign core_timer[PHY] = `PROBE_CTRL.timer;
      assign core_settle[PHY] = `PROBE_CTRL.settle;
      assign core_ack[PHY] = `PROBE_CTRL.stop_ack;
      assign core_request[PHY] = `PROBE_CTRL.core_stop_request;
      assign core_stop_wanted[PHY] = `PROBE_CTRL.stop_wanted;
      assign raw_reset[PHY] = `PROBE_CTRL.raw_rst_n;
      assign rx_reset[PHY] = `PROBE_CTRL.rx_rst_n;
      assign gate_enable[PHY] = `PROBE_CTRL.gate_enable;
      assign stop_request[PHY] = `PROBE_CTRL.stop_request;
      assign raw_ack[PHY] = `PROBE_CTRL.raw_ack;
      assign raw_sync[PHY] = {`PROBE_CTRL.u_raw_sync.sync_stage[1], `PROBE_CTRL.u_raw_sync.sync_stage[0]};
      assign pin_valid[PHY] = `PROBE_PHY.pin_valid;
      assign decoder_valids[PHY] = {`PROBE_PHY.u_rx_decoder.decoded_valid, `PROBE_PHY.u_rx_decoder.invalid_dword,
                                    `PROBE_PHY.u_rx_decoder.write_valid, `PROBE_PHY.u_rx_decoder.event_valid};
      assign write_pointer[PHY] = `PROBE_PHY.u_elastic_buffer.write_pointer;
      assign write_gray[PHY] = `PROBE_PHY.u_elastic_buffer.write_gray;
      assign read_pointer_rx[PHY] = `PROBE_PHY.u_elastic_buffer.read_pointer_rx;
      assign event_write_pointer[PHY] = `PROBE_PHY.u_elastic_buffer.event_write_pointer;
      assign event_write_gray[PHY] = `PROBE_PHY.u_elastic_buffer.event_write_gray;
      assign event_read_pointer_rx[PHY] = `PROBE_PHY.u_elastic_buffer.event_read_pointer_rx;
      assign error_count[PHY] = {`PROBE_PHY.u_elastic_buffer.error_count[2], `PROBE_PHY.u_elastic_buffer.error_count[1],
                                 `PROBE_PHY.u_elastic_buffer.error_count[0]};
      assign error_gray[PHY] = {`PROBE_PHY.u_elastic_buffer.error_gray[2], `PROBE_PHY.u_elastic_buffer.error_gray[1],
                                `PROBE_PHY.u_elastic_buffer.error_gray[0]};
    end
  end
`undef PROBE_CTRL
`undef PROBE_PHY

  // steps of the handshake, from the core side's state (numbered in the RTL's order) and the raw side
  function automatic string step_of(int phy);
    case (core_state[phy])
      3'd1: begin
        if (core_request[phy])
          return "running, request seen";
        if (core_stop_wanted[phy])
          return stop_request[phy] ? "running, stop wanted, request raised" : "running, stop wanted";
        return raw_ack[phy] ? "running, ack falling" : "running";
      end
      3'd2: return "discard";
      3'd3: return "reset";
      3'd4: return "force";
      3'd0: begin
        if (!core_ack[phy])
          return core_request[phy] ? "stopped, request seen" : "stopped, waiting for request";
        if (core_request[phy])
          return raw_ack[phy] ? "stopped, ack seen" : "stopped, ack raised";
        return "settle";
      end
      default: return $sformatf("state %b", core_state[phy]);
    endcase
  endfunction

  string required_steps[] = '{"running, stop wanted", "running, stop wanted, request raised", "discard", "reset",
                              "force", "stopped, ack raised", "stopped, ack seen", "settle", "running, ack falling"};
  int steps_seen[string];
  int gates_open = 0;
  int requests_high = 0;
  int syncs_set = 0;
  string step_at_reset[16];

  function automatic void record_steps(string round);
    $display("%s: steps at the core reset", round);
    foreach (step_at_reset[phy]) begin
      step_at_reset[phy] = step_of(phy);
      if (!steps_seen.exists(step_at_reset[phy]))
        steps_seen[step_at_reset[phy]] = 0;
      steps_seen[step_at_reset[phy]]++;
      gates_open += gate_enable[phy] === 1'b1;
      requests_high += stop_request[phy] === 1'b1;
      syncs_set += raw_sync[phy] != 0;
      $display("  phy %2d: timer %2d settle %0d gate %b request %b raw sync %06b, %s", phy, core_timer[phy],
               core_settle[phy], gate_enable[phy], stop_request[phy], raw_sync[phy], step_at_reset[phy]);
    end
  endfunction

  // one line a register that some phy has not cleared, naming the phys and their values
  string uncleared[string];

  function automatic void expect_clear(int phy, string name, logic [31:0] value);
    if (value !== 32'd0) begin
      if (!uncleared.exists(name))
        uncleared[name] = "";
      uncleared[name] = {uncleared[name], $sformatf(" %0d (%s): %0h", phy, step_at_reset[phy], value)};
    end
  endfunction

  function automatic void check_released(string round);
    uncleared.delete();
    foreach (step_at_reset[phy]) begin
      expect_clear(phy, "raw reset low", 32'(!raw_reset[phy]));
      expect_clear(phy, "receive reset low", 32'(!rx_reset[phy]));
      expect_clear(phy, "gate_enable", 32'(gate_enable[phy]));
      expect_clear(phy, "stop_request", 32'(stop_request[phy]));
      expect_clear(phy, "u_raw_sync", 32'(raw_sync[phy]));
      expect_clear(phy, "pin_valid", 32'(pin_valid[phy]));
      expect_clear(phy, "decoder valids", 32'(decoder_valids[phy]));
      expect_clear(phy, "write_pointer", 32'(write_pointer[phy]));
      expect_clear(phy, "write_gray", 32'(write_gray[phy]));
      expect_clear(phy, "read_pointer_rx", 32'(read_pointer_rx[phy]));
      expect_clear(phy, "event_write_pointer", 32'(event_write_pointer[phy]));
      expect_clear(phy, "event_write_gray", 32'(event_write_gray[phy]));
      expect_clear(phy, "event_read_pointer_rx", 32'(event_read_pointer_rx[phy]));
      expect_clear(phy, "error_count", 32'(error_count[phy]));
      expect_clear(phy, "error_gray", 32'(error_gray[phy]));
    end
    foreach (uncleared[name])
      fail($sformatf("%s: %s not cleared right after the core reset, phy (step at the reset): value%s", round, name,
                     uncleared[name]), 1);
  endfunction

  function automatic void check_coverage();
    foreach (required_steps[i])
      if (!steps_seen.exists(required_steps[i]))
        fail($sformatf("no phy was at step '%s' at a core reset", required_steps[i]));
    if (gates_open == 0 || requests_high == 0 || syncs_set == 0)
      fail($sformatf("raw sides at the resets: %0d gates open, %0d requests high, %0d synchronizers set, none may be 0",
                     gates_open, requests_high, syncs_set));
  endfunction
`endif

  // the core reset at its minimum length, moved on the falling edge as the tester does
  task automatic core_reset(string name, bit clock_stopped);
    round = name;
    messages = 0;
`ifdef RESET_RTL_PROBES
    record_steps(round);
`endif
    core_rst_n = 1'b0;
    watching = 0;
    if (clock_stopped) begin
      clock_on = 0;
      #(RESET_CYCLES * CLOCK_PERIOD);
      core_rst_n = 1'b1;
      clock_on = 1;
    end else begin
      cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
    end
    phy_rx_lock = '1;
    rx_clock_on = '1;
    #(CLOCK_PERIOD / 4);
`ifdef RESET_RTL_PROBES
    check_released(round);
`endif
  endtask

  // every phy stays stopped with RUN at 0, and once RUN is set none counts a stale error or delivers a stale dword
  int counters[5] = '{ERR_INVALID_DWORD, ERR_OVERFLOW, ERR_EVENT_OVERFLOW, ERR_LOCK_LOSS, ERR_FORCED_STOP};

  function automatic string phys_of(int counts[16]);
    string list = "";
    foreach (counts[phy])
      if (counts[phy] != 0)
        list = {list, $sformatf(" %0d", phy)};
    return list == "" ? " none" : list;
  endfunction

  string results[$];

  task automatic check_after_reset();
    logic [31:0] value;
    int running_bits[16];
    int stop_counts[16];
    int error_counts[16];
    int started;
    started = failures;
    foreach (stale_dwords[phy]) begin
      stale_dwords[phy] = 0;
      stale_events[phy] = 0;
      alone_cycles[phy] = 0;
      enabled_cycles[phy] = 0;
      request_cycles[phy] = 0;
      running_bits[phy] = 0;
      stop_counts[phy] = 0;
      error_counts[phy] = 0;
    end
    watching = 1;
    run_zero = 1;
    cycles(ALONE_CYCLES);
    reg_read(REG_PHY_STATE, value);
    if (value[15:0] !== 16'h0000)
      fail($sformatf("%s: PHY_STATE reads %08h with RUN at 0 after the core reset, expected no phy running", round,
                     value));
    foreach (running_bits[phy])
      running_bits[phy] = value[phy] !== 1'b0;
    reg_read(REG_IRQ_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("%s: IRQ_STATUS reads %08h with RUN at 0 after the core reset, expected 0", round, value));
    for (int phy = 0; phy < 16; phy++) begin
      reg_read(REG_STOP_COUNT + 12'(4 * phy), value);
      stop_counts[phy] = value !== 32'h0;
      if (value !== 32'h0)
        fail($sformatf("%s, phy %0d: STOP_COUNT reads %0d with RUN at 0 after the core reset, expected 0", round,
                       phy, value));
    end
    run_zero = 0;

    reg_write(REG_RUN, 32'h0000_FFFF);
    wait_running(16'hFFFF, $sformatf("%s, after RUN was set following the core reset", round));
    cycles(RUN_CYCLES);
    for (int phy = 0; phy < 16; phy++)
      foreach (counters[i]) begin
        reg_read(counter_address(phy, counters[i]), value);
        if (value !== 32'h0) begin
          error_counts[phy]++;
          fail($sformatf("%s, phy %0d: ERR_COUNT %0d reads %0d after the core reset and a restart, expected 0",
                         round, phy, counters[i], value));
        end
      end
    watching = 0;

    results.push_back($sformatf("%s: %0d failures", round, failures - started));
    if (failures != started)
      fail($sformatf({"%s: %0d failures; phys delivering with RUN at 0:%s, enabled:%s, requesting:%s, ",
                      "running in PHY_STATE:%s, stops counted:%s, stale dwords:%s, stale events:%s, ",
                      "stale error counts:%s"}, round, failures - started, phys_of(alone_cycles),
                     phys_of(enabled_cycles), phys_of(request_cycles), phys_of(running_bits), phys_of(stop_counts),
                     phys_of(stale_dwords), phys_of(stale_events), phys_of(error_counts)), 1);
    $display("%s: checked at %.1f us, %0d failures so far", round, $realtime / 1000.0, failures);
  endtask

  // lock of each phy, moved this many cycles before the core reset (0: not moved), so that the reset finds the
  // phys spread over the steps of the stop and restart handshake
  typedef int ahead_t[16];

  ahead_t steps_fall = '{0, 1, 3, 5, 6, 7, 8, 9, 11, 30, 30, 30, 30, 30, 30, 30};
  ahead_t steps_rise = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 5, 6, 7, 9};

  // With the clock stopped, a raw side that holds lock and the acknowledge in its synchronizer reopens the gate
  // after the reset unless the reset cleared it. One phy of each partition is left there, lock having risen
  // two cycles before.
  ahead_t relock_fall = '{0, 30, 3, 5, 6, 7, 30, 8, 9, 11, 30, 30, 30, 30, 30, 30};
  ahead_t relock_rise = '{0, 2, 0, 0, 0, 0, 2, 0, 0, 0, 2, 3, 5, 2, 7, 9};

  task automatic handshakes_in_flight(ahead_t fall, ahead_t rise);
    for (int ahead = 30; ahead > 0; ahead--) begin
      foreach (fall[phy]) begin
        if (fall[phy] == ahead)
          phy_rx_lock[phy] = 1'b0;
        if (rise[phy] == ahead)
          phy_rx_lock[phy] = 1'b1;
      end
      cycles(1);
    end
  endtask

  // the forced stop needs a raw side that never answers, which test mode's clocking never gives, so four phys
  // lose lock and clock in functional mode, one a cycle, and test_mode rises while they are forced
  localparam int FORCE_AHEAD = 34;
  int forced_phys[4] = '{0, 5, 10, 15};

  task automatic forced_stops();
    for (int ahead = FORCE_AHEAD + 3; ahead > 0; ahead--) begin
      foreach (forced_phys[i])
        if (FORCE_AHEAD + i == ahead) begin
          phy_rx_lock[forced_phys[i]] = 1'b0;
          rx_clock_on[forced_phys[i]] = 1'b0;
        end
      if (ahead == 1)
        test_mode = 1'b1;
      cycles(1);
    end
  endtask

  initial begin
    #2ms;
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin
    // functional start
    cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    phy_rx_lock = '1;
    cycles(SETTLE_CYCLES);
    reg_write(REG_RUN, 32'h0000_FFFF);
    wait_running(16'hFFFF, "after the first RUN");
    load_receive_sides();

    forced_stops();
    core_reset("forced stop", 0);
    check_after_reset();

    load_receive_sides();
    handshakes_in_flight(steps_fall, steps_rise);
    core_reset("clock running", 0);
    check_after_reset();

    load_receive_sides();
    handshakes_in_flight(relock_fall, relock_rise);
    core_reset("clock stopped", 1);
    check_after_reset();

`ifdef RESET_RTL_PROBES
    check_coverage();
`endif
    foreach (results[i])
      $display("%s", results[i]);
    $display("%0.1f us simulated, %0d failures", $realtime / 1000.0, failures);
    if (failures == 0)
      $display("reset test mode passed: three core resets of %0d cycles in test mode", RESET_CYCLES);
    $finish;
  end

endmodule
