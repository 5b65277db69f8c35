module praia_rx_decoder
  import praia_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        pin_valid,
  input  logic [31:0] pin_data,
  input  logic [3:0]  pin_k,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        write_k,
  output logic        write_mark,
  output logic        event_valid,
  output logic [1:0]  event_code,
  output logic        invalid_dword
);

  logic [7:0] primitive_type;
  logic is_data;
  logic is_primitive;
  logic is_deletable;
  logic is_event;
  logic is_in_order;
  logic is_start;
  logic is_finish;
  logic is_break;
  logic content;
  logic [1:0] code;

  logic in_frame;
  logic frame_is_sof;
  logic [15:0] scrambler;
  logic scrambler_load;
  logic scrambler_clk;

  logic decoded_valid;
  logic [31:0] decoded_data;
  logic decoded_k;
  logic decoded_content;
  logic decoded_start;
  logic decoded_finish;
  logic decoded_frame_end;
  logic decoded_delimiter_error;
  logic decoded_in_frame;
  logic decoded_break;
  logic decoded_event_valid;
  logic [1:0] decoded_event_code;

  logic [31:0] crc;
  logic [31:0] last_content;
  logic have_last;
  logic crc_load;
  logic crc_clk;
  logic last_load;
  logic last_clk;
  logic crc_error;
  logic [7:0] flags;

  // classify
  assign primitive_type = pin_data[15:8];
  assign is_data = pin_valid && (pin_k == 4'b0000);

  always_comb begin
    is_deletable = 1'b0;
    is_event = 1'b0;
    is_in_order = 1'b0;
    code = EVENT_CODE_BREAK;
    case (primitive_type)
      PRIM_ALIGN,
      PRIM_NOTIFY: begin
        is_deletable = 1'b1;
      end
      PRIM_RRDY: begin
        is_event = 1'b1;
        code = EVENT_RRDY;
      end
      PRIM_ACK: begin
        is_event = 1'b1;
        code = EVENT_ACK;
      end
      PRIM_NAK: begin
        is_event = 1'b1;
        code = EVENT_NAK;
      end
      PRIM_BREAK: begin
        is_event = 1'b1;
      end
      PRIM_SOF,
      PRIM_EOF,
      PRIM_SOAF,
      PRIM_EOAF,
      PRIM_OPEN_ACCEPT,
      PRIM_OPEN_REJECT,
      PRIM_CLOSE,
      PRIM_DONE: begin
        is_in_order = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign is_primitive = pin_valid && (pin_k == K_PRIMITIVE) && (pin_data[7:0] == K28_5) && (is_deletable || is_event || is_in_order);
  assign is_start = is_primitive && (primitive_type == PRIM_SOF || primitive_type == PRIM_SOAF);
  assign is_finish = is_primitive && (primitive_type == PRIM_EOF || primitive_type == PRIM_EOAF);
  assign is_break = is_primitive && primitive_type == PRIM_BREAK;
  assign content = is_data & in_frame;

  // frame state
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
      frame_is_sof <= 1'b0;
    end else if (is_start) begin
      in_frame <= 1'b1;
      frame_is_sof <= primitive_type == PRIM_SOF;
    end else if (is_finish) begin
      in_frame <= 1'b0;
    end
  end

  // descrambler, reseeded by a start primitive and advanced by content
  assign scrambler_load = is_start | content;

  praia_clock_gate u_scrambler_clock_gate (
    .clk        (rx_clk),
    .enable     (scrambler_load),
    .test_enable(scan_en | !rx_rst_n),
    .gated_clk  (scrambler_clk)
  );

  always_ff @(posedge scrambler_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      scrambler <= SCRAMBLER_SEED;
    end else if (is_start) begin
      scrambler <= SCRAMBLER_SEED;
    end else begin
      scrambler <= scrambler_next(scrambler);
    end
  end

  // decode register
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      decoded_valid <= 1'b0;
      decoded_k <= 1'b0;
      decoded_content <= 1'b0;
      decoded_start <= 1'b0;
      decoded_finish <= 1'b0;
      decoded_frame_end <= 1'b0;
      decoded_delimiter_error <= 1'b0;
      decoded_in_frame <= 1'b0;
      decoded_break <= 1'b0;
      decoded_event_valid <= 1'b0;
      decoded_event_code <= EVENT_CODE_BREAK;
      invalid_dword <= 1'b0;
    end else begin
      decoded_valid <= is_data | (is_primitive & is_in_order) | is_break;
      decoded_k <= is_primitive;
      decoded_content <= content;
      decoded_start <= is_start;
      decoded_finish <= is_finish & in_frame;
      decoded_frame_end <= is_finish & in_frame & frame_is_sof & (primitive_type == PRIM_EOF);
      decoded_delimiter_error <= (is_start & in_frame) | (is_finish & ~in_frame);
      decoded_in_frame <= is_start | (in_frame & ~is_finish);
      decoded_break <= is_break;
      decoded_event_valid <= is_primitive & is_event;
      decoded_event_code <= code;
      invalid_dword <= pin_valid & ~is_data & ~is_primitive;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (content) begin
      decoded_data <= pin_data ^ scrambler_key(scrambler);
    end else begin
      decoded_data <= pin_data;
    end
  end

  // crc over all content but the last dword, which is held aside
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      have_last <= 1'b0;
    end else if (decoded_start) begin
      have_last <= 1'b0;
    end else if (decoded_content) begin
      have_last <= 1'b1;
    end
  end

  assign crc_load = decoded_start | (decoded_content & have_last);
  assign last_load = ~decoded_start & decoded_content;

  praia_clock_gate u_crc_clock_gate (
    .clk        (rx_clk),
    .enable     (crc_load),
    .test_enable(scan_en | !rx_rst_n),
    .gated_clk  (crc_clk)
  );

  praia_clock_gate u_last_clock_gate (
    .clk        (rx_clk),
    .enable     (last_load),
    .test_enable(scan_en | !rx_rst_n),
    .gated_clk  (last_clk)
  );

  always_ff @(posedge crc_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      crc <= CRC_INIT;
    end else if (decoded_start) begin
      crc <= CRC_INIT;
    end else begin
      crc <= crc32_next(crc, last_content);
    end
  end

  always_ff @(posedge last_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      last_content <= '0;
    end else begin
      last_content <= decoded_data;
    end
  end

  assign crc_error = decoded_finish & ~(have_last & (last_content == ~crc));

  // A primitive always carries K28.5 in byte 0, so the buffer keeps the frame
  // flags there instead. The align inserter puts K28.5 back.
  always_comb begin
    flags = 8'h00;
    flags[FLAG_CRC_ERROR] = crc_error;
    flags[FLAG_DELIMITER_ERROR] = decoded_delimiter_error;
    flags[FLAG_FRAME_END] = decoded_frame_end;
    flags[FLAG_IN_FRAME] = decoded_in_frame;
    flags[FLAG_BREAK_MARK] = decoded_break;
  end

  // write register
  // A BREAK is also written to the buffer as a mark, in the same edge as its
  // event, so that the mark lands behind every dword received before it.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_valid <= 1'b0;
      write_k <= 1'b0;
      write_mark <= 1'b0;
      event_valid <= 1'b0;
      event_code <= EVENT_CODE_BREAK;
    end else begin
      write_valid <= decoded_valid;
      write_k <= decoded_k;
      write_mark <= decoded_break;
      event_valid <= decoded_event_valid;
      event_code <= decoded_event_code;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (decoded_k) begin
      write_data <= {decoded_data[31:8], flags};
    end else begin
      write_data <= decoded_data;
    end
  end

endmodule
