Clock targets across the levels
===============================

The core clock of ``praia_ll`` runs from the west pin through the top's trunk
into each partition's own tree, so its insertion and skew over the tile exist
only when both levels are timed together. Sign-off counts the top's registers
alone. This check loads the same flat design as *Flat timing across the
partitions* (routed netlists, each level's SPEF at the corner's RC, the top's
``func`` constraints with the partitions' crossing exceptions) and measures
every clock at both corners. The layouts are those of R10 and R11, and every
figure below comes from the run recorded here.

.. code-block:: sh

   make -f tools/checks.mk THREADS=4 clock_targets

A sink is the clock pin of a rising-edge register. Memories are left out, and
clock gates drop out as latches. Each figure is the latest arrival of the
clock's rising edge from its port, with the constraints' derates, and skew is
the spread of those arrivals over the group. The port registers are the
``core_clk`` registers that the router inputs and the ``opn_rsp`` inputs
reach, and those that drive the router, ``opn_req`` and PHY transmit outputs.

.. list-table:: Limits
   :header-rows: 1

   * - Group
     - Insertion (ns)
     - Skew (ns)
     - Corners
   * - ``core_clk``, every core sink of the tile
     - 5.1
     - 0.7
     - slow and fast
   * - ``core_clk``, port registers
     - 4.0 +/- 0.5
     -
     - slow
   * - ``core_clk``, inside each partition
     -
     - 0.3
     - slow and fast
   * - ``rx_clk_0`` to ``rx_clk_15``, from the south pin through the
       multiplexer and gate
     - 2.7
     - 0.5
     - slow and fast
   * - ``hclk``
     - 2.7
     - 0.6
     - slow and fast

The session fails on any miss, on a missing or empty input, on more than 5
loaded nets without parasitics inside one level, when a clock reaches no
register, when fewer than 16 recovered clocks exist, and when a report
section is missing.

Results
-------

.. list-table:: Latest arrival (ns), first and last sink, and skew
   :header-rows: 1

   * - Group
     - Sinks
     - Slow
     - Skew, slow
     - Fast
     - Skew, fast
   * - every core sink
     - 21,278
     - 3.904 to 4.141
     - 0.237
     - 1.646 to 1.808
     - 0.162
   * - top's core registers
     - 2,914
     - 3.904 to 4.069
     - 0.165
     - 1.646 to 1.802
     - 0.157
   * - partition 0
     - 4,591
     - 3.998 to 4.123
     - 0.124
     - 1.745 to 1.799
     - 0.054
   * - partition 1
     - 4,591
     - 4.017 to 4.141
     - 0.125
     - 1.754 to 1.808
     - 0.054
   * - partition 2
     - 4,591
     - 3.938 to 4.062
     - 0.125
     - 1.722 to 1.776
     - 0.054
   * - partition 3
     - 4,591
     - 3.938 to 4.063
     - 0.125
     - 1.723 to 1.777
     - 0.054
   * - port registers
     - 1,913
     - 3.909 to 4.138
     - 0.230
     - 1.650 to 1.804
     - 0.154
   * - ``rx_clk_0``, 4, 8, 12
     - 576 each
     - 1.714 to 1.775
     - 0.060
     - 0.707 to 0.733
     - 0.026
   * - ``rx_clk_1``, 5, 9, 13
     - 576 each
     - 1.549 to 1.648
     - 0.099
     - 0.634 to 0.690
     - 0.056
   * - ``rx_clk_2``, 6, 10, 14
     - 576 each
     - 1.570 to 1.589
     - 0.019
     - 0.645 to 0.660
     - 0.015
   * - ``rx_clk_3``, 7, 11, 15
     - 576 each
     - 1.484 to 1.611
     - 0.127
     - 0.599 to 0.662
     - 0.063
   * - ``hclk``
     - 107
     - 0.586 to 0.596
     - 0.011
     - 0.248 to 0.262
     - 0.014

Every target is met at both corners. The recovered clocks are equal in all
four partitions because each phy's tree lies wholly inside its partition and
starts at its own pin. The latest core sink is
``g_quad[1].u_quad/g_phy[3].u_phy.u_elastic_buffer.err_nak_received`` at
4.141 ns, and the port registers stay within 0.14 ns of the 4.0 ns centre.

The first version counted the memories' clock pins (their early ``B_CLK``
read 3.79 ns at the slow corner) and read 0.334 ns of skew inside each
partition. With the rx multiplexers' test arc not yet cut, ``core_clk`` also
reached the rx registers, and the core skew read 2.77 ns. Both were faults of
the check, and the figures above are without them.

Bad input
---------

With the synthesized partition netlist, which has no clock tree, the run
fails on annotation and on every recovered clock::

   make -f tools/checks.mk THREADS=4 FLAT_CORNERS=fast \
       FLAT_PARTITION_NETLIST=build/praia_quad/synth.v clock_targets

   fail: 9417 loaded nets without parasitics
   fail: every core sink: skew 1.179 over 0.7
   fail: rx_clk_0: insertion 3.583 over 2.7
   clock_targets: exit 1

A missing netlist stops the session before any section is written::

   Error: clock_targets.tcl, 3 flat timing: missing or empty build/flat/none.v
   clocks_slow.rpt: no section annotation
   clock_targets: exit 1

Not checked
-----------

Clock slew, the memories' clock arrival against their capture registers, the
``shift`` mode's single clock, and the typical corner.

Rerun on the final layout
-------------------------

On the rebuilt top of *R12: the top's centre pins and antennas* every target is
still met at both corners. At slow the core clock reaches its 21,278 sinks at
3.858 to 4.185 ns with 0.327 ns of skew (limits 5.1 and 0.7), each partition's
sinks within 0.125 ns (limit 0.3), and every rx clock at 1.775 ns at most with
0.127 ns of skew at most (limits 2.7 and 0.5).
