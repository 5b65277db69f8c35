`timescale 1ns / 1ps

module praia_regs_tb;

  localparam real HCLK_PERIOD_NS = 10.0;
  localparam int SWEEP_WAIT_CYCLES = 300;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h004;
  localparam logic [11:0] ADDR_STOP_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5052_4C4C;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam logic [11:0] ADDR_RESET_PROBE = ADDR_STOP_COUNT + 12'h0C;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CORE_READY_WAIT_CYCLES = 16;
  localparam real RESET_LEADS_NS [2] = '{0.3, 4.7};
  localparam real SHORTEST_RESET_CYCLES = 3.0;
  localparam real RESET_STEP_NS = 0.25;
  localparam real ALIVE_SKEWS_NS [2] = '{5.0, 6.0};
  localparam int SKEWED_FIRST_CYCLE = 1;
  localparam int SKEWED_LAST_CYCLE = 4;

  real core_period_ns = 6.666;
  int failures = 0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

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
  logic [15:0] rtr_tx_credit;
  logic opn_req_valid;
  logic [3:0] opn_req_phy;
  logic [1:0] opn_req_kind;
  logic [63:0] opn_req_addr;
  logic [3:0] opn_req_rate;
  logic [3:0] opn_req_proto;
  logic [15:0] opn_req_tag;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 6.666;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  // a single slave, so HREADY is its own HREADYOUT
  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(1'b0),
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
    .phy_rx_clk_0(1'b0),
    .phy_rx_clk_1(1'b0),
    .phy_rx_clk_2(1'b0),
    .phy_rx_clk_3(1'b0),
    .phy_rx_clk_4(1'b0),
    .phy_rx_clk_5(1'b0),
    .phy_rx_clk_6(1'b0),
    .phy_rx_clk_7(1'b0),
    .phy_rx_clk_8(1'b0),
    .phy_rx_clk_9(1'b0),
    .phy_rx_clk_10(1'b0),
    .phy_rx_clk_11(1'b0),
    .phy_rx_clk_12(1'b0),
    .phy_rx_clk_13(1'b0),
    .phy_rx_clk_14(1'b0),
    .phy_rx_clk_15(1'b0),
    .phy_rx_lock(16'h0),
    .phy_rx_data('0),
    .phy_rx_k('0),
    .phy_tx_data(phy_tx_data),
    .phy_tx_k(phy_tx_k),
    .phy_tx_valid(phy_tx_valid),
    .phy_enable(phy_enable),
    .rtr_rx_data(rtr_rx_data),
    .rtr_rx_k(rtr_rx_k),
    .rtr_rx_valid(rtr_rx_valid),
    .rtr_rx_event(rtr_rx_event),
    .rtr_rx_backlog(rtr_rx_backlog),
    .rtr_rx_credit('0),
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

  function automatic void fail(string reason);
    failures++;
    $error("BENCH FAIL %s", reason);
  endfunction

  // ahb master
  typedef struct {
    logic [31:0] rdata;
    bit error;
    int cycles;
    int error_cycles;
    bit held;
  } response_t;

  // Transfers are never pipelined. Inputs change 1 ns after a rising edge and
  // outputs are read at the falling edge. held is cleared if HRDATA leaves
  // hold_value in any cycle of the data phase.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, input logic [31:0] hold_value,
                              output response_t response);
    bit ready;
    bit first_error;
    response.rdata = '0;
    response.error = 0;
    response.cycles = 0;
    response.error_cycles = 0;
    response.held = 1;
    first_error = 0;

    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge hclk);
    if (!ahb_hreadyout)
      fail($sformatf("address phase of %03h with HREADYOUT low", address));

    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : ~wdata;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      response.cycles++;
      if (ahb_hresp)
        response.error_cycles++;
      if (ahb_hrdata !== hold_value)
        response.held = 0;
      if (ahb_hresp && ready && !first_error)
        fail($sformatf("ERROR at %03h without its first cycle", address));
      if (!ahb_hresp && first_error)
        fail($sformatf("ERROR at %03h not held for two cycles", address));
      first_error = ahb_hresp && !ready;
      response.error = ahb_hresp;
      response.rdata = ahb_hrdata;
      if (response.cycles > 200) begin
        fail($sformatf("transfer at %03h never completed", address));
        ready = 1;
      end
      @(posedge hclk);
      #1;
    end while (!ready);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    response_t response;
    ahb_transfer(1, address, 3'd2, value, '0, response);
    if (response.error)
      fail($sformatf("write of %03h got ERROR", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected);
    response_t response;
    ahb_transfer(0, address, 3'd2, '0, '0, response);
    if (response.error)
      fail($sformatf("read of %03h got ERROR", address));
    else if (response.rdata !== expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, response.rdata, expected));
  endtask

  // The slave loads HRDATA only for an OKAY read, so an ERROR response keeps
  // the data of the previous read on the bus in both of its cycles.
  task automatic bad_read_holds(logic [11:0] address, logic [2:0] size, logic [31:0] held_value);
    response_t response;
    ahb_transfer(0, address, size, '0, held_value, response);
    if (!response.error)
      fail($sformatf("read of %03h with size %0d got OKAY", address, size));
    if (response.error_cycles != 2)
      fail($sformatf("ERROR response at %03h took %0d cycles", address, response.error_cycles));
    if (!response.held)
      fail($sformatf("HRDATA left %08h during the ERROR response at %03h (size %0d)",
                     held_value, address, size));
  endtask

  function automatic logic [31:0] stop_value(int phy, bit pass);
    logic [31:0] value;
    value = {4'(phy), 4'(15 - phy), 8'(37 * phy + 11), 16'hC35A ^ 16'(phy * 16'h0911)};
    return pass ? ~value : value;
  endfunction

  // A core reset falls lead_ns before the end of data phase cycle `cycle` of a
  // core-register access, and is held for CORE_RESET_CYCLES core cycles.
  task automatic core_reset_in_access(bit write, int cycle, real lead_ns, logic [31:0] stored,
                                      output response_t response);
    fork
      ahb_transfer(write, ADDR_RESET_PROBE, 3'd2, ~stored, '0, response);
      begin
        repeat (cycle + 2)
          @(posedge hclk);
        #(HCLK_PERIOD_NS - lead_ns);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES)
          @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset_accesses();
    response_t response;
    int length [2];
    logic [31:0] stored;

    for (int write = 0; write < 2; write++) begin
      reg_write(ADDR_RESET_PROBE, 32'h0F1E_2D3C);
      ahb_transfer(write[0], ADDR_RESET_PROBE, 3'd2, 32'h0F1E_2D3C, '0, response);
      length[write] = response.cycles;
    end

    for (int write = 0; write < 2; write++) begin
      for (int cycle = 0; cycle < length[write]; cycle++) begin
        foreach (RESET_LEADS_NS[lead]) begin
          stored = {8'(cycle), 8'(lead), 16'hA55A ^ 16'(write)};
          reg_write(ADDR_RESET_PROBE, stored);
          core_reset_in_access(write[0], cycle, RESET_LEADS_NS[lead], stored, response);
          if (!response.error && !write && response.rdata !== stored)
            fail($sformatf("read with a core reset in cycle %0d (%.1f ns before its end) returned %08h, held %08h",
                           cycle, RESET_LEADS_NS[lead], response.rdata, stored));

          // the next access is served while the core is still in reset or just out of it
          reg_expect(ADDR_VERSION, VERSION_VALUE);
          repeat (CORE_READY_WAIT_CYCLES)
            @(posedge hclk);
          reg_expect(ADDR_RESET_PROBE, 32'h0);
          reg_write(ADDR_RESET_PROBE, ~stored);
          reg_expect(ADDR_RESET_PROBE, ~stored);
        end
      end
    end
  endtask

`ifdef REGS_LATE_ALIVE
  // The shortest core reset, falling offset_ns into data phase cycle `cycle`
  // of a write. The hclk side's alive synchronizer sees it skew_ns late, as
  // the one-cycle bound on the wire of core_rst_n allows. Its output is forced
  // rather than its reset, which is one net with the other synchronizers'.
  // The force names a register inside the tile, so these cases are built only
  // against the RTL, with REGS_LATE_ALIVE defined.
  task automatic core_reset_skewed(int cycle, real offset_ns, real skew_ns, logic [31:0] value,
                                   output response_t response);
    fork
      ahb_transfer(1, ADDR_RESET_PROBE, 3'd2, value, '0, response);
      begin
        repeat (cycle + 2)
          @(posedge hclk);
        #(offset_ns);
        force dut.u_ahb_regs.core_released_h = 1'b1;
        core_rst_n = 1'b0;
        #(skew_ns);
        force dut.u_ahb_regs.core_released_h = 1'b0;
        #(SHORTEST_RESET_CYCLES * core_period_ns - skew_ns);
        core_rst_n = 1'b1;
        #(skew_ns);
        repeat (2)
          @(posedge hclk);
        #1;
        release dut.u_ahb_regs.core_released_h;
      end
    join
  endtask

  // A write done before the reset is cleared by it, so the register reads 0
  // whatever the response.
  task automatic core_reset_skewed_writes();
    response_t response;
    response_t readback;
    logic [31:0] value;

    foreach (ALIVE_SKEWS_NS[skew]) begin
      for (int cycle = SKEWED_FIRST_CYCLE; cycle <= SKEWED_LAST_CYCLE; cycle++) begin
        for (real offset_ns = 0.0; offset_ns < HCLK_PERIOD_NS; offset_ns += RESET_STEP_NS) begin
          value = {8'(cycle), 8'($rtoi(offset_ns / RESET_STEP_NS)), 8'(skew), 8'h5A};
          core_reset_skewed(cycle, offset_ns, ALIVE_SKEWS_NS[skew], value, response);

          reg_expect(ADDR_VERSION, VERSION_VALUE);
          repeat (CORE_READY_WAIT_CYCLES)
            @(posedge hclk);
          ahb_transfer(0, ADDR_RESET_PROBE, 3'd2, '0, '0, readback);
          if (readback.error || readback.rdata !== 32'h0)
            fail($sformatf("write ending %s, core reset %.2f ns into cycle %0d, alive %.1f ns late: %03h reads %08h%s",
                           response.error ? "ERROR" : "OKAY", offset_ns, cycle, ALIVE_SKEWS_NS[skew],
                           ADDR_RESET_PROBE, readback.rdata, readback.error ? " with ERROR" : ""));
          reg_write(ADDR_RESET_PROBE, ~value);
          reg_expect(ADDR_RESET_PROBE, ~value);
        end
      end
    end
  endtask
`endif

  // watchdog
  initial begin
    #400us;
    fail("watchdog: run did not finish");
    $finish;
  end

  initial begin
    // resets
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;

    // error counter sweep
    repeat (SWEEP_WAIT_CYCLES) @(posedge core_clk);

    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_VERSION, VERSION_VALUE);

    // stop counts: reset value, then a distinct value in every row
    for (int phy = 0; phy < 16; phy++)
      reg_expect(ADDR_STOP_COUNT + 12'(4 * phy), 32'h0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 16; step++) begin
        int phy;
        phy = pass == 0 ? step : 15 - step;
        reg_write(ADDR_STOP_COUNT + 12'(4 * phy), stop_value(phy, pass[0]));
      end
      for (int phy = 0; phy < 16; phy++)
        reg_expect(ADDR_STOP_COUNT + 12'(4 * phy), stop_value(phy, pass[0]));
    end

    // hrdata through error responses
    reg_expect(ADDR_VERSION, VERSION_VALUE);
    bad_read_holds(ADDR_ID, 3'd0, VERSION_VALUE);
    bad_read_holds(ADDR_ID + 12'h2, 3'd2, VERSION_VALUE);
    reg_expect(ADDR_ID, ID_VALUE);
    bad_read_holds(ADDR_VERSION, 3'd1, ID_VALUE);
    reg_expect(ADDR_STOP_COUNT + 12'h14, stop_value(5, 1));
    bad_read_holds(ADDR_ID, 3'd3, stop_value(5, 1));
    bad_read_holds(ADDR_VERSION + 12'h1, 3'd0, stop_value(5, 1));
    reg_expect(ADDR_VERSION, VERSION_VALUE);

    // core reset in every cycle of a core-register read and write
    core_reset_accesses();

    // shortest core reset in a write's wait states, alive synchronizer late
`ifdef REGS_LATE_ALIVE
    core_reset_skewed_writes();
    $display("late alive: %0d writes with the shortest core reset checked", 2 * (SKEWED_LAST_CYCLE - SKEWED_FIRST_CYCLE + 1) * $rtoi(HCLK_PERIOD_NS / RESET_STEP_NS));
`else
    $display("late alive: not run, REGS_LATE_ALIVE is not defined");
`endif

    $display("run regs: %0.1f us simulated, %0d failures", $realtime / 1000.0, failures);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
