PRAIA-LL integration
====================

PRAIA-LL is delivered as one hardened tile, ``praia_ll``, of 6,413.76 x
1,285.20 um in IHP SG13G2. It lies between the SerDes row on its south edge
and the connection router on its north edge, with its clock, reset, AHB-Lite
and test pins on the west edge. The tile holds a west end (top logic, error
memory, AHB-Lite port and clock root), four partitions ``praia_quad`` of four
phys each, three channels between them and an east column. Its behaviour at
the ports is given in *PRAIA-LL interface*, its resets in *PRAIA-LL resets,
stop and restart*, and its constraints in *PRAIA-LL timing constraints*.

The figures below are those of the delivered layout, from its release run
(*R34: release 2.4 run*). There the partition signed off and the tile did
not, for the reasons listed under `Not signed off`_.

Outline and pins
----------------

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size (um)
   * - tile
     - 6,413.76 x 1,285.20
   * - west end
     - 425.28 wide
   * - partition, four in one orientation (R0)
     - 1,467.36 x 1,285.20, at 425.28 + 1,497.12 q
   * - channels (3) and east column
     - 29.76 wide
   * - street of the partitions, on Metal5
     - 635.04 to 650.16 from the south edge

The partitions reach both long edges, so the tile's pins over them are the
partitions' own pins, buffered inside each partition next to the pin. In
the west end and the channels the rows reach the tile's edge, so a
neighbouring block must be legal against standard-cell rows at the boundary.
The east edge has no pin.

.. list-table:: Pins of the routed tile
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Shape (um)
     - Closest centres on one edge
   * - south
     - 1,280: ``phy_*`` and partitions' ``scan_in``, ``scan_out``
     - Metal2 and Metal4, alternating
     - 0.20 x 0.72
     - 4.32 um, each phy's pins spread over its 364.20 um slice
   * - north, over the partitions
     - 1,200: ``rtr_*``
     - Metal2 and Metal4, alternating
     - 0.20 x 0.72
     - 4.80 um
   * - north, over the west end
     - 105: ``opn_*``
     - Metal2 and Metal4, in pairs at one position
     - 0.20 x 0.72
     - 0.96 um on each layer
   * - west
     - 102: clocks, resets, ``test_mode``, ``scan_en``, ``irq``, ``ahb_*``,
       the top's ``scan_in[3:0]`` and ``scan_out[3:0]``
     - Metal3
     - 0.72 x 0.20 (``core_clk`` 0.84 x 0.48)
     - 1.26 um

The ``opn_*`` pins lie 77.76 to 395.52 um from the west edge, and the west
pins 1.68 to 1,283.10 um from the south edge. The ``core_clk`` pin sits on
the west edge at 655.62 um, three rows above the street's middle, beside the
root multiplexer, and its wire into the tile is the start of the core tree.

The tile routes signals on Metal2 to TopMetal1 and carries its supply on
TopMetal2. Its abstract is written with little bloat, so that shapes merge
only where they nearly touch. It obstructs TopMetal2 over the whole tile, but
TopMetal1 only over part of it, about a third of its area. A chip that is to
route nothing across the tile must block TopMetal1 over it itself.

Inside the tile the top reads the partition's own abstract, written in the
same way, of 1,467.36 x 1,285.20 um with its supply pins on TopMetal1.

.. list-table:: Pins of the partition abstract
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - south
     - 320: ``phy_*``, ``scan_in``, ``scan_out``
     - Metal2 and Metal4, alternating, 4.32 um apart at the closest
   * - north
     - 300: ``rtr_*``
     - Metal2 and Metal4, alternating, 4.80 um apart at the closest
   * - west
     - 88: ``ring_east_in``, ``ring_west_out``, ``quad_id``
     - Metal3, 246.12 to 1,225.14 um from the south edge
   * - east
     - 86: ``ring_east_out``, ``ring_west_in``
     - Metal3, 247.38 to 1,227.66 um from the south edge
   * - street, at 642.60 um
     - 4: ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, at 724.80,
       730.56, 736.80 and 742.56 um from the west edge
     - Metal5, 0.48 x 0.84 um
   * - supply
     - 38 VDD and 39 VSS straps, 2.2 um wide at 37.8 um pitch, the whole
       height of the core
     - TopMetal1

The street's Metal5 belongs to the top. Within 24 um of the partition's
centre the partition keeps its own Metal5 wires off the street above and
below the pins' track, and the abstract leaves the street open along the
partition's whole width but for the four pins, so the top's trunk can reach
each pin from the east or the west.

Power
-----

.. list-table:: Supply pins
   :header-rows: 1

   * - Item
     - Value
   * - layer
     - TopMetal2, east-west straps the length of the tile
   * - straps
     - 21 for VDD and 22 for VSS, 20 um wide, alternating every 30 um
   * - first strap from the south edge
     - VSS at 5 to 25 um, then VDD at 35 to 55 um
   * - last strap
     - VSS at 1,265 to 1,285 um
   * - pins
     - 10 um of each strap end at the west and east edges, 42 for VDD and
       44 for VSS, and the Metal1 rail ends on those edges, which the tile's
       own grid feeds
   * - nominal supply
     - 1.20 V (slow corner 1.08 V, fast 1.32 V)

The chip must feed every strap at both ends. The top's IR analysis takes the
supply at the strap ends on both edges, and the drop of a strap fed from
one end grows with the square of its length, so a feed at one edge alone
would give about four times the drop. The straps were widened from 10 to
20 um to meet the top's share (*R12: the top's centre pins and antennas*).
Below them each partition joins its TopMetal1 pins to the straps that cross
it, and the west end and channels have TopMetal1 straps and Metal1 rails of
their own.

The static IR drop limit is 3% of the supply on each rail, counted from the
strap ends to a cell. The top's grid from the strap ends to the partition
pins takes 1.0% of it, and the partition's grid from its TopMetal1 pins to
its rails takes 2.0%. The chip's own drop up to the strap ends is not part of
this budget.

.. list-table:: IR drop and power (R34)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static drop, top
     - 1.0%
     - 0.595% on VDD, 0.505% on VSS
   * - static drop, partition
     - 2.0%
     - 0.109% on VDD, 0.080% on VSS
   * - power, tile, bench workload
     -
     - 313.6 mW
   * - power, one partition
     -
     - 75.7 mW

The figures are those of the two whole sign-off runs in *R34: release 2.4
run*.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Arrival at registers, slow (ns)
     - Arrival at registers, fast (ns)
     - Limit (ns)
   * - ``core_clk``
     - west
     - 150 MHz
     - 3.884 to 4.119, skew 0.235
     - 1.626 to 1.807, skew 0.180
     - insertion 5.1, skew 0.7; port registers 4.0 +/- 0.5 at slow
   * - ``phy_rx_clk_0`` to ``phy_rx_clk_15``
     - south, in each phy's slice
     - 150 MHz +/- 100 ppm (6 Gb/s), 75 MHz (3 Gb/s)
     - at most 1.592, skew at most 0.181
     - 0.536 to 0.653
     - insertion 2.7, skew 0.5
   * - ``hclk``
     - west
     - 100 MHz
     - 0.833 to 0.927
     - 0.346 to 0.393
     - insertion 2.7, skew 0.6
   * - ``scan_clk``
     - west
     - 25 MHz, 50% duty
     - not measured
     - not measured
     -

The figures are those of the clock targets check in *R34: release 2.4 run*.

``core_clk`` runs through a root multiplexer and a trunk along the street to
each partition's centre pin, and from there through the partition's own tree.
The trunk's delay stages were set so that the port registers see the clock
4.0 ns after the tile's pin at the slow corner. The PHYs and the router are
assumed to see ``core_clk`` 4.0 ns after the tile's pin too, and every core
port budget is stated against the edge at the tile's pin on that assumption.
The constraints keep the far devices at 4.0 ns at both corners. At the fast
corner the tile's own tree reaches its registers after about 1.7 ns, and the
router's inputs have the least setup margin there: +0.046 ns at the top's
OPEN response registers and +0.315 ns at the partitions' router input
registers in the flat timing of R34. A chip tree that places the router's or
the PHYs' clock elsewhere must be checked against these budgets.

Each recovered clock enters on its phy's south pin and passes a multiplexer
and a latch-based gate inside its partition. The interface requires the PHY to keep each phase of a clean cycle at
48.5% of the period or more at the pin. With the phase at that bound, the
shortest gated phase behind the rx gates and the bank gates after them is
45.75% of the period at the slow corner and 47.41% at the fast one, against
the 45% that the interface asks; the layout is held to 45.5% (*Gated
recovered-clock pulse*).

``hclk`` has its own tree in the west end. In shift its multiplexer takes the
core tree's west tap, and ``scan_clk`` reaches every register through the
root multiplexer, the forced-open rx gates and the bank clock gates, which
``scan_en`` holds open.

.. list-table:: References of the port budgets
   :header-rows: 1

   * - Ports
     - Mode
     - Clock and reference
     - Budget (ns)
   * - ``phy_rx_data``, ``phy_rx_k``
     - func
     - ``phy_rx_clk_N`` at its pin
     - input 0.4 to 2.7
   * - ``phy_tx_*``, ``phy_enable``
     - func
     - ``core_clk`` at the tile's pin
     - output -4.0 to -1.3 (2.7 at the PHY, no hold time)
   * - ``rtr_*`` inputs, ``opn_rsp_*``
     - func
     - ``core_clk`` at the tile's pin
     - input 4.0 to 7.3 (0.0 to 3.3 after the router's clock)
   * - ``rtr_*`` outputs, ``opn_req_*``
     - func
     - ``core_clk`` at the tile's pin
     - output -4.0 to -0.7 (3.3 at the router, no hold time)
   * - ``ahb_*``
     - func
     - ``hclk`` at its pin
     - input and output 0.0 to 5.0
   * - ``irq``, ``hresetn``
     - func
     - ``hclk`` at the mean arrival of the hclk registers
     - output and input 0.0 to 5.0
   * - ``core_rst_n``, ``phy_rx_lock``
     - func
     - asynchronous, bounded
     - wire at most 6.666
   * - every input, ``scan_in`` and the resets included
     - shift
     - ``scan_clk`` at the tile's pin
     - input 18.0 to 22.0 (the falling edge)
   * - every output, ``scan_out`` included
     - shift
     - ``scan_clk`` at the tile's pin
     - output 0.0 to 10.0

Every input is assumed driven by sg13g2_buf_2 and every output to drive
20 fF.

Interfaces
----------

The PHY must keep the receive contract of *PRAIA-LL interface*, section PHY
receive contract: lock falls while the clock still runs cleanly, stays low for
at least four cycles and rises only on a clean clock, and the stream holds an
ALIGN or NOTIFY in every 2,048 dwords. A breach affects only that phy until
its next restart (*PRAIA-LL resets, stop and restart*, section Contract
breaches).

The router must keep the credit rules of *PRAIA-LL interface*, section Credit
(at most 16 credits outstanding and at least four outside a pause, at most 200
cycles withheld, 200 cycles in total while the backlog flag is high), its
transmit credits (section Transmit path), and the connection rules of section
OPEN bus. The buffer cannot overflow within those rules. The router must also
reset its link state with ``core_rst_n`` and wait for the tile's initial
transmit credits.

The AHB-Lite port is a slave on ``hclk`` with a 4 KB address space (section
AHB-Lite registers), and ``irq`` is a level, registered on ``hclk``.

Test
----

.. list-table:: Test pins
   :header-rows: 1

   * - Pin
     - Functional operation
     - Shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - low
     - 25 MHz, 50% duty
   * - ``scan_in[35:0]``
     - 0
     - chain data
   * - ``scan_out[35:0]``
     - no function
     - chain data, strobed by the tester
   * - ``core_rst_n``, ``hresetn``
     - resets
     - driven by the tester, reaching the registers directly

The functional constraints assume ``scan_clk`` low and ``scan_in`` at 0. In
shift the tester holds every functional input constant and masks every
functional output. ``core_clk``, ``hclk`` and the recovered clocks may run,
because the root, hclk and rx multiplexers all select the scan clock.

Every flop is on one of 36 chains. Chain ``c`` of partition ``q`` is on
``scan_in[4+8q+c]`` and ``scan_out[4+8q+c]`` on the south edge within the
partition's span, and the top's four chains are on bits 3:0 on the west edge.
A chain that passes from one clock tree to another passes a lockup latch
(sg13g2_dllrq_1), and each chain ends on a ``core_clk`` flop.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bits
     - Level
     - Flops
     - Lockup latches
   * - 3:0
     - top
     - 767, 767, 767, 767
     - 2, 0, 0, 1
   * - 4+8q to 11+8q, for q = 0 to 3
     - partition q
     - 864, 864, 864, 864, 863, 864, 865, 863
     - 3, 1, 0, 3, 3, 1, 2, 2

The chains are stitched by region (*R23: scan chain order at the strip
crossing*), and the top orders each of its chains again by clock arrival once
the tree is built (*R27: scan chains ordered by clock arrival*), which keeps
every chain's length, ports, lockups and end. A bank clock gate's branch
counts as a clock tree of its own, so a chain that passes between a gated and
an ungated branch of one clock passes a lockup latch as well. The tile has
30,712 scan flops and 63 lockup latches. The longest chain has 865 flops, so a
load takes 865 shifts, 34.6 us at 25 MHz. In R34 the scan shift check passed
all 36 chains of the routed top with the routed partition (*Scan shift
through the partition's chains*, section Scan shift through the top).

Resets
------

``core_rst_n`` may assert at any time and must stay low for at least 3 core
cycles. ``hresetn`` must stay low for at least 3 hclk cycles and be released
on an hclk edge, 5.0 ns after it. In shift the tester moves both on the
falling edge of ``scan_clk``. The derivations, the release sequence and the
ports' behaviour are given in *PRAIA-LL resets, stop and restart*.

In test mode ``core_rst_n`` reaches every flop of the tile that has a reset
directly, through the bypass of each reset synchronizer and through each
phy's raw-clock and receive reset multiplexers (*PRAIA-LL
resets, stop and restart*, Test mode). Chip DFT may rely on the following:

- A core reset of at least 3 scan clock cycles with ``test_mode`` at 1 and
  ``scan_en`` at 0, with the scan clock running or stopped, leaves every flop
  that has a reset in its reset state, and every phy stopped with its gate
  closed until RUN is set. The four-state check of the routed tile finds no
  flop with a reset unknown after it.
- The flops without a reset by design are listed in *PRAIA-LL resets, stop
  and restart*, Test mode. They and the memories hold unknown values after a
  power-up until written.
- ``core_rst_n`` is held released in shift. Its release is timed against
  ``scan_clk`` only in the shift window of 18.0 to 22.0 ns at 25 MHz, so the
  tester releases it at the shift rate or with the scan clock stopped.
- ``test_mode`` changes only while ``core_rst_n`` is low, and ``core_rst_n``
  is released at least 3 cycles after it. The clock multiplexers then switch
  while every flop behind them is held in reset.
- A stop or forced stop in test mode does not reset a phy's raw and receive
  sides. A core reset does.

Timing views
------------

``make views`` writes the hand-off views of each level to
``build/LEVEL/views``, the partition's first, since the top is built on
them.

.. list-table:: Views of praia_ll
   :header-rows: 1

   * - File
     - Content
   * - ``praia_ll.lef``
     - abstract: outline, signal pins, supply pins on TopMetal2 and the
       Metal1 rail ends, and obstructions
   * - ``praia_ll_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of each corner, in func, without the board's drivers
   * - ``praia_ll.v``
     - routed netlist without fill cells, with the partitions as instances
       of ``praia_quad``
   * - ``praia_ll_func.sdc``, ``praia_ll_shift.sdc``
     - the constraints of each mode as the layout reads them, with clocks
       propagated
   * - ``praia_ll_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the top's routed parasitics of each corner
   * - ``praia_ll.gds``
     - the layout, with the partitions' GDS in it

The partitions' netlist and parasitics are in ``build/praia_quad/views``
under the same names. A flat analysis of the tile reads both netlists and
the partition's parasitics once for each instance.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Cells
     - Memories
     - Wires
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - kit's rules, resistance and capacitance x 1.11
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
     - kit's rules
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - kit's rules x 0.89

The kit ships one set of extraction rules, so the slow and fast wires are
scaled from it. Every cell and net delay is derated by 5% early and late.
Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns.

Each level has one SDC file for both modes, ``constraints/praia_ll.sdc`` and
``constraints/praia_quad.sdc``. When it is read directly, note the following.

- ``SIGNOFF_MODE`` selects ``func`` or ``shift``, and ``func`` applies when it
  is unset. The modes are never timed together.
- The file sources the sign-off helpers for ``at_mean_arrival``, which turns a
  budget into one against the mean clock arrival at the level's registers.
  It takes effect only with ``clock_tree_built`` set to 1. Before the tree
  those budgets count from the clock pin. The written views carry the
  reference as ``-reference_pin`` on one register near the mean.
- A plain ``-clock`` without a reference pin counts from the clock's edge at
  the level's clock pin, as the tile's core and AHB budgets do.
- ``SDC_DRIVERS=0`` leaves out the driving cells, for a level whose ports are
  driven by the level above.
- Asynchronous inputs and clock crossings carry ``set_max_delay
  -ignore_clock_latency`` with ``set_false_path -hold``, and the test arcs of
  the hclk and rx multiplexers are disabled in func.

The Liberty views model func alone. At the top the partitions are timed in
shift only through their func views, so their registers in shift are timed by
the partition's own run and by the flat check. A chip-level shift analysis
needs the netlists and parasitics rather than the Liberty views.

Not signed off
--------------

The tile's whole sign-off run in R34 passes every check but the three items
below: two are open as faults of the sign-off command, and one is a limit
that the tile does not meet. Each is a row of ``signoff/pending``.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Reason
     - Record
   * - top, ``electrical``: ``port_buffers``
     - the check counts 2,464 tile ports as meeting logic with no buffer.
       Each lies on a partition pin, so no top cell can stand between. Each
       partition buffers its own ports, and its own electrical check passes.
     - ``signoff/pending``, top's whole sign-off run
   * - top, ``parasitics``
     - 2,480 nets of tile ports on partition pins have no wire, which the
       check reads as unrouted. The floorplan check that each such port lies
       over its partition pin stands in.
     - ``signoff/pending``, top's whole sign-off run
   * - top, ``slack``: output hold at the typical and fast corners
     - -1.490 ns (typical) and -2.330 ns (fast) at the 1,311 core outputs
       (``phy_tx_*``, ``phy_enable``, ``rtr_rx_*``, ``rtr_tx_credit``,
       ``opn_req_*``). The limits keep the PHY's and the router's clock 4.0
       ns after the tile's pin at every corner, while the tile's tree reaches
       its port registers about 1.7 ns after it at the fast corner; an output
       launched on the rising edge cannot meet that hold and the slow
       corner's setup together (*PRAIA-LL timing constraints*, Port budgets).
       The slow corner's output hold passes.
     - ``signoff/pending``, top's whole sign-off run

The run records also list what they did not check.

- Flat timing: crosstalk, and a comparison of the views
  with the flat figures. The scaled wires stand in for corner rules.
- Clock targets: clock slew, the memories' clock arrival against their
  capture registers across the levels, the shift clock and the typical
  corner.
- Gated pulse: 3 Gb/s, clock uncertainty, the typical corner, shift, and the
  top's wire to the partition's clock pins.
- Scan: the shift check proves connection and order, not timing, which is
  left to the shift-mode analysis. No capture mode (``test_mode`` at 1 and
  ``scan_en`` at 0) is constrained, and no test patterns exist.
- Four-state reset check: run on the RTL of both levels, the routed
  partition and the routed tile.
- Restart test: run on the RTL without delays, over seeds 1 to 5 in the
  simulator and seed 1 in the sign-off command's bench. The gated pulse on
  the layout is measured at 6 Gb/s only.
