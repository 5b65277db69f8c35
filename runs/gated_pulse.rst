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

A session fails when any sink's phase is under the limit, on a negative gating
slack, when a recovered clock passes other than one gate, when a gate reaches
no sink or no memory clock pin, when a load behind a gate is neither a
register nor a memory clock pin, when a sink is not on its own recovered clock
alone, on more than 5 loaded nets without parasitics, on an arrival or slack
that is not a number, and on a missing or empty input. The target also fails
when a report section (annotation, gates, sinks, worst, stages, gating,
summary) or the passing verdict line is missing. The limit is 45.5% of the
period at both corners (``GATED_PULSE_LIMIT`` in ``tools/checks.mk``), half a
point over the 45% that the interface asks, which the partition's layout is
held to.

The stages section follows each clock's shortest high and shortest low sink
back to the pin and gives the phase at the pin, the change that each stage
makes to it (the pin's own tree up to the recovered-clock multiplexer, the
multiplexer, the rx gate with the wire into it, the tree behind the gate up to
a bank gate, the bank gate and the bank's own tree) and the phase at the sink,
with the buffers and inverters of each tree. A sink that no bank gate feeds
has its whole tree under tree. The reports are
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

Release 2.4
-----------

The release 2.3 run (R33) read 45.21% at the slow corner (47.18% fast),
against 45.60% (47.28%) in release 2.1 (R26), on the same RTL of the receive
clock path and the same constraints of it. Both layouts were read with the
stages section: R33's in that run's build, R26's rebuilt from commit fc7b7d8
with 8 threads, which gives R26's layout again (45.60% and 47.28%). The table
is the slow corner's shortest high phase, the binding one in both, at each
layout's worst clock and at one sink behind a bank gate, in points of the
period.

.. list-table:: High phase by stage, slow corner, R26 against R33
   :header-rows: 1

   * - Stage
     - R26 ``rx_clk_3``, ``pin_k[3]``
     - R26 ``rx_clk_2``, ``event_memory[4][0]``
     - R33 ``rx_clk_0``, ``decoded_data[29]``
     - R33 ``rx_clk_2``, ``event_memory[2][1]``
   * - at the pin
     - 48.50
     - 48.50
     - 48.50
     - 48.50
   * - pin's tree to the multiplexer
     - -0.28
     - -0.24
     - -0.39
     - -0.24
   * - multiplexer
     - +0.22
     - +0.26
     - +0.29
     - +0.28
   * - rx gate
     - -0.64
     - -0.81
     - -0.62
     - -0.65
   * - tree behind the gate
     - -2.20 (4 buffers, 2 inverters)
     - -1.37 (3 buffers, 2 inverters)
     - -2.57 (5 buffers, 2 inverters)
     - -1.43 (3 buffers, 2 inverters)
   * - bank gate
     - none
     - -0.55
     - none
     - -0.63
   * - bank's tree
     - none
     - -0.19 (1 buffer)
     - none
     - -0.18 (1 buffer)
   * - at the sink
     - 45.60
     - 45.61
     - 45.21
     - 45.65

The multiplexer, the gates and the pin's tree differ by 0.2 points at most.
The loss lies in the tree behind phy 0's gate, with a fifth buffer stage:
each buffer takes 0.4 to 0.7 points of the high phase, since its rising edge
is slower than its falling one and the derates' spread takes 10% of its
delay, while an inverter pair gives back most of its first inverter's loss.
Phy 0's gated sinks spanned 4 to 1,051 um from the south edge in R33 (10% to
90%: 144 to 1,002 um) against 4 to 631 um in R26: the placer had taken phy
0's elastic buffer (its 256 primitive flags at 857 to 1,031 um) across the
street to the north half and its transmit scheduler to the south, the other
way round from R26. In R26 phy 3 stood as phy 0 does in R33 (flags at 717 to
936 um) and was that layout's worst clock. The figures of the placement are
the 10% to 90% spans of the instances at global placement in each build.

Release 2.4 mends the two causes, each in a commit of its own.

#. Placement: every register of ``rx_clk_N`` is guided, for global placement
   alone, into the south half of phy N's slice, east of a 60 um strip along
   its memory's pin edge and up to 5 um below the street
   (``receive_guide_strip`` and ``receive_guide_halo``). A first guide
   without the strip, laid out with 4 threads, read 45.64%
   at placement but crowded the memories' read-data registers, whose setup
   fell from 0.602 to 0.387 ns, and the buffering pass then added 1,310
   cells. With the strip it read 46.02% at placement and 0.593 ns. With 8
   threads, as the flow runs, the guide alone read 45.11%: the sinks lay in
   the south half, but a bank gate of phy 3 drove an sg13g2_buf_4 that took
   0.69 points. The guide bounds the tree's span, not its cells.
#. Clock tree: after the tree is built, every buffer and inverter on the
   clock path of a gated sink under 46.2% (with the PHY's phase at 48.5%) is
   sized again, one cell at a time within its family (sg13g2_buf_1 to _16,
   sg13g2_inv_1 to _16), where that lowers the phy's summed shortfall under
   46.2% and keeps the slew at its loads under 0.2 ns, for up to six passes.
   On the guided placement with 8 threads it resized 275 cells, no cell
   added, and the four clocks' shortest gated phase at placement rose from
   45.12-45.64% to 45.85-46.03%.

Two more changes were tried and not taken. Trees of inverters alone behind
the gates, built again after the first tree, read 45.57% at placement from
R33's placement, but the tree builder did not balance the branches behind
the bank gates against the registers on the gate's own tree, so the receive
trees' skew rose to 0.51 to 0.58 ns against their 0.5 ns limit, and built
again from the gate's net alone they could not reach the bank gates in even
polarity (CTS-0900). Turning pairs of buffers in those trees into inverters,
cell for cell, on the guided placement of 4 threads, raised the shortest
phase from 45.82% to 45.95% at placement, and the spread of rx_clk_0's
arrivals from 0.45 to 0.55 ns.

The trials were read at placement in the flow's own sessions with the check's
phase formula, on builds of this release's development that are not kept;
only the layouts of the release run stand for the delivered figures.

Release 2.4's layout (run R34, *R34: release 2.4 run*) reads, on the
routed partition:

.. code-block:: text

   gated pulse slow: sinks 2287, shortest high 45.75%, shortest low 46.25% (limit 45.5%), gates 284, gating setup 0.968 hold 0.672 ns: PASS
   gated pulse fast: sinks 2287, shortest high 47.41%, shortest low 47.53% (limit 45.5%), gates 284, gating setup 4.321 hold 0.243 ns: PASS

.. list-table:: High phase by stage, slow corner, R34
   :header-rows: 1

   * - Stage
     - ``rx_clk_3``, ``scrambler[10]``
     - ``rx_clk_0``, ``primitive_flag[149]``
   * - at the pin
     - 48.50
     - 48.50
   * - pin's tree to the multiplexer
     - -0.26
     - -0.25
   * - multiplexer
     - +0.22
     - +0.23
   * - rx gate
     - -0.67
     - -0.60
   * - tree behind the gate
     - -0.91 (3 buffers)
     - -0.68 (2 buffers)
   * - bank gate
     - -0.66
     - -0.68
   * - bank's tree
     - -0.47 (1 buffer)
     - -0.55 (2 buffers)
   * - at the sink
     - 45.75
     - 45.97

The tree behind the gate now takes 0.6 to 0.9 points where R33's took 1.1 to
2.6, and each clock's shortest high phase is 45.75% to 46.11%. The check's
limit is 45.5% at both corners since this release, so it fails on the R33
layout (45.21%, rx_clk_0) and passes on R26's (45.60%) and on R34's.
