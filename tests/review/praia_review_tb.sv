`timescale 1ns / 1ps

module praia_review_tb;

  import praia_pkg::*;

  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam logic [11:0] REG_PHY_STATUS = 12'h080;
  localparam int COUNT_WAIT_CYCLES = 950;
  localparam int INVALID_DWORDS = 3;

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  real core_period_ns = 6.666;
  real hclk_period_ns = 10.0;
  string test_name = "bound";
  int failures = 0;

  // the first-sweep bound and the response burst, from core_rst_n's release
  int bound_cycle = 1300;
  int burst_first = 250;
  int burst_length = 26;
  int nak_until = 1400;
  int expect_offset = 0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  wire [15:0] rx_clk;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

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
  logic [511:0] rtr_tx_data = '0;
  logic [15:0] rtr_tx_k = '0;
  logic [15:0] rtr_tx_valid = '0;
  logic [31:0] rtr_tx_event = '0;
  logic [15:0] rtr_tx_credit;
  logic opn_req_valid;
  logic [3:0] opn_req_phy;
  logic [1:0] opn_req_kind;
  logic [63:0] opn_req_addr;
  logic [3:0] opn_req_rate;
  logic [3:0] opn_req_proto;
  logic [15:0] opn_req_tag;
  logic rsp_valid = 1'b0;
  logic [3:0] rsp_phy = '0;

  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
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
    .phy_rx_clk_0(rx_clk[0]),
    .phy_rx_clk_1(rx_clk[1]),
    .phy_rx_clk_2(rx_clk[2]),
    .phy_rx_clk_3(rx_clk[3]),
    .phy_rx_clk_4(rx_clk[4]),
    .phy_rx_clk_5(rx_clk[5]),
    .phy_rx_clk_6(rx_clk[6]),
    .phy_rx_clk_7(rx_clk[7]),
    .phy_rx_clk_8(rx_clk[8]),
    .phy_rx_clk_9(rx_clk[9]),
    .phy_rx_clk_10(rx_clk[10]),
    .phy_rx_clk_11(rx_clk[11]),
    .phy_rx_clk_12(rx_clk[12]),
    .phy_rx_clk_13(rx_clk[13]),
    .phy_rx_clk_14(rx_clk[14]),
    .phy_rx_clk_15(rx_clk[15]),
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
    .opn_rsp_valid(rsp_valid),
    .opn_rsp_phy(rsp_phy),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason(4'd0)
  );

  function automatic void fail(string reason);
    failures++;
    $error("BENCH FAIL %s", reason);
  endfunction

  function automatic logic [11:0] counter_address(int phy, int counter);
    return 12'h400 + 12'(64 * phy) + 12'(4 * counter);
  endfunction

  function automatic word_t primitive_word(logic [7:0] kind);
    word_t word;
    word.data = {16'h0000, kind, K28_5};
    word.k = K_PRIMITIVE;
    return word;
  endfunction

  function automatic word_t invalid_word(logic [31:0] value);
    word_t word;
    word.data = value;
    word.k = 4'b0011;
    return word;
  endfunction

  // clocks; the recovered clocks run 100 ppm slow, so that a NAK in every dword never fills the event queue
  bit running = 0;
  real rx_period_ns;
  logic rx_clock = 1'b0;

  initial begin
    forever begin
      wait (running);
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      wait (running);
      #(hclk_period_ns / 2.0);
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      wait (running);
      #(rx_period_ns / 2.0);
      rx_clock = 1'b1;
      #(rx_period_ns / 2.0);
      rx_clock = 1'b0;
    end
  end

  // A phy can run on a clock 10% faster than the core clock, outside the PHY's
  // contract, so that its event queue overflows. Its clock can also stop.
  logic fast_clock = 1'b0;
  logic [15:0] rx_fast = '0;
  logic [15:0] rx_clock_on = '1;

  initial begin
    #3.1;
    forever begin
      wait (running);
      #(core_period_ns * 0.45);
      fast_clock = 1'b1;
      #(core_period_ns * 0.45);
      fast_clock = 1'b0;
    end
  end

  assign rx_clk = (({16{fast_clock}} & rx_fast) | ({16{rx_clock}} & ~rx_fast)) & rx_clock_on;

  // core cycles since core_rst_n rose at the pin, counted at each rising edge
  int cycle = 0;
  bit counting = 0;

  always @(posedge core_clk)
    if (counting)
      cycle++;

  // phy receive data, one dword a clock, ALIGN when none waits
  word_t rx_words[16][$];
  int first_word_cycle[16];

  task automatic drive_word(int phy);
    word_t word;
    if (rx_words[phy].size() > 0)
      word = rx_words[phy].pop_front();
    else
      word = primitive_word(PRIM_ALIGN);
    phy_rx_data[32 * phy +: 32] = word.data;
    phy_rx_k[4 * phy +: 4] = word.k;
  endtask

  always @(negedge rx_clock)
    foreach (rx_words[phy])
      if (!rx_fast[phy])
        drive_word(phy);

  always @(negedge fast_clock)
    foreach (rx_words[phy])
      if (rx_fast[phy])
        drive_word(phy);

  function automatic bit rx_idle();
    foreach (rx_words[phy])
      if (rx_words[phy].size() > 0)
        return 0;
    return 1;
  endfunction

  // router: credit in every cycle up to 16 outstanding, NAK events counted, and the response burst
  bit router_on = 0;
  int outstanding[16] = '{default: 0};
  int naks_given[16] = '{default: 0};
  int other_events[16] = '{default: 0};
  int responses_sent = 0;
  logic [15:0] credit_hold = '0;
  bit rejected[16];
  int burst_phys = 16;
  int requests_seen[16] = '{default: 0};
  int last_request[16] = '{default: -1};
  int shortest_request[16] = '{default: 1000000};
  logic [3:0] open_requests[$];
  int rejects_sent = 0;

  always @(negedge core_clk) begin
    logic [15:0] credit;
    credit = '0;
    if (!router_on || !core_rst_n) begin
      foreach (outstanding[phy])
        outstanding[phy] = 0;
    end else begin
      foreach (outstanding[phy]) begin
        if (rtr_rx_valid[phy])
          outstanding[phy]--;
        if (rtr_rx_event[2 * phy +: 2] == EVENT_NAK)
          naks_given[phy]++;
        else if (rtr_rx_event[2 * phy +: 2] != EVENT_NONE)
          other_events[phy]++;
        if (outstanding[phy] < 16 && !credit_hold[phy]) begin
          credit[phy] = 1'b1;
          outstanding[phy]++;
        end
      end
    end
    rtr_rx_credit = credit;

    if (router_on && opn_req_valid && opn_req_kind == REQ_OPEN) begin
      open_requests.push_back(opn_req_phy);
      requests_seen[opn_req_phy]++;
      if (last_request[opn_req_phy] >= 0 && cycle - last_request[opn_req_phy] < shortest_request[opn_req_phy])
        shortest_request[opn_req_phy] = cycle - last_request[opn_req_phy];
      last_request[opn_req_phy] = cycle;
    end

    // One response a cycle, each to a phy in IDLE, which ignores it. Every
    // response still goes on the ring ahead of the sequencer, so the burst
    // holds the second START back by its length.
    if (router_on && cycle + 1 >= burst_first && cycle + 1 < burst_first + burst_length) begin
      rsp_valid = 1'b1;
      rsp_phy = 4'(responses_sent % burst_phys);
      responses_sent++;
    end else if (router_on && open_requests.size() > 0) begin
      rsp_valid = 1'b1;
      rsp_phy = open_requests.pop_front();
      rejected[rsp_phy] = 1;
      rejects_sent++;
    end else begin
      rsp_valid = 1'b0;
    end
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // ahb master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer at %03h never completed", address));
        ready = 1;
      end
      @(posedge hclk);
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

  // watchdog
  initial begin
    #400us;
    fail("watchdog: run did not finish");
    $finish;
  end

  task automatic reset_tile();
    rx_period_ns = core_period_ns * 1.0001;
    running = 1;
    #2.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    phy_rx_lock = 16'hFFFF;
    repeat (8)
      @(posedge core_clk);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    counting = 1;
    router_on = 1;
  endtask

  // every phy runs as early as the bus allows
  task automatic run_every_phy();
    logic [31:0] value;
    repeat (12)
      @(posedge hclk);
    reg_write(REG_RUN, 32'h0000_FFFF);
    for (int guard = 0; guard < 40; guard++) begin
      reg_read(REG_PHY_STATE, value);
      if (value[15:0] == 16'hFFFF)
        break;
    end
    if (value[15:0] != 16'hFFFF)
      fail($sformatf("PHY_STATE reads %08h after RUN, expected every phy running", value));
  endtask

  // per phy: invalid dwords, an EOF outside a frame and, unless the phy gets a NAK in every dword, one NAK
  int expected[16][16];

  task automatic queue_errors(int nak_phy);
    foreach (rx_words[phy]) begin
      for (int i = 0; i < INVALID_DWORDS; i++)
        rx_words[phy].push_back(invalid_word({8'(i), 8'(phy), 8'h00, K28_5}));
      rx_words[phy].push_back(primitive_word(PRIM_EOF));
      expected[phy][ERR_INVALID_DWORD] = INVALID_DWORDS;
      expected[phy][ERR_DELIMITER] = 1;
      if (phy != nak_phy) begin
        rx_words[phy].push_back(primitive_word(PRIM_NAK));
        expected[phy][ERR_NAK_RECEIVED] = 1;
      end
    end
  endtask

  // PHY_STATUS of partition 3's phys in turn, so that read data takes owned slots of partition 3
  int status_reads = 0;

  task automatic poll_status(int until_cycle);
    logic [31:0] value;
    while (cycle < until_cycle) begin
      reg_read(REG_PHY_STATUS + 12'(4 * (12 + status_reads % 4)), value);
      status_reads++;
    end
  endtask

  // PHY_STATUS of partition 3's phys every read_hclks bus cycles, on a bus clock
  // of read_hclks cycles to 28 core cycles, so that every read leaves the top in
  // the same phase of the slot owners. Reads whose slots have owner 3 can come
  // no closer than 28 core cycles.
  int hclk_edges = 0;
  int read_hclks = 18;
  int read_phase = 0;
  int late_reads = 0;

  always @(posedge hclk)
    hclk_edges++;

  task automatic poll_status_locked(int until_cycle);
    logic [31:0] value;
    int next_edge;
    next_edge = read_phase;
    while (next_edge < hclk_edges + 2)
      next_edge += read_hclks;
    while (cycle < until_cycle) begin
      @(negedge hclk);
      while (hclk_edges >= next_edge) begin
        late_reads++;
        next_edge += read_hclks;
      end
      while (hclk_edges < next_edge - 1)
        @(negedge hclk);
      next_edge += read_hclks;

      // a read that the burst holds back would leave late, in another phase
      if (cycle + 16 >= burst_first && cycle + 10 < burst_first + burst_length)
        continue;
      reg_read(REG_PHY_STATUS + 12'(4 * (12 + status_reads % 4)), value);
      status_reads++;
    end
  endtask

  task automatic check_count(int phy, int counter, int count, string when);
    logic [31:0] value;
    int start;
    start = cycle;
    reg_read(counter_address(phy, counter), value);
    if (value != 32'(count))
      fail($sformatf("phy %0d: ERR_COUNT %0d reads %0d %s (read from cycle %0d), expected %0d", phy, counter,
                     value, when, start, count));
  endtask

  task automatic check_every_count();
    foreach (expected[phy, counter])
      if (expected[phy][counter] != 0 || counter == ERR_EVENT_OVERFLOW)
        check_count(phy, counter, expected[phy][counter] + expect_offset, "after the run");
    foreach (other_events[phy])
      if (other_events[phy] != 0)
        fail($sformatf("phy %0d: %0d events other than NAK given", phy, other_events[phy]));
  endtask

  // E1 and E3: one NAK on every phy in the first cycles, read at the first-sweep bound, partition 3 first
  task automatic test_bound();
    int nak_cycle;
    reset_tile();
    run_every_phy();
    nak_cycle = cycle;
    queue_errors(-1);
    poll_status(bound_cycle - 40);
    wait_cycle(bound_cycle);
    for (int quad = 3; quad >= 0; quad--)
      check_count(4 * quad + 3, ERR_NAK_RECEIVED, 1 + expect_offset, "at the first-sweep bound");
    $display("bound: NAKs queued at cycle %0d, %0d responses from cycle %0d, %0d PHY_STATUS reads, bound read at cycle %0d",
             nak_cycle, burst_length, burst_first, status_reads, bound_cycle);
    core_cycles(COUNT_WAIT_CYCLES);
    check_every_count();
  endtask

  // E2: NAK in every dword on phy 15 through the first sweep, with the burst and status polling
  task automatic test_nak();
    int naks_sent;
    int nak_first;
    reset_tile();
    run_every_phy();
    queue_errors(15);
    nak_first = cycle;
    naks_sent = nak_until - cycle;
    for (int i = 0; i < naks_sent; i++)
      rx_words[15].push_back(primitive_word(PRIM_NAK));
    expected[15][ERR_NAK_RECEIVED] = naks_sent;
    poll_status(nak_until);
    for (int guard = 0; guard < 2000 && !rx_idle(); guard++)
      core_cycles(1);
    core_cycles(COUNT_WAIT_CYCLES);
    $display("nak: %0d NAKs on phy 15 from cycle %0d, %0d given on the event port, %0d responses from cycle %0d, %0d PHY_STATUS reads",
             naks_sent, nak_first, naks_given[15], burst_length, burst_first, status_reads);
    if (naks_given[15] != naks_sent)
      fail($sformatf("phy 15: %0d NAKs given on the event port, %0d received", naks_given[15], naks_sent));
    check_every_count();
  endtask

  // frames, scrambled, with their crc dword
  task automatic push_frame(int phy, bit address, logic [31:0] content[$], bit bad_crc);
    logic [15:0] lfsr = SCRAMBLER_SEED;
    logic [31:0] crc = CRC_INIT;
    rx_words[phy].push_back(primitive_word(address ? PRIM_SOAF : PRIM_SOF));
    foreach (content[i]) begin
      word_t word;
      crc = crc32_next(crc, content[i]);
      word.data = content[i] ^ scrambler_key(lfsr);
      word.k = 4'b0000;
      rx_words[phy].push_back(word);
      lfsr = scrambler_next(lfsr);
    end
    if (!bad_crc || content.size() > 0) begin
      word_t word;
      word.data = (~crc ^ (bad_crc ? 32'h0000_0100 : 32'h0)) ^ scrambler_key(lfsr);
      word.k = 4'b0000;
      rx_words[phy].push_back(word);
    end
    rx_words[phy].push_back(primitive_word(address ? PRIM_EOAF : PRIM_EOF));
  endtask

  task automatic push_open(int phy);
    logic [31:0] content[$];
    content.push_back({FRAME_TYPE_OPEN, 4'h1, RATE_6G, 4'h0, 16'(phy)});
    content.push_back(32'h5000_0000 | 32'(phy));
    content.push_back(32'h0000_1000 | 32'(phy));
    content.push_back(32'h5A5A_0123 | 32'(phy << 12));
    content.push_back(32'h0BAD_F00D ^ 32'(phy));
    push_frame(phy, 1, content, 0);
  endtask

  // Partition 3's sweep is read inside the RTL for the figures of nak_last
  // only, under PRAIA_REVIEW_PROBE, because a netlist keeps none of these names.
  int park_after = 116;
  int sweep_loads = 0;
  int sweep_first = -1;
  int nak_flush_cycle = -1;
  int nak_flush_amount = -1;
  int nak_flush_loads = 0;
  int naks_at_flush = -1;
  int flush_first = -1;
  int reads_in_way = 0;

`ifdef PRAIA_REVIEW_PROBE
  `define REVIEW_NODE3 dut.g_quad[3].u_quad.u_ring_node

  // a read costs the sweep a slot when its answer takes an owned slot while a message waits
  always @(negedge core_clk)
    if (router_on && `REVIEW_NODE3.counting && nak_flush_cycle < 0) begin
      if (flush_first < 0)
        flush_first = cycle;
      if (`REVIEW_NODE3.west_in.valid && `REVIEW_NODE3.west_in.kind == praia_ring_pkg::KIND_READ_DATA &&
          `REVIEW_NODE3.west_in.owner == 2'd3 && `REVIEW_NODE3.offer_valid)
        reads_in_way++;
    end

  always @(negedge core_clk)
    if (router_on && `REVIEW_NODE3.load_error) begin
      if (sweep_loads == 0)
        sweep_first = `REVIEW_NODE3.error_ptr;
      sweep_loads++;
      if (`REVIEW_NODE3.error_ptr == 6'd57 && nak_flush_cycle < 0) begin
        nak_flush_cycle = cycle;
        nak_flush_amount = `REVIEW_NODE3.error_amount;
        nak_flush_loads = sweep_loads;
        naks_at_flush = naks_given[15];
      end
    end
`endif

  int lock_wait = 20;
  int fast_naks = 60;
  int overflow_dwords = 280;

  // every kind the bench can raise on a phy of partition 3 other than 15
  task automatic drain(int phy);
    while (rx_words[phy].size() > 0)
      core_cycles(1);
  endtask

  task automatic load_phy(int phy);
    logic [31:0] none[$];
    rx_words[phy].push_back(invalid_word({8'h00, 8'(phy), 8'h00, K28_5}));
    rx_words[phy].push_back(primitive_word(PRIM_EOF));
    rx_words[phy].push_back(primitive_word(PRIM_NAK));
    rx_words[phy].push_back(primitive_word(PRIM_CLOSE));
    rx_words[phy].push_back(primitive_word(PRIM_DONE));
    push_frame(phy, 0, none, 1);
    push_frame(phy, 1, none, 1);
    push_open(phy);
    drain(phy);

    // frame data with the credit withheld until the buffer overflows; idle dwords would be dropped
    credit_hold[phy] = 1'b1;
    rx_words[phy].push_back(primitive_word(PRIM_SOF));
    for (int i = 0; i < overflow_dwords; i++) begin
      word_t word;
      word.data = {16'h0D00 | 16'(phy), 16'(i)};
      word.k = 4'b0000;
      rx_words[phy].push_back(word);
    end
    rx_words[phy].push_back(primitive_word(PRIM_EOF));
    drain(phy);
    credit_hold[phy] = 1'b0;

    // NAKs faster than the core side takes them
    for (int i = 0; i < fast_naks; i++)
      rx_words[phy].push_back(primitive_word(PRIM_NAK));
    drain(phy);

    // A BREAK would end the OPEN request before its reject, and the full event
    // queue would drop it.
    core_cycles(16);
    for (int guard = 0; guard < 600 && !rejected[phy]; guard++)
      core_cycles(1);
    rx_words[phy].push_back(primitive_word(PRIM_BREAK));
    drain(phy);

    core_cycles(lock_wait);
    phy_rx_lock[phy] = 1'b0;
    core_cycles(8);
    phy_rx_lock[phy] = 1'b1;
    core_cycles(lock_wait);
    phy_rx_lock[phy] = 1'b0;
    rx_clock_on[phy] = 1'b0;
    core_cycles(60);
    rx_clock_on[phy] = 1'b1;
    phy_rx_lock[phy] = 1'b1;
  endtask

  // E2 as the review states it: phy 15's NAK counter last in a sweep of partition 3's loaded counters

  task automatic test_nak_last();
    logic [31:0] none[$];
    logic [31:0] content[$];
    int naks_sent;
    int nak_first;
    int park_cycle;
    int loaded;
    rx_fast[14:12] = '1;

    // the bus runs below its 100 MHz, at 96.4 MHz for 18 hclk cycles a read
    hclk_period_ns = core_period_ns * 28.0 / real'(read_hclks);
    reset_tile();
    run_every_phy();

    // A good frame on phy 15 parks the pointer on its frame counter, one past
    // its NAK counter. The pointer steps one counter a cycle from reset until it
    // meets a non-zero counter, so it leaves counter 57 at cycle 123 and stands on
    // counter 58 from cycle 124 on. CLOSE, DONE and an EOF land behind it.
    content.push_back(32'hC0DE_0015);
    push_frame(15, 0, content, 0);
    rx_words[15].push_back(primitive_word(PRIM_CLOSE));
    rx_words[15].push_back(primitive_word(PRIM_DONE));
    rx_words[15].push_back(primitive_word(PRIM_EOF));

    // An event reaches its counter some cycles after the pins, so the other
    // events can start at cycle 116 and still land behind the pointer.
    wait_cycle(park_after);
    park_cycle = cycle;
    for (int phy = 12; phy < 15; phy++)
      fork
        automatic int p = phy;
        load_phy(p);
      join_none
    rx_words[15].push_back(invalid_word({8'h00, 8'd15, 8'h00, K28_5}));
    push_frame(15, 0, none, 1);
    push_frame(15, 1, none, 1);
    push_open(15);
    nak_first = cycle + rx_words[15].size();
    naks_sent = nak_until - nak_first;
    for (int i = 0; i < naks_sent; i++)
      rx_words[15].push_back(primitive_word(PRIM_NAK));

    wait_cycle(125);
`ifdef PRAIA_REVIEW_PROBE
    if (`REVIEW_NODE3.error_ptr != 6'd58 || `REVIEW_NODE3.error_amount == '0)
      fail($sformatf("partition 3's sweep pointer stands on counter %0d with %0d events at cycle %0d, expected counter 58",
                     `REVIEW_NODE3.error_ptr, `REVIEW_NODE3.error_amount, cycle));
`endif

    // phy 15's BREAK goes into its NAKs once its OPEN is rejected
    fork
      begin
        for (int guard = 0; guard < 600 && !rejected[15]; guard++)
          core_cycles(1);
        rx_words[15].push_front(primitive_word(PRIM_BREAK));
      end
    join_none

    poll_status_locked(nak_until);
    for (int guard = 0; guard < 2000 && !rx_idle(); guard++)
      core_cycles(1);
    core_cycles(COUNT_WAIT_CYCLES);

    loaded = 0;
    for (int k = 0; k < 64; k++) begin
      logic [31:0] value;
      reg_read(counter_address(12 + k / 16, k % 16), value);
      if (value != 0)
        loaded++;
      else
        $display("nak_last: counter %0d of phy %0d not loaded", k % 16, 12 + k / 16);
    end
    $display("nak_last: other events from cycle %0d, %0d NAKs on phy 15 from cycle %0d, %0d given on the event port, %0d responses from cycle %0d, %0d rejects, %0d PHY_STATUS reads %0d hclk apart, %0d late",
             park_cycle, naks_sent, nak_first, naks_given[15], burst_length, burst_first, rejects_sent, status_reads,
             read_hclks, late_reads);
    $display("nak_last: %0d of partition 3's 64 counters loaded", loaded);
`ifdef PRAIA_REVIEW_PROBE
    $display("nak_last: flushing from cycle %0d, %0d status reads in an owned slot with a message waiting before the NAK counter's load",
             flush_first, reads_in_way);
    $display("nak_last: first load counter %0d, NAK counter loaded at cycle %0d as load %0d with amount %0d, %0d NAKs given by then",
             sweep_first, nak_flush_cycle, nak_flush_loads, nak_flush_amount, naks_at_flush);
    if (sweep_first != 58)
      fail($sformatf("partition 3's first load is counter %0d, expected 58", sweep_first));
`endif
    if (naks_given[15] != naks_sent)
      fail($sformatf("phy 15: %0d NAKs given on the event port, %0d received", naks_given[15], naks_sent));
    check_count(15, ERR_NAK_RECEIVED, naks_sent + expect_offset, "after the run");
  endtask

  // E7: the shortest repeats of OPEN request and reject (phys 12 and 15), lock loss (13) and forced stop (14)
  int repeat_until = 1200;
  int lock_low = 4;
  int lock_high = 10;
  int stop_low = 36;
  int stop_high = 12;

  task automatic repeat_opens(int phy, output int frames);
    frames = 0;
    while (cycle < repeat_until) begin
      if (rx_words[phy].size() < 8) begin
        push_open(phy);
        frames++;
      end
      core_cycles(1);
    end
  endtask

  task automatic repeat_lock_loss(int phy, output int drops);
    drops = 0;
    while (cycle < repeat_until) begin
      phy_rx_lock[phy] = 1'b0;
      drops++;
      core_cycles(lock_low);
      phy_rx_lock[phy] = 1'b1;
      core_cycles(lock_high);
    end
  endtask

  // the clock stops together with lock, which the PHY's contract does not allow
  task automatic repeat_forced_stop(int phy, output int stops);
    stops = 0;
    while (cycle < repeat_until) begin
      phy_rx_lock[phy] = 1'b0;
      rx_clock_on[phy] = 1'b0;
      stops++;
      core_cycles(stop_low);
      rx_clock_on[phy] = 1'b1;
      phy_rx_lock[phy] = 1'b1;
      core_cycles(stop_high);
    end
  endtask

  task automatic test_repeats();
    int frames[16];
    int drops;
    int stops;
    burst_phys = 12;
    reset_tile();
    run_every_phy();
    fork
      repeat_opens(12, frames[12]);
      repeat_opens(15, frames[15]);
      repeat_lock_loss(13, drops);
      repeat_forced_stop(14, stops);
      poll_status(repeat_until);
    join
    for (int guard = 0; guard < 2000 && !rx_idle(); guard++)
      core_cycles(1);
    core_cycles(COUNT_WAIT_CYCLES);
    $display("repeats: until cycle %0d, %0d and %0d OPEN frames on phys 12 and 15, %0d and %0d requests rejected, shortest request repeat %0d and %0d cycles",
             repeat_until, frames[12], frames[15], requests_seen[12], requests_seen[15], shortest_request[12], shortest_request[15]);
    $display("repeats: %0d lock drops on phy 13 (low %0d, high %0d cycles), %0d clock stops on phy 14 (low %0d, high %0d cycles), %0d responses from cycle %0d, %0d PHY_STATUS reads",
             drops, lock_low, lock_high, stops, stop_low, stop_high, burst_length, burst_first, status_reads);
    foreach (frames[phy])
      if (phy == 12 || phy == 15) begin
        check_count(phy, ERR_OPEN_REQUEST, requests_seen[phy] + expect_offset, "after the run");
        check_count(phy, ERR_OPEN_REJECT, requests_seen[phy] + expect_offset, "after the run");
        check_count(phy, ERR_ADDRESS_FRAME, frames[phy] - requests_seen[phy] + expect_offset, "after the run");
      end
    check_count(13, ERR_LOCK_LOSS, drops + expect_offset, "after the run");
    check_count(14, ERR_FORCED_STOP, stops + expect_offset, "after the run");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bound";
    // D = 96, the most the bound allows, from the cycle the second START would leave
    // in; reads at hclk edge 12 and every 18th after it answer in owner-3 slots,
    // from the first ERROR on
    if (test_name == "nak_last") begin
      burst_first = 258;
      burst_length = 96;
      burst_phys = 12;
      read_phase = 12;
    end
    void'($value$plusargs("bound=%d", bound_cycle));
    void'($value$plusargs("burst_first=%d", burst_first));
    void'($value$plusargs("burst=%d", burst_length));
    void'($value$plusargs("nak_until=%d", nak_until));
    void'($value$plusargs("expect_offset=%d", expect_offset));
    void'($value$plusargs("park_after=%d", park_after));
    void'($value$plusargs("repeat_until=%d", repeat_until));
    void'($value$plusargs("lock_low=%d", lock_low));
    void'($value$plusargs("lock_high=%d", lock_high));
    void'($value$plusargs("stop_low=%d", stop_low));
    void'($value$plusargs("stop_high=%d", stop_high));
    void'($value$plusargs("read_phase=%d", read_phase));
    void'($value$plusargs("read_hclks=%d", read_hclks));
    case (test_name)
      "bound": test_bound();
      "nak": test_nak();
      "nak_last": test_nak_last();
      "repeats": test_repeats();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0.1f us simulated, %0d failures", test_name, $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
