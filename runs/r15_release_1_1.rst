R15: release 1.1 run of both levels
===================================

The release run is one ``make signoff`` in a clean checkout of commit 2d564d7,
with ``build/`` an empty folder and ``THREADS=8``, started at 19:19 and ended
at 20:05. It builds both levels to GDS through the new timing ECO stage, runs
the partition's whole sign-off and then the top's with sign-off command 1.6d,
and then every own check on the routed layouts. The RTL is the frozen one of
R13. What changed since R13 is the testbench (seeded streams, the derived
OPEN request bound, the ``ring`` and ``corners`` runs, the overflow count
check), the ECO stage and the recorded figures.

.. code-block:: text

   sign-off summary, commit 2d564d7
   layout_praia_quad      PASS  193 s, build/signoff/logs/layout_praia_quad.log
   layout_praia_ll        PASS  200 s, build/signoff/logs/layout_praia_ll.log
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (1122 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (765 s)
   floorplan_praia_quad   PASS  1 s, build/signoff/logs/floorplan_praia_quad.log
   floorplan_praia_ll     PASS  1 s, build/signoff/logs/floorplan_praia_ll.log
   scan_shift_praia_quad  PASS  1 s, build/signoff/logs/scan_shift_praia_quad.log
   scan_shift_praia_ll    PASS  20 s, build/signoff/logs/scan_shift_praia_ll.log
   xprop_praia_ll         PASS  0 s, build/signoff/logs/xprop_praia_ll.log
   xprop_praia_quad       PASS  1 s, build/signoff/logs/xprop_praia_quad.log
   flat_timing            PASS  52 s, build/signoff/logs/flat_timing.log
   clock_targets          PASS  9 s, build/signoff/logs/clock_targets.log
   gated_pulse            PASS  2 s, build/signoff/logs/gated_pulse.log
   liberty_vs_flat        PASS  50 s, build/signoff/logs/liberty_vs_flat.log
   0 failed

The partition gives SIGNOFF PASS. The top gives SIGNOFF OPEN with exactly the
two items of ``signoff/pending`` open: ``electrical``, ``port_buffers``
(2,464 ports) and ``parasitics`` (2,480 nets at each corner). Both were tried
again with sign-off command 1.6d and read as in R13. ``levels``,
``crossings`` and ``record`` pass at the top, and ``record`` at both levels
compares the run with the figures that ``--record`` wrote at commit 2d564d7.
The whole sign-offs and excerpts of their reports are in
``runs/signoff_praia_quad.txt`` and ``runs/signoff_praia_ll.txt``.

The ECO stage found nothing to fix at either level and passed ``12_fill`` on
unchanged (``eco: nothing to fix, 12_fill passed on unchanged`` in both
logs), so both final layouts have the content of R13 and every layout figure
below equals R13's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - router throughput, receive latency
     - 9.601 GB/s, 9 cycles
     - 9.601 GB/s, 9.01 cycles
   * - restart run, seed 1: stops, window, lost and duplicated, resume
     - 200, 47,999, 0 and 0, 30.1 (22.3 at 6 Gb/s, 30.1 at 3 Gb/s)
     - the same
   * - ring run, seed 1: worst OPEN request delay
     - no run
     - 90 cycles, against the derived bound of 169 + q
   * - setup and hold, partition / top
     - +0.659 / +0.341, +0.102 / +0.091 ns
     - +0.659 / +0.341, +0.102 / +0.091 ns
   * - flat func, flat shift
     - +0.315 / +0.118, +13.962 / +0.103 ns
     - the same
   * - core_clk insertion and skew (slow); rx_clk; hclk
     - 4.185 / 0.327; 1.775 / 0.127; 0.657 / 0.013 ns
     - the same
   * - gated pulse, slow and fast
     - 45.44% and 47.28%
     - 45.44% and 47.28%
   * - IR drop VDD, partition / top
     - 0.122% / 0.792%
     - 0.122% / 0.792%
   * - power, typical, workload: partition / tile
     - 104.5 / 445.6 mW
     - 104.6 / 445.8 mW
   * - mutants, partition (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 20 of 20
   * - mutants, top (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches (top)
     - 99.7%, 98.8%
     - 99.7%, 98.8%
   * - bench runs, and their time in the command's bench
     - 9, 33 s
     - 11, 44 s (partition) and 47 s (top), on a loaded machine

The power moved by 0.1 mW because the phy agents now draw their streams from
the seed, which changes the workload's activity a little. The bench's time is
over the command's 40 s guidance; the note is not a failure, and it was taken
while other runs shared the machine.

Seeds in the simulator
----------------------

``make -f tools/bench.mk -j3 bench_seeds`` at commit 0f9e6ac (the same
testbench and RTL) passed every one of the 11 runs over seeds 1 to 5 in the
project's simulator, 55 of 55. The target was seen to fail with a 2 s time-out
and on the errors run at seed 5 before its overflow check was corrected.

Worst paths
-----------

The worst setup and hold path of each mode and corner, from both sign-off
reports and the flat reports of this run (``scripts/worst_paths.py``). Flat
timing has no typical corner.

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

Not checked
-----------

The repair paths of the ECO stage (setup, slew and capacitance repair, the
delay-cell fallback) had nothing to repair in this run. The bench's time
was not measured on a quiet machine. No capture mode is constrained, the
four-state check does not run a routed top, flat timing has no typical corner
and no crosstalk, and the gated pulse is not measured at 3 Gb/s on the layout.
