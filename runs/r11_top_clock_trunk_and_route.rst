R11: the top's core clock trunk, route and GDS
==============================================

The top ``praia_ll`` was taken from synthesis to a routed, filled layout and a
GDS that holds the four partitions' own GDS. The partitions are the hardened
blocks of *R10: sign-off findings on the routed partition*, read from their
views (LEF, one Liberty file a corner, GDS). The runs were made with

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_ll THREADS=8 route
   PICTURE_SUPPLIES=0 make -f flow/flow.mk LEVEL=praia_ll picture
   signoff run signoff/praia_ll.toml --only slack,electrical,clocks -j 8 --out build/pd6/ll_slack

The top takes about a minute from synthesis to GDS on 8 threads, and the
sign-off run about 4 minutes.

.. image:: img/praia_ll_routed.png
   :width: 1200
   :alt: praia_ll routed, west end with the error memory in its south corner, four partitions, street at mid-height

Core clock
----------

``core_clk`` enters on the west edge three rows above the street's middle,
beside its clock mux. A sg13g2_buf_16 beside the mux drives the root's wire
across the west end, and a chain of sg13g2_buf_4 stages near the mux sets the
shared latency. From the split at the west end's east edge the trunk runs in
the street on Metal5, and its cells stand in the channels in the rows just
above the street's middle. The root's wire, the trunk and its branches, and
the east column's feed have twice the default width and spacing:

.. list-table::
   :header-rows: 1

   * - Level
     - Place
     - Cells
     - Drives
   * - trunk 0
     - west end, east edge
     - 1 sg13g2_buf_16
     - 1,523 um to the channel between partitions 0 and 1
   * - trunk 1
     - channel 0 and 1
     - 1 sg13g2_buf_16
     - 1,526 um to the channel between partitions 1 and 2
   * - branch
     - channel 1 and 2
     - 2 sg13g2_buf_16
     - 1,526 um west and 1,526 um east
   * - leaves
     - channels 0 and 1, 2 and 3
     - 4 sg13g2_buf_16, and one for the east column
     - 760 or 766 um to the centre pins of the neighbours

Every centre pin is reached through the same four buffers and about 5,340 um
of street wire, equal to within 6 um. The top's own registers hang on two
taps: one in the west end on the root, under a built tree, and one in the east
column on a fifth leaf, under six sg13g2_buf_4 leaves of at most 8 registers
each, because the column's fence keeps a built tree's cells out. The tree
stage sets the delay stages on placement estimates, first the root's until the
centre pins see 4.0 ns less the partition's own insertion, then each tap's
until its registers meet the partitions' registers on average:

::

   trunk: core_root 8 stages, 2.391 ns against 2.370 ns
   trunk: core_delay_west 12 stages, 4.045 ns against 4.021 ns
   trunk: core_delay_east 9 stages, 4.078 ns against 4.021 ns

A first version placed the mux beside the split, with the port 450 um away.
The placement estimate of that wire was 0.24 ns late against the extracted one,
and the centre pins came out at 2.03 to 2.08 ns. With the pin and mux together
and the long wire on a strong buffer under the trunk's rule, estimates and
extraction of the centre pins' arrival agree within about 0.1 ns.

The partition's registers lie 1.57 to 1.69 ns behind its centre pin (R10), so
the tile's core sinks are the top's registers and each pin's arrival plus that
range. Figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Point
     - Global routes (ns)
     - Extracted (ns)
     - Limit (ns)
   * - centre pins
     - 2.300 to 2.337
     - 2.295 to 2.358
     - about 2.3 to 2.4
   * - partition registers
     - 3.870 to 4.027
     - 3.865 to 4.048
     - 4.0 +/- 0.5
   * - all core sinks
     - 3.870 to 4.046
     - 3.855 to 4.048
     - insertion 5.1
   * - core skew
     - 0.176
     - 0.193
     - 0.7
   * - hclk registers
     - 0.578 to 0.598
     - 0.559 to 0.586
     - insertion 2.7, skew 0.6

The error memory's clock arrives 0.262 ns before the earliest of its 32 capture
registers. Sign-off reads the port registers of ``core_clk`` at a mean of 3.634
ns with 0.037 ns of skew, and those of ``hclk`` with 0.007 ns.

In shift the hclk mux takes the core clock. Taken from the root, the hclk
registers came 1.7 ns before the core registers, and the first sign-off run
failed hold and port skew in shift::

   fail hold/shift/slow_1p08V_125C: -1.3116 ns (at least 0), u_ahb_regs.req_h$_DFFE_PN0P_/Q to
   u_ahb_regs.u_req_sync.sync_stage[0]$_DFF_PP0_/D; 44 of 6992 endpoints miss, by 51.18 ns in all
   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.7327 ns (at most 1.2), u_ahb_regs.xfer_wdata[17]$_DFFE_PP_/CLK
   at 1.958, mean 3.69; 84 of 196 port registers over

The mux's shift input now hangs on the root of the west tree, and the second
run passed both.

Floorplan and street
--------------------

The first global route overflowed badly (a congestion total of 273,725, with
Metal2 at 120% and TopMetal1 at 147% of capacity). Every top port that lands on a partition pin
had been given a port buffer, and each buffer, placed off the partition, pulled
its wire across it. Those buffers (1,248 of them) are taken out again, since
each such pin meets the partition's own port buffer and diode, and no diode is
put on those ports.

Three further causes were cleared one at a time, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Congestion total
     - Setup (ns)
   * - port buffers on partition pins taken out
     - 3,803
     - not timed
   * - buffers that drive only the east column join its fence, and the east
       column's flops form the last part of a chain
     - 1,175
     - -0.883
   * - error memory in the west end's south corner, mirrored
     - 0
     - +0.889

Without the second change the scan enable and scan data of the east column
came from buffers in the channel between partitions 2 and 3, and the chains
went to the east column and back in every band of rows. At mid-height the
error memory split the west end's logic in two, joined only through the gaps
of 20 and 25 um beside it.

Detailed routing then left shorts on Metal5 at the centre pins of partitions
1 and 2. Over a partition only Metal5 in the street is free, and a
net that passes a partition and also joins one of its centre pins must cross
the other pins' access there. Each channel now holds, for each of
``core_rst_n``, ``test_mode`` and ``scan_en``, a repeater that carries the net
east and a driver of the partition pin beside it, and the east column's loads
get a driver of their own. The core clock's leaves keep the default rule,
because a leaf at twice the spacing beside the core_clk pin left one short
between the next two pins' nets. Pin access stays tight: the detailed route
ends with two violations there, and the route of the repair stage with none.
North pins also keep clear of the TopMetal1 straps, whose supply stacks on the
die-edge rail had shorted eight ``opn_*`` pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Overflow or violations
   * - after the tree and repair
     - +0.429
     - +0.100
     -
   * - global routes
     - +0.572
     - +0.053
     - 0
   * - detailed routes, extracted
     - +0.701
     - +0.135
     - 0
   * - sign-off, slack
     - +0.025
     - +0.015
     -

The sign-off minimum is a port path into a partition at the fast corner
(``rtr_tx_data[73]``, +0.025 ns), and the hold minimum a partition output
straight to a port in shift (``phy_tx_data[173]``, +0.015 ns). Both are set by
the partition's views and the port budgets. Register paths of the top have
+0.615 ns of setup at the slow corner. The grid's TopMetal2 straps are fed at
their 44 ends on the west and east edges, ``check_power_grid`` passes on VDD
and VSS, no antenna fault is left, and the router's DRC check reads 0. The
GDS holds 363 cells. The partition's GDS fills the partition cell, and the
cells and vias that both layouts hold are taken once, since reading the whole
file over the top's had doubled every shape of the shared cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
   * - ``6_detail_place``
     - 15,220
     - 297,956
   * - ``8_cts_repair``
     - 15,787
     - 307,888
   * - ``12_fill``
     - 15,900
     - 308,637

Counts leave out the partitions, the memory and the filler cells.

Open
----

``electrical`` fails on the top's ports that meet a partition pin::

   fail port_buffers: 2464 ports meet logic with no buffer or pad between: phy_enable[0], phy_enable[10],
   phy_enable[11], phy_enable[12], phy_enable[13] and 2459 more

The partitions reach both long die edges, so those ports lie on the pins
themselves and no cell of the top can stand between. The partition buffers
every port itself. The routed netlist of the top is proved equal to its RTL
with the partitions as black boxes and scan held off. The rest of the sign-off
run, flat timing across the partitions and IR drop were not run, and the scan
shift check has no file list for the top yet.
