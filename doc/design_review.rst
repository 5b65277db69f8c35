PRAIA-LL design review
======================

The plan of PRAIA-LL was reviewed twice before design work, by working
concrete cases through it and recomputing its budgets. Each row below is a
fault that was shown with a failing case, and the design as stated in
*PRAIA-LL specification* and *PRAIA-LL interface* contains its fix. Later
changes to the architecture are reviewed in the same way and added here.
Rows E1 to E7 come from the review of the error pre-counter widths after
release 1.1, checked against the RTL of the ring node, the ring head and the
units that raise each ``err_event`` bit. Rows T1 to T22 come from the review
of the functional ECO of release 2.2 before its patch was written, which
worked each case through the plan, the RTL, the routed partition and short
simulations of a scratch copy (*R29: functional ECO of the test-mode
resets*). Rows U1 to U6 come from the review of the four repairs of release
2.3 (the stale OPEN answer, the BREAK at a full buffer, the core reset during
a register access and the port minimums), which worked each case through the
documents and the RTL, with one short simulation of a scratch copy for U1.
Rows with severity none record a case that was worked and held.

The status is *landed* with the run that passed, *open* with the figure that
failed, or *planned* where the covering test or run has not yet been made.
The testbench runs and the two Murphi models (link messages, buffer pointer
pipeline) are described in *PRAIA-LL specification*, section Test. The run
records, cited here as run R1 to run R22, are listed by title in its section
Budgets. The directed runs ``bound``, ``nak``, ``nak_last`` and ``repeats``
are those of the review's bench (*Directed runs of the design review*).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 29 7 26 19 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two rows of two 2P memories spanned 1,406 of 1,450 um. The memories
       block Metal1 to Metal3 and leave no Metal4 gap over 0.26 um, so about
       285 north-south nets a row had 44 um of gaps (184 tracks).
     - high
     - Each memory turned a quarter into a 137 x 703 um column, one a phy
       slice, pins facing the slice's logic column. Pin access and supply
       proved on one slice first, with a stated fallback.
     - partition global route (zero overflow, turned memory pins) and
       floorplan target check (macro orientation)
     - landed: turned memory (run R1), partition global route with 0
       overflow (run R6), detailed route of the turned memories' pins with 0
       violations (runs R8 and R10)
   * - R2
     - A stop reset the receive domain, Gray write pointer included, while the
       core side still sampled the pointer. A sample taken mid-change, or the
       new zero, gave a false level (94, then 351) and up to 255 stale dwords
       went to the router.
     - high
     - Fixed stop order. The gate closes on the synchronized lock, the core
       side stops, discards and holds its read side in reset, and only then
       is the receive domain reset. Both pointers restart at zero.
     - restart run (lost and duplicated dwords) and buffer pointer model
     - landed: restart run, buffer model
   * - R3
     - With every AHB-Lite signal registered at the pins, HREADYOUT for a read
       after IDLE came from a flop loaded before the address phase. The
       master read stale HRDATA, or every IDLE cost a wait state.
     - high
     - ``ahb_hreadyout`` and ``ahb_hresp`` are a shallow decode of the
       address-phase registers, about 2.7 ns of logic in the 5.0 ns output
       budget.
     - registers run (back-to-back, after IDLE, first cycle after reset)
     - landed: registers run
   * - R4
     - RRDY, CLOSE and BREAK reached the connection logic only through the
       data buffer, which stops with router credit. Two phys of one
       connection, each with a full router queue, waited for each other's
       RRDY forever.
     - medium
     - Event primitives are decoded on the receive side and cross on a FIFO
       of their own that never waits for credit.
     - link message model (deadlock) and credits run (both directions
       stalled)
     - landed: link model, credits run
   * - R5
     - Partitions release the core reset through their own synchronizers, so
       neighbours left reset a cycle apart and lost the first ring messages.
       An index learned over the ring was wrong in the first cycles.
     - medium
     - Partition index from tie cells at the top. No partition originates a
       ring message before the top's first eastbound message after reset.
     - resets run (release at every phase, ring traffic in the first cycles)
     - landed: resets run
   * - R6
     - A PHY that stopped its clock high as lock fell let two or three 0.3 ns
       relock glitches through the gate, where the memory clock needs 0.4
       ns. Nothing promised clean cycles after lock falls.
     - medium
     - PHY contract of four clean cycles stated. A disable closes the gate
       before ``phy_enable`` falls. A PHY that breaks the contract is run and
       its outcome stated.
     - restart run (gated pulse widths) and contract run
     - landed: restart and contract runs (shortest gated pulse 50.0%)
   * - R7
     - The reset followed the raw lock and the gate the synchronized one. A
       2 ns lock drop between rx edges reset a running domain that never
       stopped, and five dwords were lost.
     - medium
     - Raw lock feeds only the raw-clock synchronizer, and the stop reset
       follows the gate. The contract adds a lock low of at least four
       cycles.
     - restart run (short lock pulses on running phys)
     - landed: restart run
   * - R8
     - A credit stall of about 257 cycles at +100 ppm filled the 256-entry
       buffer, and with 8-bit pointers a full buffer read as empty, so the
       loss went unseen.
     - medium
     - The router's longest stall (200 cycles) is stated. Pointers have a
       ninth bit. Overflow stops writes, is counted and breaks the
       connection.
     - credits run (200-cycle stall without loss, longer stall with the
       overflow count and BREAK) and errors run
     - landed: credits run
   * - R9
     - The top's 54% was taken over the die less the partitions, which
       counted 0.138 mm2 of repeater-only channels. A 375 um west end ran at
       70% before repair and could not hold the 416.6 um 1P memory upright.
     - medium
     - The top's utilization is taken over the west end alone, which is
       468.48 um wide.
     - floorplan target check (west end utilization, run R6)
     - landed: floorplan check, 54.0% (run R6)
   * - R10
     - No outline near 5 : 1 fitted two 702.83 um memories side by side. The
       strip came out 5.5 : 1.
     - medium
     - Resolved with R1. The partition is 1,496.64 x 1,315.44 um and the
       die 6,574.08 x 1,315.44 um, 5.00 : 1.
     - floorplan target check (outline, run R6)
     - landed: floorplan check, 5.00 : 1 (run R6)
   * - R11
     - 0.50 mm2 could not hold 6,500 scan flops of 63.5 um2 and 12,500 other
       cells. It left 6.96 um2 a cell.
     - medium
     - Partition cells budgeted at 0.54 mm2 and the partition at 1.75 mm2.
       The outline follows the measured area by the utilization rule.
     - first synthesis and placement counts (runs R2 and R3), cell area
       after scan insertion
     - open: release 2.0's partition places 687,872 um2 in the run table
       against 732,173 um2 at run R3 (run R22), still over the 0.54 mm2
       budget; the outline follows it at 53% as 1,467.36 x 1,285.20 um
       (run R22)
   * - R12
     - The 88,000 cells are counted as placed, and placement adds about 6,000
       scan-enable and reset buffers. ``HOLD_DEPTH`` set from the
       synthesized count overshot by that much.
     - medium
     - Cells are counted at the first synthesis and the first placement, and
       ``HOLD_DEPTH`` is set once from the placed count.
     - first synthesis and placement counts (runs R2 and R3), with the
       chosen ``HOLD_DEPTH``
     - open: 135,636 cells after clock tree and repair (4 x 30,957 +
       11,808) against the plan's 88,000 and the limit of 140,000 (run R22),
       and 116,370 placed (4 x 26,535 + 10,230, layouts of run R19), with
       ``HOLD_DEPTH`` 4
   * - R13
     - Metal5 straps laid over the partition's rails and joined to them made
       via walls on Metal2 to Metal4 along each strap. North-south wires
       could not cross them every 52.92 um, and the partition's global route
       was 28,869 tracks over. Straps not joined to the rails blocked the
       rails' via stacks to TopMetal1.
     - high
     - Metal1 rails and TopMetal1 straps, with 1.2 um Metal5 straps along
       the middle of every fourteenth row, joined to TopMetal1 alone and
       overlapping no rail.
     - partition global and detailed route, and its static IR drop
     - landed: 0 overflow and 0 violations (run R9), IR drop 0.060% (run
       R10)
   * - S1
     - Address frame delimiters, CLOSE and DONE crossed in the event FIFO and
       overtook the data they delimit. After a 200-cycle credit pause an
       OPEN's start delimiter reached the parser about 200 cycles before its
       payload, and a CLOSE could end a connection with its frame still
       queued.
     - high
     - These primitives pass the elastic buffer in order and act when
       delivered. Only RRDY, ACK, NAK and BREAK use the event path, which
       keeps the R4 fix.
     - credits run (OPEN just before a pause, CLOSE behind a backlog) and
       link message model (order)
     - landed: credits run, link model
   * - S2
     - Two permitted 200-cycle pauses 1,000 cycles apart needed about 404
       entries of the 264 that exist, because the backlog drained only
       through deleted ALIGN and NOTIFY.
     - high
     - Idle dwords are dropped on the read side above the set point. While
       ``rtr_rx_backlog`` is high the router may withhold credit for 200
       cycles in total until it falls.
     - credits run (repeated pauses, set point 12). The buffer pointer
       model leaves the set point and idle drop out.
     - landed: credits run
   * - S3
     - After a four-cycle lock low the gate reopened before the core side had
       reset its read side and the receive domain. The write pointer was
       cleared during writes, or stale dwords were delivered.
     - high
     - Each stop is latched, and the gate stays closed until the core side
       acknowledges through a 4-phase handshake that its read side and the
       receive domain are in reset.
     - restart run (lock low from four cycles up), buffer pointer model and
       its variant without the handshake, which must fail
     - landed: restart run, buffer model and its variant
   * - S4
     - A phy stop left its connection and its router credit undefined.
     - medium
     - A stop sends a STOP request to the router and clears the connection
       state. The receive credit count is kept through a stop and cleared
       only by the core reset.
     - restart and credits runs (stop during a connection, exact credit
       count)
     - landed: restart and credits runs
   * - S5
     - When the recovered clock stopped together with lock, the stop was never
       seen and a phy disable hung.
     - medium
     - Lock is also synchronized to ``core_clk``. Without a closed state
       within 32 core cycles of lock low or a stop command, the core side
       forces the gate closed and resets the receive domain, counted as a
       forced stop. ``phy_enable`` falls after that.
     - contract run
     - landed: contract run
   * - E1
     - The first flush window left out the START delay. The top sends an
       OPEN response ahead of every sequencer message, so D responses in
       consecutive cycles from the end of the counter clear held the second
       START back by D cycles. Partition 3 began to flush at cycle 261 + D
       for D from 1 to 90, where the error bound took about 260 cycles.
     - medium
     - The START keeps its place behind responses. D is bounded at 96 by
       the router's rules and one westbound word a cycle, and the error
       bound and the pre-counter widths count it (*Control ring*, Error
       bound).
     - error bound, and a directed run with 16 or more responses in the
       cycles of the second START, checking each partition's first flush
       against the bound
     - landed: directed run ``bound`` passes at both levels (26 responses,
       ERR_COUNT 9 of phys 15, 11, 7 and 3 read from core cycle 1,300), with
       only 12 of partition 3's 64 counters loaded
   * - E2
     - A 10-bit pre-counter of a kind that can occur in every cycle wrapped
       in the first sweep. Phy 15 received NAK in every dword from cycle 57
       with the sweep pointer held one counter past its counter, the other
       phys of partition 3 broke their contract, PHY_STATUS was polled and
       26 responses held the second START back. The counter took 1,090
       events and lost 1,024. A counter that wraps to exactly 0 is also
       passed over for a whole sweep.
     - medium
     - The ten kinds that can occur in every cycle have 11-bit pre-counters,
       which hold the 1,254 cycles of the longest first window, and ERROR
       carries an 11-bit amount.
     - error bound (1,254 events against 2,047), every bench run on the new
       widths, and a directed run of this case checking ERR_COUNT 15, 9
       exactly
     - landed: every bench run passes, and directed runs ``nak`` and
       ``nak_last`` pass at both levels with ERR_COUNT 15, 9 exact (1,307
       and 1,271 NAKs). ``nak_last`` loads phy 15's NAK counter last in the
       first sweep, after 59 other counters of partition 3, from a pointer
       held one past it, at cycle 1,183 with 1,046 events. It has D = 96,
       status reads taking owned slots every 28 cycles and phys 12 to 14
       outside the PHY's contract (recovered clock 10% fast, clock stopped
       as lock falls), and its NAKs start at cycle 129. A copy
       with a 10-bit NAK pre-counter fails it at both levels (ERR_COUNT 15,
       9 reads 247, 1,024 lost).
   * - E3
     - The promise that an event appears in its counter within 1,000 core
       cycles failed in the first sweep. One NAK on phy 15 at cycle 57,
       flushed last, reached the counter memory after 1,052 cycles with
       PHY_STATUS polled. The latency of 800 cycles left out status reads,
       which give about 910 in later sweeps.
     - medium
     - The promise is within 950 core cycles, or by core cycle 1,300 after
       the core reset ends if that is later (*PRAIA-LL interface*, AHB-Lite
       registers), from the error bound's 930 and 1,290 cycles.
     - errors run (counts 1,000 cycles after the events, in a later sweep),
       and a directed run reading the counter at the first-sweep bound
     - landed: directed run ``bound`` passes at both levels (one NAK at
       cycle 93, read from cycle 1,300), and fails when read at cycle 300
   * - E4
     - The status-read term took every PHY_STATUS read as costing a slot.
       A READ_DATA costs 4 cycles only when it takes the owned slot of an
       ERROR of partition 3, or of the word loaded ahead of it, and only a
       read whose slot has owner 3 can do that.
     - low
     - Such reads are at least 28 cycles apart, so a span of S cycles grows
       to at most S x 28 / 24 (*Control ring*, Error bound).
     - error bound
     - landed: error bound
   * - E5
     - The capacities of the narrowed counters were miscounted, since
       (2\ :sup:`7` - 2) x 10 is 1,260 and not 1,250, and (2\ :sup:`5` - 2)
       x 44 is 1,320 and not 1,276. The amount sent at a load holds the
       events of exactly the window, so ceil(W / R) is exact and one more
       event was counted needlessly.
     - low
     - The width table counts ceil(W / R) events against 2\ :sup:`w` - 1
       and gives the longest window each width holds.
     - error bound
     - landed: error bound
   * - E6
     - BREAK sent was listed among the kinds that occur at most once a
       connection. The connection state machine and the reference model
       count one for every BREAK received, in every state, so a PHY that
       sends BREAK in every dword gives one in every cycle.
     - low
     - BREAK sent keeps a full-width counter of 11 bits.
     - error bound, and the errors run (every counter against the
       reference model)
     - landed: errors run
   * - E7
     - The narrowed widths rest on repeats that no bench run drives: an OPEN
       request or reject every 8 cycles, and a lock loss every 10 cycles
       through a first window, which needs a raw clock faster than the
       PHY's contract allows. The change reopens the released design, so
       both levels must be signed off again.
     - low
     - The widths and the constants they rest on are stated in the error
       bound, which a change of those constants must revisit.
     - a directed run at the shortest repeats of kinds 5, 6, 11 and 12,
       with status polling and a response burst at the second START,
       checking ERR_COUNT exactly, and sign-off of both levels
     - landed: sign-off of both levels in run R26 (*R26: release 2.1
       run*), praia_quad SIGNOFF PASS and praia_ll SIGNOFF OPEN only on its
       two rows that are faults of the sign-off command (parasitics,
       electrical). Its coverage and mutant checks ran the review's bench,
       ``repeats`` included, at both levels, and every run passed. Directed
       run ``repeats`` passes at both levels with ERR_COUNT of kinds 4, 5,
       6, 11 and 12 exact, with OPEN requests and rejects 56 cycles apart at
       the shortest (the ring's round trip under the router's rules), a lock
       loss every 14 cycles within the PHY's contract and a forced stop
       every 48 cycles outside it. The repeats of 8 and 10 cycles were not
       reached, because the router's rules and the PHY's contract do not
       allow them.
   * - T1
     - The survivors' capture run fails on the patched RTL: "partition 1 (and
       2, 3): no RRDY given on every phy after RUN was set in test mode". It
       fills every phy's event queue once, and the first core reset in test
       mode now clears the receive sides of the later partitions.
     - high
     - Patch ``tests-survivors-capture.patch``: before RUN is set for
       partition 1 to 3, that partition's four phys get their RRDYs again.
       The frozen RTL passes the patched run as well.
     - survivors' bench, ``capture`` and ``link``, in the ECO
       configurations' bench, mutant and coverage checks
     - landed: runs R29 and R30
   * - T2
     - The plan took A1 from the RESET_B net of the phy's ``u_core_sync``,
       which is two or three nets a phy. Phy 3's two such nets and one of
       phy 1's already had 8 loads, the kit's fanout limit, and a first
       trial of the stage broke it on one net with 10.
     - medium
     - A1 is the nearest net of the core reset tree, traced from the
       multiplexer after ``u_reset_sync``, that has a load to spare,
       counting the multiplexers already placed. Every net of that tree is
       the pin in test mode.
     - the ECO stage's change list and check, sign-off ``electrical``
     - landed: runs R29 and R30
   * - T3
     - The sign-off's equivalence holds ``test_mode`` and ``scan_en`` at 0, so
       nothing planned proved the new test-mode function. An A1 on a wrong
       net would pass every planned formal run.
     - medium
     - An equivalence run of the ECO'd partition against the patched RTL
       with ``test_mode`` at 1 and ``scan_en`` at 0, and a run with the eight
       reset nets cut, which must be equal with ``test_mode`` free.
     - ``make eco_equiv``
     - landed: runs R29 and R30
   * - T4
     - A forced stop cannot be reached in test mode from the pins, since the
       raw side runs on the core clock and answers within 6 cycles. With the
       clock running through the reset, the frozen RTL fails only on
       internal state, and the recorded failure shows at the pins only with
       the clock stopped around the reset.
     - medium
     - The ECO reset bench reaches the forced stop in functional mode and
       carries it into test mode, and applies the reset with the clock
       running and stopped. It checks registers by name on the RTL and the
       pins and registers over the bus on a netlist.
     - ECO reset bench, failing on the frozen RTL, passing on the patched
       RTL and the routed tile
     - landed: runs R29 and R30
   * - T5
     - At RTL an unknown ``if`` takes the else branch, and on the frozen RTL
       ``stop_request`` stays unknown for ever in test mode while every
       output is known, so a count by outputs finds nothing. The receive
       side holds 766 flops a phy without a reset by design.
     - low
     - The test-mode four-state check counts flops by name against the list
       of flops without a reset, at RTL and on the routed tile.
     - test-mode four-state check
     - landed: runs R29 and R30
   * - T6
     - With the scan clock at 150 MHz in test mode the release of
       ``core_rst_n`` is not timed, and flops leave reset on different edges.
     - low
     - The integration notes ask for the release at the shift rate or with
       the scan clock stopped. The pulse length itself holds at any rate.
     - *PRAIA-LL integration*, Resets
     - landed
   * - T7
     - ``test_mode`` changing under a running recovered clock switches the
       clock multiplexers. The new multiplexer has no hazard with both data
       inputs at 1, as each input drives the output node through a clocked
       inverter.
     - low
     - The integration notes ask for ``test_mode`` to change only with
       ``core_rst_n`` low, released at least 3 cycles after.
     - *PRAIA-LL integration*, Resets
     - landed
   * - T8
     - A stop or forced stop in test mode still does not reset the raw and
       receive sides, since their requests stay masked by ``test_mode``.
     - low
     - Stated in *PRAIA-LL resets, stop and restart*, Test mode. The ECO
       reset bench applies a core reset after each handshake.
     - documents and the ECO reset bench
     - landed
   * - T9
     - The receive reset tree also drives one gate a phy that feeds the test
       enable of 8 receive bank clock gates. Those pins are timed in no mode.
     - low
     - Noted in the ECO run's record. The ECO stage's check reports the new
       reset endpoints and their slack in every scene.
     - the ECO stage's check, the partition's sign-off in shift
     - landed: runs R29 and R30
   * - T10
     - Two OR places with their fillers are narrower than the multiplexer,
       and one ``test_mode`` net feeds six of the eight ORs across the
       partition and is routed again whole.
     - low
     - The record gives each multiplexer's place and the nets routed again.
     - ``[frozen]`` ``cells_moved`` 0 and ``cells_added`` at most 16
     - landed: runs R29 and R30
   * - T11
     - The synchronizers' last-stage nets are also scan hops, and routing
       them again moves those hops' timing a little.
     - low
     - Name any slack that moves by more than 0.010 ns.
     - timing in both modes, scan shift check
     - landed: runs R29 and R30
   * - T12
     - The plan left out the documents, CI, the stage's time and the frozen
       four-state record.
     - low
     - Added to the job.
     - records and CI
     - landed: runs R29 and R30
   * - T13
     - Shift with ``core_rst_n`` held released keeps A1 at 1, so the raw and
       receive resets stay released as before.
     - none
     - none needed
     - scan shift check at both levels
     - landed: runs R29 and R30
   * - T14
     - A core reset of 3 cycles in test mode with ``scan_en`` at 0 asserts
       asynchronously and is far longer than the flops' minimum pulse.
     - none
     - none needed
     - ECO reset bench
     - landed: runs R29 and R30
   * - T15
     - Handshakes in flight at every step (RUN cleared, restart, lock loss
       and relock, RUN set, forced stop) at each cycle offset: the patched
       RTL clears everything, and with RUN at 0 no phy runs.
     - none
     - none needed
     - ECO reset bench
     - landed: runs R29 and R30
   * - T16
     - The multiplexer against an AND after each OR: the AND would take
       ``rst_n`` to flops that are not synchronizers in func.
     - none
     - The multiplexer is kept.
     - functional equivalence, sign-off ``crossings``
     - landed: runs R29 and R30
   * - T17
     - Power-up in test mode followed by a core reset: frozen, the raw side
       stays unknown and no phy can start; patched, nothing stays unknown.
     - none
     - none needed
     - test-mode four-state check
     - landed: runs R29 and R30
   * - T18
     - Recovery and removal of the new endpoints were estimated at 8.5 to
       9.5 ns and at least 12.5 ns at the partition, slow.
     - none
     - Quote the measured figures.
     - partition and flat timing in shift, slow and fast
     - landed: runs R29 and R30
   * - T19
     - In func the A1 arc is cut by the case analysis, and the
       multiplexer's A0 to X is 0.02 to 0.05 ns slower than the OR.
     - none
     - Name any slack that moves by more than 0.010 ns.
     - partition and flat timing in func
     - landed: runs R29 and R30
   * - T20
     - After the ECO no raw or receive flop escapes the test-mode reset but
       those without a reset by design. The 16 reset synchronizer flops
       hang on gates that equal ``rst_n`` in test mode.
     - none
     - none needed
     - test-mode four-state check
     - landed: runs R29 and R30
   * - T21
     - Crossings in func: A1 is deselected, so the reset entry still sees
       ``rst_n`` reach only synchronizers. Shift has one clock.
     - none
     - The entry is unchanged.
     - sign-off ``crossings``
     - landed: runs R29 and R30
   * - T22
     - No flop or latch is added, moved or stitched again, and the lockup
       latches' resets are tied high.
     - none
     - none needed
     - scan shift check, scan repair count
     - landed: runs R29 and R30
   * - U1
     - A write in its wait state when ``core_rst_n`` falls, with the reset
       at its minimum of 20 ns and the fall reaching the AHB side's alive
       synchronizer up to one core period late, as the constraints allow.
       The second synchronizer drops ``req_h`` up to 36.7 ns after the
       fall, the core side's reset synchronizer releases at 26.7 ns and
       its request synchronizer still sees ``req_h`` at 33.3 ns, so the
       write ends ERROR and is carried out after the reset.
     - high
     - The core side takes a request only after it has seen the request
       low since the core reset.
     - register bench, core reset of the minimum length with a late alive
       input
     - planned: run R33
   * - U2
     - Past the credit rules: the start of OPEN frame A is delivered, the
       buffer fills with its tail, and a BREAK and OPEN frame B follow. The
       BREAK's mark is owed, B's first dwords are dropped, and the open
       parser, whose frame state nothing cleared, completes A with B's
       tail: an OPEN request with A's address from a frame that the BREAK
       overtook.
     - high
     - The parser's frame state is cleared where the read side takes the
       BREAK's mark.
     - BREAK bench, ``splice`` run
     - planned: run R33
   * - U3
     - Core-output hold at the typical and fast corners was called
       impossible. It is so for an output launched on the rising edge, but
       a half-cycle output stage on a branch taken early from each
       partition's clock pin meets both the slow corner's setup and the
       fast corner's hold.
     - medium
     - None in the layout: the stage costs about 1,300 registers, a branch
       of its own in each partition and a duty-cycle limit on
       ``core_clk``, and the tile lies within 800 cells of its limit. The
       hold is listed as open with that reason (*PRAIA-LL timing
       constraints*, Port budgets).
     - top sign-off and flat timing, which report it
     - open: run R33
   * - U4
     - *PRAIA-LL specification*, Port budgets still gave each far-device
       figure as both minimum and maximum and said hold at the core ports
       was met by the same offset.
     - medium
     - The section states setup alone and refers to *PRAIA-LL timing
       constraints* for the minimums.
     - reading
     - landed
   * - U5
     - The partition's constraints give its core outputs a minimum of -0.1
       ns, and *PRAIA-LL timing constraints* said 0 ns and called the
       partition's minimums equal to the tile's, which holds at the slow
       corner only.
     - medium
     - The document gives -0.1 ns and says where the two agree.
     - reading
     - landed
   * - U6
     - The ratio of 1.77 between the corners holds for router outputs; PHY
       outputs allow 1.92.
     - low
     - Both ratios are given.
     - reading
     - landed
