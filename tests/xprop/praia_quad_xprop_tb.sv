`timescale 1ns / 1ps

module tb;

  localparam realtime CORE_PERIOD = 6.666ns;
  localparam int RESET_CYCLES = 3;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int LOCK_CYCLE = 100;
  localparam int START_CYCLE = 8;

  logic core_clk = 1'b0;
  logic [3:0] phy_rx_clk = '0;
  logic core_rst_n = 1'b0;
  logic [3:0] phy_rx_lock = '0;
  logic checking = 1'b0;
  int cycle = 0;

  logic [42:0] ring_east_in;
  logic [42:0] ring_west_in;
  logic [42:0] ring_east_out;
  logic [42:0] ring_west_out;
  logic [7:0] scan_out;
  logic [127:0] phy_tx_data;
  logic [15:0] phy_tx_k;
  logic [3:0] phy_tx_valid;
  logic [3:0] phy_enable;
  logic [127:0] rtr_rx_data;
  logic [3:0] rtr_rx_k;
  logic [3:0] rtr_rx_valid;
  logic [7:0] rtr_rx_event;
  logic [3:0] rtr_rx_backlog;
  logic [3:0] rtr_tx_credit;

  xprop_monitor monitor ();

  // clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  for (genvar phy = 0; phy < 4; phy++) begin : g_rx_clock
    initial begin
      #(0.37ns * phy);
      forever #(CORE_PERIOD / 2 + 0.0003ns * phy) phy_rx_clk[phy] = ~phy_rx_clk[phy];
    end
  end

  praia_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .quad_id(2'd0),
    .ring_east_in(ring_east_in),
    .ring_east_out(ring_east_out),
    .ring_west_in(ring_west_in),
    .ring_west_out(ring_west_out),
    .phy_rx_clk_0(phy_rx_clk[0]),
    .phy_rx_clk_1(phy_rx_clk[1]),
    .phy_rx_clk_2(phy_rx_clk[2]),
    .phy_rx_clk_3(phy_rx_clk[3]),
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
    .rtr_tx_credit(rtr_tx_credit)
  );

  // reset at its minimum length, released on a clock edge
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
  end

  // the ring as the top and the east column leave it: empty slots with their owners in turn, and
  // the two START messages after reset
  always @(posedge core_clk)
    if (!core_rst_n)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  always @(posedge core_clk) begin
    ring_east_in <= {1'b0, 2'(cycle), 4'h0, 4'h0, 32'h0};
    ring_west_in <= {1'b0, 2'(cycle + 2), 4'h0, 4'h0, 32'h0};
    if (core_rst_n && (cycle == START_CYCLE || cycle == START_CYCLE + 4))
      ring_east_in <= {1'b1, 2'(cycle), 4'h1, 4'h0, 32'h1};
  end

  // lock rises once the window is running, a phy every four cycles
  initial begin
    wait (core_rst_n);
    repeat (SETTLE_CYCLES + LOCK_CYCLE) @(posedge core_clk);
    for (int phy = 0; phy < 4; phy++) begin
      phy_rx_lock[phy] <= 1'b1;
      repeat (4) @(posedge core_clk);
    end
  end

  always @(negedge core_clk)
    if (checking) begin
      monitor.watch("phy_tx_valid", phy_tx_valid, 4);
      monitor.watch("phy_enable", phy_enable, 4);
      monitor.watch("rtr_rx_valid", rtr_rx_valid, 4);
      monitor.watch("rtr_rx_event", rtr_rx_event, 8);
      monitor.watch("rtr_rx_backlog", rtr_rx_backlog, 4);
      monitor.watch("rtr_tx_credit", rtr_tx_credit, 4);
      monitor.watch("ring_east_out valid", ring_east_out[42], 1);
      monitor.watch("ring_east_out owner", ring_east_out[41:40], 2);
      monitor.watch("ring_west_out valid", ring_west_out[42], 1);
      monitor.watch("ring_west_out owner", ring_west_out[41:40], 2);
      monitor.watch_qualified("ring_east_out (valid)", ring_east_out[42], ring_east_out[39:0], 40);
      monitor.watch_qualified("ring_west_out (valid)", ring_west_out[42], ring_west_out[39:0], 40);
      for (int phy = 0; phy < 4; phy++) begin
        monitor.watch_qualified("phy_tx_data, k (valid)", phy_tx_valid[phy],
                                {phy_tx_data[32*phy+:32], phy_tx_k[4*phy+:4]}, 36);
        monitor.watch_qualified("rtr_rx_data, k (valid)", rtr_rx_valid[phy],
                                {rtr_rx_data[32*phy+:32], rtr_rx_k[phy]}, 33);
      end
    end

  initial begin
    wait (core_rst_n);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    if (monitor.report() == 0)
      $display("xprop passed: %0d core cycles from %.3f ns", CHECK_CYCLES, $realtime - CHECK_CYCLES * CORE_PERIOD);
    $finish;
  end

endmodule
