module praia_conn_fsm
  import praia_pkg::*;
(
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       open_good,
  input  logic       open_bad,
  input  logic [3:0] open_rate,
  input  logic       close_delivered,
  input  logic       done_delivered,
  input  logic       break_received,
  input  logic       overflow,
  input  logic       phy_stop,
  input  logic       rsp_valid,
  input  logic       rsp_accept,
  input  logic [3:0] rsp_reason,
  input  logic       rsp_sequence,
  input  logic       req_ready,
  output logic       req_valid,
  output logic [1:0] req_kind,
  output logic       req_sequence,
  output logic       fields_frozen,
  output logic       send_valid,
  output logic [7:0] send_type,
  output logic [7:0] send_parameter,
  output logic       rate_match,
  output logic       clear_rrdy,
  output logic [1:0] sts_conn_state,
  output logic       sts_conn_3g,
  output logic       err_address_frame,
  output logic       err_open_request,
  output logic       err_open_reject,
  output logic       err_break_sent
);

  logic [1:0] state;
  logic open_outstanding;
  logic open_sequence;
  logic request_taken;
  logic stop_waiting;
  logic response_taken;
  logic connection_broken;
  logic send_load;
  logic [7:0] send_type_next;
  logic [7:0] send_parameter_next;
  logic send_clk;

  // A BREAK is answered in IDLE too, where the called phy of a connection
  // sits. An overflow is not, because it pulses for every dword dropped.
  // Each OPEN that leaves the phy toggles its sequence bit, and a response
  // counts only with the bit of the outstanding OPEN, because an answer to the
  // OPEN before a BREAK or STOP may still be on the ring.
  assign request_taken = req_valid & req_ready;
  assign stop_waiting = req_valid & ~req_ready & (req_kind != REQ_OPEN);
  assign req_sequence = ~open_sequence;
  assign response_taken = rsp_valid & (rsp_sequence == open_sequence) & (state == CONN_REQUEST) & open_outstanding;
  assign connection_broken = break_received | ((state != CONN_IDLE) & overflow);
  assign fields_frozen = req_valid & (req_kind == REQ_OPEN);
  assign clear_rrdy = response_taken | phy_stop;
  assign rate_match = sts_conn_3g & (state == CONN_CONNECTED || state == CONN_DONE);
  assign sts_conn_state = state;

  // primitive ordered to the transmitter, in the state machine's priority
  always_comb begin
    send_load = 1'b0;
    send_type_next = PRIM_BREAK;
    send_parameter_next = 8'h00;
    if (!phy_stop) begin
      if (connection_broken) begin
        send_load = 1'b1;
      end else if (response_taken) begin
        send_load = 1'b1;
        if (rsp_accept) begin
          send_type_next = PRIM_OPEN_ACCEPT;
        end else begin
          send_type_next = PRIM_OPEN_REJECT;
          send_parameter_next = {4'h0, rsp_reason};
        end
      end else if ((state == CONN_CONNECTED || state == CONN_DONE) && close_delivered) begin
        send_load = 1'b1;
        send_type_next = PRIM_CLOSE;
      end
    end
  end

  praia_clock_gate u_send_clock_gate (
    .clk        (core_clk),
    .enable     (send_load),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (send_clk)
  );

  always_ff @(posedge send_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_type <= PRIM_BREAK;
      send_parameter <= 8'h00;
    end else begin
      send_type <= send_type_next;
      send_parameter <= send_parameter_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= CONN_IDLE;
      req_valid <= 1'b0;
      req_kind <= REQ_OPEN;
      open_outstanding <= 1'b0;
      open_sequence <= 1'b0;
      sts_conn_3g <= 1'b0;
      send_valid <= 1'b0;
      err_address_frame <= 1'b0;
      err_open_request <= 1'b0;
      err_open_reject <= 1'b0;
      err_break_sent <= 1'b0;
    end else begin
      send_valid <= send_load;
      err_address_frame <= open_bad | (open_good & ((state != CONN_IDLE) | stop_waiting));
      err_open_request <= request_taken & (req_kind == REQ_OPEN);
      err_open_reject <= 1'b0;
      err_break_sent <= 1'b0;

      if (request_taken) begin
        req_valid <= 1'b0;
        if (req_kind == REQ_OPEN) begin
          open_outstanding <= 1'b1;
          open_sequence <= req_sequence;
        end
      end

      if (phy_stop) begin
        // the link is down, so no BREAK is transmitted
        state <= CONN_IDLE;
        req_valid <= 1'b1;
        req_kind <= REQ_STOP;
        open_outstanding <= 1'b0;
        sts_conn_3g <= 1'b0;
      end else if (connection_broken) begin
        state <= CONN_IDLE;
        req_valid <= 1'b1;
        req_kind <= REQ_BREAK;
        open_outstanding <= 1'b0;
        sts_conn_3g <= 1'b0;
        err_break_sent <= 1'b1;
      end else begin
        case (state)
          // an OPEN behind a waiting BREAK or STOP request is ignored and counted
          CONN_IDLE: begin
            if (open_good && !stop_waiting) begin
              state <= CONN_REQUEST;
              sts_conn_3g <= open_rate == RATE_3G;
              req_valid <= 1'b1;
              req_kind <= REQ_OPEN;
            end
          end

          CONN_REQUEST: begin
            if (response_taken) begin
              open_outstanding <= 1'b0;
              if (rsp_accept) begin
                state <= CONN_CONNECTED;
              end else begin
                state <= CONN_IDLE;
                sts_conn_3g <= 1'b0;
                err_open_reject <= 1'b1;
              end
            end
          end

          CONN_CONNECTED: begin
            if (close_delivered) begin
              state <= CONN_IDLE;
              sts_conn_3g <= 1'b0;
            end else if (done_delivered) begin
              state <= CONN_DONE;
            end
          end

          default: begin
            if (close_delivered) begin
              state <= CONN_IDLE;
              sts_conn_3g <= 1'b0;
            end
          end
        endcase
      end
    end
  end

endmodule
