`timescale 1ns / 1ps

module tb;

  logic core_clk;
  logic [3:0] phy_rx_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift_check #(.CHAINS(8)) check (
    .scan_clk(core_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the rx clocks run off the scan clock's rate, so a flop left on one of them loses its chain's pattern
  initial phy_rx_clk = '0;
  always #7.1 phy_rx_clk[0] = ~phy_rx_clk[0];
  always #8.3 phy_rx_clk[1] = ~phy_rx_clk[1];
  always #9.7 phy_rx_clk[2] = ~phy_rx_clk[2];
  always #11.9 phy_rx_clk[3] = ~phy_rx_clk[3];

  praia_quad dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_id(2'd0),
    .ring_east_in('0),
    .ring_east_out(),
    .ring_west_in('0),
    .ring_west_out(),
    .phy_rx_clk_0(phy_rx_clk[0]),
    .phy_rx_clk_1(phy_rx_clk[1]),
    .phy_rx_clk_2(phy_rx_clk[2]),
    .phy_rx_clk_3(phy_rx_clk[3]),
    .phy_rx_lock('0),
    .phy_rx_data('0),
    .phy_rx_k('0),
    .phy_tx_data(),
    .phy_tx_k(),
    .phy_tx_valid(),
    .phy_enable(),
    .rtr_rx_data(),
    .rtr_rx_k(),
    .rtr_rx_valid(),
    .rtr_rx_event(),
    .rtr_rx_backlog(),
    .rtr_rx_credit('0),
    .rtr_tx_data('0),
    .rtr_tx_k('0),
    .rtr_tx_valid('0),
    .rtr_tx_event('0),
    .rtr_tx_credit()
  );

endmodule
