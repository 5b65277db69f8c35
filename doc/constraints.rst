PRAIA-LL timing constraints
===========================

Each level has one SDC file that holds both modes: ``constraints/praia_ll.sdc``
for the tile and ``constraints/praia_quad.sdc`` for the partition. Sign-off
reads the file once for each mode, with ``SIGNOFF_MODE`` set to ``func`` or
``shift``. The flow reads the same file, which falls back to ``func`` when the
variable is unset. The file is sourced again after the clock tree is built,
with ``::clock_tree_built`` set to 1, because the port delays that count from
the registers' mean clock arrival (``at_mean_arrival`` of the sign-off
helpers) take a reference pin only then. Setting ``SDC_DRIVERS=0`` leaves out
the board's driving cells, as the partition's timing views need.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port (tile)
     - Source port (partition)
     - Period
     - Uncertainty, setup and hold
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 6.666 ns
     - 0.200 and 0.050 ns
     - func
   * - ``rx_clk_N``
     - ``phy_rx_clk_N``, N = 0 to 15
     - ``phy_rx_clk_N``, N = 0 to 3
     - 6.666 ns
     - 0.200 and 0.050 ns
     - func
   * - ``hclk``
     - ``hclk``
     -
     - 10.0 ns
     - 0.300 and 0.050 ns
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - ``core_clk``
     - 40.0 ns
     - 1.200 and 0.050 ns
     - shift

Setup uncertainty is 3% of each period. Every cell and net delay is derated by
5% early and late. No clock exists outside its mode, and no two clocks of one
mode are timed together: every path between them is bounded as a crossing.

Modes
-----

In ``func``, ``test_mode`` and ``scan_en`` are 0 by case analysis. The tile's
root multiplexer passes ``core_clk``, the hclk multiplexer passes ``hclk``,
and each phy's rx multiplexer passes its recovered clock. The core tree input
of the hclk and rx multiplexers is cut with ``set_disable_timing``, so that
each register sees exactly one clock.

In ``shift``, ``test_mode`` and ``scan_en`` are 1 by case analysis.
``scan_clk`` reaches every register through the root multiplexer, the hclk and
rx multiplexers and the forced-open rx gates. ``test_mode`` routes the reset
pins straight to the core and hclk registers and holds the rx-side resets
released, so the pins' release is timed against ``scan_clk`` (see Shift
timing below) and recovery and removal are checked in both modes.

Bank clock gates
~~~~~~~~~~~~~~~~

Wide register banks with a load enable are clocked through their own
``praia_clock_gate`` (sg13g2_slgcp_1) instead of giving every flop an enable
multiplexer. No constraint names them.

.. list-table:: Bank clock gates
   :header-rows: 1

   * - Place
     - Gates
     - Source clock
     - Banks
   * - each phy
     - 22
     - ``core_clk``
     - transmit queue rows, holding FIFO rows, OPEN request fields and frame
       type, read pointer, event read pointer, send register, transmit
       scrambler, primitive register, ALIGN timer
   * - each phy
     - 32
     - ``rx_clk_N``, behind the rx gate
     - flag column groups of 16 rows, event words, write pointer, event write
       pointer, error counts, CRC, last dword, descrambler
   * - ring node, each partition
     - 64
     - ``core_clk``
     - one for each error pre-counter, enabled by its event or its flush
   * - top
     - 80
     - ``core_clk``
     - open arbiter request table (48) and request pins, restart sequencer
       stop counts (16), RUN, RATE and IRQ_ENABLE, error counter increment
       queue (8), access and last-write registers, AHB request and read data
   * - top
     - 3
     - ``hclk``
     - AHB address, read data and transfer registers

A partition thus holds 280 bank gates and the top 83. A gated clock is timed
as the clock of its source, so each register still sees exactly one clock.
The cell's Liberty gives its ``GATE`` pin setup and hold arcs to the rising
edge at its ``CLK`` pin, and the timer checks each enable there as it checks a
flop's D pin, in both modes and at every corner, with the clock's uncertainty
and the derates. No ``set_clock_gating_check`` is used. The test
enable ``SCE`` of a bank gate is ``scan_en``, which case analysis holds at
0 in ``func`` and at 1 in ``shift``, or, where the gate's registers have a
reset, ``scan_en`` or the inverted reset of their domain. In ``func`` that
second kind is timed from the reset synchronizer's output like ``GATE``, and
in ``shift`` both kinds are held at 1. So ``shift`` holds every bank gate
open, and ``scan_clk`` reaches those banks through them as well. The enables
are still checked there, against ``scan_clk``.

Before the core tree is built, the top's ``core_clk`` registers are timed
with the tree's planned insertion of 4.0 ns on their clock pins (*PRAIA-LL
specification*, section Placed timing). The flow sets the ``CLK`` pin of each
of the top's ``core_clk`` bank gates 0.4 ns earlier, at 3.6 ns, because a
gate sits one subtree above its registers (at most 32 registers under two
levels of leaf buffers). Without it the gate's pin would stand at the ideal
edge, 4 ns ahead of the registers that launch its enable, and every enable
would be timed 4 ns short. The partition's budgets count from the registers'
mean arrival, so it needs no planned insertion, and its gates and registers
share the ideal edge until the tree is built. Once the tree is built, the
clocks are propagated and each check uses the gate's own arrival.

Repair margins and transition limit
-----------------------------------

Timing repair after the clock tree works on placement estimates, while
sign-off times extracted wires at the slow corner with the kit's RC scaled by
11% and the capacitance of the timing scene by 12%. The 5% early and late
derates are in the SDC, so the flow and sign-off both carry them. The timer of
the flow's last check and sign-off read the partition's worst setup path
alike (+0.124 ns in both on the release 2.0 layout), so the difference to
cover lies between the estimate and the extraction. On the release 2.0
partition, the 1,244 endpoints within 1.5 ns of failing at sign-off lost
0.34 ns of setup slack at the median between the repair stage and sign-off,
0.42 ns at the 95th percentile and 0.56 ns at worst.

The partition's repair after the tree therefore aims at a setup margin of
0.64 ns, the 0.30 ns that the partition keeps at sign-off plus the median
loss. It sizes cells first and buffers only when the worst setup slack after
sizing is below 0.50 ns, 0.14 ns short of the margin and still 0.20 ns over
the partition's target. The buffering pass adds 1,500 to 2,400 buffers a
partition, also where the worst endpoint is a port path or a memory's read
data that no buffer shortens, and a margin at the 95th percentile (0.72 ns)
rebuilt the logic and added 1,466 cells a partition. Either takes the tile
over its limit of 140,000 cells. The endpoints that lose more than the median, or that sizing leaves short, are
left to the timing ECO on the filled layout, which is timed as sign-off times
it. Its setup margin is the 0.30 ns alone, and it repairs a path that meets
but falls short of that margin as it repairs a violation.

Hold is repaired to 0.1 ns at the slow and fast corners after the tree,
rather than to zero, because the memories' inputs ask up to 1.09 ns of hold
at the slow corner and the rx inputs about the tree's fast insertion (see
*PRAIA-LL specification*, Memory timing and Receive input hold). The routed
wires are faster than the estimates, so hold is repaired once more on the
routed and extracted wires. The timing ECO and sign-off time those wires
alike, so there the margin is 0.05 ns, which covers only the ECO's changes
and the few picoseconds of flat timing. At 0.1 ns that repair added about 800
hold buffers a partition. The timing ECO repairs hold to the same 0.05 ns and
puts delay cells (sg13g2_dlygate4sd3_1) on the hold endpoints that repair
leaves.

The partition's SDC sets a transition limit of 1.0 ns on every net, 15% of
the core period. The kit's own limit is 2.5 ns. The release 2.0 partition's worst path
ran through an sg13g2_nor2_1 that drove 106 fF of slot decode at a 1.35 ns
edge. The gate lost 1.08 ns and the gate after it 0.67 ns. A slow edge costs
both the gate that drives it and the gate that it drives about half its
length again. At the repair stage that net's estimated edge was 1.09 ns, and
edges grew by up to a quarter between estimate and extraction. The repair of
the limit therefore works with a slew margin of 25%.

The top keeps a setup margin of 0 ns after the tree and in the timing ECO,
and the kit's transition limit. Its worst setup path, an input budget at the
fast corner, kept +0.29 ns or more in every layout made for release 2.1, and
no transition limit was tried on its nets. Its hold margins are the
partition's. Hold repair leaves the core outputs of ``hold_open_outputs``
alone (see `Port budgets`_).

.. list-table:: Repair settings
   :header-rows: 1

   * - Setting
     - Stage
     - Partition
     - Top
   * - setup margin
     - after the tree
     - 0.64 ns
     - 0 ns
   * - worst setup slack below which buffers are added after sizing
     - after the tree
     - 0.54 ns
     - 0 ns
   * - slew margin
     - after the tree
     - 25%
     - 0%
   * - hold margin
     - after the tree
     - 0.1 ns
     - 0.1 ns
   * - hold margin
     - routed wires
     - 0.05 ns
     - 0.05 ns
   * - setup and hold margins
     - timing ECO
     - 0.30 and 0.05 ns
     - 0 and 0.05 ns
   * - transition limit
     - SDC
     - 1.0 ns
     - 2.5 ns (Liberty)

Port budgets
------------

The PHYs and the router see ``core_clk`` 4.0 ns after the tile's pin, which
is also the insertion delay that the core tree gives the port registers
(4.0 +/- 0.5 ns at the slow corner). Their own figures (2.7 ns at the PHY and
3.3 ns at the router) therefore move by 4.0 ns when they are stated against the
tile's pin. With ``L`` the core clock's insertion at the port register, the
setup slack of a router input is 6.666 - 0.200 - 7.3 + ``L`` - setup - path =
``L`` - 0.83 ns - setup - path, and of a router output 6.666 - 0.200 + 0.7 -
``L`` - clock to output - path = 7.17 ns - ``L`` - clock to output - path. A
PHY transmit output has 7.77 ns - ``L`` - clock to output - path.

The tile's budgets are stated against the clock pin, as the tile's limits
require. The partition is timed before the top's tree exists, so its core
ports count from the mean clock arrival at its own registers, which stands in
for the PHY's and the router's clock. There the far devices' own figures
apply, and the setup slack equals the tile's at ``L`` = 4.0 ns. The budgets
give only the latest arrival, so for hold the far devices are taken to have
no clock-to-output delay and no hold time. At the tile's pin a core input may
therefore change 4.0 ns after the edge and a core output 4.0 ns after it
(minimum output delay -4.0 ns), and an AHB-Lite port, ``hresetn`` or ``irq``
at the edge itself. The partition's inputs have a minimum of 0 ns against
the mean arrival, and its outputs -0.1 ns (below).

At the tile's pin these minimums hold the far devices' clock at 4.0 ns at
every corner, while the tile's tree reaches its port registers about 1.7 ns
after the pin at the fast corner. A core output there changes about 1.8 ns
after the pin, against the 4.05 ns that hold asks, and the slow corner bounds
a router output at 7.17 ns and a PHY output at 7.77 ns. An output launched on
the rising edge would have to arrive at most 1.77 times (router) or 1.92
times (PHY) later at the slow corner than at the fast one to meet both, and
the kit's cells and the tree slow down about 2.35 times, so no delay or
clock placement closes the gap. A half-cycle output stage, a falling-edge
register or a latch open while the clock is low on a branch taken early from
each partition's core clock pin, would meet both ends, at about 1,300 more
registers, a branch of its own in each partition and a duty-cycle limit on
``core_clk`` that the interface does not give. The tile lies within 800
cells of its limit of 140,000, so hold at the core outputs is left open at
the typical and fast corners. The layout's hold repair leaves these ports
alone (``hold_open_outputs`` in the top's settings), so that it spends no
setup margin on them, and the top's timing ECO pads its own outputs that
miss at the slow corner. Hold at every input and removal of ``hresetn`` are
repaired.

The partition times its core outputs 0.1 ns stricter than its mean arrival
(minimum output delay -0.1 ns), because the top's trunk puts that mean up to
0.1 ns before the far devices' 4.0 ns at the slow corner. The partition's
minimums therefore equal the tile's at the slow corner only. At the fast
corner they are about 2.3 ns weaker than the tile's, so the partition's own
sign-off passes output hold that the tile's fails.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Tile (against the pin)
     - Partition
   * - ``phy_rx_data``, ``phy_rx_k``
     - ``rx_clk_N`` of the phy
     - input 0.4 to 2.7 ns
     - input 0.4 to 2.7 ns, against the pin
   * - ``phy_tx_*``, ``phy_enable``
     - ``core_clk``
     - output -4.0 to -1.3 ns
     - output -0.1 to 2.7 ns, against the mean arrival
   * - ``rtr_*`` inputs, ``opn_rsp_*``
     - ``core_clk``
     - input 4.0 to 7.3 ns
     - input 0.0 to 3.3 ns, against the mean arrival
   * - ``rtr_*`` outputs, ``opn_req_*``
     - ``core_clk``
     - output -4.0 to -0.7 ns
     - output -0.1 to 3.3 ns, against the mean arrival
   * - ``ahb_*``
     - ``hclk``
     - input and output 0.0 to 5.0 ns
     -
   * - ``irq``
     - ``hclk``
     - output 0.0 to 5.0 ns, against the mean arrival
     -
   * - ``hresetn``
     - ``hclk``
     - input 0.0 to 5.0 ns, against the mean arrival
     -
   * - ``ring_*_in``
     - ``core_clk``
     -
     - input 0.0 to 3.333 ns, against the mean arrival
   * - ``ring_*_out``
     - ``core_clk``
     -
     - output -0.2 to 3.333 ns, against the mean arrival

Every input is driven by sg13g2_buf_2 and every output drives 20 fF.

The control ring has one register in each partition for each direction, and
the wire between two of them crosses a channel of at most 30 um, which adds
only a few picoseconds. Each partition takes half of the cycle. The sender
has 6.666 - 0.200 - 3.333 = 3.133 ns for its clock to output and its path to
the pin, and the receiver the same for its path and setup. The second
partition's 0.2 ns of setup uncertainty is left for the skew between the two
partitions' mean arrivals, which stays small because all four are the same
hardened block on a balanced tree. For hold, the sender keeps its output 0.2
ns past its mean edge (plus the hold uncertainty), and the receiver assumes no
arrival before its own mean edge.

Shift timing
------------

The tester runs ``scan_clk`` at 25 MHz with a 50% duty cycle. While it shifts,
it drives the scan inputs, strobes the scan outputs, holds every functional
input at a constant value and masks every functional output. Every input,
``scan_in`` and the reset pins among them, moves only on the falling edge of
``scan_clk``, 20 ns after the rising edge at the pin, with 2 ns of edge
placement either way. ``scan_out`` is strobed 10 ns before the next rising
edge.

Every port in ``shift`` counts from the edge at the clock pin, the one
reference that the tester itself has. Functional outputs get the scan
outputs' budget, which the tester does not need because it masks them, but
which keeps them constrained. The mean arrival of the registers was used
before and gave two answers for one port: a level's own run counts only its
own registers, while flat timing counts the partitions' registers too, which
the trunk clocks later. Against that later reference the top's ``irq`` and
``ahb_hrdata`` missed hold by 0.113 ns at the fast corner in flat timing
while the top's own run passed them. With the pin as reference every analysis
reads the same budget. The partition's ring ports keep their functional
budget against the mean arrival, because the ring is inside the tile and the
neighbour shifts on the same tree.

An input window that opens early does not suit a pin reference. Every input
reaches the D or scan input of a scan flop, whose hold check stays in
``shift``, and the tree puts the registers about 4 ns after the pin at the
slow corner. A window opening 2 ns after the pin edge read as a hold miss of
up to 1.7 ns there, which the falling-edge window avoids.

In ``func`` the scan ports are not timed: ``scan_in`` reaches only
scan-multiplexer inputs that ``scan_en`` = 0 deselects, and ``scan_out`` has
no function outside shift.

The scan paths inside a level are timed in ``func`` all the same. In the
kit's Liberty the ``SCD`` setup and hold checks of the scan flops
(sg13g2_sdfrbpq, sg13g2_sdfrbp and sg13g2_sdfbbp) carry no ``when`` or
``sdf_cond``. Only their internal power and the clock-to-output arcs depend
on ``SCE``. Case analysis on ``scan_en`` therefore leaves every ``SCD`` check
in place. A lockup latch (sg13g2_dllrq_1) is gated by its launching flop's
clock, so in ``func`` its output is a half-cycle path to the next flop's
``SCD``. No exception covers these paths. The chain order keeps them short
(see the specification, section Test).

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Tile (against the ``scan_clk`` pin)
     - Partition (against its ``core_clk`` pin)
   * - inputs, ``scan_in``, reset and clock pins included
     - input 18.0 to 22.0 ns
     - input 14.0 to 26.0 ns
   * - outputs, ``scan_out`` included
     - output 0.0 to 10.0 ns
     - output 0.0 to 10.0 ns
   * - ``ring_*``
     -
     - the functional budget, against the mean arrival

The tile's limits count every port budget from the mean arrival unless they
name the pin themselves, and they name it only for functional mode. The
sign-off configuration therefore restates the tile's shift window against the
mean arrival, which the tree puts at most 4.0 ns after the pin: an input may
change from 18.0 ns after the mean edge, and an output may change 4.0 ns after
it, with the 10 ns strobe margin kept. The SDC itself keeps the pin.

The partition's input window is the tile's widened by the top's share. An
input reaches a partition pin 0 to 2.5 ns after the tile's pin (``core_rst_n``
takes 2.1 ns through the street repeaters at the slow corner), and the top's
trunk puts the partition's ``core_clk`` pin 0.5 to 4 ns after the tile's
``scan_clk`` pin, so the tester's 18 to 22 ns becomes 14 to 24.5 ns at the
partition, rounded out to 14 to 26 ns. With a 40 ns period, recovery and
removal of the reset keep more than 10 ns of margin at either end of the
window.

Asynchronous inputs and crossings
---------------------------------

Every asynchronous input and every path between two clocks is bounded by
``set_max_delay -ignore_clock_latency`` and has no hold check. A crossing is
bounded by one period of the faster clock, so that the bits of a Gray pointer
arrive within one edge of each other, and an input by one period of the clock
that captures it. The asynchronous inputs get an input delay of
0 ns with the plain clock, because a reference pin would add the tree's
latency to the bounded path.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
     - Bound
   * - ``phy_rx_lock``
     - raw rx and core
     - lock
     - two-flop synchronizer in each domain
     - 6.666 ns
   * - ``core_rst_n``
     - core, hclk
     - reset
     - asynchronous assertion, release by ``praia_sync``
     - 6.666 ns
   * - ``hresetn``
     - hclk
     - reset
     - asserted asynchronously, released by the bus on an hclk edge, so the release is timed as an input
       (5.0 ns after the hclk registers' mean arrival) with recovery and removal checked
     - none
   * - ``quad_id``
     - core
     - partition index
     - tie cells at the top
     - 6.666 ns
   * - rx
     - core
     - buffer write pointer, event write pointer, error counts
     - Gray code, two-flop synchronizer
     - 6.666 ns
   * - rx
     - core
     - primitive flag column, event words
     - read only behind the synchronized write pointer
     - 6.666 ns
   * - core
     - rx
     - buffer read pointer, event read pointer
     - Gray code, two-flop synchronizer
     - 6.666 ns
   * - raw rx and core
     - core and raw rx
     - stop request, stop command, stop acknowledge
     - levels held until answered, two-flop synchronizer
     - 6.666 ns
   * - core
     - rx and raw rx
     - rx domain reset, forced stop
     - asynchronous assertion, release by ``praia_sync`` on the gated clock
     - 6.666 ns
   * - hclk and core
     - core and hclk
     - register request, acknowledge, busy, interrupt level, held address,
       write and read data
     - four-phase handshake, two-flop synchronizers
     - 6.666 ns

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Level and mode
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode``, ``scan_en``
     - both, func
     - scan is off in functional operation
   * - ``set_case_analysis 1`` on ``test_mode``, ``scan_en``
     - both, shift
     - scan shift with the test clock selected
   * - ``set_case_analysis 0`` on ``scan_in``
     - both, func
     - it reaches only deselected scan-multiplexer inputs
   * - ``set_false_path -to scan_out``
     - both, func
     - a chain's last flop has no function outside shift, which times it
   * - ``set_disable_timing`` A1 to X of each ``u_rx_clock_ctrl.u_clock_mux``
     - partition, func
     - ``test_mode`` = 0 deselects the core tree; one clock per rx register
   * - ``set_disable_timing`` A1 to X of ``u_hclk_mux``
     - tile, func
     - ``test_mode`` = 0 deselects the core tree; one clock per hclk register
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``phy_rx_lock``
     - both, func
     - asynchronous input into two-flop synchronizers
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``core_rst_n``
     - both, func
     - asynchronous reset assertion
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``quad_id``
     - partition, func
     - static tie, kept timed by the bound only
   * - ``set_max_delay`` and ``set_false_path -hold`` between ``rx_clk_N``
       and ``core_clk``, both directions
     - partition, func
     - asynchronous clocks, crossings of the table above
   * - ``set_max_delay`` and ``set_false_path -hold`` between ``hclk`` and
       ``core_clk``, both directions
     - tile, func
     - asynchronous clocks, register handshake

No multicycle path, clock group or false path between clocks is used.
