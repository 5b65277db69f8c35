R27: scan chains ordered by clock arrival
=========================================

Run R24 traced most of the top's 495 scan repair cells to hops from one bank
gate's registers into a later bank's. This run orders the top's chains again
once the tree is built, so that a hop enters a register whose clock comes no
later than its launching register's. The top was laid out from the
synthesized netlist of release 2.1 to global routing at commit 5d46c6b with
``THREADS=4``, on the same placement seed. Stages 1 to 7 came out identical to
the release layout of run R26, database for database, so every difference
below comes from the new order. It was then routed, repaired, filled and
given its timing ECO, and the whole top sign-off ran on it (Routed layout,
below).

Cause
-----

On the release layout, after the tree and before its repair, 1,843 of the
3,024 hops between two scan flops join registers of different bank gates.
The banks' mean clock arrivals at the fast corner spread from 1.550 to
1.618 ns, in the steps that the per-gate delay stages leave, while one bank's
registers lie mostly within 0.01 ns of each other. The stitch orders flops by
place alone, so 736 hops within the runs defined below enter a register whose
clock comes more than 0.005 ns after its launching register's. Repair after
the tree pads hold to its 0.1 ns margin on placement estimates. Routed wires
are faster, and route repair then buffered almost every scan pin with less
than 0.14 ns of hold slack on placement estimates (327 of 471), and nearly
none above (17 of 2,563).

The clock difference at a hop between two flops, capture less launch at the
fast corner, decides which hops carried repair cells in the final stage of
the release layout (the strip crossing is left out):

.. code-block:: text

   difference (ns)      hops  repaired
   below -0.005          713         4
   -0.005 to 0          802         9
   0 to 0.005            773        14
   0.005 to 0.010        272        28
   0.010 to 0.020        219        92
   0.020 to 0.070        246       221

Fix
---

A new stage, ``7_scan_order`` (``flow/scan_order.tcl``), runs between the tree
and its repair, which now reads it. It traces each chain and cuts it into
runs, the flops of one domain and region between lockups, the strip and the
chain ends. Each run is taken latest clock first. The next unit is the
nearest of those whose early clock arrival lies within 0.005 ns of the latest
one left, and single units then move next to one of their twelve nearest
wherever that shortens the run and every hop they touch stays within the
window. A synchronizer's stages move as one unit. A run keeps its last unit
and the net that feeds its first, so the lockups and their clocks, the
scan_in buffers, the strip crossing with its repeaters, scan_out and each
chain's flops stay as stitched. Hops into a run's last unit are the only ones
left against the order. The stage then traces every chain again and
stops unless it reads as ordered with the lengths and lockups of the stitch
report. The window is the top's setting ``scan_order_window``. A level
without it, the partition, passes its tree on unchanged: its layout rebuilt
with this flow gave the release's ``8_cts_repair`` database exactly.

The floorplan check traced a chain only from pin to pin, so it read the
stitched DEF. It now follows buffers and inverters between chain elements,
through a trace that the new stage shares, and fails a chain that branches.
``make check_floorplan`` reads the ordered stage at a level that sets the
window.

.. code-block:: text

   scan order: runs 60474.8 um long as stitched, 85509.2 um ordered; 736 hops into a clock later by more than the window as stitched, 5 ordered
   scan order: 2619 scan data pins restitched, 1 repeaters of the stitched order removed
   sync: 7 first stages, 0 with other loads

   chain   runs  units  length_um   after_um  against    after
   0          3    754    15294.7    22913.3      185        2
   1          1    758    13631.6    22007.1      247        1
   2          1    757    13083.4    19630.0      237        0
   3          3    755    18465.2    20958.8       67        2

Results
-------

.. list-table:: Top before (release layout, run R26) and after (this run)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - scan repair cells at 8_cts_repair and 9_global_route (project's count)
     - 68 and 68
     - 14 and 14
   * - scan repair cells in the final layout (project's count)
     - 495
     - 247 (below)
   * - hold buffers on scan data paths at 8_cts_repair
     - 27
     - 0
   * - cells added by the repair after the tree (buffers, hold buffers)
     - 122 (55, 67)
     - 102 (61, 41)
   * - resizes reported by that repair
     - 356
     - 424
   * - setup, hold slow, hold fast at 8_cts_repair (ns)
     - +0.724, +0.279, +0.100
     - +0.753, +0.273, +0.102
   * - setup, hold slow, hold fast at 9_global_route (ns)
     - +0.797, +0.243, +0.078
     - +0.885, +0.224, +0.075
   * - scan pins under 0.14 ns of hold before repair, least slack
     - 471, +0.091 ns
     - 34, +0.134 ns
   * - hops into a clock more than 0.005 ns later
     - 736
     - 5
   * - scan hop length, all chains
     - 63.3 mm
     - 88.6 mm
   * - longest hop between chain elements in the west end
     - 353.0 um (from ``scan_lockup_0_1``)
     - 830.2 um (into the crossing's launching flop)
   * - longest hop within a region, floorplan check
     - 1,463.1 um (from ``scan_in[3]``)
     - 1,200.4 um (from ``scan_in[3]``)
   * - chain lengths, lockups
     - 758, 758, 757, 758; 2, 0, 0, 1
     - unchanged
   * - global route overflow, first routes and final
     - 583 tracks on 422 edges, 0
     - 642 tracks on 455 edges, 0
   * - global route wire length
     - 1,098,709 um
     - 1,124,653 um
   * - cells at 9_global_route
     - 11,459
     - 11,438

Slacks come from ``8_timing.txt`` and ``9_timing.txt``. Hold at both stages
is the flow's own view on placement estimates, not sign-off's. The scan
figures were read on the fast corner's early arrivals on placement estimates.
At the release's rates by slack, the 34 pins under 0.14 ns would leave about
30 scan pins for route repair, against 373 in the release layout. That is an
estimate only, since the new layout was not routed in detail. The longest
hop in the west end now runs into the crossing's launching flop, which a run
keeps last. A lockup's output hop reaches 492.5 um, from ``scan_lockup_3_0``,
because the run after it starts among its latest flops. It is a half-cycle
path in ``func`` with 2.00 ns of setup slack after the repair, against 2.58 ns
on the stitched hop from that lockup.

The checks on the new top:

.. code-block:: text

   make -f flow/flow.mk LEVEL=praia_ll check_floorplan        (reads 7_scan_order.def)
   chain 0: 758 flops, 2 lockups
   chain 1: 758 flops, 0 lockups
   chain 2: 757 flops, 0 lockups
   chain 3: 758 flops, 1 lockups
   scan hops: longest 6936.5 um on chain 3, u_ring_turn.west_out\[25\]$_DFF_PP0_ to scan_out[3]
   scan hops: longest within a region 1200.4 um on chain 3, scan_in[3] to u_open_arbiter.addr\[5\]\[40\]$_DFF_PP0_; limit 1710.5 um
   scan hops: east column 45 elements on 1 chains
   check_floorplan: pass

   make -f tools/checks.mk scan_shift LEVEL=praia_ll NETLIST=build/praia_ll/9_global_route.odb PARTITION_NETLIST=build/praia_quad/final.odb
   scan shift passed: 36 chains, 1851 shifts

   make -f tools/equiv.mk LEVEL=praia_ll NETLIST=build/praia_ll/9_global_route.odb SCAN=1 equiv
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0

Each new check was seen to fail once. The floorplan check fails on a copy of
the ordered top with one scan data pin cut off its chain (chain 3 broken after
98 flops, 758 scan flops on no chain), and its former trace fails every chain
of the release's ``7_cts.def`` at the scan_in buffers. The stage stops on a
stitch report that gives chain 1 as 759 flops, and on a tree stage whose
chain 3 is cut. A copy of the stage that skips one pin's new connection stops
on chain 0, which then no longer reads as ordered.

Routed layout
-------------

The rest of the top's flow ran on the ordered stage with ``THREADS=4``
(``make -f flow/flow.mk LEVEL=praia_ll route``, 4 minutes), with the release
2.1 partition. The route repair found 11 hold endpoints under its margin,
against 23 in the release layout, and inserted 283 hold buffers against
467::

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% |   0.034 |   0.000 | u_err_counters.u_sram.u_macro/A_DIN[1]
   final |      10 |     283 |            0 |    +0.0% |   0.128 |   0.000 | scan_lockup_3_0/D
   [INFO RSZ-0032] Inserted 283 hold buffers.

The scan repair count reads 14 after detailed routing and 247 after the
route repair, of which 235 are sg13g2_buf_1. Of the 247, 243 feed scan data
pins alone. Plain timing of ``10_detail_route`` on its extraction, at the fast
corner, finds none of the 3,026 scan data pins below 0.1 ns of hold slack,
while the route repair reads hold with the router's own allowance for
coupling, which speeds early edges on short nets, so most scan hops still
fall under its margin there. That allowance was not traced further. The
timing ECO then inserted 56 hold buffers for 44 shift hold endpoints, against
53 in the release layout.

The whole top sign-off ran once with ``--record`` and ``THREADS=4`` on this
layout and the release 2.1 partition (66 minutes, the command at 1.6d)::

   PASS  drc          3 of 3 items passed, 1456 s
   PASS  mutants      2 of 2 items passed, 4029 s
   SIGNOFF OPEN praia_ll (not signed off): 28 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults, record

The two open rows are the two tool rows, with the same counts as in run
R26 (2,464 ports, 2,480 nets a corner). Since the run recorded its own
figures, its ``record`` check is not applicable. The project's own checks of
the top then passed on the same layout: floorplan, scan repair count, scan
shift of the routed tile (36 chains, 1,851 shifts), the four-state check of
the routed tile, flat timing at three corners, clock targets and Liberty
against flat timing.

.. list-table:: Routed top, release 2.1 (run R26) and this run
   :header-rows: 1

   * - Figure
     - R26
     - R27
   * - top setup, hold (sign-off, worst corner, ns)
     - +0.329, +0.127
     - +0.329, +0.120
   * - top setup slow, hold fast in func (the ECO stage's check, ns)
     - +0.610, +0.127
     - +0.632, +0.126
   * - flat func setup, hold (ns)
     - +0.305, +0.096
     - +0.305, +0.096
   * - flat shift setup, hold (ns)
     - +13.582, +0.096
     - +13.540, +0.096
   * - core_clk over every core sink, slow (ns)
     - 3.910 to 4.143, skew 0.232
     - 3.919 to 4.142, skew 0.223
   * - core_clk over every core sink, fast (ns)
     - 1.632 to 1.825, skew 0.193
     - 1.635 to 1.825, skew 0.190
   * - hold buffers of the route repair, of the ECO
     - 467, 53
     - 283, 56
   * - scan repair cells at the top
     - 495
     - 247
   * - placed cells of the top, of the tile
     - 11,979, 139,431
     - 11,777, 139,229
   * - top cell area (um2)
     - 286,330
     - 284,904
   * - top wire length (um)
     - 822,602
     - 846,434
   * - top power (mW)
     - 306.49
     - 306.49
   * - IR drop
     - 0.585%
     - 0.585%
   * - mutants, all modules and control
     - 100% and 90%
     - 100% and 90%

The layout picture is ``runs/img/r27_praia_ll_routed.png``.

Partition
---------

The partition keeps its stitched order, and its 343 scan repair cells are
unchanged. Its bank gates take no delay stages, but 951 of its 6,887 hops
still enter a clock more than 0.005 ns later, and 103 of the 180 scan pins
that route repair buffered lie on such hops. With the window set in a copy of
its settings, in a scratch folder, the same stage left 81 such hops and
lengthened its scan hops from 161.7 to 192.0 mm. After the repair its scan
data paths held 61 repair cells against 142, and setup read +0.681 ns against
+0.667. At the release's rates by slack, about 70 of the 180 pins would still
be buffered after routing. The same fix would therefore help the partition,
by roughly half its scan repair cells, but it was not taken here.

Not checked
-----------

- The partition keeps its stitched order. No release is made from this
  layout. A whole ``make signoff`` of the merged commit later rebuilt it
  and passed (*R28: whole sign-off run with the top's scan order*).
- Why the route repair still pads 243 scan-only pins that plain timing puts
  above its margin was not traced.
- The order reads the fast corner's arrivals in ``func`` on placement
  estimates. Arrivals on extracted wires, and hold in ``shift``, were not
  compared.
- The order costs 25 mm of scan wiring and 26 mm of global route. Routing
  congestion was judged only at global route.
- Each figure comes from one placement seed.
