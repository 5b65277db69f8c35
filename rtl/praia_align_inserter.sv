module praia_align_inserter
  import praia_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        read_hold,
  input  logic [3:0]  ctl_setpoint,
  input  logic [8:0]  write_pointer_gray,
  output logic [8:0]  read_pointer_gray,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  input  logic        read_k,
  input  logic        credit_in,
  input  logic        break_taken,
  output logic [31:0] rtr_rx_data,
  output logic        rtr_rx_k,
  output logic        rtr_rx_valid,
  output logic        rtr_rx_backlog,
  output logic [3:0]  delivered_flags,
  output logic        delivered_mark,
  output logic [8:0]  sts_fill
);

  logic [8:0] read_pointer;
  logic read_pointer_clk;
  logic read_issued;
  logic read_k_stage;
  logic [31:0] capture_data;
  logic capture_k;
  logic capture_valid;
  logic buffer_ready;
  logic hold_space;
  logic read_now;

  // verilator lint_off MULTIDRIVEN
  logic [31:0] hold_data [HOLD_DEPTH];
  logic [HOLD_DEPTH-1:0] hold_k;
  // verilator lint_on MULTIDRIVEN
  logic [31:0] hold_rows [HOLD_DEPTH];
  logic [HOLD_INDEX_WIDTH-1:0] hold_write_index;
  logic [HOLD_INDEX_WIDTH-1:0] hold_read_index;
  logic [3:0] hold_count;
  logic hold_empty;
  logic [HOLD_DEPTH-1:0] hold_row_write;
  logic [HOLD_DEPTH-1:0] hold_row_clk;

  logic in_frame;
  logic above_setpoint;
  logic [4:0] credit_count;
  logic deliver;
  logic capture_keep;
  logic [31:0] head_data;
  logic head_k;
  logic head_valid;
  logic head_mark;
  logic head_drop;
  logic take;
  logic take_hold;
  logic take_capture;
  logic hold_push;
  logic send_head;
  logic [31:0] out_data;
  logic out_k;

  logic signed [9:0] break_balance;
  logic discarding;

  logic [8:0] buffer_fill;
  logic [8:0] fill_total;

  // read decision, closed in one cycle on the Gray pointers
  assign buffer_ready = write_pointer_gray != read_pointer_gray;
  assign hold_space = (hold_count + {3'b000, read_issued} + {3'b000, capture_valid}) < 4'(HOLD_DEPTH);
  assign read_now = ~read_hold & buffer_ready & hold_space;
  assign read_enable = read_now;
  assign read_address = read_pointer[7:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
    end else if (read_hold) begin
      read_issued <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      capture_valid <= read_issued;
    end
  end

  // read pointer, cleared while the read side is held
  praia_clock_gate u_read_pointer_clock_gate (
    .clk        (core_clk),
    .enable     (read_hold | read_now),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_hold) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
      read_pointer_gray <= (read_pointer + 9'd1) ^ ((read_pointer + 9'd1) >> 1);
    end
  end

  // capture register at the SRAM pins, no logic in front of it
  always_ff @(posedge core_clk) begin
    read_k_stage <= read_k;
    capture_data <= read_data;
    capture_k <= read_k_stage;
  end

  // delivery from the head, the holding FIFO first, then the capture register
  assign deliver = ~read_hold & ((credit_count != 5'd0) | credit_in);
  assign hold_empty = hold_count == 4'd0;
  assign capture_keep = capture_valid & ~(~capture_k & ~in_frame & above_setpoint);
  assign head_data = hold_empty ? capture_data : hold_rows[hold_read_index];
  assign head_k = hold_empty ? capture_k : hold_k[hold_read_index];
  assign head_valid = ~hold_empty | capture_keep;
  assign head_mark = head_k & head_data[FLAG_BREAK_MARK];

  // BREAK discard
  // A BREAK taken from the event queue discards the head, without credit,
  // up to and including its mark. A mark that arrives before its BREAK is
  // taken leaves nothing to discard, so the balance runs negative.
  assign discarding = (break_balance > 10'sd0) | ((break_balance == 10'sd0) & break_taken);
  assign head_drop = head_valid & (head_mark | discarding);
  assign take = head_valid & ~read_hold & (deliver | head_drop);
  assign take_hold = take & ~hold_empty;
  assign take_capture = take & hold_empty;
  assign hold_push = capture_keep & ~take_capture;
  assign send_head = deliver & head_valid & ~head_drop;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      break_balance <= '0;
    end else if (read_hold) begin
      break_balance <= '0;
    end else begin
      break_balance <= break_balance + (break_taken ? 10'sd1 : 10'sd0) - ((take & head_mark) ? 10'sd1 : 10'sd0);
    end
  end

  always_comb begin
    if (send_head) begin
      out_data = head_data;
      out_k = head_k;
    end else begin
      out_data = {ALIGN_DWORD[31:8], 8'h00};
      out_k = 1'b1;
    end
  end

  // holding FIFO
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_write_index <= '0;
      hold_read_index <= '0;
      hold_count <= '0;
    end else if (read_hold) begin
      hold_write_index <= '0;
      hold_read_index <= '0;
      hold_count <= '0;
    end else begin
      if (hold_push) begin
        hold_write_index <= (hold_write_index == HOLD_INDEX_WIDTH'(HOLD_DEPTH - 1)) ? '0 : hold_write_index + 1'b1;
      end
      if (take_hold) begin
        hold_read_index <= (hold_read_index == HOLD_INDEX_WIDTH'(HOLD_DEPTH - 1)) ? '0 : hold_read_index + 1'b1;
      end
      hold_count <= hold_count + {3'b000, hold_push} - {3'b000, take_hold};
    end
  end

  // one gated clock a holding row, read through a copy as in the transmit queue
  assign hold_rows = hold_data;

  for (genvar row = 0; row < HOLD_DEPTH; row++) begin : g_hold_row
    assign hold_row_write[row] = hold_push & (hold_write_index == HOLD_INDEX_WIDTH'(row));

    praia_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (hold_row_write[row]),
      .test_enable(scan_en),
      .gated_clk  (hold_row_clk[row])
    );

    always_ff @(posedge hold_row_clk[row]) begin
      hold_data[row] <= capture_data;
      hold_k[row] <= capture_k;
    end
  end

  // frame state of the read stream, from the flags of each primitive read
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_frame <= 1'b0;
    end else if (read_hold) begin
      in_frame <= 1'b0;
    end else if (capture_valid && capture_k) begin
      in_frame <= capture_data[FLAG_IN_FRAME];
    end
  end

  // router credit, cleared only by the core reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count + {4'b0000, credit_in} - {4'b0000, deliver};
    end
  end

  // output register
  // delivered_mark flags the slot in which a mark left the head. That slot
  // carries no dword, and it parts what was received before the BREAK from
  // what came after it in either order of BREAK and mark.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rtr_rx_valid <= 1'b0;
      rtr_rx_k <= 1'b0;
      rtr_rx_data <= '0;
      delivered_flags <= '0;
      delivered_mark <= 1'b0;
    end else begin
      rtr_rx_valid <= deliver;
      rtr_rx_k <= out_k;
      delivered_mark <= take & head_mark;
      if (out_k) begin
        rtr_rx_data <= {out_data[31:8], K28_5};
        delivered_flags <= out_data[3:0];
      end else begin
        rtr_rx_data <= out_data;
        delivered_flags <= 4'h0;
      end
    end
  end

  // fill, counting the buffer, reads in flight and the holding FIFO
  assign buffer_fill = gray9_to_binary(write_pointer_gray) - read_pointer;
  assign fill_total = buffer_fill + {5'b00000, hold_count} + {8'h00, read_issued} + {8'h00, capture_valid};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sts_fill <= '0;
      above_setpoint <= 1'b0;
      rtr_rx_backlog <= 1'b0;
    end else if (read_hold) begin
      sts_fill <= '0;
      above_setpoint <= 1'b0;
      rtr_rx_backlog <= 1'b0;
    end else begin
      sts_fill <= fill_total;
      above_setpoint <= sts_fill > {5'b00000, ctl_setpoint};
      rtr_rx_backlog <= sts_fill > ({5'b00000, ctl_setpoint} + 9'd8);
    end
  end

endmodule
