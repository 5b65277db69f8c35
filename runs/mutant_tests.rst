Mutant tests
============

The closing run left five mutants of the partition and four of the top
alive. This record gives the test or check that now catches each, or the
reason why no run of the testbench can. Both mutant checks were run again on
commit b572838, with the same draw, since the RTL is unchanged.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level and draw
     - Closing run
     - This run
   * - partition, all modules
     - 27 of 30
     - 28 of 30
   * - partition, control logic
     - 18 of 20
     - 20 of 20
   * - top, all modules
     - 29 of 30
     - 29 of 30
   * - top, control logic
     - 17 of 20
     - 18 of 20

New checks
----------

The new run ``corners`` and one check in every run catch four of the nine.

The write clock of each buffer memory is the phy's recovered clock through
its gate, which passes the clock or holds it low. The testbench's model of the
2P memory now records the level of ``A_CLK``, each reopen after a stop (a
rising edge more than 1.5 periods after the last) and the address of the
first write after it. In every run the testbench requires the write clock to
be low 0.2 ns after each falling edge of the phy's recovered clock at the pin.
Mutant 11 of the partition writes the memory on the falling edge, and the
check fails at 64 ns in the first run that it meets::

   BENCH FAIL phy 11: buffer write clock high while the recovered clock is low

``corners`` stops every phy three times with lock low for four or five
cycles and the clock running, one phy of each partition at 3 Gb/s. At every
reopen of a write clock, lock and RUN must be set, the phy's deliveries at
``rtr_rx_valid`` (credit is given in every cycle) must have stopped at least 3
cycles before, because the read side is held from phase 1 and the gate opens
only after the acknowledge has crossed back, and the first write must be at
address 0. The closing RTL reopens at least 4.5 cycles after the last
delivery. Mutant 93 of the top reopens the gate on lock alone::

   BENCH FAIL phy 3: write clock reopened 1.8 cycles after the last delivery

Its first write after the reopen is still at address 0, because the core
side resets the receive domain before the first dword passes the pin register
and the decoder, so the delivery gap alone catches it. The first-write check
was seen to fail with its expected address changed to 1.

The same run then holds a CLOSE on phy 2 behind withheld credit, releases it
and lets lock fall 0 to 8 cycles later. In one of the nine trials the CLOSE is
the last dword delivered before the stop, in the stop's first cycle, which
*PRAIA-LL resets, stop and restart* (Stop order) now defines as delivered but
neither acted on nor counted. The counter of CLOSEs delivered must grow by
exactly the CLOSEs delivered ahead of the stop, the run fails if no trial hits
the first cycle, and no CLOSE may answer the one there. Partition mutant 93
counts it::

   corners: 5 CLOSEs acted on before a stop, 1 in its first cycle
   BENCH FAIL phy 2: 6 CLOSEs counted around stops, expected 5

With the sweep cut to delays of 6 to 8 cycles no trial reaches the first
cycle, and the run fails with ``no CLOSE delivered in the first cycle of a
stop``. Seeds 2 to 5 each hit the first cycle once, with 5 or 6 CLOSEs
delivered ahead of the stop and reopens at least 4.5 cycles after the last
delivery.

Last, BREAKs every eight dwords on all phys but phy 1 keep requests in every
slot that partitions 1 to 3 may take and keep partition 0 offering all the
time. Five invalid dwords and a delimiter error on phy 1 must be counted within
the interface's 1,000 cycles. Partition mutant 90 lets the ERROR gap run on
past zero, so an ERROR that finds the offer register busy waits another 16
cycles, and under this load no ERROR of phy 1 is placed within 1,000
cycles::

   BENCH FAIL phy 1: 0 of 5 invalid dwords counted 1,000 cycles after they were received

Survivors of release 2.0
------------------------

The release 2.0 run (*R21*, commit 05d04fe) drew its mutants from the gated
RTL. The partition caught 29 of 30 and 19 of 20, the top 26 of 30 and 16 of 20,
each at or above its bar (85% and 70%).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - partition 13, core clock inverted at ``A1`` of an rx clock multiplexer
     - as partition 12 of release 1.1 below: ``A1`` is selected only by
       ``test_mode``.
   * - partition 109, ``err_event_overflow`` never reset
     - the register loads in every core cycle, so only its value in the
       first cycle after reset differs. The mutant check starts from zeros,
       where the two agree; from another start value the pre-counter would
       count one event. Not tested.
   * - top 7, ``head_type == PRIM_EOAF`` stuck at 0 in the transmit
       scheduler's ``head_end``
     - ``head_end`` ends the scrambler's frame at EOAF. No run checks the
       transmitted dwords after an address frame against a descrambler, so a
       frame that the scrambler does not see end goes unnoticed. A better test
       is open.
   * - top 21, ``test_mode`` inverted in a reset synchronizer
     - as top 21 of release 1.1 below.
   * - top 25 and 28, a constant bit of ``error_count + 1`` and bit 1 of
       ``error_count`` stuck at 1 in the elastic buffer
     - the receive error counts cross to the core as four-bit Gray counts;
       both mutants change the count only after several errors of one kind
       within the core's sampling window, which the errors run does not
       produce. A better test is open.
   * - top 96, ``restart_pending`` at the end of a forced stop
     - equivalent, by the committed proof below (``make proofs``).
   * - top 100, HRDATA loaded during an ERROR response
     - not tested by the project's testbench. The register bench
       ``tests/regs``, added after the release run, catches it and a
       STOP_COUNT write that loads a neighbouring row; in its own mutant run
       on 963f6b3 both were caught (26 of 30 and 18 of 20).

Tests after release 2.0
-----------------------

The bench ``tests/survivors`` (top ``praia_survivors_tb``) drives the tile
from its ports, as the register bench does, and is an extra bench of both
levels, the partition's through the tile as its main bench is. It adds two
runs to every mutant.

``capture`` runs the tile in test mode with ``scan_en`` at 0. There every rx
multiplexer takes the core tree and every rx gate is held open (*PRAIA-LL
specification*, Clocks and modes), and every reset synchronizer passes its pin
(*PRAIA-LL resets, stop and restart*, Test mode). Before release 2.2 test mode
never reset the raw and receive sides of a phy, so the run first runs and
stops every phy in functional mode to clear them. All clocks then stop low, ``test_mode`` rises
and ``scan_clk`` (40 ns) runs the tile. The write clock at each phy's buffer
memory, as its model reports it, must rise and fall with ``scan_clk``. With
the phys stopped, each event queue fills and drops the last 9 of 17 RRDYs.
The phys then run one partition at a time. A phy's core side signals its first
dropped RRDY in the cycle in which it gives its first RRDY, so the clock stops
as the last phy of the partition gives one, and ``core_rst_n`` is pulsed with
the clock stopped. Every register that the reset reaches is cleared
asynchronously (*PRAIA-LL resets, stop and restart*, Resets), so the
partition's 64 counters must read 0 after the sweep. The last reset is
released with ACK on every phy's ``rtr_tx_event`` for two edges. Events need
no credit and are taken in every cycle (*PRAIA-LL interface*, Transmit path),
so every phy must send exactly two ACKs once RUN is set.

``link`` runs in functional mode with every recovered clock 25% fast, as the
errors run of the testbench does for phy 15, so that RRDYs outrun the core's
reads of the event queue. Phy n receives a burst of 5 + n invalid dwords,
40 + 3n RRDYs back to back and, with credit withheld, a frame of 240 + n
dwords and 40 more with two ALIGNs after each, so that the dwords dropped by
the full buffer reach the core side one at a time. Its counters of invalid
dwords, buffer overflow and dropped events must equal what the router did not
receive. On the transmit link the router sends idle dwords, an address frame
and a data frame. Content must leave scrambled from ``16'hFFFF`` at each start
delimiter, computed with the reference model's scrambler, and idle dwords,
those after EOAF included, as given.

Each mutant was applied by hand to a copy of the RTL at the instance that the
draw names (not by the sign-off command's draw), and the bench was built with
the sign-off command's simulator options and run from zeros and from all ones,
as the bench and mutant checks do. Every mutant but top 109 fails a run, the
same line from both starts, and the other run passes.

.. list-table:: Release 2.0 survivors against the new runs (copies of the RTL)
   :header-rows: 1

   * - Mutant
     - Run
     - Check
     - Result
   * - partition 13, core clock inverted at ``A1`` of phy 1's rx clock
       multiplexer
     - ``capture``
     - the buffer write clock rises with ``scan_clk``
     - ``BENCH FAIL phy 1: buffer write clock did not rise with scan_clk at
       1437.7 ns in test mode``
   * - partition 109, ``err_event_overflow`` of phy 3 never reset
     - ``capture``
     - no count after a reset with the clock stopped
     - ``BENCH FAIL phy 3: ERR_COUNT 3 reads 1 after a reset in test mode,
       expected 0``
   * - top 7, ``head_type == PRIM_EOAF`` stuck at 0 in ``head_end`` (phy 2)
     - ``link``
     - idle dwords after EOAF leave unscrambled
     - ``BENCH FAIL phy 2: transmitted dword 10 (idle dword after EOAF) is
       6bed25c7 k 0000, expected 5a020a74 k 0000``
   * - top 21, ``test_mode`` inverted in partition 0's reset synchronizer
     - ``capture``
     - ACKs given at the release are taken
     - ``BENCH FAIL phy 0: 0 ACKs sent for 2 given in the first cycles after
       a reset in test mode``
   * - top 25, constant bit 0 of the first ``error_count[kind] + 4'd1`` of
       ``error_gray`` inverted (phy 4)
     - ``link``
     - exact count of dropped events
     - ``BENCH FAIL phy 4: ERR_COUNT 3 reads 18, expected 8 RRDYs dropped by
       the event queue``
   * - top 28, bit 1 of ``error_count`` stuck at 1 (phy 6)
     - ``link``
     - exact count of dropped events
     - ``BENCH FAIL phy 6: ERR_COUNT 3 reads 19, expected 9 RRDYs dropped by
       the event queue``
   * - top 109, the valid bit of the ring head's west register never reset
     - none
     - equivalent (below)
     - both runs pass

The netlists of the release run's own mutant check (its ``mutated.v`` with
``+signoff_mutant``, run from all ones as that check runs them) give the same
lines for top 7, 21, 25 and 28 and partition 109, and pass both runs with no
mutant and with top 109. There partition 13 fails on phys 1, 5, 9 and 13,
because that netlist stands for every partition of the tile.

These findings correct the survivors table above, which also leaves out top
109.

- Top 25 and 28 sit on the count of dropped events (kind 2). In the release
  run's netlist the changed bit is on the register clocked by the gate of
  ``g_error[2]``, although the description of 28 names ``error_count[1]``, and
  the runs on that netlist fail on ``ERR_COUNT 3``. A single dropped event
  already shows. Top 25 leaves the Gray count at 0 for the first event and
  top 28 turns it into 3. They survived because only phy 15 drops events in
  the testbench. The copies were made for every kind, and each fails
  ``link``, for example ``BENCH FAIL phy 6: ERR_COUNT 2 reads 55, expected 27
  dwords dropped by the buffer`` for top 28 on the buffer overflow count.
  On that count top 28 passed an earlier version of the run, whose dropped
  dwords came back to back. The mutant's count then ran ahead of the core side
  by more than a four-bit Gray count holds, and the total happened to match,
  so the frame now ends with spaced dwords.
- Partition 109 does not change the ports in functional operation. The
  register loads 0 on every core edge while ``read_hold`` is 1, which the
  core reset sets, and the partition's reset synchronizer holds the
  pre-counters in reset for the two edges after the pin's release. Only in
  test mode, where the pin releases them at once, is a value held from before
  the reset counted at the first edge. The mutant check's runs start from all
  ones (``+verilator+rand+reset+1``), not from zeros.
- Top 109 is equivalent. Only the valid bit of ``west_q`` loses its reset, so
  it can differ from the original only while the reset is asserted and up to
  the first edge after its release. In that time the rest of ``west_q`` holds
  its reset value, kind 0. Every reader (the open arbiter, and the ring
  head's status, error and read-data paths) takes a word only with one of the
  westbound kinds, 8 to 13. ``make proofs`` now proves it (below).

Top 109 was put to the proof flow at commit 6a5e5fb, with the valid bit as a
flip-flop without reset that loads the ring's valid bit at every edge, reset
or not. The ring's input is free in every step, so the bit may take any value
while the reset is asserted. Judged at the ring head's own outputs the claim
is false, and the proof rejects it at once::

   make -f proofs/proofs.mk mutant_top_109_head_alone

.. code-block:: text

   proof top_109_head_alone: output word_valid differs in step 1, trace build/proofs/top_109_head_alone/top_109_head_alone/engine_0/trace.vcd
   proof top_109_head_alone: FAIL, the mutant (rtl/praia_ring_head.sv:96 in praia_ring_head, 12 outputs) is not proved equal (3 s)

The claim itself is made on a wrapper of the proofs that holds the ring head
and the open arbiter, its one reader of ``word_valid``, wired as the tile
wires them, with every other output of both compared. It ended undecided at
the time limit of 900 s, one engine on a shared machine::

   make -f proofs/proofs.mk mutant_top_109 PROOF_SECONDS=900

.. code-block:: text

   proof top_109: TIMEOUT, the mutant (rtl/praia_ring_head.sv:96 in praia_ring_head_reader, 17 outputs) is not proved equal (901 s)

The arbiter's sixteen address, rate, protocol and tag registers make the
state space far larger than that of mutant 96, and an output comparison
gives the engine no invariant that pairs the two copies' registers. ABC's
signal correspondence later closed it (Equivalence proof of top 109).


.. list-table:: Run times, Verilator, one run at a time beside the release run
   :header-rows: 1

   * - Run
     - Simulated
     - RTL
     - Release run's mutant netlists
   * - ``capture``
     - 233.3 us
     - 0.9 to 1.3 s
     - 1.0 to 2.7 s
   * - ``link``
     - 18.5 us
     - 0.4 to 0.7 s
     - 0.6 to 0.9 s

``capture`` spends most of its time reading 256 counters through the bus at
40 ns. ``link`` stops the recovered clocks before it reads the counters. Both
runs pass from zeros, from all ones and from random starts (seeds 3 to 5). The
sign-off command's lock, design and bench checks pass on this commit (bench
143 s), and its coverage check builds and passes the new bench on both levels
(all benches, lines 99.8% and 99.7%, branches 99.4% and 99.2%).

Some things remain unchecked. Test mode is run with ``scan_en`` at 0 and only
for clocking, reset release and the clearing of error events. A core reset in test mode
does not reset a phy whose restart handshake is in flight, because its raw
side is held released. Such a phy was seen to restart by itself after the
reset, with RUN at 0, and to count its receive side's stale errors, so the
run stops the clock only once every phy of the partition runs. The
functional ECO of release 2.2 removes this weakness (*R29: functional ECO of
the test-mode resets*), and its patch of this run fills each later
partition's event queues again, since the core reset in test mode now clears
them. Overflowing
the event queue needs recovered clocks faster than the PHY contract allows,
and the buffer overflow is tried in IDLE only.

Both levels' mutant checks were then run with the new bench, by the
project's test command in a clean clone of commit 5eeaa5f with an empty
``HOME`` (55 minutes in all). The draws are those of the release run, so
the sign-off command's own mutants now stand in for the copies above.

.. list-table:: Mutant checks with the register and survivors' benches
   :header-rows: 1

   * - Level and draw
     - Release run (R22)
     - With the survivors' bench
     - Survivors
   * - partition, all modules
     - 29 of 30
     - 30 of 30
     -
   * - partition, control logic
     - 19 of 20
     - 20 of 20
     -
   * - top, all modules
     - 26 of 30
     - 30 of 30
     -
   * - top, control logic
     - 18 of 20
     - 18 of 20
     - 96 (proved equivalent) and 109 (argued equivalent)

Top 7, 21, 25 and 28 are caught by ``link`` and ``capture`` as above. Top
103 of the control draw (``test_mode`` stuck in the rx clock control), which
the release run set aside by rule as showing only in scan mode, is now caught
by ``capture`` and counts in the draw, so the redrawn 112 is not drawn. By
the project's testbench alone, which is what binds at a release, the top
catches 86.7% and 75.0%, and the partition 96.7% and 95.0%. Coverage with
every bench is 99.8% of lines and 99.4% of branches in the partition and
99.7% and 99.2% at the top.

Survivors of release 1.1
------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - partition 12, core clock inverted at ``A1`` of phy 1's rx clock
       multiplexer
     - ``A1`` is selected only by ``test_mode``, which is 0 in functional
       operation (*PRAIA-LL interface*, Clocks, resets and stop).
   * - partition 21, bit 7 of ``pre_count[97]`` stuck at 0
     - Bit 97 of the flat net is bit 7 of counter 54 (``$aldff`` cell
       ``pre_count[54]`` drives bits 90 to 99 in the mutant check's
       ``rtl.json``), the OPEN_REJECTs sent of the partition's phy 3. It is set
       only by 128 rejects between two flushes of that counter. A reject
       needs an address frame of 8 dwords and a request and response round
       trip over the ring and the OPEN bus, some 15 cycles at least, while
       the sweep reaches every counter within 768 cycles of its last flush,
       so a flush carries about 50 at most.
   * - top 21, ``test_mode`` inverted in partition 0's reset synchronizer
     - In functional operation the partition's core registers leave reset at
       the pin's release, two core cycles before the others. In those cycles
       the top is still in reset and its ring slots are empty, RUN is 0, and
       the router gives neither credit nor transmit dwords before the initial
       transmit credits. What the partition does in them (a disable timer and
       the raw side's first stop request) settles to the same state before
       START reaches it, 8 cycles after the top's release, and all ten runs
       pass with the mutant, the resets run's core reset at every phase and in
       every cycle of a stop included. The mutant differs at the ports only in
       shift.
   * - top 96, ``restart_pending`` forced to 0 at the end of a forced stop
     - Equivalent. ``restart_pending`` is set only in ``CORE_RUNNING`` and
       cleared on the edge that enters ``CORE_FORCE``, so it is 0 throughout
       ``CORE_FORCE``. The committed proof below shows the mutant equal to the
       original at every output of ``praia_rx_clock_ctrl`` from reset.
   * - top 111, ``west_q`` (the arbiter's ``word_valid``) not reset
     - Its readers (arbiter, error counters, sequencer, status read) share
       the top's synchronized reset, which is released two core edges after
       the pin. The first of those edges loads ``west_q`` from partition 0's
       westbound register, which its own synchronizer still holds empty, so
       no reader ever sees the old value. With the synchronizers bypassed in
       shift a stale request would show.

Equivalence proof of top 96
---------------------------

Top mutant 96 clears ``restart_pending`` in the last cycle of a forced stop,
in the branch ``timer == FORCE_HOLD_CYCLES - 1`` of ``CORE_FORCE``
(``rtl/praia_rx_clock_ctrl.sv``, line 210). The mutant check was run again on
commit 3273c19 (``signoff run signoff/praia_ll.toml --only mutants``, 495 s).
It passes with the same survivors, top 21, 96 and 111, and names 96 at the
same line. The proof of 96 is committed as a make target::

   make -f proofs/proofs.mk mutant_top_96

Each mutant is a file in ``proofs/mutants`` that gives the RTL file, the
line, the text expected on it and its replacement, the resets to hold in the
first step and, where needed, the module (for a file of several) and the
design description (the tile's by default). A
mutant that a later draw leaves alive is proved by adding such a file, and
``make -f proofs/proofs.mk proofs`` proves every mutant listed as equal in
``proofs/proofs.mk``. The target fails, and names the line where the text
now stands, when the RTL has moved it.

Both versions are read with Yosys (``read_slang``) from the file list of the
design description, and the module that holds the line is flattened. Every
clocked register and latch is put on one global step (``clk2fflogic``), so
that each clock is an input that may change in any step. A miter compares
every output of the two versions in every step, with every input free. Both
start from zeros, including the samples that ``clk2fflogic`` keeps of the
clocks, and ``core_rst_n`` is low in the first step. The kit's clock gate and
clock multiplexer are modelled in ``proofs/cells.sv``, the gate with its
latch. PDR (``abc pdr`` under SymbiYosys) decides the proof, and the target
passes only on its PASS: a counterexample, an undecided run or the time-out
(600 s) fails it. Outputs equal under every input at the module give equal
outputs of the tile. The sign-off command's own proof, which works on the
whole design, stayed undecided.

.. code-block:: text

   proof top_96: PASS, the mutant (rtl/praia_rx_clock_ctrl.sv:210 in praia_rx_clock_ctrl, 9 outputs) equals the original at every output in every step from reset (12 s)

The argument for 96 rests on ``restart_pending`` being 0 throughout
``CORE_FORCE``. The same claim for ``CORE_RUNNING`` is false, since
``ctl_restart`` sets the flag there. The mutant ``core_running_claim`` clears
``restart_pending`` in every ``CORE_RUNNING`` cycle without ``ctl_restart``
(line 164), so it would equal the original only if that claim held. Its proof
fails with a counterexample of 30 steps::

   make -f proofs/proofs.mk mutant_core_running_claim

.. code-block:: text

   proof core_running_claim: output rx_clk differs in step 30, trace build/proofs/core_running_claim/core_running_claim/engine_0/trace.vcd
   proof core_running_claim: FAIL, the mutant (rtl/praia_rx_clock_ctrl.sv:164 in praia_rx_clock_ctrl, 9 outputs) is not proved equal (2 s), see build/proofs/core_running_claim/sby.log
   make: *** [proofs/proofs.mk:12: mutant_core_running_claim] Error 1

In the trace both versions enter ``CORE_RUNNING`` in step 19, and
``ctl_restart`` in step 20 sets ``restart_pending`` in both. The mutant
clears it in step 23 while the original holds it, so the stop command that
the raw side receives differs from step 28, and the gate keeps ``rx_clk``
running in the mutant where the original has closed it in step 30.

The proof of 96 with a time limit of 3 s (``PROOF_SECONDS=3``) ends
``TIMEOUT`` and fails the target, and a mutant file whose line no longer
holds its text fails before any proof runs::

   proof: rtl/praia_rx_clock_ctrl.sv:211 does not hold 'if (timer == 6'(FORCE_HOLD_CYCLES - 1)) begin' once; it stands on line 210

Equivalence proof of top 109
----------------------------

Top 109 is proved on the wrapper of the ring head and the open arbiter
(Tests after release 2.0), where PDR on the outputs alone stayed undecided.
A mutant file can claim more than equal outputs. Each claim is one more
assertion of the miter, proved with the outputs and never assumed, and a
failing claim is named with its step, as a failing output is.

.. list-table:: Claims and prover of a mutant file
   :header-rows: 1

   * - Key
     - Effect
   * - ``pair_registers``
     - every flip-flop and latch of the original is claimed equal, in every
       step, to the one of the mutant that drives the flat wire of the same
       name; a register of one version alone is left out and listed
   * - ``unpaired``
     - registers (flat wire names) left out of the pairing
   * - ``invariants``
     - expressions over signals of both versions, written
       ``original.NAME`` and ``mutant.NAME`` with the flat name
   * - ``engine``
     - the prover under SymbiYosys, ``abc pdr`` when not given
   * - ``depth``
     - the depth of a bounded engine or of k-induction (``smtbmc``)

The file of top 109 pairs 180 registers, of which ``west_q`` is one, and
leaves out only the mutant's ``u_ring_head.west_valid``. Its one invariant
states the argument above, that the valid bits differ only while the
original's ``west_q`` holds ``RING_EMPTY`` (bit 42 is the valid bit)::

   mutant.u_ring_head.west_valid == original.u_ring_head.west_q[42] || original.u_ring_head.west_q == 0

Its engine, ``abc scorr; pdr``, runs ABC's signal correspondence ahead of
PDR. ``scorr`` proves by induction from the initial state which signals of
the model are equal in every step and merges them. Here it leaves no latch
and no AND node, so PDR finds every assertion constant. Run by itself on the
same model (``scorr -v``), it took the 4544 latches and 33,500 AND nodes to
none in 6.7 s. At commit 722286f::

   make proofs

.. code-block:: text

   proof top_96: PASS, the mutant (rtl/praia_rx_clock_ctrl.sv:210 in praia_rx_clock_ctrl, 9 outputs) equals the original at every output in every step from reset (17 s)
   proof top_109: 180 registers paired; left out: u_ring_head.west_valid (mutant)
   proof top_109: PASS, the mutant (rtl/praia_ring_head.sv:96 in praia_ring_head_reader, 17 outputs, 180 register pairs, 1 invariants) equals the original at every output in every step from reset (13 s)

The target took 32 s in all. The table gives every proof run of top 109,
each with its time limit. The first is the run at commit 6a5e5fb (Tests after
release 2.0), and the second the same file with ``smtbmc yices`` as its
engine, run by ``make -f proofs/proofs.mk mutant_top_109``. The third and
fourth were run from copies of the file under ``build/``, which are not
committed.

.. list-table:: Proofs of top 109 on the ring head with its reader
   :header-rows: 1

   * - Engine
     - Claims
     - Result
     - Time
   * - ``abc pdr``
     - outputs
     - TIMEOUT
     - 901 s of 900
   * - ``smtbmc yices``, depth 4
     - outputs, pairs, invariant
     - TIMEOUT, base case passed, induction over one step undecided
     - 602 s of 600
   * - ``abc pdr``
     - outputs, pairs, invariant
     - TIMEOUT, 186 of 187 assertions proved, ``opn_req_addr`` undecided
     - 302 s of 300
   * - ``abc scorr; pdr``
     - outputs
     - PASS
     - 14 s
   * - ``abc scorr; pdr``
     - outputs, pairs, invariant
     - PASS
     - 13 s

Signal correspondence alone closes the proof, then, and the stated claims are
not needed for it. They are kept because with them the proof also checks the
argument of the records, which the outputs alone do not state.

A false claim fails. The file ``top_109_valid_claim`` claims that the
mutant's valid bit always equals the original's, which the reset breaks, with
the same pairs and engine::

   make -f proofs/proofs.mk mutant_top_109_valid_claim

.. code-block:: text

   proof top_109_valid_claim: invariant 'mutant.u_ring_head.west_valid == original.u_ring_head.west_q[42]' fails in step 1, trace build/proofs/top_109_valid_claim/top_109_valid_claim/engine_0/trace.vcd
   proof top_109_valid_claim: FAIL, the mutant (rtl/praia_ring_head.sv:96 in praia_ring_head_reader, 17 outputs, 180 register pairs, 1 invariants) is not proved equal (12 s), see build/proofs/top_109_valid_claim/sby.log

SymbiYosys replays ABC's trace on the whole model, and the assertion fails
there at the same step. ``top_109_head_alone`` still fails at step 1 (1 s).
Two more runs from files under ``build/`` failed as they must. The mutant
``core_running_claim`` with ``pair_registers`` fails on ``register
restart_pending differs in step 17`` (2 s), and with ``abc scorr; pdr`` on
``output rx_clk differs in step 26`` (2 s). An invariant that names a signal
the design does not have stops the run before any proof.

A pass rests on ABC alone, since no second engine decided the claims of top
109. The claims were proved on the wrapper of the ring head and the open
arbiter with the models of ``proofs/cells.sv``, not on the tile. The proof does not
change the sign-off command's mutant check, which draws and judges its
mutants itself.

Bench time
----------

The sign-off command's bench check passes on both levels, with the
figures of the closing run (restart run: 200 stops, worst resume 30.1 cycles,
no dword lost or duplicated). It notes 53 s (partition) and 54 s (top) for
all runs together, on a machine that ran other simulations at the same time.
The same binaries of the closing run and of this commit, run one after the
other, took the times below in seconds.

.. list-table:: Run times, Verilator, seed 1, one run at a time
   :header-rows: 1

   * - Runs
     - Closing run's bench
     - This bench
   * - the nine runs of the closing run, first round
     - 47.7
     - 46.7
   * - the nine runs of the closing run, second round
     - 47.1
     - 50.2
   * - ``corners``
     -
     - 1.2 and 1.3

The nine runs took 33 s in the closing run, so the machine ran about 1.4
times slower. ``corners`` adds about 1.3 s there, some 34 s in all, and the
other checks add no time beyond the spread between rounds.

Not checked
-----------

The reopen checks run only in ``corners``, not in the restart run with its
clock stops and glitches. The first-cycle trial depends on the sweep of nine
release delays covering the stop's onset at both phases of lock. The flush
test measures one counter latency under one load, not the worst case of
*Control ring* (Latency). None of the survivors above was tried in shift
mode in the testbench. The proof of top 96 leaves ``test_mode`` free and so
covers shift as well, but its models of the clock gate and clock multiplexer
were not compared with the kit's own, and top 21 and 111 were not put to a
proof.
