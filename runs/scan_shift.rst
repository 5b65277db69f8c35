Scan shift through the partition's chains
=========================================

The partition ``praia_quad`` has 8 scan chains, stitched by location after
the first global placement, with a lockup latch at every change of clock
domain (``build/praia_quad/scan_chains.txt``). The shift test runs a netlist
of a stage in four states from x, with the kit's cell models and without
specify blocks, in shift mode: ``test_mode`` and ``scan_en`` at 1,
``core_rst_n`` held at 1 as the shift constraints hold it, and the scan clock
(40 ns) on ``core_clk``. The four rx clocks run at unrelated periods, so a
flop left on its recovered clock would lose its chain's pattern.

Every ``scan_in`` gets a random stream of its chain's length plus 64 bits,
and ``scan_out`` is recorded for twice the longest chain plus twice the
margin. For each chain the testbench searches the first shift count at which
the whole stream reappears, and the chain passes only when that count equals
the reported length. The memories are black boxes whose read data stays x, so
a path from a memory into a chain would spoil that chain.

.. code-block:: sh

   make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=build/praia_quad/6_detail_place.odb
   make -f tools/checks.mk scan_shift LEVEL=praia_quad NETLIST=build/praia_quad/final.odb

The stage's netlist is written from its database by the router first. The
target also counts the lockup latches (``sg13g2_dllrq_1``) against the
report, because a simulation without delays cannot see a missing lockup. It
fails without a netlist or chain report, on a compile error, on a time-out
(``SIM_TIMEOUT``, 900 s) and whenever the pass line is missing. The work
folder is ``build/checks/scan_LEVEL_NAME``.

Result
------

The first placed and routed netlists (chains of 861 and 862 flops, 6,895
flops and 14 lockups) both failed in chain 4, and an earlier layout in chains
3 and 4:

.. code-block:: text

   chain  length  delay  unknown
       3     862    862        0
       4     862     -1        1
   ERROR: chain 4: pattern never seen at scan_out; best delay 862 matches 489 of 926 bits

The cause was in ``praia_rx_clock_ctrl``. The two reset synchronizers of each
phy took their reset from chain flops that test mode did not hold:
``u_raw_reset_sync`` from ``core_rst_n & force_stop_n`` and
``u_rx_reset_sync`` from ``core_rst_n & rx_reset_hold_n``. While shifting, a
0 that passed ``force_stop_n`` or ``rx_reset_hold_n`` cleared the
synchronizer's two stages asynchronously, so the chain through them lost
bits. A copy of each netlist with the reset pins of those 16 flops tied high
passed on all chains, which confirmed the cause. The RTL now masks both
requests with ``test_mode``.

On the routed partition of *R10: sign-off findings on the routed partition* (chains of 861
to 863 flops, 16 lockups, each synchronizer bit stitched as one unit) all
eight chains shift:

.. code-block:: text

   netlist.v: 16 lockup latches, 16 in scan_chains.txt
   chain  length  delay  unknown
       0     862    862        0
       4     861    861        0
       5     863    863        0
   scan shift passed: 8 chains, 1855 shifts

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains passed
     - Time
   * - ``6_detail_place``, before the RTL fix
     - 7 of 8 (chain 4 fails)
     - 0.6 s
   * - ``final``, before the RTL fix
     - 7 of 8 (chain 4 fails)
     - 0.7 s
   * - ``final``, 16 synchronizer resets tied high
     - 8 of 8
     - 0.7 s
   * - ``final`` of R10, after the RTL fix
     - 8 of 8
     - 1 s

Times are wall time of the whole target, the netlist written from the
database included, for 1,853 shifts.

Bad inputs
----------

All were made from the routed netlist with the synchronizer resets tied high,
and lie in ``build/checks/snap2``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - scan inputs of ``u_ring_node.pre_count[63][5]`` and
       ``pre_count[33][8]`` swapped (chain 2)
     - fails, chain 2 delivers after 462 shifts against 862
   * - ``scan_lockup_3_0`` replaced by a wire
     - the simulation passes, the lockup count fails (13 against 14)
   * - no netlist, no chain report
     - fails before simulation
   * - netlist cut short, netlist without ``endmodule``
     - fails on the lockup count, and on the compile error
   * - simulator missing, time-out of 0.2 s
     - fails with exit 127 and 124

Not checked
-----------

The test runs without delays, so it proves connection and order but not
shift timing. Hold through the lockups is a matter for the shift-mode timing
of sign-off. The top's chains (4 of its own and the partitions' 32 through
it) have no testbench yet.
