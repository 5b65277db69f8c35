Restart test report
===================

PRAIA-LL stops a phy when its PHY drops lock or when software disables it,
discards what the phy's elastic buffer holds, and restarts the phy when lock
returns, while the other fifteen phys keep delivering. The restart test runs
this path 200 times on a running tile and measures what the router sees. It is
the run ``restart`` of the tile's testbench (``tb/``), selected with
``+test=restart``, and ``+seed=N`` selects its draw.

The test
--------

Each partition has one phy at 3 Gb/s (recovered clock at 75 MHz), drawn from
its four by the seed. The other twelve run at 6 Gb/s, their recovered clocks
spread evenly from -100 to +100 ppm about 150 MHz. Every phy carries frames,
events and OPEN address frames toward the router, and half of the 6 Gb/s phys
open their connections at 3 Gb/s, so that rate matching runs on those phys.
After 600 core cycles phy 3 gets a lock low of exactly four cycles with its
clock running, and the test expects a STOP request, a stop count and a
lock-loss count of 1, and the phy's bit in PHY_STATE.

The stops then follow in 200 slots of 240 core cycles. Each slot starts one
stop case on a phy that is locked and has no stop in progress, so the 200
stops and restarts end within 48,000 cycles whatever the seed. The state and
the rate of each case are dealt from shuffled decks, so that every state is met
at both rates in every seed.

.. list-table:: Stop cases, share of the 200 slots
   :header-rows: 1

   * - Case
     - Share
     - Set-up before lock falls
   * - running
     - 3 in 10
     - none, lock falls 0 to 120 cycles into the slot
   * - OPEN
     - 2 in 10
     - the phy sends an OPEN and the router holds its response, lock falls in
       the address frame (one in three) or 0 to 40 cycles after the request
   * - connection
     - 2 in 10
     - the phy opens a connection at 3 or 6 Gb/s and sends frames in it for 5
       to 60 cycles
   * - credit pause
     - 2 in 10
     - the router withholds credit for 60 to 200 cycles, lock falls 5 to 50
       cycles into the pause
   * - disable
     - 1 in 10
     - RUN is cleared, lock falls 0 to 12 cycles after the write, and RUN is
       set again while lock is low

A third of the slots go to a 3 Gb/s phy. In a credit pause, lock is held low
until credit has been returned for 20 cycles, and in a disable, until RUN has
been set for 40 cycles, so that the resume time measures the restart and not
the router or the register path. The disable case sets RUN again only after
``phy_enable`` has fallen, because the interface leaves open what
``phy_enable`` does when RUN returns before the disable is done.

Each stop is a lock loss as the PHY agent (``tb/praia_phy_agent.sv``) drives
it, within the PHY receive contract.

.. list-table:: Lock loss as drawn
   :header-rows: 1

   * - Feature
     - Share of stops
     - Range
   * - lock low for the minimum of 4 cycles
     - one in four
     - 4 cycles
   * - lock low for longer
     - three in four
     - 5 to 40 cycles
   * - lock fall instant
     - every stop
     - any offset from a rising edge, one in four within 100 ps of a rising
       or falling edge
   * - clock stopped while lock is low (longer lows only)
     - six in ten
     - at any offset from a rising edge after four clean cycles, holding its
       level or cut short to the other one (half each), then 20 to 400 ns
       stopped
   * - glitch pulses while the clock is stopped
     - with the stop
     - 0 to 4 pulses
   * - a second, short lock loss after relock (not in a disable)
     - one in ten
     - 1 to 3 clean cycles, then 4 to 7 cycles low, at its own drawn offset

The stop cases, each phy's traffic and clock, and the router's credit and
responses are drawn from the seed by the bench itself, so a seed gives a
different run in every simulator, and the phys never run in step.

When the last case has completed and the traffic has drained, the test
checks each phy's stop count and lock-loss count against the agents' tally,
and IRQ_STATUS against the phys that were stopped. The scoreboard fails on
every dword lost or delivered twice, and on a dword received before a stop
and delivered after it. A probe at the buffer memories takes every high and
low phase of the gated write clock (``A_CLK``) against its own phy's period.
The resume time runs from lock rising to the first dword of the new run at the
router pins. The run fails unless each state meets each rate at least 3 times,
unless 3 Gb/s connections on 6 Gb/s phys are stopped at least twice, and unless
resume is measured at both rates.

Draws
-----

The state of each stop is the one in force as lock falls, so a running case
may fall in a connection that the phy's own traffic opened. The counts below
are from the run of the seeds target (see Results).

.. list-table:: Stops by state as lock falls, 6 Gb/s and 3 Gb/s phys
   :header-rows: 1

   * - Seed
     - running
     - OPEN
     - connection
     - credit pause
     - disable
     - 3 Gb/s connections on 6 Gb/s phys
   * - 1
     - 26 and 15
     - 32 and 15
     - 38 and 14
     - 27 and 13
     - 11 and 9
     - 16
   * - 2
     - 24 and 14
     - 32 and 9
     - 39 and 22
     - 28 and 12
     - 11 and 9
     - 17
   * - 3
     - 20 and 12
     - 23 and 19
     - 50 and 16
     - 29 and 11
     - 11 and 9
     - 35
   * - 4
     - 26 and 13
     - 26 and 18
     - 39 and 18
     - 27 and 13
     - 16 and 4
     - 17
   * - 5
     - 30 and 11
     - 30 and 14
     - 39 and 16
     - 23 and 17
     - 12 and 8
     - 21

The phase of each lock fall and each clock stop is its offset from the last
rising edge of the recovered clock, counted by tenth of that phy's period. The
edge bins hold the most, because a quarter of the instants are drawn within
100 ps of an edge.

.. list-table:: Phase spread, seed 1
   :header-rows: 1

   * - Tenth of the period
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - lock falls (200)
     - 35
     - 12
     - 10
     - 17
     - 36
     - 32
     - 13
     - 21
     - 14
     - 33
   * - clock stops (97)
     - 16
     - 7
     - 9
     - 7
     - 14
     - 8
     - 7
     - 12
     - 6
     - 11

.. list-table:: Instants within 100 ps of an edge
   :header-rows: 1

   * - Seed
     - Lock falls
     - Clock stops
     - Clock stops cut short
   * - 1
     - 61 of 200
     - 24 of 97
     - 53
   * - 2
     - 62 of 200
     - 34 of 91
     - 50
   * - 3
     - 66 of 200
     - 29 of 90
     - 50
   * - 4
     - 60 of 200
     - 23 of 94
     - 47
   * - 5
     - 64 of 200
     - 31 of 96
     - 39

Results
-------

The seeds target runs the test in the simulator for seeds 1 to 5 and checks
every figure of every seed against its limit::

    make -f tools/bench.mk -j 4 restart_seeds

It fails on a figure out of its limit, a figure missing, a run without
``BENCH PASS`` or a run that times out. With the resume limit tightened on the
command line (``RESTART_RESUME_MAX=28``) it failed with exit 2 and named seeds
1, 2, 3 and 5 (``restart_resume_cycles 30.4 above 28`` for seed 1), and with
``BENCH_TIMEOUT=2`` it failed on the time-out of seed 1. The table is its output on commit
f74d158 (``build/bench/restart_seeds.txt``). Resume is the worst over both
rates, and is also given for each rate.

.. list-table:: Restart figures by seed, seeds target run
   :header-rows: 1

   * - Seed
     - Stops
     - Window (cycles)
     - Lost
     - Duplicated
     - Shortest gated phase
     - Resume (cycles)
     - 6 Gb/s
     - 3 Gb/s
   * - 1
     - 200
     - 47,999
     - 0
     - 0
     - 50.0%
     - 30.4
     - 22.3
     - 30.4
   * - 2
     - 200
     - 48,007
     - 0
     - 0
     - 50.0%
     - 30.0
     - 22.8
     - 30.0
   * - 3
     - 200
     - 47,999
     - 0
     - 0
     - 50.0%
     - 28.9
     - 21.4
     - 28.9
   * - 4
     - 200
     - 47,999
     - 0
     - 0
     - 50.0%
     - 27.0
     - 22.0
     - 27.0
   * - 5
     - 200
     - 47,999
     - 0
     - 0
     - 50.0%
     - 31.9
     - 22.0
     - 31.9
   * - limit
     - at least 200
     - at most 50,000
     - 0
     - 0
     - at least 45%
     - at most 60
     -
     -

The same target on seeds 6 to 10 passed as well, with resume from 27.9 to
32.1 cycles and the other figures as above.

The sign-off command runs the bench in Verilator with the default seed 1, and
its goals read these figures under the same names (``restart_stops``,
``restart_window_cycles``, ``restart_lost_dwords``,
``restart_duplicated_dwords``, ``restart_min_gated_pulse_pct``,
``restart_resume_cycles``). The two simulators order the processes of one time
step differently, so their runs of a seed part after some microseconds.

.. list-table:: Restart figures of seed 1 in the sign-off runs
   :header-rows: 1

   * - Figure
     - Partition (``build/signoff/h_restart_q``)
     - Top (``build/signoff/h_restart_ll``)
   * - stops
     - 200
     - 200
   * - window
     - 47,999 cycles
     - 47,999 cycles
   * - lost and duplicated dwords
     - 0 and 0
     - 0 and 0
   * - shortest gated phase
     - 50%
     - 50%
   * - resume, worst, 6 Gb/s and 3 Gb/s
     - 30.1, 22.3 and 30.1 cycles
     - 30.1, 22.3 and 30.1 cycles

Every figure meets its limit in every seed. The shortest gated phase is a full
half period, so no lock fall, clock stop or glitch at any phase cut a pulse
through the gate. At 6 Gb/s the resume stays below the 23.2 cycles that the
earlier test measured. At 3 Gb/s it reaches 32.1 cycles (seed 7),
3.1 cycles over the 29 that the restart budget's stages add up to, and 28
cycles inside the limit.

Gated pulse on the layout
-------------------------

The bench's gates are ideal, so its 50% says only that the gate never cuts a
phase short. The widths on the routed partition come from
``scripts/timing/gated_pulse.tcl`` (``make -f tools/checks.mk gated_pulse``),
which reads every sink behind each rx clock gate at slow and fast and takes
each phase with the PHY's phase at the interface's bound of 48.5% at the pin.
In the closing run (*R13: closing run of both levels*) the shortest phase over
2,278 sinks a corner is 45.44% high and 45.80% low at slow, and 47.31% high
and 47.28% low at fast, against 45%. The gating checks at the gates' enables
hold 3.660 ns setup and 1.566 ns hold at slow, and 5.450 ns and 0.563 ns at
fast. The run record is ``runs/gated_pulse.rst``.

Not covered
-----------

The test runs the RTL without delays, so its pulse figure is that of the
gate's logic. A lock edge drawn within 100 ps of a clock edge is resolved by
event order, so the synchronizers see no metastability.

Contract breaches (a clock that stops with lock, relock glitches, lock
without a clean clock), forced stops and a software restart by the RESTART
register are exercised by the runs ``contract``, ``errors``, ``registers`` and
``resets``, not by this run. RUN set again before a disable has taken
``phy_enable`` low is not tried. Resume is not measured while the router
withholds credit, since lock returns only after the pause.

For 70 cycles after lock rises each phy sends idle dwords only, which the
scoreboard may see dropped, because the dwords before the gate opens are not
taken. A gate that reopens before the stop handshake is done therefore goes
unseen. The top's mutant that drops the handshake from the reopen condition
(``reopen`` in ``praia_rx_clock_ctrl``) survives this test, as it survived the
earlier one.

Only the restart run draws every stream from its seed. The other runs draw
the phys' traffic from each process's own generator, which the seed does not
reach, and in the team's simulator every phy agent then draws the same
stream.
