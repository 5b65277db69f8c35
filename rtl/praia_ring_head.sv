module praia_ring_head
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,

  output logic [RING_BITS-1:0] ring_east_out,
  input logic [RING_BITS-1:0] ring_west_in,

  input logic rsp_valid,
  input logic [3:0] rsp_phy,
  input logic rsp_accept,
  input logic [3:0] rsp_reason,
  input logic rsp_stale,
  input logic rsp_sequence,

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

  output logic word_valid,
  output logic [3:0] word_kind,
  output logic [3:0] word_phy,
  output logic [31:0] word_data,
  output logic status_valid,
  output logic increment_valid,
  output logic [7:0] increment_addr,
  output logic [ERR_AMOUNT_BITS-1:0] increment_amount
);

  // status reads
  logic status_access;
  logic read_pending;
  logic read_sent;
  logic [3:0] read_phy;
  logic started;
  logic send_read;

  assign status_access = reg_req && reg_addr[11:6] == 6'h02;

  // eastbound slot: responses first, they arrive at most one a cycle and are never held
  ring_word_t east_q;
  logic [1:0] owner_count;

  assign msg_ready = !rsp_valid;
  assign send_read = !rsp_valid && !msg_valid && read_pending && !read_sent && started;
  assign ring_east_out = east_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_q <= RING_EMPTY;
      owner_count <= '0;
      started <= 1'b0;
    end else begin
      owner_count <= owner_count + 2'd1;
      east_q <= RING_EMPTY;
      east_q.owner <= owner_count;
      if (rsp_valid) begin
        east_q.valid <= 1'b1;
        east_q.kind <= KIND_RESPONSE;
        east_q.phy <= rsp_phy;
        east_q.data <= {24'd0, rsp_reason, 1'b0, rsp_stale, rsp_sequence, rsp_accept};
      end else if (msg_valid) begin
        east_q.valid <= 1'b1;
        east_q.kind <= msg_kind;
        east_q.phy <= msg_phy;
        east_q.data <= msg_data;
        if (msg_kind == KIND_START) begin
          started <= 1'b1;
        end
      end else if (send_read) begin
        east_q.valid <= 1'b1;
        east_q.kind <= KIND_READ;
        east_q.phy <= read_phy;
      end
    end
  end

  // westbound return register
  ring_word_t west_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_q <= RING_EMPTY;
    end else begin
      west_q <= ring_word_t'(ring_west_in);
    end
  end

  assign word_valid = west_q.valid;
  assign word_kind = west_q.kind;
  assign word_phy = west_q.phy;
  assign word_data = west_q.data;
  assign status_valid = west_q.valid && west_q.kind == KIND_STATUS;
  assign increment_valid = west_q.valid && west_q.kind == KIND_ERROR;
  assign increment_addr = {west_q.phy, west_q.data[19:16]};
  assign increment_amount = west_q.data[ERR_AMOUNT_BITS-1:0];

  // read sequencing; writes to the read-only status are ignored
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_sent <= 1'b0;
      read_phy <= '0;
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= 1'b0;
      reg_rdata <= '0;

      if (status_access && reg_write) begin
        reg_done <= 1'b1;
      end else if (status_access) begin
        read_pending <= 1'b1;
        read_phy <= reg_addr[5:2];
      end

      if (send_read) begin
        read_sent <= 1'b1;
      end

      if (read_sent && west_q.valid && west_q.kind == KIND_READ_DATA) begin
        read_pending <= 1'b0;
        read_sent <= 1'b0;
        reg_done <= 1'b1;
        reg_rdata <= west_q.data;
      end
    end
  end

endmodule
