R8: clock trees, repair and route of the partition
==================================================

The partition was taken from its placement to a filled, routed layout, a GDS
and the views that the top reads. The RTL is that of commit e5529e3 with
``HOLD_DEPTH`` = 4, from a snapshot in which only that constant differs
(``build/pd5/rtl``, passed to the flow as ``RTL_FILES``). Every figure below
comes from that RTL. The runs were made with

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_quad THREADS=8 RTL_FILES="..." final gds views
   signoff run signoff/praia_quad.toml --only slack,electrical --out build/pd5/slack4

From a placed partition the stages after ``6_detail_place`` take about a
minute on 8 threads, and the sign-off run about 80 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - ``7_cts``
     - ``cts.tcl``
     - trees of all clocks, clusters of at most 8 sinks, skew bounded to
       0.3 ns; clocks left without a tree are buffered; tree checks
   * - ``8_cts_repair``
     - ``cts_repair.tcl``
     - constraints read again with ``clock_tree_built`` set, slow and fast
       corners loaded, slew and setup repair, hold repair to 0.1 ns
   * - ``9_global_route``
     - ``global_route.tcl``
     - a diode at each input pin, global route, antenna repair
   * - ``10_detail_route``
     - ``detail_route.tcl``
     - detailed route
   * - ``11_route_repair``
     - ``route_repair.tcl``
     - hold repair on extracted wires, changed nets routed again
   * - ``12_fill``
     - ``fill.tcl``
     - filler cells, supply, antenna and DRC checks, timing on extracted
       wires
   * - ``final``, ``gds``, ``views``
     - ``gds.py``, ``views.tcl``
     - ``final.def``, ``final.odb``, ``synth.v``, ``final.gds``, and
       ``views/`` with the abstract, netlist, SDC, GDS and one Liberty file
       a corner

Routed stages are timed on wires extracted in OpenROAD from the stage's DEF
(``extract.tcl``, ``10_detail_route.spef`` and ``11_route_repair.spef``).

Clock trees
-----------

``core_clk`` has one tree from its street pin. The tree builder also takes
each rx multiplexer's test input from ``core_clk`` and so builds the four rx
trees, behind their multiplexers and gates, as branches balanced to the core
tree. In ``func`` that arc is disabled, so each rx clock is timed from its
own south pin. Figures are the latest arrival at the slow corner on extracted
wires, clock gates and memories aside.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion (ns)
     - Skew (ns)
     - Limit (ns)
   * - ``core_clk``
     - 4,509
     - 1.59 to 1.72
     - 0.129
     - 0.3
   * - ``rx_clk_0``
     - 574
     - 1.70 to 1.77
     - 0.075
     - 2.7 and 0.5
   * - ``rx_clk_1``
     - 575
     - 1.35 to 1.47
     - 0.121
     - 2.7 and 0.5
   * - ``rx_clk_2``
     - 573
     - 1.34 to 1.42
     - 0.079
     - 2.7 and 0.5
   * - ``rx_clk_3``
     - 574
     - 1.53 to 1.61
     - 0.079
     - 2.7 and 0.5

Each memory's ``B_CLK`` arrives 0.19 to 0.21 ns before the earliest of its 32
capture registers, so the read path loses nothing to the tree. The tree has
1,134 buffers, and no clock net was left without one. ``scan_en`` reaches all
6,805 scan flops through 1,151 nets of buffers and inverters, at most 8 loads
a net.

Timing
------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - after the tree, before repair
     - +0.230
     - -1.110 (202 ends)
     - -0.330 (246 ends)
   * - after repair, placement estimates
     - +0.672
     - +0.139
     - +0.100
   * - global routes
     - +0.734
     - -0.041 (1 end)
     - +0.007
   * - detailed routes, extracted
     - +0.694
     - -0.051 (1 end)
     - +0.004
   * - after the routed hold repair
     - +0.694
     - +0.303
     - +0.111
   * - sign-off (``slack``, func)
     - +0.694
     - +0.268
     - +0.117

Hold before repair is the memories' input hold (``A_DIN``, ``A_ADDR``,
``B_ADDR``) at the slow corner, and the rx pin registers and ring outputs at
the fast corner. Repair on placement estimates reached its 0.1 ns margin, but
the routed wires are faster than the estimates, and the first sign-off run
read +0.003 ns at the fast corner. The routed layout is therefore repaired once more on
extracted wires: 427 hold buffers, 748 nets routed again, no violation left.
Setup is bound by the memory read (``B_DOUT[15]`` to
``u_align_inserter.capture_data[15]``), and hold at the fast corner by router
inputs (``rtr_tx_data[91]``). In shift, sign-off reads +17.58 ns of setup and
+0.092 ns of hold.

Faults found and mended
-----------------------

The router's own extraction read the routed hold 0.5 ns worse than sign-off
at the slow corner (-0.514 ns on 128 ends, against +0.040 ns), and the clock
insertion 0.6 ns shorter. With sign-off's own SPEF read into the router the
figures agreed to the picosecond, so the extraction was at fault. Routed
stages now read SPEF extracted in OpenROAD with the kit's rules, as sign-off
does.

The first sign-off run failed ``electrical``:

::

   fail port_buffers: 423 ports meet logic with no buffer or pad between:
   phy_rx_lock[0], phy_rx_lock[1], phy_rx_lock[2], phy_rx_lock[3], phy_tx_data[0] and 418 more

Detailed placement now buffers every input and output port (sg13g2_buf_2,
385 inputs and 398 outputs). The inputs under case analysis (``scan_in``, and
``quad_id``, which the top ties) are skipped by that step and get a buffer of
their own. Timing repair removed six of those ten again, so they are
do-not-touch.

Timing repair also buffered 8 nets ahead of reset pins and memory inputs
against crosstalk (``RSZ-9970``), which no limit asks for. That buffering is
turned off.

Route and checks
----------------

Global route ends with no overflow. Metal2 is 44% used and the tightest gcell
83%. Antenna repair on the global routes found nothing to do, and the detailed
route cured 106 nets with jumpers. It ended with no violation. The route of
the repair cured 8 more. In ``12_fill``, ``check_power_grid`` passes on VDD
and VSS, ``check_antennas`` finds nothing and the router's DRC check reports
0 violations. The fill has filler cells only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
   * - ``6_detail_place``
     - 35,690
     - 688,141
   * - ``8_cts_repair``
     - 37,244
     - 714,033
   * - ``12_fill``
     - 38,071
     - 720,318

The placed count includes 400 input diodes, 1,134 tree buffers and 783 port
buffers. The picture is ``runs/img/praia_quad_routed.png`` (``make -f
flow/flow.mk LEVEL=praia_quad picture``).

Views
-----

``build/praia_quad/views`` holds ``praia_quad.lef``, ``.gds``, ``.v``,
``.sdc`` and ``praia_quad_slow.lib``, ``_typ.lib`` and ``_fast.lib``, the
names that the top's sign-off configuration gives. Each Liberty file is
written in a session with its corner alone, from the constraints read with
``SDC_DRIVERS=0``. The clock to output of ``phy_tx_data[0]`` reads 2.40,
1.53 and 1.03 ns at its smallest load in the three files. The floorplan's
Metal5 obstruction over the street is left out of the abstract, since that
Metal5 is the top's. Only the centre pins' wiring remains there.

Not checked
-----------

Shift mode beyond sign-off's own slack items, equivalence of the routed
netlist, the kit's DRC and LVS decks, IR drop, and the views at the top. The
partition is ready for a whole sign-off run.
