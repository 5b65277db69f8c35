Directed runs of the design review
==================================

The bench ``tests/review`` (top ``praia_review_tb``) drives the tile from its
ports through the first error sweep after reset, for rows E1, E2, E3 and E7
of *PRAIA-LL design review*. It is an extra bench of both levels, the
partition's through the tile as its main bench is. The RTL is that of
release 2.0 with its one change after the freeze, unchanged.

Every run releases ``hresetn`` and then ``core_rst_n``, writes RUN for every
phy 12 hclk cycles later and polls PHY_STATE until every phy runs, which was
at core cycle 93 after the reset's release. In ``bound`` and ``nak`` every
phy then receives 3 invalid dwords and an EOF outside a frame. The router
gives credit in every cycle and, in every run but ``nak_last``, sends 26 OPEN
responses in consecutive cycles from cycle 250, one a phy in turn, so that
the burst covers the end of the counter clear (*Control ring*, Start after
reset). Each phy is in
IDLE and ignores its response, but every response still goes on the ring
ahead of the sequencer and holds the second START back. PHY_STATUS of phys
12 to 15 is read in turn until the checks begin, so that read data takes
owned slots of partition 3. The recovered clocks run 100 ppm slower than the
core clock, except where a run says otherwise.

``bound`` (rows E1 and E3) sends one NAK on every phy with the other errors.
At core cycle 1,300 after the reset's release it reads ERR_COUNT 9 of phy 15,
then of phys 11, 7 and 3, one a partition, and each must read 1
(*PRAIA-LL interface*, AHB-Lite registers). After 950 more cycles every
counter given an event, and the event overflow counter, must read exactly.

``nak`` (row E2) sends phy 15 a NAK in every dword from cycle 93 to cycle
1,400, 1,307 in all, with the same burst and polling. Every NAK must be given
on ``rtr_rx_event``, ERR_COUNT 15, 9 must read 1,307 and ERR_COUNT 15, 3 must
read 0, with every other count exact.

``nak_last`` (row E2) reaches the row's case. A good data frame on phy 15,
followed by CLOSE, DONE and an EOF outside a frame, stops partition 3's sweep
pointer on phy 15's frame counter (counter 58 of the partition), one past its
NAK counter, where it stays until flushing begins. The pointer steps one
counter a cycle from reset until it meets a non-zero counter, so it leaves
counter 57 at cycle 123 and stands on counter 58 from cycle 124. An error
reaches its counter at least 9 cycles after the pins, so every other event of
partition 3 starts at the pins at cycle 116, behind the pointer. Phys 12 to 14
receive an invalid dword, an EOF outside a frame, a NAK, CLOSE, DONE, an empty
frame and an empty address frame, a good OPEN frame that the router rejects
at once, 280 frame dwords with credit withheld until their buffers overflow,
60 NAKs that overflow the event queue, a BREAK after the reject, a lock low
for 8 cycles and a lock low with the clock stopped for 60 cycles. Phy 15
receives an invalid dword, the two empty frames and an OPEN frame, then a NAK
in every dword to cycle 1,400, with one BREAK after its reject.

Phys 12 to 14 break the PHY's contract twice: their recovered clock runs 10%
faster than the core clock, and their clock stops as lock falls. The router
withholds their credit for longer than its 200-cycle stall. Phy 15 keeps
the contract.

The second START would leave at cycle 259 without responses. In ``nak_last``
96 responses, the most that the error bound allows for D, arrive in
consecutive cycles from cycle 258 and hold it back to cycle 355, so that
partition 3 flushes from cycle 359. They go to phys 0 to 11, so that none
rejects a request of partition 3. The bus clock runs at 96.4 MHz, below the
interface's 100 MHz, with 18 hclk cycles to 28 core cycles, and a PHY_STATUS
read of phys 12 to 15 starts every 18 hclk cycles. Every read then leaves the
top 28 core cycles after the last, in a slot of owner 3, the shortest spacing
that the error bound allows for such reads. From the first ERROR on, each
answer takes the owned slot of an ERROR or of the message loaded ahead of it
and costs the sweep 4 cycles, so the ERRORs come 12 and 16 cycles apart in
turn. Reads that the burst would hold back are left out, because they would
leave late and in another phase. The reads start at hclk edge 12 of the run
and every 18th after it (``+read_phase=12``), a phase chosen on this RTL for
the first ERROR.

The run checks that every NAK is given on ``rtr_rx_event`` and that
ERR_COUNT 15, 9 reads exactly the NAKs sent. Built with ``PRAIA_REVIEW_PROBE``
defined, as ``make review_bench`` builds it, it also reads partition 3's ring
node inside the RTL, checks that the pointer stands on counter 58 at cycle
125 and that the sweep begins there, and prints when flushing begins, how
many reads took an owned slot while a message waited, and the load of the
NAK counter. The sign-off configurations give the bench no define, so that it
also builds on a netlist.

``repeats`` (row E7) drives kinds 5, 6, 11 and 12 of partition 3 at their
shortest repeats to cycle 1,200. Phys 12 and 15 receive good OPEN frames
back to back, and the router rejects each OPEN request in the cycle after it
appears, so every frame that arrives while a request is out is an address
frame error. Phy 13's lock is low for 4 cycles and high for 10, on a clock
that keeps running. Phy 14's lock falls with its clock stopped for 36
cycles, which the PHY's contract does not allow, and both return for 12
cycles. The burst goes to phys 0 to 11 only, so that no burst response
rejects a request of partition 3. ERR_COUNT 5 and 6 of phys 12 and 15 must
each equal the requests on the OPEN bus, ERR_COUNT 4 the frames less the
requests, ERR_COUNT 13, 11 the lock drops and ERR_COUNT 14, 12 the clock
stops.

Commands and results
--------------------

The runs were made with::

    make -f tools/bench.mk -j 1 review_bench

which builds each level's design files with the files that its sign-off
configuration gives the bench, in the simulator, one run a level and test,
and writes ``build/bench/review/LEVEL/TEST/result.txt``.

.. list-table:: Directed runs, RTL of the branch's base
   :header-rows: 1

   * - Level
     - Run
     - Result
     - Wall time (build and run)
     - Simulated
   * - ``praia_quad``
     - ``bound``
     - pass
     - 1.1 s
     - 23.2 us
   * - ``praia_quad``
     - ``nak``
     - pass
     - 2.1 s
     - 23.4 us
   * - ``praia_quad``
     - ``nak_last``
     - pass
     - 1.4 s
     - 23.9 us
   * - ``praia_quad``
     - ``repeats``
     - pass
     - 0.7 s
     - 15.7 us
   * - ``praia_ll``
     - ``bound``
     - pass
     - 1.3 s
     - 23.2 us
   * - ``praia_ll``
     - ``nak``
     - pass
     - 1.5 s
     - 23.4 us
   * - ``praia_ll``
     - ``nak_last``
     - pass
     - 1.9 s
     - 23.9 us
   * - ``praia_ll``
     - ``repeats``
     - pass
     - 1.8 s
     - 15.7 us

All eight took 14.0 s one at a time. The runs print::

    bound: NAKs queued at cycle 93, 26 responses from cycle 250, 43 PHY_STATUS reads, bound read at cycle 1300
    nak: 1307 NAKs on phy 15 from cycle 93, 1307 given on the event port, 26 responses from cycle 250, 48 PHY_STATUS reads
    nak_last: other events from cycle 116, 1271 NAKs on phy 15 from cycle 129, 1271 given on the event port, 96 responses from cycle 258, 4 rejects, 41 PHY_STATUS reads 18 hclk apart, 0 late
    nak_last: 60 of partition 3's 64 counters loaded
    nak_last: flushing from cycle 359, 29 status reads in an owned slot with a message waiting before the NAK counter's load
    nak_last: first load counter 58, NAK counter loaded at cycle 1183 as load 60 with amount 1046, 1047 NAKs given by then
    repeats: until cycle 1200, 140 and 140 OPEN frames on phys 12 and 15, 13 and 14 requests rejected, shortest request repeat 56 and 64 cycles
    repeats: 80 lock drops on phy 13 (low 4, high 10 cycles), 24 clock stops on phy 14 (low 36, high 12 cycles), 26 responses from cycle 250, 41 PHY_STATUS reads

Both levels give the same lines. ``nak_last`` also names the four counters
of partition 3 that stay zero, overflow, event overflow, lock loss and forced
stop of phy 15, each of which would cost phy 15 NAKs.

The NAK counter is loaded last, after 59 counters, 824 cycles after flushing
began. That is 59 steps of 12 cycles and 29 reads of 4 cycles, against the
826 cycles (59 x 12 x 28 / 24) that the error bound's read term gives for 59
steps. Its load carries 1,046 events, so a 10-bit counter, which holds
1,023, wraps in it. The previous form of the run loaded the counter at cycle
983 with 834 events, and the changes below made up the difference.

.. list-table::
   :header-rows: 1

   * - Change
     - NAK counter's load (cycle, amount)
   * - previous ``nak_last`` (26 responses from cycle 250, reads 27 to 29
       cycles apart on a 100 MHz bus)
     - 983, 834
   * - previous ``nak_last`` with ``+burst=96``
     - 1,051, 902
   * - 96 responses from cycle 258, reads locked 28 cycles apart
     - 1,163, 1,014
   * - reads during the burst left out, start phase chosen
     - 1,167, 1,018
   * - overflow on phy 12 ahead of its fast NAKs, so that its counter is
       loaded, phy 15's CLOSE, DONE and EOF ahead of the pointer's stop, and
       the other events from cycle 116
     - 1,183, 1,046

The middle rows come from intermediate forms of the bench on ``praia_ll``.
With the final bench, the start phases 17 and 2 give 1,038 and 1,042 events.
With the other runs' 26 responses from cycle 250, flushing begins at cycle
281 and the NAK counter is loaded at cycle 1,015 with 878 events as load 54,
because the sweep then passes six counters of phys 12 to 14 before their
events. Partition 3's events may start at the pins from cycle 109 with the
same sweep (1,053 events). From cycle 106 phy 15's invalid dword reaches
counter 49 before the pointer passes it, and the pointer stops there. The
run keeps cycle 116, clear of that by 10 cycles.

The shortest repeats of ``repeats`` were found by shortening them until a
count fell short, on ``praia_ll`` with ``REVIEW_PLUSARGS``:

.. list-table::
   :header-rows: 1

   * - Lock low / high (cycles)
     - Lock drops
     - ERR_COUNT 13, 11
   * - 4 / 9
     - 86
     - 74
   * - 4 / 10
     - 80
     - 80
   * - 4 / 12
     - 70
     - 70

.. list-table::
   :header-rows: 1

   * - Clock stop / run (cycles)
     - Clock stops
     - ERR_COUNT 14, 12
   * - 36 / 10
     - 25
     - 17
   * - 35 / 12
     - 24
     - 20
   * - 36 / 12
     - 24
     - 24

A lock drop or clock stop that comes before the phy has restarted from the
last one is counted as neither, so at shorter repeats the counts fall short
of the drops and stops, as the check shows.

The sign-off command runs its benches in Verilator, so the bench was also
built there by hand on ``praia_ll``'s files with the kit's cell models
(``verilator --binary --timing``) and run from all ones
(``+verilator+rand+reset+1``). Both runs pass there with the same lines, in
1.3 s each. The bench with ``nak_last`` and ``repeats`` was built there
again in the same way, without ``PRAIA_REVIEW_PROBE``, and both new runs pass
from all ones with the same lines (the probe's line aside), in 1.9 s and
1.1 s. The bench of this record was built there once more, on two threads,
and all four runs pass from all ones with the same lines, in 1.7 to 2.2 s.
``nak_last`` also passes from random values (``+verilator+rand+reset+2``,
seeds 1 to 3). Built there from the copy with a 10-bit NAK pre-counter, it
fails with the same line as in the simulator.

Bad inputs
----------

Each check was seen to fail on a bad input at both levels, with no change to
the repository.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - First line
   * - ``REVIEW_PLUSARGS=+expect_offset=1``, every expected count one high
     - ``bound``, ``nak``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 1 at the first-sweep bound
       (read from cycle 1300), expected 2``, and ``phy 0: ERR_COUNT 1 reads
       3 after the run (read from cycle 2354), expected 4`` in ``nak``
   * - ``REVIEW_PLUSARGS=+expect_offset=1``
     - ``nak_last``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 1271 after the run (read from
       cycle 3552), expected 1272``
   * - ``REVIEW_PLUSARGS=+park_after=100``, other events of partition 3
       before the pointer reaches counter 58 (``praia_ll``)
     - ``nak_last``
     - ``BENCH FAIL partition 3's sweep pointer stands on counter 47 with 1
       events at cycle 125, expected counter 58``, then ``partition 3's
       first load is counter 47, expected 58``
   * - ``REVIEW_PLUSARGS=+expect_offset=1``
     - ``repeats``
     - ``BENCH FAIL phy 12: ERR_COUNT 5 reads 13 after the run (read from
       cycle 2195), expected 14``, then ERR_COUNT 6 and 4 of phys 12 and 15
   * - ``REVIEW_PLUSARGS="+lock_high=9"``, lock drops closer than the phy
       follows (``praia_ll``)
     - ``repeats``
     - ``BENCH FAIL phy 13: ERR_COUNT 11 reads 74 after the run (read from
       cycle 2286), expected 86``
   * - a copy of the design with a 10-bit NAK pre-counter, release 1.1's
       width (see below)
     - ``nak_last``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 247 after the run (read from
       cycle 3552), expected 1271``, the load of cycle 1,183 having carried
       22 for 1,046
   * - ``REVIEW_PLUSARGS=+bound=300``, the counter read before partition 3
       can have flushed
     - ``bound``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 0 at the first-sweep bound
       (read from cycle 300), expected 1``

Read at cycle 300, the counters of phys 11, 7 and 3 already held their NAK,
so partitions 0 to 2 had flushed by then. The checks that every NAK is given
on ``rtr_rx_event`` and that no other event is given were not seen to fail.
At ``+park_after=100`` ERR_COUNT 15, 9 still read exactly.

The copy with a 10-bit NAK pre-counter was made in ``build/ring10``, out of
``rtl``, ``tb``, ``tests``, ``model``, ``designs``, ``signoff`` and
``tools``, with one line added to ``err_count_bits`` in the copy of the ring
package (``praia_pkg::ERR_NAK_RECEIVED: return 10;``). It was run with::

    make -f tools/bench.mk -j 1 REPO_DIR=$PWD/build/ring10 REVIEW_TESTS=nak_last review_bench

and both levels fail with the same lines. The load of the NAK counter comes
at cycle 1,183 as on the RTL, with an amount of 22, and ERR_COUNT 15, 9
reads 247, so the counter lost exactly 1,024 events. The same copy passes
``bound``, ``nak`` and ``repeats`` on ``praia_ll``.

What the runs leave out
-----------------------

A copy of the ring package in the build folder, with the NAK pre-counter cut
to release 1.1's 10 bits, was built with ``nak`` on ``praia_ll`` and passed.
Only 12 of partition 3's 64 counters are loaded there (invalid dword, NAK and
delimiter error of each phy), so the sweep is short and phy 15's NAK counter
is flushed several times before cycle 1,400. ``bound`` does not put the NAK
of phy 15 last in the sweep, and its reads of phys 11, 7 and 3 start 17, 35
and 53 cycles after the bound.

``nak_last`` differs from the review's case in a few ways. Its NAKs reach
the pins from cycle 129 against 57 in the review, because no NAK may reach
counter 57 before the pointer leaves it at cycle 123, and phy 15's other
errors take 13 dwords ahead of them. The pointer stands on counter 58 only
every 64 cycles (cycles 60 and 124), and the phys run only from cycle 93.
The burst has 96 responses against the review's 26, which the error bound
allows, and with 26 the load falls short (878 events). Four counters of phy
15 stay zero, and the first load came in the first cycle of flushing, where
the bound allows 8 cycles more for a message already in the offer register
and for the second START's westbound pass. The load at cycle 1,183 is 71
cycles short of the bound's 1,254, and carries 1,046 events against the
review's 1,090.

The bus was slowed to 96.4 MHz because at 100 MHz 28 core cycles are 18.67
hclk cycles, so reads cannot keep one phase of the slot owners. A bus at
100 MHz was not run with the new form of the run.

The reads keep their phase only because the bus clock is locked to the core
clock, and the start phase was chosen on this RTL. A change of the ring's
latency or of the read handshake could move the answers off partition 3's
owned slots. The run would then still pass on the RTL and lose its hold on a
10-bit counter, which only the probe's line shows. Without the probe, a
changed design that stops the pointer elsewhere is also seen only through
the counts.

``repeats`` does not reach the error bound's repeats of 8 cycles for OPEN
requests and rejects or 10 for lock loss. The router's rules let a response
follow only its OPEN request, so a phy's next request waits for the ring's
round trip, 56 cycles at the shortest. Lock loss repeats every 14 cycles at
a recovered clock 100 ppm slower than the core clock, and the row's 10
cycles need a faster raw clock than the contract allows. Forced stops come
every 48 cycles, against 44 in the bound, only with a clock that stops with
its lock, which the contract does not allow.

The bursts answer no OPEN, so they stand outside the router's rules, which
let a response follow only an OPEN request. Their cost on the ring is that
of the same number of real responses. Run R26 (*R26: release 2.1 run*) ran
the bench, with the previous ``nak_last``, in both levels' coverage and
mutant checks, where every run passed. The bench of this record was run by
the sign-off command's coverage check alone at both levels
(``signoff run signoff/LEVEL.toml --only coverage -j 2`` with its own
``--out``), where all four runs pass and the coverage is that of run R26
(lines 99.8% and 99.7%, branches 99.4% and 99.2%, partition and tile). Its
mutant and whole sign-off checks have not been run.
