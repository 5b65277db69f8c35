module praia_tx_scheduler
  import praia_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ctl_run,
  input  logic        ctl_rate_3g,
  input  logic        ctl_link_start,
  input  logic        disable_ready,
  input  logic        rate_match,
  input  logic        clear_rrdy,
  input  logic        send_valid,
  input  logic [7:0]  send_type,
  input  logic [7:0]  send_parameter,
  input  logic [31:0] tx_data,
  input  logic        tx_k,
  input  logic        tx_valid,
  input  logic [1:0]  tx_event,
  output logic [31:0] phy_tx_data,
  output logic [3:0]  phy_tx_k,
  output logic        phy_tx_valid,
  output logic        phy_enable,
  output logic        rtr_tx_credit
);

  // verilator lint_off MULTIDRIVEN
  logic [31:0] queue_data [TX_QUEUE_DEPTH];
  logic [TX_QUEUE_DEPTH-1:0] queue_k;
  // verilator lint_on MULTIDRIVEN
  logic [31:0] queue_rows [TX_QUEUE_DEPTH];
  logic [3:0] queue_write_pointer;
  logic [3:0] queue_read_pointer;
  logic queue_ready;
  logic [31:0] head_data;
  logic head_k;
  logic [7:0] head_type;
  logic head_content;
  logic head_start;
  logic head_end;
  logic in_frame;
  logic [15:0] scrambler;
  logic scrambler_load;
  logic scrambler_clk;
  logic [TX_QUEUE_DEPTH-1:0] queue_row_write;
  logic [TX_QUEUE_DEPTH-1:0] queue_row_clk;

  logic [3:0] credit_owed;
  logic [7:0] rrdy_count;
  logic [7:0] ack_count;
  logic [7:0] nak_count;

  logic primitive_pending;
  logic [7:0] primitive_type;
  logic [7:0] primitive_parameter;
  logic primitive_clk;

  logic enable_next;
  logic slot_phase;
  logic slot;
  logic [10:0] since_align;
  logic since_align_load;
  logic since_align_clk;
  logic align_due;
  logic matching;
  logic align_owed;
  logic match_due;

  logic send_primitive;
  logic send_align;
  logic send_rrdy;
  logic send_ack;
  logic send_nak;
  logic send_queue;
  logic [31:0] slot_data;
  logic slot_k;
  logic slot_is_align;

  // phy enable, dropped only once a cleared RUN has stopped the phy
  assign enable_next = ctl_run | (phy_enable & ~disable_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phy_enable <= 1'b0;
    end else begin
      phy_enable <= enable_next;
    end
  end

  // Slots are decided one cycle ahead of the pins, so they follow the next
  // enable. phy_tx_valid then rises with phy_enable and, at 3 Gb/s, is high
  // in the first enabled cycle.
  assign slot = enable_next & (~ctl_rate_3g | slot_phase);
  assign align_due = since_align == 11'(ALIGN_INTERVAL - 1);
  assign match_due = matching & ~ctl_rate_3g & align_owed;
  assign queue_ready = queue_write_pointer != queue_read_pointer;

  always_comb begin
    send_primitive = 1'b0;
    send_align = 1'b0;
    send_rrdy = 1'b0;
    send_ack = 1'b0;
    send_nak = 1'b0;
    send_queue = 1'b0;
    if (slot) begin
      if (primitive_pending) begin
        send_primitive = 1'b1;
      end else if (align_due || match_due) begin
        send_align = 1'b1;
      end else if (rrdy_count != 8'd0) begin
        send_rrdy = 1'b1;
      end else if (ack_count != 8'd0) begin
        send_ack = 1'b1;
      end else if (nak_count != 8'd0) begin
        send_nak = 1'b1;
      end else if (queue_ready) begin
        send_queue = 1'b1;
      end
    end
  end

  // Each queue row has a clock of its own. The rows are read through a copy
  // of the whole queue, so that no tool infers a memory written on several
  // clocks.
  assign queue_rows = queue_data;

  // queue head and scrambler
  assign head_data = queue_rows[queue_read_pointer[2:0]];
  assign head_k = queue_k[queue_read_pointer[2:0]];
  assign head_type = head_data[15:8];
  assign head_content = ~head_k & in_frame;
  assign head_start = head_k & (head_type == PRIM_SOF || head_type == PRIM_SOAF);
  assign head_end = head_k & (head_type == PRIM_EOF || head_type == PRIM_EOAF);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_frame <= 1'b0;
    end else if (send_queue) begin
      if (head_start) begin
        in_frame <= 1'b1;
      end else if (head_end) begin
        in_frame <= 1'b0;
      end
    end
  end

  // A start primitive reseeds and content advances the scrambler. The two
  // never meet, so the head's k bit picks between them.
  assign scrambler_load = send_queue & (head_start | head_content);

  praia_clock_gate u_scrambler_clock_gate (
    .clk        (core_clk),
    .enable     (scrambler_load),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (scrambler_clk)
  );

  always_ff @(posedge scrambler_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scrambler <= SCRAMBLER_SEED;
    end else begin
      scrambler <= head_k ? SCRAMBLER_SEED : scrambler_next(scrambler);
    end
  end

  always_comb begin
    slot_k = 1'b1;
    if (send_primitive) begin
      slot_data = {8'h00, primitive_parameter, primitive_type, K28_5};
    end else if (send_align) begin
      slot_data = ALIGN_DWORD;
    end else if (send_rrdy) begin
      slot_data = {16'h0000, PRIM_RRDY, K28_5};
    end else if (send_ack) begin
      slot_data = {16'h0000, PRIM_ACK, K28_5};
    end else if (send_nak) begin
      slot_data = {16'h0000, PRIM_NAK, K28_5};
    end else if (send_queue) begin
      slot_data = head_content ? head_data ^ scrambler_key(scrambler) : head_data;
      slot_k = head_k;
    end else begin
      slot_data = IDLE_DWORD;
      slot_k = 1'b0;
    end
  end

  assign slot_is_align = send_align | (send_queue & head_k & (head_type == PRIM_ALIGN));

  // transmit register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phy_tx_data <= IDLE_DWORD;
      phy_tx_k <= 4'b0000;
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_data <= slot_data;
      phy_tx_k <= slot_k ? K_PRIMITIVE : 4'b0000;
      phy_tx_valid <= slot;
    end
  end

  // clock compensation
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_phase <= 1'b1;
    end else begin
      slot_phase <= ~(enable_next & slot_phase);
    end
  end

  // the count stops at the due slot until an ALIGN goes out
  assign since_align_load = slot & (slot_is_align | ~align_due);

  praia_clock_gate u_since_align_clock_gate (
    .clk        (core_clk),
    .enable     (since_align_load),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (since_align_clk)
  );

  always_ff @(posedge since_align_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_align <= '0;
    end else if (slot_is_align) begin
      since_align <= '0;
    end else begin
      since_align <= since_align + 11'd1;
    end
  end

  // Rate matching runs on the wire's view of the connection, from the slot
  // after OPEN_ACCEPT to the slot of its CLOSE or BREAK. rate_match falls as
  // soon as the state machine orders the CLOSE or BREAK, so it is held here
  // until that primitive has gone out.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      matching <= 1'b0;
    end else if (!phy_enable) begin
      matching <= 1'b0;
    end else if (!send_valid && (!primitive_pending || send_primitive)) begin
      matching <= rate_match;
    end
  end

  // A slot that is neither an ALIGN nor a connection primitive owes an ALIGN
  // to the next slot. A connection primitive passes the debt on, and any
  // ALIGN, that of clock compensation included, pays it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_owed <= 1'b0;
    end else if (!matching) begin
      align_owed <= 1'b0;
    end else if (slot && !send_primitive) begin
      align_owed <= ~slot_is_align;
    end
  end

  // connection primitive from the state machine, dropped while the phy is disabled
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primitive_pending <= 1'b0;
    end else if (send_valid) begin
      primitive_pending <= 1'b1;
    end else if (send_primitive || !phy_enable) begin
      primitive_pending <= 1'b0;
    end
  end

  praia_clock_gate u_primitive_clock_gate (
    .clk        (core_clk),
    .enable     (send_valid),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (primitive_clk)
  );

  always_ff @(posedge primitive_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      primitive_type <= PRIM_BREAK;
      primitive_parameter <= 8'h00;
    end else begin
      primitive_type <= send_type;
      primitive_parameter <= send_parameter;
    end
  end

  // pending router events, saturating at 255
  // A response or a stop clears the RRDYs of the ended connection, the one
  // arriving in the same cycle included.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rrdy_count <= '0;
      ack_count <= '0;
      nak_count <= '0;
    end else begin
      if (clear_rrdy) begin
        rrdy_count <= '0;
      end else if (tx_event == EVENT_RRDY && rrdy_count != 8'hFF) begin
        rrdy_count <= rrdy_count + 8'd1 - {7'd0, send_rrdy};
      end else begin
        rrdy_count <= rrdy_count - {7'd0, send_rrdy};
      end
      if (tx_event == EVENT_ACK && ack_count != 8'hFF) begin
        ack_count <= ack_count + 8'd1 - {7'd0, send_ack};
      end else begin
        ack_count <= ack_count - {7'd0, send_ack};
      end
      if (tx_event == EVENT_NAK && nak_count != 8'hFF) begin
        nak_count <= nak_count + 8'd1 - {7'd0, send_nak};
      end else begin
        nak_count <= nak_count - {7'd0, send_nak};
      end
    end
  end

  // transmit queue
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
    end else begin
      if (tx_valid) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (send_queue) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
    end
  end

  // one gated clock a queue row
  for (genvar row = 0; row < TX_QUEUE_DEPTH; row++) begin : g_queue_row
    assign queue_row_write[row] = tx_valid & (queue_write_pointer[2:0] == 3'(row));

    praia_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (queue_row_write[row]),
      .test_enable(scan_en),
      .gated_clk  (queue_row_clk[row])
    );

    always_ff @(posedge queue_row_clk[row]) begin
      queue_data[row] <= tx_data;
      queue_k[row] <= tx_k;
    end
  end

  // router transmit credit, eight at the start and one for each dword taken
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_owed <= 4'(TX_QUEUE_DEPTH);
      rtr_tx_credit <= 1'b0;
    end else begin
      rtr_tx_credit <= ctl_link_start & (credit_owed != 4'd0);
      credit_owed <= credit_owed + {3'b000, send_queue} - {3'b000, ctl_link_start & (credit_owed != 4'd0)};
    end
  end

endmodule
