`timescale 1ns / 1ps

module tb;

  localparam realtime CORE_PERIOD = 6.666ns;
  localparam realtime HCLK_PERIOD = 10.0ns;
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int LOCK_CYCLE = 100;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] phy_rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [15:0] phy_rx_lock = '0;
  logic checking = 1'b0;

  logic irq;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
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

  xprop_monitor monitor ();

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // each recovered clock gets its own phase and a slightly different period
  for (genvar phy = 0; phy < 16; phy++) begin : g_rx_clock
    initial begin
      #(0.37ns * phy);
      forever #(CORE_PERIOD / 2 + 0.0003ns * phy) phy_rx_clk[phy] = ~phy_rx_clk[phy];
    end
  end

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
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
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

  // resets at their minimum length, released on their own clock edges
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // lock rises once the window is running, a phy every four cycles
  initial begin
    wait (core_rst_n && hresetn);
    repeat (SETTLE_CYCLES + LOCK_CYCLE) @(posedge core_clk);
    for (int phy = 0; phy < 16; phy++) begin
      phy_rx_lock[phy] <= 1'b1;
      repeat (4) @(posedge core_clk);
    end
  end

  // outputs are sampled half a cycle after the edge that launched them
  always @(negedge core_clk)
    if (checking) begin
      monitor.watch("phy_tx_valid", phy_tx_valid, 16);
      monitor.watch("phy_enable", phy_enable, 16);
      monitor.watch("rtr_rx_valid", rtr_rx_valid, 16);
      monitor.watch("rtr_rx_event", rtr_rx_event, 32);
      monitor.watch("rtr_rx_backlog", rtr_rx_backlog, 16);
      monitor.watch("rtr_tx_credit", rtr_tx_credit, 16);
      monitor.watch("opn_req_valid", opn_req_valid, 1);
      monitor.watch_qualified("opn_req (valid)", opn_req_valid,
                              {opn_req_phy, opn_req_kind, opn_req_addr, opn_req_rate, opn_req_proto, opn_req_tag}, 94);
      for (int phy = 0; phy < 16; phy++) begin
        monitor.watch_qualified("phy_tx_data, k (valid)", phy_tx_valid[phy],
                                {phy_tx_data[32*phy+:32], phy_tx_k[4*phy+:4]}, 36);
        monitor.watch_qualified("rtr_rx_data, k (valid)", rtr_rx_valid[phy],
                                {rtr_rx_data[32*phy+:32], rtr_rx_k[phy]}, 33);
      end
    end

  always @(negedge hclk)
    if (checking) begin
      monitor.watch("ahb_hreadyout", ahb_hreadyout, 1);
      monitor.watch("ahb_hresp", ahb_hresp, 1);
      monitor.watch("irq", irq, 1);
    end

  initial begin
    wait (core_rst_n && hresetn);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (monitor.report() == 0)
      $display("xprop passed: %0d core cycles from %.3f ns", CHECK_CYCLES, $realtime - CHECK_CYCLES * CORE_PERIOD);
    $finish;
  end

endmodule
