R16: shared tie cells and placement's buffers
=============================================

The release layouts carry more cells than their timing and limits need in two
places, both added by the flow itself: a tie cell for every constant pin, and
the buffering that timing-driven global placement keeps. Both levels were
built again from the release RTL and constraints with the changes below, at
commit 98562f4 with ``THREADS=4``, through ``make route`` (the partition
first, then the top on the partition's new views), and again at ef41437,
which changes a comment, with the same figures. The release 1.1 figures
come from a build of the release's RTL and flow in the same way. Cells are
counted with ``scripts/cell_count.py`` on each stage's DEF (fill, decap and
tap cells left out), and by unit with ``scripts/unit_count.py``.

Tie cells
---------

Synthesis leaves three tie cells at the partition, with 253 buffers behind
them. Detailed placement gave every load its own tie cell, so the partition
placed 1,041 ties (1,018 of them on memory pins, about 254 a memory) and the
top 121. The kit limits a tie cell's output only by the library's default
fanout of 8, and the default capacitance limit of 0.3 pF is far above eight
memory pins of 5 fF and a few tens of microns of wire.

``flow/detail_place.tcl`` now shares the ties after ``repair_design``. The
loads of each tie master are taken in order of place, and each group gathers
up to eight loads within ``tie_reach`` of its first load. The tie of that load
takes the group and moves to its centre, the other ties are removed, and
detailed placement then legalizes it. The shared ties are named ``tielo_N`` and
``tiehi_N``, since a tie named after its load matched the synchronizer
pattern of the fill stage's check when the load was a synchronizer flop.

The router's own ``repair_tie_fanout`` has no option for sharing, and its
``share_tie_cells`` merged 3 of the 1,041 ties with its defaults and 18 with
its wire share raised to 50. Its tree builder and repairs also part a tie net
into a memory's pins again, one tie a pin (RSZ-9912, 898 ties more at the
partition's tree). Holding the nets with dont_touch stopped that, but a held
net gets no antenna diode (ANT-9406). In the run with shared ties alone one
net into the memory's ``B_BIST_ADDR`` pins ended at a Metal2 ratio of 216
against 200 and stopped detailed routing. The hooks of the tree and of the
repairs now bar the tie cells instead (``tools/hooks/``), and the nets stay
free.

``tie_reach`` is 40 um at both levels. Once placement's buffering is gone,
the partition has 3,229 tie-high loads, most of them reset pins of flops
without a reset. At 20 um these needed 1,289 ties, at 40 um 539, and at 60 um
441. The farthest load lies 43.9 um from its tie at the partition and 35.9 um
at the top.

Placement's buffers
-------------------

Global placement ran with ``-timing_driven`` and kept its trial repair, 5,106
cells named ``rebuffer`` at the partition. Traced from the release DEF, these
and the repair buffers below them form 1,195 trees with 5,519 cells. The slack
is the worst at each tree's loads, with ideal clocks after placement.

.. list-table:: Placement's buffer trees in the release partition
   :header-rows: 1

   * - Nets
     - Trees
     - Buffers
     - Loads
     - Least buffers for a fanout of 8
   * - ``scan_en``
     - 1
     - 1,233
     - 6,896
     - 984
   * - reset
     - 1
     - 579
     - 2,874
     - 410
   * - constant, behind the two synthesized ties
     - 4
     - 566
     - 3,084
     - 438
   * - 9 loads or more, slack over 1 ns
     - 662
     - 2,490
     - 14,067
     - 1,669
   * - 9 loads or more, slack up to 1 ns
     - 38
     - 105
     - 658
     - 67
   * - 8 loads or fewer, slack over 1 ns
     - 416
     - 459
     - 1,759
     - 0
   * - 8 loads or fewer, slack up to 1 ns
     - 73
     - 87
     - 295
     - 0

Only 111 trees hold a load with less than 1 ns of slack, and the routed
partition signed off with 0.659 ns. Most of the buffering serves the fanout
limit, and placement built it about 40% over the least trees, on constant nets
too. ``flow/global_place.tcl`` now removes synthesis's buffers (1,581 at the
partition, 1,225 at the top) and places with ``-timing_driven
-keep_resize_below_overflow 0``, so that timing still weights the nets but the
netlist is left alone. ``repair_design`` after placement then buffered 1,058
nets at the partition (3,284 buffers against a least 2,028 for the fanout
limit), the scan stitch builds the ``scan_en`` tree itself (986 buffers), and
the constant pins get shared ties. A placement without ``-timing_driven`` came
to 37,564 cells after the tree with the stock setup repair, against 36,977
with it, and to +0.417 ns at global route against +0.687 ns, so it was
dropped.

Setup repair after the tree
---------------------------

The partition's setup after the tree was -0.235 ns on four endpoints. The
stock ``repair_timing -setup`` took it to +0.628 ns, but removed 1,085 buffers
and added 1,396 for it. ``flow/cts_repair.tcl`` now sizes first
(``-skip_buffering -skip_buffer_removal``), which reached +0.410 ns with 24
cells fewer, and runs the full repair only if the slack is still under
``setup_margin``. The top met without setup repair in every run. Sizing alone
leaves 0.4% more cell area at the partition than the full repair.

Results
-------

.. list-table:: Partition ``praia_quad``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Shared ties
     - Shared ties and placement
   * - cells at 6_detail_place
     - 36,284
     - 35,457
     - 34,775
   * - ties
     - 1,041
     - 214
     - 655
   * - cells at 8_cts_repair
     - 38,182
     - 37,376
     - 36,614
   * - cells at 13_eco
     - 39,138
     - 38,149
     - 37,506
   * - cell area at 13_eco (um2)
     - 736,198
     - 728,486
     - 733,968
   * - utilization, placed and final
     - 56%, 58%
     - 55%, 57%
     - 56%, 58%
   * - global route: setup, hold slow, hold fast (ns)
     - +0.666, +0.127, +0.006
     - +0.611, +0.176, +0.005
     - +0.560, +0.056, -0.024
   * - global route overflow, last pass
     - 6 tracks
     - 2 tracks
     - 1 track
   * - 13_eco: setup func slow, worst hold (ns)
     - +0.657, +0.103
     - +0.579, +0.082
     - +0.421, +0.101
   * - 13_eco
     - nothing to fix
     - nothing to fix
     - nothing to fix

.. list-table:: Top ``praia_ll``, own cells
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Shared ties
     - Shared ties and placement
   * - cells at 6_detail_place
     - 15,228
     - 15,148
     - 14,837
   * - ties
     - 121
     - 45
     - 44
   * - cells at 8_cts_repair
     - 15,792
     - 15,697
     - 15,420
   * - cells at 13_eco
     - 15,892
     - 15,826
     - 15,535
   * - cell area at 13_eco (um2)
     - 308,783
     - 307,610
     - 309,740
   * - global route: setup, hold slow, hold fast (ns)
     - +0.728, +0.192, +0.067
     - +0.623, +0.233, +0.084
     - +0.526, +0.205, +0.073
   * - global route overflow, last pass
     - 2 tracks
     - 7 tracks
     - 1 track
   * - 13_eco: setup func slow and fast, worst hold (ns)
     - +0.389 and +0.315, +0.121
     - +0.376 and +0.342, +0.125
     - +0.723 and +0.358, +0.110
   * - 13_eco
     - nothing to fix
     - one capacitance limit, 30 cells added
     - nothing to fix

The tile comes to 4 x 37,506 + 15,535 = 165,559 cells at 13_eco, against
172,444, and to 153,937 placed cells against 160,364. The top's utilization is
95% in every run, since the partitions count as placed area. The top's figure
of 15,270 placed cells in the release's ``reports/6_detail_place_count.txt``
is older than its DEF, which holds 15,228.

The column of shared ties alone is a what-if run at commit b8c2c42 with
commits c12ed07 and 98562f4 applied and ``tie_reach`` at 20 um. Its top's ECO
stage found one net over its capacitance limit, resized a cell and padded hold
with 30 buffers.

By unit at the partition's 12_fill, repair buffers fell from 5,595 to 3,267
with 986 in the ``scan_en`` tree, hold buffers from 1,207 to 1,059, and the
clock tree rose from 1,245 to 1,274 buffers. At the top, repair buffers fell
from 2,779 to 1,953 with 425 in the ``scan_en`` tree.

The clock targets hold at both levels (``reports/12_clock_trees.txt``):

.. code-block:: text

   praia_quad
   clock      registers earliest   latest     skew    limit
   core_clk       4593    1.539    1.650    0.112      0.3
   rx_clk_0        579    1.648    1.753    0.106      0.5
   rx_clk_3        579    1.324    1.404    0.080      0.5
   praia_ll
   core_clk       2914    3.861    4.151    0.290      0.7
   hclk            108    0.622    0.646    0.024      0.6

The routed partition and top were also given to sign-off's slack and
electrical checks (``--only slack,electrical``). The partition passed both with
+0.413 ns of setup and +0.103 ns of hold (release 1.1: +0.659 and +0.102). The
top passed slack with +0.365 and +0.078 ns (release 1.1: +0.341 and +0.091),
and electrical left only ``port_buffers`` open, as in R15.

At the partition's 6_detail_place the equivalence check against the RTL
(``tools/equiv.mk``, with scan) and the scan shift check both pass, and so do
the floorplan checks of both levels.

Not run
-------

The whole sign-off, flat timing, the clock target check and the GDS decks
were not run on these layouts. ``partition_clock_insertion`` in the top's
settings still gives the release partition's insertion (core_clk 1.57 to
1.69 ns, rx 1.44 to 1.73 ns), while the new partition reads 1.539 to 1.650 ns
and 1.324 to 1.753 ns. The top's trunk aims at the middle of that setting,
which is 35 ps later than the new partition's. Each figure comes from one
seed of placement.
