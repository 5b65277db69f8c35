Restart test report
===================

PRAIA-LL stops a phy when its PHY drops lock, discards what the phy's elastic
buffer holds, and restarts the phy when lock returns, while the other fifteen
phys keep delivering. The restart test exercises that path many times over on
a running tile and measures what the router sees. The figures below come from
the partition's whole sign-off run (``runs/signoff_praia_quad.txt``), whose
bench runs the top's testbench with the test ``restart``.

The test
--------

All 16 phys run at 6 Gb/s, their recovered clocks spread evenly from -100 to
+100 ppm about 150 MHz, and every phy carries traffic toward the router. After
600 core cycles phy 3 gets a lock low of exactly four cycles,
the contract's minimum, with its clock running. The test then expects a STOP
request, a stop count and a lock-loss count of 1, and the phy's bit in
PHY_STATE.

The test then makes 200 stops on phys drawn at random, one every 150 to 320
core cycles, each on a phy that is locked and has no stop pending. Each stop
is a lock loss as the PHY agent (``tb/praia_phy_agent.sv``) drives it: lock
falls in a low phase and at least four clean cycles follow.

.. list-table:: Stops as drawn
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
   * - clock stopped while lock is low (longer lows only)
     - six in ten
     - 20 to 400 ns, stopped high or low
   * - glitch pulses while the clock is stopped
     - drawn with the stop
     - 0 to 4 pulses
   * - a second, short lock loss after relock
     - one in ten
     - 1 to 3 clean cycles, then 4 to 7 cycles low

Once the last stop has completed and the traffic has drained, the test checks
each phy's counters and lock-loss count against the agents' own tally, and
IRQ_STATUS against the set of phys that were stopped. The scoreboard counts
every dword lost or delivered twice, and a probe at the buffer memories
records the shortest high and low phase of every gated write clock. The
resume time is taken from lock rising to the first dword of the new epoch at
the router.

Results
-------

.. list-table:: Restart figures, partition sign-off run
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - stops (``restart_stops``)
     - 200
     - at least 200
   * - window (``restart_window_cycles``)
     - 46,812 core cycles
     - at most 50,000
   * - dwords lost (``restart_lost_dwords``)
     - 0
     - 0
   * - dwords duplicated (``restart_duplicated_dwords``)
     - 0
     - 0
   * - shortest gated write clock phase (``restart_min_gated_pulse_pct``)
     - 50% of a period
     - at least 45%
   * - resume, lock rising to the first dword (``restart_resume_cycles``)
     - 23.2 core cycles
     - at most 60

Every figure meets its limit. The shortest gated pulse is a full half period,
so no stop, stopped clock or glitch cut a pulse through the gate. The resume
time leaves 36 cycles of the 60 unused.

Not covered
-----------

The test runs the RTL without delays, so the pulse widths are those of the
gate's logic, not of the routed clock tree. No phy runs at 3 Gb/s, where the
restart budget's stages are longer, so the resume time there is not measured.
Contract breaches (a clock that stops with lock, relock glitches, lock
without a clean clock) and the software restart by the RESTART register are
exercised by other tests of the same bench, and are not counted in these
figures. The bench passes no seed, so the test runs with its default of 1 and
one draw of the 200 stops is measured.
