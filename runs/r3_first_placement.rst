R3: first placement of the partition and the top, and HOLD_DEPTH
==================================================================

The netlists of *R2: first synthesis of both levels* (RTL of commit ba0d145)
were taken through detailed placement: ``praia_quad`` on its designed
floorplan (1,410.24 x 1,240.26 um, four turned memories, street, pins by
slice), and ``praia_ll``
with the four partitions as blocks, read from the LEF abstract of the
partition's ``3_pdn`` (``make -f flow/flow.mk LEVEL=praia_quad abstract``).
Both ran ``make -f flow/flow.mk LEVEL=<level> place counts`` on 4 threads,
side by side, in under a minute each. Global placement is timing-driven, and
``repair_design`` runs after the scan chains are stitched, with the
constraints read (5% derates) and a fanout limit of 8.

Partition grid on Metal5 and TopMetal1
--------------------------------------

The partition's grid now has Metal5 straps besides the Metal1 rails and the
TopMetal1 straps. Each Metal5 strap (2.0 um) lies exactly over a rail of its
own net, a VSS and a VDD strap over neighbouring rails, every 52.92 um
(fourteen rows, so that the nets never swap). It took three changes to build
the grid without a fault:

.. list-table::
   :header-rows: 1

   * - Grid
     - Result of ``pdngen``
   * - Metal5 straps over rails, joined to TopMetal1 only
     - ``PDN-0179``, 62 channels (``PDN-0178``) of about 19 um around every
       strap pair, across the whole width
   * - and rails joined to the straps (``Metal1`` to ``Metal5``)
     - ``PDN-0179``, 44 channels between the memories, VSS only
   * - and the memories' grid over their outline with the 6 um halo
     - built, 77 vias missing (``PDN-0110``) where TopMetal1 straps clip the
       west edge of memories 1 and 3
   * - and TopMetal1 straps 6.4 um off the first memory's edge
     - built, no warning but ``PDN-1051`` (no upright memory)

Without the Metal1 to Metal5 connection the grid generator treats a strap as
an obstruction to the via stacks of the rails under and beside it, even where
the strap and the rail are the same net. The memories' grid was first spread
over their supply pins alone, and then the core's Metal5 straps ended at the
pins, short of the logic column's rails. Over the outline and halo the
straps stop at the halo, so no Metal5 supply crosses a memory. The memories
repeat every 349.92 um, 9.72 um off the TopMetal1 pitch, so a strap set from
the first memory alone clipped the others. An offset of 6.4 um keeps every
memory edge and row end about 1 um from a strap. No Metal5 strap and no
supply via lies in the street. A via stack on a memory supply pin that
crosses the street is removed when it reaches 1 um into the street, because the
floorplan check found two such stacks at x = 719.96 um. ``check_power_grid``
passes on VDD and VSS (``-floorplanning``).

Pins
----

Each phy's pins on the south and north edges are spread evenly over its
slice's quarter, 2 um in from its ends, one pin a slot in name order,
alternating between Metal2 and Metal4. The 80 south pins of a slice lie 4.33
um apart and the 75 north pins 4.61 um apart, against 0.96 um before.

Faults met and mended
---------------------

- Stitching failed at the partition with ``2 scan data pins are left on the
  placeholder``: the timing-driven placement had buffered the net that holds
  every flop's scan data until stitching. That net and its tie are now
  do-not-touch from the scan swap to the stitch.
- At the top 1,300 endpoints (the partitions' outputs to the tile's ports and
  the ring registers behind them) have no constraint while the partition has
  no timing view. The endpoint check lists them as not judged, and fails on any
  other.
- The top's first placement spilt its logic into the channels and the east
  column: 2,900 cells lay east of the west end, among them 200 table registers
  of ``praia_open_arbiter``, and the worst slack was -12.37 ns (TNS -2,217 ns)
  on wires of 0.27 pF. The west end's free rows are 62% full after
  timing-driven repair, which is the placer's density target. The channels now
  carry soft blockages, the east column is a fence that holds only
  ``u_ring_turn``, and the top's density target is 0.70. The worst slack is
  then -1.20 ns (see *R4: placed timing and worst paths*). 79 repair buffers
  and ties lie in the channels and 49 cells in the east column.
- The fence was empty at first, because the scan swap replaces every flop by a
  new instance. The swap now carries a flop's group over to its scan twin, and
  the 45 registers of ``u_ring_turn`` lie in the east column.

Cells and utilization
---------------------

Cells are counted by ``scripts/cell_count.py`` from the DEF of each stage,
without fill, decap and tap cells and without the memories and partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - After scan swap
     - Placed
     - Of which buffers and ties
     - Placed area (um2)
   * - ``praia_quad``
     - 32,644
     - 32,645
     - 37,790
     - 4,232 and 1,034
     - 732,173
   * - ``praia_ll``
     - 13,458
     - 13,459
     - 15,406
     - 2,175 and 129
     - 295,952
   * - tile
     - 144,034
     -
     - 166,566
     -
     -

Placement adds 5,146 cells to the partition (16%), 1,948 to the top (14%),
and 22,532 to the tile, against the 6,100 of the specification. Repair gave
each constant pin a tie cell of its own (1,016 new ties in the partition).
Of the partition's 1,034 tied pins, 1,021 are memory pins (byte masks, BIST
inputs, the addresses of the BIST ports and the write data of the read port),
so the memories' tie-offs alone add about 1,000 cells to each partition.

The utilization by the specification's rule (standard cells after the scan
swap and before the clock tree and repair, plus the memories, over the core)
is:

.. list-table::
   :header-rows: 1

   * - Level
     - Arithmetic
     - Utilization
     - Window
   * - partition
     - (696,970 + 4 x 96,267) / (1,399.68 x 1,224.72) um2
     - 63.1%
     - 50 to 56%
   * - top, west end
     - (283,469 + 49,488) / (450.24 x 1,240.26) um2
     - 59.6%
     - 51 to 57%

Both are over their windows, so the outline of *PRAIA-LL specification*,
section Utilization and outline, holds neither level at this netlist. The
floorplan check (``make -f flow/flow.mk LEVEL=<level> check_floorplan``) reads
the stitched placement, which already holds the timing-driven placement's
repair, and reports 64.6% and 61.3%. Its only failures are these two; memories,
street, pins, routing layers and scan chains pass.

HOLD_DEPTH
----------

The partition was synthesized and placed once more with ``HOLD_DEPTH`` = 4,
from a copy of the RTL with only that constant changed (build folder
``build/pd3/hd4``). ``HOLD_DEPTH`` is used only in ``praia_align_inserter``, so
the top does not change with it.

.. list-table::
   :header-rows: 1

   * - ``HOLD_DEPTH``
     - Partition, synthesized
     - Partition, placed
     - Tile, placed (4 x partition + 15,406)
   * - 4
     - 29,989
     - 34,856
     - 154,830
   * - 8
     - 32,644
     - 37,790
     - 166,566
   * - 12 (by the step)
     -
     - 40,724
     - 178,302

One step of ``HOLD_DEPTH`` is (37,790 - 34,856) / 4 = 734 placed cells a
partition, 2,934 for the tile, of which 528 are flops (16 x 33). The
specification estimated 1,100. Every depth from 4 to 12 leaves the tile far
above 88,000, and the partition above 19,000, so the depth that comes
nearest is the smallest: ``HOLD_DEPTH`` = 4, with 154,830 cells, 66,830 (76%)
over the budget. At 4 the partition's utilization by the rule is (645,135 +
385,066) / 1,714,216 = 60.1%. A depth of 4 still covers the credit round trip
of four cycles (*PRAIA-LL specification*, section Receive path), and the
buffer's 256 + 4 entries meet the 221 of section Buffer depth.

Picture
-------

``runs/img/praia_quad_placed.png`` (``make -f flow/flow.mk LEVEL=praia_quad
picture_placed``) shows the placed partition without its supply grid: the four
memory columns, the street with its four pins at mid-height and the pins in
even rows along the south and north edges.

Not checked
-----------

Global routing was tried on the partition and does not close: 28,869 tracks
over on 13,434 gcell edges, on Metal2 and Metal4 (the vertical layers), worst
at 246% in the gcell column of memory 1's pin edge (475 to 504 um). Of the
vertical overflow, 37% lies in the logic columns, 44% in the south and north
bands and 19% within 8 um of a memory, so it follows the cell count rather
than one spot. On the
grid before its last change, Metal2 and Metal3 at 0.3 instead of 0.65 and 0.5
gave the same (28,933 tracks against 30,221), so the adjustments are not the
cause. It was not pursued,
since this run judges placement. Neither were the clock trees, hold repair,
the street's repeaters at the top, routing, the partition's timing views and
IR drop. The top's nets from the west end to ``u_ring_turn`` cross all four
partitions, and their repeaters can stand only in the channels, 1,440 um
apart: the chain from ``core_rst_n`` to the reset synchronizer of
``u_ring_turn`` breaks the slew limit (2.81 ns against 2.51 ns).
