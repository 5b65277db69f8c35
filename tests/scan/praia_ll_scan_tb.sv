`timescale 1ns / 1ps

module tb;

  logic scan_clk;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  scan_shift_check #(.CHAINS(36)) check (
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the functional clocks keep running off the scan clock's rate, so a flop
  // that shift mode leaves on core_clk, hclk or a recovered clock loses its pattern
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] phy_rx_clk = '0;

  always #3.333 core_clk = ~core_clk;
  always #5.1 hclk = ~hclk;

  for (genvar phy = 0; phy < 16; phy++) begin : g_rx_clock
    initial begin
      #(0.61ns * phy);
      forever #(3.4ns + 0.29ns * phy) phy_rx_clk[phy] = ~phy_rx_clk[phy];
    end
  end

  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_clk(scan_clk),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(),
    .ahb_hresp(),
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
    .rtr_tx_credit(),
    .opn_req_valid(),
    .opn_req_phy(),
    .opn_req_kind(),
    .opn_req_addr(),
    .opn_req_rate(),
    .opn_req_proto(),
    .opn_req_tag(),
    .opn_rsp_valid(1'b0),
    .opn_rsp_phy('0),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason('0)
  );

endmodule
