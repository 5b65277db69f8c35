R2: first synthesis of both levels
==================================

The whole RTL (commit ba0d145) was synthesized for the first time, with
``HOLD_DEPTH`` = 8, by
the flow's stage ``0_synth`` (``make -f flow/flow.mk LEVEL=praia_quad synth``
and the same with ``LEVEL=praia_ll``, 4 threads each, side by side). The file
list is the design description's. Constraints are the level's own in func
mode, the libraries are the slow corner (1.08 V, 125 C) with the memories'
Liberty last, and the technology and cell LEF are read. Registers are kept as
written. At the top the partition is a black box, so its cells are not in the
top's count.

Counts
------

Cells are counted from the netlist by ``scripts/cell_count.py``. Logic cells
are all standard cells less buffers and tie cells (flops included). Area is
the standard cells' Liberty area, memories excluded.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells
     - Buffers
     - Flops
     - Area (um2)
     - Estimate (cells)
   * - ``praia_quad``
     - 32,644
     - 30,843
     - 1,799
     - 7,315
     - 590,748
     - 19,000
   * - ``praia_ll`` (own cells)
     - 13,458
     - 12,409
     - 1,047
     - 2,975
     - 240,199
     - 12,000
   * - tile (4 partitions and the top)
     - 144,034
     -
     -
     - 32,235
     -
     - 88,000

The partition holds 4 memories and the top one memory and the four
partitions. The synthesis tool's own estimate met the clock with 0.07 ns to
spare in the partition and missed it by 0.46 ns at the top, on the path from
``opn_rsp_reason[0]`` to ``u_open_arbiter.rsp_reason[0]``, which is a port
budget that counts on the clock tree's insertion (see *R4: placed timing and
worst paths*).

Where the cells are
-------------------

The netlist is flat, so only registers keep their module's name. A phy holds
1,613 flops: 438 in ``praia_elastic_buffer`` (the 256-flop column and the
pointers), 386 in ``praia_tx_scheduler``, 382 in ``praia_align_inserter``
(264 of them in the holding FIFO), 161 in ``praia_rx_decoder``, 107 in
``praia_open_parser``, 36 in ``praia_rx_clock_ctrl``, 29 in
``praia_conn_fsm`` and 74 in ``praia_phy`` itself. ``praia_ring_node`` adds
861. The flop count is 13% over the 6,500 of the specification, but the
partition's other cells (25,329) are twice its 12,500, so the estimate fails
mainly on logic.

Not checked
-----------

Equivalence of the netlists with the RTL, and any synthesis option other
than the flow's.
