`timescale 1ns / 1ps

module praia_break_full_tb;

  import praia_pkg::*;

  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam int COUNT_WAIT_CYCLES = 950;
  localparam logic [15:0] BEFORE_TAG = 16'h0DB0;
  localparam logic [15:0] IDLE_TAG = 16'h1D1E;
  localparam logic [15:0] FIRST_TAG = 16'hA1A1;
  localparam logic [15:0] SECOND_TAG = 16'hB2B2;
  localparam logic [63:0] FIRST_ADDRESS = 64'h5000_C0DE_0000_0A0A;
  localparam logic [63:0] SECOND_ADDRESS = 64'h5000_C0DE_0000_0B0B;
  localparam logic [63:0] SOURCE_ADDRESS = 64'h5000_C0DE_0000_5005;
  localparam int FIRST_DELIVERED = 6;

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  real core_period_ns = 6.666;
  real hclk_period_ns = 10.0;
  string test_name = "full";
  int failures = 0;
  int phy = 9;

  // the credit pause and what the PHY sends into it
  int frame_dwords = 280;
  int settle_cycles = 60;
  int breaks = 1;
  int idle_dwords = 0;
  int drops_least = 0;
  int drops_most = 0;
  // the mark is owed for about eight dwords behind the BREAK, so these gaps leave B cut
  int gap_least = 0;
  int gap_most = 7;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic rx_clock = 1'b0;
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
  logic [15:0] rtr_tx_credit;
  logic opn_req_valid;
  logic [3:0] opn_req_phy;
  logic [1:0] opn_req_kind;
  logic [63:0] opn_req_addr;
  logic [3:0] opn_req_rate;
  logic [3:0] opn_req_proto;
  logic [15:0] opn_req_tag;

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
    .phy_rx_clk_0(rx_clock),
    .phy_rx_clk_1(rx_clock),
    .phy_rx_clk_2(rx_clock),
    .phy_rx_clk_3(rx_clock),
    .phy_rx_clk_4(rx_clock),
    .phy_rx_clk_5(rx_clock),
    .phy_rx_clk_6(rx_clock),
    .phy_rx_clk_7(rx_clock),
    .phy_rx_clk_8(rx_clock),
    .phy_rx_clk_9(rx_clock),
    .phy_rx_clk_10(rx_clock),
    .phy_rx_clk_11(rx_clock),
    .phy_rx_clk_12(rx_clock),
    .phy_rx_clk_13(rx_clock),
    .phy_rx_clk_14(rx_clock),
    .phy_rx_clk_15(rx_clock),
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
    .opn_rsp_phy(4'd0),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason(4'd0)
  );

  function automatic void fail(string reason);
    failures++;
    $error("BENCH FAIL %s", reason);
  endfunction

  function automatic word_t primitive_word(logic [7:0] kind);
    word_t word;
    word.data = {16'h0000, kind, K28_5};
    word.k = K_PRIMITIVE;
    return word;
  endfunction

  function automatic word_t data_word(logic [31:0] value);
    word_t word;
    word.data = value;
    word.k = 4'b0000;
    return word;
  endfunction

  // clocks; the recovered clock runs 100 ppm slow, within the PHY's contract
  bit running = 0;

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
      #(core_period_ns * 1.0001 / 2.0);
      rx_clock = 1'b1;
      #(core_period_ns * 1.0001 / 2.0);
      rx_clock = 1'b0;
    end
  end

  int cycle = 0;
  bit counting = 0;

  always @(posedge core_clk)
    if (counting)
      cycle++;

  // the phy's receive data, one dword a clock, ALIGN when none waits
  word_t rx_words[$];

  always @(negedge rx_clock) begin
    word_t word;
    if (rx_words.size() > 0)
      word = rx_words.pop_front();
    else
      word = primitive_word(PRIM_ALIGN);
    phy_rx_data[32 * phy +: 32] = word.data;
    phy_rx_k[4 * phy +: 4] = word.k;
  end

  task automatic drain();
    while (rx_words.size() > 0)
      @(negedge core_clk);
  endtask

  // router: credit in every cycle up to 16 outstanding unless held; events, requests and BREAKs sent are logged
  bit router_on = 0;
  bit credit_hold = 0;
  int outstanding = 0;
  int events_given[4] = '{default: 0};
  int break_requests = 0;
  int other_requests = 0;
  int breaks_sent = 0;
  int first_break_request = -1;
  int first_break_sent = -1;
  logic [15:0] open_tag;
  logic [63:0] open_address;

  // delivered dwords other than ALIGN, from the cycle that credit returns
  bit logging = 0;
  word_t delivered[$];
  int delivered_before_tag = 0;

  always @(negedge core_clk) begin
    logic credit;
    logic [31:0] data;
    logic [3:0] k;
    logic [1:0] event_code;
    credit = 1'b0;
    if (!router_on || !core_rst_n) begin
      outstanding = 0;
    end else begin
      if (rtr_rx_valid[phy]) begin
        outstanding--;
        data = rtr_rx_data[32 * phy +: 32];
        k = rtr_rx_k[phy] ? K_PRIMITIVE : 4'b0000;
        if (logging && !(k == K_PRIMITIVE && data[15:8] == PRIM_ALIGN)) begin
          delivered.push_back('{data: data, k: k});
          if (k == 4'b0000 && data[31:16] == BEFORE_TAG)
            delivered_before_tag++;
        end
      end
      event_code = rtr_rx_event[2 * phy +: 2];
      events_given[event_code]++;
      if (outstanding < 16 && !credit_hold) begin
        credit = 1'b1;
        outstanding++;
      end

      if (opn_req_valid) begin
        if (opn_req_phy == 4'(phy) && opn_req_kind == REQ_BREAK) begin
          break_requests++;
          if (first_break_request < 0)
            first_break_request = cycle;
        end else begin
          other_requests++;
          open_tag = opn_req_tag;
          open_address = opn_req_addr;
        end
      end

      data = phy_tx_data[32 * phy +: 32];
      if (phy_tx_valid[phy] && phy_tx_k[4 * phy +: 4] == K_PRIMITIVE && data[7:0] == K28_5 &&
          data[15:8] == PRIM_BREAK) begin
        breaks_sent++;
        if (first_break_sent < 0)
          first_break_sent = cycle;
      end
    end
    rtr_rx_credit = '0;
    rtr_rx_credit[phy] = credit;
  end

  task automatic core_cycles(int count);
    repeat (count)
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

  task automatic read_count(int counter, output int count);
    logic [31:0] value;
    reg_read(12'h400 + 12'(64 * phy) + 12'(4 * counter), value);
    count = int'(value);
  endtask

  task automatic check_count(int counter, int expected);
    int count;
    read_count(counter, count);
    if (count != expected)
      fail($sformatf("phy %0d: ERR_COUNT %0d reads %0d, expected %0d", phy, counter, count, expected));
  endtask

  initial begin
    #300us;
    fail("watchdog: run did not finish");
    $finish;
  end

  task automatic start_phy();
    logic [31:0] value;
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
    repeat (12)
      @(posedge hclk);
    reg_write(REG_RUN, 32'h1 << phy);
    for (int guard = 0; guard < 40; guard++) begin
      reg_read(REG_PHY_STATE, value);
      if (value[phy])
        break;
    end
    if (!value[phy])
      fail($sformatf("PHY_STATE reads %08h after RUN, expected phy %0d running", value, phy));
  endtask

  // a frame, scrambled, with its crc dword, as sent and as its delivery should give it
  word_t expected[$];

  task automatic build_frame(logic [31:0] content[$], logic [7:0] start, logic [7:0] finish,
                             output word_t sent[$], output word_t plain[$]);
    logic [15:0] lfsr = SCRAMBLER_SEED;
    logic [31:0] crc = CRC_INIT;
    sent.delete();
    plain.delete();
    plain.push_back(primitive_word(start));
    foreach (content[i]) begin
      crc = crc32_next(crc, content[i]);
      plain.push_back(data_word(content[i]));
    end
    plain.push_back(data_word(~crc));
    plain.push_back(primitive_word(finish));
    foreach (plain[i]) begin
      word_t word = plain[i];
      if (word.k == 4'b0000) begin
        word.data ^= scrambler_key(lfsr);
        lfsr = scrambler_next(lfsr);
      end
      sent.push_back(word);
    end
  endtask

  task automatic push_frame(logic [31:0] content[$], bit record);
    word_t sent[$];
    word_t plain[$];
    build_frame(content, PRIM_SOF, PRIM_EOF, sent, plain);
    foreach (sent[i]) begin
      rx_words.push_back(sent[i]);
      if (record)
        expected.push_back(plain[i]);
    end
  endtask

  task automatic build_open(logic [15:0] tag, logic [63:0] address, output word_t sent[$], output word_t plain[$]);
    logic [31:0] content[$];
    content = '{{FRAME_TYPE_OPEN, 4'h1, RATE_6G, 4'h0, tag}, address[63:32], address[31:0],
                SOURCE_ADDRESS[63:32], SOURCE_ADDRESS[31:0]};
    build_frame(content, PRIM_SOAF, PRIM_EOAF, sent, plain);
  endtask

  // The router withholds credit while the PHY sends a long frame, RRDY, ACK and
  // NAK, then BREAK, so that the buffer is full when they arrive. A frame after
  // credit returns is delivered alone.
  task automatic test_break_full();
    logic [31:0] sent_before[$];
    logic [31:0] sent_after[$];
    int hold_cycle;
    int release_cycle;
    int overflow_count;
    int breaks_received;
    int events_dropped;
    int events_before[4];

    start_phy();
    core_cycles(20);

    credit_hold = 1;
    hold_cycle = cycle;
    for (int i = 0; i < frame_dwords; i++)
      sent_before.push_back({BEFORE_TAG, 16'(i)});
    push_frame(sent_before, 0);
    rx_words.push_back(primitive_word(PRIM_RRDY));
    rx_words.push_back(primitive_word(PRIM_ACK));
    rx_words.push_back(primitive_word(PRIM_NAK));
    for (int i = 0; i < breaks; i++)
      rx_words.push_back(primitive_word(PRIM_BREAK));
    for (int i = 0; i < idle_dwords; i++)
      rx_words.push_back(data_word({IDLE_TAG, 16'(i)}));
    drain();
    core_cycles(settle_cycles);
    events_before = events_given;
    logging = 1;
    credit_hold = 0;
    release_cycle = cycle;

    for (int i = 0; i < 8; i++)
      sent_after.push_back(32'hA5F0_0000 | 32'(i));
    push_frame(sent_after, 1);
    drain();
    core_cycles(COUNT_WAIT_CYCLES);

    $display("%s: credit held from cycle %0d to %0d, %0d frame dwords and %0d BREAKs sent, BREAK on phy_tx at cycle %0d, BREAK request at cycle %0d",
             test_name, hold_cycle, release_cycle, frame_dwords, breaks, first_break_sent, first_break_request);

    // BREAK answered while the credit is still held
    if (first_break_sent < 0)
      fail("no BREAK sent on phy_tx");
    else if (first_break_sent > release_cycle)
      fail($sformatf("BREAK sent on phy_tx at cycle %0d, after credit returned at %0d", first_break_sent, release_cycle));
    if (break_requests == 0)
      fail("no BREAK request on the OPEN bus");
    else if (first_break_request > release_cycle)
      fail($sformatf("BREAK request at cycle %0d, after credit returned at %0d", first_break_request, release_cycle));
    if (other_requests != 0)
      fail($sformatf("%0d requests other than the phy's BREAK", other_requests));
    if (events_before[EVENT_RRDY] != 1 || events_before[EVENT_ACK] != 1 || events_before[EVENT_NAK] != 1)
      fail($sformatf("RRDY, ACK and NAK given %0d, %0d and %0d times while credit was held, expected once each",
                     events_before[EVENT_RRDY], events_before[EVENT_ACK], events_before[EVENT_NAK]));

    // only the frame sent after credit returned is delivered, whole and in order
    if (delivered_before_tag != 0)
      fail($sformatf("%0d dwords received before the BREAK delivered after it", delivered_before_tag));
    for (int i = delivered.size() - 1; i >= 0; i--)
      if (delivered[i].k == 4'b0000 && delivered[i].data[31:16] == IDLE_TAG)
        delivered.delete(i);
    if (delivered.size() != expected.size())
      fail($sformatf("%0d dwords delivered after credit returned, expected %0d", delivered.size(), expected.size()));
    foreach (expected[i])
      if (i < delivered.size() && (delivered[i].data != expected[i].data || delivered[i].k != expected[i].k)) begin
        fail($sformatf("dword %0d delivered after credit returned is %08h k %h, expected %08h k %h", i,
                       delivered[i].data, delivered[i].k, expected[i].data, expected[i].k));
        break;
      end

    read_count(ERR_OVERFLOW, overflow_count);
    $display("%s: %0d dwords dropped as overflow, %0d delivered after credit returned", test_name, overflow_count,
             delivered.size());
    if (overflow_count == 0)
      fail("no overflow counted, so the buffer never filled");
    read_count(ERR_BREAK_RECEIVED, breaks_received);
    read_count(ERR_EVENT_OVERFLOW, events_dropped);
    $display("%s: %0d BREAKs received and %0d events dropped", test_name, breaks_received, events_dropped);
    if (breaks_received + events_dropped != breaks)
      fail($sformatf("%0d BREAKs received and %0d events dropped, expected %0d in all", breaks_received, events_dropped,
                     breaks));
    if (events_dropped < drops_least || events_dropped > drops_most)
      fail($sformatf("%0d events dropped, expected %0d to %0d", events_dropped, drops_least, drops_most));
    check_count(ERR_BREAK_SENT, breaks_received);
    check_count(ERR_NAK_RECEIVED, 1);
    check_count(ERR_FRAME, 1);
    check_count(ERR_CRC, 0);
    check_count(ERR_DELIMITER, 0);
    check_count(ERR_ADDRESS_FRAME, 0);
  endtask

  // OPEN frame A is delivered up to its fifth content dword, then credit is
  // withheld while the rest of A and a long frame fill the buffer. BREAK and a
  // good OPEN frame B follow, B after a gap of ALIGNs that sets how many of its
  // dwords are dropped while the mark is owed. The sweep of the gap takes in
  // the case where B's tail is A's last content dword and EOAF, which must not
  // complete A.
  task automatic test_splice();
    word_t first_sent[$];
    word_t first_plain[$];
    word_t second_sent[$];
    word_t second_plain[$];
    logic [31:0] filler[$];
    int tail;
    int spliced = 0;
    int passes = 0;
    int requests_before;
    int count;

    start_phy();
    core_cycles(20);
    for (int i = 0; i < frame_dwords; i++)
      filler.push_back({BEFORE_TAG, 16'(i)});
    build_open(FIRST_TAG, FIRST_ADDRESS, first_sent, first_plain);
    build_open(SECOND_TAG, SECOND_ADDRESS, second_sent, second_plain);

    for (int gap = gap_least; gap <= gap_most; gap++) begin
      passes++;
      requests_before = other_requests;

      logging = 1;
      for (int i = 0; i < FIRST_DELIVERED; i++)
        rx_words.push_back(first_sent[i]);
      drain();
      core_cycles(30);
      if (delivered.size() != FIRST_DELIVERED)
        fail($sformatf("gap %0d: %0d dwords of frame A delivered, expected %0d", gap, delivered.size(),
                       FIRST_DELIVERED));
      foreach (delivered[i])
        if (delivered[i].data != first_plain[i].data || delivered[i].k != first_plain[i].k) begin
          fail($sformatf("gap %0d: dword %0d of frame A delivered as %08h, expected %08h", gap, i, delivered[i].data,
                         first_plain[i].data));
          break;
        end
      logging = 0;
      delivered.delete();

      // outstanding credit is spent on ALIGN before the rest of A arrives
      credit_hold = 1;
      core_cycles(30);
      for (int i = FIRST_DELIVERED; i < first_sent.size(); i++)
        rx_words.push_back(first_sent[i]);
      push_frame(filler, 0);
      rx_words.push_back(primitive_word(PRIM_BREAK));
      for (int i = 0; i < gap; i++)
        rx_words.push_back(primitive_word(PRIM_ALIGN));
      foreach (second_sent[i])
        rx_words.push_back(second_sent[i]);
      drain();
      core_cycles(settle_cycles);
      logging = 1;
      credit_hold = 0;
      core_cycles(200);
      logging = 0;

      // what is delivered is a tail of B
      tail = delivered.size();
      if (tail > second_plain.size()) begin
        fail($sformatf("gap %0d: %0d dwords delivered after credit returned, more than frame B", gap, tail));
        tail = second_plain.size();
      end
      for (int i = 0; i < tail; i++)
        if (delivered[i].data != second_plain[second_plain.size() - tail + i].data ||
            delivered[i].k != second_plain[second_plain.size() - tail + i].k) begin
          fail($sformatf("gap %0d: dword %0d delivered after credit returned is %08h, not frame B's", gap, i,
                         delivered[i].data));
          break;
        end
      delivered.delete();
      if (tail == second_plain.size() - FIRST_DELIVERED)
        spliced++;
      $display("%s: gap %0d, %0d of frame B's %0d dwords delivered", test_name, gap, tail, second_plain.size());

      if (other_requests != requests_before) begin
        if (open_tag == FIRST_TAG || open_address == FIRST_ADDRESS)
          fail($sformatf("gap %0d: OPEN request with frame A's address %016h and tag %04h", gap, open_address,
                         open_tag));
        else
          fail($sformatf("gap %0d: OPEN request with address %016h and tag %04h, expected none", gap, open_address,
                         open_tag));
      end
    end

    $display("%s: %0d passes, BREAK sent %0d times, %0d BREAK requests, B's tail completed A's count in %0d",
             test_name, passes, breaks_sent, break_requests, spliced);
    if (spliced == 0)
      fail("no gap left B's tail to complete A's count, so the splice was not tried");
    if (breaks_sent != passes || break_requests != passes)
      fail($sformatf("BREAK sent %0d times and %0d BREAK requests, expected %0d", breaks_sent, break_requests, passes));
    if (delivered_before_tag != 0)
      fail($sformatf("%0d dwords received before a BREAK delivered after it", delivered_before_tag));

    // every A, cut by its BREAK, is an address frame error, and B's tail is no frame at all
    check_count(ERR_ADDRESS_FRAME, passes);
    check_count(ERR_BREAK_RECEIVED, passes);
    check_count(ERR_DELIMITER, 0);
    check_count(ERR_CRC, 0);
    read_count(ERR_OVERFLOW, count);
    $display("%s: %0d dwords dropped as overflow", test_name, count);
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full";
    // BREAKs in a row find the buffer full, and idle dwords follow them at once; of twelve, those that find
    // seven marks still owed are dropped
    if (test_name == "repeat") begin
      breaks = 6;
      idle_dwords = 40;
    end else if (test_name == "flood") begin
      breaks = 12;
      idle_dwords = 40;
      drops_least = 1;
      drops_most = 5;
    end else if (test_name == "splice") begin
      settle_cycles = 400;
    end
    void'($value$plusargs("phy=%d", phy));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("frame=%d", frame_dwords));
    void'($value$plusargs("gap_least=%d", gap_least));
    void'($value$plusargs("gap_most=%d", gap_most));
    case (test_name)
      "full", "repeat", "flood": test_break_full();
      "splice": test_splice();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0.1f us simulated, %0d failures", test_name, $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
