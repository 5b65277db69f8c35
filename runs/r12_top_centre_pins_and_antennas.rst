R12: the top's centre pins and antennas
======================================

After the top's TopMetal2 straps were widened from 10 to 20 um, the rebuilt
``praia_ll`` passed IR drop but failed routing, LVS and antenna at sign-off::

   fail shorts: 2 shorts: core_trunk_01_west_out to street_test_mode_pin_0_out on Metal5 at 1209.310 656.040 um,
   core_trunk_23_west_out to street_scan_en_pin_2_out on Metal5 at 4263.295 658.560 um
   fail nets: 21 nets break an antenna rule: _01473_ on Metal4 at _15478_/A1 (ratio 225.08, at most 200.00),
   _05822_ on Metal4 at _16262_/B1 (ratio 317.31, at most 200.00) ...

The layout was rebuilt and checked with

.. code-block:: sh

   make -f flow/flow.mk LEVEL=praia_ll THREADS=8 route
   signoff run signoff/praia_ll.toml --only routing,antenna,lvs,slack,clocks,electrical,ir -j 6 --out build/pd7/ll

Shorts at the centre pins
-------------------------

Each partition's four centre pins stand on Metal5 in the street, from west to
east ``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode``, 6 um apart.
Over the partition only the street's Metal5 is free, so every net that reaches
one of these pins does so on a single layer. Partitions 0 and 2 take their
clock leaf from the channel east of them (channels 0 and 1, 2 and 3), while
their street pins were driven from the west (the west end and the channel
between partitions 1 and 2). The leaf ends on the westmost pin, so it must
pass the other three pins on one side, and every street net from the west
must pass ``core_clk`` on the opposite side, or one crosses the other.

In the failing build the three street nets of partition 0 came in on both
sides: ``core_rst_n`` and ``scan_en`` from above, ``test_mode`` from below.
That encloses ``core_clk``, and the leaf shorted with ``test_mode`` below the
pins. The router's rip-up takes only the two nets of a short, and the net that
closed the other side was never moved, so 17 rounds of the repair stage ended
on the same two violations. In R11 the same conflict had been solved by
chance in the repair stage. How the wider straps changed the street's routes
was not traced, since the conflict stands with any straps.

The pin drivers of each partition now stand in the channel of its clock leaf
(``flow/global_place.tcl``), so all four nets into a centre pin group come from
the same side and no crossing is needed:

.. list-table::
   :header-rows: 1

   * - Partition
     - Clock leaf
     - Street pin drivers, before
     - Street pin drivers, now
   * - 0
     - channel 0 and 1
     - west end
     - channel 0 and 1
   * - 1
     - channel 0 and 1
     - channel 0 and 1
     - channel 0 and 1
   * - 2
     - channel 2 and 3
     - channel 1 and 2
     - channel 2 and 3
   * - 3
     - channel 2 and 3
     - channel 2 and 3
     - channel 2 and 3

The repeaters that carry the street nets east are unchanged. The drivers of
partitions 0 and 2 now hang on the repeater in their channel, one stage and
about 1,500 um of street later than before. ``scan_en`` and ``test_mode`` are
held by case analysis in every mode, and ``core_rst_n`` is held to one core
period, which it still meets.

Antennas
--------

Global route repaired antennas with a margin of 30% and its check read 0, but
the check runs on global routes there. The 21 nets that sign-off found were
also in the fill stage's own report (``12_antennas.txt``), which nothing read.
With the shorts gone, the same margin at global route and the router's own
antenna cure left none, so no diode was added after detailed route.

Route stages
------------

The detailed route and the repair stage now route through
``route_until_clean`` (``flow/common.tcl``). After each detailed route it reads
the router's violation report and ``check_antennas``. If either is not clean,
the wires of every net named in a violation are destroyed, antennas get
diodes (``repair_antennas`` with the same margin) and are legalized, and the
changed nets are routed again, for at most three further rounds. Each stage
then fails on any router violation or antenna violation before it saves its
checkpoint (``check_routed`` and ``check_no_antennas`` in
``scripts/flow_checks.tcl``), and the fill stage fails on either in its final
DRC and antenna checks.

In this build both stages closed in their first route, so the loop's later
rounds did not run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Straps at 20 um, before
     - Now
   * - violations after ``10_detail_route``
     - 2 shorts
     - 0
   * - violations after ``11_route_repair``
     - 2 shorts, after 17 rounds
     - 0
   * - antenna violations, ``12_fill``
     - 21
     - 0
   * - extracted setup, slow (ns)
     -
     - +0.453
   * - extracted hold, fast (ns)
     -
     - +0.137
   * - sign-off routing
     - fail, 2 shorts
     - pass
   * - sign-off lvs
     - fail, 2 shorts
     - 0 shorts, 0 opens, top compared
   * - sign-off antenna
     - fail, 21 nets, ratio up to 317.31
     - pass
   * - sign-off setup (ns)
     - +0.357
     - +0.341
   * - sign-off hold (ns)
     - +0.084
     - +0.071

The clock trees stay within their limits (core skew 0.268 ns against 0.7,
centre pins at 2.335 to 2.384 ns).

Open
----

``electrical`` still fails ``port_buffers`` on the 2,464 ports that lie on
partition pins, as in R11. ``lvs`` ends in an error on one item alone::

   error inside/praia_quad: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds
   and sign that off first

The run with its own output folder finds no sign-off record of the partition
beside it, where the whole run reads the partition's pass. Its shorts, opens
and the top's comparison passed. Slack, clocks and IR drop passed. The worst
setup is at the fast corner and the worst hold in shift at the fast corner. Only the groups named above were run, so drc,
equivalence, parasitics, crossings and the rest were not checked on this
build. The netlist change (drivers of partitions 0 and 2 moved to another
repeater) keeps the logic, but equivalence has not been rerun on it. The
stage scripts are shared with ``praia_quad``, whose stamps now differ. The
partition was not rebuilt.
