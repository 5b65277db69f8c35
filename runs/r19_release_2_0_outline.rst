R19: release 2.0 outline and freeze run
=======================================

The RTL of release 2.0 clocks its wide banks through clock gates and sizes
the ring node's pre-counters by kind (*R18: bank clock gates, pre-counters
and the shared stop-count adder*). Together with the flow's shared ties and
placement without its own buffering (*R16: shared tie cells and placement's
buffers*), this leaves a partition with about 9% less cell area after scan
insertion than release 1.1, so the outline was derived again by the
utilization rule of *PRAIA-LL specification*, Utilization and outline. Both
levels were then built from commit 963f6b3, the RTL freeze of release 2.0,
the partition first:

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_quad THREADS=8 route
   make -f flow/flow.mk LEVEL=praia_ll THREADS=6 route
   make -f flow/flow.mk LEVEL=praia_quad THREADS=2 picture
   make -f flow/flow.mk LEVEL=praia_ll THREADS=2 picture

The pictures were drawn from a copy of that build in a checkout of the same
commit.

.. image:: img/r19_praia_quad_routed.png
   :width: 1150
   :alt: praia_quad routed at 1,467.36 x 1,285.20 um, four turned memories, street at mid-height

.. image:: img/r19_praia_ll_routed.png
   :width: 1200
   :alt: praia_ll routed at 6,413.76 x 1,285.20 um, west end with the error memory, four partitions

Outline
-------

``scripts/outline.py`` takes the cell areas of both levels after the scan
swap from their LEF sizes, sizes the partition's core at 53% and the west
end at 54%, and picks the whole number of rows that brings the die nearest
5 : 1. Run again on the DEFs of this build::

    PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2
    SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
    python3 scripts/outline.py --partition-def build/praia_quad/2_scan_swap.def \
        --top-def build/praia_ll/2_scan_swap.def \
        --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $SRAM_DIR/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
              $SRAM_DIR/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
        --memories RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

it gives the outline in the settings:

.. code-block:: text

   partition cells               601,201 um2
   partition memories            385,067 um2
   partition core at 53%       1,860,883 um2
   core rows                         338
   partition core                1456.80 x 1277.64 um
   partition outline             1467.36 x 1285.20 um
   partition utilization            53.0 %
   top cells                     245,443 um2
   top memory                     49,488 um2
   west end                       425.28 um
   west end utilization             54.0 %
   die                           6413.76 x 1285.20 um, 4.99 : 1
   die area                    8,242,964 um2
   partition area              1,885,851 um2

.. list-table:: Outline settings
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Release 2.0
   * - ``praia_quad``: ``die_width``, ``die_height`` (um)
     - 1,496.64, 1,315.44
     - 1,467.36, 1,285.20
   * - ``praia_ll``: ``die_width``, ``die_height`` (um)
     - 6,574.08, 1,315.44
     - 6,413.76, 1,285.20
   * - ``praia_ll``: ``west_end_width`` (um)
     - 468.48
     - 425.28
   * - ``praia_ll``: ``sram_west_gap`` (um)
     - 20.0
     - 2.4
   * - ``tie_reach_memory`` (um), both levels
     - (``tie_reach``, 40)
     - 12.0
   * - ``praia_ll``: ``partition_clock_insertion``, core_clk and rx (ns)
     - 1.57 to 1.69, 1.44 to 1.73
     - 1.50 to 1.72, 1.33 to 1.82
   * - partition area, die area (um2)
     - 1,968,740, 8,647,808
     - 1,885,851, 8,242,964

The die is 4.7% smaller. Most of the partition's core holds the four
memories, whose area is unchanged, so the outline shrinks far less than the
cells. The west end is only 8.64 um wider than the error counter memory, so
the memory stands 2.4 um from the die's west edge. The floorplan check
(``make -f flow/flow.mk LEVEL=... check_floorplan``, run on the copy of the
build) passes at both levels and reads the rule's figures:

.. code-block:: text

   utilization: 53.0% (cells 601201 um2, memories 385067 um2, core 1861266 um2, from 2_scan_swap.def)
   check_floorplan: pass
   utilization: 54.0% (cells 245443 um2, memories 49488 um2, core 546570 um2, from 2_scan_swap.def)
   check_floorplan: pass

The outline is given as a goal of sign-off at each level (die area at most
1,885,852 um2 for the partition and 8,242,965 um2 for the tile), and so is
the tile's power of at most 400 mW on the workload at the typical corner.

Flow changes for the outline and the gates
------------------------------------------

The partition's TopMetal1 straps were placed at a fixed offset of 0.95 um
from the first memory, which kept them clear of the memories' supply pin
ends only at the release slice pitch of 371.52 um. A trial placement on a
narrower outline (1,449.60 x 1,296.54 um) gave 79 PDN-0110 warnings, each a
strap that straddled a pin end and so got no via from Metal4. ``flow/pdn.tcl``
now tries offsets in steps of 0.01 um over half a strap pitch and takes the
one that leaves every memory supply pin end and every row end on the pin side
farthest from a strap edge. On the release 2.0 outline it reports:

.. code-block:: text

   grid: TopMetal1 straps 2.98 um from the first memory's west edge, 0.15 um clear of memory pin ends and row ends

Neither level's grid stage gives a PDN-0110 warning.

Shared ties held memory pins up to 40 um from their tie, as other loads. The
memories' address and BIST pins have little gate area, and a 40 um Metal2
wire along a memory's pin row reached an antenna ratio of 216 against 200.
On the new outline the partition's detailed route stopped on one antenna
violation (``check: 1 antenna violations``). Memory pins now share a tie only
with other memory pins and within ``tie_reach_memory`` (12 um). The partition
then holds 815 ties, 316 of them on memory pins, and routes without an
antenna violation.

The top's 83 bank gates needed changes to its clock tree. Before the tree
the gates' clock pins are given the planned latency of 4.0 ns less their own
subtree (``clock_gate_subtree``, 0.4 ns), since otherwise their enables were
timed 4 ns short. Each gate's net is listed for the tree builder, the
registers without a gate hang on a branch of their own that is delayed to
meet the gated ones, and the west tap is timed on registers rather than on
gates. Each gate is placed at the centre of its registers before the tree is
built. A scan lock-up latch is placed beside its launching flop, because one
that stood halfway to a capture flop 3 mm away gave a gated branch 1.2 ns
of wire. A scan chain may now end on a gate's branch of the core clock.

The partition's street needed a change as well. A partition wire that rose
to Metal5 in the gap around the street pins, and the abstract's shapes that
were bloated until they merged, closed the street over the pins. The top's
tree then reached a partition's ``core_clk`` pin only from the west, and the
east leaf's estimated wire read 0.41 pF against 0.08 pF. ``flow/floorplan.tcl``
now keeps the partition's Metal5 off the street above and below the pins'
track in that gap, and ``flow/views.tcl`` writes the abstract with a bloat
factor of 2.

Over the trial runs of these changes the top's core_clk skew at the tree
went from 2.95 ns to 1.61, 0.96, 0.87 and 0.56 ns, and 0.51 ns routed, on
the release outline. On the new outline this run reads 0.586 ns at the tree
and 0.532 ns routed, against a limit of 0.7 ns. The partition's core_clk
insertion setting at the top was brought to the new partition (1.50 to
1.72 ns), which reads 1.496 to 1.717 ns.

Results
-------

Cells are counted with ``scripts/cell_count.py`` on each stage's DEF, fill,
decap and tap cells left out, and by unit in *Placed cells by unit*. Release
1.1 is the layout of R15 (commit 2d564d7), rebuilt at commit 3273c19. Its
slacks are those of the ECO stage as it times since R17, which reads like
sign-off.

.. list-table:: Partition ``praia_quad``
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (R19)
   * - cells at synthesis
     - 30,624
     - 22,397
   * - cells at 6_detail_place (flops and latches, ties)
     - 36,284 (6,911, 1,041)
     - 26,535 (6,906, 815)
   * - cells at 8_cts_repair
     - 38,182
     - 29,171
   * - cells at 13_eco (buffers)
     - 39,138 (7,135)
     - 30,376 (6,217)
   * - cell area at 13_eco (um2)
     - 736,198
     - 683,768
   * - utilization by the floorplan check
     - 53.7%
     - 53.0%
   * - global route overflow: first routes, last pass, final
     - 3,571, 6, 0 tracks
     - 2,191, 12, 0 tracks
   * - 13_eco: setup func slow, worst hold (ns)
     - +0.659, +0.103
     - +0.417, +0.090
   * - 13_eco
     - nothing to fix
     - nothing to fix

.. list-table:: Top ``praia_ll``, own cells
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (R19)
   * - cells at synthesis
     - 13,446
     - 8,544
   * - cells at 6_detail_place (flops and latches, ties)
     - 15,228 (3,022, 121)
     - 10,230 (3,035, 69)
   * - cells at 8_cts_repair
     - 15,792
     - 11,525
   * - cells at 13_eco (buffers)
     - 15,892 (2,699)
     - 11,916 (2,610)
   * - cell area at 13_eco (um2)
     - 308,783
     - 281,647
   * - utilization of the west end by the floorplan check
     - 54.5%
     - 54.0%
   * - global route overflow: first routes, last pass
     - 2,609, 2 tracks
     - 1,108, 2 tracks
   * - 13_eco: setup func slow and fast, worst hold (ns)
     - +0.385 and +0.342, +0.091
     - +0.430 and +0.312, +0.112
   * - 13_eco
     - nothing to fix
     - one hold endpoint, 36 cells added

The tile holds 4 x 30,376 + 11,916 = 133,420 cells at 13_eco, against
172,444 in release 1.1 (22.6% fewer), and 116,370 placed cells against
160,364 (27.4% fewer). Its 2 tracks of overflow at the top lie on two gcell
edges that the router reports with free tracks, as in release 1.1. Every
route stage of both levels ended with no router and no antenna violation.

The stage's check on the final layouts (``reports/13_eco_check.txt``):

.. code-block:: text

   praia_quad
     scene       setup_wns setup_tns  fails  hold_wns  hold_tns  fails   slew    cap fanout
     func_slow       0.417     0.000      0     0.316     0.000      0      0      0      0
     func_typ        1.477     0.000      0     0.178     0.000      0      0      0      0
     func_fast       2.060     0.000      0     0.094     0.000      0      0      0      0
     shift_slow      8.768     0.000      0     0.316     0.000      0      0      0      0
     shift_typ      10.384     0.000      0     0.178     0.000      0      0      0      0
     shift_fast     11.297     0.000      0     0.090     0.000      0      0      0      0
   praia_ll
     func_slow       0.430     0.000      0     0.318     0.000      0      0      0      0
     func_typ        0.769     0.000      0     0.220     0.000      0      0      0      0
     func_fast       0.312     0.000      0     0.129     0.000      0      0      0      0
     shift_slow     15.954     0.000      0     0.335     0.000      0      0      0      0
     shift_typ      16.325     0.000      0     0.192     0.000      0      0      0      0
     shift_fast     16.581     0.000      0     0.112     0.000      0      0      0      0

At the top the filled layout read +0.002 ns of hold in shift at the fast
corner, at ``u_ahb_regs.u_req_sync.sync_stage[0]``, which is under the
stage's margin of 0.005 ns. The stage added 36 hold buffers, resized 2 cells
and routed 72 nets again, with the macros, ports and clock tree cells
unchanged.

The clock trees hold their limits at both levels
(``reports/12_clock_trees.txt``):

.. code-block:: text

   praia_quad
   clock      registers earliest   latest     skew    limit
   core_clk       4587    1.496    1.717    0.221      0.3
   rx_clk_0        580    1.577    1.817    0.240      0.5
   rx_clk_1        580    1.462    1.656    0.194      0.5
   rx_clk_2        580    1.332    1.607    0.275      0.5
   rx_clk_3        579    1.528    1.770    0.242      0.5
   praia_ll
     g_quad[0].u_quad/core_clk at 2.282 ns, its registers 3.782 to 4.002 ns
     g_quad[3].u_quad/core_clk at 2.301 ns, its registers 3.801 to 4.021 ns
   core_clk       2926    3.715    4.248    0.532      0.7
   hclk            109    0.730    0.925    0.195      0.6

.. list-table:: Clock trees
   :header-rows: 1

   * - Tree
     - Release 1.1
     - Release 2.0 (R19)
   * - partition core_clk: insertion, skew (ns)
     - 1.566 to 1.686, 0.121
     - 1.496 to 1.717, 0.221
   * - partition rx clocks: insertion, worst skew (ns)
     - 1.438 to 1.725, 0.137
     - 1.332 to 1.817, 0.275
   * - memory read clock ahead of its capture registers (ns)
     - 0.209 to 0.234
     - 0.155 to 0.204
   * - partition clock tree buffers
     - 1,245
     - 1,940
   * - top core_clk: insertion, skew (ns)
     - 3.806 to 4.074, 0.268
     - 3.715 to 4.248, 0.532
   * - top hclk: insertion, skew (ns)
     - 0.621 to 0.646, 0.025
     - 0.730 to 0.925, 0.195
   * - top clock tree buffers
     - 517
     - 734

The gated trees are wider in insertion, since the registers behind a bank
gate sit one gate and its subtree further down, and the trees free of a
gate are delayed only to meet them.

Open and not checked
--------------------

At the top, setup after the tree failed on one scan path in ``func``, from
the lock-up latch ``scan_lockup_3_0`` in the west end to the ``SCD`` pin of
the ring turn's reset synchronizer in the east column, a half-cycle path of
about 6.2 mm. Sizing took it from -2.327 to -0.801 ns, and the full repair
that followed removed 546 buffers and inserted 920 and left -0.304 ns,
-0.663 ns once legalized. The path met from global route on (worst setup
+0.492 ns there). The repair's buffers stay in the layout. The top's repair
buffers rose from 1,588 to 2,167 in that stage, and its scan enable tree
fell from 438 to 280 buffers. No change of this lock-up's place or of the
chain's order was tried.

The whole sign-off, flat timing, the clock target check, the gated pulse,
scan shift, the equivalence check of the placed netlists and the power and
IR checks were not run on these layouts. The tile's power against the goal
of 400 mW is therefore not known (release 1.1 read 445.8 mW). Each figure
comes from one seed of placement.
