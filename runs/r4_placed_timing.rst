R4: placed timing and worst paths
=================================

Timing after detailed placement of *R3: first placement of the partition and
the top* (``HOLD_DEPTH`` = 8), at the slow corner (1.08 V, 125 C), with the
scan flops and clock gates in, ideal clocks, the setup uncertainty of 0.200 ns
(3%) and the 5% derates of the constraints. Wires are estimated from the
placement. The reports are written by ``flow/detail_place.tcl`` into
``build/<level>/reports``. The target is a worst slack of -0.33 ns or better.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst register to register (ns)
     - Worst hold, ideal (ns)
     - Target met
   * - ``praia_quad``
     - +0.335
     - 0
     - +0.335
     - -0.60
     - yes
   * - ``praia_ll``
     - -1.201
     - -27.40
     - -0.825
     - -0.38
     - no

Hold is listed as found and not yet judged. In the partition its misses are
the memories' ``A_DIN`` and ``B_ADDR`` pins (memory hold up to 1.09 ns), which
hold repair after the clock tree mends, as the specification foresees. At the
top they are the ``opn_req_*`` outputs, whose budget counts on the tree.

Partition
---------

All ten worst endpoints lie in ``praia_ring_node`` and start at one register.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
   * - 0.335
     - 28
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[5]``
   * - 0.356
     - 28
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[4]``
   * - 0.391
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[25]``
   * - 0.394
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[7]``
   * - 0.397
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[24]``
   * - 0.401
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[26]``
   * - 0.408
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[27]``
   * - 0.412
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[3]``
   * - 0.423
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[15]``
   * - 0.429
     - 29
     - ``u_ring_node.error_ptr[1]``
     - ``u_ring_node.offer_data[14]``

The path selects one of the ring node's error pre-counters by ``error_ptr``
and builds the westbound offer word from it, 28 cells deep, all of them small
gates (5.73 ns of arrival against 6.07 ns required). It meets the target with
0.67 ns to spare, but it is the first to watch as wires grow. The next group
is the receive CRC in ``praia_rx_decoder`` (``crc[*]`` on ``rx_clk_2``) with
1.18 ns of slack.

With ``HOLD_DEPTH`` = 4 the partition's worst slack is +0.59 ns (run in
``build/pd3/hd4``).

Top
---

The ten worst endpoints of the top are the router's OPEN responses straight
into registers, with no cell between: ``opn_rsp_phy[3:0]``,
``opn_rsp_reason[3:0]``, ``opn_rsp_accept`` and ``opn_rsp_valid`` into the
``u_open_arbiter.rsp_*`` register of the same bit, at -1.201 to -1.193 ns.

These inputs carry an input delay of 7.3 ns, which the specification derives
for a clock that reaches the port registers 4.0 ns after the pin (*PRAIA-LL
specification*, section Port budgets): the slack is L - 0.83 ns less setup and
path, so with ideal clocks (L = 0) no placement can meet it. They are judged
once the clock tree exists. Setting a latency of 4.0 ns on ``core_clk`` in a
scratch session did not move them.

The top's own register paths, listed apart, all run through
``praia_open_arbiter``:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Start
     - End
   * - -0.825
     - 30
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[54]``
   * - -0.813
     - 26
     - ``u_open_arbiter.last[0]``
     - ``u_open_arbiter.opn_req_addr[48]``
   * - -0.765
     - 26
     - ``u_open_arbiter.last[0]``
     - ``u_open_arbiter.opn_req_addr[33]``
   * - -0.734
     - 28
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[59]``
   * - -0.722
     - 28
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[52]``
   * - -0.681
     - 28
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[42]``
   * - -0.647
     - 28
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[51]``
   * - -0.618
     - 28
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[10]``
   * - -0.618
     - 25
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[24]``
   * - -0.592
     - 24
     - ``u_open_arbiter.stop_pending[14]``
     - ``u_open_arbiter.opn_req_addr[16]``

Each of these ends in the last gates of a 16:1 selection, small cells on long
wires: on the worst path an ``sg13g2_nand4_1`` drives 0.04 pF in 0.75 ns, and
on the tenth one drives 0.08 pF in 1.24 ns. Before the fence of the east
column held, the same paths missed by 0.30 to 0.97 ns, so their slack follows
where the placer puts the table, not a fixed depth. A scratch
``repair_timing`` at this placement, which resized 2,594 cells and rebuilt 294
cones of logic, left every register path with at least +0.59 ns.

RTL paths that miss the target
------------------------------

In ``praia_open_arbiter`` the round-robin pick and the request registers are
in one cycle: ``last`` is added to each index to find the first pending phy
(``pick``, a 16-way rotating priority search over ``open_pending |
stop_pending``), and ``pick`` then selects ``addr[pick]``, ``tag[pick]``,
``rate[pick]``, ``proto[pick]`` and ``stop_pending[pick]`` in 16:1 multiplexers
into ``opn_req_addr``, ``opn_req_tag``, ``opn_req_rate``, ``opn_req_proto`` and
``opn_req_kind``. That is 24 to 37 cells. A one-hot grant from a masked and an
unmasked priority search, with AND-OR selection of the table, or a register
on ``pick`` ahead of the multiplexers (one more cycle to the OPEN bus), would
each take the path well inside the period. Timing repair after the clock tree
can close it as it stands (see above), so the change buys margin rather than
being required. The partition has no path that misses.

Not checked
-----------

Propagated clocks, extracted parasitics, the fast corner, and the shift mode.
The top's slew limit is broken once (2.81 ns against 2.51 ns), on the
repeater chain from ``core_rst_n`` to ``u_ring_turn`` (see *R3: first
placement of the partition and the top*).
