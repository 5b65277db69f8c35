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
of sign-off.

Scan shift through the top
--------------------------

The top ``praia_ll`` has 4 chains of its own (755, 756, 755 and 755 flops,
one lockup latch in chain 0 where it passes from the hclk registers to the
core registers) and carries the 32 chains of its four partitions between its
ports, chain ``c`` of partition ``q`` on ``scan_in[4+8q+c]`` and
``scan_out[4+8q+c]``. The testbench ``tests/scan/praia_ll_scan_tb.sv`` runs
the same check on all 36 chains. The scan clock (40 ns) is on ``scan_clk``,
``test_mode`` and ``scan_en`` are 1, and ``core_rst_n`` and ``hresetn`` are
held at 1. ``core_clk``, ``hclk`` and the 16 recovered clocks keep running at
periods unrelated to the scan clock, so a register that the root mux or the
hclk mux left on a functional clock loses its chain's pattern.

The top's netlist and the partition's are both written by the router from
their databases, and the partition's module serves all four instances. The
memory of ``u_err_counters`` is a black box like those of the partition.
The partition's default netlist in the make include is its
``6_detail_place`` stage, so the routed one must be named:

.. code-block:: sh

   make -f tools/checks.mk scan_shift LEVEL=praia_ll NETLIST=build/praia_ll/final.odb \
       PARTITION_NETLIST=build/praia_quad/final.odb

The lockups are counted against each level's own report, once for the
partition. With the longest chain at 863 flops the test takes 1,855 shifts.

Result on the top
~~~~~~~~~~~~~~~~~

The routed top with the routed partition shifts on all 36 chains:

.. code-block:: text

   netlist.v: 1 lockup latches, 1 in scan_chains.txt
   partition.v: 16 lockup latches, 16 in scan_chains.txt
   chain  length  delay  unknown
       0     755    755        0
       1     756    756        0
       4     862    862        0
       9     863    863        0
      35     862    862        0
   scan shift passed: 36 chains, 1855 shifts

.. list-table::
   :header-rows: 1

   * - Top
     - Partition
     - Chains passed
     - Time
   * - ``final``
     - ``final``
     - 36 of 36
     - 12 s, 18 s
   * - ``final``
     - ``6_detail_place``
     - 36 of 36
     - 13 s

Times are wall time of the whole target on a machine under a load of about
8, with both netlists written in under a second. The top costs about ten
times the partition's run, because the four partitions' 27,580 flops are
simulated together with the top's 3,021.

Bad inputs on the top
~~~~~~~~~~~~~~~~~~~~~

Each was made from the netlists written above and lies in
``build/scan_ll/bad``. The positions are counted from ``scan_in``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - top, scan inputs of ``u_open_arbiter.grant_open[6]`` (100th flop of
       chain 1) and ``u_open_arbiter.addr[2][11]`` (400th) swapped
     - fails, chain 1 delivers after 456 shifts against 756 (20 s)
   * - partition, scan inputs of ``u_ring_node.west_q[15]`` and
       ``u_ring_node.pre_count[15][8]`` (chain 2) swapped
     - fails, chains 6, 14, 22 and 30 deliver after 462 shifts against 862
       (23 s)
   * - top, ``u_ring_head.west_q[6]`` (chain 2) clocked from ``hclk``
     - fails, chain 2 delivers after 754 shifts against 755 (19 s)

The error line of the first:

.. code-block:: text

   chain  length  delay  unknown
       1     756    456        0
   ERROR: .../scan_shift_check.sv:101: chain 1: pattern after 456 shifts, report says 756

Not checked on the top
~~~~~~~~~~~~~~~~~~~~~~

As for the partition, the test proves connection and order but not shift
timing. Hold from the top's trunk into the partitions' first and last flops
and through the lockup of chain 0 is left to the shift-mode timing of
sign-off. The partition's ``final.odb`` is older than its chain report and
its ``6_detail_place`` stage. Both netlists pass against that report.
