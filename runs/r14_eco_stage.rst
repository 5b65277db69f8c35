R14: timing ECO stage on the routed layouts
===========================================

Each level now ends its layout with a timing ECO stage, ``13_eco``
(``flow/eco.tcl`` and ``flow/eco_check.tcl``), which reads the filled layout
of ``12_fill``. It times the layout at both modes (``func`` and ``shift``) and
at the slow, typical and fast corners in one session, each corner on its own
extraction of the stage's DEF: the nominal extraction of ``flow/extract.tcl``
for typical, and the extraction of ``scripts/timing/flat_timing.tcl`` scaled by
1.11 and 0.89 for slow and fast, as the views and flat timing take them. The
files lie in ``build/LEVEL/parasitics/STAGE/``. A violation is a failing setup,
recovery, hold or removal endpoint, or a pin over its slew, capacitance or
fanout limit, in any of the six scenes.

With no violation the stage copies its input to ``13_eco.odb`` and
``13_eco.def`` unchanged and logs ``nothing to fix``. Otherwise it removes the
fillers, runs ``repair_design``, ``repair_timing -setup`` and ``-hold`` (sizing
and buffering only, no cell moves) and puts a delay cell in front of each hold
endpoint still failing, with the clock-tree cells held do-not-touch. Only new
and resized cells are legalized, since every other cell is locked around
``detailed_placement``. The changed nets lose their wires and are routed
incrementally, the layout is filled again, and the router, antenna, DRC and
supply checks run. The stage fails if a macro, a port or a cell that drives a
clock net differs from the input in name, master, location, orientation or
status. The result is then extracted at the three corners and timed again
(``reports/13_eco_check.txt``), and any violation left fails the stage.
``final.def`` and the views come from ``13_eco``.

The settings are in ``flow/settings/LEVEL.tcl``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ``eco_setup_margin``
     - 0.0 ns
   * - ``eco_hold_margin``
     - 0.05 ns
   * - ``eco_slew_margin``, ``eco_cap_margin``
     - 0%
   * - ``eco_hold_buffer``
     - ``sg13g2_dlygate4sd3_1``

``ECO_INPUT`` and ``ECO_STAGE`` run the stage on another input under another
name, and ``ECO_SDC`` times it against another copy of the constraints. The
repair holds, besides the clock tree, the nets of top ports that lie on
partition pins, since a buffer there pulls a wire across the partition. The
runs below were made at commit 00fc7db with ``THREADS=6``.

Detailed route of the partition
-------------------------------

On the detailed route of ``praia_quad``, before route repair, the stage finds
nothing to fix. Its worst hold is +0.008 ns (``shift``, fast) and +0.009 ns
(``func``, fast), so on this extraction the layout before route repair has
no hold miss. Route repair finds 105 endpoints on that layout because
it repairs to its own margin of 0.1 ns, on the nominal extraction at both of
its corners. The stage copied the input (the same MD5 as
``10_detail_route.odb``) in 88 s with the extractions of its input and result,
and in 22 s once they were made.

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_quad THREADS=6 eco ECO_INPUT=10_detail_route ECO_STAGE=10_eco

To see it repair, the same layout was timed against a copy of the partition's
constraints with 0.150 ns of hold uncertainty in place of 0.050 ns (one line
appended, ``build/praia_quad/eco_demo/praia_quad_hold.sdc``), which leaves 266
failing endpoints:

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_quad THREADS=6 eco ECO_INPUT=10_detail_route ECO_STAGE=10_eco_hold \
       ECO_SDC=$PWD/build/praia_quad/eco_demo/praia_quad_hold.sdc

.. list-table:: Before (10_detail_route) and after (10_eco_hold), hold uncertainty 0.150 ns, in ns
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold worst
     - Hold failing
     - Hold worst, after
     - Hold failing, after
     - Setup WNS, after
   * - func, slow
     - +0.657
     - 0
     - +0.035
     - 0
     - +0.311
     - 0
     - +0.657
   * - func, typical
     - +1.663
     - 0
     - -0.023
     - 4
     - +0.155
     - 0
     - +1.629
   * - func, fast
     - +2.174
     - 0
     - -0.091
     - 136
     - +0.046
     - 0
     - +2.152
   * - shift, slow
     - +9.086
     - 0
     - +0.035
     - 0
     - +0.325
     - 0
     - +9.086
   * - shift, typical
     - +10.542
     - 0
     - -0.023
     - 4
     - +0.155
     - 0
     - +10.542
   * - shift, fast
     - +11.368
     - 0
     - -0.092
     - 122
     - +0.046
     - 0
     - +11.368

Setup TNS is 0 after the repair as well, and no pin breaks a slew,
capacitance or fanout limit before or after it. Hold TNS was -3.866 ns
(``func``, fast) and -3.765 ns (``shift``, fast). One hold repair over all six
scenes met every endpoint, so no delay cell was added after it.

.. list-table:: The repair
   :header-rows: 1

   * - Item
     - Result
   * - cells added, resized, removed
     - 1,060, 210, 0 (38,586 to 39,646 cells without fillers)
   * - nets routed again
     - 2,163
   * - detailed route
     - 384 violations after its first pass, 0 at its end; 20 antennas cured by jumpers
   * - DRC after the route (``drt::check_drc``), antennas
     - 0 and 0
   * - macros, ports and clock-tree cells
     - 2,057, all in place and unchanged
   * - run time
     - 74 s for the stage with the three extractions of the result at its first run, 30 s once the input's
       were made; 17 s in the repair session, of which the detailed route took 2.5 s, and 10 s in the check

.. code-block:: text

   eco: 266 violations to fix
   [INFO RSZ-0046] Found 507 endpoints with hold violations.
       final |     311 |    1060 |            0 |    +1.0% |   0.046 |   0.000 | g_phy\[3\].u_phy.u_elastic_buffer.u_error_sync.sync_stage\[1\]\[2\]$_DFF_PP0_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 0 hold endpoints left after repair, each given a sg13g2_dlygate4sd3_1
   eco: 1060 cells added, 210 resized, 0 removed
   eco: 2163 nets to route again
   route: round 0, 0 violations on 0 nets, 0 antenna violations
   check: 2057 macros, ports and clock-tree cells in place and unchanged
   check: no timing or limit violation at any mode and corner

``RSZ-0064`` is the margin of 0.05 ns missed by 4 ps; every endpoint meets
hold.

Filled layout of the tile
-------------------------

The tile's release layout needs more than 0.1 ns of extra hold uncertainty to
fail, so ``12_fill`` of ``praia_ll`` was timed against copies of its
constraints with 0.200 ns and 0.250 ns of hold uncertainty
(``build/praia_ll/eco_demo/``):

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_ll THREADS=6 eco ECO_STAGE=13_eco_hold15 \
       ECO_SDC=$PWD/build/praia_ll/eco_demo/praia_ll_hold15.sdc

.. list-table:: Fast corner, both modes alike, hold in ns
   :header-rows: 1

   * - Hold uncertainty
     - Worst before
     - Failing before
     - Cells added
     - Worst after
     - Failing after
     - Stage
   * - 0.200 ns
     - -0.029
     - 38
     - 3,133
     - -0.006
     - 2
     - fails, 44 s
   * - 0.250 ns
     - -0.079
     - 2,440
     - 3,179
     - -0.057
     - 14
     - fails, 41 s

In both the route closed with no violation, no antenna and no moved macro,
port or clock-tree cell (3,203), and the check failed on the endpoints left:

.. code-block:: text

   eco: 0 hold endpoints left after repair, each given a sg13g2_dlygate4sd3_1; 2 on kept nets left as they are
   u_ahb_regs.u_req_sync.sync_stage[1]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)    1.60    1.59   -0.01 (VIOLATED)
   Error: eco_check.tcl, 16 check: 4 timing and limit violations left in 13_eco_hold15 at some mode and corner

Every endpoint left is the second stage of a synchronizer, whose first stage's
output net is kept do-not-touch so that it drives the second stage alone. The
stage cannot buffer that net and does not resize registers, so such a miss is
left to a person. At 0.250 ns the repair also reached its buffer limit
(``RSZ-0508``, 3,179 buffers).

In the first run at 0.250 ns, before the port nets were held, hold repair
buffered the nets from partition outputs to the tile's ports (``phy_tx_data``),
and the incremental route ended with 420 violations, 373 of them shorts, on
those nets; the stage failed on the router check.

The margin of 0.05 ns pads every endpoint under it, not only those that fail:
at 0.200 ns the 38 misses brought 3,133 buffers, since 2,443 endpoints lay
under the margin. ``-hold_missed_only`` changed that little (2,446 buffers).
The margin stays, because it covers the gap between the stage's hold and
sign-off's at the top (see below).

Release layouts
---------------

Both levels were laid out again with ``make -f flow/flow.mk LEVEL=... THREADS=6
route``, the partition first. The build folders were copies of the release run
(commit 332f4c9, ``THREADS=8``). Since ``common.tcl`` and the settings count in
every stage's stamp, stages 1 to 12 ran again at commit 31f3c07, and each
database came out with the MD5 of the release run's own stamp, at both levels.
On these layouts the stage finds nothing to fix and passes them on unchanged:
``13_eco.odb`` and ``final.def`` have the MD5 of the release (f8e667e8 and
cfb0cecc for the partition, 4e660403 and 42d7cae5 for the tile). The same
held at commit 00fc7db, after another change of ``common.tcl`` ran stages 1 to
12 once more (97 s for the partition's ``make route``, 215 s for the tile's).

.. list-table:: 12_fill at both levels, worst slack in ns, setup with recovery and hold with removal
   :header-rows: 1

   * - Scene
     - praia_quad setup
     - praia_quad hold
     - praia_ll setup
     - praia_ll hold
   * - func, slow
     - +0.657
     - +0.310
     - +0.389
     - +0.307
   * - func, typical
     - +1.663
     - +0.199
     - +0.822
     - +0.228
   * - func, fast
     - +2.174
     - +0.118
     - +0.315
     - +0.121
   * - shift, slow
     - +9.086
     - +0.313
     - +16.185
     - +0.377
   * - shift, typical
     - +10.542
     - +0.188
     - +16.433
     - +0.228
   * - shift, fast
     - +11.368
     - +0.103
     - +16.631
     - +0.121

No endpoint fails and no pin breaks a limit in any scene. The views' LEF,
netlist, Liberty and constraints have the release's MD5 at both levels. Their
SPEF and GDS differ in the date fields only, and the typical SPEF now comes
from the filled layout, whose name map holds more entries than route repair's.

.. list-table:: Run times with THREADS=6
   :header-rows: 1

   * - Run
     - praia_quad
     - praia_ll
   * - ``make route``, stages 1 to 12 again, the ECO stage, GDS and views
     - 151 s
     - 204 s
   * - ECO stage with the extractions of its input and its result
     - 105 s
     - 51 s
   * - ECO session, nothing to fix
     - 10 s
     - 5 s
   * - check session
     - 9 s
     - 4 s
   * - ``make route`` once more
     - 2 s
     - 2 s

The first ``make`` in the new checkout also ran route repair and fill again at
both levels, because the copied outputs were older than the checkout's
``extract.tcl``. Both came out with the release's MD5. Stamps now hold paths
from the checkout, so a build folder copied into another checkout keeps its
stamps.

Stage and sign-off timing
-------------------------

On the partition the stage's figures agree with the closing run's sign-off
within 14 ps (setup, ``shift``, slow: +9.086 against +9.072 ns) and 5 ps for
hold. At the top, hold at the fast corner reads +0.121 ns against sign-off's
+0.091 ns on the same path (``u_ring_head.east_q[40]`` to
``g_quad[0].u_quad/ring_east_in[40]``). The capture clock reaches the
partition's ``core_clk`` pin 0.033 ns earlier in the stage, because the trunk
buffers ``core_trunk_1`` to ``core_trunk_01_west`` and their wires are faster
on the flow's extraction than on sign-off's. The flow's extraction reads each
partition as its abstract, and the two extractions were not compared net by
net, so the cause is likely but not shown. A hold miss of less than about 0.03 ns at the top is therefore not
seen by the stage. Its setup at the fast corner reads 0.026 ns worse than
sign-off's. *R17: hold reading of the timing ECO stage at the top* traces
both to the corner rule of the stage's parasitics and brings the stage to
sign-off's figures.

Checks seen to fail
-------------------

The timing check (``flow/eco_check.tcl``) run on ``10_detail_route`` against
the constraints with 0.150 ns of hold uncertainty exits 1:

.. code-block:: text

   Error: eco_check.tcl, 11 check: 266 timing and limit violations left in 10_detail_route at some mode and corner

Scratch scripts that load ``12_fill`` of the partition, record the fixed
objects, change one and call ``check_fixed_objects`` exit 1 for a clock-tree
cell moved by one site (0.48 um), a memory turned to MY and a port pin moved
by 0.48 um:

.. code-block:: text

   check: cell g_phy\[0\].u_phy.u_rx_clock_ctrl.u_clock_gate.u_cell was {sg13g2_slgcp_1 {206880 359100} R0 PLACED}, is {sg13g2_slgcp_1 {207360 359100} R0 PLACED}
   check: cell g_phy\[0\].u_phy.u_elastic_buffer.u_sram.u_macro was {RM_IHPSG13_2P_256x32_c2_bm_bist {15360 306180} R90 FIRM}, is {RM_IHPSG13_2P_256x32_c2_bm_bist {-550500 306180} MY FIRM}
   check: port core_clk was {FIRM Metal5 738960 657300 739440 658140}, is {FIRM Metal5 739440 657300 739920 658140}
   Error: moved2.tcl, 24 check: 1 macros, ports or clock-tree cells moved or changed

Not checked
-----------

No sign-off run was made on the layouts of this record: the final DEF of both
levels has the release's content, so its figures are those of *R13: closing
run of both levels*. The repair was seen only for hold; setup, slew and capacitance repair and the
delay cells for endpoints that hold repair leaves ran on no input that needed
them, and no repair at the top ended clean.
A clock-tree cell is found as the driver of a net of type clock, so a cell
that the tree reaches only through a register's output would not be held.
Only new and resized cells were free to move in legalization, but the router
may still move the wires of nets that were not changed.
