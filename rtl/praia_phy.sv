module praia_phy
  import praia_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [1:0]  quad_id,
  input  logic        scan_en,

  input  logic        phy_rx_clk,
  input  logic        phy_rx_lock,
  input  logic [31:0] phy_rx_data,
  input  logic [3:0]  phy_rx_k,
  output logic [31:0] phy_tx_data,
  output logic [3:0]  phy_tx_k,
  output logic        phy_tx_valid,
  output logic        phy_enable,

  output logic [31:0] rtr_rx_data,
  output logic        rtr_rx_k,
  output logic        rtr_rx_valid,
  output logic [1:0]  rtr_rx_event,
  output logic        rtr_rx_backlog,
  input  logic        rtr_rx_credit,
  input  logic [31:0] rtr_tx_data,
  input  logic        rtr_tx_k,
  input  logic        rtr_tx_valid,
  input  logic [1:0]  rtr_tx_event,
  output logic        rtr_tx_credit,

  input  logic        ctl_run,
  input  logic        ctl_restart,
  input  logic        ctl_rate_3g,
  input  logic [3:0]  ctl_setpoint,
  input  logic        ctl_link_start,

  input  logic        rsp_valid,
  input  logic        rsp_accept,
  input  logic [3:0]  rsp_reason,
  input  logic        rsp_sequence,
  output logic        req_valid,
  output logic [1:0]  req_kind,
  output logic [63:0] req_addr,
  output logic [3:0]  req_rate,
  output logic [3:0]  req_proto,
  output logic [15:0] req_tag,
  output logic        req_sequence,
  input  logic        req_ready,

  output logic        sts_running,
  output logic        sts_lock,
  output logic [1:0]  sts_conn_state,
  output logic        sts_conn_3g,
  output logic [8:0]  sts_fill,
  output logic        sts_stop_pulse,
  output logic [15:0] err_event
);

  logic rx_clk;
  logic rx_rst_n;
  logic read_hold;
  logic disable_ready;

  logic [31:0] pin_data;
  logic [3:0] pin_k;
  logic pin_valid;
  logic write_valid;
  logic [31:0] write_data;
  logic write_k;
  logic write_mark;
  logic event_valid;
  logic [1:0] event_code;
  logic invalid_dword;

  logic read_enable;
  logic [7:0] read_address;
  logic [31:0] read_data;
  logic read_k;
  logic [8:0] read_pointer_gray;
  logic [8:0] write_pointer_gray;
  logic break_received;
  logic [1:0] break_delay;

  logic credit_in;
  logic [31:0] tx_data;
  logic tx_k;
  logic tx_valid;
  logic [1:0] tx_event;
  logic [1:0] event_line [6];

  logic [3:0] delivered_flags;
  logic delivered_mark;
  logic fields_frozen;
  logic open_good;
  logic open_bad;
  logic close_delivered;
  logic done_delivered;

  logic send_valid;
  logic [7:0] send_type;
  logic [7:0] send_parameter;
  logic rate_match;
  logic clear_rrdy;

  // rx pin registers, empty until the first edge after reset
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pin_data <= '0;
      pin_k <= '0;
      pin_valid <= 1'b0;
    end else begin
      pin_data <= phy_rx_data;
      pin_k <= phy_rx_k;
      pin_valid <= 1'b1;
    end
  end

  // router input registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_in <= 1'b0;
      tx_data <= '0;
      tx_k <= 1'b0;
      tx_valid <= 1'b0;
    end else begin
      credit_in <= rtr_rx_credit;
      tx_data <= rtr_tx_data;
      tx_k <= rtr_tx_k;
      tx_valid <= rtr_tx_valid;
    end
  end

  // router event delay
  // An OPEN response reaches this phy quad_id + 3 cycles after the pins. The
  // router's events are held back to arrive one cycle after a response given
  // with them, so the response clears only RRDYs given before it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 6; i++) begin
        event_line[i] <= EVENT_NONE;
      end
    end else begin
      event_line[0] <= rtr_tx_event;
      for (int i = 1; i < 6; i++) begin
        event_line[i] <= event_line[i-1];
      end
    end
  end

  assign tx_event = event_line[3'(quad_id) + 3'd2];

  praia_rx_clock_ctrl u_rx_clock_ctrl (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .phy_rx_clk     (phy_rx_clk),
    .phy_rx_lock    (phy_rx_lock),
    .ctl_run        (ctl_run),
    .ctl_restart    (ctl_restart),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .read_hold      (read_hold),
    .disable_ready  (disable_ready),
    .sts_running    (sts_running),
    .sts_lock       (sts_lock),
    .sts_stop_pulse (sts_stop_pulse),
    .err_lock_loss  (err_event[ERR_LOCK_LOSS]),
    .err_forced_stop(err_event[ERR_FORCED_STOP])
  );

  praia_rx_decoder u_rx_decoder (
    .rx_clk       (rx_clk),
    .rx_rst_n     (rx_rst_n),
    .scan_en      (scan_en),
    .pin_valid    (pin_valid),
    .pin_data     (pin_data),
    .pin_k        (pin_k),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_k      (write_k),
    .write_mark   (write_mark),
    .event_valid  (event_valid),
    .event_code   (event_code),
    .invalid_dword(invalid_dword)
  );

  praia_elastic_buffer u_elastic_buffer (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_data        (write_data),
    .write_k           (write_k),
    .write_mark        (write_mark),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .invalid_dword     (invalid_dword),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .read_hold         (read_hold),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_k            (read_k),
    .read_pointer_gray (read_pointer_gray),
    .write_pointer_gray(write_pointer_gray),
    .rtr_rx_event      (rtr_rx_event),
    .break_received    (break_received),
    .err_invalid_dword (err_event[ERR_INVALID_DWORD]),
    .err_overflow      (err_event[ERR_OVERFLOW]),
    .err_event_overflow(err_event[ERR_EVENT_OVERFLOW]),
    .err_nak_received  (err_event[ERR_NAK_RECEIVED])
  );

  praia_align_inserter u_align_inserter (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .read_hold         (read_hold),
    .ctl_setpoint      (ctl_setpoint),
    .write_pointer_gray(write_pointer_gray),
    .read_pointer_gray (read_pointer_gray),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_k            (read_k),
    .credit_in         (credit_in),
    .break_taken       (break_received),
    .rtr_rx_data       (rtr_rx_data),
    .rtr_rx_k          (rtr_rx_k),
    .rtr_rx_valid      (rtr_rx_valid),
    .rtr_rx_backlog    (rtr_rx_backlog),
    .delivered_flags   (delivered_flags),
    .delivered_mark    (delivered_mark),
    .sts_fill          (sts_fill)
  );

  praia_open_parser u_open_parser (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .read_hold      (read_hold),
    .dword_valid    (rtr_rx_valid),
    .dword_k        (rtr_rx_k),
    .dword_data     (rtr_rx_data),
    .dword_flags    (delivered_flags),
    .dword_mark     (delivered_mark),
    .fields_frozen  (fields_frozen),
    .open_good      (open_good),
    .open_bad       (open_bad),
    .open_address   (req_addr),
    .open_rate      (req_rate),
    .open_protocol  (req_proto),
    .open_tag       (req_tag),
    .close_delivered(close_delivered),
    .done_delivered (done_delivered),
    .err_crc        (err_event[ERR_CRC]),
    .err_frame      (err_event[ERR_FRAME]),
    .err_delimiter  (err_event[ERR_DELIMITER])
  );

  assign err_event[ERR_CLOSE] = close_delivered;
  assign err_event[ERR_DONE] = done_delivered;
  assign err_event[ERR_BREAK_RECEIVED] = break_received;

  // The state machine sees a BREAK two cycles after the discard starts, when
  // the last dword delivered ahead of it has been acted on.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      break_delay <= '0;
    end else if (read_hold) begin
      break_delay <= '0;
    end else begin
      break_delay <= {break_delay[0], break_received};
    end
  end

  praia_conn_fsm u_conn_fsm (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .open_good        (open_good),
    .open_bad         (open_bad),
    .open_rate        (req_rate),
    .close_delivered  (close_delivered),
    .done_delivered   (done_delivered),
    .break_received   (break_delay[1]),
    .overflow         (err_event[ERR_OVERFLOW]),
    .phy_stop         (sts_stop_pulse),
    .rsp_valid        (rsp_valid),
    .rsp_accept       (rsp_accept),
    .rsp_reason       (rsp_reason),
    .rsp_sequence     (rsp_sequence),
    .req_ready        (req_ready),
    .req_valid        (req_valid),
    .req_kind         (req_kind),
    .req_sequence     (req_sequence),
    .fields_frozen    (fields_frozen),
    .send_valid       (send_valid),
    .send_type        (send_type),
    .send_parameter   (send_parameter),
    .rate_match       (rate_match),
    .clear_rrdy       (clear_rrdy),
    .sts_conn_state   (sts_conn_state),
    .sts_conn_3g      (sts_conn_3g),
    .err_address_frame(err_event[ERR_ADDRESS_FRAME]),
    .err_open_request (err_event[ERR_OPEN_REQUEST]),
    .err_open_reject  (err_event[ERR_OPEN_REJECT]),
    .err_break_sent   (err_event[ERR_BREAK_SENT])
  );

  praia_tx_scheduler u_tx_scheduler (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .ctl_run       (ctl_run),
    .ctl_rate_3g   (ctl_rate_3g),
    .ctl_link_start(ctl_link_start),
    .disable_ready (disable_ready),
    .rate_match    (rate_match),
    .clear_rrdy    (clear_rrdy),
    .send_valid    (send_valid),
    .send_type     (send_type),
    .send_parameter(send_parameter),
    .tx_data       (tx_data),
    .tx_k          (tx_k),
    .tx_valid      (tx_valid),
    .tx_event      (tx_event),
    .phy_tx_data   (phy_tx_data),
    .phy_tx_k      (phy_tx_k),
    .phy_tx_valid  (phy_tx_valid),
    .phy_enable    (phy_enable),
    .rtr_tx_credit (rtr_tx_credit)
  );

endmodule
