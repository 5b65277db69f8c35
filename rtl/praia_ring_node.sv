module praia_ring_node
  import praia_pkg::*;
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,
  input logic scan_en,
  input logic [1:0] quad_id,

  input logic [RING_BITS-1:0] ring_east_in,
  output logic [RING_BITS-1:0] ring_east_out,
  input logic [RING_BITS-1:0] ring_west_in,
  output logic [RING_BITS-1:0] ring_west_out,

  output logic link_start,
  output logic [3:0] ctl_run,
  output logic [3:0] ctl_restart,
  output logic [3:0] ctl_rate_3g,
  output logic [15:0] ctl_setpoint,

  output logic [3:0] rsp_valid,
  output logic [3:0] rsp_accept,
  output logic [15:0] rsp_reason,
  output logic [3:0] rsp_sequence,

  input logic [3:0] req_valid,
  input logic [7:0] req_kind,
  input logic [255:0] req_addr,
  input logic [15:0] req_rate,
  input logic [15:0] req_proto,
  input logic [63:0] req_tag,
  input logic [3:0] req_sequence,
  output logic [3:0] req_ready,

  input logic [3:0] sts_running,
  input logic [3:0] sts_lock,
  input logic [7:0] sts_conn_state,
  input logic [3:0] sts_conn_3g,
  input logic [35:0] sts_fill,
  input logic [3:0] sts_stop_pulse,
  input logic [63:0] err_event
);

  localparam logic [1:0] CLASS_STATUS = 2'd0;
  localparam logic [1:0] CLASS_REQUEST = 2'd1;
  localparam logic [1:0] CLASS_ERROR = 2'd2;

  ring_word_t east_in;
  ring_word_t west_in;
  ring_word_t east_next;
  ring_word_t east_q;
  ring_word_t west_q;

  assign east_in = ring_word_t'(ring_east_in);
  assign west_in = ring_word_t'(ring_west_in);
  assign ring_east_out = east_q;
  assign ring_west_out = west_q;

  // eastbound decode
  logic east_start;
  logic east_local;
  logic [1:0] east_slot;
  logic [31:0] status_word;

  assign east_start = east_in.valid && east_in.kind == KIND_START;
  assign east_local = east_in.valid && !east_start && east_in.phy[3:2] == quad_id;
  assign east_slot = east_in.phy[1:0];
  assign status_word = {15'd0, sts_fill[9*east_slot +: 9], 5'd0, sts_conn_3g[east_slot], sts_conn_state[2*east_slot +: 2]};

  // a read turns into its answer in place, every other local message is dropped
  always_comb begin
    east_next = east_in;
    if (east_local) begin
      if (east_in.kind == KIND_READ) begin
        east_next.kind = KIND_READ_DATA;
        east_next.data = status_word;
      end else begin
        east_next = RING_EMPTY;
        east_next.owner = east_in.owner;
      end
    end
  end

  // phy controls
  logic started;
  logic counting;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      counting <= 1'b0;
      ctl_run <= '0;
      ctl_rate_3g <= '0;
      ctl_setpoint <= {4{4'd4}};
      ctl_restart <= '0;
      rsp_valid <= '0;
      rsp_accept <= '0;
      rsp_reason <= '0;
      rsp_sequence <= '0;
    end else begin
      ctl_restart <= '0;
      rsp_valid <= '0;

      if (east_start) begin
        started <= 1'b1;
        counting <= counting || east_in.data[0];
      end

      if (east_local) begin
        case (east_in.kind)
          KIND_CONTROL: begin
            ctl_run[east_slot] <= east_in.data[0];
            ctl_rate_3g[east_slot] <= east_in.data[1];
            for (int slot = 0; slot < 4; slot++) begin
              if (east_slot == 2'(slot)) begin
                ctl_setpoint[4*slot +: 4] <= east_in.data[7:4];
              end
            end
          end
          KIND_RESTART: begin
            ctl_restart[east_slot] <= 1'b1;
          end
          // stale responses are dropped
          KIND_RESPONSE: begin
            rsp_valid[east_slot] <= !east_in.data[2];
            rsp_accept[east_slot] <= east_in.data[0];
            rsp_sequence[east_slot] <= east_in.data[1];
            for (int slot = 0; slot < 4; slot++) begin
              if (east_slot == 2'(slot)) begin
                rsp_reason[4*slot +: 4] <= east_in.data[7:4];
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign link_start = started;

  // offer register: the one local message waiting for a slot
  logic offer_valid;
  logic [1:0] offer_class;
  logic [3:0] offer_kind;
  logic [1:0] offer_slot;
  logic [31:0] offer_data;

  logic slot_free;
  logic insert;

  // a slot is ours if it is empty and its owner is this partition or one already passed
  assign slot_free = !west_in.valid && west_in.owner >= quad_id;
  assign insert = slot_free && offer_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_q <= RING_EMPTY;
      west_q <= RING_EMPTY;
    end else begin
      east_q <= east_next;
      if (insert) begin
        west_q.valid <= 1'b1;
        west_q.owner <= west_in.owner;
        west_q.kind <= offer_kind;
        west_q.phy <= {quad_id, offer_slot};
        west_q.data <= offer_data;
      end else begin
        west_q <= west_in;
      end
    end
  end

  // status candidates
  logic [3:0] sent_running;
  logic [3:0] sent_lock;
  logic [STOP_BITS-1:0] stops [4];
  logic [3:0] status_dirty;
  logic [1:0] status_ptr;
  logic status_ready;
  logic [1:0] status_pick;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      status_dirty[j] = sts_running[j] != sent_running[j] || sts_lock[j] != sent_lock[j] || stops[j] != '0;
    end
  end

  always_comb begin
    status_ready = 1'b0;
    status_pick = status_ptr;
    for (int i = 3; i >= 0; i--) begin
      if (status_dirty[2'(status_ptr + 2'(i))]) begin
        status_ready = 1'b1;
        status_pick = 2'(status_ptr + 2'(i));
      end
    end
  end

  // request candidates
  logic request_active;
  logic [1:0] request_sel;
  logic [1:0] request_step;
  logic [1:0] request_ptr;
  logic request_ready;
  logic request_final;
  logic [3:0] request_kind_word;
  logic [31:0] request_data;
  logic [1:0] request_kind_sel;
  logic request_any;
  logic [1:0] request_pick;

  assign request_kind_sel = req_kind[2*request_sel +: 2];
  assign request_ready = request_active && req_valid[request_sel];
  assign request_final = request_kind_sel != REQ_OPEN || request_step == 2'd3;

  always_comb begin
    request_kind_word = KIND_REQUEST;
    request_data = {2'd0, request_kind_sel, req_proto[4*request_sel +: 4], req_rate[4*request_sel +: 4], 3'd0,
                    req_sequence[request_sel], req_tag[16*request_sel +: 16]};
    if (!request_final) begin
      if (request_step == 2'd1) begin
        request_kind_word = KIND_ADDR_HIGH;
        request_data = req_addr[64*request_sel + 32 +: 32];
      end else begin
        request_kind_word = KIND_ADDR_LOW;
        request_data = req_addr[64*request_sel +: 32];
      end
    end
  end

  always_comb begin
    request_any = 1'b0;
    request_pick = request_ptr;
    for (int i = 3; i >= 0; i--) begin
      if (req_valid[2'(request_ptr + 2'(i))]) begin
        request_any = 1'b1;
        request_pick = 2'(request_ptr + 2'(i));
      end
    end
  end

  // error pre-counters, zero-extended to the amount field
  logic [ERR_AMOUNT_BITS-1:0] pre_amount [64];
  logic [5:0] error_ptr;
  logic [3:0] error_gap;
  logic error_ready;
  logic [ERR_AMOUNT_BITS-1:0] error_amount;

  assign error_amount = pre_amount[error_ptr];
  assign error_ready = counting && error_amount != '0 && error_gap == '0;

  // class choice: an error flush goes first whenever its gap has run out, and the gap
  // keeps flushes at least nine cycles apart; status and requests alternate
  logic class_ptr;
  logic [2:0] class_ready;
  logic load;
  logic [1:0] load_class;

  assign class_ready = {error_ready, request_ready, status_ready};

  always_comb begin
    if (error_ready) begin
      load_class = CLASS_ERROR;
    end else if (request_ready && (class_ptr || !status_ready)) begin
      load_class = CLASS_REQUEST;
    end else begin
      load_class = CLASS_STATUS;
    end
  end

  assign load = started && !offer_valid && class_ready != '0;

  logic load_status;
  logic load_request;
  logic load_error;

  assign load_status = load && load_class == CLASS_STATUS;
  assign load_request = load && load_class == CLASS_REQUEST;
  assign load_error = load && load_class == CLASS_ERROR;

  always_comb begin
    req_ready = '0;
    if (load_request && request_final) begin
      req_ready[request_sel] = 1'b1;
    end
  end

  // offer
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      offer_class <= CLASS_STATUS;
      offer_kind <= '0;
      offer_slot <= '0;
      offer_data <= '0;
      class_ptr <= 1'b0;
    end else begin
      if (insert) begin
        offer_valid <= 1'b0;
      end

      if (load) begin
        offer_valid <= 1'b1;
        offer_class <= load_class;
        if (load_class != CLASS_ERROR) begin
          class_ptr <= load_class == CLASS_STATUS;
        end
      end

      if (load_status) begin
        offer_kind <= KIND_STATUS;
        offer_slot <= status_pick;
        offer_data <= {25'd0, stops[status_pick], 2'd0, sts_lock[status_pick], sts_running[status_pick]};
      end

      if (load_request) begin
        offer_kind <= request_kind_word;
        offer_slot <= request_sel;
        offer_data <= request_data;
      end

      if (load_error) begin
        offer_kind <= KIND_ERROR;
        offer_slot <= error_ptr[5:4];
        offer_data <= {12'd0, error_ptr[3:0], 16'(error_amount)};
      end
    end
  end

  // status bookkeeping
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_running <= '0;
      sent_lock <= '0;
      status_ptr <= '0;
      for (int j = 0; j < 4; j++) begin
        stops[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (load_status && status_pick == 2'(j)) begin
          stops[j] <= STOP_BITS'(sts_stop_pulse[j]);
        end else begin
          stops[j] <= stops[j] + STOP_BITS'(sts_stop_pulse[j]);
        end
      end

      if (load_status) begin
        sent_running[status_pick] <= sts_running[status_pick];
        sent_lock[status_pick] <= sts_lock[status_pick];
        status_ptr <= status_pick + 2'd1;
      end
    end
  end

  // request sequencing
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_sel <= '0;
      request_step <= '0;
      request_ptr <= '0;
    end else begin
      if (!request_active) begin
        if (request_any) begin
          request_active <= 1'b1;
          request_sel <= request_pick;
          request_step <= 2'd1;
        end
      end else if (!req_valid[request_sel]) begin
        request_active <= 1'b0;
      end else if (load_request) begin
        if (request_final) begin
          request_active <= 1'b0;
          request_ptr <= request_sel + 2'd1;
        end else begin
          request_step <= request_step + 2'd1;
        end
      end
    end
  end

  // pre-counters, clocked on their event or flush
  for (genvar k = 0; k < 64; k++) begin : g_pre_count
    localparam int WIDTH = err_count_bits(k % 16);

    logic flush;
    logic count_clk;
    logic [WIDTH-1:0] pre_count;

    assign flush = load_error && error_ptr == 6'(k);

    praia_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (err_event[k] | flush),
      .test_enable(scan_en | !rst_n),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        pre_count <= '0;
      end else if (flush) begin
        pre_count <= WIDTH'(err_event[k]);
      end else begin
        pre_count <= pre_count + WIDTH'(1);
      end
    end

    assign pre_amount[k] = ERR_AMOUNT_BITS'(pre_count);
  end

  // error sweep
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_ptr <= '0;
      error_gap <= '0;
    end else begin
      if (load_error || error_amount == '0) begin
        error_ptr <= error_ptr + 6'd1;
      end

      if (insert && offer_class == CLASS_ERROR) begin
        error_gap <= 4'(ERR_GAP_CYCLES - 1);
      end else if (error_gap != '0) begin
        error_gap <= error_gap - 4'd1;
      end
    end
  end

endmodule
