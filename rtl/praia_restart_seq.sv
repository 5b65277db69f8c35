module praia_restart_seq
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic core_pin_rst_n,
  input logic test_mode,
  input logic scan_en,
  output logic rst_n,
  input logic clear_done,

  input logic reg_req,
  input logic [11:2] reg_addr,
  input logic reg_write,
  input logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_rdata,

  input logic status_valid,
  input logic [3:0] status_phy,
  input logic [6:0] status_data,

  output logic msg_valid,
  output logic [3:0] msg_kind,
  output logic [3:0] msg_phy,
  output logic [31:0] msg_data,
  input logic msg_ready,

  output logic irq_level
);

  localparam logic [11:2] ADDR_SETPOINT = 10'h003;
  localparam logic [11:2] ADDR_RUN = 10'h004;
  localparam logic [11:2] ADDR_RATE = 10'h005;
  localparam logic [11:2] ADDR_RESTART = 10'h006;
  localparam logic [11:2] ADDR_PHY_STATE = 10'h007;
  localparam logic [11:2] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [11:2] ADDR_IRQ_ENABLE = 10'h009;

  praia_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_pin_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  logic [3:0] setpoint;
  logic [15:0] run;
  logic [15:0] rate;
  logic [15:0] running;
  logic [15:0] lock;
  logic [15:0] irq_status;
  logic [15:0] irq_enable;
  logic [31:0] stop_count [16];

  // register access
  logic stop_count_access;
  logic [3:0] stop_index;
  logic access;
  logic write;
  logic [3:0] setpoint_written;

  assign stop_count_access = reg_addr[11:6] == 6'h01;
  assign stop_index = reg_addr[5:2];
  assign access = reg_req && (stop_count_access || (reg_addr >= ADDR_SETPOINT && reg_addr <= ADDR_IRQ_ENABLE));
  assign write = access && reg_write;

  // out-of-range set points store the nearest limit
  assign setpoint_written = reg_wdata < 32'd2 ? 4'd2 : reg_wdata > 32'd12 ? 4'd12 : reg_wdata[3:0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= access;
      reg_rdata <= '0;
      if (access && !reg_write) begin
        if (stop_count_access) begin
          reg_rdata <= stop_count[stop_index];
        end else begin
          case (reg_addr)
            ADDR_SETPOINT: reg_rdata <= {28'd0, setpoint};
            ADDR_RUN: reg_rdata <= {16'd0, run};
            ADDR_RATE: reg_rdata <= {16'd0, rate};
            ADDR_PHY_STATE: reg_rdata <= {lock, running};
            ADDR_IRQ_STATUS: reg_rdata <= {16'd0, irq_status};
            ADDR_IRQ_ENABLE: reg_rdata <= {16'd0, irq_enable};
            default: reg_rdata <= '0;
          endcase
        end
      end
    end
  end

  // status messages
  logic [STOP_BITS-1:0] stops;
  logic stopped;

  assign stops = status_data[6:4];
  assign stopped = status_valid && stops != '0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
      lock <= '0;
    end else if (status_valid) begin
      running[status_phy] <= status_data[0];
      lock[status_phy] <= status_data[1];
    end
  end

  // a write and a stop in the same cycle both count, the write first
  logic [15:0] stop_write;
  logic [15:0] stop_phy;
  logic [31:0] stop_base;
  logic [31:0] stop_sum;

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      stop_write[n] = write && stop_count_access && stop_index == 4'(n);
      stop_phy[n] = stopped && status_phy == 4'(n);
    end
  end

  // one adder serves every phy, since a cycle holds at most one STATUS
  assign stop_base = write && stop_count_access && stop_index == status_phy ? reg_wdata : stop_count[status_phy];
  assign stop_sum = stop_base + 32'(stops);

  for (genvar n = 0; n < 16; n++) begin : g_stop_count
    logic row_clk;

    praia_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(stop_phy[n] || stop_write[n]),
      .test_enable(scan_en | !rst_n),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        stop_count[n] <= '0;
      end else begin
        stop_count[n] <= stop_phy[n] ? stop_sum : reg_wdata;
      end
    end
  end

  // control registers
  logic control_write;
  logic run_clk;
  logic rate_clk;
  logic irq_enable_clk;

  assign control_write = write && (reg_addr == ADDR_SETPOINT || reg_addr == ADDR_RUN || reg_addr == ADDR_RATE);

  praia_clock_gate u_run_gate (
    .clk(core_clk),
    .enable(write && reg_addr == ADDR_RUN),
    .test_enable(scan_en | !rst_n),
    .gated_clk(run_clk)
  );

  praia_clock_gate u_rate_gate (
    .clk(core_clk),
    .enable(write && reg_addr == ADDR_RATE),
    .test_enable(scan_en | !rst_n),
    .gated_clk(rate_clk)
  );

  praia_clock_gate u_irq_enable_gate (
    .clk(core_clk),
    .enable(write && reg_addr == ADDR_IRQ_ENABLE),
    .test_enable(scan_en | !rst_n),
    .gated_clk(irq_enable_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else begin
      run <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= reg_wdata[15:0];
    end
  end

  // the set point keeps core_clk because it resets to 4. A reset that is low from
  // the start of a two-state simulation makes no edge, so a gated copy stays at 0.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint <= 4'd4;
      irq_status <= '0;
      irq_level <= 1'b0;
    end else begin
      if (write && reg_addr == ADDR_SETPOINT) begin
        setpoint <= setpoint_written;
      end

      // a stop in the cycle of a clearing write stays set
      for (int n = 0; n < 16; n++) begin
        if (stopped && status_phy == 4'(n)) begin
          irq_status[n] <= 1'b1;
        end else if (write && reg_addr == ADDR_IRQ_STATUS && reg_wdata[n]) begin
          irq_status[n] <= 1'b0;
        end
      end

      irq_level <= |(irq_status & irq_enable);
    end
  end

  // messages to the partitions. the first START waits a few cycles so that every
  // partition is out of reset, the second one opens the error flushes once the
  // counters are clear
  logic [2:0] start_delay;
  logic start_sent;
  logic counters_sent;
  logic [15:0] control_dirty;
  logic [15:0] restart_pending;
  logic [3:0] control_phy;
  logic [3:0] restart_phy;
  logic [15:0] restart_sent;
  logic [15:0] restart_written;

  assign restart_sent = msg_valid && msg_ready && msg_kind == KIND_RESTART ? 16'd1 << restart_phy : 16'd0;
  assign restart_written = write && reg_addr == ADDR_RESTART ? reg_wdata[15:0] : 16'd0;

  always_comb begin
    control_phy = '0;
    restart_phy = '0;
    for (int n = 15; n >= 0; n--) begin
      if (control_dirty[n]) begin
        control_phy = 4'(n);
      end
      if (restart_pending[n]) begin
        restart_phy = 4'(n);
      end
    end
  end

  always_comb begin
    msg_valid = 1'b0;
    msg_kind = KIND_START;
    msg_phy = '0;
    msg_data = '0;
    if (!start_sent) begin
      msg_valid = start_delay == '1;
    end else if (clear_done && !counters_sent) begin
      msg_valid = 1'b1;
      msg_data = 32'd1;
    end else if (control_dirty != '0) begin
      msg_valid = 1'b1;
      msg_kind = KIND_CONTROL;
      msg_phy = control_phy;
      msg_data = {24'd0, setpoint, 2'd0, rate[control_phy], run[control_phy]};
    end else if (restart_pending != '0) begin
      msg_valid = 1'b1;
      msg_kind = KIND_RESTART;
      msg_phy = restart_phy;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      start_sent <= 1'b0;
      counters_sent <= 1'b0;
      control_dirty <= '1;
      restart_pending <= '0;
    end else begin
      if (start_delay != '1) begin
        start_delay <= start_delay + 3'd1;
      end

      if (msg_valid && msg_ready) begin
        if (msg_kind == KIND_START) begin
          start_sent <= 1'b1;
          counters_sent <= start_sent;
        end
        if (msg_kind == KIND_CONTROL) begin
          control_dirty[control_phy] <= 1'b0;
        end
      end

      // set after the clear so that a write in the sending cycle is sent again
      if (control_write) begin
        control_dirty <= '1;
      end
      restart_pending <= (restart_pending & ~restart_sent) | restart_written;
    end
  end

endmodule
