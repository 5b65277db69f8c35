R1: turned elastic-buffer memory in one slice
=============================================

The plan turns each phy's RM_IHPSG13_2P_256x32_c2_bm_bist a quarter turn so
that its pin edge faces the slice's logic column. This run proves pin access
and the supply connection of one such memory before the partition is laid out.

What was run
------------

A test block of one slice (die 352.32 x 1,240.26 um, core 341.76 x
1,224.72 um) holds one memory, 150 registers that drive its functional inputs
on both ports, 64 that capture its outputs, A_DLY and B_DLY tied to 1 and every
BIST pin tied to 0. It was synthesized with ``tools/synth.tcl`` and taken
through the flow's own stages (``flow/floorplan.tcl`` to
``flow/detail_route.tcl``) with the partition's settings, narrowed to one
slice. The memory was found by its master name and placed at the west side of
the slice, centred on the street.

The LEF gives the memory as 702.83 x 136.97 um, with every signal pin on
Metal2 along its south (long) edge and its supplies as upright Metal4 stripes
across its full height. Of the eight orientations, R90 and MYR90 put the pin
edge east. R90 was used, since the LEF declares that symmetry. The memory then
occupies (15.36, 268.80) to (152.33, 971.63), and its Metal4 supply stripes run
east-west.

The turned stripes run parallel to Metal5, so no Metal5 stripe can cross them.
The macro grid joins them to the TopMetal1 straps (pitch 37.8 um) by via
stacks, which is the TopMetal1 connection that the plan names for a turned
memory. The street is four rows (612.36 to 627.48 um). Its rows are removed,
and its Metal5 is blocked except for 12 um on each side of the street pin
(core_clk).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - signal pins of the memory on routed nets
     - 372 of 372
   * - detailed route violations
     - 0 (``Number of violations = 0``)
   * - check_wiring
     - 0 faults
   * - check_power_grid VDD, VSS
     - both pass (``All shapes on net VDD are connected``)
   * - VDDARRAY! on VDD, shapes with a via
     - 32 of 32
   * - VDD! and VSS! shapes with a via
     - 38 of 40 each
   * - cells after placement repair
     - 217 from synthesis, plus 370 tie cells and 157 buffers
   * - utilization (cells and memory over core)
     - 26%

The four supply shapes without a via are the ones that cross the street
(y = 611.09 to 629.35 um). The grid generator leaves no via under the street's
Metal5 blockage, as intended. These shapes are ports of the same pins as the
other 38, so the memory is fed through those. This rests on the LEF and was not
checked in the memory's GDS.

Global routing was run at two sets of layer adjustments:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Global route overflow
     - Wire length
     - Detailed route violations
   * - 0.65, 0.5, 0.15, 0.15 (partition setting)
     - 87 gcell edges over the adjusted capacity, all with free tracks
     - 181,863 um
     - 0
   * - 0.3, 0.3, 0.15, 0.15
     - 0
     - 172,949 um
     - 0

The tightest area lies along the memory's east edge near mid-height, where
its clock and address pins sit and the street keeps cells away. The
partition setting must be reviewed against the full partition.

The result is pictured in ``runs/img/r1_turned_sram.png``. The fallback (four
R0 memories at the partition's west side) was not needed and was not run.

Power grid
----------

Two settings were changed during this run:

- Metal5 straps across the rows blocked the via stacks from the Metal1 rails
  to TopMetal1 on every rail near them (PDN-0179, channels left unrepaired),
  because Metal1 and Metal5 both run east-west. The core grid is therefore
  Metal1 rails and TopMetal1 straps, and Metal5 carries supply only in the
  grid of an upright memory.
- Rows under the memory carried Metal1 rails across its obstruction
  (PDN-9522). The rows are now cut around each memory with its halo.

Not checked
-----------

Timing (no clock tree, no extraction), antennas beyond the global router's
own count (0), KLayout DRC and LVS on a GDS, static IR drop, and the top's
connection from TopMetal2 to the partition's TopMetal1 pins. The memory's
models are the kit's, and no figure here depends on their timing.
