Directed runs of the design review
==================================

The bench ``tests/review`` (top ``praia_review_tb``) drives the tile from its
ports through the first error sweep after reset, for rows E1, E2 and E3 of
*PRAIA-LL design review*. It is an extra bench of both levels, the
partition's through the tile as its main bench is. The RTL is that of
release 2.0 with its one change after the freeze, unchanged.

Both runs release ``hresetn`` and then ``core_rst_n``, write RUN for every
phy 12 hclk cycles later and poll PHY_STATE until every phy runs, which was
at core cycle 93 after the reset's release. Every phy then receives 3 invalid
dwords and an EOF outside a frame. The router gives credit in every cycle and
sends 26 OPEN responses in consecutive cycles from cycle 250, one a phy in
turn, so that the burst covers the end of the counter clear (*Control ring*,
Start after reset). Each phy is in IDLE and ignores its response, but every
response still goes on the ring ahead of the sequencer and holds the second
START back. PHY_STATUS of phys 12 to 15 is read in turn until the checks
begin, so that read data takes owned slots of partition 3. The recovered
clocks run 100 ppm slower than the core clock.

``bound`` (rows E1 and E3) sends one NAK on every phy with the other errors.
At core cycle 1,300 after the reset's release it reads ERR_COUNT 9 of phy 15,
then of phys 11, 7 and 3, one a partition, and each must read 1
(*PRAIA-LL interface*, AHB-Lite registers). After 950 more cycles every
counter given an event, and the event overflow counter, must read exactly.

``nak`` (row E2) sends phy 15 a NAK in every dword from cycle 93 to cycle
1,400, 1,307 in all, with the same burst and polling. Every NAK must be given
on ``rtr_rx_event``, ERR_COUNT 15, 9 must read 1,307 and ERR_COUNT 15, 3 must
read 0, with every other count exact.

Commands and results
--------------------

The runs were made with::

    make -f tools/bench.mk -j 2 review_bench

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
     - 0.9 s
     - 23.4 us
   * - ``praia_ll``
     - ``bound``
     - pass
     - 1.2 s
     - 23.2 us
   * - ``praia_ll``
     - ``nak``
     - pass
     - 1.2 s
     - 23.4 us

All four took 3.1 s with two at a time. The runs print::

    bound: NAKs queued at cycle 93, 26 responses from cycle 250, 43 PHY_STATUS reads, bound read at cycle 1300
    nak: 1307 NAKs on phy 15 from cycle 93, 1307 given on the event port, 26 responses from cycle 250, 48 PHY_STATUS reads

The sign-off command runs its benches in Verilator, so the bench was also
built there by hand on ``praia_ll``'s files with the kit's cell models
(``verilator --binary --timing``) and run from all ones
(``+verilator+rand+reset+1``). Both runs pass there with the same lines, in
1.3 s each.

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
     - both
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 1 at the first-sweep bound
       (read from cycle 1300), expected 2``, and ``phy 0: ERR_COUNT 1 reads
       3 after the run (read from cycle 2354), expected 4`` in ``nak``
   * - ``REVIEW_PLUSARGS=+bound=300``, the counter read before partition 3
       can have flushed
     - ``bound``
     - ``BENCH FAIL phy 15: ERR_COUNT 9 reads 0 at the first-sweep bound
       (read from cycle 300), expected 1``

Read at cycle 300, the counters of phys 11, 7 and 3 already held their NAK,
so partitions 0 to 2 had flushed by then. The checks that every NAK is given
on ``rtr_rx_event`` and that no other event is given were not seen to fail.

What the runs leave out
-----------------------

A copy of the ring package in the build folder, with the NAK pre-counter cut
to release 1.1's 10 bits, was built with ``nak`` on ``praia_ll`` and passed.
Only 12 of partition 3's 64 counters are loaded (invalid dword, NAK and
delimiter error of each phy), so the sweep is short and phy 15's NAK counter
is flushed several times before cycle 1,400. The run does not reproduce the
case of row E2, where the sweep pointer stands one counter past it and
every other counter of the partition is loaded. Nor does ``bound`` put the
NAK of phy 15 last in the sweep, and its reads of phys 11, 7 and 3 start 17,
35 and 53 cycles after the bound. The NAKs begin at cycle 93, against 57 in
the review, because the runs wait for PHY_STATE before they send.

The burst answers no OPEN, so it stands outside the router's rules, which
let a response follow only an OPEN request. Its cost on the ring is that of
the same number of real responses. Row E7's repeats of kinds 5, 6, 11 and 12
are not driven, and the sign-off command was not run on this bench.
