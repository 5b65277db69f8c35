PRAIA-LL resets, stop and restart
=================================

PRAIA-LL takes two resets from the chip. ``core_rst_n`` resets the core
domain, every phy and the error counters, and ``hresetn`` resets the AHB-Lite
port. Each phy also resets parts of itself whenever it stops: its raw-clock
control, its receive domain and its read side. A phy stops on a lock loss, on
a cleared RUN bit or on a software restart, and it restarts on its own when
lock and RUN allow. The port behaviour outside reset is given in *PRAIA-LL
interface* and the timing constraints in *PRAIA-LL timing constraints*.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Source
     - Domain
     - Asserted
     - Released
     - Minimum length
   * - ``core_rst_n``
     - chip reset controller
     - ``core_clk``, and through it every phy
     - asynchronously
     - by the reset synchronizers, two core edges after the pin rises at
       each one
     - 3 core cycles
   * - ``hresetn``
     - AHB-Lite bus
     - ``hclk``
     - asynchronously
     - by the bus on an hclk edge, with no synchronizer in the tile
     - 3 hclk cycles
   * - raw-clock reset of a phy
     - core reset, forced stop
     - raw recovered clock (before the gate)
     - asynchronously
     - by a synchronizer on the raw clock, two raw edges after its request
       rises
     - 4 core cycles (forced stop)
   * - receive-domain reset of a phy
     - core reset, stop, forced stop
     - gated recovered clock
     - asynchronously, after the read side is held
     - by a synchronizer on the gated clock, two gated edges after the gate
       opens
     - 1 core cycle (stop)
   * - read-side hold of a phy
     - core reset, stop, forced stop
     - ``core_clk``
     - synchronously, on the cycle that sees the stop
     - 3 core cycles after the stop request falls
     - the whole stop

Every register that ``core_rst_n`` or ``hresetn`` reaches is cleared
asynchronously, so the logic needs only a pulse longer than the flops' minimum reset pulse width, which is
0.18 to 4.14 ns in the slow library depending on slew. The three cycles of
``core_rst_n`` leave margin for the wire. Its path from the pin to the
farthest synchronizer is bounded at one core cycle for each edge, so a
three-cycle pulse still arrives at least two cycles (13.3 ns) long. The same
three-cycle figure is used for ``hresetn``, whose wire is timed as an AHB
input. The testbench's resets run applies both at exactly three cycles, alone
and together, at every phase and in mid-traffic.

Core reset
~~~~~~~~~~

``core_rst_n`` is released through several two-flop synchronizers rather than
one, because a reset synchronized in the west end would have to cross the
whole 5.7 mm strip. Neighbours can therefore leave reset a cycle apart, which
the control ring tolerates (*Control ring*, section Start after reset).

.. list-table:: Synchronizers on core_rst_n
   :header-rows: 1

   * - Instance
     - Place
     - Resets
   * - ``u_restart_seq.u_reset_sync``
     - west end
     - the top's core registers
   * - ``u_ring_turn.u_reset_sync``
     - east column
     - the ring's closing register
   * - ``g_quad[q].u_quad.u_reset_sync``
     - each partition's centre
     - the partition's core registers, and through them each phy's raw-clock
       and receive-domain resets
   * - ``u_ahb_regs.u_alive_sync``
     - west end, on hclk
     - the hclk side's view of the core domain, taken through a second hclk
       synchronizer that no reset clears, which refuses core-register accesses
       until the core is out of reset

A core reset clears every core register, the credit counts of both router
links, every phy's stop and restart state, and the raw-clock and receive
domains of all phys. The 1P error memory is not reset. It is cleared by a
sweep after release. The register that holds read data for the hclk side is
not reset either, so that a core reset cannot change it while the hclk side
takes it. Nor is the core side's synchronizer of the register request. The
hclk side can see a core reset late and hold its request past the release, so
the core side takes a request only after it has seen the request low since
the reset. The receive domain's clock is gated off during the core
reset, so after release the core side holds the receive-domain reset request
low until the raw side first asks to restart. The domain is thus reset even
when its clock never ran.

.. list-table:: After core_rst_n rises
   :header-rows: 1

   * - Event
     - Time after the release
   * - top and partitions out of reset
     - 2 core cycles at each synchronizer
   * - first START on the ring
     - 8 core cycles
   * - core registers answer the AHB port (ERROR before)
     - up to 8 hclk cycles
   * - first transmit credits on ``rtr_tx_credit``, 8 per phy
     - about 15 core cycles
   * - error counters cleared (accesses held with wait states until then)
     - 256 core cycles

The router must reset its state of both links with the core reset and give no
receive credit before it has seen the first transmit credit of that phy. RUN
is 0 after reset, so every phy stays stopped and ``phy_enable`` low until
software sets its bit.

Bus reset
~~~~~~~~~

``hresetn`` clears the AHB-Lite address and data phase registers, the hclk
side of the register handshake and ``irq``. The registers that hold a
transfer's address and write data for the core side are not reset, so a bus
reset cannot change them under a request that the core side is still taking.
A write already handed to the core side may or may not take effect, and the
next transfer is served correctly, with wait states while the core side
finishes. The core domain is not disturbed.

Ports during reset
~~~~~~~~~~~~~~~~~~

.. list-table:: Ports while a reset is low
   :header-rows: 1

   * - Ports
     - ``core_rst_n`` low
     - ``hresetn`` low
   * - ``phy_enable``, ``phy_tx_valid``, ``phy_tx_k``, ``phy_tx_data``
     - 0
     - not affected
   * - ``rtr_rx_valid``, ``rtr_rx_k``, ``rtr_rx_data``, ``rtr_rx_event``,
       ``rtr_rx_backlog``
     - 0
     - not affected
   * - ``rtr_tx_credit``
     - 0 until the initial credits after release
     - not affected
   * - ``opn_req_*``
     - 0
     - not affected
   * - ``rtr_rx_credit``, ``rtr_tx_*``, ``opn_rsp_*``
     - ignored
     - not affected
   * - ``phy_rx_data``, ``phy_rx_k``, ``phy_rx_lock``
     - ignored, every gate closed
     - not affected
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - transfers served, ERROR for a core register, OKAY for ID and VERSION
     - 1, OKAY and 0
   * - ``irq``
     - 0 from the third hclk edge
     - 0
   * - ``scan_out``
     - no function outside shift
     - no function outside shift

The recovered clocks, ``core_clk`` and ``hclk`` may run or stop during
either reset.

Gated register banks
~~~~~~~~~~~~~~~~~~~~

Wide register banks are clocked through bank clock gates (*PRAIA-LL timing
constraints*, section Bank clock gates). A gate passes an edge only in a cycle
in which its enable is high, so it is closed whenever its bank does not load.
The gate itself has no reset. A gate whose registers have a reset is held
open while that reset is asserted, because its test enable takes the inverted
reset beside ``scan_en``. Its registers then see clock edges during the reset,
which a simulation needs when the reset is already low at time zero and so
never makes an edge. The gates of the data rows, the AHB transfer registers
and the core-side read data, which have no reset, stay closed during a reset.

Every gated register that has a reset keeps its asynchronous reset, on the
reset of its domain, so a reset clears it whether its gate is open or not.
The data rows of the transmit queue, the holding FIFO, the flag column, the
event words and the AHB transfer registers have no reset, because they are
read only behind pointers, counts or a handshake that are reset. After a
reset each bank is next clocked in the first cycle in which its enable is
high.

SETPOINT (4 after reset) and the open arbiter's round-robin pointer stay on
the ungated core clock, because their reset values are not zero. In silicon
the asynchronous reset sets them in either case. A two-state simulation that
holds the reset low from time zero, however, gives the reset no edge, and a
gated copy would keep 0 until its first load. On the ungated clock they take
their reset values at the first clock edge. The phys' scramblers, CRC, send
register and primitive register also reset to values that are not zero
behind their gates, but each is loaded before it is used. The scramblers and
the CRC are loaded at every start primitive, and the send and primitive
registers with every primitive that they hold.

The receive banks' gates take the gated recovered clock, behind the phy's rx
gate. While a stop or a core reset holds the rx gate closed they see no edge,
and no receive bank changes but by its reset. The receive-domain reset clears
the write pointer, the event write pointer, the error counts, the CRC, the
last dword and the descrambler without a clock. The flag column and the event
words keep stale contents, which lie behind the cleared pointers and are
written again before they are read. When the rx gate opens, the domain stays in reset
for two gated edges, and every receive bank's enable stays low during them,
because each comes from a register of that domain (the pin registers among
them) that is still in reset.

On the core side a stop holds the read side synchronously (see Stop order
below). The read pointer and the event read pointer are cleared by that hold
on core clock edges, so their gates are enabled by the hold as well as by a
read and stay open while the read side is held. The holding FIFO's rows are
not cleared, but their indices and count are, so nothing in them is read.
The transmit queue keeps running through a stop. At the top a stop reaches
STOP_COUNT through the phy's STATUS message, which opens the gate of that
phy's row for the one cycle in which the count is added.

Stop and restart
----------------

Each phy gates its own recovered clock with a latch-based gate and keeps its
receive domain in reset while the gate is closed. The PHY contract that this
relies on (four clean cycles after lock falls, at least four cycles of lock
low, relock only on a clean clock) is stated in *PRAIA-LL interface*, section
PHY receive contract.

Stop order
~~~~~~~~~~

A stop always runs in this order, so that the Gray write pointer never
changes while the core side samples it.

1. The raw lock and the core side's stop command are synchronized on the raw
   recovered clock. When the lock falls or a command arrives, the stop is
   latched and the gate closes within three raw edges.
2. The core side sees the stop request, stops delivering the phy, discards
   the buffer and holds its read side.
3. One cycle later the receive-domain reset request is pulled low for one core
   cycle. The gated clock is stopped, so the synchronizer clears
   asynchronously and holds the domain in reset until the gate opens again.
   Both buffer pointers restart at zero.
4. The core side counts and reports the stop, ends the connection with a STOP
   request to the router, and acknowledges.

Raw lock feeds nothing but the raw-clock synchronizer, and the reset follows
the gate, so a lock pulse too short for the synchronizer neither stops nor
resets a running phy.

The dword that stands in the phy's output register when its read side is
held is still delivered in that cycle, the first of the stop, but the phy no
longer acts on it. A CLOSE or DONE delivered there neither changes the
connection state nor is counted, an EOAF makes no request and no address
frame error, and no frame, CRC or delimiter error is counted for it. The stop
ends the connection in any case. While the router gives credit in every
cycle, this dword is the last that the phy delivers before the stop.

Stop handshake
~~~~~~~~~~~~~~

The raw side and the core side exchange a request and an acknowledge as
levels, each through a two-flop synchronizer in the receiving domain.

.. list-table:: Stop handshake
   :header-rows: 1

   * - Phase
     - Event
     - Raw side
     - Core side
   * - 1
     - request rises
     - gate closed, stop latched
     - stops delivery, discards, holds the read side, then resets the
       receive domain
   * - 2
     - acknowledge rises
     - waits for lock high and no stop command
     - has reported the stop and ended the connection
   * - 3
     - request falls
     - opens the gate on a low phase
     - releases the read side 3 core cycles later
   * - 4
     - acknowledge falls
     - may raise a new request
     - running

A stop that arrives in phase 3 or 4 closes the gate at once, and its request
rises after the acknowledge has fallen. The core side never releases its read
side or the receive domain while the request is high.

The three cycles of phase 3 cover a phy at 3 Gb/s, whose receive domain leaves
reset two gated edges (26.7 ns, four core cycles) after the gate opens, which
is later than the request falls at the core side. The extra cycles let those
first gated edges clear the pointers that the read side samples.

Forced stop
~~~~~~~~~~~

The core side also synchronizes ``phy_rx_lock`` onto ``core_clk``. If this
lock is low, or a stop is commanded, and no stop request has arrived within
32 core cycles, the core side forces the stop. From the same edge it holds
its read side, pulls the receive-domain reset request low, and resets the raw
side's gate control asynchronously for 4 core cycles, which closes the gate.
When the recovered clock returns, the raw side leaves that reset through its
own synchronizer, finds the gate closed and raises the request, and the
handshake runs on from phase 1. The receive-domain reset request stays low
until that request arrives.

The slowest stop within the contract, a stop command at 3 Gb/s, returns its
request after about 11 core cycles (three raw edges of 13.3 ns to synchronize,
one to close, three core cycles for the request), so the 32-cycle wait forces
only stops that would not complete.

Restart
~~~~~~~

A stopped phy restarts when lock is high and its RUN bit is set. The gate
opens on a low phase, the receive domain leaves reset two gated edges later,
and the read side three core cycles after the request falls. The first dword
received after lock rose must reach the router within 60 core cycles. The
restart test of the partition's sign-off run measures 23.2 cycles at worst
over 200 stops, with no dword lost or duplicated and no gated pulse shorter
than half a period (*Restart test report*). The stage budget is in *PRAIA-LL
specification*, section Restart.

Software disable and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing a RUN bit sends a CONTROL message over the ring, and the phy stops
as for a lock loss but counted as commanded. ``phy_enable`` falls 16 core
cycles after the phy has reached the stopped state, which gives the raw side
time to see the command (three raw edges, 40 ns at 3 Gb/s). The gate is thus
closed before the PHY is disabled, and a disabled PHY can neither glitch
through the gate nor hang the disable. A PHY whose clock is already dead is
disabled after the forced stop, about 55 core cycles after the command reaches
the phy. Setting RUN again raises ``phy_enable`` as soon as the CONTROL
message arrives, and the phy restarts when the PHY reports lock.

A 1 written to a RESTART bit stops that phy as a lock loss would and keeps
``phy_enable`` high. The phy restarts when the stop is acknowledged, since its
lock and RUN are still set. A RESTART written to a phy that is already
stopped has no effect.

.. list-table:: Ports of a stopped phy
   :header-rows: 1

   * - Ports
     - During a stop
   * - ``rtr_rx_valid``, ``rtr_rx_event``, ``rtr_rx_backlog``
     - 0
   * - ``opn_req_*``
     - one STOP request for the phy, in any connection state
   * - ``rtr_rx_credit``
     - counted, and kept through the stop
   * - ``rtr_tx_*``, ``rtr_tx_credit``
     - the transmit queue keeps running and returning credit
   * - ``phy_tx_*``
     - as while running, but no BREAK, because the link is down. The RRDY events pending when the phy stops are
       dropped.
   * - ``phy_enable``
     - high, low only after a disable
   * - PHY_STATE, STOP_COUNT, IRQ_STATUS, error counters 11 and 12
     - running bit cleared, count and interrupt bit set on the stop, a stop
       on lock loss counted in 11, a forced stop in 12 and, on lock loss, in
       11 as well

Contract breaches
~~~~~~~~~~~~~~~~~

A PHY that breaks the contract (a clock that stops high as lock falls,
relock glitches, lock without a clean clock) gets no guarantee for its own
phy's data or gated pulse widths. A runt pulse can reach the write port of its
memory, whose contents are discarded at the stop. The other phys and the core
are not disturbed, because each phy has its own gate, tree and resets, and the
forced stop keeps the stop order when the raw side sees nothing. The phy
recovers at its next restart. The testbench's contract run covers these cases
and a disable of a dead PHY.

Reset timing
------------

.. list-table:: Reset timing by mode
   :header-rows: 1

   * - Reset
     - Mode
     - Reference
     - Delay
     - Check
   * - ``core_rst_n``, tile and partition
     - func
     - ``core_clk`` at the level's pin
     - 0 ns, wire at most 6.666 ns
     - maximum delay with ``-ignore_clock_latency``, no hold
   * - ``hresetn``
     - func
     - mean arrival of the hclk registers
     - 5.0 ns
     - recovery and removal
   * - per-phy resets
     - func
     - core to recovered clock
     - at most 6.666 ns
     - maximum delay with ``-ignore_clock_latency``, no hold
   * - ``core_rst_n``, ``hresetn``, tile
     - shift
     - ``scan_clk`` at the tile's pin
     - 18.0 to 22.0 ns
     - recovery and removal of every flop reset reached
   * - ``core_rst_n``, partition
     - shift
     - ``scan_clk`` at the partition's ``core_clk`` pin
     - 14.0 to 26.0 ns
     - recovery and removal of every flop reset reached
   * - per-phy resets
     - shift
     - ``core_rst_n`` as above, through each phy's reset multiplexers
     - as ``core_rst_n``
     - recovery and removal of every flop reset reached

Functional mode
~~~~~~~~~~~~~~~

``core_rst_n`` is an asynchronous input. Its assertion reaches registers
directly and its release is synchronized inside the tile, so only its wire is
constrained, to one core cycle from the pin to every synchronizer and to the
hclk side's watch of it, with no hold relation. ``hresetn`` has no
synchronizer, because the bus releases it on an hclk edge as AHB-Lite's
HRESETn is. It is timed as an AHB input, 5.0 ns after hclk, counted from the
mean clock arrival at the hclk registers, and its recovery and removal are
checked there.

The per-phy resets cross from the core clock to a recovered clock. Their
assertion is bounded by one rx period like the other crossings of the phy,
and their release is synchronized on the raw or gated clock.

Test mode
~~~~~~~~~

With ``test_mode`` at 1 every ``praia_reset_sync`` passes its input straight
to its output, so the pins drive every core-domain and hclk-domain reset
directly and the tester controls them. The raw-clock and receive-domain
resets of each phy follow the same core reset in test mode:

.. code-block:: systemverilog

   assign raw_rst_n = test_mode ? core_rst_n : raw_reset_sync_n;
   assign rx_rst_n  = test_mode ? core_rst_n : rx_reset_sync_n;

Here ``core_rst_n`` is the partition's reset after ``praia_reset_sync``, which
in test mode is the pin. A core reset in test mode therefore clears every
flop of the tile that has a reset, the phys' gate control, stop request,
lock synchronizer, decoder, write pointers and receive error counts
included. The flops without a reset by design (the elastic buffer's flag
column and event words, decoded and write data, the align inserter's and
transmit scheduler's data stages, and the AHB-Lite block's transfer
registers, its core-side read data and its second core-alive synchronizer)
and the memories are not cleared. Were the two resets held released in test
mode, a core reset would leave the raw and receive sides as they were, and a
phy whose restart handshake was in flight could restart by itself with RUN at
0 and count stale receive errors.

A stop or a forced stop does not reset the raw and receive sides in test
mode, because ``test_mode`` masks the synchronizers' own reset requests. Those
requests come from chain flops, which would otherwise clear the synchronizers
on the chains while shifting. A stop and restart in test mode without a core
reset therefore restarts with the receive side as it was. In shift the tester
holds ``core_rst_n`` released, so the raw and receive resets stay released.

The tester moves ``core_rst_n`` and ``hresetn`` on the falling edge of the
25 MHz scan clock, which has a 50% duty, with 2 ns of edge placement either
way. That puts both edges 18.0 to 22.0 ns after the rising edge of
``scan_clk`` at the tile's pin. A flop that captures on a rising edge then has
about 18 ns before the next edge for recovery and about 18 ns after the last
edge for removal, less the reset's path and the clock's insertion. Recovery
and removal are timed against ``scan_clk`` in shift at the slow and fast
corners, at the partition, the top and flat, the phys' raw and receive
flops included. The top's run sees each
partition through timing views written in func, so the partition's registers
are covered by the partition's own run and by the flat check.

The partition is timed before the top exists, so its constraints take
``core_rst_n`` 14.0 to 26.0 ns after the scan clock at its own ``core_clk``
pin. The tile's window is moved later by the top's reset wire to the
partition pin (0 to 2.5 ns) and earlier by the top's clock trunk to the
partition's ``core_clk`` pin (0.5 to 4 ns, 2.335 to 2.384 ns at the slow corner
in *R12: the top's centre pins and antennas*). That gives 14 to 24.5 ns, which
the constraints widen to 14 to 26 ns.

Every port is timed in shift against the tester's edge at the ``scan_clk``
pin. The tester drives every functional input to a constant for the whole
load, moves ``scan_in`` on the same falling edge as the resets, strobes
``scan_out`` 10 ns before the next rising edge and masks every functional
output, and the pin is the one reference that it has. The top's run, the
partition's run (at its ``core_clk`` pin) and the flat check therefore read
these budgets alike. The windows are given in *PRAIA-LL timing constraints*, section
Shift timing.
