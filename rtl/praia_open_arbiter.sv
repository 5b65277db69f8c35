module praia_open_arbiter
  import praia_pkg::*;
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,

  input logic word_valid,
  input logic [3:0] word_kind,
  input logic [3:0] word_phy,
  input logic [31:0] word_data,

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
  input logic [3:0] opn_rsp_reason,

  output logic rsp_valid,
  output logic [3:0] rsp_phy,
  output logic rsp_accept,
  output logic [3:0] rsp_reason
);

  logic [63:0] addr [16];
  logic [3:0] rate [16];
  logic [3:0] proto [16];
  logic [15:0] tag [16];
  logic [1:0] stop_kind [16];
  logic [15:0] open_pending;
  logic [15:0] stop_pending;

  // incoming words
  logic [1:0] word_request_kind;
  logic [15:0] word_select;
  logic [15:0] new_open;
  logic [15:0] new_stop;

  assign word_request_kind = word_data[29:28];
  assign word_select = 16'd1 << word_phy;
  assign new_open = word_valid && word_kind == KIND_REQUEST && word_request_kind == REQ_OPEN ? word_select : '0;
  assign new_stop = word_valid && word_kind == KIND_REQUEST && word_request_kind != REQ_OPEN ? word_select : '0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        addr[n] <= '0;
        rate[n] <= '0;
        proto[n] <= '0;
        tag[n] <= '0;
        stop_kind[n] <= '0;
      end
    end else if (word_valid) begin
      case (word_kind)
        KIND_ADDR_HIGH: addr[word_phy][63:32] <= word_data;
        KIND_ADDR_LOW: addr[word_phy][31:0] <= word_data;
        KIND_REQUEST: begin
          if (word_request_kind == REQ_OPEN) begin
            proto[word_phy] <= word_data[27:24];
            rate[word_phy] <= word_data[23:20];
            tag[word_phy] <= word_data[15:0];
          end else begin
            stop_kind[word_phy] <= word_request_kind;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // round robin after the last phy given
  logic [15:0] pending;
  logic [3:0] last;
  logic [3:0] pick;
  logic [15:0] issued_open;
  logic [15:0] issued_stop;

  assign pending = open_pending | stop_pending;

  always_comb begin
    pick = last;
    for (int i = 16; i >= 1; i--) begin
      if (pending[4'(last + 4'(i))]) begin
        pick = 4'(last + 4'(i));
      end
    end
  end

  assign issued_stop = pending != '0 && stop_pending[pick] ? 16'd1 << pick : '0;
  assign issued_open = pending != '0 && !stop_pending[pick] ? 16'd1 << pick : '0;

  // a break or stop replaces an open that has not been given
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= '0;
      stop_pending <= '0;
      last <= 4'd15;
    end else begin
      open_pending <= ((open_pending & ~issued_open) | new_open) & ~new_stop;
      stop_pending <= (stop_pending & ~issued_stop) | new_stop;
      if (pending != '0) begin
        last <= pick;
      end
    end
  end

  // request pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      opn_req_valid <= 1'b0;
      opn_req_phy <= '0;
      opn_req_kind <= '0;
      opn_req_addr <= '0;
      opn_req_rate <= '0;
      opn_req_proto <= '0;
      opn_req_tag <= '0;
    end else begin
      opn_req_valid <= pending != '0;
      if (pending != '0) begin
        opn_req_phy <= pick;
        if (stop_pending[pick]) begin
          opn_req_kind <= stop_kind[pick];
          opn_req_addr <= '0;
          opn_req_rate <= '0;
          opn_req_proto <= '0;
          opn_req_tag <= '0;
        end else begin
          opn_req_kind <= REQ_OPEN;
          opn_req_addr <= addr[pick];
          opn_req_rate <= rate[pick];
          opn_req_proto <= proto[pick];
          opn_req_tag <= tag[pick];
        end
      end
    end
  end

  // response pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_phy <= '0;
      rsp_accept <= 1'b0;
      rsp_reason <= '0;
    end else begin
      rsp_valid <= opn_rsp_valid;
      rsp_phy <= opn_rsp_phy;
      rsp_accept <= opn_rsp_accept;
      rsp_reason <= opn_rsp_reason;
    end
  end

endmodule
