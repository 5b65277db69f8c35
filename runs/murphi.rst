Murphi models of the link protocol and the buffer pointers
==========================================================

Two models are checked with Rumur before the RTL of the connection logic and
the elastic buffer is written. ``murphi/link.m`` holds the messages between
two phys, their far devices and the router. ``murphi/buffer.m`` steps the
elastic buffer's pointer pipeline one clock edge at a time, with the rx and
core clocks interleaved freely. Both run from ``make -f murphi/model.mk model``
(Rumur 2025.02.02, C compiled with ``cc -std=c11 -O2 -mcx16 -pthread``,
4 threads, each run cut off at 300 s). A model passes only with "No error
found". Each variant flips one constant back to an arrangement that was
rejected, and passes only if it ends in the expected counterexample.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - ``link``
     - 2 phys, buffer 2, event queue 2, router queue 2, transmit queue 2, one fault
     - 21,766,555
     - 153 s
     - no error, no deadlock
   * - ``buffer``
     - 4 entries, 3-bit Gray pointers, holding FIFO 2, stall 2 cycles, skew 1 edge
     - 68,121,866
     - 174 s
     - no error, no deadlock
   * - ``link_inorder`` (RRDY through the buffer)
     - as ``link``
     - 1,389,327
     - 7 s
     - deadlock, as expected
   * - ``link_idle`` (BREAK ignored in IDLE)
     - as ``link``
     - 2,289
     - 0 s
     - deadlock, as expected
   * - ``buffer_lock_only`` (gate reopens on lock alone)
     - as ``buffer``
     - 757
     - 0 s
     - false fill on the read side, as expected

State counts of the expected counterexamples vary from run to run, since the
threads race to the first error.

Link model
----------

Each phy has its receive buffer, event queue, credit count toward the router,
address frame parser, connection state machine, request slot on the OPEN bus
and transmit side (one primitive slot, a pending RRDY and the transmit queue).
The router keeps a side per phy (free, caller, called, connected, closed), a
queue per direction, and one frame credit per phy that it spends on each SOF
it forwards. The far device opens, answers OPENs, gives one RRDY per
connection, sends at most one frame (SOF, data, EOF), DONE and CLOSE, and
may send one BREAK per run. A phy stop is the other possible fault. Every
state of the device lists the dwords it accepts, and any other dword is an
error. The invariants check that a phy is in at most one connection, that a
caller is in REQUEST, and that the router's credit count equals the phy's.
The device checks that frames arrive in order, once, and only against its
own RRDY.

With RRDY sent through the buffer (``link_inorder``) both directions
deadlock, which is design review item R4::

   Rule "device sends frame", p: phy_t_0 fired.     (router queue 0: SOF, data)
   Rule "device gives RRDY", p: phy_t_0 fired.      (behind EOF in buffer 0)
   Rule "device sends frame", p: phy_t_1 fired.     (router queue 1: SOF, data)
   Rule "device gives RRDY", p: phy_t_1 fired.      (behind EOF in buffer 1)
   deadlock

Each router queue waits for the other phy's RRDY, and that RRDY waits for
router credit. On the event path the same states progress.

With a BREAK in IDLE left without answer or request (``link_idle``), a device
that breaks and is then called never leaves its broken state, and the caller
stays in REQUEST::

   Rule "device sends BREAK", p: phy_t_1 fired.
   Rule "deliver event", p: phy_t_1 fired.          (phy 1 in IDLE: no action)
   Rule "give request", p: phy_t_0 fired.           (router calls phy 1)
   deadlock

Buffer model
------------

The write side writes a dword or deletes an ALIGN on each gated rx edge,
judges the fill from its two-flop copy of the Gray read pointer and, when
full, drops the dword and writes nothing more until the next stop. The read
side computes the fill from its two-flop copy of the Gray write pointer,
launches a read, captures it on the next edge and passes it through the
holding FIFO (with the bypass when the FIFO is empty) to the router. A first
flop that samples a pointer during a change takes any mix of old and new
bits, which for a Gray step is the old or the new value. Each dword carries
its stop epoch and a sequence number, and the router side checks both.
Every entry read is marked unwritten again, so a second read of it is an
error.

The stop follows the interface order: the gate closes on the synchronized
lock, the core side sees the closed gate through two flops, discards and
holds its read side in reset, then resets the rx domain, and the gate opens
only through the request and acknowledge handshake. The rx clock may die at
any point after lock falls, and then the core side closes the gate itself
after its force wait.

With the gate reopening on lock alone and the rx domain resetting itself as
the gate closes (``buffer_lock_only``), the core side samples a write pointer
that jumps back to zero while it is still reading::

   Rule "rx edge", write_data: true   write_pointer 1
   Rule "core edge"                   read issued, read_pointer 1
   Rule "rx edge"                     gate closes, rx reset, write_pointer 0
   Rule "core edge"                   write_sync 0, fill 0 - 1 = 7
   false fill on the read side

This is the false fill of design review item R2 at model size. With the
handshake no such state is reachable.

Rules the specification needs
-----------------------------

The following decisions were needed to make the models pass, and each came
from a counterexample of an earlier version of the model. The interface
specification states none of them yet.

#. Dwords received before a BREAK and still in the buffer when the BREAK is
   taken from the event queue are discarded, not delivered. Without this, a
   BREAK that overtakes the EOAF of the frame it cancels lets the OPEN be
   requested after the BREAK. The decoder writes a mark into the buffer at
   the BREAK, and the read side discards up to it.
#. A BREAK received in IDLE is answered with BREAK on transmit and gives a
   BREAK request, as in every other state. The called phy of a connection
   is in IDLE (``link_idle``).
#. The router counts an RRDY from a phy it has called, before that phy's
   OPEN_ACCEPT is delivered, because an RRDY sent right after OPEN_ACCEPT
   overtakes it on the event path. Dropping it deadlocked the connection.
#. An OPEN response takes effect in the cycle it is given. When an accept or
   reject takes effect, and at a phy stop, the phy's pending transmit RRDY
   count is cleared, so that no RRDY of an ended connection follows
   OPEN_ACCEPT.
#. The router sends nothing on a caller's transmit link (dwords, events or a
   BREAK) before the cycle after its accept response. A BREAK queued earlier
   reached the device ahead of OPEN_ACCEPT.
#. The router answers the CLOSE of the called phy through its transmit queue
   and forwards DONE but not CLOSE. The called phy's state machine stays in
   IDLE, where a delivered OPEN_ACCEPT, DONE or CLOSE has no action.
#. To end a connection the router sends BREAK to the other side through its
   transmit queue, rejects a caller that is still waiting, and calls that
   other phy again only after its answering BREAK request has arrived. A
   called phy that asked for the end is broken as well. Until then its
   receive path may hold an answer to the old OPEN.
#. The router starts no connection on a phy whose transmit queue still holds
   dwords of an ended connection (not all 8 transmit credits back).
#. A good OPEN address frame is not delivered while the phy's BREAK or STOP
   request still waits for the bus. A later OPEN never replaces it.
#. A BREAK or STOP request reaches the router (16 cycles at most in the
   round robin) before the phy's link can carry another exchange. The model
   assumes this. Without it, a stale BREAK request ended a newer connection.
#. An entry is freed to the write side no earlier than two rx edges after
   its read is launched, and the SRAM read (5.55 ns) finishes within one rx
   period, so a write never meets a read of the same entry.

What the models leave out
-------------------------

The link model has two phys and one fault (a device BREAK or a phy stop) a
run. A connection carries at most one frame each way with one data dword
and one RRDY. ACK, NAK, CRC, scrambling, rates and rate-matching ALIGNs are
not modelled, and the OPEN address frame is SOAF, one address dword and
EOAF. Queues are 2 deep rather than 8. Buffer overflow is left to the buffer
model, so the device waits for room. Pending events are delivered before any
buffered dword, which assumes that the event path is never slower than the
data path. The router pauses credit at most once a connection. SAS timeouts
and the core reset are not modelled. A phy that the router broke and that
gives no answer (its device had already broken) is not called again in that
run.

The buffer model has 4 entries, a holding FIFO of 2, a credit stall of 2
cycles, a skew of one edge between the clocks and a force wait of 3 core
cycles (32 in the design). Sequence numbers run modulo 4. Lock falls only
while the phy runs, so a lock pulse during the restart handshake is not
covered, and a stop by the RUN bit or a software restart takes the same path
as a lock loss. The read side reads whenever the fill is above zero, so the
set point, idle deletion and the backlog flag are not modelled.

Overflow within the credit rules is not shown. At this size the pointer
round trip (two flops each way and the read pipeline) holds about as many
dwords as the buffer, so a full-rate writer overflows with or without a
credit stall. The model checks only that an overflow never corrupts delivery.
The margin of the 256-entry buffer against the 200-cycle stall is left to the
credits run of the testbench (design review R8).
