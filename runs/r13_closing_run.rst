R13: closing run of both levels
===============================

The closing run is one ``make signoff`` in a clean checkout of commit 332f4c9,
with ``build/`` an empty folder and ``THREADS=8``. It synthesizes and lays out
both levels, runs the partition's whole sign-off and then the top's, and then
every own check on the routed layouts. The RTL is the frozen one; what changed
since the first full pass is in the constraints, the timing views and the
restart test.

.. code-block:: text

   sign-off summary, commit 332f4c9
   layout_praia_quad      PASS  81 s, build/signoff/logs/layout_praia_quad.log
   layout_praia_ll        PASS  139 s, build/signoff/logs/layout_praia_ll.log
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (940 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (611 s)
   floorplan_praia_quad   PASS  1 s, build/signoff/logs/floorplan_praia_quad.log
   floorplan_praia_ll     PASS  1 s, build/signoff/logs/floorplan_praia_ll.log
   scan_shift_praia_quad  PASS  0 s, build/signoff/logs/scan_shift_praia_quad.log
   scan_shift_praia_ll    PASS  16 s, build/signoff/logs/scan_shift_praia_ll.log
   xprop_praia_ll         PASS  0 s, build/signoff/logs/xprop_praia_ll.log
   xprop_praia_quad       PASS  0 s, build/signoff/logs/xprop_praia_quad.log
   flat_timing            PASS  44 s, build/signoff/logs/flat_timing.log
   clock_targets          PASS  8 s, build/signoff/logs/clock_targets.log
   gated_pulse            PASS  1 s, build/signoff/logs/gated_pulse.log
   liberty_vs_flat        PASS  46 s, build/signoff/logs/liberty_vs_flat.log
   0 failed

The partition gives SIGNOFF PASS. The top gives SIGNOFF OPEN, with exactly
the two items of ``signoff/pending`` open and nothing else under them:
``electrical``, ``port_buffers`` (2,464 ports) and ``parasitics`` (2,480 nets
at each corner). ``levels`` passes in the top's run, and so do ``crossings``
(10 of 10 items, each listed) and ``record``, which compares the run with the
figures recorded before it.

Causes and fixes
----------------

Shift reference of the ports. The first full pass counted every shift
budget from the mean arrival of ``scan_clk`` at the level's own registers. The
top's run counts only the top's registers there, flat timing counts the
partitions' registers too, and these arrive later on the trunk, so flat timing
failed hold on ``irq`` and ``ahb_hrdata`` by 0.113 ns at the fast corner that
the top's run passed. The tester holds every functional input and masks every
functional output while shifting, so its own edge at the ``scan_clk`` pin is
the one reference it has. Every port now counts from that edge in the SDC of
both levels: inputs, ``scan_in`` among them, move on the falling edge (18 to
22 ns at the tile, 14 to 26 ns at the partition) and outputs keep 0 to 10 ns.
The scan outputs showed the same split (``scan_out[2]`` at +0.238 ns in the
top's run, 0.000 ns flat) and were moved too. A window opening at 2 ns after
the pin edge read as a hold miss of up to 1.7 ns at the slow corner, because
every input reaches a scan flop whose D-pin hold check stays in shift.

Reset release in shift. Both reset pins were held at 1 by case analysis in
shift, so no test-mode reset path was timed. They now take the tester's
falling-edge window, and recovery and removal pass at both levels and flat, at
every corner (worst +9.70 ns recovery and +12.55 ns removal, both in the
partition at slow). No clock gate has an enable that changes in shift: each
rx gate's test enable is ``test_mode``, held at 1.

Timing views on the corner's extraction. The partition's Liberty was written
on the nominal extraction at every corner, so the slow view gave
clock-to-output up to 0.24 ns early and the fast view up to 0.12 ns late
against flat timing, which the top's run could not see. Each view is now
written on its own corner's extraction in a session of its own. The top's hold
moved from +0.071 ns to +0.091 ns, and the tile's Liberty matches flat timing
within 6 ps once the derates apply (*Hand-off views*).

Locked outline. The locked limits now hold the outline of RTL freeze as a
die-area goal, which passes at both levels.

Before and after, by class
--------------------------

"Before" is the first full pass (the partition's whole run at commit 0013652,
the top's at 3c5daaa, flat timing and clock targets of *Flat timing across the
partitions* and *Tile clock targets*); "after" is this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - setup, partition / top / flat
     - +0.659 / +0.341 / +0.315 ns
     - +0.659 / +0.341 / +0.315 ns
   * - hold, partition / top / flat
     - +0.102 / +0.071 / -0.113 ns (flat shift, fast)
     - +0.102 / +0.091 / +0.103 ns
   * - recovery and removal
     - func only; shift not timed
     - func and shift, every corner, both levels and flat
   * - slew, capacitance and fanout
     - pass, but ``port_buffers`` at the top
     - pass, but ``port_buffers`` at the top (tool row)
   * - antennas
     - 0 nets over
     - 0 nets over
   * - DRC
     - clean (862 rules)
     - clean (862 rules)
   * - LVS
     - clean
     - clean
   * - IR drop, partition / top
     - 0.060% / 0.77% (VDD)
     - 0.122% / 0.792% (VDD)
   * - clock targets
     - pass
     - pass, and the gated pulse on the layout at 45.44% (slow)

The partition's drop reads 0.122% where *R10: sign-off findings on the
routed partition* read 0.060%, with the same grid and about the same power
(104.5 mW). The figure stays far under the partition's 2.0% share. Its cause,
the testbench's receive data toggling through the high phase, was found
later (*Partition IR drop between R10 and R13*).

Worst paths
-----------

The worst path of each check, mode and corner, from both sign-off reports and
the flat reports of this run (``scripts/worst_paths.py``). Flat timing has no
typical corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Slack (ns)
     - Path
   * - praia_quad
     - func
     - fast
     - setup
     - +2.172
     - ``ring_east_in[35] to u_ring_node.ctl_setpoint[8]$_DFFE_PP0P_/D``
   * - praia_quad
     - func
     - fast
     - hold
     - +0.118
     - ``g_phy[0].u_phy.u_rx_clock_ctrl.u_rx_reset_sync.sync_stage[1]$_DFF_PN0_/Q to scan_lockup_4_2/D``
   * - praia_quad
     - func
     - fast
     - recovery
     - +4.556
     - ``u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[1].u_phy.u_align_inserter.hold_write_index[1]$_DFFE_PP0P_/RESET_B``
   * - praia_quad
     - func
     - fast
     - removal
     - +0.274
     - ``g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_reset_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_sync.sync_stage[0][2]$_DFF_PP0_/RESET_B``
   * - praia_quad
     - func
     - slow
     - setup
     - +0.659
     - ``g_phy[3].u_phy.u_elastic_buffer.u_sram.u_macro/B_DOUT[2] to g_phy[3].u_phy.u_align_inserter.capture_data[2]$_DFF_P_/D``
   * - praia_quad
     - func
     - slow
     - hold
     - +0.311
     - ``phy_rx_data[99] to g_phy[3].u_phy.pin_data[3]$_DFF_PP0_/D``
   * - praia_quad
     - func
     - slow
     - recovery
     - +1.506
     - ``u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[0].u_phy.tx_data[20]$_DFF_PP0_/RESET_B``
   * - praia_quad
     - func
     - slow
     - removal
     - +0.767
     - ``g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_reset_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_sync.sync_stage[0][2]$_DFF_PP0_/RESET_B``
   * - praia_quad
     - func
     - typ
     - setup
     - +1.662
     - ``ring_east_in[35] to u_ring_node.ctl_setpoint[8]$_DFFE_PP0P_/D``
   * - praia_quad
     - func
     - typ
     - hold
     - +0.199
     - ``g_phy[0].u_phy.u_rx_clock_ctrl.u_rx_reset_sync.sync_stage[1]$_DFF_PN0_/Q to scan_lockup_4_2/D``
   * - praia_quad
     - func
     - typ
     - recovery
     - +3.432
     - ``u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[0].u_phy.u_open_parser.frame_type[2]$_DFFE_PP0P_/RESET_B``
   * - praia_quad
     - func
     - typ
     - removal
     - +0.448
     - ``g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_reset_sync.sync_stage[1]$_DFF_PN0_/Q to g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_sync.sync_stage[0][2]$_DFF_PP0_/RESET_B``
   * - praia_quad
     - shift
     - fast
     - setup
     - +11.379
     - ``quad_id[1] to g_phy[3].u_phy.u_tx_scheduler.ack_count[7]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - fast
     - hold
     - +0.102
     - ``g_phy[3].u_phy.u_elastic_buffer.write_gray[5]$_DFFE_PP0P_/Q to g_phy[3].u_phy.u_elastic_buffer.u_write_pointer_sync.sync_stage[0][5]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - fast
     - recovery
     - +11.658
     - ``core_rst_n to g_phy[1].u_phy.u_align_inserter.hold_write_index[1]$_DFFE_PP0P_/RESET_B``
   * - praia_quad
     - shift
     - fast
     - removal
     - +13.363
     - ``core_rst_n to u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/RESET_B``
   * - praia_quad
     - shift
     - slow
     - setup
     - +9.072
     - ``quad_id[1] to g_phy[3].u_phy.u_tx_scheduler.ack_count[7]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - slow
     - hold
     - +0.308
     - ``g_phy[0].u_phy.u_align_inserter.read_pointer_gray[8]$_DFFE_PP0P_/Q to g_phy[0].u_phy.u_elastic_buffer.u_read_pointer_sync.sync_stage[0][8]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - slow
     - recovery
     - +9.696
     - ``core_rst_n to g_phy[0].u_phy.tx_data[20]$_DFF_PP0_/RESET_B``
   * - praia_quad
     - shift
     - slow
     - removal
     - +12.550
     - ``core_rst_n to u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/RESET_B``
   * - praia_quad
     - shift
     - typ
     - setup
     - +10.542
     - ``quad_id[1] to g_phy[3].u_phy.u_tx_scheduler.ack_count[7]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - typ
     - hold
     - +0.187
     - ``g_phy[0].u_phy.u_align_inserter.read_pointer_gray[8]$_DFFE_PP0P_/Q to g_phy[0].u_phy.u_elastic_buffer.u_read_pointer_sync.sync_stage[0][8]$_DFF_PP0_/D``
   * - praia_quad
     - shift
     - typ
     - recovery
     - +10.935
     - ``core_rst_n to g_phy[0].u_phy.u_open_parser.frame_type[2]$_DFFE_PP0P_/RESET_B``
   * - praia_quad
     - shift
     - typ
     - removal
     - +13.060
     - ``core_rst_n to u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/RESET_B``
   * - praia_ll
     - func
     - fast
     - setup
     - +0.341
     - ``opn_rsp_phy[1] to u_open_arbiter.rsp_phy[1]$_DFF_PP0_/D``
   * - praia_ll
     - func
     - fast
     - hold
     - +0.091
     - ``u_ring_head.east_q[40]$_DFF_PP0_/Q to g_quad[0].u_quad/ring_east_in[40]``
   * - praia_ll
     - func
     - fast
     - recovery
     - +4.221
     - ``hresetn to u_ahb_regs.hrdata_q[10]$_DFFE_PN0P_/RESET_B``
   * - praia_ll
     - func
     - fast
     - removal
     - +0.302
     - ``u_restart_seq.u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to u_open_arbiter.tag[10][11]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - func
     - slow
     - setup
     - +0.385
     - ``u_err_counters.last_write_addr[4]$_DFFE_PP0P_/Q to u_err_counters.last_write_data[24]$_DFFE_PP0P_/D``
   * - praia_ll
     - func
     - slow
     - hold
     - +0.307
     - ``phy_rx_data[99] to g_quad[0].u_quad/phy_rx_data[99]``
   * - praia_ll
     - func
     - slow
     - recovery
     - +2.292
     - ``u_restart_seq.u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to u_open_arbiter.opn_req_tag[4]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - func
     - slow
     - removal
     - +0.845
     - ``u_restart_seq.u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to u_open_arbiter.tag[10][11]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - func
     - typ
     - setup
     - +0.821
     - ``rtr_tx_data[457] to g_quad[3].u_quad/rtr_tx_data[73]``
   * - praia_ll
     - func
     - typ
     - hold
     - +0.228
     - ``u_err_counters.access_wdata[25]$_DFFE_PP0P_/Q to u_err_counters.u_sram.u_macro/A_DIN[25]``
   * - praia_ll
     - func
     - typ
     - recovery
     - +3.884
     - ``u_restart_seq.u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to u_open_arbiter.opn_req_tag[4]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - func
     - typ
     - removal
     - +0.493
     - ``u_restart_seq.u_reset_sync.u_sync.sync_stage[1]$_DFF_PN0_/Q to u_open_arbiter.tag[10][11]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - shift
     - fast
     - setup
     - +17.379
     - ``core_rst_n to g_quad[2].u_quad/core_rst_n``
   * - praia_ll
     - shift
     - fast
     - hold
     - +0.091
     - ``u_ring_head.east_q[40]$_DFF_PP0_/Q to g_quad[0].u_quad/ring_east_in[40]``
   * - praia_ll
     - shift
     - fast
     - recovery
     - +16.636
     - ``core_rst_n to u_open_arbiter.opn_req_tag[4]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - shift
     - fast
     - removal
     - +16.416
     - ``core_rst_n to u_ahb_regs.u_alive_sync.sync_stage[0]$_DFF_PN0_/RESET_B``
   * - praia_ll
     - shift
     - slow
     - setup
     - +17.658
     - ``u_ahb_regs.u_alive_sync.sync_stage[1]$_DFF_PN0_/Q to scan_lockup_0_0/D``
   * - praia_ll
     - shift
     - slow
     - hold
     - +0.378
     - ``u_err_counters.access_wdata[20]$_DFFE_PP0P_/Q to u_err_counters.u_sram.u_macro/A_DIN[20]``
   * - praia_ll
     - shift
     - slow
     - recovery
     - +16.177
     - ``core_rst_n to u_open_arbiter.opn_req_tag[4]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - shift
     - slow
     - removal
     - +14.310
     - ``core_rst_n to u_ahb_regs.u_alive_sync.sync_stage[0]$_DFF_PN0_/RESET_B``
   * - praia_ll
     - shift
     - typ
     - setup
     - +17.688
     - ``core_rst_n to g_quad[2].u_quad/core_rst_n``
   * - praia_ll
     - shift
     - typ
     - hold
     - +0.228
     - ``u_err_counters.access_wdata[25]$_DFFE_PP0P_/Q to u_err_counters.u_sram.u_macro/A_DIN[25]``
   * - praia_ll
     - shift
     - typ
     - recovery
     - +16.432
     - ``core_rst_n to u_open_arbiter.opn_req_tag[4]$_DFFE_PP0P_/RESET_B``
   * - praia_ll
     - shift
     - typ
     - removal
     - +15.675
     - ``core_rst_n to u_ahb_regs.u_alive_sync.sync_stage[0]$_DFF_PN0_/RESET_B``
   * - flat
     - func
     - fast
     - setup
     - +0.310
     - ``to g_quad[3].u_quad/g_phy[2].u_phy.tx_data[9]$_DFF_PP0_/D``
   * - flat
     - func
     - fast
     - hold
     - +0.120
     - ``to g_quad[0].u_quad/scan_lockup_4_2/D``
   * - flat
     - func
     - fast
     - recovery
     - +4.220
     - ``to u_ahb_regs.hrdata_q[10]$_DFFE_PN0P_/RESET_B``
   * - flat
     - func
     - fast
     - removal
     - +0.270
     - ``to g_quad[3].u_quad/g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_sync.sync_stage[0][2]$_DFF_PP0_/RESET_B``
   * - flat
     - func
     - slow
     - setup
     - +0.390
     - ``to u_err_counters.last_write_data[24]$_DFFE_PP0P_/D``
   * - flat
     - func
     - slow
     - hold
     - +0.310
     - ``to g_quad[2].u_quad/g_phy[3].u_phy.pin_data[3]$_DFF_PP0_/D``
   * - flat
     - func
     - slow
     - recovery
     - +1.510
     - ``to g_quad[1].u_quad/g_phy[0].u_phy.tx_data[20]$_DFF_PP0_/RESET_B``
   * - flat
     - func
     - slow
     - removal
     - +0.770
     - ``to g_quad[3].u_quad/g_phy[3].u_phy.u_rx_clock_ctrl.u_raw_sync.sync_stage[0][2]$_DFF_PP0_/RESET_B``
   * - flat
     - shift
     - fast
     - setup
     - +17.190
     - ``to g_quad[3].u_quad/g_phy[1].u_phy.pin_data[8]$_DFF_PP0_/D``
   * - flat
     - shift
     - fast
     - hold
     - +0.100
     - ``to g_quad[0].u_quad/g_phy[0].u_phy.u_elastic_buffer.u_read_pointer_sync.sync_stage[0][8]$_DFF_PP0_/D``
   * - flat
     - shift
     - fast
     - recovery
     - +15.750
     - ``to g_quad[2].u_quad/g_phy[1].u_phy.u_align_inserter.hold_write_index[1]$_DFFE_PP0P_/RESET_B``
   * - flat
     - shift
     - fast
     - removal
     - +16.420
     - ``to u_ahb_regs.u_alive_sync.sync_stage[0]$_DFF_PN0_/RESET_B``
   * - flat
     - shift
     - slow
     - setup
     - +17.500
     - ``to g_quad[3].u_quad/g_phy[1].u_phy.pin_data[8]$_DFF_PP0_/D``
   * - flat
     - shift
     - slow
     - hold
     - +0.310
     - ``to g_quad[0].u_quad/g_phy[0].u_phy.u_elastic_buffer.u_read_pointer_sync.sync_stage[0][8]$_DFF_PP0_/D``
   * - flat
     - shift
     - slow
     - recovery
     - +13.960
     - ``to g_quad[2].u_quad/g_phy[0].u_phy.tx_data[20]$_DFF_PP0_/RESET_B``
   * - flat
     - shift
     - slow
     - removal
     - +14.310
     - ``to u_ahb_regs.u_alive_sync.sync_stage[0]$_DFF_PN0_/RESET_B``

Report excerpts
---------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 37 s
   PASS  crossings    12 of 12 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  bench        16 of 16 items passed, 65 s
   PASS  macros       7 of 7 items passed, 69 s
   PASS  parasitics   3 of 3 items passed, 86 s
   PASS  electrical   19 of 19 items passed, 87 s
   PASS  corners      12 of 12 items passed, 88 s
   PASS  slack        42 of 42 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  routing      6 of 6 items passed, 177 s
   PASS  constrained  19 of 19 items passed, 198 s
   PASS  clocks       22 of 22 items passed, 198 s
   PASS  exceptions   3 of 3 items passed, 198 s
   PASS  sdc          24 of 24 items passed, 200 s
   PASS  lvs          10 of 10 items passed, 386 s
   PASS  power        7 of 7 items passed, 390 s
   PASS  rtl          6 of 6 items passed, 392 s
   PASS  ir           2 of 2 items passed, 447 s
   PASS  gatesim      18 of 18 items passed, 455 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  drc          3 of 3 items passed, 936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  placement    3 of 3 items passed, 6 s
   PASS  structure    7 of 7 items passed, 9 s
   PASS  grid         7 of 7 items passed, 12 s
   PASS  antenna      1 of 1 items passed, 22 s
   OPEN  parasitics   0 of 3 items passed, 41 s
           fail slow_1p08V_125C: 2480 of 18745 loaded nets have no or partial parasitics (unrouted or open?): phy
           fail typ_1p20V_25C: 2480 of 18745 loaded nets have no or partial parasitics (unrouted or open?): phy_e
           fail fast_1p32V_m40C: 2480 of 18745 loaded nets have no or partial parasitics (unrouted or open?): phy
   PASS  corners      12 of 12 items passed, 43 s
   OPEN  electrical   18 of 19 items passed, 44 s
           fail port_buffers: 2464 ports meet logic with no buffer or pad between: phy_enable[0], phy_enable[10],
   PASS  slack        48 of 48 items passed, 46 s
   PASS  crossings    10 of 10 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  macros       11 of 11 items passed, 87 s
   PASS  bench        30 of 30 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 127 s
   PASS  gatesim      18 of 18 items passed, 213 s
   PASS  power        20 of 20 items passed, 220 s
   PASS  clocks       13 of 13 items passed, 227 s
   PASS  constrained  19 of 19 items passed, 227 s
   PASS  exceptions   3 of 3 items passed, 227 s
   PASS  sdc          38 of 38 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 237 s
   PASS  ir           2 of 2 items passed, 242 s
   PASS  routing      6 of 6 items passed, 246 s
   PASS  lvs          11 of 11 items passed, 309 s
   PASS  drc          3 of 3 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 608 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebui

Not checked
-----------

No capture mode is constrained. Flat timing has no typical corner and no
crosstalk. The four-state check runs the top's RTL and the routed partition,
not a routed top. The gated pulse on the layout is measured at 6 Gb/s only.
