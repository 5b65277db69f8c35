R29: functional ECO of the test-mode resets
===========================================

This run applies the functional ECO of release 2.2 to the routed layouts of
commit 4714831 (*PRAIA-LL specification*, Resets in test mode). In
test mode each phy's raw-clock and receive resets now follow the core reset.
The frozen layouts were rebuilt from committed files with ``THREADS=8`` and
came out equal to run R28, the partition's ``13_eco`` database byte for byte
and both final DEFs line for line. ``make eco`` then ran the patched RTL's
synthesis and the stage ``14_func_eco`` at both levels, with the views and
GDS. The whole sign-off of both ECO configurations ran with ``--record`` on
the first ECO'd layout, and the top's run found a short with its street
wires (below). The fixed layout, commit a1896b5, was signed off again on the
layout, logic, timing and deck checks at the partition with ``--record``, and
on ``routing``, ``frozen`` and ``macros`` at the top, and every own check ran
on it. The release run R30 then built and signed off that commit from a
clean clone.

Before the patch was written, the requirements and the plan went to one
reviewer who had no part in them. The review's 22 findings are rows T1 to
T22 of *PRAIA-LL design review*. One was serious: the survivors' capture run
failed on the patched RTL, because it filled every phy's event queue once
and the first core reset in test mode now clears the later partitions'
receive sides. Its patch fills them again, and the frozen RTL passes it too.
The plan's choice of A1 (row T2) was changed before the stage ran for real,
after a first trial broke the fanout limit on one net with 10 loads.

Changes
-------

The stage found the eight ORs by query and replaced each with a multiplexer.
It took about 3 s, of which the detailed route took 0.65 s. Routing was clean in
its first round, with no antenna.

.. code-block:: text

   phy 0 raw removed _25798_ at 592320 612360; added eco_raw_reset_mux_0: A1 net32924, placed at 587520 608580
   phy 0 rx  removed _17236_ at 588480 631260; added eco_rx_reset_mux_0:  A1 net32924, placed at 586560 627480
   phy 1 raw removed _25800_ at 657120 619920; added eco_raw_reset_mux_1: A1 net32969, placed at 647520 619920
   phy 1 rx  removed _17239_ at 613440 619920; added eco_rx_reset_mux_1:  A1 net32925, placed at 608640 616140
   phy 2 raw removed _25803_ at 941280 653940; added eco_raw_reset_mux_2: A1 net32565, placed at 941280 653940
   phy 2 rx  removed _17241_ at 915840 650160; added eco_rx_reset_mux_2:  A1 net32581, placed at 911040 650160
   phy 3 raw removed _25802_ at 997920 631260; added eco_raw_reset_mux_3: A1 net32566, placed at 997920 631260
   phy 3 rx  removed _17243_ at 1004640 650160; added eco_rx_reset_mux_3: A1 net32566, placed at 1009920 650160
   eco: 8 cells added, 0 resized, 8 removed
   eco: 24 nets to route again
   check: 2731 macros, ports and clock-tree cells in place and unchanged

Places are in database units (nm). The multiplexers lie at most 9.6 um from
their ORs, two of them in the OR's own place. The 24 nets routed again are the eight reset nets, the
eight synchronizer outputs (seven, and one load buffer's output in phy 2),
the two ``test_mode`` nets and six nets of the core reset tree. The router
also moved the wires of 38 neighbouring nets to make room, 15 of them clock
nets, with every cell, place and sink of the trees kept, so the sign-off
counts 62 nets rerouted. One
``test_mode`` net feeds six of the multiplexers across all four phys and was
routed again whole. The receive reset tree of each phy also drives one gate
whose output is the test enable of 8 receive bank clock gates. Those 32 pins
are timed in no mode, as the core-domain gates' reset inputs already were
(row T9).

.. image:: img/r29_praia_quad_eco.png
   :width: 640
   :alt: praia_quad after the ECO, routing hidden, the eight new multiplexers highlighted in the centre band

.. image:: img/r29_praia_quad_eco_west.png
   :width: 640
   :alt: the multiplexers of phys 0 and 1, named

.. image:: img/r29_praia_quad_eco_east.png
   :width: 640
   :alt: the multiplexers of phys 2 and 3, named

The partition's ``[frozen]`` check in its sign-off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: placement: frozen.except allows 8 changes
   figures: cells_added=8 cells_removed=8 cells_resized=0 cells_moved=0 nets_rerouted=62

At the top the stage found no OR and passed the layout
on unchanged. The partition's cell count stays 31,863 and the tile's 139,229.

A short with the top's street
-----------------------------

The first ECO'd partition passed its own sign-off, and the top's run then
failed ``routing`` and ``lvs`` on it:

.. code-block:: text

   FAIL  routing  fail rules/Short/Metal5: 6 ... inst:g_quad[3].u_quad and street_test_mode_3_out at 5690.593 632.940 um ...
   FAIL  lvs      fail macro/praia_quad: 1 faults at the macro's edge: a wire touches its inner Metal5 at (5728.80, 632.94)

The top routes its street wires on Metal5 across every partition, over
tracks that the partition leaves free and its abstract shows as free. The
partition's router sees the street blocked only within 24 um of the centre,
so the ECO routed the ``test_mode`` net ``net30616`` and the core reset net
``net32581`` along a free Metal5 track at y = 632.94 um, where partition 3's
top wire ``street_test_mode_3_out`` runs. Neither check of the partition alone
can see it.

A first fix held the changed nets below Metal5 by the router's layer
adjustment and failed its own check, since the detailed router still used
Metal5 for three nets. A second one lowered the router's top layer to
Metal4, and the detailed router then found 1,296 violations on 505 nets that
already used Metal5, routed them all again and left 2,165 timing violations,
so it was dropped. The stage now takes the frozen top's Metal5 wires and vias
over all four instances (``scripts/wires_above.py``, 473 shapes), grows them
by the layer's spacing of 0.21 um and blocks Metal5 with them while it
routes, with a hole of a micron around each of the partition's own street
pins, where the top's wires land. Afterwards it reads every net back from
its DEF and fails if any Metal5 shape comes within 0.21 um of a top wire.
On the first ECO'd layout that check fails on two shapes, and on the fixed
one all 20,602 keep clear. The frozen partition's own Metal5 wires already
keep clear, and the route was clean in its first round.

The top's ``routing`` check on that layout still found one short, between
partition 1 and ``street_scan_en_pin_1_out`` at (2149.44, 610.26) um. The
router had moved a neighbouring net, ``u_write_pointer_sync.sync_stage[1][0]``
of phy 0, whose two Via4 pads stand 0.22 um on either side of that top wire.
The real layout keeps the spacing, but the partition's abstract, written with
a bloat factor of 2, merged the two pads into one obstruction across the
wire. The ECO'd partition's abstract is now written with a bloat factor of 1,
and ``make eco_abstract`` checks that the top's wires meet its Metal5
obstructions only where they met the frozen abstract's, 13 of the top's
shapes in both. It fails on the abstract of bloat 2. The top's
``routing``, ``frozen`` and ``macros`` checks then passed on the new views.

Sign-off also refuses a ``[frozen]`` start equal byte for byte to the final
layout ("frozen.start is the final layout itself"), which the top's
unchanged DEF was. The top's stage therefore writes its DEF with a first
comment line that names its start, and the check then compares the two item
by item.

Timing
------

The stage's own check times every mode and corner on its extraction. The
948 pins behind the multiplexers are the 944 new reset endpoints and the
four gates of row T9:

.. code-block:: text

   new reset endpoints: 948
     scene        recovery   removal  worst recovery endpoint
     func_slow       3.245     0.847  g_phy[0].u_phy.pin_data[29]$_DFF_PP0_/RESET_B
     func_fast       5.229     0.297  g_phy[0].u_phy.pin_data[29]$_DFF_PP0_/RESET_B
     shift_slow      7.899    14.940  g_phy[2].u_phy.pin_data[19]$_DFF_PP0_/RESET_B
     shift_fast     11.068    14.245  g_phy[2].u_phy.pin_data[22]$_DFF_PP0_/RESET_B

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - Figure
     - Frozen (R28)
     - After the ECO
   * - partition setup and hold, func (sign-off)
     - +0.523 / +0.094
     - +0.523 / +0.092
   * - partition recovery, shift, slow and fast (sign-off)
     - +9.106 / +11.471
     - +7.892 / +11.067
   * - partition removal, shift, slow and fast (sign-off)
     - +12.870 / +13.421
     - +12.870 / +13.421
   * - partition timed endpoints (sign-off)
     - 36,076
     - 37,020
   * - flat func setup and hold
     - +0.305 / +0.096
     - +0.305 / +0.094
   * - flat shift setup and hold
     - +13.540 / +0.096
     - +12.333 / +0.094
   * - flat shift worst recovery, fast
     - +15.653
     - +15.247

Shift recovery is worse because its worst endpoints are now the new ones,
``pin_data`` of phy 2 in the partition and of partition 3's phy 2 flat, which
the core reset reaches through the reset tree, the new multiplexer and the
receive reset tree. Flat removal reads +14.33 ns (slow) and +16.41 ns
(fast) at its worst, on the top's restart-sequencer synchronizer, so every
new endpoint has at least that. Partition hold in func fell by 0.002 ns, on
the unchanged scan hop into ``u_core_sync`` of phy 1. That change is under
0.010 ns and was not traced. The 944 new timed endpoints are those that the
review counted beforehand (row T9). Clock targets and the gated pulse equal
run R28's figures within 1 ps in single rows (the worst core skew 0.223 ns,
insertion 4.142 ns, rx 1.558 and 0.197 ns, pulse 45.60% and 47.28%).

Sign-off and own checks
-----------------------

On the first ECO'd layout ``praia_quad_eco`` gave SIGNOFF PASS, 30 passed,
in 30 minutes, and ``praia_ll_eco`` failed ``routing`` and ``lvs`` on the
short above (and ``frozen`` on its equal start). On the fixed layout the
partition's layout, logic, timing and deck checks passed again, and the
top's ``routing``, ``frozen`` and ``macros`` passed. Its ``lvs`` then
stopped only on the partition's stale report, which the whole runs of R30
renew in order. The partition's equivalence proved 6,891 registers and 390
outputs against the patched RTL's synthesis, held in functional mode. ``make eco_equiv`` ran the four
equivalence runs of the plan, each in a few seconds:

.. code-block:: text

   equivalence eco_held: exit 0 after 1 s, 0 expected
   equivalence eco_free: exit 1 after 2 s, 1 expected   (976 points differ)
   equivalence eco_cut: exit 0 after 0 s, 0 expected
   equivalence eco_test_mode: exit 0 after 3 s           (against the patched RTL, test_mode 1, scan_en 0)

The free run lists 807 of its 976 points, 781 flops' clear pins and 26
clock gates' inputs, all behind the eight nets, and the cut run proves that
no difference comes another way. The last run is the weaker kind. Its registers are free and its reference's
unknowns may take any value, while the first three pair every register.

Own checks on the ECO's layouts, each passed: the ECO reset bench at RTL (3
s) and on the routed tile (3 s), the test-mode four-state check at RTL and
on the routed tile, the functional four-state check of the patched RTL, the
routed partition and the routed tile, scan shift through every chain of
both levels, flat timing, clock targets, gated pulse, Liberty against flat
timing and the partition's scan repair count (343, as frozen). On the
frozen RTL and the frozen routed tile both new benches fail, as planned:

.. code-block:: text

   clock stopped, phy 1: request of kind 2 at 171640.0 ns with RUN at 0 after the core reset
   clock stopped: IRQ_STATUS reads 00002442 with RUN at 0 after the core reset, expected 0
   clock stopped, phy 1: STOP_COUNT reads 1 with RUN at 0 after the core reset, expected 0
   forced stop, phy 0: ERR_COUNT 1 reads 5 after the core reset and a restart, expected 0
   phy 0: 18 registers (135 bits) still unknown after a core reset in test mode: stop_request, in_frame, ...

The four-state check of the frozen RTL leaves 288 of the phys' 496 registers
with a reset, 2,160 bits, unknown after the core reset: 18 registers a phy,
``stop_request``, the decoder's frame state, scrambler, CRC and last content,
and the elastic buffer's write and event pointers with their Gray copies and
its three receive error counts with theirs. No output shows them, because
each phy's read side stays held and the unknown ``stop_request`` stalls the
handshake, so no phy starts (PHY_STATE reads ``ffff0000`` after RUN). On the
frozen routed tile the same 2,160 flops are unknown, 540 a partition, and
five outputs go unknown, ``rtr_rx_valid``, ``rtr_rx_event``,
``rtr_rx_backlog``, ``phy_tx_data`` and ``opn_req_valid``. After the ECO
none is unknown but the 766 flops a phy without a reset by design.

Each new check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``eco_held``
     - a multiplexer's A0 and A1 swapped in a copy of the netlist
     - exit 1, failed
   * - ``eco_cut``
     - seven of the eight nets cut
     - exit 1, failed
   * - ``eco_free``
     - the frozen netlist against itself
     - exit 0 where 1 was expected, failed
   * - ``eco_test_mode``
     - the ECO'd netlist against the frozen RTL
     - exit 1, failed
   * - the stage's timing check
     - ``core_rst_n`` arriving 39 ns after the scan clock
     - shift recovery -5.140 ns, 11,466 violations, failed
   * - the stage
     - the ECO'd database as its start
     - "no OR with test_mode after ... u_raw_reset_sync.sync_stage[1]", failed
   * - ECO reset bench
     - the frozen RTL and routed tile, and copies with one of the two resets
       patched
     - failed each
   * - test-mode four-state check
     - the frozen RTL and routed tile, and a netlist copy with one flop's
       reset tied high
     - failed each, naming the flop
   * - ``scripts/eco_tree.sh``
     - a patch with a stale hunk, a patch applied twice
     - failed each, leaving no half-patched file
   * - ``scripts/cut_nets.py``, the picture
     - a net with no driver, a layout with no ECO cell
     - failed each
   * - the stage's check of every net against the top's wires
     - the first ECO'd layout
     - two shapes within 0.21 um, failed
   * - ``make eco_abstract``
     - the ECO'd abstract written with a bloat of 2
     - one top wire meets a new obstruction, failed
   * - the expected failures of ``make signoff`` (``eco_reset_frozen``,
       ``xprop_test_mode_frozen``)
     - the ECO reset bench on the patched tree, which passes
     - "exit 0, expected a failure", failed

Not checked here: the clock trees' and gated pulse's own figures are equal
because the trees are kept, not because the change was analysed for them.
The 32 bank-gate test enables behind the receive reset trees are not timed
in any mode. The ECO reset bench runs one clock on every clock pin, so it
exercises no asynchronous clock relation.
