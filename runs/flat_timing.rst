Flat timing across the partitions
=================================

Sign-off times the top ``praia_ll`` with each ``praia_quad`` as its Liberty
view, so no path inside a partition and no clock arrival at a partition's
registers is seen together with the top's own wires. This check times both
levels as one design: the routed netlists, each level's own extracted wires,
and the top's constraints. The layouts are those of *R10: sign-off findings
on the routed partition* and *R11: the top's core clock trunk, route and
GDS*. Every figure below comes from the run recorded here.

.. code-block:: sh

   make -f tools/checks.mk THREADS=4 flat_timing

Method
------

The routed netlists are ``build/LEVEL/views/LEVEL.v``, which the views stage
writes from the filled layout. ``build/LEVEL/synth.v`` is the synthesized
netlist that the ``final`` target copies for sign-off, and has neither the
clock trees nor the repair buffers. The partition's module is read first, so
the top's four instances ``g_quad[0..3].u_quad`` link to it, and the design is
linked with its hierarchy kept.

Wires are extracted in OpenROAD from each level's ``final.def`` with the
kit's rules, as the flow extracts them. Those rules hold one nominal corner,
so the slow corner takes resistance and capacitance scaled by 1.11 (max RC)
and the fast corner by 0.89 (min RC). The top's SPEF is read as it is, the
partition's once for each instance with ``read_spef -path``. Each session
loads one corner and one mode, with the corner's Liberty of cells and
memories (the memories' fast view is the one at -55 C), and reads
``constraints/praia_ll.sdc`` with ``SIGNOFF_MODE`` set and
``clock_tree_built`` at 1, so every clock is propagated.

The top's constraints hold no exception inside a partition, because the top
sees the partition only through its views. In ``func`` the script therefore
adds the partition's own crossing exceptions on the top's clock names (a
bound of one rx period with ``-ignore_clock_latency`` and no hold check
between each ``rx_clk_N`` and ``core_clk``) and cuts the rx multiplexers'
test arc, as ``constraints/praia_quad.sdc`` does. Without them every Gray
pointer from a recovered clock to ``core_clk`` read as a hold miss, at worst
-2.03 ns (``u_write_pointer_sync`` of phy 3 in partition 1).

The session fails when a file is missing or empty, when the link does not
find four partition instances, when a net with loads inside one level has no
parasitics or only part of them (more than 5 such nets), when a report
section is missing, and on any negative slack.

Annotation
----------

Where a top port lies on a partition pin the top has no wire, so 308 nets
that cross a partition edge there have no parasitics at the top. They are
counted apart, since the partition's side is annotated from its SPEF. The
driver of such a net is the top port, so the few microns of the partition's
own wire from its pin to the port buffer are left out of that net's delay.
Inside either level no loaded net was left without parasitics. The only
unannotated drivers otherwise are the 512 unread ``A_DOUT`` bits of the
partitions' memories and the buffer of the unread ``ahb_htrans[0]``, which
have no loads.

Results
-------

.. list-table:: Flat slack (ns), worst and total negative
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
     - Across a partition edge, setup and hold
     - Verdict
   * - func
     - slow
     - +0.615
     - 0
     - +0.310
     - 0
     - +1.336 and +0.310
     - pass
   * - func
     - fast
     - +0.299
     - 0
     - +0.109
     - 0
     - +0.299 and +0.180
     - pass
   * - shift
     - slow
     - +17.627
     - 0
     - -0.013
     - -0.029
     - +25.313 and +0.257
     - fail
   * - shift
     - fast
     - +18.368
     - 0
     - -0.106
     - -4.336
     - +27.364 and +0.083
     - fail

In ``func`` the worst paths across a partition edge are router inputs into
the transmit registers at the fast corner, and ring paths into the next
partition for hold::

   g_quad[2].u_quad/g_phy[2].u_phy.tx_data[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    7.93    7.63    0.30 (MET)
   g_quad[0].u_quad/u_ring_node.rsp_reason[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    1.69    1.87    0.18 (MET)

Shift hold at the top's AHB outputs
-----------------------------------

In ``shift`` 103 endpoints miss hold at the fast corner, all of them top
outputs on the AHB side (``irq`` and ``ahb_hrdata``)::

   irq (output)                            1.80    1.69   -0.11 (VIOLATED)
   ahb_hrdata[27] (output)                 1.80    1.70   -0.10 (VIOLATED)

Their hold budget counts from ``at_mean_arrival scan_clk``. Flat, the mean
takes in the partitions' 18,364 core registers as well as the top's, and the
reference pin becomes a partition register
(``g_quad[2].u_quad/g_phy[1].u_phy.u_tx_scheduler.phy_tx_k[3]``, at 1.807 ns
on the fast corner). The hclk registers that launch these outputs hang on the
west tap and are clocked at 1.492 ns, so an output delay of 0 leaves 0.106 ns
short. Timed at the top alone the mean holds only the top's registers, and
sign-off passed these ports (*R11*). Whether the port budget should count from
the tile's mean or the top's is not settled here, and the check stays failed
until it is.

Bad input
---------

With the synthesized top netlist in place of the routed one, the run fails on
annotation as well as slack::

   make -f tools/checks.mk THREADS=4 FLAT_MODES=func FLAT_CORNERS=slow \
       FLAT_TOP_NETLIST=build/praia_ll/synth.v flat_timing

   fail: 1345 loaded nets without parasitics
   fail: setup slack -78.086 ns
   fail: hold slack -58.685 ns
   flat_timing: exit 1

Not checked
-----------

The ``typical`` corner, crosstalk, and paths through the partitions' views
(the views themselves are not compared with the flat figures). The RC
scaling stands in for corner rules that the kit does not ship.

Rerun on the final layout
-------------------------

After the top's street drivers moved and its TopMetal2 straps were widened
(*R12: the top's centre pins and antennas*), the check was run again on the same
partition and the rebuilt top. Func still passes and shift hold still fails
on the AHB-side outputs, a little worse at fast.

.. code-block:: text

   func   slow  setup   0.389 tns     0.000 hold   0.310 tns     0.000 boundary setup   1.301 hold   0.310 PASS
   func   fast  setup   0.315 tns     0.000 hold   0.118 tns     0.000 boundary setup   0.315 hold   0.120 PASS
   shift  slow  setup  17.628 tns     0.000 hold  -0.022 tns    -0.072 boundary setup  25.319 hold   0.266 FAIL
   shift  fast  setup  18.353 tns     0.000 hold  -0.113 tns    -9.381 boundary setup  27.368 hold   0.084 FAIL

Typical corner
--------------

The check now also runs at the typical corner, on each level extracted at the
kit's nominal RC without scaling and with the typical cell and memory
Liberty. On the layouts of the clean release 2.0 run (*R22*, the same DEF
files) it passes in every mode and corner, and slow and fast read as in that
run::

   func   slow  setup   0.309 tns     0.000 hold   0.299 tns     0.000 boundary setup   1.646 hold   0.299 PASS
   func   typ   setup   0.820 tns     0.000 hold   0.203 tns     0.000 boundary setup   0.820 hold   0.316 PASS
   func   fast  setup   0.316 tns     0.000 hold   0.120 tns     0.000 boundary setup   0.316 hold   0.296 PASS
   shift  slow  setup  13.693 tns     0.000 hold   0.310 tns     0.000 boundary setup  13.693 hold   0.797 PASS
   shift  typ   setup  14.940 tns     0.000 hold   0.174 tns     0.000 boundary setup  14.940 hold   0.499 PASS
   shift  fast  setup  15.717 tns     0.000 hold   0.094 tns     0.000 boundary setup  15.717 hold   0.296 PASS

The six sessions and three extractions took 63 s. Crosstalk and a
comparison of the views with these figures at the typical corner remain
unchecked.
