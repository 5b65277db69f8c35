`timescale 1ns / 1ps

module praia_survivors_tb;

  import praia_pkg::*;

  localparam real HCLK_PERIOD_NS = 10.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam int SWEEP_WAIT_CYCLES = 300;
  localparam int COUNT_WAIT_CYCLES = 950;
  localparam int ACK_CYCLES = 2;
  localparam int FRAME_DWORDS = 240;
  localparam int SPACED_DWORDS = 40;
  localparam logic [31:0] ACK_DWORD = {16'h0000, PRIM_ACK, K28_5};

  typedef struct {
    logic [31:0] data;
    logic [3:0] k;
  } word_t;

  real core_period_ns = 6.666;
  string test_name = "link";
  int failures = 0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic [15:0] rx_clk = '0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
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

  // in test mode the core tree, the hclk side and every rx side run on scan_clk
  wire tile_clk = test_mode ? scan_clk : core_clk;
  wire bus_clk = test_mode ? scan_clk : hclk;

  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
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
    .opn_rsp_valid(1'b0),
    .opn_rsp_phy('0),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason('0)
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

  function automatic word_t data_word(logic [31:0] value);
    word_t word;
    word.data = value;
    word.k = 4'b0000;
    return word;
  endfunction

  // clocks, each stopping low once its flag is cleared
  bit core_running = 0;
  bit hclk_running = 0;
  bit scan_running = 0;
  bit rx_running = 0;
  real rx_period_ns = 6.666;
  logic rx_clock = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 6.666;
    forever begin
      wait (core_running);
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      wait (hclk_running);
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
    end
  end

  initial
    forever begin
      wait (scan_running);
      #(SCAN_PERIOD_NS / 2.0);
      if (!scan_running)
        continue;
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end

  initial begin
    #2.3;
    forever begin
      wait (rx_running);
      #(rx_period_ns / 2.0);
      rx_clock = 1'b1;
      #(rx_period_ns / 2.0);
      rx_clock = 1'b0;
    end
  end

  assign rx_clk = {16{rx_clock}};

  // phy receive data, one dword a clock, ALIGN when none waits
  word_t rx_words[16][$];
  wire rx_tree = test_mode ? scan_clk : rx_clock;

  always @(negedge rx_tree)
    foreach (rx_words[phy]) begin
      word_t word;
      if (rx_words[phy].size() > 0)
        word = rx_words[phy].pop_front();
      else
        word = primitive_word(PRIM_ALIGN);
      phy_rx_data[32 * phy +: 32] = word.data;
      phy_rx_k[4 * phy +: 4] = word.k;
    end

  function automatic bit rx_idle();
    foreach (rx_words[phy])
      if (rx_words[phy].size() > 0)
        return 0;
    return 1;
  endfunction

  // router side, half a cycle after each edge of the tile clock
  bit router_on = 0;
  logic [15:0] stop_phys = '0;
  bit [15:0] credit_on = '0;
  int outstanding[16] = '{default: 0};
  int tx_credits[16] = '{default: 0};
  word_t tx_words[16][$];
  word_t tx_expected[16][$];
  string tx_names[16][$];
  int tx_checked[16] = '{default: 0};
  int tx_errors[16] = '{default: 0};
  int acks_sent[16] = '{default: 0};
  int rrdys_given[16] = '{default: 0};
  int other_events[16] = '{default: 0};
  bit frame_open[16] = '{default: 0};
  int frame_delivered[16] = '{default: 0};
  int frames_closed[16] = '{default: 0};

  function automatic void receive(int phy, logic [31:0] data, logic k);
    if (k && data == ALIGN_DWORD)
      return;
    if (k && data[15:8] == PRIM_SOF) begin
      frame_open[phy] = 1;
      frame_delivered[phy]++;
    end else if (k && data[15:8] == PRIM_EOF && frame_open[phy]) begin
      frame_open[phy] = 0;
      frame_delivered[phy]++;
      frames_closed[phy]++;
    end else if (!k && frame_open[phy]) begin
      frame_delivered[phy]++;
    end
  endfunction

  // every dword but idle fill and ALIGNs must be the next one given
  function automatic void transmitted(int phy, logic [31:0] data, logic [3:0] k);
    word_t expected;
    if (k == K_PRIMITIVE && data == ACK_DWORD)
      acks_sent[phy]++;
    if ((k == 4'b0000 && data == IDLE_DWORD) || (k == K_PRIMITIVE && data == ALIGN_DWORD))
      return;
    if (tx_checked[phy] >= tx_expected[phy].size()) begin
      if (k != K_PRIMITIVE || data != ACK_DWORD)
        fail($sformatf("phy %0d: transmitted %08h (k %04b) after the last dword given", phy, data, k));
      return;
    end
    expected = tx_expected[phy][tx_checked[phy]];
    if (data !== expected.data || k !== expected.k) begin
      tx_errors[phy]++;
      if (tx_errors[phy] <= 2)
        fail($sformatf("phy %0d: transmitted dword %0d (%s) is %08h k %04b, expected %08h k %04b", phy,
                       tx_checked[phy], tx_names[phy][tx_checked[phy]], data, k, expected.data, expected.k));
    end
    tx_checked[phy]++;
  endfunction

  always @(negedge tile_clk) begin
    logic [15:0] credit;
    logic [15:0] tx_valid;
    word_t word;
    credit = '0;
    tx_valid = '0;
    if (!router_on || !core_rst_n) begin
      foreach (outstanding[phy]) begin
        outstanding[phy] = 0;
        tx_credits[phy] = 0;
      end
    end else begin
      foreach (outstanding[phy]) begin
        if (rtr_rx_valid[phy]) begin
          outstanding[phy]--;
          receive(phy, rtr_rx_data[32 * phy +: 32], rtr_rx_k[phy]);
        end
        if (rtr_rx_event[2 * phy +: 2] == EVENT_RRDY)
          rrdys_given[phy]++;
        else if (rtr_rx_event[2 * phy +: 2] != EVENT_NONE)
          other_events[phy]++;
        if (credit_on[phy] && outstanding[phy] < 16) begin
          credit[phy] = 1'b1;
          outstanding[phy]++;
        end

        if (rtr_tx_credit[phy])
          tx_credits[phy]++;
        if (tx_words[phy].size() > 0 && tx_credits[phy] > 0) begin
          word = tx_words[phy].pop_front();
          tx_credits[phy]--;
          tx_valid[phy] = 1'b1;
          rtr_tx_data[32 * phy +: 32] = word.data;
          rtr_tx_k[phy] = word.k[0];
        end

        if (phy_tx_valid[phy])
          transmitted(phy, phy_tx_data[32 * phy +: 32], phy_tx_k[4 * phy +: 4]);
      end
    end
    rtr_rx_credit = credit;
    rtr_tx_valid = tx_valid;

    // the scan clock stops low once every phy watched has given an RRDY
    if (stop_phys != 0) begin
      bit every_phy;
      every_phy = 1;
      foreach (rrdys_given[phy])
        if (stop_phys[phy] && rrdys_given[phy] == 0)
          every_phy = 0;
      if (every_phy) begin
        scan_running = 0;
        stop_phys = '0;
      end
    end
  end

  task automatic tile_cycles(int count);
    repeat (count)
      @(negedge tile_clk);
  endtask

  // ahb master, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    bit ready;
    int waits;
    @(posedge bus_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge bus_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(negedge bus_clk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer at %03h never completed", address));
        ready = 1;
      end
      @(posedge bus_clk);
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

  task automatic reset_functional();
    core_running = 1;
    hclk_running = 1;
    rx_running = 1;
    #2.0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8)
      @(posedge core_clk);
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    router_on = 1;

    // the links start with the initial transmit credits
    for (int guard = 0; guard < 200 && tx_credits.sum() != 16 * TX_QUEUE_DEPTH; guard++)
      tile_cycles(1);
    if (tx_credits.sum() != 16 * TX_QUEUE_DEPTH)
      fail("no initial transmit credits after the core reset");
  endtask

  // In test mode every rx multiplexer takes the core tree and every reset
  // synchronizer passes its pin, so the whole tile runs on the rising edge of
  // scan_clk and leaves reset at the pin's release.
  bit clock_checks = 0;
  bit [15:0] clock_failed = '0;
  real scan_rise_ns = 0.0;

  always @(posedge scan_clk) begin
    scan_rise_ns = $realtime;
    #1.0;
    if (clock_checks)
      foreach (clock_failed[phy])
        if (!clock_failed[phy] && (!praia_tb_probe_pkg::write_clock_level[phy]
                                   || praia_tb_probe_pkg::write_clock_rise_ns[phy] != scan_rise_ns)) begin
          clock_failed[phy] = 1'b1;
          fail($sformatf("phy %0d: buffer write clock did not rise with scan_clk at %0.1f ns in test mode",
                         phy, scan_rise_ns));
        end
  end

  always @(negedge scan_clk) begin
    #1.0;
    if (clock_checks)
      foreach (clock_failed[phy])
        if (!clock_failed[phy] && praia_tb_probe_pkg::write_clock_level[phy]) begin
          clock_failed[phy] = 1'b1;
          fail($sformatf("phy %0d: buffer write clock high after scan_clk fell at %0.1f ns in test mode",
                         phy, $realtime - 1.0));
        end
  end

  task automatic wait_running(logic [15:0] expected);
    logic [31:0] value;
    int guard;
    guard = 0;
    do begin
      tile_cycles(20);
      reg_read(REG_PHY_STATE, value);
      guard++;
    end while (value[15:0] != expected && guard < 20);
    if (value[15:0] != expected)
      fail($sformatf("PHY_STATE reads %08h, expected running bits %04h", value, expected));
  endtask

  task automatic test_capture();
    logic [31:0] value;
    int nonzero;
    int guard;

    // The raw and receive sides of the phys are cleared first by a run and a
    // stop in functional mode.
    reset_functional();
    phy_rx_lock = 16'hFFFF;
    reg_write(REG_RUN, 32'h0000_FFFF);
    wait_running(16'hFFFF);
    reg_write(REG_RUN, 32'h0000_0000);
    wait_running(16'h0000);

    // every clock stops low before test mode switches the multiplexers
    core_running = 0;
    hclk_running = 0;
    rx_running = 0;
    #20.0;
    test_mode = 1'b1;
    #10.0;
    scan_running = 1;
    clock_checks = 1;

    // with the phys stopped, each event queue fills and drops the last 9 RRDYs
    foreach (rx_words[phy])
      repeat (EVENT_DEPTH + 9)
        rx_words[phy].push_back(primitive_word(PRIM_RRDY));
    tile_cycles(60);
    if (rrdys_given.sum() != 0)
      fail("RRDYs given while every phy was stopped");

    // A phy's core side signals its first dropped RRDY in the cycle in which it
    // gives its first RRDY. The clock stops there, one partition at a time,
    // and a reset applied with it stopped must clear that signal, so nothing
    // is counted. The last reset is released with router ACK events on the
    // pins, which every phy must take from the first edge.
    for (int quad = 0; quad < 4; quad++) begin
      // a core reset in test mode clears the receive sides too, so the queues
      // of each later partition are filled again
      if (quad > 0) begin
        for (int phy = 4 * quad; phy < 4 * quad + 4; phy++)
          repeat (EVENT_DEPTH + 9)
            rx_words[phy].push_back(primitive_word(PRIM_RRDY));
        tile_cycles(60);
      end

      reg_write(REG_RUN, 32'hF << (4 * quad));
      stop_phys = 16'hF << (4 * quad);
      for (guard = 0; guard < 400 && scan_running; guard++)
        #(SCAN_PERIOD_NS);
      if (scan_running) begin
        fail($sformatf("partition %0d: no RRDY given on every phy after RUN was set in test mode", quad));
        stop_phys = '0;
      end

      #5.0;
      core_rst_n = 1'b0;
      #10.0;
      core_rst_n = 1'b1;
      if (quad == 3)
        rtr_tx_event = {16{EVENT_ACK}};
      #5.0;
      scan_running = 1;
      repeat (ACK_CYCLES)
        @(posedge scan_clk);
      @(negedge scan_clk);
      rtr_tx_event = '0;
      tile_cycles(SWEEP_WAIT_CYCLES);

      nonzero = 0;
      for (int phy = 4 * quad; phy < 4 * quad + 4; phy++)
        for (int counter = 0; counter < 16; counter++) begin
          reg_read(counter_address(phy, counter), value);
          if (value != 0) begin
            nonzero++;
            if (nonzero <= 4)
              fail($sformatf("phy %0d: ERR_COUNT %0d reads %0d after a reset in test mode, expected 0",
                             phy, counter, value));
          end
        end
    end
    clock_checks = 0;

    // the ACKs taken at the release go out once the phys run
    reg_write(REG_RUN, 32'h0000_FFFF);
    tile_cycles(40);
    foreach (acks_sent[phy])
      if (acks_sent[phy] != ACK_CYCLES)
        fail($sformatf("phy %0d: %0d ACKs sent for %0d given in the first cycles after a reset in test mode",
                       phy, acks_sent[phy], ACK_CYCLES));
  endtask

  // The recovered clocks of the link run are 25% fast, so that RRDYs outrun
  // the core's reads of the event queue, and invalid dwords can cross two to
  // a core cycle.
  int invalid_sent[16];
  int rrdys_sent[16];
  int frame_sent[16];

  function automatic void queue_transmit(int phy);
    logic [15:0] lfsr;
    word_t word;
    string name;
    bit in_frame;
    lfsr = SCRAMBLER_SEED;
    in_frame = 0;
    for (int i = 0; i < 22; i++) begin
      case (i)
        2: begin word = primitive_word(PRIM_SOAF); name = "SOAF"; end
        9: begin word = primitive_word(PRIM_EOAF); name = "EOAF"; end
        13: begin word = primitive_word(PRIM_SOF); name = "SOF"; end
        18: begin word = primitive_word(PRIM_EOF); name = "EOF"; end
        default: begin
          word = data_word({8'h5A, 8'(phy), 8'(i), 8'(37 * i + phy)});
          name = in_frame ? "content" : (i > 9 && i < 13 ? "idle dword after EOAF" : "idle dword");
        end
      endcase
      tx_words[phy].push_back(word);
      if (word.k != 0) begin
        in_frame = word.data[15:8] == PRIM_SOF || word.data[15:8] == PRIM_SOAF;
        lfsr = SCRAMBLER_SEED;
      end else if (in_frame) begin
        word.data = word.data ^ praia_model_pkg::scramble_key(lfsr);
        lfsr = praia_model_pkg::scramble_advance(lfsr);
      end
      if (word.k == 0 && word.data == IDLE_DWORD)
        fail($sformatf("phy %0d: transmit dword %0d would read as idle fill", phy, i));
      tx_expected[phy].push_back(word);
      tx_names[phy].push_back(name);
    end
  endfunction

  task automatic wait_rx_sent(int extra);
    for (int guard = 0; guard < 2000 && !rx_idle(); guard++)
      tile_cycles(1);
    tile_cycles(extra);
  endtask

  task automatic check_count(int phy, int counter, string name, int expected);
    logic [31:0] value;
    reg_read(counter_address(phy, counter), value);
    if (expected <= 0)
      fail($sformatf("phy %0d: no %s", phy, name));
    else if (value != 32'(expected))
      fail($sformatf("phy %0d: ERR_COUNT %0d reads %0d, expected %0d %s", phy, counter, value, expected, name));
  endtask

  task automatic test_link();
    logic [31:0] value;
    int guard;

    rx_period_ns = core_period_ns / 1.25;
    reset_functional();

    phy_rx_lock = 16'hFFFF;
    reg_write(REG_RUN, 32'h0000_FFFF);
    wait_running(16'hFFFF);
    credit_on = 16'hFFFF;

    // address frame and data frame from the router, with idle dwords around them
    foreach (tx_words[phy])
      queue_transmit(phy);

    // bursts of invalid dwords
    foreach (rx_words[phy]) begin
      invalid_sent[phy] = 5 + phy;
      for (int i = 0; i < invalid_sent[phy]; i++)
        rx_words[phy].push_back(invalid_word({8'(i), 8'(phy), 8'h00, K28_5}));
    end
    wait_rx_sent(20);

    // back-to-back RRDYs
    foreach (rx_words[phy]) begin
      rrdys_sent[phy] = 40 + 3 * phy;
      for (int i = 0; i < rrdys_sent[phy]; i++)
        rx_words[phy].push_back(primitive_word(PRIM_RRDY));
    end
    wait_rx_sent(40);

    // A frame longer than the buffer, with credit withheld. Its tail comes
    // with two ALIGNs after each dword, so that the core side sees the
    // dropped ones one at a time.
    credit_on = '0;
    tile_cycles(20);
    foreach (rx_words[phy]) begin
      frame_sent[phy] = FRAME_DWORDS + phy + SPACED_DWORDS + 2;
      rx_words[phy].push_back(primitive_word(PRIM_SOF));
      for (int i = 0; i < frame_sent[phy] - 2; i++) begin
        rx_words[phy].push_back(data_word({8'hC3, 8'(phy), 16'(i)}));
        if (i >= FRAME_DWORDS + phy)
          repeat (2)
            rx_words[phy].push_back(primitive_word(PRIM_ALIGN));
      end
    end
    wait_rx_sent(20);
    credit_on = 16'hFFFF;
    tile_cycles(300);
    foreach (rx_words[phy])
      rx_words[phy].push_back(primitive_word(PRIM_EOF));
    guard = 0;
    while (guard < 400 && frames_closed.sum() != 16) begin
      tile_cycles(1);
      guard++;
    end

    // lock falls on a clean clock, then the clock stops
    tile_cycles(40);
    phy_rx_lock = '0;
    tile_cycles(10);
    rx_running = 0;
    tile_cycles(COUNT_WAIT_CYCLES);

    // counts of each kind of receive error
    for (int phy = 0; phy < 16; phy++) begin
      if (frames_closed[phy] != 1)
        fail($sformatf("phy %0d: the long frame was not delivered to its EOF", phy));
      if (other_events[phy] != 0)
        fail($sformatf("phy %0d: %0d events other than RRDY given", phy, other_events[phy]));
      check_count(phy, ERR_INVALID_DWORD, "invalid dwords", invalid_sent[phy]);
      check_count(phy, ERR_OVERFLOW, "dwords dropped by the buffer", frame_sent[phy] - frame_delivered[phy]);
      check_count(phy, ERR_EVENT_OVERFLOW, "RRDYs dropped by the event queue", rrdys_sent[phy] - rrdys_given[phy]);
      $display("phy %0d: %0d invalid dwords, %0d dwords and %0d RRDYs dropped", phy, invalid_sent[phy],
               frame_sent[phy] - frame_delivered[phy], rrdys_sent[phy] - rrdys_given[phy]);
    end

    // every dword given on the transmit link went out
    foreach (tx_checked[phy])
      if (tx_checked[phy] != tx_expected[phy].size())
        fail($sformatf("phy %0d: %0d of %0d dwords given were transmitted", phy, tx_checked[phy],
                       tx_expected[phy].size()));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "link";
    case (test_name)
      "capture": test_capture();
      "link": test_link();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0.1f us simulated, %0d failures", test_name, $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
