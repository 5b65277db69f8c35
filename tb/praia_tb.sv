`timescale 1ns / 1ps

module praia_tb;

  import praia_pkg::*;
  import praia_model_pkg::*;
  import praia_tb_pkg::*;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_VERSION = 12'h004;
  localparam logic [11:0] REG_SETPOINT = 12'h00C;
  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_RATE = 12'h014;
  localparam logic [11:0] REG_RESTART = 12'h018;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;

  function automatic logic [11:0] stop_count_address(int phy);
    return 12'h040 + 12'(4 * phy);
  endfunction

  function automatic logic [11:0] phy_status_address(int phy);
    return 12'h080 + 12'(4 * phy);
  endfunction

  function automatic logic [11:0] counter_address(int phy, int counter);
    return 12'h400 + 12'(64 * phy) + 12'(4 * counter);
  endfunction

  // ports
  logic core_clk;
  logic core_rst_n;
  logic hclk;
  logic hresetn;
  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;
  wire irq;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] phy_rx_clock;
  wire [15:0] phy_rx_lock;
  wire [511:0] phy_rx_data;
  wire [63:0] phy_rx_k;
  wire [511:0] phy_tx_data;
  wire [63:0] phy_tx_k;
  wire [15:0] phy_tx_valid;
  wire [15:0] phy_enable;
  wire [511:0] rtr_rx_data;
  wire [15:0] rtr_rx_k;
  wire [15:0] rtr_rx_valid;
  wire [31:0] rtr_rx_event;
  wire [15:0] rtr_rx_backlog;
  logic [15:0] rtr_rx_credit;
  logic [511:0] rtr_tx_data;
  logic [15:0] rtr_tx_k;
  logic [15:0] rtr_tx_valid;
  logic [31:0] rtr_tx_event;
  wire [15:0] rtr_tx_credit;
  wire opn_req_valid;
  wire [3:0] opn_req_phy;
  wire [1:0] opn_req_kind;
  wire [63:0] opn_req_addr;
  wire [3:0] opn_req_rate;
  wire [3:0] opn_req_proto;
  wire [15:0] opn_req_tag;
  logic opn_rsp_valid;
  logic [3:0] opn_rsp_phy;
  logic opn_rsp_accept;
  logic [3:0] opn_rsp_reason;

  assign ahb_hready = ahb_hreadyout;

  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .phy_rx_clk_0(phy_rx_clock[0]),
    .phy_rx_clk_1(phy_rx_clock[1]),
    .phy_rx_clk_2(phy_rx_clock[2]),
    .phy_rx_clk_3(phy_rx_clock[3]),
    .phy_rx_clk_4(phy_rx_clock[4]),
    .phy_rx_clk_5(phy_rx_clock[5]),
    .phy_rx_clk_6(phy_rx_clock[6]),
    .phy_rx_clk_7(phy_rx_clock[7]),
    .phy_rx_clk_8(phy_rx_clock[8]),
    .phy_rx_clk_9(phy_rx_clock[9]),
    .phy_rx_clk_10(phy_rx_clock[10]),
    .phy_rx_clk_11(phy_rx_clock[11]),
    .phy_rx_clk_12(phy_rx_clock[12]),
    .phy_rx_clk_13(phy_rx_clock[13]),
    .phy_rx_clk_14(phy_rx_clock[14]),
    .phy_rx_clk_15(phy_rx_clock[15]),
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
    .rtr_tx_data(rtr_tx_data),
    .rtr_tx_k(rtr_tx_k),
    .rtr_tx_valid(rtr_tx_valid),
    .rtr_tx_event(rtr_tx_event),
    .rtr_tx_credit(rtr_tx_credit),
    .opn_req_valid(opn_req_valid),
    .opn_req_phy(opn_req_phy),
    .opn_req_kind(opn_req_kind),
    .opn_req_addr(opn_req_addr),
    .opn_req_rate(opn_req_rate),
    .opn_req_proto(opn_req_proto),
    .opn_req_tag(opn_req_tag),
    .opn_rsp_valid(opn_rsp_valid),
    .opn_rsp_phy(opn_rsp_phy),
    .opn_rsp_accept(opn_rsp_accept),
    .opn_rsp_reason(opn_rsp_reason)
  );

  // phys
  for (genvar phy = 0; phy < 16; phy++) begin : g_phy
    praia_phy_agent #(.INDEX(phy)) agent (
      .clock(phy_rx_clock[phy]),
      .lock(phy_rx_lock[phy]),
      .data(phy_rx_data[32 * phy +: 32]),
      .k(phy_rx_k[4 * phy +: 4])
    );
  end

  // clocks
  real hclk_period_ns = 10.0;
  string test_name = "workload";
  int seed = 1;
  bit core_checks = 0;
  int reset_cycles = 0;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.7;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // router responses
  typedef struct {
    int phy;
    longint due;
    bit accept;
    logic [3:0] reason;
  } response_t;

  response_t responses[$];
  response_t stray_responses[$];
  int hold_responses[16];
  int reject_percent = 30;
  logic [15:0] next_credit;
  logic [511:0] next_tx_data;
  logic [15:0] next_tx_k;
  logic [15:0] next_tx_valid;
  logic [31:0] next_tx_event;
  int last_given = -1;
  int order_misses = 0;
  praia_draw router_draw;

  function automatic int router_pick(int low, int high);
    return router_draw.range(low, high);
  endfunction

  // Cycles from an EOAF at the router pins to its OPEN on the bus when the arbiter gives
  // it at once, for a phy of partition 0, with every phy requesting and status and error
  // traffic at their worst. A partition further east adds one cycle each, a status read
  // in flight can take an owned slot, and the round robin may hold the OPEN for 15 more.
  localparam int OPEN_REACH_CYCLES = 154;
  localparam int OPEN_ROUND_ROBIN_CYCLES = 15;

  real status_read_start_ns[$];
  real status_read_end_ns[$];

  function automatic int status_reads_between(real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (status_read_start_ns[i])
      if (status_read_start_ns[i] <= to_ns && status_read_end_ns[i] >= from_ns)
        count++;
    return count;
  endfunction

  // r reads cost ceil(3r/2) owned slots, since a lost slot can also let an error flush in earlier
  function automatic int open_reach_bound(int phy, real made_ns, real now);
    int reads;
    reads = status_reads_between(made_ns, now);
    return OPEN_REACH_CYCLES + phy / 4 + 4 * ((3 * reads + 1) / 2);
  endfunction

  function automatic bit open_surely_held(int phy, real now);
    praia_lane lane;
    lane = lanes[phy];
    return lane.model.requests.size() > 0 && !lane.model.requests[0].optional
           && lane.model.requests[0].kind == REQ_OPEN && lane.model.state == CONN_REQUEST
           && !lane.stop_pending && !lane.broken
           && now - lane.model.requests[0].made_ns
              >= (real'(open_reach_bound(phy, lane.model.requests[0].made_ns, now)) - 0.5) * core_period_ns;
  endfunction

  // round robin after the last phy given: none held between them may be passed over
  function automatic void check_open_order(int given, real now);
    int phy;
    if (last_given >= 0)
      for (int step = 1; step < 16; step++) begin
        phy = (last_given + step) % 16;
        if (phy == given)
          break;
        if (open_surely_held(phy, now)) begin
          order_misses++;
          if (order_misses <= 3)
            fail($sformatf("OPEN bus gave phy %0d after phy %0d, passing over phy %0d whose OPEN waits since %0.1f us",
                           given, last_given, phy, lanes[phy].model.requests[0].made_ns / 1000.0));
          break;
        end
      end
    last_given = given;
  endfunction

  function automatic void open_bus_step(real now);
    praia_lane lane;
    bit matched;
    int pick;
    real delay;
    int bound;
    response_t response;
    opn_rsp_valid = 1'b0;
    opn_rsp_phy = 4'h0;
    opn_rsp_accept = 1'b0;
    opn_rsp_reason = 4'h0;
    if (opn_req_valid) begin
      lane = lanes[opn_req_phy];
      check_open_order(int'(opn_req_phy), now);
      if (opn_req_kind == REQ_OPEN && int'(opn_req_tag) == lane.forbidden_tag)
        fail($sformatf("phy %0d: OPEN %04h requested although a BREAK overtook its address frame",
                       opn_req_phy, opn_req_tag));
      if (opn_req_kind == REQ_BREAK)
        lane.model.breaks_answered++;
      if (opn_req_kind == REQ_OPEN && lane.model.requests.size() > 0 && lane.model.requests[0].kind == REQ_OPEN
          && !lane.model.requests[0].optional) begin
        delay = (now - lane.model.requests[0].made_ns) / core_period_ns;
        bound = open_reach_bound(opn_req_phy, lane.model.requests[0].made_ns, now) + OPEN_ROUND_ROBIN_CYCLES;
        if (delay > open_reach_max_cycles)
          open_reach_max_cycles = delay;
        if (delay > real'(bound) + 0.5)
          fail($sformatf("phy %0d: OPEN given %0.1f cycles after its EOAF, above the ring's bound of %0d",
                         opn_req_phy, delay, bound));
      end
      matched = lane.model.take_request(opn_req_kind, opn_req_addr, opn_req_rate, opn_req_proto, opn_req_tag);
      if (!matched && !lane.broken)
        fail($sformatf("phy %0d: OPEN bus request kind %0d addr %016h rate %0d proto %0d tag %04h, expected %s",
                       opn_req_phy, opn_req_kind, opn_req_addr, opn_req_rate, opn_req_proto, opn_req_tag,
                       lane.model.requests.size() ? $sformatf("kind %0d addr %016h", lane.model.requests[0].kind,
                                                               lane.model.requests[0].addr) : "none"));
      if (opn_req_kind != REQ_OPEN) begin
        lane.calling = 0;
        for (int i = responses.size() - 1; i >= 0; i--)
          if (responses[i].phy == int'(opn_req_phy))
            responses.delete(i);
        if (opn_req_kind == REQ_STOP)
          lane.stop_request_seen();
      end else if (matched) begin
        lane.calling = 1;
        response.phy = opn_req_phy;
        response.due = cycle + router_pick(2, 30) + hold_responses[opn_req_phy];
        response.accept = router_pick(1, 100) > reject_percent || lane.accept_all;
        response.reason = 4'(router_pick(1, 15));
        responses.push_back(response);
      end
    end
    pick = -1;
    foreach (responses[i])
      if (responses[i].due <= cycle && !lanes[responses[i].phy].stop_pending) begin
        pick = i;
        break;
      end
    if (pick >= 0) begin
      response = responses[pick];
      responses.delete(pick);
      lanes[response.phy].rrdy_clearable(1);
      lanes[response.phy].calling = 0;
      lanes[response.phy].model.respond(response.accept, response.reason, now + 200.0 * core_period_ns);
      lanes[response.phy].quiet_until_ns = now + 60.0 * core_period_ns;
    end else if (stray_responses.size() > 0) begin
      response = stray_responses.pop_front();
      lanes[response.phy].rrdy_clearable(1);
      lanes[response.phy].model.respond(response.accept, response.reason, now + 200.0 * core_period_ns);
    end else begin
      return;
    end
    opn_rsp_valid = 1'b1;
    opn_rsp_phy = 4'(response.phy);
    opn_rsp_accept = response.accept;
    opn_rsp_reason = response.reason;
  endfunction

  // one core cycle of router and phy transmit checks, half a cycle after the edge
  always @(negedge core_clk) begin
    real now;
    bit valid;
    logic [31:0] data;
    bit k;
    logic [1:0] event_code;
    now = $realtime;
    cycle++;
    if (!core_rst_n) begin
      reset_cycles++;
      if (core_checks && reset_cycles > 1 && (rtr_rx_valid != 0 || rtr_tx_credit != 0 || opn_req_valid))
        fail("router link active while the core is in reset");
      rtr_rx_credit = 16'h0;
      rtr_tx_valid = 16'h0;
      rtr_tx_event = 32'h0;
      opn_rsp_valid = 1'b0;
    end else if (core_checks) begin
      reset_cycles = 0;
      foreach (lanes[phy]) begin
        praia_lane lane;
        lane = lanes[phy];
        lane.receive_link(rtr_rx_valid[phy], rtr_rx_data[32 * phy +: 32], rtr_rx_k[phy],
                          rtr_rx_event[2 * phy +: 2], rtr_rx_backlog[phy], now);
        lane.transmit_link(rtr_tx_credit[phy], valid, data, k, event_code, now);
        next_credit[phy] = lane.credit_out();
        next_tx_valid[phy] = valid;
        next_tx_data[32 * phy +: 32] = data;
        next_tx_k[phy] = k;
        next_tx_event[2 * phy +: 2] = event_code;
        lane.transmit_port(phy_tx_valid[phy], phy_tx_data[32 * phy +: 32], phy_tx_k[4 * phy +: 4],
                           phy_enable[phy], now);
        if (lane.model.breaks_pending > 0) begin
          lane.model.breaks_pending = 0;
          if (!lane.stop_pending)
            lane.model.break_connection(now + 200.0 * core_period_ns);
        end
        if (cycle % 32 == 0)
          lane.check_due(now);
      end
      rtr_rx_credit = next_credit;
      rtr_tx_valid = next_tx_valid;
      rtr_tx_data = next_tx_data;
      rtr_tx_k = next_tx_k;
      rtr_tx_event = next_tx_event;
      open_bus_step(now);
    end
  end

  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int idles_before;
    logic [31:0] rdata;
    bit error;
    int waits;
    bit done;
  } ahb_transfer_t;

  bit ahb_aborted = 0;
  bit ahb_start_now = 0;
  int ahb_last_waits = 0;
  praia_draw ahb_draw;

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = 12'h0;
  endtask

  // pipelined transfers; inputs change just after a rising edge, outputs are read mid-cycle
  task automatic ahb_run(ref ahb_transfer_t transfers[$]);
    int issue;
    int address_phase;
    int data_phase;
    int idle_left;
    int guard;
    bit ready;
    bit response;
    bit error_first;
    logic [31:0] rdata;
    issue = 0;
    address_phase = -1;
    data_phase = -1;
    error_first = 0;
    guard = 0;
    idle_left = transfers.size() > 0 ? transfers[0].idles_before : 0;
    ahb_aborted = 0;
    if (!ahb_start_now) begin
      @(posedge hclk);
      #1;
    end
    ahb_start_now = 0;
    while (issue < transfers.size() || address_phase >= 0 || data_phase >= 0) begin
      if (!hresetn) begin
        ahb_aborted = 1;
        ahb_drive_idle();
        return;
      end
      if (address_phase < 0) begin
        if (issue < transfers.size() && idle_left <= 0) begin
          address_phase = issue;
          issue++;
          idle_left = issue < transfers.size() ? transfers[issue].idles_before : 0;
        end else begin
          idle_left--;
        end
      end
      if (address_phase >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = transfers[address_phase].address;
        ahb_hwrite = transfers[address_phase].write;
        ahb_hsize = transfers[address_phase].size;
      end else begin
        ahb_drive_idle();
      end
      if (data_phase >= 0 && transfers[data_phase].write)
        ahb_hwdata = transfers[data_phase].wdata;
      else
        ahb_hwdata = ahb_draw.next();
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      #1;
      if (!hresetn) begin
        ahb_aborted = 1;
        ahb_drive_idle();
        return;
      end
      if (data_phase >= 0) begin
        if (response && ready && !error_first)
          fail($sformatf("AHB ERROR at %03h without its first cycle", transfers[data_phase].address));
        if (!response && error_first)
          fail($sformatf("AHB ERROR at %03h not held for two cycles", transfers[data_phase].address));
        error_first = response && !ready;
        if (ready) begin
          transfers[data_phase].rdata = rdata;
          transfers[data_phase].error = response;
          transfers[data_phase].done = 1;
          data_phase = -1;
        end else begin
          transfers[data_phase].waits++;
        end
      end else if (data_phase == -2) begin
        if (!ready || response)
          fail("AHB IDLE transfer did not get a zero-wait OKAY");
        data_phase = -1;
      end
      if (ready) begin
        data_phase = address_phase >= 0 ? address_phase : -2;
        address_phase = -1;
      end
      guard++;
      if (guard > 2000) begin
        fail("AHB transfer never completed");
        ahb_drive_idle();
        return;
      end
    end
    ahb_drive_idle();
  endtask

  function automatic ahb_transfer_t transfer(bit write, logic [11:0] address, logic [31:0] wdata = 0,
                                             int idles_before = 0, logic [2:0] size = 3'd2);
    ahb_transfer_t item;
    item.write = write;
    item.address = address;
    item.size = size;
    item.wdata = wdata;
    item.idles_before = idles_before;
    item.rdata = 0;
    item.error = 0;
    item.waits = 0;
    item.done = 0;
    return item;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] value, bit may_fail = 0);
    ahb_transfer_t list[$];
    list.push_back(transfer(1, address, value));
    ahb_run(list);
    if (list[0].error && !may_fail)
      fail($sformatf("AHB write of %03h got ERROR", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value, input bit may_fail = 0);
    ahb_transfer_t list[$];
    int slot;
    slot = -1;
    if (address >= phy_status_address(0) && address <= phy_status_address(15)) begin
      slot = status_read_start_ns.size();
      status_read_start_ns.push_back($realtime);
      status_read_end_ns.push_back(1.0e12);
    end
    list.push_back(transfer(0, address));
    ahb_run(list);
    if (slot >= 0)
      status_read_end_ns[slot] = $realtime;
    if (list[0].error && !may_fail)
      fail($sformatf("AHB read of %03h got ERROR", address));
    ahb_last_waits = list[0].waits;
    value = list[0].rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // register mirror
  logic [15:0] run_mirror = 16'h0;
  logic [15:0] rate_mirror = 16'h0;
  logic [15:0] irq_enable_mirror = 16'h0;

  // a stop must not cut a frame, which the model could not follow
  task automatic finish_frames(logic [15:0] phys);
    foreach (lanes[phy])
      if (phys[phy])
        lanes[phy].quiet_until_ns = 1.0e12;
    foreach (lanes[phy])
      if (phys[phy])
        for (int guard = 0; guard < 200 && lanes[phy].words.size() > 0; guard++)
          core_cycles(1);
    core_cycles(3);
  endtask

  task automatic set_run(logic [15:0] value);
    finish_frames(run_mirror & ~value);
    for (int phy = 0; phy < 16; phy++)
      if (value[phy] != run_mirror[phy]) begin
        if (!value[phy] && lanes[phy].run_bit)
          lanes[phy].commanded_stop($realtime);
        lanes[phy].run_bit = value[phy];
        lanes[phy].run_changed_ns = $realtime;
        if (value[phy])
          lanes[phy].quiet_until_ns = $realtime + 300.0 * core_period_ns;
      end
    run_mirror = value;
    reg_write(REG_RUN, {16'h0, value});
  endtask

  task automatic set_setpoint(int value);
    int stored;
    stored = value < 2 ? 2 : (value > 12 ? 12 : value);
    setpoint_low = stored < setpoint_low ? stored : setpoint_low;
    reg_write(REG_SETPOINT, 32'(value));
    core_cycles(100);
    setpoint_low = stored;
  endtask

  task automatic software_restart(int phy);
    finish_frames(16'(1) << phy);
    lanes[phy].commanded_stop($realtime);
    reg_write(REG_RESTART, 32'(1) << phy);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic assert_core_reset(int length);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    foreach (lanes[phy])
      lanes[phy].core_reset();
    responses.delete();
    stray_responses.delete();
    last_given = -1;
    run_mirror = 16'h0;
    rate_mirror = 16'h0;
    irq_enable_mirror = 16'h0;
    repeat (length)
      @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
  endtask

  // the bus drives no write data while in reset, so the data lines change as it asserts
  task automatic assert_hreset(int length, real offset_ns = 0.4);
    @(posedge hclk);
    #(offset_ns);
    hresetn = 1'b0;
    ahb_hwdata = ~ahb_hwdata;
    repeat (length)
      @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // waits until every phy has its initial transmit credits, so the router may start
  task automatic wait_links_ready();
    int guard;
    guard = 0;
    while (guard < 200) begin
      bit all_ready;
      all_ready = 1;
      foreach (lanes[phy])
        if (!lanes[phy].credit_enabled)
          all_ready = 0;
      if (all_ready)
        return;
      core_cycles(1);
      guard++;
    end
    fail("no initial transmit credits after the core reset");
  endtask

  praia_draw phase_draw;

  task automatic setup_lanes(bit spread, logic [15:0] rate_3g);
    foreach (lanes[phy]) begin
      lanes[phy].rate_3g = rate_3g[phy];
      if (rate_3g[phy])
        lanes[phy].period_ns = 13.333;
      else if (spread)
        lanes[phy].period_ns = 6.666 / (1.0 + (-100.0 + 200.0 * real'(phy) / 15.0) * 1.0e-6);
      else
        lanes[phy].period_ns = 6.666;
      lanes[phy].phase_ns = real'(phase_draw.range(0, 5999)) / 1000.0;
    end
  endtask

  longint release_cycle = 0;

  task automatic start(logic [15:0] run, logic [15:0] rate_3g);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    release_cycle = cycle;
    core_checks = 1;
    last_given = -1;
    foreach (lanes[phy])
      lanes[phy].core_reset();
    wait_links_ready();
    if (rate_3g != 0) begin
      reg_write(REG_RATE, {16'h0, rate_3g});
      rate_mirror = rate_3g;
    end
    set_run(run);
  endtask

  task automatic traffic(logic [15:0] phys, bit on, bit episodes = 0, bit transmit = 1);
    foreach (lanes[phy])
      if (phys[phy]) begin
        lanes[phy].traffic = on;
        lanes[phy].episodes = episodes;
        lanes[phy].tx_traffic = on && transmit;
      end
  endtask

  // stop new frames, let every queue empty, then check nothing was left behind
  task automatic drain(int cycles = 800);
    foreach (lanes[phy]) begin
      lanes[phy].traffic = 0;
      lanes[phy].episodes = 0;
      lanes[phy].tx_traffic = 0;
      lanes[phy].pause_left = 0;
      lanes[phy].pause_random = 0;
    end
    core_cycles(cycles);
    foreach (lanes[phy])
      if (lanes[phy].run_bit)
        lanes[phy].check_drained($realtime, 600.0 * core_period_ns);
  endtask

  task automatic check_counters(int phy, bit [15:0] exact, int stop_low = -1, int stop_high = -1);
    logic [31:0] value;
    for (int counter = 0; counter < 16; counter++) begin
      reg_read(counter_address(phy, counter), value);
      if (exact[counter] && (value > lanes[phy].model.errors[counter]
                             || value + lanes[phy].count_slack[counter] < lanes[phy].model.errors[counter]))
        fail($sformatf("phy %0d counter %0d reads %0d, expected %0d%s", phy, counter, value,
                       lanes[phy].model.errors[counter],
                       lanes[phy].count_slack[counter] ? $sformatf(" less up to %0d discarded at a BREAK",
                                                                   lanes[phy].count_slack[counter]) : ""));
    end
    if (stop_low >= 0) begin
      reg_read(stop_count_address(phy), value);
      if (int'(value) < stop_low || int'(value) > stop_high)
        fail($sformatf("phy %0d STOP_COUNT reads %0d, expected %0d to %0d", phy, value, stop_low, stop_high));
    end
  endtask

  function automatic lock_command_t lock_loss_command(int low_cycles, bit stop_clock, int glitches,
                                                      int short_high = 0);
    lock_command_t command;
    command.valid = 1;
    command.kind = LOCK_LOSS;
    command.low_cycles = low_cycles;
    command.stop_clock = stop_clock;
    command.stop_high = random_range(0, 1);
    command.glitches = glitches;
    command.stopped_ns = real'(random_range(20, 400));
    command.short_high_cycles = short_high;
    return command;
  endfunction

  task automatic wait_command_done(int phy, int limit = 20000);
    int guard;
    guard = 0;
    while ((lanes[phy].command.valid || !lanes[phy].lock) && guard < limit) begin
      core_cycles(1);
      guard++;
    end
  endtask

  task automatic wait_state(int phy, logic [1:0] state, int limit = 2000);
    int guard;
    guard = 0;
    while (lanes[phy].model.state != state && guard < limit) begin
      core_cycles(1);
      guard++;
    end
    if (lanes[phy].model.state != state)
      fail($sformatf("phy %0d: connection never reached state %0d", phy, state));
  endtask

  // opens a connection on phy through the router, accept forced
  task automatic connect(int phy, logic [3:0] rate);
    int saved;
    saved = reject_percent;
    reject_percent = 0;
    lanes[phy].put_open(lanes[phy].random_address(), rate, 4'h2, 16'(phy * 257));
    wait_state(phy, CONN_CONNECTED);
    core_cycles(80);
    reject_percent = saved;
  endtask

  `include "praia_tb_tests.svh"
  `include "praia_tb_directed.svh"

  // watchdog
  initial begin
    #(1.5e6);
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin
    real started_ns;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 36'h0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    rtr_rx_credit = 16'h0;
    rtr_tx_data = 512'h0;
    rtr_tx_k = 16'h0;
    rtr_tx_valid = 16'h0;
    rtr_tx_event = 32'h0;
    opn_rsp_valid = 1'b0;
    opn_rsp_phy = 4'h0;
    opn_rsp_accept = 1'b0;
    opn_rsp_reason = 4'h0;
    next_credit = 16'h0;
    next_tx_data = 512'h0;
    next_tx_k = 16'h0;
    next_tx_valid = 16'h0;
    next_tx_event = 32'h0;
    foreach (hold_responses[phy])
      hold_responses[phy] = 0;
    cycle = 0;
    failures = 0;
    worst_latency_cycles = 0.0;
    worst_resume_cycles = 0.0;
    lost_running = 0;
    duplicated_running = 0;
    praia_tb_probe_pkg::measure_write_clock = 0;
    praia_tb_probe_pkg::clear_write_clock();
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 6.666;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_seed = seed;
    router_draw = stream(STREAM_ROUTER);
    phase_draw = stream(STREAM_PHASE);
    ahb_draw = stream(STREAM_AHB);
    stop_draw = stream(STREAM_STOP);
    self_test();
    foreach (lanes[phy])
      lanes[phy] = new(phy);
    setup_lanes(1, 16'h0);
    started_ns = $realtime;
    lanes_ready = 1;
    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "resets": test_resets();
      "rates": test_rates();
      "open": test_open();
      "credits": test_credits();
      "registers": test_registers();
      "errors": test_errors();
      "contract": test_contract();
      "ring": test_ring();
      "corners": test_corners();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", int'(($realtime - started_ns) / core_period_ns));
    $display("run %s: %0.1f us simulated, %0d failures", test_name, ($realtime - started_ns) / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
