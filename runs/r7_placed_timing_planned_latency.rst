R7: placed timing with the planned clock latency, and the top's street repeaters
================================================================================

Timing after detailed placement of both levels at the outline of *R6: outline
by the utilization rule, and global route of the partition*, from the RTL of
commit d7b7d2e with ``HOLD_DEPTH`` = 4. The corner is the slow one (1.08 V,
125 C), with the constraints' uncertainty and derates and wires estimated from
the placement. The target is a worst slack of -0.33 ns or better.

Planned latency
---------------

The top's core-clock port budgets count from its pins, and the registers
behind them are to see the clock 4.0 ns later (*PRAIA-LL specification*,
section Port budgets). Until the tree is built, the flow therefore sets a
latency of 4.0 ns on every register clock pin of ``core_clk`` at the top
(``planned_clock_latency`` in the top's settings, applied by
``read_constraints`` in ``flow/common.tcl`` while ``clock_tree_built`` is 0).
The latency must not be set on the clock itself, because the input delays
would then be counted from a clock edge 4.0 ns later too. That is why such a
latency moved nothing in *R4: placed timing and worst paths*:

::

   clock core_clk (rise edge)           0.00    0.00
   clock network delay (ideal)          4.00    4.00
   input external delay                 7.30   11.30 v

The partition's budgets count from the registers' mean arrival, which ideal
clocks already give, so the partition has no planned latency. Timing-driven
placement and repair at the top see the latency as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst hold, ideal (ns)
     - Slew, capacitance and fanout
     - Target met
   * - ``praia_quad``
     - +0.441
     - 0
     - -0.54
     - no violation
     - yes
   * - ``praia_ll``
     - -0.365
     - -2.69
     - -0.18
     - no violation
     - no

The top's ports now meet with room: the OPEN responses into
``u_open_arbiter.rsp_*`` at +2.27 ns and the OPEN requests out at +2.09 ns,
against -1.20 ns with ideal clocks.

The partition's ten worst endpoints are ring inputs (``ring_east_in[39]`` and
``[34]``) into ``u_ring_node.east_q`` and ``rsp_reason``, at +0.441 to +0.466
ns and 9 to 11 cells deep. At the top the only misses are the register paths
of ``praia_open_arbiter`` that *R4: placed timing and worst paths* describes:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
   * - -0.365
     - 25
     - ``u_open_arbiter.stop_pending[9]``
     - ``u_open_arbiter.opn_req_addr[44]``
   * - -0.359
     - 25
     - ``u_open_arbiter.last[0]``
     - ``u_open_arbiter.opn_req_addr[39]``
   * - -0.313
     - 25
     - ``u_open_arbiter.stop_pending[9]``
     - ``u_open_arbiter.opn_req_addr[40]``
   * - -0.282
     - 25
     - ``u_open_arbiter.stop_pending[9]``
     - ``u_open_arbiter.opn_req_addr[61]``
   * - -0.263
     - 25
     - ``u_open_arbiter.stop_pending[9]``
     - ``u_open_arbiter.opn_req_addr[45]``
   * - -0.203
     - 25
     - ``u_open_arbiter.last[0]``
     - ``u_open_arbiter.opn_req_tag[2]``

Over the top placements made for this record they ranged from +0.14 to -0.37
ns, so they follow where the placer puts the table. Ten endpoints miss. The
pick and 16:1 selection in one cycle remain the fix at the RTL, or timing
repair after the tree.

Reset to the ring's closure
---------------------------

The slew limit broke on ``core_rst_n``. The placer's repair had driven the
net to the four partitions and the east column from one sg13g2_buf_16 in the
west end, 1.14 pF over about 6 mm, and the far end saw 10.5 ns of slew. The
top now gives each net that follows the partitions' street (``core_rst_n``
and ``test_mode``) a chain of four sg13g2_buf_16 repeaters, fixed before
global placement: one at the west end's east edge and one in each channel,
in a row of their own just below the street's middle. Partition ``q``'s pin
hangs off the segment that starts west of it, and the east column's loads off
the last segment. The repeaters and segments are do-not-touch.

The reset bypass multiplexer of ``u_ring_turn`` lost its module's name in
synthesis and was placed in channel 3 outside the fence, with its input on
the long net. The fence of the east column now also takes every cell whose
loads all lie in it (one cell here).

.. list-table::
   :header-rows: 1

   * - ``core_rst_n`` to ``u_ring_turn``
     - Before
     - After
   * - worst slew (limit 2.51 ns)
     - 10.50 ns
     - 1.35 ns
   * - recovery slack at the synchronizer
     - -1.92 ns
     - +2.23 ns
   * - ``set_max_delay`` slack to the bypass
     - -1.18 ns
     - +2.91 ns

Each repeater drives about 0.41 pF and adds 0.72 to 0.78 ns, and the chain
reaches the east column 3.76 ns after the pin.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Level
     - After scan swap
     - Placed
     - Of which buffers and ties
     - Placed area (um2)
   * - ``praia_quad``
     - 29,990
     - 34,834
     - 3,879 and 1,032
     - 678,869
   * - ``praia_ll``
     - 13,459
     - 15,272
     - 2,066 and 124
     - 295,892

Not checked
-----------

Propagated clocks, the fast corner, shift mode, hold repair, and the
``scan_en`` tree across the channels, which keeps its own buffers and had no
slew fault.
