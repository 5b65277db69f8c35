module praia_open_arbiter
  import praia_pkg::*;
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,
  input logic scan_en,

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
  output logic [3:0] rsp_reason,
  output logic rsp_stale,
  output logic rsp_sequence
);

  logic [63:0] addr [16];
  logic [3:0] rate [16];
  logic [3:0] proto [16];
  logic [15:0] tag [16];
  logic [15:0] open_sequence;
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

  // request table, a gate for each group of fields written together
  logic [15:0] high_load;
  logic [15:0] low_load;

  assign high_load = word_valid && word_kind == KIND_ADDR_HIGH ? word_select : '0;
  assign low_load = word_valid && word_kind == KIND_ADDR_LOW ? word_select : '0;

  for (genvar n = 0; n < 16; n++) begin : g_entry
    logic high_clk;
    logic low_clk;
    logic open_clk;

    praia_clock_gate u_high_gate (
      .clk(core_clk),
      .enable(high_load[n]),
      .test_enable(scan_en | !rst_n),
      .gated_clk(high_clk)
    );

    praia_clock_gate u_low_gate (
      .clk(core_clk),
      .enable(low_load[n]),
      .test_enable(scan_en | !rst_n),
      .gated_clk(low_clk)
    );

    praia_clock_gate u_open_gate (
      .clk(core_clk),
      .enable(new_open[n]),
      .test_enable(scan_en | !rst_n),
      .gated_clk(open_clk)
    );

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr[n][63:32] <= '0;
      end else begin
        addr[n][63:32] <= word_data;
      end
    end

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        addr[n][31:0] <= '0;
      end else begin
        addr[n][31:0] <= word_data;
      end
    end

    always_ff @(posedge open_clk or negedge rst_n) begin
      if (!rst_n) begin
        proto[n] <= '0;
        rate[n] <= '0;
        tag[n] <= '0;
        open_sequence[n] <= 1'b0;
      end else begin
        proto[n] <= word_data[27:24];
        rate[n] <= word_data[23:20];
        tag[n] <= word_data[15:0];
        open_sequence[n] <= word_data[16];
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 16; n++) begin
        stop_kind[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (new_stop[n]) begin
          stop_kind[n] <= word_request_kind;
        end
      end
    end
  end

  // grant stage
  // The round robin is decided a cycle ahead of the request pins and
  // registered as a one-hot grant, so the pins select the table by AND-OR.
  // A table entry cannot change in the cycle after its grant, because words
  // of one phy arrive at least two cycles apart.
  logic [15:0] pending;
  logic [15:0] last;
  logic [15:0] after_last;
  logic [15:0] masked;
  logic [15:0] grant_next;
  logic [15:0] issued_open;
  logic [15:0] issued_stop;
  logic [1:0] kind_next;

  assign pending = open_pending | stop_pending;
  assign after_last = ~(last | (last - 16'd1));
  assign masked = pending & after_last;
  assign grant_next = (masked != '0) ? (masked & (~masked + 16'd1)) : (pending & (~pending + 16'd1));
  assign issued_stop = grant_next & stop_pending;
  assign issued_open = grant_next & ~stop_pending;

  always_comb begin
    kind_next = REQ_OPEN;
    for (int n = 0; n < 16; n++) begin
      kind_next = kind_next | (issued_stop[n] ? stop_kind[n] : 2'b00);
    end
  end

  logic grant_valid;
  logic [15:0] grant_open;
  logic [15:0] grant_stop;
  logic [1:0] grant_kind;

  // a break or stop replaces an open that has not been given. last resets to a
  // non-zero value and stays ungated, because a two-state simulation that starts
  // in reset gives a gated register no reset edge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_pending <= '0;
      stop_pending <= '0;
      last <= 16'h8000;
      grant_valid <= 1'b0;
      grant_open <= '0;
      grant_stop <= '0;
      grant_kind <= REQ_OPEN;
    end else begin
      open_pending <= ((open_pending & ~issued_open) | new_open) & ~new_stop;
      stop_pending <= (stop_pending & ~issued_stop) | new_stop;
      if (pending != '0) begin
        last <= grant_next;
      end
      grant_valid <= pending != '0;
      grant_open <= issued_open;
      grant_stop <= issued_stop;
      grant_kind <= kind_next;
    end
  end

  // table selection
  logic [15:0] grant;
  logic [3:0] grant_phy;
  logic [63:0] grant_addr;
  logic [3:0] grant_rate;
  logic [3:0] grant_proto;
  logic [15:0] grant_tag;

  assign grant = grant_open | grant_stop;

  always_comb begin
    grant_phy = '0;
    grant_addr = '0;
    grant_rate = '0;
    grant_proto = '0;
    grant_tag = '0;
    for (int n = 0; n < 16; n++) begin
      grant_phy = grant_phy | (grant[n] ? 4'(n) : 4'd0);
      grant_addr = grant_addr | (grant_open[n] ? addr[n] : 64'd0);
      grant_rate = grant_rate | (grant_open[n] ? rate[n] : 4'd0);
      grant_proto = grant_proto | (grant_open[n] ? proto[n] : 4'd0);
      grant_tag = grant_tag | (grant_open[n] ? tag[n] : 16'd0);
    end
  end

  // request pins
  logic request_clk;

  praia_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(grant_valid),
    .test_enable(scan_en | !rst_n),
    .gated_clk(request_clk)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      opn_req_valid <= 1'b0;
    end else begin
      opn_req_valid <= grant_valid;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      opn_req_phy <= '0;
      opn_req_kind <= '0;
      opn_req_addr <= '0;
      opn_req_rate <= '0;
      opn_req_proto <= '0;
      opn_req_tag <= '0;
    end else begin
      opn_req_phy <= grant_phy;
      opn_req_kind <= grant_kind;
      opn_req_addr <= grant_addr;
      opn_req_rate <= grant_rate;
      opn_req_proto <= grant_proto;
      opn_req_tag <= grant_tag;
    end
  end

  // open_given: the phy's latest request is an OPEN that is or was on the bus.
  // It is set in the cycle that puts the OPEN on the pins, unless a BREAK or
  // STOP of the phy arrived after the grant, and cleared when the phy's next
  // request arrives. An answer for a phy without it is sent as stale.
  logic [15:0] open_given;
  logic [15:0] new_request;

  assign new_request = new_open | new_stop;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_given <= '0;
    end else begin
      open_given <= (open_given | (grant_open & ~stop_pending)) & ~new_request;
    end
  end

  // response pins
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_phy <= '0;
      rsp_accept <= 1'b0;
      rsp_reason <= '0;
      rsp_stale <= 1'b0;
      rsp_sequence <= 1'b0;
    end else begin
      rsp_valid <= opn_rsp_valid;
      rsp_phy <= opn_rsp_phy;
      rsp_accept <= opn_rsp_accept;
      rsp_reason <= opn_rsp_reason;
      rsp_stale <= !open_given[opn_rsp_phy];
      rsp_sequence <= open_sequence[opn_rsp_phy];
    end
  end

endmodule
