module praia_quad
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic test_mode,
  input logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input logic [7:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0] scan_out,
  input logic [1:0] quad_id,

  input logic [RING_BITS-1:0] ring_east_in,
  output logic [RING_BITS-1:0] ring_east_out,
  input logic [RING_BITS-1:0] ring_west_in,
  output logic [RING_BITS-1:0] ring_west_out,

  input logic phy_rx_clk_0,
  input logic phy_rx_clk_1,
  input logic phy_rx_clk_2,
  input logic phy_rx_clk_3,
  input logic [3:0] phy_rx_lock,
  input logic [127:0] phy_rx_data,
  input logic [15:0] phy_rx_k,
  output logic [127:0] phy_tx_data,
  output logic [15:0] phy_tx_k,
  output logic [3:0] phy_tx_valid,
  output logic [3:0] phy_enable,

  output logic [127:0] rtr_rx_data,
  output logic [3:0] rtr_rx_k,
  output logic [3:0] rtr_rx_valid,
  output logic [7:0] rtr_rx_event,
  output logic [3:0] rtr_rx_backlog,
  input logic [3:0] rtr_rx_credit,
  input logic [127:0] rtr_tx_data,
  input logic [3:0] rtr_tx_k,
  input logic [3:0] rtr_tx_valid,
  input logic [7:0] rtr_tx_event,
  output logic [3:0] rtr_tx_credit
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic rst_n;

  praia_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  logic [3:0] rx_clk;

  assign rx_clk = {phy_rx_clk_3, phy_rx_clk_2, phy_rx_clk_1, phy_rx_clk_0};

  logic link_start;
  logic [3:0] ctl_run;
  logic [3:0] ctl_restart;
  logic [3:0] ctl_rate_3g;
  logic [15:0] ctl_setpoint;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_accept;
  logic [15:0] rsp_reason;
  logic [3:0] rsp_sequence;
  logic [3:0] req_valid;
  logic [7:0] req_kind;
  logic [255:0] req_addr;
  logic [15:0] req_rate;
  logic [15:0] req_proto;
  logic [63:0] req_tag;
  logic [3:0] req_sequence;
  logic [3:0] req_ready;
  logic [3:0] sts_running;
  logic [3:0] sts_lock;
  logic [7:0] sts_conn_state;
  logic [3:0] sts_conn_3g;
  logic [35:0] sts_fill;
  logic [3:0] sts_stop_pulse;
  logic [63:0] err_event;

  for (genvar j = 0; j < 4; j++) begin : g_phy
    praia_phy u_phy (
      .core_clk(core_clk),
      .core_rst_n(rst_n),
      .test_mode(test_mode),
      .quad_id(quad_id),
      .scan_en(scan_en),
      .phy_rx_clk(rx_clk[j]),
      .phy_rx_lock(phy_rx_lock[j]),
      .phy_rx_data(phy_rx_data[32*j +: 32]),
      .phy_rx_k(phy_rx_k[4*j +: 4]),
      .phy_tx_data(phy_tx_data[32*j +: 32]),
      .phy_tx_k(phy_tx_k[4*j +: 4]),
      .phy_tx_valid(phy_tx_valid[j]),
      .phy_enable(phy_enable[j]),
      .rtr_rx_data(rtr_rx_data[32*j +: 32]),
      .rtr_rx_k(rtr_rx_k[j]),
      .rtr_rx_valid(rtr_rx_valid[j]),
      .rtr_rx_event(rtr_rx_event[2*j +: 2]),
      .rtr_rx_backlog(rtr_rx_backlog[j]),
      .rtr_rx_credit(rtr_rx_credit[j]),
      .rtr_tx_data(rtr_tx_data[32*j +: 32]),
      .rtr_tx_k(rtr_tx_k[j]),
      .rtr_tx_valid(rtr_tx_valid[j]),
      .rtr_tx_event(rtr_tx_event[2*j +: 2]),
      .rtr_tx_credit(rtr_tx_credit[j]),
      .ctl_run(ctl_run[j]),
      .ctl_restart(ctl_restart[j]),
      .ctl_rate_3g(ctl_rate_3g[j]),
      .ctl_setpoint(ctl_setpoint[4*j +: 4]),
      .ctl_link_start(link_start),
      .rsp_valid(rsp_valid[j]),
      .rsp_accept(rsp_accept[j]),
      .rsp_reason(rsp_reason[4*j +: 4]),
      .rsp_sequence(rsp_sequence[j]),
      .req_valid(req_valid[j]),
      .req_kind(req_kind[2*j +: 2]),
      .req_addr(req_addr[64*j +: 64]),
      .req_rate(req_rate[4*j +: 4]),
      .req_proto(req_proto[4*j +: 4]),
      .req_tag(req_tag[16*j +: 16]),
      .req_sequence(req_sequence[j]),
      .req_ready(req_ready[j]),
      .sts_running(sts_running[j]),
      .sts_lock(sts_lock[j]),
      .sts_conn_state(sts_conn_state[2*j +: 2]),
      .sts_conn_3g(sts_conn_3g[j]),
      .sts_fill(sts_fill[9*j +: 9]),
      .sts_stop_pulse(sts_stop_pulse[j]),
      .err_event(err_event[16*j +: 16])
    );
  end

  praia_ring_node u_ring_node (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad_id(quad_id),
    .ring_east_in(ring_east_in),
    .ring_east_out(ring_east_out),
    .ring_west_in(ring_west_in),
    .ring_west_out(ring_west_out),
    .link_start(link_start),
    .ctl_run(ctl_run),
    .ctl_restart(ctl_restart),
    .ctl_rate_3g(ctl_rate_3g),
    .ctl_setpoint(ctl_setpoint),
    .rsp_valid(rsp_valid),
    .rsp_accept(rsp_accept),
    .rsp_reason(rsp_reason),
    .rsp_sequence(rsp_sequence),
    .req_valid(req_valid),
    .req_kind(req_kind),
    .req_addr(req_addr),
    .req_rate(req_rate),
    .req_proto(req_proto),
    .req_tag(req_tag),
    .req_sequence(req_sequence),
    .req_ready(req_ready),
    .sts_running(sts_running),
    .sts_lock(sts_lock),
    .sts_conn_state(sts_conn_state),
    .sts_conn_3g(sts_conn_3g),
    .sts_fill(sts_fill),
    .sts_stop_pulse(sts_stop_pulse),
    .err_event(err_event)
  );

endmodule
