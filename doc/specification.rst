PRAIA-LL specification
======================

PRAIA-LL is the link layer and rate-matching tile of a 16-phy, 6 Gb/s SAS
drive-shelf expander in IHP SG13G2. It lies between the SerDes row on its
south edge and the expander's connection router on its north edge. Each phy
takes one dword per recovered clock from its PHY, removes ALIGN and NOTIFY in
an elastic buffer, and delivers one dword per 150 MHz core clock to the
router, 9.6 GB/s for the tile. It also answers OPEN address frames through a
request bus to the router and transmits the router's dwords to the PHY. The
behaviour at the ports and registers is given in *PRAIA-LL interface*, and
the timing constraints in *PRAIA-LL timing constraints*.

The tile has 17 memories and, as placed, 154,830 cells (run R3). It is
hardened as a top ``praia_ll`` holding four identical partitions
``praia_quad``. The partition is hardened once and placed four times in the
same orientation. Both levels are routed and filled, and the top's GDS holds
the partition's own (runs R10 and R11).

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells placed (estimate)
     - Memories
   * - top
     - ``praia_ll``
     - 1
     - 15,406 of its own (12,000)
     - one RM_IHPSG13_1P_256x32_c2_bm_bist (error counters)
   * - partition
     - ``praia_quad``
     - 4, partition ``q`` holding phys ``4q`` to ``4q+3``
     - 34,856 (19,000)
     - four RM_IHPSG13_2P_256x32_c2_bm_bist (one elastic buffer a phy)

The only sizing parameter is ``HOLD_DEPTH``, the depth of each phy's holding
FIFO, which may range from 4 to 12. It is set to 4 for the whole tile (see
`Placed cells and HOLD_DEPTH`_) and never overridden per instance. A
partition learns its index from tie cells on its ``quad_id`` pins.

Units
-----

Each module is in a file of its own. Memories, clock gates, clock
multiplexers and synchronizers are used only through the wrappers
``praia_sram_2p256x32``, ``praia_sram_1p256x32``, ``praia_clock_gate``,
``praia_clock_mux`` and ``praia_sync``. The units of one phy are grouped in
``praia_phy``, four of which make a partition.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``praia_rx_clock_ctrl``
     - phy
     - raw and gated rx
     - latch-based gate on the recovered clock, lock synchronizers, stop
       handshake, forced stop, receive domain reset
   * - ``praia_rx_decoder``
     - phy
     - rx
     - pin registers, primitive decode from the K flags, descrambler, CRC-32
       check, error events, event primitives, BREAK mark
   * - ``praia_elastic_buffer``
     - phy
     - rx write, core read
     - 2P memory and a 256 x 1 flop column for the primitive flag, deletion of
       ALIGN and NOTIFY, 9-bit Gray write pointer, overflow detection, owed
       BREAK marks, event FIFO with Gray pointers
   * - ``praia_align_inserter``
     - phy
     - core
     - read decision and read pointer, capture register, holding FIFO of
       ``HOLD_DEPTH`` x 33 flops, level, idle drop, BREAK discard, receive
       credit count, backlog flag, one dword a cycle to the router
   * - ``praia_open_parser``
     - phy
     - core
     - OPEN address frame capture and field extraction
   * - ``praia_conn_fsm``
     - phy
     - core
     - connection state machine, OPEN request and response with a sequence
       bit, CLOSE, DONE and BREAK, STOP request on a phy stop
   * - ``praia_tx_scheduler``
     - phy
     - core
     - transmit queue of 8, event counts, ALIGN timers, scrambler, transmit
       register to the PHY
   * - ``praia_ring_node``
     - partition
     - core
     - one ring register a direction, message insert and drop, error
       pre-counters, the phys' RUN, RATE and SETPOINT copies
   * - ``praia_ahb_regs``
     - top
     - hclk and core
     - AHB-Lite slave, handshake from hclk to the core clock, register file
   * - ``praia_err_counters``
     - top
     - core
     - read-modify-write of the 16 x 16 error counters in the 1P memory,
       clear sweep after the core reset
   * - ``praia_open_arbiter``
     - top
     - core
     - OPEN request table and round-robin arbiter toward the router, stale
       mark on OPEN responses (*Control ring*, OPEN requests at the top)
   * - ``praia_restart_seq``
     - top
     - core
     - release of the top's core reset, RUN and RESTART toward the phys,
       ``phy_enable`` policy, stop counts and status

Receive path
------------

The PHY data is registered at the pins on the gated recovered clock. The
decoder classifies each dword, descrambles frame content and checks the CRC.
ALIGN, NOTIFY and invalid dwords are not written. RRDY, ACK, NAK and BREAK
leave the stream here and go to the event FIFO, which crosses to the core
clock on Gray pointers and never waits for router credit, so a connection
cannot deadlock on a credit queued behind data. Every other dword is written
to the memory through port A, with its primitive flag in the flop column.
This includes the frame and address frame delimiters, OPEN_ACCEPT,
OPEN_REJECT, CLOSE and DONE. They stay in order with the data that they
delimit, and the core side acts on them only when it delivers them.

A BREAK is also written to the memory as a mark, in the same edge as its
event. When the connection logic takes the BREAK from the event FIFO, the
read side discards the dwords ahead of the mark and the mark itself, without
spending credit. No dword received before a BREAK is therefore delivered
after the BREAK has been acted on, and an address frame that the BREAK
overtook never becomes a request. A mark that finds the memory full is
written to the first row that frees, ahead of any later dword, and the dwords
received meanwhile are dropped as overflow. Up to seven marks can wait so, and
a BREAK that finds the memory full with seven waiting is dropped with its event
and counted as an event overflow. The output slot in which a mark leaves the
read side also ends any address frame open in the OPEN parser, whichever of
the BREAK and its mark comes first, so the dwords behind a BREAK never complete
a frame begun ahead of it.

The write pointer is a 9-bit Gray counter. Its ninth bit tells a full buffer
from an empty one. It is synchronized into the core domain by two flops. The
core side reads through port B into a capture register and the holding FIFO,
and from there to the router link. The holding FIFO exists because the link is
credit-based, so reads already issued must land somewhere when credit stops.
The credit round trip is at most four core cycles (the router returns a
credit within two cycles of the dword at its pins, and one cycle each is
spent in the block's output and input registers), so line rate holds at any
depth from 4 up.

On overflow the write side stops writing, the dropped dwords are counted and
the connection is broken. Within the router's credit rules the buffer cannot
overflow (see `Buffer depth`_).

The core side reads a dword as soon as its write is visible (see
`Rate-matching loop`_), so the receive latency holds no residence at the set
point. The stages below are counted from the RTL. The workload run measures 9
core cycles at worst from the PHY pins to the router pins, and a harness of
one phy measures 10.

.. list-table:: Receive latency at 6 Gb/s, credit available
   :header-rows: 1

   * - Stage
     - Core cycles
   * - pin register, decode and descramble, memory write
     - 3
   * - Gray pointer synchronizer, with up to one cycle of phase
     - 3
   * - read (address driven in the decision cycle) and capture register
     - 2
   * - holding FIFO bypass and output register to the router pins
     - 1
   * - total, measured, against the limit of 15
     - 9 to 10

Rate-matching loop
------------------

On the core side one loop decides, in every cycle, whether to read the
buffer. It reads while the synchronized Gray write pointer differs from the
Gray copy of the read pointer and the holding FIFO has room for the dwords
already in flight. The next read pointer drives the address of port B
directly, so the read starts in the cycle of the decision. The whole loop
closes in one core cycle (see `Rate-matching loop budget`_). Reads are not
held back to keep dwords in the buffer, so in steady traffic the buffer holds
only the dwords that are still in the write pointer's synchronizer.

In every cycle with credit the output delivers the head of the holding FIFO,
or an ALIGN when nothing is ready. At 3 Gb/s about every other delivered
dword is therefore an inserted ALIGN.

The level is the synchronized write pointer, converted from Gray to binary,
less the read pointer, plus the reads in flight and the holding FIFO. It is
registered and compared with the set point (SETPOINT, 4 after reset) in a
second register, outside the read loop. The set point governs two things:

- While the level is above the set point, an idle dword that is read is
  dropped instead of delivered. The read side knows which dwords are idle
  because the frame delimiters pass the buffer in order. A backlog built
  during a credit pause therefore drains through idle dwords as well as
  through the deleted ALIGN and NOTIFY.
- ``rtr_rx_backlog`` is high while the level is more than 8 above the set
  point.

Transmit path
-------------

The router's 36-bit link enters a transmit queue of 8 dwords against the
block's credits, and transmit events are counted per type. The scheduler
fills each dword slot by the priority stated in *PRAIA-LL interface*, section
Transmit path: connection primitives, clock-compensation ALIGNs, rate-matching
ALIGNs during a 3 Gb/s connection on a 6 Gb/s phy, pending RRDY, ACK and NAK,
queued dwords, and idle dwords. Frame content is scrambled. The transmit
register drives the PHY pins on the core clock, in every cycle at 6 Gb/s and
in every other cycle at 3 Gb/s.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock (constraint name)
     - Source port
     - Period
     - Setup and hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk`` (west)
     - 6.666 ns
     - 0.200 and 0.050 ns
     - func
   * - ``rx_clk_0`` to ``rx_clk_15``
     - ``phy_rx_clk_0`` to ``phy_rx_clk_15`` (south)
     - 6.666 ns (150 MHz + 100 ppm)
     - 0.200 and 0.050 ns
     - func
   * - ``hclk``
     - ``hclk`` (west)
     - 10.0 ns
     - 0.300 and 0.050 ns
     - func
   * - ``scan_clk``
     - ``scan_clk`` (west)
     - 40.0 ns
     - 1.200 and 0.050 ns
     - shift

Setup uncertainty is 3% of each period. Inside a partition the recovered
clocks are ``rx_clk_0`` to ``rx_clk_3``, and in shift the clock on its
``core_clk`` port is ``scan_clk``. All functional clocks are mutually
asynchronous.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0, and
the 6 Gb/s clocks bound the 75 MHz clocks of 3 Gb/s phys. In ``shift``,
``test_mode`` and ``scan_en`` are 1. The ``praia_clock_mux`` at the west root
then puts ``scan_clk`` on the core tree, each phy's rx multiplexer and the
hclk multiplexer take the core tree, every rx gate is forced open and every
internally generated reset is held inactive.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - gated rx
     - core
     - buffer write pointer, event FIFO write pointer
     - Gray code, two-flop ``praia_sync``
   * - core
     - gated rx
     - buffer read pointer (overflow), event FIFO read pointer
     - Gray code, two-flop ``praia_sync``
   * - ``phy_rx_lock``
     - raw rx and core
     - lock
     - ``praia_sync`` in each domain
   * - raw rx
     - core
     - stop request
     - level, ``praia_sync``
   * - core
     - raw rx
     - stop acknowledge, stop command
     - level, ``praia_sync``
   * - hclk
     - core
     - register access
     - request and acknowledge handshake
   * - core
     - gated rx
     - receive domain reset
     - asserted asynchronously, released by ``praia_sync`` on the gated clock

Core clock distribution
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` and ``core_rst_n`` enter at the west end and must reach 16 read
ports spread over 5.6 mm. Each partition reserves a street of 15.12 um (four
rows, 635.04 to 650.16 um) at mid-height, which holds no cells and no supply
vias. Its Metal5 belongs to the top, except within 24 um of the partition's
centre, where the partition wires its street pins (``core_clk``,
``core_rst_n``, ``scan_en`` and ``test_mode``). The four pins sit side by side
on Metal5 at the centre, 6 um apart.

At the slow corner the core clock must reach the port registers at 4.0 +/- 0.5
ns, with at most 0.7 ns of skew over all core sinks of the tile and at most
0.3 ns inside a partition. The 4.0 ns matches the delay with which the PHYs
and the router see ``core_clk``, so the input and output slack of the core
ports are equal (see `Port budgets`_). The statement of work allows up to 5.1
ns of insertion. Each phy's rx tree starts at its south pin and passes
``praia_clock_mux`` and ``praia_clock_gate`` (sg13g2_slgcp_1), with at most
2.7 ns of insertion and 0.5 ns of skew. The hclk tree lies in the west end,
with at most 2.7 ns of insertion and 0.6 ns of skew.

Inside the partition ``core_clk`` has one tree from its centre pin, in
clusters of at most 8 sinks. Each rx multiplexer's test input hangs on that
tree, so the four rx trees are built behind their multiplexers and gates as
branches balanced to the core tree. In ``func`` that arc is disabled and each
rx clock is timed from its own south pin. Once the trees are built, the
buffers and inverters on the clock paths of the gated recovered-clock sinks
are sized again, one at a time within their family, for the shortest gated
phase at the slow corner, aiming at 46.2% with the PHY's phase at 48.5% and
at edges under 0.2 ns at their loads (*Gated recovered-clock pulse*).

.. list-table:: Partition clock trees, slow corner, extracted wires (run R8)
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``core_clk``
     - 4,509
     - 1.59 to 1.72
     - 0.129
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 573 to 575 each
     - 1.34 to 1.77
     - 0.075 to 0.121

Every memory's read clock ``B_CLK`` arrives 0.19 to 0.21 ns ahead of the
earliest of its 32 capture registers, so the read loses nothing to the tree
(see `Memory timing`_). ``scan_en`` reaches the scan flops through a tree of
buffers and inverters with at most 8 loads a net. The partition as rebuilt in
run R10 reaches its core registers 1.57 to 1.69 ns after the centre pin and
its rx registers 1.44 to 1.73 ns after the south pins, and the top's trunk is
balanced against those figures.

The top drives the centre pins through a trunk in the street. The
``core_clk`` pin and the root's ``praia_clock_mux`` sit together on the west
edge, three rows above the street's middle. A sg13g2_buf_16 beside the mux
drives the root's wire across the west end, behind a chain of sg13g2_buf_4
delay stages that sets the shared latency. The pin was first placed 450 um
from a mux at the west end's east edge, and the placement estimate of that
wire came out 0.24 ns late against extraction. With pin and mux together the
estimated and extracted arrivals at the centre pins agree within about 0.1
ns. The trunk runs on Metal5 in the street, and its cells stand in the rows
just above the street's middle.

.. list-table:: Core clock trunk (run R11)
   :header-rows: 1

   * - Level
     - Place
     - Cells
     - Drives
   * - trunk 0
     - west end, east edge
     - one sg13g2_buf_16
     - 1,523 um to the channel between partitions 0 and 1
   * - trunk 1
     - channel 0 and 1
     - one sg13g2_buf_16
     - 1,526 um to the channel between partitions 1 and 2
   * - branch
     - channel 1 and 2
     - two sg13g2_buf_16
     - 1,526 um west and 1,526 um east
   * - leaves
     - channels 0 and 1, 2 and 3
     - four sg13g2_buf_16, and a fifth for the east column
     - 760 or 766 um to the centre pins of the two neighbours

Every centre pin is thus reached through four buffers and about 5,340 um of
street wire, equal to within 6 um. The root's wire, the trunk, the branches
and the east column's feed have twice the default width and spacing. The
leaves keep the default rule, because a leaf at twice the spacing beside a
``core_clk`` pin left a short between the nets of the next two street pins.

The top's own core registers hang on two taps. The west tap is on the root,
under a built tree. The east column's tap is the fifth leaf, under six
sg13g2_buf_4 of at most 8 registers each, because the column's fence keeps a
built tree's cells out. The tree stage sets the delay stages on placement
estimates, first the root's until the centre pins see 4.0 ns less the
partition's own insertion, then each tap's until its registers meet the
partitions' registers on average. In shift the hclk multiplexer takes its
clock from the west tap's tree. Taken from the root, the hclk registers
shifted 1.7 ns ahead of the core registers and failed hold.

The west tap drives two branches of its own, one for the registers free of
a bank gate and one for the 80 bank gates. The tree builder builds a tree
below each branch and below each gate, but does not balance a gate's branch
against its neighbours. After the tap's delay stages have brought the later
branch to the register target, the earlier branch takes sg13g2_buf_4 stages
until the mean arrivals of the two meet. hclk's three gates and 17 free
registers are balanced in the same way. Before that, each of the 80 gates
takes sg13g2_buf_4 stages ahead of its clock pin, one for about 0.12 ns,
until the mean arrival of its registers comes level with the latest gate's.
The gates' subtrees differ in depth, and a bank of 94 arbiter registers had
arrived 0.2 ns after the others (174 stages in run R24). With the free registers hung on the
tap beside the gates, as in release 2.0, they came 0.35 ns after the gated
ones, and the tile's core skew was 0.500 ns.

.. list-table:: Top core registers by branch, slow corner, flat timing
   :header-rows: 1

   * - Branch
     - Registers
     - Release 2.0 (run R22)
     - Commit 938d070 (run R24)
   * - behind a bank gate
     - 2,371
     - 3.848 to 4.103 ns, mean 3.971
     - 3.933 to 4.138 ns, mean 4.033
   * - free of a gate
     - 508
     - 4.293 to 4.348 ns, mean 4.325
     - 3.910 to 3.971 ns, mean 3.953
   * - east column
     - 45
     - 3.904 to 3.936 ns, mean 3.920
     - 4.038 to 4.069 ns, mean 4.053
   * - partition registers
     - 18,332
     - 3.953 to 4.153 ns
     - 3.945 to 4.143 ns
   * - every core sink of the tile
     - 21,256
     - 3.848 to 4.348 ns, skew 0.500
     - 3.910 to 4.143 ns, skew 0.232

The root's and the taps' delay stages are set against the partition's own
insertion from its centre pin to its registers, which the top's settings take
from flat timing of the partition in place (1.72 to 1.91 ns since run R24).

In both levels a clock gate is placed at the centre of the cells that it
clocks before the tree is built, because the placer sees no clock. In the
partition each recovered clock's multiplexer and gate are placed together at
the centre of the gate's loads. The placer had left them beside the core
side's synchronizers, about a millimetre from the gate's loads, and the
recovered clock crossed the slice twice. The partition's lone gated clock
nets, behind a bank gate with no tree of its own, are buffered with
sg13g2_buf_2, whose rising edge at a bank's few flops is the shortest.

.. list-table:: Top clock figures, slow corner, extracted wires (run R11)
   :header-rows: 1

   * - Point
     - Figure
     - Limit
   * - partition centre pins
     - 2.295 to 2.358 ns
     - about 2.3 to 2.4 ns
   * - partition registers
     - 3.865 to 4.048 ns
     - 4.0 +/- 0.5 ns
   * - every core sink of the tile
     - 3.855 to 4.048 ns, skew 0.193 ns
     - insertion 5.1 ns, skew 0.7 ns
   * - hclk registers
     - 0.559 to 0.586 ns, skew 0.027 ns
     - insertion 2.7 ns, skew 0.6 ns

The error memory's clock arrives 0.262 ns ahead of the earliest of its 32
capture registers.

``core_rst_n``, ``test_mode`` and ``scan_en`` follow the street through
sg13g2_buf_16 cells that are placed and fixed before global placement, in
rows of their own just below the street's middle. At the west end's east edge
and in each channel a repeater carries the net east, and a second cell beside
it drives only the centre pin of the partition east of it. The east column's
loads get a driver of their own, fed from the last repeater. Over a partition
only the street's Metal5 is free, and a net that both passed a partition's
centre pins and joined one of them had to cross the other pins' access there,
which left shorts at the first detailed route (run R11).

Resets
------

``core_rst_n`` asserts asynchronously and is released synchronously in every
core and receive domain through the block's own ``praia_sync`` instances.
``hresetn`` is taken without a synchronizer, because the bus releases it on
an hclk edge, as AHB-Lite's HRESETn is. The minimum lengths of both and their
effect at the ports are given in *PRAIA-LL interface*, section Clocks, resets
and stop.

.. list-table:: Reset domains
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
   * - top core registers
     - ``core_rst_n``
     - by the top's synchronizer in the west end
   * - partition core registers
     - ``core_rst_n`` through the street
     - by the partition's own synchronizer at its centre, so neighbours can
       leave reset one cycle apart
   * - AHB-Lite port and ``irq``
     - ``hresetn``
     - on an hclk edge by the bus, directly
   * - raw rx side of a phy (lock synchronizer, gate control, stop request)
     - ``core_rst_n``, a forced stop
     - by a synchronizer on the raw recovered clock
   * - read side of a phy
     - ``core_rst_n``, a stop
     - three core cycles after the stop request falls (phase 3 below)
   * - receive domain of a phy
     - ``core_rst_n``, a stop after the read side is in reset, a forced stop,
       the core side after the core reset
     - by a synchronizer on the gated clock, two gated edges after the gate
       opens

The gate is held closed during the core reset, so the receive domain's
synchronizer sees no clock then. After the core reset the core side
therefore drives the receive domain's reset request low once more, until the
raw side first asks to restart. The gated domain is thus reset although its
clock never ran.

The AHB-Lite port refuses core-register accesses while the core is in reset.
It sees the core reset through a synchronizer on hclk that the
``core_rst_n`` pin clears, followed by a second hclk synchronizer that no
reset clears, because the pin clears the first at any point of an hclk
cycle. The core side's read data for the port has no reset, so that a core
reset cannot change it while the hclk side takes it. The core side's request
synchronizer has no reset either, and after a core reset the core side takes
a request only once it has seen the request low, so that a request that the
hclk side still holds from before the reset is never carried out.

A flop whose reset is asynchronous to the clock of a register that its
output reaches can move that register's input at any time. Every such path
must end at a synchronizer's first stage that the flop feeds directly, or at
a register that the same assertion resets. The reset-path check
(``scripts/reset_data_paths.py``) traces every reset to its clock on the RTL
of each level in ``func``, with ``core_rst_n`` on ``core_clk`` and
``hresetn`` on ``hclk``, and runs in CI and in ``make signoff``.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 every ``praia_reset_sync`` passes ``core_rst_n``
straight through, and each phy's raw-clock and receive-domain resets take the
partition's core reset in place of their synchronizers:

.. code-block:: systemverilog

   assign raw_rst_n = test_mode ? core_rst_n : raw_reset_sync_n;
   assign rx_rst_n  = test_mode ? core_rst_n : rx_reset_sync_n;

A core reset in test mode therefore clears every flop of the tile that has a
reset. A stop or forced stop does not reset the raw and receive sides in test
mode, because their reset requests come from chain flops. In ``func`` each
reset comes from its synchronizer. In shift these resets are timed as
``core_rst_n`` is, by recovery and removal against ``scan_clk``. The rules
for the tester are given in *PRAIA-LL resets, stop and restart*, Test mode.

The test-mode reset bench (``tests/reset_test_mode``) applies core resets of
three cycles in test mode with ``scan_en`` at 0, with restart handshakes in
flight at each of their steps, the recovered clock running and stopped, and
forced stops carried into test mode. The test-mode four-state check starts
every flop unknown and requires every phy flop with a reset to be known after
a core reset in test mode. Both run on the RTL in CI, and on the RTL and the
routed tile in ``make signoff``. Because that reset clears the receive sides,
the survivors' capture run fills each later partition's queues again after
it.

Stop and restart
----------------

Each phy gates its own recovered clock and holds its receive domain in reset
while the gate is closed. The PHY contract (four clean cycles after lock
falls, at least four cycles of lock low, relock only on a clean clock) is
stated in *PRAIA-LL interface*, section PHY receive contract.

Stop order
~~~~~~~~~~

A stop follows a fixed order, so that the Gray write pointer never changes
while the core side samples it:

1. Raw ``phy_rx_lock`` feeds only a synchronizer on the raw recovered clock.
   When the synchronized lock falls or a stop command arrives, the stop is
   latched and the gate closes within three raw edges. Each phy closes its
   own gate without help from the top.
2. The core side sees the stop request, stops delivering that phy, discards
   what its buffer holds and holds its read side in reset.
3. Only then is the receive domain reset, asynchronously because its clock is
   stopped. Both pointers start again from zero.
4. The core side counts and reports the stop, ends the connection and
   acknowledges.

Because the gate follows the synchronized lock and the reset follows the
gate, a lock pulse too short for the synchronizer neither stops nor resets a
running domain.

Stop handshake
~~~~~~~~~~~~~~

The raw side and the core side exchange a stop request and a stop
acknowledge as levels, each through a ``praia_sync`` in the receiving domain.
Each stop is latched on the raw side, and the gate stays closed until the
handshake has reached phase 3.

.. list-table:: Stop handshake
   :header-rows: 1

   * - Phase
     - Event
     - Raw side
     - Core side
   * - 1
     - request rises
     - gate closed and stop latched
     - stops delivery, discards, holds the read side in reset
   * - 2
     - acknowledge rises
     - waits for lock high and no stop command
     - has reset the receive domain, reported the stop and ended the
       connection
   * - 3
     - request falls
     - opens the gate on a low phase
     - releases its read side three cycles later
   * - 4
     - acknowledge falls
     - may raise a new request
     - idle

A stop that arrives during phases 3 and 4 closes the gate at once, but its
request rises only after the acknowledge has fallen. The core side never
releases its read side or the receive domain while the request is high, so
the write pointer is never cleared during writes and no stale dword is
delivered.

Lock on the core side and forced stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side also synchronizes ``phy_rx_lock`` onto ``core_clk``. This copy
is reported in PHY_STATE and guards against a recovered clock that stops
together with lock, in which case the raw side never sees lock fall. If the
core-side lock is low, or a stop is commanded, and no stop request returns
within 32 core cycles (``FORCE_STOP_CYCLES``), the core side forces the stop.
It holds its read side in reset and, from the same clock edge, resets the
receive domain asynchronously. It also resets the raw side's gate control
asynchronously for four core cycles, which closes the gate. When the
recovered clock returns, the raw side leaves that reset through its own
synchronizer, finds the gate closed and raises the stop request, and the
handshake runs on from phase 1. The stop is counted as forced.

The slowest stop within the contract returns its request after about 11 core
cycles (a stop command at 3 Gb/s: three raw edges of 13.3 ns to synchronize
the command, one to close, and three core cycles for the request), so 32
cycles never force a stop that was going to complete.

Disable and software restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A phy disable is commanded by the block. Clearing the RUN bit closes the gate
first, and ``phy_enable`` falls only after phase 2 (or after a forced stop).
The clock of a disabled PHY can therefore neither glitch through the gate nor
hang the disable. A software restart (RESTART) stops the phy as a lock loss
would and keeps ``phy_enable`` high.

A stop ends the phy's connection toward the router with a STOP request and
returns the connection state to IDLE. No BREAK is transmitted, since the link
is down. The receive credit count is kept through a stop and is cleared only
by the core reset.

Restart
~~~~~~~

The restart needs lock high and RUN set. The gate opens on a low phase, the
receive domain leaves reset two gated edges later, and the core side releases
its read side three core cycles after the stop request falls. At 3 Gb/s the
receive domain leaves reset later than the request falls, and the three
cycles let its first gated edges clear the pointers that the read side
samples. The first dword received reaches the router within 60 core cycles of
lock rising. The restart run measures it over 200 stops at both rates.

.. list-table:: Restart budget, core cycles from lock rising
   :header-rows: 1

   * - Stage
     - 6 Gb/s
     - 3 Gb/s
   * - lock synchronizer on the raw clock
     - 3
     - 6
   * - rest of the stop handshake after a four-cycle lock low
     - 5
     - 5
   * - gate opens on a low phase
     - 1
     - 2
   * - receive domain reset release
     - 2
     - 4
   * - pin register, decode, memory write
     - 3
     - 6
   * - write pointer synchronizer
     - 3
     - 3
   * - read, capture, output register
     - 3
     - 3
   * - sum of the stages
     - 20
     - 29
   * - measured worst (restart run, seed 1, release runs R15 and R22), against 60
     - 22.3
     - 30.1

The stages are estimates. The measured worst exceeds their sum by 2.3 cycles
at 6 Gb/s and by 1.1 cycles at 3 Gb/s (up to 32.1 cycles at 3 Gb/s over seeds
1 to 10), and stays well inside the limit.

Contract breaches
~~~~~~~~~~~~~~~~~

A PHY that breaks the contract (a clock that stops high as lock falls,
relock glitches, lock without a clean clock) gets no guarantee for its own
phy's data or gated pulse widths. A runt pulse can reach the write port of
its memory, whose contents are discarded at the stop. The other phys and the
core are not disturbed, because each phy has its own gate, tree and reset,
and because the forced stop keeps the stop order. The phy recovers at its
next restart.

Control ring
------------

The top and the partitions communicate only through a pipelined ring on the
core clock. It enters each partition on its west edge and leaves on its east
edge, with one register a partition in each direction, and it closes in the
east column. Eastbound messages carry register accesses, OPEN responses and
run commands. Westbound messages carry read data, OPEN requests, error
increments and phy status. No partition originates a message before it has
received the top's first eastbound message after reset. Every cross-partition
signal other than the four street nets is on the ring, so no combinational
path crosses a partition boundary. Message formats and timing are given in
*Control ring*.

Floorplan
---------

The die is a strip of 4.99 : 1. From west to east it holds the west end (top
logic, error memory, AHB-Lite port and clock root), partition 0, a channel,
partition 1, a channel, partition 2, a channel, partition 3 and the east
column. The partitions abut the north and south die edges, so their north
and south pins are the tile's pins. Channels and the east column hold only
the street's repeaters and pin drivers, the core trunk's cells, ring wiring,
the ``quad_id`` tie cells and the ring's closure (``u_ring_turn``, fenced in
the east column). A cell that drives only the east column joins its fence,
from as far as the channel before it. The outline is derived in `Utilization
and outline`_ and is fixed at `RTL freeze`_.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 6,413.76 x 1,285.20 um
   * - west end
     - 425.28 um wide
   * - partition
     - 1,467.36 x 1,285.20 um
   * - partition core
     - 1,456.80 x 1,277.64 um (338 rows)
   * - partition core margins
     - 3.78 um (one row) south and north, 5.28 um west and east
   * - channels (3) and east column
     - 29.76 um wide each
   * - phy slice
     - 364.20 um of the partition's core width
   * - 2P memory column (turned)
     - 136.97 x 702.83 um
   * - slice logic column
     - about 211 um
   * - street
     - 15.12 um at mid-height, 635.04 to 650.16 um
   * - 1P memory, west end's south corner (MX)
     - 416.64 x 118.78 um, 2.4 um from the west edge and 10 um from the south
       edge

The top has no core margin, since the partitions reach the die edges. The
partition's core margins keep its rows on the 3.78 um row grid, which starts
at the die origin, and its west edge on the 0.48 um site grid, so that the
cells' pins lie on the Metal2 and Metal4 tracks.

The 1P memory is mirrored (MX) so that its pin edge faces north onto its
logic. The west end is only 8.64 um wider than the memory, which leaves its
6 um halo on the east side and 2.4 um between the memory and the west die
edge. At mid-height the memory split the west end's logic in two halves, joined only
through the gaps of 20 and 25 um beside it, and the top's global route did not
close (run R11). With the memory in the south corner the logic above it is
one block, and the top routes globally without overflow.

Partition
~~~~~~~~~

A partition is four slices, and phy ``4q+j`` owns slice ``j`` with the
``j``-th quarter of the south and north edges. Each slice holds its phy's 2P
memory as a column at its west side, turned a quarter (R90, the same in all
four slices) so that the memory's Metal2 pin edge faces east onto the slice's
logic column. The memory obstructs Metal1 to Metal4 over its whole area, so
every north-south wire of the slice runs in the logic column and nothing
crosses a memory below Metal5.

The south band holds the rx pin registers, decoders and transmit registers.
Global placement keeps every register of a phy's recovered clock in the
south half of its slice, east of a 60 um strip along the memory's pin edge,
which stays free for the memory's read-data registers, so that the
recovered clock's tree stays south of the street.
The logic column holds the memory's write and read logic, the flop column,
the capture register and the holding FIFO. The north band holds the
inserter's output registers, the OPEN parser, the connection state machine
and the scheduler. The street crosses all four slices over the memory
columns, where no memory supply pin needs a via. The turned memory's pin
access and its supply connection were proved on one slice, with every one of
its 372 signal pins routed and no detailed route violation (run R1). The
fallback, one column of four upright memories at the partition's west side
and a wider partition, was not needed.

At the release 1.1 outline (1,496.64 x 1,315.44 um) the partition routed
globally without overflow (run R6). Routed there with its clock trees and
repair, Metal2 was 44% used and the tightest gcell 83% full, and detailed
routing ended with no violation, the turned memories' pins included (run R8),
as it did for the rebuilt partition (run R10).

.. list-table:: Pin sides
   :header-rows: 1

   * - Edge
     - Partition
     - Top
   * - south (Metal2, Metal4)
     - ``phy_*`` by slice, ``scan_in``, ``scan_out``
     - the partitions' pins
   * - north (Metal2, Metal4)
     - ``rtr_*`` by slice
     - the partitions' pins, ``opn_*`` over the west end
   * - west (Metal3)
     - ``ring_east_in``, ``ring_west_out``, ``quad_id``
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``irq``, ``ahb_*``, the top's scan chains
   * - east (Metal3)
     - ``ring_east_out``, ``ring_west_in``
     - none
   * - street (Metal5)
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, 6 um apart
     - none

A top port that is wired to a single partition pin is placed exactly over
that pin. The top's ``core_clk`` pin is on the west edge, three rows above the
street's middle, beside the root multiplexer. The top's north pins over the
west end keep 2 um clear of each TopMetal1 strap's edge. At the top the rows
reach the die edge, so the supply stacks on the edge rail stand under the
straps, and before this clearance they had shorted eight ``opn_*`` pins (run
R11).

Power grid
~~~~~~~~~~

.. list-table:: Layer use
   :header-rows: 1

   * - Layer
     - Partition
     - Top
   * - Metal1
     - supply rails
     - supply rails in the west end and channels
   * - Metal2 to Metal4
     - signals
     - signals in the west end and channels
   * - Metal5
     - signals, supply straps (1.2 um at 52.92 um pitch) along the middle of
       every fourteenth row, joined to TopMetal1 alone, none over the
       memories or in the street
     - signals, the street over the partitions, supply straps (2.0 um at
       50.4 um pitch) over the 1P memory
   * - TopMetal1
     - supply straps (2.2 um at 37.8 um pitch, 2.98 um off the first
       memory's west edge), power pins, via stacks down to the rails, to the
       Metal5 straps and to the turned memories' Metal4 supply pins
     - signals, supply straps (2.2 um at 37.8 um pitch) in the west end and
       channels
   * - TopMetal2
     - not used
     - supply straps (20 um at 60 um pitch), fed only at both ends on the
       west and east die edges, joined to the partitions' TopMetal1 pins

The partition's grid is Metal1 rails and Metal5 straps, each joined to the
TopMetal1 straps by via stacks. The Metal5 straps run along the middle of a
row, every fourteenth row from the eighth, and overlap no rail. A strap laid
over a rail of its own net and joined to it makes the grid generator stack
vias along the whole overlap, a wall 0.44 um wide on Metal2 to Metal4 that no
north-south wire can cross, and with such straps every 52.92 um the partition
did not route globally (28,869 tracks over, run R6). A strap over a rail and
not joined to it blocks the rail's via stacks to TopMetal1 instead (runs R1
and R3), because Metal1 and Metal5 both run east-west. Along the middle of a
row a strap leaves every rail its stack and Metal2 to Metal4 free beneath it.
The partition still routes globally without overflow, and its detailed route
ends without violation (run R9).

The Metal5 straps are cut at the memories' grids and halos, so each slice's
logic column has its own pieces, each crossing several TopMetal1 straps. The
street has no Metal5 supply and no supply via, since its Metal5 is the top's.
A strap that straddles the end of a memory's Metal4 supply pin gets no via
onto that pin, so the grid step derives the TopMetal1 strap offset from those
pin ends and from the row ends on the memories' pin side. It takes the offset
that keeps all of them farthest from a strap edge. The memories repeat about
every 364.20 um, 5.1 um off a whole number of half pitches (18.9 um), so no
offset clears them all by much. At this outline the offset is 2.98 um from the
first memory's west edge, and the nearest pin or row end lies 0.15 um clear of
a strap.

The grid meets the requirement of a Metal5 and TopMetal1 grid in the
partition. No rail joins the Metal5 straps, so they carry no rail current, and
the rails draw their supply through the stacks to TopMetal1. The partition's
static IR drop is given in `IR drop`_.

Test
----

Scan covers every flop in every domain. Each partition has 8 chains with
ports on its south edge (``scan_in`` and ``scan_out`` bit ``4+8q+c`` for
chain ``c`` of partition ``q``), and the top has 4 chains (bits 3:0) on the
west edge. A partition's chains hold 861 to 863 flops each, with 16 lockup
latches in all (run R10). Each chain runs as a serpentine over bands of eight
rows within one slice and one clock domain, so only the chain ends reach far.
The top orders its flops through the west end first and its fenced east
column last. The scan ports sit on the west edge, so the chain that holds the
east column crosses the strip twice, once out and once back, and no other
chain crosses it. The 45 elements of the east column (the ring turn) lie on
chain 3 and are taken in one visit. Each slice, and the west end at the top,
ends on the clock domain that the next slice begins with, so a chain passes
into the next slice without a lockup. At the top the west end's ``core_clk``
flops come last, ahead of the ring turn's ``core_clk`` flops.

.. list-table:: Top scan chains (run R23)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockups
     - Domains in order
   * - 0
     - 758
     - 2
     - hclk, hclk gated, core gated
   * - 1, 2
     - 758, 757
     - 0
     - core gated
   * - 3
     - 758
     - 1
     - core gated, core (west end, then east column)

Every stitched hop is a timed path in ``func`` as well as in ``shift``. The
scan flops' setup and hold checks on ``SCD`` carry no condition on ``SCE``,
so holding ``scan_en`` at 0 does not remove them, and a lockup's clock is the
functional clock of its launching flop. A hop from a flop is therefore a
full-cycle path at 6.666 ns, and a hop from a lockup, which opens on the
falling edge, is a half-cycle path at 3.333 ns. Only the first hop of each
chain, from ``scan_in``, is constant in ``func``. The stitch places a lockup
beside its launching flop, so its output hop must stay short. The hop into the
east column leaves a ``core_clk`` flop and is a full-cycle path of 6.9 mm.

At the top the bank gates' delay stages leave the banks' mean arrivals up to
0.07 ns apart at the fast corner, while the registers of one bank lie mostly
within 0.01 ns of each other. A hop into a register whose clock comes later
than its launching register's loses that difference from its hold slack, and
the repair after the tree pads every hold path to 0.1 ns. Once the tree is
built, the top therefore orders its chains again by the registers' early
clock arrival on placement estimates. Each run of a chain, the flops of one
domain and region between lockups, the strip and the chain ends, is taken
latest clock first. The next flop is the nearest of those within 0.005 ns of
the latest arrival left, and single flops then move wherever that shortens
the run and every hop stays within the window. A run keeps its last flop and
the net that feeds its first, so the lockups, the crossing, the scan ports and
each chain's flops stay as stitched. Every hop then enters a register clocked
at most 0.005 ns after its launching register, except a hop into a run's last
flop (5 at the top). The partition keeps the stitched order.

The floorplan check traces every chain, past the buffers and inverters that
repair puts on it, and measures each hop as the Manhattan distance between
consecutive elements, ports included. At the top it reads the chains as
ordered after the tree, and in the partition as stitched. A hop must stay within
the half perimeter of its region, 425.28 + 1,285.2 = 1,710.5 um for the top's
west end and 1,456.8 + 1,277.6 = 2,734.4 um for a partition's core. At the
top, only hops into or out of the east column are exempt from that limit.
There must be exactly two of them on one chain, and neither may leave a
lockup.

In shift every domain runs on ``scan_clk``, but through different trees. A
chain that passes from one clock domain to another therefore passes a lockup
latch, transparent while its clock is low, which gives the hold check half a
shift period.

Each synchronizer bit enters a chain as one unit, stage 0 then stage 1, at the
place where its first stage falls in the order, and chains are cut only
between units. A first stage thus drives exactly the D and scan input of its
second stage. The first stages' output nets are kept from the stitch on,
because routed hold repair had once put a buffer on a second stage's scan
input off the first stage's output, and the fill stage checks every unit again.
Each chain ends on a ``core_clk`` flop that is neither a synchronizer's first
stage nor a port driver, because the func constraints time ``scan_out`` on
``core_clk``.

.. list-table:: Partition scan chains (run R10)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockups
     - Domains in order
   * - 0
     - 862
     - 2
     - rx 0 gated, rx 1 gated, core
   * - 1, 2
     - 862
     - 0
     - core
   * - 3
     - 862
     - 2
     - core, rx 1 gated, core
   * - 4
     - 861
     - 9
     - rx 0 to 3, gated and raw, then core
   * - 5
     - 863
     - 0
     - core
   * - 6
     - 861
     - 0
     - core
   * - 7
     - 862
     - 3
     - core, rx 3 gated, rx 2 gated, core

Two checks run in four-state simulation. The scan shift check, described in
*Scan shift through the partition's chains*, shifts a random stream through
every chain of a netlist in shift mode and passes a chain only when the stream
reappears after exactly its stitched length. It also counts the lockup latches
against the stitch report. The four-state check, described in *Control
outputs from x after reset*, starts the RTL or a netlist with every register
and memory at x, releases the resets and requires every control output to be
0 or 1 for 600 core cycles.

.. list-table:: Netlist checks
   :header-rows: 1

   * - Check
     - Design
     - Result
   * - scan shift
     - ``praia_quad``, placed and routed
     - all 8 chains at their stitched lengths, 1,855 shifts, 16 lockups
       (run R10)
   * - scan shift
     - ``praia_ll`` routed, with the routed ``praia_quad``
     - all 36 chains at their stitched lengths, 1,855 shifts (*Scan shift
       through the partition's chains*, Scan shift through the top)
   * - four-state
     - RTL of ``praia_ll`` and ``praia_quad``, ``praia_quad`` placed and
       routed
     - every control output known from 4 core cycles after the release
   * - four-state
     - ``praia_ll`` routed, with the routed ``praia_quad``
     - every control output known for 600 core cycles (run R22)

The testbench exercises the RTL of the tile in the runs below.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Covers
   * - workload
     - sustained traffic on all phys, throughput and receive latency, activity
       for power
   * - restart
     - 200 random-phase stops and restarts in 50,000 cycles, lock low from
       four cycles up, short lock pulses, lost and duplicated dwords, gated
       pulse widths, resume time
   * - resets
     - each reset alone and together at its minimum length, in mid-traffic, at
       every phase, and an access in the first cycle after
   * - rates
     - 3 Gb/s phys and 3 Gb/s connections on 6 Gb/s phys
   * - open
     - address frames, simultaneous requests, responses, BREAK and STOP
       requests
   * - credits
     - credit pauses within and beyond the router's rules, backlog, events,
       both directions of a connection stalled
   * - registers
     - AHB-Lite transfers (back-to-back, after IDLE, first cycle after reset)
   * - errors
     - every error counter, a write and an increment of the same counter
   * - contract
     - a PHY that breaks its contract, forced stops, disable of a dead PHY
   * - ring
     - OPENs of all phys in one cycle and one cycle apart, with error events,
       stops, status changes and status reads, against the control ring's
       OPEN request delay
   * - corners
     - stops at the shortest lock low with the gate's reopen checked at the
       memory's write port, a CLOSE delivered just before and in the first
       cycle of a stop, error flushes while every slot is taken by requests

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the protocols at the smallest size at which requests
collide. The link model holds two phys, their far devices and the router,
with their connection, credit and event messages. It checks that a phy is in
at most one connection, that a caller is in REQUEST, that the router's credit
count equals the phy's, and that frames reach the device in order, once and
only against its own RRDY, and it checks for deadlock. The buffer model steps
the elastic buffer's pointer pipeline one clock edge at a time, with the rx
and core edges interleaved freely, through the synchronizers, the stop order,
the stop handshake and the forced stop. Each dword carries its stop epoch and
a sequence number, and the model checks that none is lost, duplicated or
stale. A model passes only with no error found in the whole state space.

.. list-table:: Models
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
     - Result
   * - link
     - 2 phys, buffer, event queue, router queue and transmit queue of 2, one
       fault a run (a device BREAK or a phy stop)
     - 21,766,555
     - 153 s
     - no error, no deadlock
   * - buffer
     - 4 entries, 3-bit Gray pointers, holding FIFO of 2, credit stall of 2
       cycles, skew of one edge, force wait of 3 core cycles
     - 68,121,866
     - 174 s
     - no error, no deadlock

Each variant below restores one arrangement that the design rejects, and
passes only if it ends in the expected counterexample.

.. list-table:: Variants
   :header-rows: 1

   * - Variant
     - Change
     - Counterexample
   * - link, RRDY in order
     - RRDY passes the data buffer instead of the event path
     - each device sends a frame and then its RRDY, which waits behind the
       EOF in its phy's buffer. Each router queue waits for the other phy's
       RRDY, and both directions deadlock (design review R4).
   * - link, BREAK ignored in IDLE
     - a BREAK received in IDLE gets no answer and no request
     - a device breaks, its phy is in IDLE and does nothing, and the router
       then calls that phy. The device never leaves its broken state and the
       caller stays in REQUEST.
   * - buffer, restart on lock
     - the gate reopens on lock alone and the rx domain resets itself as the
       gate closes
     - the core side samples a write pointer that jumps back to zero while it
       is still reading, and computes a fill of 0 - 1 = 7 (design review R2
       at model size)

The link model forced the rules for BREAK in IDLE, the discard of buffered
dwords older than a taken BREAK, the clearing of pending transmit RRDYs by an
OPEN response, and the router's own rules, all stated in *PRAIA-LL
interface*, sections Connections and OPEN bus. The model also assumes that a
BREAK or STOP request reaches the router before any later request of the same
phy. This holds because a ring node holds one request of each phy at a time
and the westbound ring keeps a partition's words in order. The delay itself
can reach 169 + q cycles for a phy of partition q (*Control ring*, OPEN
request delay), not the 16 cycles of the round robin. The buffer model
needs an entry to be freed to the write side no earlier than two rx edges
after its read is launched, which the two-flop read pointer synchronizer
gives, and the memory read to finish within one rx period.

The models leave out the following, which the testbench runs cover:

- Link model: ACK, NAK, CRC, scrambling, rates and rate-matching ALIGNs,
  buffer overflow, SAS timeouts and the core reset. A connection carries at
  most one frame each way with one data dword and one RRDY, the OPEN address
  frame has one address dword, and the router pauses credit at most once a
  connection. Pending events are delivered before any buffered dword, which
  assumes that the event path is never slower than the data path.
- Buffer model: the set point, idle drop and backlog flag (the read side
  reads whenever the fill is above zero), a lock pulse during the restart
  handshake, and overflow within the credit rules. At its size a full-rate
  writer overflows with or without a stall, so it checks only that an
  overflow never corrupts delivery. A stop by the RUN bit or a software
  restart takes the same path as a lock loss.

Budgets
-------

Figures marked *estimate* rest on the kit's abstract views of the memories
(Liberty timing and LEF), not on their netlist or layout. Timing figures are
at the slow corner (1.08 V, 125 C) unless stated. A measured figure names the
run record that gives it:

.. list-table:: Run records
   :header-rows: 1

   * - Run
     - Title
   * - R1
     - *R1: turned elastic-buffer memory in one slice*
   * - R2
     - *R2: first synthesis of both levels*
   * - R3
     - *R3: first placement of the partition and the top, and HOLD_DEPTH*
   * - R4
     - *R4: placed timing and worst paths*
   * - R5
     - *R5: checks that stop the flow before placement*
   * - R6
     - *R6: outline by the utilization rule, and global route of the
       partition*
   * - R7
     - *R7: placed timing with the planned clock latency, and the top's street
       repeaters*
   * - R8
     - *R8: clock trees, repair and route of the partition*
   * - R9
     - *R9: Metal5 straps in the partition grid*
   * - R10
     - *R10: sign-off findings on the routed partition*
   * - R11
     - *R11: the top's core clock trunk, route and GDS*

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area after scan insertion, before the clock
tree and repair, plus the macro area, over the core area. The goal is 53% in
a partition (window 51 to 55%). At the top it is 54% of the west end alone
(window 52 to 56%), because the channels and the east column hold only
repeaters. The areas are those of the scan-swapped layouts of the release 2.0
freeze, with each master's size from its LEF, and ``scripts/outline.py``
derives the outline from them as in the table below.

.. list-table:: Partition and die outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - partition cells
     - after scan insertion
     - 601,201 um2
   * - partition memories
     - 4 x 702.83 x 136.97 um
     - 385,067 um2
   * - partition core at 53%
     - (601,201 + 385,067) / 0.53
     - 1.861 mm2
   * - height
     - the row count whose die comes nearest 5 : 1, with a partition core
       7.56 um less than the die height, in whole rows of 3.78 um
     - core 338 rows, 1,277.64 um, outline 1,285.20 um
   * - partition width
     - 1.861 mm2 / 1,277.64 um, in whole sites of 0.48 um
     - core 1,456.80 um, outline 1,467.36 um
   * - top cells and memory
     - 245,443 + 416.64 x 118.78 um
     - 294,931 um2
   * - west end at 54%
     - 294,931 um2 / 0.54 / 1,285.20 um, in whole sites
     - 425.28 um
   * - die
     - 425.28 + 4 x 1,467.36 + 4 x 29.76
     - 6,413.76 um, 4.99 : 1
   * - partition utilization
     - (601,201 + 385,067) / (1,456.80 x 1,277.64 um)
     - 53.0%
   * - west end utilization
     - (245,443 + 49,488) / (425.28 x 1,285.20 um)
     - 54.0%

The floorplan check takes its areas from the LEF as well, and reads the same
53.0% and 54.0%. The outline is fixed at the release 2.0 freeze (see `RTL
freeze`_). The release 1.1 outline of 1,496.64 x 1,315.44 um (die 6,574.08 x
1,315.44 um) was derived in the same way from the ungated RTL (run R6), whose
partition needed 645,135 um2 of cells after scan insertion.

In the slice the turned memory, its 10 um gap from the slice's west edge and
its halo take about 153 um, which leaves a logic column of about 211 um. That
is 2 x 211 / 0.48 = 879 tracks on Metal2 and Metal4 for about 170
north-south wires a slice.

Pin pitch
~~~~~~~~~

.. list-table:: Pins on the long edges
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Pitch
   * - partition south
     - 4 x 76 (phy) + 16 (scan) = 320
     - 1,467 um
     - 4.50 um within a slice
   * - partition north
     - 4 x 75 (router links) = 300
     - 1,467 um
     - 4.80 um within a slice
   * - west end north
     - 105 (OPEN bus)
     - 425 um
     - 4.0 um on average
   * - tile south
     - 1,280, and 8 more if the top's chains were moved there
     - 6,414 um
     - 5.0 um on average
   * - tile north
     - 1,305
     - 6,414 um
     - 4.9 um on average

A phy has 38 receive pins (32 data, 4 K, clock, lock) and 38 transmit pins
(32 data, 4 K, valid, enable) on the south edge, and 38 receive pins and 37
transmit pins on the north edge. Each phy's pins are spread evenly over its
slice's quarter of the edge, 2 um in from its ends, one pin to a slot in name
order, alternating between Metal2 and Metal4. A slot is (364.20 - 4) / 80 =
4.50 um on the south edge and (364.20 - 4) / 75 = 4.80 um on the north edge,
with each pin on the 0.48 um track nearest its slot's centre. The west edge
carries 102 pins on Metal3 over 1,285 um. On the west end's north edge the
clearance beside the TopMetal1 straps (see `Partition`_) takes 6.2 um of every
18.9 um, which leaves about 286 um for the 105 pins, about 2.7 um a pin.

Memory timing
~~~~~~~~~~~~~

.. list-table:: 2P memory at the slow corner (estimate)
   :header-rows: 1

   * - Figure
     - Value
   * - clock to output, over the model's whole table
     - 5.15 to 5.57 ns
   * - clock to output, clock slew up to 0.2 ns, load up to 34 fF
     - at most 5.40 ns
   * - setup of MEN, WEN, REN, slews up to 0.2 ns
     - at most 0.62 ns (0.97 ns over the whole table)
   * - setup of ADDR, DIN, BM
     - negative, at most -0.43 ns at slews up to 0.2 ns
   * - hold of ADDR, DIN, BM, slews up to 0.2 ns
     - at most 1.09 ns (1.38 ns over the whole table)
   * - hold of MEN, WEN, REN, slews up to 0.2 ns
     - at most 0.57 ns
   * - minimum clock pulse
     - 0.40 ns

The read leaves 6.666 - 0.200 = 6.466 ns after uncertainty. With 5.40 ns of
clock to output, 1.07 ns is left for the wire and the capture register's
setup (about 0.3 ns), and 0.90 ns at the worst table entry. The capture
register is therefore placed within 100 um of the memory's output pins, with
no logic before it and a clock no earlier than the memory's. The 1P error
memory has the same or smaller input figures and a clock to output 0.13 ns
shorter.

The memory's hold of up to 1.09 ns at the slow corner exceeds the clock to
output of the flops that drive it (about 0.45 ns), so hold repair after the
clock tree adds delay on the write data and addresses of every memory port.
The gated clock's shortest pulse, 45% of 6.666 ns or 3.0 ns, is well above
the 0.40 ns minimum pulse.

Rate-matching loop budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the read pointer and the synchronized write pointer
registers to port B's address and enables and back to the read pointer. Of
6.466 ns, the pointer register's clock to output takes about 0.45 ns and the
setup of MEN and REN at most 0.62 ns, which leaves 5.40 ns. The Gray
comparison, the holding FIFO's room and the next-pointer selection get 4.5
ns, and 0.9 ns is kept for wire and for skew between the pointer registers
and the memory's clock pin (estimate). The address itself has a negative
setup and is not the limit. The level's Gray-to-binary conversion and
subtraction end in a register of their own and are not part of the loop. No
path of the loop is among the partition's worst at placement (see `Placed
timing`_).

Port budgets
~~~~~~~~~~~~

The router and the PHYs see ``core_clk`` 4.0 ns after this block's pin, so
their delays are moved by 4.0 ns to refer to the pin. Every input is driven
by sg13g2_buf_2 and every output drives 20 fF. Let ``L`` be the core clock's
insertion at the port register (4.0 +/- 0.5 ns at the slow corner). The
minimum delays, and the hold at the core outputs that they leave open at the
typical and fast corners, are given in *PRAIA-LL timing constraints*, Port
budgets.

.. list-table:: Core-clock port budgets, setup
   :header-rows: 1

   * - Ports
     - At the far device
     - At the pin
     - Slack
     - Slack at L = 4.0 ns
   * - ``rtr_*`` and ``opn_*`` inputs
     - 3.3 ns output delay
     - input 7.3 ns
     - 6.666 - 0.200 - 7.3 + L - setup - path = L - 0.83 ns - setup - path
     - 3.17 ns - setup - path
   * - ``rtr_*`` and ``opn_*`` outputs
     - 3.3 ns setup
     - output -0.7 ns
     - 6.666 - 0.200 + 0.7 - L - clock to output - path = 7.17 ns - L -
       clock to output - path
     - 3.17 ns - clock to output - path
   * - ``phy_tx_*``, ``phy_enable``
     - 2.7 ns setup
     - output -1.3 ns
     - 7.77 ns - L - clock to output - path
     - 3.77 ns - clock to output - path

At ``L`` = 4.0 ns the input and output setup slack are equal. At either end
of the +/- 0.5 ns window one side keeps 2.67 ns less its register and path,
which is the margin that the clock tree's tolerance spends.

The AHB-Lite port has 5.0 ns on each side of hclk (10 ns, 0.3 ns
uncertainty). Output slack is 10 - 0.3 - 5.0 - ``L_h`` - clock to output -
path = 4.7 ns - ``L_h`` - clock to output - path. With the hclk tree confined
to the west end, an insertion ``L_h`` of about 1.5 ns leaves about 2.7 ns for
the decode behind ``ahb_hreadyout`` and ``ahb_hresp``.

Placed timing
~~~~~~~~~~~~~

Timing after detailed placement is taken at ``HOLD_DEPTH`` = 4 with ideal
clocks, the setup uncertainty of 0.200 ns, the 5% derates of the constraints
and wires estimated from the placement. Until the core tree is built, the
top's registers are timed with the tree's planned insertion of 4.0 ns on
their clock pins. It is set on the pins and not on the clock, because the
input delays still count from the edge at the pin. The partition's budgets
count from the registers' mean arrival and need no such latency. The target
at placement is a worst slack of -0.33 ns or better.

.. list-table:: Placed setup timing (run R7)
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Worst hold, ideal (ns)
     - Worst endpoints
   * - ``praia_quad``
     - +0.441
     - 0
     - -0.54
     - ring inputs into ``u_ring_node``, 9 to 11 cells deep
   * - ``praia_ll``
     - -0.365
     - -2.69
     - -0.18
     - ``praia_open_arbiter`` into ``opn_req_addr`` and ``opn_req_tag``, 25
       cells deep

The partition meets the target. Its deepest path selects one of the ring
node's error pre-counters by ``error_ptr`` into the westbound offer word, 28
cells deep, with +0.335 ns at ``HOLD_DEPTH`` = 8 (run R4), and it is the
first to watch as wires grow. The top's ports meet with room at the planned
insertion: the OPEN responses at +2.27 ns and the OPEN requests at +2.09 ns.

At that placement ten register paths of ``praia_open_arbiter`` missed the
target, because they found the first pending phy after ``last`` and selected
its entry in 16:1 multiplexers in one cycle. The arbiter now decides its round
robin a cycle ahead as a one-hot grant and selects the table with AND-OR
logic, one cycle more on the OPEN bus. The routed top's register paths have
+0.615 ns of setup (run R11).

Hold at ideal clocks misses at the memories' ``A_DIN`` and ``B_ADDR`` pins in
the partition and at the ``opn_req_*`` outputs of the top, which hold repair
after the clock tree mends (see `Hold repair`_).

Hold repair
~~~~~~~~~~~

Hold is repaired at the slow and fast corners after the clock tree, on
placement estimates, to a margin of 0.1 ns. The routed wires are faster than
the estimates, so the routed layout is repaired once more on wires extracted
with the kit's rules, to 0.05 ns, and the changed nets are routed again (see
*PRAIA-LL timing constraints*, Repair margins and transition limit). Before
repair the partition's worst hold is the memories' input hold (``A_DIN``,
``A_ADDR``, ``B_ADDR``) at the slow corner, and the rx pin registers and ring
outputs at the fast corner. In run R8, with the routed repair at 0.1 ns, it
added 427 hold buffers and routed 748 nets again.

.. list-table:: Partition hold and setup through the flow (run R8)
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - after the tree, before repair
     - +0.230
     - -1.110
     - -0.330
   * - after repair, placement estimates
     - +0.672
     - +0.139
     - +0.100
   * - detailed routes, extracted
     - +0.694
     - -0.051
     - +0.004
   * - after the routed repair
     - +0.694
     - +0.303
     - +0.111

Sign-off
~~~~~~~~

Both levels are judged by the sign-off command's whole run on their routed
and filled layouts, the partition first. The top is timed on the
partitions' Liberty views, each written on its own corner's extraction in a
session of its own. ``make signoff`` runs both whole runs and then the
project's own checks (floorplan, scan shift of both routed levels, the
four-state reset checks, the reset-path check of both levels, the register
bench's late alive cases, the test-mode reset bench and four-state check at
RTL and on the routed tile, flat timing, the tile clock targets, the gated
pulse and the comparison of the tile's Liberty with flat timing). The
figures and verdicts of release 2.4 are in *R34: release 2.4 run*, and those
of earlier releases in their run records.

The top's ``port_buffers`` and ``parasitics`` items fail because its ports
lie on partition pins. The partitions reach both long die edges, so each such
port sits on the pin itself and no cell or wire of the top can stand between.
Each partition buffers its own ports next to its pins, which the partition's
own electrical check passes. The floorplan check tests that every such port
lies over its partition pin, and flat timing annotates those nets from the
partitions' extraction. Both items stay open on the pending list as faults of
the command.

Receive input hold
~~~~~~~~~~~~~~~~~~

``phy_rx_data`` and ``phy_rx_k`` arrive 0.4 to 2.7 ns after ``rx_clk_N`` at
its pin. With an rx insertion ``L_rx`` at the pin register, hold needs
0.4 + path >= ``L_rx`` + hold + 0.05 ns at the fast corner, so each input needs
about ``L_rx`` (fast) - 0.35 ns of delay before its register. Setup leaves
6.466 - 2.7 + ``L_rx`` - setup - path = 3.77 ns + ``L_rx`` - setup - path at
the slow corner. Because the slow corner is about 2.3 times slower than the
fast one, an rx insertion of 2.7 ns at slow (about 1.2 ns at fast) needs
about 0.85 ns of input delay at fast, about 2 ns at slow, which the setup
window of about 6 ns holds. As built the rx trees reach their registers in
1.34 to 1.77 ns at the slow corner (run R8), and the routed hold repair meets
hold at the rx pin registers.

Buffer depth
~~~~~~~~~~~~

A buffer holds 256 dwords in its memory and ``HOLD_DEPTH`` = 4 in its
holding FIFO, 260 in all. While ``rtr_rx_backlog`` is high the router may
withhold credit for at most 200 cycles in total, counted from the start of
the pause that raised it, and the level was at most 8 above the set point
when that pause started. At the highest set point the level therefore stays
at or below 12 + 8 + 200 + 1 = 221 dwords, 39 short of the buffer. The last
dword covers a recovered clock 100 ppm fast. Without the total limit and the
idle drop, two 200-cycle pauses 1,000 cycles apart would need 4 + 200 + 200
= 404 entries, because the backlog drains only through deleted ALIGN and
NOTIFY, about one dword in 2,048.

IR drop
~~~~~~~

The limit of 3% per rail is shared between the levels, since their drops add
along the path from the die edge to a cell. A partition gets 2.0% from its
TopMetal1 pins to its rails. The top gets 1.0% from the TopMetal2 straps,
which are fed only at the west and east die edges, to the partition pins. The
longest strap run is to the middle of the die, about 3,200 um. The top's
TopMetal2 straps, 21 for VDD and 22 for VSS on the 1,285.20 um die, are fed
at both ends on the two die edges (42 and 44 feeds). On the release 2.0
outline the routed partition's static drop is 0.084% on VDD and 0.080% on VSS,
and the top's 0.586% and 0.495% (run R22). At the release 1.1 outline, with
more power in the registers, the partition read 0.122% and 0.083% and the top
0.792% and 0.696% (run R15).

Placed cells and HOLD_DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's cell budget is 88,000 cells as placed, after scan insertion and
placement repair, without fill, decap and tap cells. The estimate at
synthesis was 19,000 cells a partition and 12,000 at the top, 88,000 in all,
and placement was expected to add about 6,100. Cells are
counted at the first synthesis and at the first placement, and
``HOLD_DEPTH`` is then set once, in 4 to 12, to the value that brings the
placed count nearest the budget.

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Synthesized, ``HOLD_DEPTH`` 8 (R2)
     - Placed, ``HOLD_DEPTH`` 8 (R3)
     - Synthesized, ``HOLD_DEPTH`` 4 (R3)
     - Placed, ``HOLD_DEPTH`` 4 (R3)
     - Estimate
   * - ``praia_quad``
     - 32,644
     - 37,790
     - 29,989
     - 34,856
     - 19,000
   * - ``praia_ll`` (own cells)
     - 13,458
     - 15,406
     - 13,458
     - 15,406
     - 12,000
   * - tile
     - 144,034
     - 166,566
     - 133,414
     - 154,830
     - 88,000

One step of ``HOLD_DEPTH`` is (37,790 - 34,856) / 4 = 734 placed cells a
partition, 2,934 for the tile, of which 528 a partition are flops (16 x 33).
Every depth from 4 to 12 leaves the tile far above 88,000, so the nearest is
the smallest, and ``HOLD_DEPTH`` is 4. The tile is then 66,830 cells (76%)
over its budget. A depth of 4 still covers the credit round trip of four
cycles (see `Receive path`_) and the 221 dwords of `Buffer depth`_.

The excess lies mainly in the logic. The partition's flops (7,315 at
``HOLD_DEPTH`` = 8) are 13% over the 6,500 of the estimate, but its other
cells (25,329) are twice the 12,500 estimated. Placement adds 5,146 cells to
the partition (16%) and 1,948 to the top (14%). Of these, about 1,000 a
partition are tie cells, one for each constant memory pin (byte masks, BIST
inputs and unused port inputs). This is open.

RTL freeze
==========

The RTL is frozen at the commit that declares it in this section. From then
on every RTL change needs a reason from a report, a review or a failing test,
and coverage runs with every landing.

Release 1.1 froze the RTL at commit c536382. Release 2.0 freezes it at commit
963f6b3, with the RTL and bench files as they are at that commit, and the
rule above holds for every RTL change after it. The testbench and the
reference model are those of release 1.1, unchanged. The RTL differs from
release 1.1 in three ways:

- Wide register banks with a load enable are clocked through their own
  ``praia_clock_gate`` (sg13g2_slgcp_1, test enable ``scan_en``) in place of
  an enable multiplexer at every flop. A partition holds 216 such gates in its
  phys and 64 in its ring node, one for each error pre-counter. The top holds
  83, on the open arbiter's request table and request pins, the restart
  sequencer's stop counts and its RUN, RATE and IRQ_ENABLE registers, the
  error counters' increment queue, access and last-write registers, and the
  AHB registers on both clocks. SETPOINT and the arbiter's round-robin
  pointer, whose reset values are not zero, stay on the ungated core clock.
  The gates are timed as described in *PRAIA-LL timing constraints*, section
  Bank clock gates, and their behaviour in a reset and a stop is given in
  *PRAIA-LL resets, stop and restart*, section Gated register banks.
- Each error pre-counter of the ring node is sized from the shortest repeat
  of its kind, 5 to 11 bits and 632 flops a partition in place of 64 ten-bit
  counters, and ERROR carries an 11-bit amount (*Control ring*, Error bound).
  The counters of the ten kinds that can occur in every cycle no longer wrap
  in the first sweep after reset.
- The restart sequencer's 16 stop-count adders are one adder behind a 16:1
  selection by phy, since at most one STATUS message arrives in a cycle.

One RTL change followed the freeze, at commit 50d1f49, for a failing test.
The sign-off command's netlist runs of the top from a random start failed in
every run on a receive event that no phy had received: a gated event pointer
held its random start value, because a reset held low from time zero gives
the flop no reset edge and its gate gave it no clock edge. Every bank gate
whose registers have a reset now takes ``scan_en`` or the inverted reset of
its registers' domain at its test enable, so it stays open while that reset
is asserted. Gates of registers without a reset (the data rows and the AHB
transfer registers) keep ``scan_en`` alone, since their registers would load
while the reset is held.

.. list-table:: Frozen designs
   :header-rows: 1

   * - Figure
     - Level
     - Release 1.1 (c536382)
     - Release 2.0 (963f6b3)
   * - ``HOLD_DEPTH``
     - tile
     - 4
     - 4
   * - synthesized cells
     - ``praia_quad``
     - 30,624
     - 22,397
   * - synthesized cells
     - ``praia_ll`` (own cells)
     - 13,446
     - 8,544
   * - synthesized cells
     - tile
     - 135,942
     - 98,132
   * - placed cells (after scan insertion and placement repair)
     - ``praia_quad``
     - 34,834
     - 26,535
   * - placed cells (after scan insertion and placement repair)
     - ``praia_ll`` (own cells)
     - 15,272
     - 10,230
   * - placed cells (after scan insertion and placement repair)
     - tile
     - 154,608
     - 116,370
   * - utilization by the rule of `Utilization and outline`_
     - ``praia_quad``
     - 53.7%
     - 53.0%
   * - utilization by the rule of `Utilization and outline`_
     - ``praia_ll``, west end
     - 54.5%
     - 54.0%
   * - outline
     - ``praia_quad``
     - 1,496.64 x 1,315.44 um
     - 1,467.36 x 1,285.20 um
   * - outline
     - ``praia_ll``
     - west end 468.48 um wide, die 6,574.08 x 1,315.44 um, 5.00 : 1
     - west end 425.28 um wide, die 6,413.76 x 1,285.20 um, 4.99 : 1

The cell counts are those of the flow's count at synthesis and after
detailed placement of each frozen RTL, for release 2.0 on a build of commit
963f6b3 with the flow of that commit (shared tie cells and placement without
its own rebuffering, *R16: shared tie cells and placement's buffers*). The
release 1.1 placed counts predate that flow. At release 1.1 the bench runs
covered 99.7% of the RTL's lines and 98.8% of its branches (*R15: release 1.1
run of both levels*). At release 2.0 they cover 99.8% and 99.1% of the
partition's, and 99.7% and 99.1% of the top's with the register bench, whose
branches the testbench alone covers to 98.9% (*R22: clean release 2.0
run*).

Cells by unit
=============

The placed cells of each level are counted by unit from the placed layout
with ``scripts/unit_count.py``. The figures below are those of run R19, the
layouts of the release 2.0 freeze at commit 963f6b3, beside those of release
1.1 (run R15, commit 2d564d7), both counted as in the run record *Placed
cells by unit*. The netlist is flat, so a gate is counted in the unit whose
registers or memory inputs it feeds. A bank clock gate is counted in the unit
of its bank. Cells that placement adds are counted apart by their names, and
tie cells in the unit of the pin that they hold.

The release 2.0 layouts hold 26,535 cells in a partition and 10,230 at the
top, 116,370 for the tile, against 36,284, 15,228 and 160,364 in release 1.1.

Phy units
---------

One phy's share is a quarter of the partition's count, since the four phys
differ by at most 20 cells in a unit. Other cells are logic, buffers and
inverters, and clock cells, and they include the unit's bank gates.

.. list-table:: Placed cells of one phy against its function
   :header-rows: 1

   * - Unit
     - Flops
     - Registers that the function holds
     - Bank gates
     - Other cells, release 1.1
     - Other cells, release 2.0
   * - rx clock control
     - 38
     - synchronizers 14, stop state and settle count 5, forced-stop timer 6,
       handshake and control flags 13
     - 0
     - 111
     - 115
   * - rx decoder
     - 166
     - decode stage 44 and write stage 35 of the receive latency, CRC 32,
       last dword held for the CRC 32, scrambler 16, state 7
     - 3
     - 684
     - 573
   * - elastic buffer
     - 438
     - primitive flag column 256, write pointer and Gray copy 18, pointer
       synchronizers 36, read pointer in the rx domain 9, event FIFO 16 with
       pointers 20 and synchronizers 16, error counts across the domains 60,
       outputs 7
     - 30
     - 1,217
     - 634
   * - align inserter
     - 258
     - holding FIFO 4 x 33 with indices and count 140, capture register 34,
       read pointer and Gray copy 20, router output 35, level and backlog 10,
       BREAK balance 10, credits 5, flags 4
     - 5
     - 976
     - 673
   * - open parser
     - 107
     - address 64, tag 16, rate, protocol and frame fields 16, word count 3,
       flags 8
     - 4
     - 249
     - 58
   * - connection FSM
     - 28
     - state, request and send registers 28
     - 1
     - 78
     - 61
   * - tx scheduler
     - 387
     - transmit queue 8 x 33 with pointers 272, event counts 24, credits owed
       4, scrambler 16, ALIGN timer 11, pending primitive 17, PHY output
       register 37, flags 6
     - 11
     - 1,296
     - 689
   * - phy wrapper
     - 86
     - PHY pin registers 37, router transmit input register 34, event lines
       12, BREAK delay 2, credit 1
     - 0
     - 2
     - 3
   * - phy
     - 1,508
     -
     - 54
     - 4,613
     - 2,806

Every register counted is one that the unit's function holds, so no phy unit
has a flop to spare. In release 1.1 each of these registers that loads on an
enable had its own hold multiplexer, and a buffered enable reached each bank.
Of a phy's 1,508 flops, 979 are now clocked through its 54 bank gates, 22 on
the core clock and 32 on the recovered clock behind the rx gate. The open
parser fell to a quarter of its cells, because its captured fields are
nearly all of its logic, and the elastic buffer, align inserter and tx
scheduler to between half and 70% of theirs. The rx clock control's two clock
cells are its rx multiplexer and rx gate.

The flag column is the elastic buffer's 33rd bit, which the kit's 2P
memories (8, 16 and 32 bits wide) cannot hold. A 2P 256 x 8 memory of
38,147 um2 would be larger than the column and its selection (about
25,000 um2 in release 1.1, less with the column's 16 gates).

Partition and top units
-----------------------

.. list-table:: Placed cells of the partition's and the top's own units
   :header-rows: 1

   * - Unit
     - Flops
     - Registers that the function holds
     - Bank gates
     - Other cells, release 1.1
     - Other cells, release 2.0
   * - ring node
     - 853
     - error pre-counters 632, ring registers 2 x 43, offer register 41,
       phy controls 28, OPEN responses 24, status bookkeeping 22, request
       and sweep state 20
     - 64
     - 3,503
     - 3,543
   * - reset synchronizer (partition)
     - 2
     - synchronizer 2
     - 0
     - 2
     - 2
   * - AHB registers
     - 187
     - hclk side address, data and transfer registers 98, synchronizers 10,
       core side request and read data 79
     - 5
     - 410
     - 158
   * - error counters
     - 361
     - increment queue 8 x 19 with pointers 162, read, capture and
       last-write stages 115, AHB access 42, clear 9, read data 33
     - 10
     - 914
     - 468
   * - open arbiter
     - 1,627
     - request table 16 x 88 = 1,408, STOP and BREAK kinds 32, pending 32,
       grants 34, round robin 16, OPEN bus outputs 95, responses 10
     - 49
     - 4,722
     - 1,434
   * - restart sequencer
     - 683
     - STOP_COUNT 16 x 32 = 512, per-phy controls and status 8 x 16 = 128,
       read data 32, set point 4, start and interrupt state 7
     - 19
     - 2,873
     - 2,601
   * - ring head
     - 126
     - ring registers 84, read data 32, read and start state 10
     - 0
     - 162
     - 203
   * - ring turn
     - 43
     - turn register 43
     - 0
     - 0
     - 0
   * - reset synchronizers (top)
     - 4
     - two synchronizers 4
     - 0
     - 2
     - 2

The ring node's flops are its function as the control ring specifies it. Three
quarters of them are the 64 error pre-counters, one for every ``err_event``
bit of its four phys. A partition may send one ERROR message in 9 cycles. A
later sweep of 64 non-zero counters takes up to 901 cycles with status reads,
and the first one after reset can end 1,254 cycles after it, because the
second START may wait behind OPEN responses (*Control ring*, Error bound).
Every counter must hold the events of its kind in that window, so each is
sized from the shortest repeat of its kind: 11 bits for the ten kinds that can
occur in every cycle, 10 for CRC and frame errors, 8 for OPEN requests and
rejects, 7 for lock loss and 5 for forced stops. That is 158 flops a phy and
632 a partition, 8 fewer than the 64 ten-bit counters of release 1.1. Each
counter needs its own incrementer because every counter can count in the same
cycle, and each is clocked through its own clock gate only in a cycle with
its event or its flush, 64 gates a partition.

The open arbiter holds a full OPEN request for each of the 16 phys, because a
phy's request leaves the phy once its REQUEST word is on the ring. Its request
table is written through bank gates, so the 1,676 buffers and inverters that
drove the table's write enables in release 1.1 are down to 104. The error
counters hold 10 flops more than in release 1.1, because ERROR carries an
11-bit amount. The restart sequencer has one stop-count adder behind a 16:1
selection by phy, where release 1.1 had one for each STOP_COUNT row.
SETPOINT and the round-robin pointer reset to values other than zero and stay
on the ungated clock.

Placement additions
-------------------

.. list-table:: Cells that the flow adds at placement
   :header-rows: 1

   * - Cells
     - ``praia_quad``, release 1.1
     - ``praia_quad``, release 2.0
     - ``praia_ll``, release 1.1
     - ``praia_ll``, release 2.0
   * - tie cells of the units (on memory pins)
     - 1,021 (1,016)
     - 806 (316)
     - 118 (110)
     - 66 (42)
   * - repair buffers
     - 5,594
     - 2,228
     - 2,770
     - 1,588
   * - scan enable tree
     - (in repair buffers)
     - 1,024
     - (in repair buffers)
     - 438
   * - port buffers
     - 791
     - 793
     - 205
     - 205
   * - scan lock-up latches and their ties
     - 32
     - 28
     - 2
     - 7
   * - street repeaters
     -
     -
     - 27
     - 27
   * - all
     - 7,438
     - 4,879
     - 3,122
     - 2,331

Synthesis's buffers are now removed before placement, and placement no
longer keeps its own rebuffering, so repair buffers for the fanout and slew
limits and the scan stitch's enable tree take their place (*R16: shared tie
cells and placement's buffers*). Ties are shared by up to eight loads,
memory pins only with each other and within 12 um. Placement adds 18% of the
partition's placed cells and 23% of the top's, against about 20% at both
levels in release 1.1.

Corrected planned size
----------------------

The planned size is corrected to the placed count of the release 2.0 freeze
(run R19). The estimate's flops were near the mark. Its logic was 12,500
cells a partition, and the units' other cells are now 14,769, 18% over it,
where release 1.1 was 76% over. Placement's own cells come to 21,847 for the
tile against an allowance of 6,100, mostly repair buffers for the fanout and
slew limits, the scan enable trees and the port buffers.

.. list-table:: Planned placed cells
   :header-rows: 1

   * - Part
     - Plan
     - Release 1.1
     - Release 2.0
   * - flops and latches of the units, partition
     - 6,500
     - 6,895
     - 6,887
   * - other cells of the units, partition
     - 12,500
     - 21,951
     - 14,769
   * - cells added at placement, partition
     - 6,100 for the tile
     - 7,438
     - 4,879
   * - partition
     - 19,000
     - 36,284
     - 26,535
   * - top, own cells
     - 12,000
     - 15,228
     - 10,230
   * - tile
     - 88,000
     - 160,364
     - 116,370

The tile is 28,370 placed cells (32%) over the plan. With the clock trees,
hold buffers and antenna diodes of the routed layout it holds 4 x 30,376 +
11,916 = 133,420 cells at ``13_eco``, against 172,444 in release 1.1.

Area to recover after release
-----------------------------

Release 1.1 listed five places where the design was larger than its
function needs. All five were taken in release 2.0, and the shared
stop-count adder gave nothing net.
The before and after figures are placed cells at ``6_detail_place``, from
the build that made each change (runs R16 and R18) and from the freeze
(run R19).

.. list-table:: Items of release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1 estimate (partition, top, tile)
     - Outcome
     - Before
     - After
   * - tie cells
     - 1,030, 108, 4,228
     - taken: one tie holds up to eight loads within 40 um, and memory pins
       share only among themselves within 12 um, since a 40 um Metal2 wire
       along a memory's pin row broke the antenna rule (R16, R19)
     - 1,041 and 121 ties, 4,285 for the tile
     - 815 and 69 ties, 3,329 for the tile
   * - enable multiplexers
     - up to 4,277, 2,095, 19,203
     - taken: 216 bank gates in a partition's phys and 83 at the top clock
       the wide banks (R18)
     - 36,284 and 15,270 cells
     - 27,638 and 10,711 cells on the branch builds
   * - stop-count adders in the restart sequencer
     - 0, about 500, about 500
     - taken, nothing net: one adder behind a 16:1 selection by phy, but
       placement rebuffered the selection's decoded lines (R18)
     - 3,556 cells and 455 repair buffers, 4,011 in all
     - 3,219 cells and 803 repair buffers, 4,022 in all
   * - repair buffers
     - not estimated
     - taken: placement no longer keeps its own rebuffering, and synthesis's
       buffers are removed before it (R16)
     - 5,594 and 2,770
     - 2,228 and 1,588, with 1,024 and 438 in the scan enable tree (R19)
   * - error pre-counters in the ring node
     - not estimated
     - taken: each sized from its kind's shortest repeat, 5 to 11 bits, and
       clocked through its own gate (R18)
     - 861 flops, 4,364 cells
     - 853 flops, 4,335 cells on the branch build, 4,396 at R19

The tie cells saved far less than the estimate, because synthesis's
buffers behind its two ties are now removed, and the reset pins of flops
without a reset then need tie-high cells near them. The enable multiplexers
gave more than their estimate, since the buffers that drove the enables went
with them as well. The ring node at R19 holds its 64 gates and 428 buffers
and inverters, against 379 in release 1.1, and so 32 cells more than in
release 1.1.

Some enabled registers were tried on a gate and left on their multiplexers:

.. list-table:: Not taken
   :header-rows: 1

   * - Registers
     - Figure
     - Reason
   * - ``error_count_core`` of the elastic buffer
     - one cell more a phy with a gate
     - no saving
   * - transmit queue pointers
     - 3 cells fewer a phy with a gate
     - too small a saving for a gate
   * - ``content_count`` of the open parser
     - 3 flops
     - too small a bank
   * - SETPOINT and the round-robin pointer ``last``
     - ungated
     - their reset values are not zero, and in the bench's two-state
       simulation the reset makes no edge, so a gated register never took
       its reset value (SETPOINT read 0 and five runs failed)
   * - clear sweep, ``stop_kind``, ``running`` and ``lock`` at the top
     - no cell saved, or two flops a gate
     - too small a saving for a gate

Two items were open. The first was at the top, where setup repair after the
tree removed 546 buffers and inserted 920 for one scan path from a lock-up
latch in the west end to the ring turn's reset synchronizer in the east
column (run R19). Run R23 closed it by chain order (see `Test`_). The top's
repair buffers fell from 2,003 to 1,676 in the final layout. The restart sequencer's selection by phy keeps 803 repair
buffers on its decoded lines. The tile's excess of 28,370 placed cells over
the plan now lies mostly in the units' function, and in the placement cells
that the plan did not count.
