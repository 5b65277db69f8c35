module praia_ahb_regs (
  input logic hclk,
  input logic hrst_n,
  input logic core_clk,
  input logic core_rst_n,
  input logic core_pin_rst_n,
  input logic scan_en,

  input logic ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0] ahb_htrans,
  input logic ahb_hwrite,
  input logic [2:0] ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic irq,

  output logic reg_req,
  output logic [11:2] reg_addr,
  output logic reg_write,
  output logic [31:0] reg_wdata,
  input logic reg_done,
  input logic [31:0] reg_rdata,
  input logic irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h5052_4C4C;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0000;
  localparam int READY_DELAY = 3;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FIRST,
    STATE_WAIT,
    STATE_DONE,
    STATE_ERROR_1,
    STATE_ERROR_2
  } state_t;

  // hclk side
  state_t state;
  logic [11:0] addr_q;
  logic write_q;
  logic [2:0] size_q;
  logic [31:0] hrdata_q;
  logic req_h;
  logic [11:2] xfer_addr;
  logic xfer_write;
  logic [31:0] xfer_wdata;

  logic ack_core;
  logic busy_core;
  logic ack_h;
  logic busy_h;
  logic core_released_h;
  logic core_alive_h;
  logic [2:0] ready_count;
  logic core_ready_h;
  logic [31:0] rdata_core;

  // response decode
  assign ahb_hreadyout = state == STATE_IDLE || state == STATE_DONE || state == STATE_ERROR_2;
  assign ahb_hresp = state == STATE_ERROR_1 || state == STATE_ERROR_2;
  assign ahb_hrdata = hrdata_q;

  logic accept;
  logic size_bad;
  logic is_id;
  logic is_version;
  logic is_core;

  assign accept = ahb_hready && ahb_hreadyout;
  assign size_bad = size_q != 3'd2 || addr_q[1:0] != 2'd0;
  assign is_id = addr_q[11:2] == 10'h000;
  assign is_version = addr_q[11:2] == 10'h001;
  assign is_core = (addr_q[11:2] >= 10'h003 && addr_q[11:2] <= 10'h009)
                || (addr_q[11:6] == 6'h01 || addr_q[11:6] == 6'h02)
                || addr_q[11:10] == 2'b01;

  // core domain state, seen from hclk
  praia_sync u_alive_sync (
    .clk(hclk),
    .rst_n(core_pin_rst_n),
    .data_in(1'b1),
    .data_out(core_released_h)
  );

  // The raw pin clears u_alive_sync at any point of an hclk cycle, so its
  // output feeds only a second synchronizer, which no reset clears.
  praia_sync u_alive_hold_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .data_in(core_released_h),
    .data_out(core_alive_h)
  );

  praia_sync u_ack_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .data_in(ack_core),
    .data_out(ack_h)
  );

  praia_sync u_busy_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .data_in(busy_core),
    .data_out(busy_h)
  );

  // Cleared through the synchronized core reset only, so that an hclk reset
  // alone does not refuse accesses.
  always_ff @(posedge hclk) begin
    if (!core_alive_h) begin
      ready_count <= '0;
    end else if (ready_count != 3'(READY_DELAY)) begin
      ready_count <= ready_count + 3'd1;
    end
  end

  assign core_ready_h = core_alive_h && ready_count == 3'(READY_DELAY);

  // address phase
  logic address_clk;

  praia_clock_gate u_address_gate (
    .clk(hclk),
    .enable(accept),
    .test_enable(scan_en | !hrst_n),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      size_q <= '0;
    end else begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  // read data
  logic local_read;
  logic core_read;
  logic hrdata_clk;

  assign local_read = state == STATE_FIRST && !size_bad && !is_core && !write_q;
  assign core_read = state == STATE_WAIT && core_ready_h && req_h && ack_h && !write_q;

  praia_clock_gate u_hrdata_gate (
    .clk(hclk),
    .enable(local_read || core_read),
    .test_enable(scan_en | !hrst_n),
    .gated_clk(hrdata_clk)
  );

  always_ff @(posedge hrdata_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      hrdata_q <= '0;
    end else if (state == STATE_WAIT) begin
      hrdata_q <= rdata_core;
    end else begin
      hrdata_q <= is_id ? ID_VALUE : is_version ? VERSION_VALUE : '0;
    end
  end

  // data phase
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state <= STATE_IDLE;
      req_h <= 1'b0;
    end else begin
      case (state)
        STATE_FIRST: begin
          if (size_bad) begin
            state <= STATE_ERROR_1;
          end else if (is_core) begin
            state <= core_ready_h ? STATE_WAIT : STATE_ERROR_1;
          end else begin
            state <= STATE_DONE;
          end
        end
        STATE_WAIT: begin
          if (!core_ready_h) begin
            req_h <= 1'b0;
            state <= STATE_ERROR_1;
          end else if (req_h && ack_h) begin
            req_h <= 1'b0;
            state <= STATE_DONE;
          end else if (!req_h && !ack_h && !busy_h) begin
            req_h <= 1'b1;
          end
        end
        STATE_ERROR_1: begin
          state <= STATE_ERROR_2;
        end
        default: begin
          if (accept) begin
            state <= ahb_hsel && ahb_htrans[1] ? STATE_FIRST : STATE_IDLE;
          end
        end
      endcase
    end
  end

  // held for the core side while req_h is high; never reset, so that an hclk reset
  // cannot change them under a request the core side is still taking
  logic xfer_clk;

  praia_clock_gate u_xfer_gate (
    .clk(hclk),
    .enable(state == STATE_WAIT && !req_h && !ack_h && !busy_h),
    .test_enable(scan_en),
    .gated_clk(xfer_clk)
  );

  always_ff @(posedge xfer_clk) begin
    xfer_addr <= addr_q[11:2];
    xfer_write <= write_q;
    xfer_wdata <= ahb_hwdata;
  end

  // interrupt
  logic irq_h;

  praia_sync u_irq_sync (
    .clk(hclk),
    .rst_n(hrst_n),
    .data_in(irq_level),
    .data_out(irq_h)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_h;
    end
  end

  // core side
  logic req_core;

  // The hclk side can see a core reset late and hold req_h past its end, so a
  // request is taken only once req_h has been seen low since the reset. The
  // synchronizer is not reset, so that a request held across the reset shows.
  praia_sync u_req_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .data_in(req_h),
    .data_out(req_core)
  );

  logic request_armed;
  logic request_load;
  logic request_clk;
  logic rdata_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_armed <= 1'b0;
    end else if (!req_core) begin
      request_armed <= 1'b1;
    end
  end

  assign request_load = req_core && !busy_core && request_armed;

  praia_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(request_load),
    .test_enable(scan_en | !core_rst_n),
    .gated_clk(request_clk)
  );

  praia_clock_gate u_rdata_gate (
    .clk(core_clk),
    .enable(reg_done),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_addr <= '0;
      reg_write <= 1'b0;
      reg_wdata <= '0;
    end else begin
      reg_addr <= xfer_addr;
      reg_write <= xfer_write;
      reg_wdata <= xfer_wdata;
    end
  end

  // never reset, so that a core reset cannot change the data while the hclk
  // side takes it on an acknowledge it has already seen
  always_ff @(posedge rdata_clk) begin
    rdata_core <= reg_rdata;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_core <= 1'b0;
      ack_core <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= 1'b0;

      if (request_load) begin
        busy_core <= 1'b1;
        reg_req <= 1'b1;
      end

      if (reg_done) begin
        ack_core <= 1'b1;
      end

      if (ack_core && !req_core) begin
        ack_core <= 1'b0;
        busy_core <= 1'b0;
      end
    end
  end

endmodule
