module praia_ll
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic hclk,
  input logic hresetn,
  input logic scan_clk,
  input logic scan_en,
  input logic test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out,
  output logic irq,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  input logic phy_rx_clk_0,
  input logic phy_rx_clk_1,
  input logic phy_rx_clk_2,
  input logic phy_rx_clk_3,
  input logic phy_rx_clk_4,
  input logic phy_rx_clk_5,
  input logic phy_rx_clk_6,
  input logic phy_rx_clk_7,
  input logic phy_rx_clk_8,
  input logic phy_rx_clk_9,
  input logic phy_rx_clk_10,
  input logic phy_rx_clk_11,
  input logic phy_rx_clk_12,
  input logic phy_rx_clk_13,
  input logic phy_rx_clk_14,
  input logic phy_rx_clk_15,
  input logic [15:0] phy_rx_lock,
  input logic [511:0] phy_rx_data,
  input logic [63:0] phy_rx_k,
  output logic [511:0] phy_tx_data,
  output logic [63:0] phy_tx_k,
  output logic [15:0] phy_tx_valid,
  output logic [15:0] phy_enable,

  output logic [511:0] rtr_rx_data,
  output logic [15:0] rtr_rx_k,
  output logic [15:0] rtr_rx_valid,
  output logic [31:0] rtr_rx_event,
  output logic [15:0] rtr_rx_backlog,
  input logic [15:0] rtr_rx_credit,
  input logic [511:0] rtr_tx_data,
  input logic [15:0] rtr_tx_k,
  input logic [15:0] rtr_tx_valid,
  input logic [31:0] rtr_tx_event,
  output logic [15:0] rtr_tx_credit,

  output logic opn_req_valid,
  output logic [3:0] opn_req_phy,
  output logic [1:0] opn_req_kind,
  output logic [63:0] opn_req_addr,
  output logic [3:0] opn_req_rate,
  output logic [3:0] opn_req_proto,
  output logic [15:0] opn_req_tag,
  input logic opn_rsp_valid,
  input logic [3:0] opn_rsp_phy,
  input logic opn_rsp_accept,
  input logic [3:0] opn_rsp_reason
);

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  // clock roots
  logic core_tree;
  logic hclk_tree;

  praia_clock_mux u_core_clock_mux (
    .clk_0(core_clk),
    .clk_1(scan_clk),
    .select(test_mode),
    .clk_out(core_tree)
  );

  praia_clock_mux u_hclk_mux (
    .clk_0(hclk),
    .clk_1(core_tree),
    .select(test_mode),
    .clk_out(hclk_tree)
  );

  // resets
  logic rst_n;
  logic hrst_n;

  // The bus releases hresetn on an hclk edge, as AHB-Lite requires, so the
  // slave takes it without a synchronizer and serves the first cycle after it.
  assign hrst_n = hresetn;

  // register bus
  logic reg_req;
  logic [11:2] reg_addr;
  logic reg_write;
  logic [31:0] reg_wdata;
  logic seq_done;
  logic [31:0] seq_rdata;
  logic head_done;
  logic [31:0] head_rdata;
  logic counter_done;
  logic [31:0] counter_rdata;
  logic irq_level;

  praia_ahb_regs u_ahb_regs (
    .hclk(hclk_tree),
    .hrst_n(hrst_n),
    .core_clk(core_tree),
    .core_rst_n(rst_n),
    .core_pin_rst_n(core_rst_n),
    .scan_en(scan_en),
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
    .irq(irq),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_done(seq_done || head_done || counter_done),
    .reg_rdata(seq_rdata | head_rdata | counter_rdata),
    .irq_level(irq_level)
  );

  // sequencer, with the top's core reset synchronizer
  logic clear_done;
  logic msg_valid;
  logic [3:0] msg_kind;
  logic [3:0] msg_phy;
  logic [31:0] msg_data;
  logic msg_ready;
  logic word_valid;
  logic [3:0] word_kind;
  logic [3:0] word_phy;
  logic [31:0] word_data;
  logic status_valid;

  praia_restart_seq u_restart_seq (
    .core_clk(core_tree),
    .core_pin_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .clear_done(clear_done),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_done(seq_done),
    .reg_rdata(seq_rdata),
    .status_valid(status_valid),
    .status_phy(word_phy),
    .status_data(word_data[6:0]),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_phy(msg_phy),
    .msg_data(msg_data),
    .msg_ready(msg_ready),
    .irq_level(irq_level)
  );

  // error counters
  logic increment_valid;
  logic [7:0] increment_addr;
  logic [ERR_AMOUNT_BITS-1:0] increment_amount;

  praia_err_counters u_err_counters (
    .core_clk(core_tree),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .increment_valid(increment_valid),
    .increment_addr(increment_addr),
    .increment_amount(increment_amount),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_done(counter_done),
    .reg_rdata(counter_rdata)
  );

  // OPEN bus
  logic rsp_valid;
  logic [3:0] rsp_phy;
  logic rsp_accept;
  logic [3:0] rsp_reason;
  logic rsp_stale;
  logic rsp_sequence;

  praia_open_arbiter u_open_arbiter (
    .core_clk(core_tree),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_phy(word_phy),
    .word_data(word_data),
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
    .opn_rsp_reason(opn_rsp_reason),
    .rsp_valid(rsp_valid),
    .rsp_phy(rsp_phy),
    .rsp_accept(rsp_accept),
    .rsp_reason(rsp_reason),
    .rsp_stale(rsp_stale),
    .rsp_sequence(rsp_sequence)
  );

  // control ring: east[q] enters partition q, west[q] leaves it
  logic [RING_BITS-1:0] east [5];
  logic [RING_BITS-1:0] west [5];

  praia_ring_head u_ring_head (
    .core_clk(core_tree),
    .rst_n(rst_n),
    .ring_east_out(east[0]),
    .ring_west_in(west[0]),
    .rsp_valid(rsp_valid),
    .rsp_phy(rsp_phy),
    .rsp_accept(rsp_accept),
    .rsp_reason(rsp_reason),
    .rsp_stale(rsp_stale),
    .rsp_sequence(rsp_sequence),
    .msg_valid(msg_valid),
    .msg_kind(msg_kind),
    .msg_phy(msg_phy),
    .msg_data(msg_data),
    .msg_ready(msg_ready),
    .reg_req(reg_req),
    .reg_addr(reg_addr),
    .reg_write(reg_write),
    .reg_done(head_done),
    .reg_rdata(head_rdata),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_phy(word_phy),
    .word_data(word_data),
    .status_valid(status_valid),
    .increment_valid(increment_valid),
    .increment_addr(increment_addr),
    .increment_amount(increment_amount)
  );

  praia_ring_turn u_ring_turn (
    .core_clk(core_tree),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .east_in(east[4]),
    .west_out(west[4])
  );

  // partitions
  logic [15:0] rx_clk;

  assign rx_clk = {phy_rx_clk_15, phy_rx_clk_14, phy_rx_clk_13, phy_rx_clk_12,
                   phy_rx_clk_11, phy_rx_clk_10, phy_rx_clk_9, phy_rx_clk_8,
                   phy_rx_clk_7, phy_rx_clk_6, phy_rx_clk_5, phy_rx_clk_4,
                   phy_rx_clk_3, phy_rx_clk_2, phy_rx_clk_1, phy_rx_clk_0};

  for (genvar q = 0; q < 4; q++) begin : g_quad
    praia_quad u_quad (
      .core_clk(core_tree),
      .core_rst_n(core_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[4 + 8*q +: 8]),
      .scan_out(scan_out[4 + 8*q +: 8]),
      .quad_id(2'(q)),
      .ring_east_in(east[q]),
      .ring_east_out(east[q+1]),
      .ring_west_in(west[q+1]),
      .ring_west_out(west[q]),
      .phy_rx_clk_0(rx_clk[4*q]),
      .phy_rx_clk_1(rx_clk[4*q + 1]),
      .phy_rx_clk_2(rx_clk[4*q + 2]),
      .phy_rx_clk_3(rx_clk[4*q + 3]),
      .phy_rx_lock(phy_rx_lock[4*q +: 4]),
      .phy_rx_data(phy_rx_data[128*q +: 128]),
      .phy_rx_k(phy_rx_k[16*q +: 16]),
      .phy_tx_data(phy_tx_data[128*q +: 128]),
      .phy_tx_k(phy_tx_k[16*q +: 16]),
      .phy_tx_valid(phy_tx_valid[4*q +: 4]),
      .phy_enable(phy_enable[4*q +: 4]),
      .rtr_rx_data(rtr_rx_data[128*q +: 128]),
      .rtr_rx_k(rtr_rx_k[4*q +: 4]),
      .rtr_rx_valid(rtr_rx_valid[4*q +: 4]),
      .rtr_rx_event(rtr_rx_event[8*q +: 8]),
      .rtr_rx_backlog(rtr_rx_backlog[4*q +: 4]),
      .rtr_rx_credit(rtr_rx_credit[4*q +: 4]),
      .rtr_tx_data(rtr_tx_data[128*q +: 128]),
      .rtr_tx_k(rtr_tx_k[4*q +: 4]),
      .rtr_tx_valid(rtr_tx_valid[4*q +: 4]),
      .rtr_tx_event(rtr_tx_event[8*q +: 8]),
      .rtr_tx_credit(rtr_tx_credit[4*q +: 4])
    );
  end

endmodule
