// the ring head with the one reader of its word outputs, wired as the tile wires them, for the proofs alone

module praia_ring_head_reader
  import praia_pkg::*;
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,
  input logic scan_en,

  output logic [RING_BITS-1:0] ring_east_out,
  input logic [RING_BITS-1:0] ring_west_in,

  input logic msg_valid,
  input logic [3:0] msg_kind,
  input logic [3:0] msg_phy,
  input logic [31:0] msg_data,
  output logic msg_ready,

  input logic reg_req,
  input logic [11:2] reg_addr,
  input logic reg_write,
  output logic reg_done,
  output logic [31:0] reg_rdata,

  output logic [3:0] word_phy,
  output logic [31:0] word_data,
  output logic status_valid,
  output logic increment_valid,
  output logic [7:0] increment_addr,
  output logic [ERR_AMOUNT_BITS-1:0] increment_amount,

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

  logic word_valid;
  logic [3:0] word_kind;
  logic rsp_valid;
  logic [3:0] rsp_phy;
  logic rsp_accept;
  logic [3:0] rsp_reason;
  logic rsp_stale;
  logic rsp_sequence;

  praia_open_arbiter u_open_arbiter (
    .core_clk(core_clk),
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

  praia_ring_head u_ring_head (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_east_out(ring_east_out),
    .ring_west_in(ring_west_in),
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
    .reg_done(reg_done),
    .reg_rdata(reg_rdata),
    .word_valid(word_valid),
    .word_kind(word_kind),
    .word_phy(word_phy),
    .word_data(word_data),
    .status_valid(status_valid),
    .increment_valid(increment_valid),
    .increment_addr(increment_addr),
    .increment_amount(increment_amount)
  );

endmodule
