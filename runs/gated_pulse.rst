Gated recovered-clock pulse
===========================

Each phy of ``praia_quad`` takes its recovered clock ``phy_rx_clk_N`` through
a clock multiplexer and an integrated clock gate (``sg13g2_slgcp_1``) to its
receive registers and to the write port (``A_CLK``) of its elastic buffer's
2P memory. *PRAIA-LL interface*, section Stop and restart, asks that the
gated clock never have a high or low pulse shorter than 45% of the recovered
clock's period while the PHY keeps its contract. This check measures that
share at every clock pin behind each gate of the routed partition, at the
slow and the fast corner, together with the clock-gating check at each gate's
enable.

.. code-block:: sh

   make -f tools/checks.mk THREADS=4 gated_pulse

Method
------

Each session reads one corner: the partition's ``final.def`` with the kit's
LEF, the corner's Liberty of cells and memories (the memories' fast view is
the one at -55 C), the SPEF extracted from the same DEF at the corner's RC
(``build/flat/praia_quad_slow.spef`` and ``_fast.spef``, as in *Flat timing
across the partitions*), and ``constraints/praia_quad.sdc`` in mode ``func``
with ``clock_tree_built`` at 1, so every clock is propagated.

The clock gates are the cells whose Liberty cell is a clock-gating cell, and
each belongs to the recovered clock that reaches its clock pin. Its sinks are
found by following the gate's output net through buffers, inverters and
further gates down to register and memory clock pins. For each sink the
shortest high phase is the early falling arrival less the late rising
arrival, and the shortest low phase is one period plus the early rising
arrival less the late falling arrival. Both arrivals start from the clock's
waveform at the pin (rising at 0, falling at 3.333 ns, period 6.666 ns) and
carry the constraints' 5% early and late derates. No common path pessimism
is credited back, so the two edges of one pulse are taken at opposite ends of
the derate over the whole tree. The gating check is the worst setup and hold
slack at each gate's timed enable (``GATE``). ``SCE`` is held at 0 through
``test_mode`` and has no path.

A session fails when any sink's phase is under 45%, on a negative gating
slack, when a recovered clock passes other than one gate, when a gate reaches
no sink or no memory clock pin, when a load behind a gate is neither a
register nor a memory clock pin, when a sink is not on its own recovered clock
alone, on more than 5 loaded nets without parasitics, on an arrival or slack
that is not a number, and on a missing or empty input. The target also fails
when a report section (annotation, gates, sinks, worst, gating, summary) or
the passing verdict line is missing. The reports are
``build/flat/gated_pulse_slow.rpt`` and ``_fast.rpt``, with one line for
every sink.

The PHY's duty cycle
--------------------

Neither *PRAIA-LL interface* nor *PRAIA-LL specification* gives a duty cycle
or jitter for ``phy_rx_clk_N`` at the pin. The clock table (section Clocks,
resets and stop) gives only the frequency, and the PHY receive contract
covers lock and clean cycles. The constraints create each recovered clock
with the default 50% waveform, so every figure below assumes an ideal 50% at
the pin, and the margin above 45% is all that is left for the PHY's own
duty-cycle error and jitter. At the slow corner the sinks lose 3.06 points of
the high phase and 2.70 of the low phase, so to first order 45% holds only
while the recovered clock is high for 48.06% to 52.30% of its period at the pin (3.204
to 3.486 ns). The interface must bound the PHY's duty cycle within that
window before the requirement can be called met.

Results
-------

The layout is ``build/praia_quad/final.def`` of the filled stage
(``12_fill.odb``, DEF md5 ``cfb0cecc``), and the last commit at the run was
f55e176. The layout was built with the constraints of that commit. The
constraints file read at the run differed from them only in mode ``shift``,
which this check does not read. Every sink passes at both corners.

.. code-block:: text

   gated pulse slow: sinks 2278, shortest high 46.94%, shortest low 47.30% (limit 45%), gates 4, gating setup 3.660 hold 1.566 ns: PASS
   gated pulse fast: sinks 2278, shortest high 48.81%, shortest low 48.78% (limit 45%), gates 4, gating setup 5.450 hold 0.563 ns: PASS
   gated_pulse: exit 0

.. list-table:: Shortest phase behind each gate, share of 6.666 ns
   :header-rows: 1

   * - Clock
     - Sinks
     - High, slow
     - Low, slow
     - High, fast
     - Low, fast
   * - ``rx_clk_0``
     - 569
     - 47.22
     - 47.30
     - 48.94
     - 48.78
   * - ``rx_clk_1``
     - 571
     - 47.31
     - 47.54
     - 48.95
     - 48.88
   * - ``rx_clk_2``
     - 569
     - 47.35
     - 47.88
     - 48.97
     - 49.04
   * - ``rx_clk_3``
     - 569
     - 46.94
     - 47.60
     - 48.81
     - 48.94

Each count includes the memory's ``A_CLK`` and the lockup latches on the
gated clock. The memories' write clock is at 47.81% at worst (slow, low
phase of phy 1), or 3.19 ns against the memory's 0.40 ns minimum pulse. The
11 register clock pins of each recovered clock that lie ahead of the gate
(the raw side's synchronizers, ``gate_enable``, ``stop_request`` and one
lockup latch) see the raw clock and are not counted.

.. list-table:: Clock-gating slack at ``GATE`` (ns)
   :header-rows: 1

   * - Gate
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``g_phy[0]``
     - 4.141
     - 1.607
     - 5.597
     - 0.595
   * - ``g_phy[1]``
     - 3.888
     - 1.691
     - 5.519
     - 0.608
   * - ``g_phy[2]``
     - 3.660
     - 1.675
     - 5.450
     - 0.610
   * - ``g_phy[3]``
     - 4.109
     - 1.566
     - 5.599
     - 0.563

The shortest high phase at slow is at
``g_phy[3].u_phy.u_elastic_buffer.primitive_flag[186]``, whose rising edge
arrives at 1.457 to 1.610 ns and falling edge at 4.739 to 4.887 ns (early to
late). Of the 0.204 ns it loses against half a period, 0.148 ns is the
derate's spread of the falling edge and 0.056 ns the tree's falling edge
arriving earlier than its rising one. The shortest low phase at slow is at
``g_phy[0].u_phy.u_rx_clock_ctrl.u_rx_reset_sync.sync_stage[1]``.

Bad input
---------

With a limit of 55% every gate fails at the slow corner::

   make -f tools/checks.mk THREADS=4 GATED_PULSE_LIMIT=55 FLAT_CORNERS=slow gated_pulse

   gated pulse slow: sinks 2278, shortest high 46.94%, shortest low 47.30% (limit 55%), gates 4, gating setup 3.660 hold 1.566 ns: FAIL
   fail: rx_clk_0 shortest high phase 47.22% under 55%
   fail: rx_clk_3 shortest high phase 46.94% under 55%
   gated_pulse_slow.rpt: no passing verdict
   gated_pulse: exit 1

With constraints that hold every gate's ``GATE`` at 0 by case analysis, no
recovered clock reaches a sink and no gating check exists::

   gated pulse slow: sinks 0, shortest high -%, shortest low -% (limit 45%), gates 4, gating setup - hold - ns: FAIL
   fail: 569 clock pins behind g_phy[0].u_phy.u_rx_clock_ctrl.u_clock_gate.u_cell are not on rx_clk_0 alone
   fail: rx_clk_0 reaches no sink behind g_phy[0].u_phy.u_rx_clock_ctrl.u_clock_gate.u_cell
   fail: no setup gating check at g_phy[0].u_phy.u_rx_clock_ctrl.u_clock_gate.u_cell
   gated_pulse: exit 1

A missing DEF stops the session before any section is written::

   Error: gated_pulse.tcl, 45 gated pulse: missing or empty build/praia_quad/none.def
   gated_pulse_fast.rpt: no section annotation
   gated_pulse: exit 1

Not checked
-----------

- The PHY's duty cycle and jitter at the pin, which no document bounds (see
  above).
- 3 Gb/s operation at 75 MHz, which the constraints do not define. The same
  distortion in ns is half the share of its 13.33 ns period.
- Clock uncertainty, which is not taken from either phase, and common path
  pessimism, which is not credited back.
- The pulses around the gate's opening and closing, which the restart bench
  measures in simulation (50%), and the pins ahead of the gate.
- The typical corner, mode ``shift``, and the top's own wire to the
  partition's clock pins, for which the constraints' driving cell
  (``sg13g2_buf_2``) stands.

After release 2.0
-----------------

Release 2.0 (run R22) read 45.11% at the slow corner, with the PHY's phase
taken at 48.5% at the pin. The check and its method are unchanged. The loss
below is the high phase that each stage takes from the worst sink, the late
rising arrival's growth less the early falling arrival's, from
``report_arrival`` on the filled partition at the slow corner in mode
``func``.

.. list-table:: Loss of high phase by stage at the worst sink, slow corner
   :header-rows: 1

   * - Stage
     - Release 2.0, ``rx_clk_0`` (ns)
     - Run R24, ``rx_clk_2`` (ns)
   * - pin to the multiplexer
     - 0.026
     - 0.016
   * - multiplexer, with the wire to the gate
     - 0.001
     - -0.017
   * - recovered-clock gate
     - 0.047
     - 0.054
   * - tree from the gate to the bank gate
     - 0.070
     - 0.092
   * - bank gate
     - 0.043
     - 0.036
   * - buffer after the bank gate
     - 0.039
     - 0.013
   * - total
     - 0.226 (3.39 points)
     - 0.194 (2.91 points)
   * - latest rising arrival at the sink
     - 1.846
     - 1.473
   * - shortest high phase
     - 45.11%
     - 45.59%

Three changes were tried, each on a whole layout of the partition.

#. The multiplexer and the gate of each recovered clock were placed together
   at the centre of the gate's loads, and every bank gate at the centre of
   its registers. The placer had left the multiplexer and gate of phy 0 at
   (550, 586) um, beside the core side's synchronizers, while the gate's
   loads centre on (160, 239) um and the pin is at (14, 0) um. The latest
   recovered-clock arrival fell from 1.851 to 1.552 ns, but the shortest high
   phase moved only from 45.11% to 45.18%. The derate's spread shrank with
   the path, and the buffers' slower rising edges were left.
#. The tree's first buffer below each recovered-clock gate was moved beside
   the gate, so that the gate's weak output would drive no long wire:
   45.16%. This change was taken out again.
#. A register clock net that a bank gate drives alone gets a buffer from the
   flow, so that every register hangs on a built tree. sg13g2_buf_4 there
   rose 0.024 ns slower than it fell. sg13g2_buf_2, with less input
   capacitance on the bank gate and a closer match of its edges, gave
   45.59% at slow and 47.28% at fast, which is kept. On the final layout of
   run R24, with the partition's setup margin at 0.64 ns, the check reads
   45.60% at slow and 47.28% at fast.

The figures come from ``make -f tools/checks.mk gated_pulse`` on the layouts
of each change, and the table from the filled stage of release 2.0 (run R22)
and of the layout of change 3 (run R24). A first reading of change 3 took parasitics
extracted from another layout, and the check failed it on 6,888 loaded nets
without parasitics. Read with its own extraction, it passed.
