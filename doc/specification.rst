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
the timing constraints in *PRAIA-LL constraints*.

The tile has about 88,000 cells as placed and 17 memories. It is hardened as a
top ``praia_ll`` holding four identical partitions ``praia_quad``. The
partition is hardened once and placed four times in the same orientation.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Memories
   * - top
     - ``praia_ll``
     - 1
     - 12,000 of its own
     - one RM_IHPSG13_1P_256x32_c2_bm_bist (error counters)
   * - partition
     - ``praia_quad``
     - 4, partition ``q`` holding phys ``4q`` to ``4q+3``
     - 19,000
     - four RM_IHPSG13_2P_256x32_c2_bm_bist (one elastic buffer a phy)

The only sizing parameter is ``HOLD_DEPTH``, the depth of each phy's holding
FIFO, from 4 to 12. It is set once for the whole tile (see `Placed cells and
HOLD_DEPTH`_) and never overridden per instance. A partition learns its index
from tie cells on its ``quad_id`` pins.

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
       check, error events, event primitives
   * - ``praia_elastic_buffer``
     - phy
     - rx write, core read
     - 2P memory and a 256 x 1 flop column for the primitive flag, deletion of
       ALIGN and NOTIFY, 9-bit Gray write pointer, overflow detection, event
       FIFO with Gray pointers
   * - ``praia_align_inserter``
     - phy
     - core
     - level, read decision and read pointer, capture register, holding FIFO
       of ``HOLD_DEPTH`` x 33 flops, idle drop, receive credit count, backlog
       flag, one dword a cycle to the router
   * - ``praia_open_parser``
     - phy
     - core
     - OPEN address frame capture and field extraction
   * - ``praia_conn_fsm``
     - phy
     - core
     - connection state machine, OPEN request and response, CLOSE, DONE and
       BREAK, STOP request on a phy stop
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
     - read-modify-write of the 16 x 16 error counters in the 1P memory
   * - ``praia_open_arbiter``
     - top
     - core
     - OPEN request table and round-robin arbiter toward the router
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

.. list-table:: Receive latency at 6 Gb/s, set point 4, credit available
   :header-rows: 1

   * - Stage
     - Core cycles
   * - pin register, decode and descramble, memory write
     - 3
   * - Gray pointer synchronizer, with up to one cycle of phase
     - 3
   * - residence at the set point of four dwords
     - 4
   * - read (address driven in the decision cycle) into the capture register
     - 1
   * - holding FIFO bypass and output register to the router pins
     - 1
   * - total, against the limit of 15
     - 12

Rate-matching loop
------------------

On the core side one loop decides, in every cycle, whether to read the
buffer. It converts the synchronized write pointer from Gray to binary,
subtracts the read pointer, adds the dwords in flight and in the holding
FIFO, compares this level with the set point, and drives the next read
pointer straight to the address of port B. The read therefore starts in the
cycle of the decision. The whole loop closes in one core cycle (see
`Rate-matching loop budget`_).

The loop reads while the level is above the set point and the holding FIFO
has room. In every cycle with credit the output delivers the head of the
holding FIFO, or an ALIGN when the holding FIFO is empty. At a 6 Gb/s phy the
level therefore settles at the set point, and at 3 Gb/s about every other
delivered dword is an inserted ALIGN.

While the level is above the set point, an idle dword that is read is
dropped instead of delivered. The read side knows which dwords are idle
because the frame delimiters pass the buffer in order. A backlog built during
a credit pause therefore drains through idle dwords as well as through the
deleted ALIGN and NOTIFY. ``rtr_rx_backlog`` is high while the level is more
than 8 above the set point.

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
ports spread over 5.7 mm. Each partition reserves a street of 15.12 um (four
rows) at mid-height, which holds no cells, no Metal5 straps and no supply
vias. Its Metal5 belongs to the top. The partition's ``core_clk``,
``core_rst_n``, ``scan_en`` and ``test_mode`` pins sit in the street at the
partition's centre.

The top routes a balanced one-dimensional tree along the street. It branches
first in the channel between partitions 1 and 2, then in the channels between
partitions 0 and 1 and between 2 and 3, and each of those branches feeds the
centre pins of its two neighbours. Every partition pin thus sees the same
wire length and buffer count. The top's own core registers are balanced to
the same latency.

At the slow corner the core clock reaches the port registers at 4.0 +/- 0.5
ns, with at most 0.7 ns of skew over all core sinks of the tile and at most
0.3 ns inside a partition. The 4.0 ns matches the delay with which the PHYs
and the router see ``core_clk``, so the input and output slack of the core
ports are equal (see `Port budgets`_). The statement of work allows up to 5.1
ns of insertion.

Each phy's rx tree starts at its south pin and passes ``praia_clock_mux`` and
``praia_clock_gate`` (sg13g2_slgcp_1). Its insertion delay is at most 2.7 ns
and its skew at most 0.5 ns. The hclk tree lies in the west end, with at most
2.7 ns of insertion and 0.6 ns of skew.

Resets
------

``core_rst_n`` and ``hresetn`` assert asynchronously and release
synchronously in every domain, each through its own ``praia_sync``. Their
minimum lengths and their effect at the ports are given in *PRAIA-LL
interface*, section Clocks, resets and stop.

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
     - by a synchronizer on ``hclk``
   * - raw rx side of a phy (lock synchronizer, gate control, stop request)
     - ``core_rst_n``, a forced stop
     - by a synchronizer on the raw recovered clock
   * - read side of a phy
     - ``core_rst_n``, a stop
     - when the stop request falls (phase 3 below)
   * - receive domain of a phy
     - ``core_rst_n``, a stop after the read side is in reset, a forced stop
     - by a synchronizer on the gated clock, two gated edges after the gate
       opens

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
   latched and the gate closes within three raw edges. Each phy closes its own gate
   without help from the top.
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
     - releases its read side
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
receive domain leaves reset two gated edges later, the core side leaves reset,
and the first dword received reaches the router within 60 core cycles of lock
rising.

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
   * - residence up to the set point of four
     - 4
     - 8
   * - read, capture, output register
     - 2
     - 2
   * - total, against 60
     - 23
     - 36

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
*PRAIA-LL control ring*.

Floorplan
---------

The die is a strip of 5.0 : 1. From west to east it holds the west end (top
logic, error memory, AHB-Lite port and clock root), partition 0, a channel,
partition 1, a channel, partition 2, a channel, partition 3 and the east
column. The partitions abut the north and south die edges, so their north
and south pins are the tile's pins. Channels and the east column hold only
street repeaters, ring wiring, the ``quad_id`` tie cells and the ring's
closure.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Size
   * - die
     - 6,210.24 x 1,240.26 um
   * - core margin
     - 5.04 um
   * - west end
     - 449.28 um wide
   * - partition
     - 1,410.24 x 1,240.26 um
   * - channels (3) and east column
     - 30 um wide each
   * - phy slice
     - 350.04 um of the partition's core width
   * - 2P memory column (turned)
     - 136.97 x 702.83 um
   * - slice logic column
     - about 197 um
   * - street
     - 15.12 um at mid-height
   * - 1P memory in the west end (upright)
     - 416.64 x 118.78 um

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
The logic column holds the memory's write and read logic, the flop column,
the capture register and the holding FIFO. The north band holds the
inserter's output registers, the OPEN parser, the connection state machine
and the scheduler. The street crosses all four slices over the memory
columns, where no memory supply pin needs a via. The turned memory's pin
access and its supply connection were proved on one slice (run record *R1:
turned elastic-buffer memory in one slice*). The fallback, one column of four
upright memories at the partition's west side and a wider partition, was not
needed.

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
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``
     - none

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
     - signals, except in the street
     - signals, the street over the partitions, supply over the upright 1P
       memory
   * - TopMetal1
     - supply straps (2.2 um at 37.8 um pitch), power pins, via stacks to the
       turned memories' Metal4 supply pins
     - signals, supply grid in the west end and channels
   * - TopMetal2
     - not used
     - supply straps, fed only at both ends on the west and east die edges

The partition's grid is Metal1 rails joined to TopMetal1 straps by via
stacks. Metal5 straps over the rows would block those stacks on every rail
near them, because Metal1 and Metal5 both run east-west, so Metal5 carries
supply only over an upright memory.

Test
----

Scan covers every flop in every domain. Each partition has 8 chains with
ports on its south edge (``scan_in`` and ``scan_out`` bit ``4+8q+c`` for
chain ``c`` of partition ``q``), and the top has 4 chains (bits 3:0) on the
west edge. With about 6,500 scan flops a partition, a partition chain is
about 810 flops long.

In shift every domain runs on ``scan_clk``, but through different trees. A
chain that passes from one clock domain to another therefore passes a lockup
latch, transparent while its clock is low, which gives the hold check half a
shift period. No chain ends on the first stage of a synchronizer, to avoid
loading that stage with the scan-out wire and port.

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

Two Murphi models check the protocols before their RTL, at the smallest size
at which requests collide. The link message model holds two phys, the router
and their connection, credit and event messages, and checks order and
deadlock. The buffer pointer model follows the write and read pointers cycle
by cycle through the synchronizers, the stop order, the stop handshake and
the forced stop, and checks that no dword is lost, duplicated or stale. A
variant of it without the handshake must fail.

Budgets
-------

Figures marked *estimate* rest on the kit's abstract views of the memories
(Liberty timing and LEF), not on their netlist or layout. Timing figures are
at the slow corner (1.08 V, 125 C) unless stated.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

Utilization is the standard-cell area after scan insertion, before the clock
tree and repair, plus the macro area, over the core area. It is 53% in a
partition. At the top it is 54% of the west end alone, because the channels
and the east column hold only repeaters.

.. list-table:: Partition and die outline
   :header-rows: 1

   * - Item
     - Arithmetic
     - Result
   * - partition cells
     - 6,500 scan flops x 63.5 um2 + 12,500 other cells x 10 um2
     - 0.538 mm2
   * - partition memories
     - 4 x 702.83 x 136.97 um
     - 0.385 mm2
   * - partition area at 53%
     - (0.538 + 0.385) / 0.53
     - 1.74 mm2
   * - height
     - die width 450 + 4w + 4 x 30 = 5h with w h = 1.74 mm2
     - h = 1,238 um, outline 1,240.26 um
   * - partition width
     - 1.74 mm2 / 1.240 mm
     - 1,404 um, outline 1,410.24 um
   * - top cells and memory
     - 0.25 mm2 + 416.64 x 118.78 um
     - 0.30 mm2
   * - west end at 54%
     - 0.30 / 0.54 / 1.240 mm
     - 447 um, outline 449.28 um
   * - die
     - 449.28 + 4 x 1,410.24 + 4 x 30
     - 6,210.24 um, 5.0 : 1
   * - partition utilization
     - 0.923 / (1,400.16 x 1,230.18 um of core)
     - 53.6%
   * - west end utilization
     - 0.30 / (444.24 x 1,230.18 um of core)
     - 54.8%

The widths are whole numbers of the 0.48 um site and the height a whole
number of Metal3 tracks. The outline is provisional. Its derivation used the
die outline, and over the core, as the definition requires, the estimates
come out 0.6 and 0.8 points above the goals because the core margin takes
5.04 um on each die edge. A partition core 1,415 um wide would bring the
estimate to 53%. The outline is fixed from the synthesized cell area, over
the core, at RTL freeze.

In the slice the turned memory and its halo take about 153 um, which leaves a
logic column of about 197 um. That is 2 x 197 / 0.48 = 820 tracks on Metal2
and Metal4 for about 170 north-south wires a slice.

Pin pitch
~~~~~~~~~

.. list-table:: Pins on the long edges
   :header-rows: 1

   * - Edge
     - Pins
     - Length
     - Average pitch
   * - partition south
     - 4 x 76 (phy) + 16 (scan) = 320
     - 1,410 um
     - 4.4 um
   * - partition north
     - 4 x 75 (router links) = 300
     - 1,410 um
     - 4.7 um
   * - west end north
     - 105 (OPEN bus)
     - 449 um
     - 4.3 um
   * - tile south
     - 1,280, and 8 more if the top's chains were moved there
     - 6,210 um
     - 4.9 um
   * - tile north
     - 1,305
     - 6,210 um
     - 4.8 um

A phy has 38 receive pins (32 data, 4 K, clock, lock) and 38 transmit pins
(32 data, 4 K, valid, enable) on the south edge, and 38 receive pins and 37
transmit pins on the north edge. The pins use Metal2 and Metal4, each with a
0.48 um pitch, and are kept 0.96 um apart. A slice's quarter of an edge thus
has about 2 x 346 / 0.96 = 720 pin places for at most 80 pins. The west edge
carries 102 pins on Metal3 over 1,240 um.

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
output of the flops that drive it (about 0.45 ns), so placement repair adds
hold delay on the write data and addresses of every memory port. The gated
clock's shortest pulse, 45% of 6.666 ns or 3.0 ns, is well above the 0.40 ns
minimum pulse.

Rate-matching loop budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the read pointer and the synchronized write pointer
registers to port B's address and enables and back to the read pointer. Of
6.466 ns, the pointer register's clock to output takes about 0.45 ns and the
setup of MEN and REN at most 0.62 ns, which leaves 5.40 ns. The Gray
conversion, subtraction, comparison and next-pointer selection get 4.5 ns,
and 0.9 ns is kept for wire and for skew between the pointer registers and
the memory's clock pin (estimate). The address itself has a negative setup
and is not the limit.

Port budgets
~~~~~~~~~~~~

The router and the PHYs see ``core_clk`` 4.0 ns after this block's pin, so
their delays are moved by 4.0 ns to refer to the pin. Where the statement of
work gives one figure, it is both the minimum and the maximum delay. Every
input is driven by sg13g2_buf_2 and every output drives 20 fF. Let ``L`` be
the core clock's insertion at the port register (4.0 +/- 0.5 ns).

.. list-table:: Core-clock port budgets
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

At ``L`` = 4.0 ns the input and output slack are equal. At either end of the
+/- 0.5 ns window one side keeps 2.67 ns less its register and path, which is
the margin that the clock tree's tolerance spends. Hold at these ports is met
by the same offset. Router data reaches the pin 7.3 ns after the edge at the
pin, later than ``L`` plus any hold time, and outputs change at least 3.5 ns
after the edge, more than the 0.75 ns that an output delay of -0.7 ns and the
hold uncertainty ask for.

The AHB-Lite port has 5.0 ns on each side of hclk (10 ns, 0.3 ns
uncertainty). Output slack is 10 - 0.3 - 5.0 - ``L_h`` - clock to output -
path = 4.7 ns - ``L_h`` - clock to output - path. With the hclk tree confined
to the west end, an insertion ``L_h`` of about 1.5 ns leaves about 2.7 ns for
the decode behind ``ahb_hreadyout`` and ``ahb_hresp``.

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
window of about 6 ns holds.

Buffer depth
~~~~~~~~~~~~

A buffer holds 256 dwords in its memory and ``HOLD_DEPTH`` in its holding
FIFO, at least 260. While ``rtr_rx_backlog`` is high the router may withhold
credit for at most 200 cycles in total, counted from the start of the pause
that raised it, and the level was at most 8 above the set point when that
pause started. At the highest set point the level therefore stays at or
below 12 + 8 + 200 + 1 = 221 dwords, 39 short of the smallest buffer. The
last dword covers a recovered clock 100 ppm fast. Without the total limit and the idle drop, two 200-cycle pauses 1,000
cycles apart would need 4 + 200 + 200 = 404 entries, because the backlog
drains only through deleted ALIGN and NOTIFY, about one dword in 2,048.

IR drop
~~~~~~~

The limit of 3% per rail is shared between the levels, since their drops add
along the path from the die edge to a cell. A partition gets 2.0% from its
TopMetal1 pins to its rails. The top gets 1.0% from the TopMetal2 straps,
which are fed only at the west and east die edges, to the partition pins. The
longest strap run is to the middle of the die, about 3,100 um.

Placed cells and HOLD_DEPTH
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 88,000 cells are counted as placed, after scan insertion and placement
repair, without fill, decap and tap cells.

.. list-table:: Placed-cell budget
   :header-rows: 1

   * - Item
     - Arithmetic
     - Cells
   * - partitions and top at synthesis
     - 4 x 19,000 + 12,000
     - 88,000
   * - scan-enable buffers at fanout 8
     - (26,000 partition + about 2,700 top flops) x (1/8 + 1/64 + 1/512)
     - about 4,100
   * - reset buffers at fanout 8
     - about 14,000 flops with a reset x 0.143 (estimate)
     - about 2,000
   * - clock tree, hold and repair buffers
     - from the first placement
     -
   * - one step of ``HOLD_DEPTH``
     - 16 x 33 flops + about 550 enable and multiplexer cells
     - about 1,100

Placement adds about 6,100 cells to the synthesized count, about 7%, so
``HOLD_DEPTH`` is not set from synthesis. Cells are counted at the first
synthesis and at the first placement, and ``HOLD_DEPTH`` is then set once, in
4 to 12, to the value that brings the placed count nearest 88,000. Its range
moves the tile by at most 4 x 1,100 = 4,400 cells each way from the planned
depth of 8. If synthesis meets the 19,000 and 12,000 estimates, a depth of 4
still leaves the tile about 1,700 cells over before the clock tree and
repair.
