module praia_err_counters
  import praia_ring_pkg::*;
(
  input logic core_clk,
  input logic rst_n,
  input logic scan_en,
  output logic clear_done,

  input logic increment_valid,
  input logic [7:0] increment_addr,
  input logic [ERR_AMOUNT_BITS-1:0] increment_amount,

  input logic reg_req,
  input logic [11:2] reg_addr,
  input logic reg_write,
  input logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_rdata
);

  localparam int FIFO_DEPTH = 8;

  // increment queue
  logic [7:0] fifo_addr [FIFO_DEPTH];
  logic [ERR_AMOUNT_BITS-1:0] fifo_amount [FIFO_DEPTH];
  logic [3:0] fifo_count;
  logic [2:0] fifo_head;
  logic [2:0] fifo_tail;
  logic fifo_pop;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic entry_clk;

    praia_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(increment_valid && fifo_tail == 3'(e)),
      .test_enable(scan_en | !rst_n),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        fifo_addr[e] <= '0;
        fifo_amount[e] <= '0;
      end else begin
        fifo_addr[e] <= increment_addr;
        fifo_amount[e] <= increment_amount;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      if (increment_valid) begin
        fifo_tail <= fifo_tail + 3'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 4'(increment_valid) - 4'(fifo_pop);
    end
  end

  // register access waits for the clear and an empty pipeline
  logic access_pending;
  logic access_write;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;

  logic access_load;
  logic access_clk;

  assign access_load = reg_req && reg_addr[11:10] == 2'b01;

  praia_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(access_load),
    .test_enable(scan_en | !rst_n),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= reg_write;
      access_addr <= reg_addr[9:2];
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      if (access_load) begin
        access_pending <= 1'b1;
      end else if (reg_done) begin
        access_pending <= 1'b0;
      end
    end
  end

  // clear sweep after reset
  logic [7:0] clear_addr;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_addr <= '0;
    end else if (!clear_done) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clear_done <= 1'b1;
      end
    end
  end

  // read-modify-write pipeline: read, capture, write, two in flight at most.
  // the second of two back-to-back reads may miss the first one's write, so the
  // last write is forwarded when the addresses match.
  logic read_valid;
  logic read_is_access;
  logic [7:0] read_addr;
  logic [ERR_AMOUNT_BITS-1:0] read_amount;
  logic capture_valid;
  logic capture_is_access;
  logic [7:0] capture_addr;
  logic [ERR_AMOUNT_BITS-1:0] capture_amount;
  logic [31:0] capture_data;
  logic last_write_valid;
  logic [7:0] last_write_addr;
  logic [31:0] last_write_data;

  logic pipeline_empty;
  logic write_back;
  logic start_access;
  logic start_increment;
  logic [31:0] sum;

  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_addr;
  logic [31:0] sram_wdata;
  logic [31:0] sram_rdata;

  assign pipeline_empty = !read_valid && !capture_valid;
  assign write_back = capture_valid && !capture_is_access;
  assign start_access = clear_done && access_pending && pipeline_empty && !reg_done;
  assign start_increment = clear_done && !access_pending && !capture_valid && fifo_count != '0;
  assign fifo_pop = start_increment;

  assign sum = (last_write_valid && last_write_addr == capture_addr ? last_write_data : capture_data)
             + 32'(capture_amount);

  always_comb begin
    sram_enable = 1'b0;
    sram_write = 1'b0;
    sram_addr = fifo_addr[fifo_head];
    sram_wdata = sum;
    if (!clear_done) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = clear_addr;
      sram_wdata = '0;
    end else if (write_back) begin
      sram_enable = 1'b1;
      sram_write = 1'b1;
      sram_addr = capture_addr;
    end else if (start_access) begin
      sram_enable = 1'b1;
      sram_write = access_write;
      sram_addr = access_addr;
      sram_wdata = access_wdata;
    end else if (start_increment) begin
      sram_enable = 1'b1;
    end
  end

  praia_sram_1p256x32 u_sram (
    .clk(core_clk),
    .enable(sram_enable),
    .write_enable(sram_write),
    .address(sram_addr),
    .write_data(sram_wdata),
    .read_data(sram_rdata)
  );

  logic last_write_clk;

  praia_clock_gate u_last_write_gate (
    .clk(core_clk),
    .enable(sram_enable && sram_write && clear_done),
    .test_enable(scan_en | !rst_n),
    .gated_clk(last_write_clk)
  );

  always_ff @(posedge last_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      last_write_addr <= '0;
      last_write_data <= '0;
    end else begin
      last_write_valid <= 1'b1;
      last_write_addr <= sram_addr;
      last_write_data <= sram_wdata;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_is_access <= 1'b0;
      read_addr <= '0;
      read_amount <= '0;
      capture_valid <= 1'b0;
      capture_is_access <= 1'b0;
      capture_addr <= '0;
      capture_amount <= '0;
      capture_data <= '0;
      reg_done <= 1'b0;
      reg_rdata <= '0;
    end else begin
      read_valid <= start_increment || (start_access && !access_write);
      read_is_access <= start_access;
      read_addr <= sram_addr;
      read_amount <= fifo_amount[fifo_head];

      capture_valid <= read_valid;
      capture_is_access <= read_is_access;
      capture_addr <= read_addr;
      capture_amount <= read_amount;
      capture_data <= sram_rdata;

      reg_done <= (start_access && access_write) || (capture_valid && capture_is_access);
      reg_rdata <= capture_valid && capture_is_access ? capture_data : '0;
    end
  end

endmodule
