R6: outline by the utilization rule, and global route of the partition
=======================================================================

Both levels were synthesized and placed from the RTL of commit d7b7d2e with
``HOLD_DEPTH`` = 4, taken from a snapshot in which only that constant differs
(``build/pd4/rtl``, passed to the flow as ``RTL_FILES``). Runs were made with
``make -f flow/flow.mk LEVEL=<level> place check_floorplan`` on 4 threads,
and ``global_route`` on the partition.

Outline
-------

The area comes from the scan swap's own netlist (``2_scan_swap.def``, counted
by ``scripts/cell_count.py``): 645,135 um2 in the partition and 283,469 um2
at the top, the same as in *R3: first placement of the partition and the top,
and HOLD_DEPTH*. The memories are 702.83 x 136.97 um (2P) and 416.64 x 118.78
um (1P). The partition core must be a whole number of 3.78 um rows, since the
rows are laid from the die origin, and its west edge a whole number of 0.48 um
sites, so that the cells' pins lie on the Metal2 and Metal4 tracks. The
partition margins are therefore one row (3.78 um) at the south and north edges
and 5.28 um at the west and east edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - partition area at 53%
     - (645,135 + 4 x 96,267) / 0.53
     - 1.944 mm2 of core
   * - height
     - 5 h = west end + 4 w + 3 x 29.76 + 29.76, with the core h - 7.56 um
       tall
     - 346 rows, core 1,307.88 um, die 1,315.44 um
   * - partition width
     - 1.944 mm2 / 1,307.88 um, whole sites
     - core 1,486.08 um, die 1,496.64 um
   * - west end at 54%
     - (283,469 + 49,488) / 0.54 / 1,315.44 um, whole sites
     - 468.48 um
   * - die
     - 468.48 + 4 x 1,496.64 + 4 x 29.76
     - 6,574.08 x 1,315.44 um, 5.00 : 1
   * - phy slice
     - 1,486.08 / 4
     - 371.52 um

The memories now repeat every 371.52 um, 12.42 um off the TopMetal1 strap
pitch. Of all strap offsets, only one near 0.95 um from the first memory's
edge keeps every memory halo and row end clear of a strap, by 1.01 um.

The floorplan check now takes the cell area from the scan swap's DEF. The
stitched placement, which it read before, already holds the timing-driven
placer's repair, and so it gave 64.6% where the rule gave 63.1%.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization
     - Window
     - ``check_floorplan``
   * - ``praia_quad``
     - (645,293 + 385,067) / 1,943,614 um2 = 53.0%
     - 51 to 55%
     - pass
   * - ``praia_ll``, west end
     - (283,520 + 49,488) / 616,257 um2 = 54.0%
     - 52 to 56%
     - pass

The check adds master areas from the LEF, which count the scan data
placeholder's tie, so it reads about 160 um2 more than the Liberty count.
Memories, street (650.16 to 665.28 um), pins, routing layers and the eight
chains of 847 or 848 flops pass too.

Global route of the partition
-----------------------------

Before this run the partition did not route globally (28,869 tracks over on
13,434 gcell edges). Of its 7,441 vertical violations, 6,387 were gcell edges
whose capacity was 0. They lay in 56 gcell rows across the whole width, in
pairs about 53 um apart, which is the pitch of the partition's Metal5 supply
straps (52.92 um):

::

   comment: capacity:0 ...  (y = 21.6, 28.8, 79.2, 129.6, 180.0, 187.2, 237.6 ... um)
   - via1_2_1399680_440_1_3414_410_410 + VIARULE via1Array ... + ROWCOL 1 3414 ;

Each strap lay over a rail of its own net and was joined to it directly
(``add_pdn_connect`` from Metal1 to Metal5). The grid generator then stacked
vias along the whole overlap, 1,399.68 um long and 0.44 um wide on Metal2,
Metal3 and Metal4. These walls left Metal2 and Metal4 no way across every 53
um, so each north-south wire overflowed where it met one. In the picture
(``runs/img/r6_congestion_before.png``) they are the dark rows. The grid now
has no Metal5 straps over the rows, as the design's grid has always been
described, and the rails reach TopMetal1 by via stacks at the straps.
``check_power_grid`` passes on VDD and VSS, and ``pdngen`` warns only that no
upright memory is present.

The other suspects were checked and are not causes:

- The tracks of Metal1 to Metal5 have the LEF pitches (0.48 um vertical, 0.42
  um horizontal) from the die origin. The core's west edge was at 5.04 um,
  half a site off that grid, which left 116 of the cells' 283 signal pin
  shapes crossed by a Metal2 track instead of 275. That harms pin access in
  detailed routing rather than global capacity, and the 5.28 um margin mends
  it.
- The memory obstructs Metal1 and Metal3 in full. On Metal2 it has 2,380
  obstruction shapes and on Metal4 113, which with the Metal4 supply pins
  cover its area. Turned R90, these run east-west, so no north-south wire
  crosses a memory on Metal2 or Metal4, as planned.
- The adjustments (0.65, 0.5, 0.15, 0.15) and the layers (Metal2 to Metal5)
  are as before. The first route was equally far from closing at 0.3 and 0.3.
- Each scan chain runs as a serpentine over bands of eight rows within one
  slice and one clock domain, so only the eight chain ends reach far.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Overflow
     - Tightest gcells
     - Metal2 / Metal4 use
     - Wire length (um)
   * - before (HOLD_DEPTH 8, Metal5 straps)
     - 1,410.24 x 1,240.26
     - 28,869 tracks, 13,434 edges
     - 246% at (475, 907)
     - 71% / 37%
     - 3,620,846
   * - this run
     - 1,496.64 x 1,315.44
     - 0
     - 82% at (950, 1,138)
     - 42% / 32%
     - 2,853,722

The resources before adjustment were 394,872 tracks on Metal2 and 394,508 on
Metal4, against 276,893 and 276,531 before. The route closes at its
``GRT-9038`` pass with one track over, which the later passes clear:

::

   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (950.4, 1137.6) (979.2, 1166.4) um: 82% of what detailed routing can fill

``runs/img/r6_congestion_after.png`` is made by ``make -f flow/flow.mk
LEVEL=praia_quad picture_congestion``, and the picture before it by the same
script on the earlier placement. OpenROAD routes the placement again for
them, with the same layers and adjustments but only three congestion passes,
and after those it still reports congestion on both. The pictures show where
demand lies, and the overflow figures are the flow router's. The memories are
dark because they have no vertical capacity, and the logic columns are even.

CI run
------

``make -f flow/flow.mk LEVEL=praia_quad ci_place`` synthesizes, runs every
stage through detailed placement with the stage checks, and runs the floorplan
check. From an empty build folder on 4 threads it took 10 s of wall time. The
top's synthesis (``LEVEL=praia_ll synth``) took 2 s.

Not checked
-----------

Detailed routing, the clock trees, timing at global route, IR drop of the grid
without the Metal5 straps, and the top's global route.
