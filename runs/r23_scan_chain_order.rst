R23: scan chain order at the strip crossing
===========================================

Run R19 left one scan path open at the top. In ``func``, setup after the tree
failed from the lock-up latch ``scan_lockup_3_0`` in the west end to the
``SCD`` pin of ``u_ring_turn.u_reset_sync.u_sync.sync_stage[0]`` in the east
column, and repair kept several hundred buffers for it. This run finds why a
scan data pin is timed in ``func``, changes the chain order so that no lockup
sits at the crossing, and measures both levels before and after. Both levels
were laid out to the ECO stage with the stitch of commit f678c94 and
``THREADS=4``, on one placement seed, and again at commit f868ce4 with the
same figures. The partition's scan chains and timing came out equal to the
release layout's.

Cause
-----

The ``SCD`` setup and hold checks of sg13g2_sdfrbpq_1 and _2, sg13g2_sdfrbp
and sg13g2_sdfbbp_1 in the kit's Liberty have no ``when`` and no
``sdf_cond``. The only ``when`` under ``SCD`` belongs to an internal power
group, and only the clock-to-``Q`` arcs are split on ``SCE``. The constraints
hold ``test_mode`` and ``scan_en`` at 0 in ``func`` at both levels, which
selects ``D`` at every scan multiplexer but removes no ``SCD`` check. Only
``scan_in``, which is also held at 0, makes the first hop of each chain
constant.

The lockup latch (sg13g2_dllrq_1) takes its launching flop's clock net on
``GATE_N``, which is ``core_clk`` in ``func``. It opens on the falling edge, so
its output reaches the next ``SCD`` in half a period (3.333 ns). The stitch
ordered the west end as ``core_clk``, hclk, hclk gated and ``core_clk`` gated,
and the east column holds ``core_clk`` flops only. Chain 3 therefore changed
domain at the crossing, and the lockup placed beside its launching flop drove
a 6,753 um hop in half a cycle.

Fix
---

Each slice of the stitch now ends on the domain that the next slice begins
with. At the top the west end ends on its ``core_clk`` flops, and chain 3
passes from them into the ring turn without a lockup (commit f678c94). Its one
lockup now sits between two west-end flops. No timing exception was added.
The partition's order was already of this form and did not change.

The floorplan check now reports the longest scan hop and fails a hop above
its region's half perimeter. It also fails a strip crossing that leaves a
lockup, a chain that crosses more than twice, and east-column elements spread
over more chains than needed. ``scripts/scan_repair_count.tcl``
(``make -f flow/flow.mk scan_repair_count``) counts the buffers and inverters
between a scan source and each ``SCD`` pin or lockup input.

.. code-block:: text

   before, praia_ll 5_scan_stitch.def of the release layout
   FAIL: chain 3 crosses the strip from the lockup scan_lockup_3_0 to u_ring_turn.u_reset_sync.u_sync.sync_stage\[0\]$_DFF_PN0_ (6753.4 um)
   after
   chain 3: 758 flops, 1 lockups
   scan hops: longest 6925.2 um on chain 3, u_ring_turn.west_out\[25\]$_DFF_PP0_ to scan_out[3]
   scan hops: longest within a region 1421.3 um on chain 3, scan_in[3] to u_open_arbiter.addr\[14\]\[0\]$_DFF_PP0_; limit 1710.5 um
   scan hops: east column 45 elements on 1 chains
   check_floorplan: pass

The crossing path itself, timed on the final layouts:

.. code-block:: text

   before  u_ring_turn.u_reset_sync.u_sync.sync_stage[0]$_DFF_PN0_/SCD  func_slow  9.80  8.45   1.35 (MET)
   after   u_ring_turn.u_reset_sync.u_sync.sync_stage[0]$_DFF_PN0_/SCD  func_slow  9.79  6.27   3.52 (MET)

Each check was seen to fail once. The floorplan check fails on the release
top layout (above) and on a copy of the new one with one flop of chain 1
moved to x = 1930 um (a hop of 2,575.7 um against 1,710.5 um). The count
fails on the top's ``2_scan_swap.odb``, where every ``SCD`` pin still sits on
the placeholder tie (3,031 failures).

Results
-------

.. list-table:: Before (release layouts) and after (this run), ECO stage
   :header-rows: 1

   * - Figure
     - praia_ll before
     - praia_ll after
     - praia_quad before
     - praia_quad after
   * - longest scan hop (um)
     - 6,925.2
     - 6,925.2
     - 1,675.4
     - 1,675.4
   * - hop into the east column (um)
     - 6,753.4 from a lockup
     - 6,905.7 from a flop
     - none
     - none
   * - longest hop within a region (um)
     - 1,503.5
     - 1,421.3
     - 1,675.4
     - 1,675.4
   * - lockup latches
     - 4
     - 3
     - 20
     - 20
   * - scan repair cells
     - 232
     - 167
     - 416
     - 416
   * - repair buffers (all)
     - 2,003
     - 1,676
     -
     -
   * - scan enable tree buffers
     - 243
     - 427
     -
     -
   * - hold buffers
     - 330
     - 348
     -
     -
   * - worst setup (ns)
     - +0.340
     - +0.210
     - +0.124
     - +0.124
   * - worst hold (ns)
     - +0.120
     - +0.106
     - +0.089
     - +0.089
   * - cells
     - 11,808
     - 11,563
     - 30,957
     - 30,957

Worst setup and hold are the smallest of the six scenes in
``13_eco_check.txt``. At the top the worst setup moved to a functional path
into the error counter memory (``u_sram.u_macro/A_DIN[31]``, +0.21 ns at
``func_slow``), which the new placement of the west end lengthened. The
repair after the tree no longer removes and inserts buffers for setup at the
top (the release layout's repairs removed 633 and inserted 737), so the scan
enable tree keeps its 427 buffers. Hold repair inserted 348 buffers against
330. The scan shift check
passes on both final layouts: the partition's 8 chains and the top's 36 (its
4 and the partitions' 32), 1,851 shifts each.

Not checked
-----------

The whole sign-off, flat timing, the equivalence check and power were not run
on these layouts. In the partition, chain 6 still enters phy 2's slice from
``scan_in[6]`` with a hop of 1,675.4 um, because chains are cut by count and
not at slice edges. The partition's limit is its core's half perimeter,
which no placed hop there can exceed, so that part of the check is weak.
Each figure comes from one seed of placement.
