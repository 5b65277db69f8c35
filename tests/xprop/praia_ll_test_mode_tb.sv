`timescale 1ns / 1ps

module tb;

  localparam realtime SCAN_PERIOD = 40.0ns;
  localparam realtime CORE_PERIOD = 6.666ns;
  localparam realtime HCLK_PERIOD = 10.0ns;
  localparam int RANDOM_CYCLES = 4;
  localparam int RESET_CYCLES = 3;
  localparam int CHECK_CYCLES = 600;
  localparam logic [11:0] REG_RUN = 12'h010;
  localparam logic [11:0] REG_PHY_STATE = 12'h01C;
  localparam logic [31:0] ALIGN_DWORD = 32'h0000_01BC;
  localparam logic [3:0] K_PRIMITIVE = 4'b0001;

  int failures = 0;

  // in test mode scan_clk is the clock of every core, bus and receive register
  logic scan_clk = 1'b0;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [15:0] phy_rx_clk = '0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic checking = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic irq;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [35:0] scan_out;
  logic [511:0] phy_tx_data;
  logic [63:0] phy_tx_k;
  logic [15:0] phy_tx_valid;
  logic [15:0] phy_enable;
  logic [511:0] rtr_rx_data;
  logic [15:0] rtr_rx_k;
  logic [15:0] rtr_rx_valid;
  logic [31:0] rtr_rx_event;
  logic [15:0] rtr_rx_backlog;
  logic [15:0] rtr_tx_credit;
  logic opn_req_valid;
  logic [3:0] opn_req_phy;
  logic [1:0] opn_req_kind;
  logic [63:0] opn_req_addr;
  logic [3:0] opn_req_rate;
  logic [3:0] opn_req_proto;
  logic [15:0] opn_req_tag;

  xprop_monitor monitor ();

  // clocks, the functional ones too, though test mode selects none of them
  initial
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  for (genvar phy = 0; phy < 16; phy++) begin : g_rx_clock
    initial begin
      #(0.37ns * phy);
      forever #(CORE_PERIOD / 2 + 0.0003ns * phy) phy_rx_clk[phy] = ~phy_rx_clk[phy];
    end
  end

  praia_ll dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .test_mode(1'b1),
    .scan_in('0),
    .scan_out(scan_out),
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .phy_rx_clk_0(phy_rx_clk[0]),
    .phy_rx_clk_1(phy_rx_clk[1]),
    .phy_rx_clk_2(phy_rx_clk[2]),
    .phy_rx_clk_3(phy_rx_clk[3]),
    .phy_rx_clk_4(phy_rx_clk[4]),
    .phy_rx_clk_5(phy_rx_clk[5]),
    .phy_rx_clk_6(phy_rx_clk[6]),
    .phy_rx_clk_7(phy_rx_clk[7]),
    .phy_rx_clk_8(phy_rx_clk[8]),
    .phy_rx_clk_9(phy_rx_clk[9]),
    .phy_rx_clk_10(phy_rx_clk[10]),
    .phy_rx_clk_11(phy_rx_clk[11]),
    .phy_rx_clk_12(phy_rx_clk[12]),
    .phy_rx_clk_13(phy_rx_clk[13]),
    .phy_rx_clk_14(phy_rx_clk[14]),
    .phy_rx_clk_15(phy_rx_clk[15]),
    .phy_rx_lock('1),
    .phy_rx_data({16{ALIGN_DWORD}}),
    .phy_rx_k({16{K_PRIMITIVE}}),
    .phy_tx_data(phy_tx_data),
    .phy_tx_k(phy_tx_k),
    .phy_tx_valid(phy_tx_valid),
    .phy_enable(phy_enable),
    .rtr_rx_data(rtr_rx_data),
    .rtr_rx_k(rtr_rx_k),
    .rtr_rx_valid(rtr_rx_valid),
    .rtr_rx_event(rtr_rx_event),
    .rtr_rx_backlog(rtr_rx_backlog),
    .rtr_rx_credit('1),
    .rtr_tx_data('0),
    .rtr_tx_k('0),
    .rtr_tx_valid('0),
    .rtr_tx_event('0),
    .rtr_tx_credit(rtr_tx_credit),
    .opn_req_valid(opn_req_valid),
    .opn_req_phy(opn_req_phy),
    .opn_req_kind(opn_req_kind),
    .opn_req_addr(opn_req_addr),
    .opn_req_rate(opn_req_rate),
    .opn_req_proto(opn_req_proto),
    .opn_req_tag(opn_req_tag),
    .opn_rsp_valid(1'b0),
    .opn_rsp_phy('0),
    .opn_rsp_accept(1'b0),
    .opn_rsp_reason('0)
  );

  function automatic void fail(string reason);
    failures++;
    $error("%s", reason);
  endfunction

  // outputs are sampled half a scan cycle after the edge that launched them
  always @(negedge scan_clk)
    if (checking) begin
      monitor.watch("phy_tx_valid", phy_tx_valid, 16);
      monitor.watch("phy_enable", phy_enable, 16);
      monitor.watch("rtr_rx_valid", rtr_rx_valid, 16);
      monitor.watch("rtr_rx_event", rtr_rx_event, 32);
      monitor.watch("rtr_rx_backlog", rtr_rx_backlog, 16);
      monitor.watch("rtr_tx_credit", rtr_tx_credit, 16);
      monitor.watch("opn_req_valid", opn_req_valid, 1);
      monitor.watch_qualified("opn_req (valid)", opn_req_valid,
                              {opn_req_phy, opn_req_kind, opn_req_addr, opn_req_rate, opn_req_proto, opn_req_tag}, 94);
      for (int phy = 0; phy < 16; phy++) begin
        monitor.watch_qualified("phy_tx_data, k (valid)", phy_tx_valid[phy],
                                {phy_tx_data[32*phy+:32], phy_tx_k[4*phy+:4]}, 36);
        monitor.watch_qualified("rtr_rx_data, k (valid)", rtr_rx_valid[phy],
                                {rtr_rx_data[32*phy+:32], rtr_rx_k[phy]}, 33);
      end
      monitor.watch("ahb_hreadyout", ahb_hreadyout, 1);
      monitor.watch("ahb_hresp", ahb_hresp, 1);
      monitor.watch("irq", irq, 1);
    end

  // ahb master on the scan clock, one transfer at a time
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    bit ready;
    int waits;
    @(posedge scan_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    @(posedge scan_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(negedge scan_clk);
      ready = ahb_hreadyout === 1'b1;
      rdata = ahb_hrdata;
      if (ahb_hresp !== 1'b0)
        fail($sformatf("transfer at %03h got response %b", address, ahb_hresp));
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer at %03h never completed", address));
        ready = 1;
      end
      @(posedge scan_clk);
      #1;
    end while (!ready);
  endtask

`ifdef XPROP_RTL_PROBES
  // every register of the phys' raw-clock and receive sides that has a reset, by name in the RTL
  event scan_phys;
  int registers_scanned;
  int unknown_registers[16];
  int unknown_bits[16];
  string unknown_names[16];

  function automatic void note(int phy, string name, logic [63:0] value, int width);
    int bits;
    bits = $countbits(value & ((64'd1 << width) - 64'd1), 'x, 'z);
    registers_scanned++;
    if (bits != 0) begin
      unknown_registers[phy]++;
      unknown_bits[phy] += bits;
      unknown_names[phy] = {unknown_names[phy], unknown_names[phy] == "" ? "" : ", ", name};
    end
  endfunction

`define XPROP_PHY dut.g_quad[quad].u_quad.g_phy[lane].u_phy
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad_scan
    for (genvar lane = 0; lane < 4; lane++) begin : g_phy_scan
      localparam int PHY = 4 * quad + lane;
      always @(scan_phys) begin
        note(PHY, "gate_enable", `XPROP_PHY.u_rx_clock_ctrl.gate_enable, 1);
        note(PHY, "stop_request", `XPROP_PHY.u_rx_clock_ctrl.stop_request, 1);
        note(PHY, "u_raw_sync", {`XPROP_PHY.u_rx_clock_ctrl.u_raw_sync.sync_stage[1],
                                 `XPROP_PHY.u_rx_clock_ctrl.u_raw_sync.sync_stage[0]}, 6);
        note(PHY, "u_raw_reset_sync", {`XPROP_PHY.u_rx_clock_ctrl.u_raw_reset_sync.sync_stage[1],
                                       `XPROP_PHY.u_rx_clock_ctrl.u_raw_reset_sync.sync_stage[0]}, 2);
        note(PHY, "u_rx_reset_sync", {`XPROP_PHY.u_rx_clock_ctrl.u_rx_reset_sync.sync_stage[1],
                                      `XPROP_PHY.u_rx_clock_ctrl.u_rx_reset_sync.sync_stage[0]}, 2);
        note(PHY, "pin_data", `XPROP_PHY.pin_data, 32);
        note(PHY, "pin_k", `XPROP_PHY.pin_k, 4);
        note(PHY, "pin_valid", `XPROP_PHY.pin_valid, 1);
        note(PHY, "in_frame", `XPROP_PHY.u_rx_decoder.in_frame, 1);
        note(PHY, "frame_is_sof", `XPROP_PHY.u_rx_decoder.frame_is_sof, 1);
        note(PHY, "scrambler", `XPROP_PHY.u_rx_decoder.scrambler, 16);
        note(PHY, "decoded flags", {`XPROP_PHY.u_rx_decoder.decoded_valid, `XPROP_PHY.u_rx_decoder.decoded_k,
                                    `XPROP_PHY.u_rx_decoder.decoded_content, `XPROP_PHY.u_rx_decoder.decoded_start,
                                    `XPROP_PHY.u_rx_decoder.decoded_finish, `XPROP_PHY.u_rx_decoder.decoded_frame_end,
                                    `XPROP_PHY.u_rx_decoder.decoded_delimiter_error,
                                    `XPROP_PHY.u_rx_decoder.decoded_in_frame, `XPROP_PHY.u_rx_decoder.decoded_break,
                                    `XPROP_PHY.u_rx_decoder.decoded_event_valid,
                                    `XPROP_PHY.u_rx_decoder.decoded_event_code}, 12);
        note(PHY, "invalid_dword", `XPROP_PHY.u_rx_decoder.invalid_dword, 1);
        note(PHY, "have_last", `XPROP_PHY.u_rx_decoder.have_last, 1);
        note(PHY, "crc", `XPROP_PHY.u_rx_decoder.crc, 32);
        note(PHY, "last_content", `XPROP_PHY.u_rx_decoder.last_content, 32);
        note(PHY, "decoder write register", {`XPROP_PHY.u_rx_decoder.write_valid, `XPROP_PHY.u_rx_decoder.write_k,
                                             `XPROP_PHY.u_rx_decoder.write_mark, `XPROP_PHY.u_rx_decoder.event_valid,
                                             `XPROP_PHY.u_rx_decoder.event_code}, 6);
        note(PHY, "write_pointer", `XPROP_PHY.u_elastic_buffer.write_pointer, 9);
        note(PHY, "write_gray", `XPROP_PHY.u_elastic_buffer.write_gray, 9);
        note(PHY, "u_read_pointer_sync", {`XPROP_PHY.u_elastic_buffer.u_read_pointer_sync.sync_stage[1],
                                          `XPROP_PHY.u_elastic_buffer.u_read_pointer_sync.sync_stage[0]}, 18);
        note(PHY, "read_pointer_rx", `XPROP_PHY.u_elastic_buffer.read_pointer_rx, 9);
        note(PHY, "event_write_pointer", `XPROP_PHY.u_elastic_buffer.event_write_pointer, 4);
        note(PHY, "event_write_gray", `XPROP_PHY.u_elastic_buffer.event_write_gray, 4);
        note(PHY, "u_event_read_sync", {`XPROP_PHY.u_elastic_buffer.u_event_read_sync.sync_stage[1],
                                        `XPROP_PHY.u_elastic_buffer.u_event_read_sync.sync_stage[0]}, 8);
        note(PHY, "event_read_pointer_rx", `XPROP_PHY.u_elastic_buffer.event_read_pointer_rx, 4);
        for (int kind = 0; kind < 3; kind++) begin
          note(PHY, $sformatf("error_count[%0d]", kind), `XPROP_PHY.u_elastic_buffer.error_count[kind], 4);
          note(PHY, $sformatf("error_gray[%0d]", kind), `XPROP_PHY.u_elastic_buffer.error_gray[kind], 4);
        end
      end
    end
  end
`undef XPROP_PHY

  task automatic count_unknown(output int registers, output int bits);
    registers_scanned = 0;
    foreach (unknown_registers[phy]) begin
      unknown_registers[phy] = 0;
      unknown_bits[phy] = 0;
      unknown_names[phy] = "";
    end
    -> scan_phys;
    #1;
    registers = unknown_registers.sum();
    bits = unknown_bits.sum();
  endtask
`endif

`ifdef XPROP_NETLIST_PROBES
  // every flop of the phys in the routed partitions, by its instance name in a list written from the partition's
  // netlist. Flops without a reset by design are counted apart and may stay unknown.
  localparam int NAMES_SHOWN = 8;
  int flops_scanned;
  int design_flops_scanned;
  int unknown_flops[16];
  int unknown_design_flops[16];
  int unknown_flop_registers[16];
  string last_unknown_register[16];
  string unknown_flop_names[16];
  int unknown_by_register[string][4];
  bit register_by_design[string];

  function automatic void note_flop(int phy, int quad, bit by_design, string name, string index, logic value);
    flops_scanned++;
    design_flops_scanned += by_design;
    if (!$isunknown(value))
      return;
    if (!unknown_by_register.exists(name)) begin
      unknown_by_register[name] = '{default: 0};
      register_by_design[name] = by_design;
    end
    unknown_by_register[name][quad]++;
    if (by_design) begin
      unknown_design_flops[phy]++;
    end else begin
      unknown_flops[phy]++;
      if (name != last_unknown_register[phy]) begin
        last_unknown_register[phy] = name;
        unknown_flop_registers[phy]++;
        if (unknown_flop_registers[phy] <= NAMES_SHOWN)
          unknown_flop_names[phy] = {unknown_flop_names[phy], unknown_flop_names[phy] == "" ? "" : ", ", name, index};
      end
    end
  endfunction

`include "phy_flop_probes.svh"

  task automatic count_unknown_flops(output int flops, output int design_flops);
    flops_scanned = 0;
    design_flops_scanned = 0;
    unknown_by_register.delete();
    register_by_design.delete();
    foreach (unknown_flops[phy]) begin
      unknown_flops[phy] = 0;
      unknown_design_flops[phy] = 0;
      unknown_flop_registers[phy] = 0;
      last_unknown_register[phy] = "";
      unknown_flop_names[phy] = "";
    end
    scan_phy_flops();
    flops = unknown_flops.sum();
    design_flops = unknown_design_flops.sum();
    if (flops_scanned != PHY_FLOPS || design_flops_scanned != PHY_DESIGN_FLOPS)
      fail($sformatf("read %0d phy flops, %0d of them without a reset by design, where %0d and %0d are listed",
                     flops_scanned, design_flops_scanned, PHY_FLOPS, PHY_DESIGN_FLOPS));
  endtask

  // the first unknown flop of each register, the list being sorted by register and bit
  function automatic string unknown_flop_list(int phy);
    if (unknown_flop_registers[phy] <= NAMES_SHOWN)
      return unknown_flop_names[phy];
    return $sformatf("%s and %0d more registers", unknown_flop_names[phy], unknown_flop_registers[phy] - NAMES_SHOWN);
  endfunction

  function automatic void report_unknown_flops();
    $display("%40s %9s %7s %7s %7s %7s", "unknown flops of register", "by design", "quad 0", "quad 1", "quad 2",
             "quad 3");
    for (int by_design = 1; by_design >= 0; by_design--)
      foreach (unknown_by_register[name])
        if (register_by_design[name] == by_design)
          $display("%40s %9s %7d %7d %7d %7d", name, by_design ? "yes" : "no", unknown_by_register[name][0],
                   unknown_by_register[name][1], unknown_by_register[name][2], unknown_by_register[name][3]);
  endfunction
`endif

  initial begin
    logic [31:0] value;
    int polls;
    int registers;
    int bits;
    int flops;
    int design_flops;

    // unknown state, then the core and bus resets at their minimum length on the tester's falling edge
    repeat (RANDOM_CYCLES) @(negedge scan_clk);
`ifdef XPROP_RTL_PROBES
    count_unknown(registers, bits);
    $display("before the core reset: %0d of %0d registers of the phys' raw and receive sides unknown, %0d bits",
             registers, registers_scanned, bits);
    if (registers == 0)
      fail("no register of the phys' raw and receive sides is unknown before the reset, so the run proves nothing");
`endif
`ifdef XPROP_NETLIST_PROBES
    count_unknown_flops(flops, design_flops);
    $display("before the core reset: %0d of %0d phy flops with a reset unknown, and %0d of %0d without one by design",
             flops, flops_scanned - design_flops_scanned, design_flops, design_flops_scanned);
    if (flops == 0)
      fail("no phy flop with a reset is unknown before the reset, so the run proves nothing");
`endif
    @(negedge scan_clk);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge scan_clk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    #(SCAN_PERIOD / 4);

`ifdef XPROP_RTL_PROBES
    count_unknown(registers, bits);
    $display("after the core reset: %0d of %0d registers of the phys' raw and receive sides unknown, %0d bits",
             registers, registers_scanned, bits);
    foreach (unknown_registers[phy])
      if (unknown_registers[phy] != 0)
        fail($sformatf("phy %0d: %0d registers (%0d bits) still unknown after a core reset in test mode: %s", phy,
                       unknown_registers[phy], unknown_bits[phy], unknown_names[phy]));
`endif
`ifdef XPROP_NETLIST_PROBES
    count_unknown_flops(flops, design_flops);
    report_unknown_flops();
    $display("after the core reset: %0d of %0d phy flops with a reset unknown, and %0d of %0d without one by design",
             flops, flops_scanned - design_flops_scanned, design_flops, design_flops_scanned);
    foreach (unknown_flops[phy])
      if (unknown_flops[phy] != 0)
        fail($sformatf("phy %0d (g_quad[%0d].u_quad.g_phy[%0d].u_phy): %0d flops of %0d registers %s: %s", phy,
                       phy / 4, phy % 4, unknown_flops[phy], unknown_flop_registers[phy],
                       "still unknown after a core reset in test mode", unknown_flop_list(phy)));
`endif

    // every phy must start once RUN is set, and no output may be unknown on the way
    checking = 1'b1;
    repeat (10) @(negedge scan_clk);
    ahb_transfer(1, REG_RUN, 32'h0000_FFFF, value);
    polls = 0;
    do begin
      repeat (20) @(negedge scan_clk);
      ahb_transfer(0, REG_PHY_STATE, 32'h0, value);
      polls++;
    end while (value !== 32'hFFFF_FFFF && polls < 20);
    if (value !== 32'hFFFF_FFFF)
      fail($sformatf("PHY_STATE reads %08h after RUN was set following a core reset in test mode, expected ffffffff",
                     value));
    repeat (CHECK_CYCLES) @(negedge scan_clk);
    checking = 1'b0;

    failures += monitor.report();
    if (failures == 0)
      $display("xprop test mode passed: %0d scan cycles after a core reset of %0d cycles", CHECK_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
