module praia_elastic_buffer
  import praia_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        write_k,
  input  logic        write_mark,
  input  logic        event_valid,
  input  logic [1:0]  event_code,
  input  logic        invalid_dword,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_hold,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  output logic        read_k,
  input  logic [8:0]  read_pointer_gray,
  output logic [8:0]  write_pointer_gray,

  output logic [1:0]  rtr_rx_event,
  output logic        break_received,
  output logic        err_invalid_dword,
  output logic        err_overflow,
  output logic        err_event_overflow,
  output logic        err_nak_received
);

  localparam int ERROR_KINDS = 3;

  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic write_clk;
  logic [8:0] read_gray_rx;
  logic [8:0] read_pointer_rx;
  logic full;
  logic [2:0] marks_owed;
  logic mark_owed;
  logic break_accept;
  logic store_mark;
  logic store_dword;
  logic [31:0] store_data;
  logic write_accept;
  logic overflow;
  // verilator lint_off MULTIDRIVEN
  logic [255:0] primitive_flag;
  // verilator lint_on MULTIDRIVEN
  logic [15:0] flag_group_write;
  logic [15:0] flag_group_clk;

  // verilator lint_off MULTIDRIVEN
  logic [1:0] event_memory [EVENT_DEPTH];
  // verilator lint_on MULTIDRIVEN
  logic [1:0] event_words [EVENT_DEPTH];
  logic [EVENT_DEPTH-1:0] event_row_write;
  logic [EVENT_DEPTH-1:0] event_row_clk;
  logic [3:0] event_write_pointer;
  logic [3:0] event_write_gray;
  logic event_write_clk;
  logic [3:0] event_read_gray_rx;
  logic [3:0] event_read_pointer_rx;
  logic event_full;
  logic event_accept;
  logic event_drop;
  logic break_event;

  logic [ERROR_KINDS-1:0] error_pulse;
  logic [ERROR_KINDS-1:0] error_clk;
  // verilator lint_off MULTIDRIVEN
  logic [3:0] error_count [ERROR_KINDS];
  logic [3:0] error_gray [ERROR_KINDS];
  // verilator lint_on MULTIDRIVEN
  logic [4*ERROR_KINDS-1:0] error_gray_flat;
  logic [4*ERROR_KINDS-1:0] error_gray_core_flat;
  logic [3:0] error_count_core [ERROR_KINDS];
  logic [ERROR_KINDS-1:0] error_seen;

  logic [3:0] event_write_gray_core;
  logic [3:0] event_read_pointer;
  logic [3:0] event_read_gray;
  logic event_read_clk;
  logic event_ready;
  logic [1:0] event_head;

  // buffer write
  // A BREAK goes into the event queue and, as its mark, into the buffer, so
  // that every BREAK taken on the core side has a mark to discard up to. A
  // mark that finds the buffer full is owed, and the next free row takes it
  // ahead of any later dword, which is dropped meanwhile. The BREAK itself
  // still goes out at once, since its discard is what frees the buffer.
  assign full = (write_pointer[8] != read_pointer_rx[8]) && (write_pointer[7:0] == read_pointer_rx[7:0]);
  assign break_event = event_valid && event_code == EVENT_CODE_BREAK;
  assign mark_owed = marks_owed != 3'd0;
  assign break_accept = break_event & event_accept;
  assign store_mark = ~full & (mark_owed | break_accept);
  assign store_dword = write_valid & ~write_mark & ~full & ~mark_owed;
  assign write_accept = store_mark | store_dword;
  // an owed mark also reads as in frame, so that no dword behind it is dropped as idle
  assign store_data = write_data | ({32{mark_owed}} & ((32'd1 << FLAG_BREAK_MARK) | (32'd1 << FLAG_IN_FRAME)));
  assign overflow = write_valid & ~write_mark & ~store_dword;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      marks_owed <= '0;
    end else if (break_accept & ~store_mark) begin
      marks_owed <= marks_owed + 3'd1;
    end else if (store_mark & ~break_accept) begin
      marks_owed <= marks_owed - 3'd1;
    end
  end

  praia_clock_gate u_write_clock_gate (
    .clk        (rx_clk),
    .enable     (write_accept),
    .test_enable(scan_en | !rx_rst_n),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
      write_gray <= (write_pointer + 9'd1) ^ ((write_pointer + 9'd1) >> 1);
    end
  end

  // The flag column has one flop a row, so a gate serves a group of sixteen
  // rows and the low address bits still pick the row within it.
  for (genvar group = 0; group < 16; group++) begin : g_flag_group
    assign flag_group_write[group] = write_accept & (write_pointer[7:4] == 4'(group));

    praia_clock_gate u_clock_gate (
      .clk        (rx_clk),
      .enable     (flag_group_write[group]),
      .test_enable(scan_en),
      .gated_clk  (flag_group_clk[group])
    );

    always_ff @(posedge flag_group_clk[group]) begin
      for (int row = 0; row < 16; row++) begin
        if (write_pointer[3:0] == 4'(row)) begin
          primitive_flag[16 * group + row] <= write_k | mark_owed;
        end
      end
    end
  end

  praia_sram_2p256x32 u_sram (
    .write_clk    (rx_clk),
    .write_enable (write_accept),
    .write_address(write_pointer[7:0]),
    .write_data   (store_data),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // the entry at the read address is stable, its write pointer having crossed
  assign read_k = primitive_flag[read_address];

  // read pointer into the rx domain for the full test
  praia_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clk     (rx_clk),
    .rst_n   (rx_rst_n),
    .data_in (read_pointer_gray),
    .data_out(read_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_pointer_rx <= '0;
    end else begin
      read_pointer_rx <= gray9_to_binary(read_gray_rx);
    end
  end

  // write pointer into the core domain
  praia_sync #(.WIDTH(9)) u_write_pointer_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (write_gray),
    .data_out(write_pointer_gray)
  );

  // event queue write
  assign event_full = (event_write_pointer[3] != event_read_pointer_rx[3]) && (event_write_pointer[2:0] == event_read_pointer_rx[2:0]);
  // a BREAK that finds the buffer full with seven marks owed is dropped as if the queue were full
  assign event_accept = event_valid & ~event_full & ~(break_event & full & (&marks_owed));
  assign event_drop = event_valid & ~event_accept;

  praia_clock_gate u_event_write_clock_gate (
    .clk        (rx_clk),
    .enable     (event_accept),
    .test_enable(scan_en | !rx_rst_n),
    .gated_clk  (event_write_clk)
  );

  always_ff @(posedge event_write_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      event_write_pointer <= '0;
      event_write_gray <= '0;
    end else begin
      event_write_pointer <= event_write_pointer + 4'd1;
      event_write_gray <= (event_write_pointer + 4'd1) ^ ((event_write_pointer + 4'd1) >> 1);
    end
  end

  // one gated clock an event word
  for (genvar row = 0; row < EVENT_DEPTH; row++) begin : g_event_row
    assign event_row_write[row] = event_accept & (event_write_pointer[2:0] == 3'(row));

    praia_clock_gate u_clock_gate (
      .clk        (rx_clk),
      .enable     (event_row_write[row]),
      .test_enable(scan_en),
      .gated_clk  (event_row_clk[row])
    );

    always_ff @(posedge event_row_clk[row]) begin
      event_memory[row] <= event_code;
    end
  end

  praia_sync #(.WIDTH(4)) u_event_read_sync (
    .clk     (rx_clk),
    .rst_n   (rx_rst_n),
    .data_in (event_read_gray),
    .data_out(event_read_gray_rx)
  );

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      event_read_pointer_rx <= '0;
    end else begin
      event_read_pointer_rx <= gray4_to_binary(event_read_gray_rx);
    end
  end

  // rx error counts, carried across as Gray counts
  assign error_pulse = {event_drop, overflow, invalid_dword};

  for (genvar kind = 0; kind < ERROR_KINDS; kind++) begin : g_error
    praia_clock_gate u_clock_gate (
      .clk        (rx_clk),
      .enable     (error_pulse[kind]),
      .test_enable(scan_en | !rx_rst_n),
      .gated_clk  (error_clk[kind])
    );

    always_ff @(posedge error_clk[kind] or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        error_count[kind] <= '0;
        error_gray[kind] <= '0;
      end else begin
        error_count[kind] <= error_count[kind] + 4'd1;
        error_gray[kind] <= (error_count[kind] + 4'd1) ^ ((error_count[kind] + 4'd1) >> 1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ERROR_KINDS; i++) begin
      error_gray_flat[4*i +: 4] = error_gray[i];
    end
  end

  praia_sync #(.WIDTH(4 * ERROR_KINDS)) u_error_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (error_gray_flat),
    .data_out(error_gray_core_flat)
  );

  // core error pulses, one a cycle for each kind
  always_comb begin
    for (int i = 0; i < ERROR_KINDS; i++) begin
      error_seen[i] = gray4_to_binary(error_gray_core_flat[4*i +: 4]) != error_count_core[i];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < ERROR_KINDS; i++) begin
        error_count_core[i] <= '0;
      end
      err_invalid_dword <= 1'b0;
      err_overflow <= 1'b0;
      err_event_overflow <= 1'b0;
    end else if (read_hold) begin
      for (int i = 0; i < ERROR_KINDS; i++) begin
        error_count_core[i] <= '0;
      end
      err_invalid_dword <= 1'b0;
      err_overflow <= 1'b0;
      err_event_overflow <= 1'b0;
    end else begin
      for (int i = 0; i < ERROR_KINDS; i++) begin
        if (error_seen[i]) begin
          error_count_core[i] <= error_count_core[i] + 4'd1;
        end
      end
      err_invalid_dword <= error_seen[0];
      err_overflow <= error_seen[1];
      err_event_overflow <= error_seen[2];
    end
  end

  // event queue read
  praia_sync #(.WIDTH(4)) u_event_write_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (event_write_gray),
    .data_out(event_write_gray_core)
  );

  assign event_ready = (event_write_gray_core != event_read_gray) & ~read_hold;
  // event words are read through a copy, each having its own write clock
  assign event_words = event_memory;
  assign event_head = event_words[event_read_pointer[2:0]];

  // read pointer, cleared while the read side is held
  praia_clock_gate u_event_read_clock_gate (
    .clk        (core_clk),
    .enable     (read_hold | event_ready),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (event_read_clk)
  );

  always_ff @(posedge event_read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_read_pointer <= '0;
      event_read_gray <= '0;
    end else if (read_hold) begin
      event_read_pointer <= '0;
      event_read_gray <= '0;
    end else begin
      event_read_pointer <= event_read_pointer + 4'd1;
      event_read_gray <= (event_read_pointer + 4'd1) ^ ((event_read_pointer + 4'd1) >> 1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rtr_rx_event <= EVENT_NONE;
      break_received <= 1'b0;
      err_nak_received <= 1'b0;
    end else if (read_hold) begin
      rtr_rx_event <= EVENT_NONE;
      break_received <= 1'b0;
      err_nak_received <= 1'b0;
    end else begin
      if (event_ready && event_head != EVENT_CODE_BREAK) begin
        rtr_rx_event <= event_head;
      end else begin
        rtr_rx_event <= EVENT_NONE;
      end
      break_received <= event_ready & (event_head == EVENT_CODE_BREAK);
      err_nak_received <= event_ready & (event_head == EVENT_NAK);
    end
  end

endmodule
