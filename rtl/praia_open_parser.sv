module praia_open_parser
  import praia_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        read_hold,
  input  logic        dword_valid,
  input  logic        dword_k,
  input  logic [31:0] dword_data,
  input  logic [3:0]  dword_flags,
  input  logic        dword_mark,
  input  logic        fields_frozen,
  output logic        open_good,
  output logic        open_bad,
  // verilator lint_off MULTIDRIVEN
  output logic [63:0] open_address,
  // verilator lint_on MULTIDRIVEN
  output logic [3:0]  open_rate,
  output logic [3:0]  open_protocol,
  output logic [15:0] open_tag,
  output logic        close_delivered,
  output logic        done_delivered,
  output logic        err_crc,
  output logic        err_frame,
  output logic        err_delimiter
);

  logic [7:0] primitive_type;
  logic is_primitive;
  logic start;
  logic finish;
  logic eoaf;
  logic content;
  logic in_address_frame;
  logic [2:0] content_count;
  logic [3:0] frame_type;
  logic [3:0] frame_rate;
  logic frame_good;
  logic frame_load;
  logic frame_clk;
  logic fields_load;
  logic [2:0] field_write;
  logic [2:0] field_clk;

  assign primitive_type = dword_data[15:8];
  assign is_primitive = dword_valid & dword_k;
  assign start = is_primitive & (primitive_type == PRIM_SOF || primitive_type == PRIM_SOAF);
  assign finish = is_primitive & (primitive_type == PRIM_EOF || primitive_type == PRIM_EOAF);
  assign eoaf = is_primitive & (primitive_type == PRIM_EOAF);
  assign content = dword_valid & ~dword_k & in_address_frame;

  assign frame_good = (content_count == 3'(OPEN_FRAME_DWORDS)) && (frame_type == FRAME_TYPE_OPEN) && (frame_rate == RATE_3G || frame_rate == RATE_6G) && !dword_flags[FLAG_CRC_ERROR];

  // address frame capture
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_address_frame <= 1'b0;
      content_count <= '0;
      open_good <= 1'b0;
      open_bad <= 1'b0;
    end else if (read_hold) begin
      in_address_frame <= 1'b0;
      content_count <= '0;
      open_good <= 1'b0;
      open_bad <= 1'b0;
    end else begin
      open_good <= 1'b0;
      open_bad <= 1'b0;

      // An address frame ended by anything but a good EOAF is an error. A
      // BREAK's mark ends it too, since the dwords behind the mark may be the
      // tail of a later frame whose start was dropped as overflow.
      if (in_address_frame && (start || finish || dword_mark)) begin
        open_good <= eoaf & frame_good;
        open_bad <= ~(eoaf & frame_good);
      end

      if (start) begin
        in_address_frame <= primitive_type == PRIM_SOAF;
        content_count <= '0;
      end else if (finish || dword_mark) begin
        in_address_frame <= 1'b0;
      end else if (content) begin
        if (content_count != 3'd7) begin
          content_count <= content_count + 3'd1;
        end
      end
    end
  end

  // frame type and rate from the first content dword
  assign frame_load = ~read_hold & content & (content_count == 3'd0);

  praia_clock_gate u_frame_clock_gate (
    .clk        (core_clk),
    .enable     (frame_load),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_type <= '0;
      frame_rate <= '0;
    end else begin
      frame_type <= dword_data[31:28];
      frame_rate <= dword_data[23:20];
    end
  end

  // Request fields stay put while an OPEN request waits for the ring node.
  // Each of the first three content dwords loads its own fields.
  assign fields_load = content & ~fields_frozen;

  for (genvar field = 0; field < 3; field++) begin : g_field
    assign field_write[field] = fields_load & (content_count == 3'(field));

    praia_clock_gate u_clock_gate (
      .clk        (core_clk),
      .enable     (field_write[field]),
      .test_enable(scan_en | !core_rst_n),
      .gated_clk  (field_clk[field])
    );
  end

  always_ff @(posedge field_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_protocol <= '0;
      open_rate <= '0;
      open_tag <= '0;
    end else begin
      open_protocol <= dword_data[27:24];
      open_rate <= dword_data[23:20];
      open_tag <= dword_data[15:0];
    end
  end

  always_ff @(posedge field_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_address[63:32] <= '0;
    end else begin
      open_address[63:32] <= dword_data;
    end
  end

  always_ff @(posedge field_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      open_address[31:0] <= '0;
    end else begin
      open_address[31:0] <= dword_data;
    end
  end

  // delivered is_primitive counts
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      close_delivered <= 1'b0;
      done_delivered <= 1'b0;
      err_crc <= 1'b0;
      err_frame <= 1'b0;
      err_delimiter <= 1'b0;
    end else begin
      close_delivered <= is_primitive & (primitive_type == PRIM_CLOSE) & ~read_hold;
      done_delivered <= is_primitive & (primitive_type == PRIM_DONE) & ~read_hold;
      err_crc <= is_primitive & dword_flags[FLAG_CRC_ERROR] & ~read_hold;
      err_frame <= is_primitive & dword_flags[FLAG_FRAME_END] & ~read_hold;
      err_delimiter <= is_primitive & dword_flags[FLAG_DELIMITER_ERROR] & ~read_hold;
    end
  end

endmodule
