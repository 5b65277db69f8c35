`timescale 1ns / 1ps

module praia_open_answer_tb;

  import praia_pkg::*;

  // phy 12, or phy 15 for the run early_phy15
  int PHY = 12;
  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam logic [11:0] REG_PHY_STATUS = 12'h080;
  localparam logic [3:0] STALE_REASON = 4'hA;
  localparam logic [3:0] REJECT_REASON = 4'h5;

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  real core_period_ns = 6.666;
  real hclk_period_ns = 10.0;
  string test_name = "break";
  int failures = 0;
  int episodes = 0;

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
  logic rsp_accept = 1'b0;
  logic [3:0] rsp_reason = '0;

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
    .opn_rsp_valid(rsp_valid),
    .opn_rsp_phy(rsp_phy),
    .opn_rsp_accept(rsp_accept),
    .opn_rsp_reason(rsp_reason)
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

  // clocks
  bit running = 0;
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
      #(core_period_ns * 1.0001 / 2.0);
      rx_clock = 1'b1;
      #(core_period_ns * 1.0001 / 2.0);
      rx_clock = 1'b0;
    end
  end

  assign rx_clk = {16{rx_clock}};

  // core cycles since core_rst_n rose at the pin
  int cycle = 0;
  bit counting = 0;

  always @(posedge core_clk)
    if (counting)
      cycle++;

  // phy receive data, one dword a clock, ALIGN when none waits
  word_t rx_words[$];

  always @(negedge rx_clock) begin
    word_t word;
    if (rx_words.size() > 0)
      word = rx_words.pop_front();
    else
      word = primitive_word(PRIM_ALIGN);
    phy_rx_data[32 * PHY +: 32] = word.data;
    phy_rx_k[4 * PHY +: 4] = word.k;
  end

  task automatic push_open(logic [15:0] tag);
    logic [31:0] content[$];
    logic [15:0] lfsr = SCRAMBLER_SEED;
    logic [31:0] crc = CRC_INIT;
    word_t word;
    content.push_back({FRAME_TYPE_OPEN, 4'h1, RATE_6G, 4'h0, tag});
    content.push_back(32'h5000_0000 | 32'(tag));
    content.push_back(32'h0000_1000);
    content.push_back(32'h5A5A_0123);
    content.push_back(32'h0BAD_F00D);
    rx_words.push_back(primitive_word(PRIM_SOAF));
    foreach (content[i]) begin
      crc = crc32_next(crc, content[i]);
      word.data = content[i] ^ scrambler_key(lfsr);
      word.k = 4'b0000;
      rx_words.push_back(word);
      lfsr = scrambler_next(lfsr);
    end
    word.data = ~crc ^ scrambler_key(lfsr);
    word.k = 4'b0000;
    rx_words.push_back(word);
    rx_words.push_back(primitive_word(PRIM_EOAF));
  endtask

  // the answer to OPEN 1 counts from the BREAK or STOP request on the bus, OPEN 2's EOAF at the router, or
  // the BREAK on phy_tx
  typedef enum {FROM_REQUEST, FROM_FRAME, FROM_BREAK} trigger_t;

  // episode state, written by the test and by the router
  bit stop_episode = 0;
  bit cleaning = 0;
  trigger_t trigger = FROM_REQUEST;
  int stale_delay = 0;
  bit stale_accept = 0;
  bit answer_accept = 0;
  logic [15:0] first_tag = '0;
  logic [15:0] second_tag = '0;
  int first_given = -1;
  int end_given = -1;
  int second_frame = -1;
  int second_given = -1;
  int stale_due = -1;
  int stale_sent = -1;
  int answer_due = -1;
  int answer_sent = -1;
  int eoafs = 0;
  bit hold_credit = 0;

  typedef struct {
    int cycle;
    logic [7:0] kind;
    logic [7:0] parameter_byte;
  } sent_t;

  sent_t sent[$];

  // router: credit in every cycle up to 16 outstanding unless held, and the two answers as scheduled
  int outstanding = 0;

  always @(negedge core_clk) begin
    logic [15:0] credit;
    credit = '0;
    if (!counting || !core_rst_n) begin
      outstanding = 0;
    end else begin
      if (rtr_rx_valid[PHY]) begin
        outstanding--;
        if (rtr_rx_k[PHY] && rtr_rx_data[32 * PHY + 8 +: 8] == PRIM_EOAF) begin
          eoafs++;
          if (eoafs == 2)
            second_frame = cycle;
          if (eoafs == 2 && trigger == FROM_FRAME)
            stale_due = cycle + stale_delay;
        end
      end
      if (outstanding < 16 && !hold_credit) begin
        credit[PHY] = 1'b1;
        outstanding++;
      end
    end
    rtr_rx_credit = credit;

    if (counting && phy_tx_valid[PHY] && phy_tx_k[4 * PHY +: 4] == K_PRIMITIVE
        && phy_tx_data[32 * PHY +: 8] == K28_5) begin
      sent_t entry;
      entry.cycle = cycle;
      entry.kind = phy_tx_data[32 * PHY + 8 +: 8];
      entry.parameter_byte = phy_tx_data[32 * PHY + 16 +: 8];
      if (entry.kind inside {PRIM_BREAK, PRIM_OPEN_ACCEPT, PRIM_OPEN_REJECT, PRIM_CLOSE})
        sent.push_back(entry);
      if (entry.kind == PRIM_BREAK && trigger == FROM_BREAK && !cleaning && first_given >= 0 && stale_due < 0
          && stale_sent < 0)
        stale_due = cycle + stale_delay;
    end

    if (opn_req_valid && opn_req_phy == 4'(PHY) && !cleaning) begin
      if (opn_req_kind == REQ_OPEN && opn_req_tag == first_tag && first_given < 0) begin
        first_given = cycle;
      end else if (opn_req_kind == REQ_OPEN && opn_req_tag == second_tag && second_given < 0) begin
        second_given = cycle;
        answer_due = cycle + 2;
        // the answer to the first OPEN comes before the second is given, or never
        if (stale_sent < 0)
          stale_due = -1;
      end else if (opn_req_kind == (stop_episode ? REQ_STOP : REQ_BREAK) && first_given >= 0 && end_given < 0) begin
        end_given = cycle;
        hold_credit = 0;
        if (trigger == FROM_REQUEST)
          stale_due = cycle + stale_delay;
      end else begin
        fail($sformatf("unexpected request kind %0d tag %04h at cycle %0d", opn_req_kind, opn_req_tag, cycle));
      end
    end

    rsp_valid = 1'b0;
    if (stale_due >= 0 && stale_sent < 0 && cycle >= stale_due) begin
      rsp_valid = 1'b1;
      rsp_phy = 4'(PHY);
      rsp_accept = stale_accept;
      rsp_reason = STALE_REASON;
      stale_sent = cycle;
    end else if (answer_due >= 0 && cycle >= answer_due && answer_sent < 0) begin
      rsp_valid = 1'b1;
      rsp_phy = 4'(PHY);
      rsp_accept = answer_accept;
      rsp_reason = REJECT_REASON;
      answer_sent = cycle;
    end
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge core_clk);
  endtask

  // ahb master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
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
      rdata = ahb_hrdata;
      if (ready && ahb_hresp)
        fail($sformatf("access to %03h got ERROR", address));
      waits++;
      if (waits > 400) begin
        fail($sformatf("access to %03h never completed", address));
        ready = 1;
      end
      @(posedge hclk);
      #1;
    end while (!ready);
  endtask

  function automatic string state_name(logic [1:0] state);
    case (state)
      CONN_IDLE: return "IDLE";
      CONN_REQUEST: return "REQUEST";
      CONN_CONNECTED: return "CONNECTED";
      default: return "DONE";
    endcase
  endfunction

  // a phy left in another state is brought back to IDLE by a BREAK, so that the next episode can run
  task automatic expect_state(logic [1:0] expected, string where);
    logic [31:0] value;
    ahb_transfer(0, REG_PHY_STATUS + 12'(4 * PHY), 32'h0, value);
    if (value[1:0] != expected) begin
      fail($sformatf("%s: phy %0d is %s, expected %s", where, PHY, state_name(value[1:0]), state_name(expected)));
      cleaning = 1;
      rx_words.push_back(primitive_word(PRIM_BREAK));
      core_cycles(60);
      cleaning = 0;
    end
  endtask

  task automatic wait_running();
    logic [31:0] value;
    for (int guard = 0; guard < 100; guard++) begin
      ahb_transfer(0, REG_PHY_STATE, 32'h0, value);
      if (value[PHY])
        return;
    end
    fail($sformatf("phy %0d never running", PHY));
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: run did not finish");
    $finish;
  end

  task automatic reset_tile();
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
    repeat (12)
      @(posedge hclk);
    begin
      logic [31:0] unused;
      ahb_transfer(1, REG_RUN, 32'(1 << PHY), unused);
    end
    wait_running();
  endtask

  // OPEN 1 given and held, then a BREAK or a stop ends it and OPEN 2 follows. The router answers OPEN 1
  // after the delay, unless OPEN 2 has been given by then, and OPEN 2 two cycles after it is given.
  task automatic episode(bit stop, bit credit_held, trigger_t from, int delay, bit first_answer, bit second_answer);
    string where;
    int guard;
    int accepts;
    int rejects;
    int breaks;
    episodes++;
    where = $sformatf("%s, answer to OPEN 1 %0d cycles after %s (%s), OPEN 2 %s", test_name, delay,
                      from == FROM_FRAME ? "OPEN 2's EOAF" : from == FROM_BREAK ? "the BREAK on phy_tx"
                      : stop ? "the STOP request" : "the BREAK request",
                      first_answer ? "accept" : "reject", second_answer ? "accepted" : "rejected");
    stop_episode = stop;
    trigger = from;
    stale_delay = delay;
    stale_accept = first_answer;
    answer_accept = second_answer;
    first_tag = 16'(16'h1000 + 2 * episodes);
    second_tag = 16'(16'h1001 + 2 * episodes);
    first_given = -1;
    end_given = -1;
    second_frame = -1;
    second_given = -1;
    stale_due = -1;
    stale_sent = -1;
    answer_due = -1;
    answer_sent = -1;
    eoafs = 0;
    sent.delete();

    push_open(first_tag);
    for (guard = 0; guard < 400 && first_given < 0; guard++)
      core_cycles(1);
    if (first_given < 0) begin
      fail($sformatf("%s: OPEN 1 never given", where));
      return;
    end
    hold_credit = credit_held;

    if (stop) begin
      phy_rx_lock[PHY] = 1'b0;
      for (guard = 0; guard < 400 && end_given < 0; guard++)
        core_cycles(1);
      core_cycles(4);
      phy_rx_lock[PHY] = 1'b1;
      core_cycles(8);
    end else begin
      rx_words.push_back(primitive_word(PRIM_BREAK));
    end
    push_open(second_tag);

    // Read data of another phy of the partition can take the slot that the BREAK request waits for, so
    // that an answer given before the request reaches the top arrives after OPEN 2 has left the phy.
    if (from == FROM_BREAK) begin
      logic [31:0] unused;
      for (int reads = 0; reads < 20 && second_given < 0; reads++)
        ahb_transfer(0, REG_PHY_STATUS + 12'(4 * (PHY ^ 1)), 32'h0, unused);
    end

    for (guard = 0; guard < 600 && answer_sent < 0; guard++)
      core_cycles(1);
    if (answer_sent < 0) begin
      fail($sformatf("%s: OPEN 2 never given (%s request at cycle %0d)", where, stop ? "STOP" : "BREAK", end_given));
      hold_credit = 0;
      return;
    end
    core_cycles(40);

    // exactly one answer on the link, after the router's answer to OPEN 2 and of its kind
    accepts = 0;
    rejects = 0;
    breaks = 0;
    foreach (sent[i]) begin
      if (sent[i].kind == PRIM_BREAK)
        breaks++;
      if (sent[i].kind == PRIM_OPEN_ACCEPT || sent[i].kind == PRIM_OPEN_REJECT) begin
        if (sent[i].kind == PRIM_OPEN_ACCEPT)
          accepts++;
        else
          rejects++;
        if (sent[i].cycle <= answer_sent)
          fail($sformatf("%s: %s sent at cycle %0d, before the answer to OPEN 2 at cycle %0d (OPEN 1 answered at %0d, OPEN 2 given at %0d)",
                         where, sent[i].kind == PRIM_OPEN_ACCEPT ? "OPEN_ACCEPT" : "OPEN_REJECT", sent[i].cycle,
                         answer_sent, stale_sent, second_given));
        else if (sent[i].kind == PRIM_OPEN_REJECT && sent[i].parameter_byte != {4'h0, REJECT_REASON})
          fail($sformatf("%s: OPEN_REJECT with reason %0d", where, sent[i].parameter_byte));
      end
    end
    if (second_answer && (accepts != 1 || rejects != 0))
      fail($sformatf("%s: %0d OPEN_ACCEPT and %0d OPEN_REJECT sent, expected one OPEN_ACCEPT", where, accepts, rejects));
    if (!second_answer && (accepts != 0 || rejects != 1))
      fail($sformatf("%s: %0d OPEN_ACCEPT and %0d OPEN_REJECT sent, expected one OPEN_REJECT", where, accepts, rejects));
    if (breaks != (stop ? 0 : 1))
      fail($sformatf("%s: %0d BREAKs sent", where, breaks));

    expect_state(second_answer ? CONN_CONNECTED : CONN_IDLE, where);
    if (second_answer) begin
      rx_words.push_back(primitive_word(PRIM_CLOSE));
      core_cycles(40);
      expect_state(CONN_IDLE, {where, ", after CLOSE"});
    end
    $display("%s: OPEN 1 given at %0d, %s request at %0d, OPEN 2 EOAF at %0d, given at %0d, OPEN 1 answered at %0d, OPEN 2 at %0d",
             where, first_given, stop ? "STOP" : "BREAK", end_given, second_frame, second_given, stale_sent, answer_sent);
  endtask

  // an answer to OPEN 1 at every delay until OPEN 2 is given, accept and reject in turn, and the other
  // answer to OPEN 2
  int stale_answers = 0;
  int early_answers = 0;
  int longest_delay = -1;

  task automatic sweep(bit stop, bit credit_held, trigger_t from);
    int delay;
    delay = 0;
    do begin
      episode(stop, credit_held, from, delay, delay % 2 == 0, delay % 2 != 0);
      if (stale_sent >= 0) begin
        stale_answers++;
        longest_delay = delay;
        if (end_given < 0 || stale_sent < end_given)
          early_answers++;
      end
      delay++;
    end while (stale_sent >= 0 && failures < 100);
    if (stale_answers < 8)
      fail($sformatf("only %0d answers to OPEN 1 given before OPEN 2", stale_answers));
    if (from == FROM_BREAK && early_answers == 0)
      fail("no answer to OPEN 1 given before the BREAK request");
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "break";
    if (test_name == "early_phy15")
      PHY = 15;
    reset_tile();
    case (test_name)
      "break": sweep(0, 0, FROM_REQUEST);
      "credit": sweep(0, 1, FROM_REQUEST);
      "stop": sweep(1, 0, FROM_FRAME);
      "early", "early_phy15": sweep(0, 0, FROM_BREAK);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0d episodes, answers to OPEN 1 up to %0d cycles late, %0d before the request, %0.1f us simulated, %0d failures",
             test_name, episodes, longest_delay, early_answers, $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
