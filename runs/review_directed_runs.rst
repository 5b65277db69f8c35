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
gives credit in every cycle and sends 26 OPEN responses in consecutive
cycles from cycle 250, one a phy in turn, so that the burst covers the end
of the counter clear (*Control ring*, Start after reset). Each phy is in
IDLE and ignores its response, but every response still goes on the ring
ahead of the sequencer and holds the second START back. PHY_STATUS of phys
12 to 15 is read in turn until the checks begin, so that read data takes
owned slots of partition 3. The recovered clocks run 100 ppm slower than the
core clock.

``bound`` (rows E1 and E3) sends one NAK on every phy with the other errors.
At core cycle 1,300 after the reset's release it reads ERR_COUNT 9 of phy 15,
then of phys 11, 7 and 3, one a partition, and each must read 1
(*PRAIA-LL interface*, AHB-Lite registers). After 950 more cycles every
counter given an event, and the event overflow counter, must read exactly.

``nak`` (row E2) sends phy 15 a NAK in every dword from cycle 93 to cycle
1,400, 1,307 in all, with the same burst and polling. Every NAK must be given
on ``rtr_rx_event``, ERR_COUNT 15, 9 must read 1,307 and ERR_COUNT 15, 3 must
read 0, with every other count exact.

``nak_last`` (row E2) follows the row's case as far as the bench reaches it.
A good data frame on phy 15 is sent first, alone, so that partition 3's
sweep pointer stops on phy 15's frame counter (counter 58 of the partition),
one past its NAK counter, and stays there until flushing begins. The pointer
steps one counter a cycle from reset until it meets a non-zero counter, so
it stands there from cycle 124. From cycle 125, phys 12 to 14 receive an
invalid dword, an EOF outside a frame, a NAK, CLOSE, DONE, an empty frame
and an empty address frame, a good OPEN frame that the router rejects at
once, 120 NAKs on a recovered clock 10% faster than the core clock (outside
the PHY's contract, so that the event queue overflows), a BREAK after the
reject, a lock low for 8 cycles and a lock low with the clock stopped for 60
cycles. Phys 13 and 14 also get 280 frame dwords with credit withheld, until
their buffers overflow. Phy 15 receives an invalid dword, CLOSE, DONE, an
EOF, the two empty frames and an OPEN frame, then a NAK in every dword to
cycle 1,400, with one BREAK after its reject. The burst and the polling are
those of the other runs. The run checks that every NAK is given on
``rtr_rx_event`` and that ERR_COUNT 15, 9 reads exactly the NAKs sent. Built
with ``PRAIA_REVIEW_PROBE`` defined, as ``make review_bench`` builds it, it
also reads partition 3's ring node inside the RTL, checks that the pointer
stands on counter 58 at cycle 125 and that the sweep begins there, and
prints the load of the NAK counter. The sign-off configurations give the
bench no define, so that it also builds on a netlist.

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
     - 1.4 s
     - 23.2 us
   * - ``praia_quad``
     - ``nak``
     - pass
     - 1.8 s
     - 23.4 us
   * - ``praia_quad``
     - ``nak_last``
     - pass
     - 2.1 s
     - 23.5 us
   * - ``praia_quad``
     - ``repeats``
     - pass
     - 1.5 s
     - 15.7 us
   * - ``praia_ll``
     - ``bound``
     - pass
     - 1.6 s
     - 23.2 us
   * - ``praia_ll``
     - ``nak``
     - pass
     - 1.6 s
     - 23.4 us
   * - ``praia_ll``
     - ``nak_last``
     - pass
     - 1.4 s
     - 23.5 us
   * - ``praia_ll``
     - ``repeats``
     - pass
     - 1.0 s
     - 15.7 us

All eight took 14.3 s one at a time. The runs print::

    bound: NAKs queued at cycle 93, 26 responses from cycle 250, 43 PHY_STATUS reads, bound read at cycle 1300
    nak: 1307 NAKs on phy 15 from cycle 93, 1307 given on the event port, 26 responses from cycle 250, 48 PHY_STATUS reads
    nak_last: other events from cycle 125, 1259 NAKs on phy 15 from cycle 141, 1259 given on the event port, 26 responses from cycle 250, 4 rejects, 47 PHY_STATUS reads
    nak_last: 59 of partition 3's 64 counters loaded
    nak_last: first load counter 58, NAK counter loaded at cycle 983 as load 59 with amount 834, 835 NAKs given by then
    repeats: until cycle 1200, 140 and 140 OPEN frames on phys 12 and 15, 13 and 14 requests rejected, shortest request repeat 56 and 64 cycles
    repeats: 80 lock drops on phy 13 (low 4, high 10 cycles), 24 clock stops on phy 14 (low 36, high 12 cycles), 26 responses from cycle 250, 41 PHY_STATUS reads

Both levels give the same lines. ``nak_last`` also names the five counters
of partition 3 that stay zero: overflow of phy 12, whose buffer would fill
only after the pointer has passed that counter, and overflow, event
overflow, lock loss and forced stop of phy 15, which would break its NAKs.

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
1.1 s.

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
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 1259 after the run (read from
       cycle 3505), expected 1260``
   * - ``REVIEW_PLUSARGS=+park_after=100``, other events of partition 3
       before the pointer reaches counter 58 (``praia_ll``)
     - ``nak_last``
     - ``BENCH FAIL partition 3's sweep pointer stands on counter 34 with 0
       events at cycle 100, expected counter 58``, then ``partition 3's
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
   * - a copy of the ring package in the build folder with a 9-bit NAK
       pre-counter (``praia_ll``)
     - ``nak_last``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 747 after the run (read from
       cycle 3505), expected 1259``, the load of cycle 983 having carried
       322 for 834
   * - ``REVIEW_PLUSARGS=+bound=300``, the counter read before partition 3
       can have flushed
     - ``bound``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 0 at the first-sweep bound
       (read from cycle 300), expected 1``

Read at cycle 300, the counters of phys 11, 7 and 3 already held their NAK,
so partitions 0 to 2 had flushed by then. The checks that every NAK is given
on ``rtr_rx_event`` and that no other event is given were not seen to fail.
At ``+park_after=100`` ERR_COUNT 15, 9 still read exactly.

What the runs leave out
-----------------------

A copy of the ring package in the build folder, with the NAK pre-counter cut
to release 1.1's 10 bits, was built with ``nak`` on ``praia_ll`` and passed.
Only 12 of partition 3's 64 counters are loaded there (invalid dword, NAK and
delimiter error of each phy), so the sweep is short and phy 15's NAK counter
is flushed several times before cycle 1,400. ``bound`` does not put the NAK
of phy 15 last in the sweep, and its reads of phys 11, 7 and 3 start 17, 35
and 53 cycles after the bound.

The same copy also passes ``nak_last``, which still does not reach row E2's
case. Its first window holds 834 NAKs, where 1,024 would wrap a 10-bit
counter and the review's case had 1,090. The NAKs begin at cycle 141 against
57 in the review, because no event of partition 3 other than the good frame
may come before the pointer stops on counter 58. The pointer steps one
counter a cycle from reset, so it stands on counter 58 only every 64 cycles
(cycles 60 and 124), and a variant that sent good frames from the RUN
write, without waiting for PHY_STATE, still parked it at cycle 124. Five
counters of the partition stay zero, which leaves the sweep 5 x 12 cycles
short of a full one. The loads came about 12 cycles apart, so the status
reads cost the sweep little, where the error bound counts up to 4 cycles a
read. With ``REVIEW_PLUSARGS=+burst=96``, the largest D that the error bound
allows, the NAK counter is loaded at cycle 1,051 with 902 events on
``praia_ll``, still short of 1,024. Without the probe, a changed design
that stops the pointer elsewhere is seen only through the counts.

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
of the same number of real responses. ``nak_last`` and ``repeats`` are
listed among the bench's runs in both levels' sign-off configurations, so
the release run will include them. The sign-off command was not run on this
bench.
