Run R24: partition setup margin and the top's clock branches
============================================================

Release 2.0 met its targets with thin margins at three places: the
partition's setup slack (+0.124 ns), the tile's core clock skew (0.500 ns)
and the gated recovered-clock pulse (45.11%). This record covers the first
two. The pulse is in *Gated recovered-clock pulse*, section After release
2.0, and the scan chains in run R23. Every layout here was made from the frozen RTL,
at 8 threads, and timed by the flow's ECO check (the sign-off's timing at
every mode and corner) and by the flat checks of ``tools/checks.mk``. The
final layouts are those of commit 938d070. A release run of an earlier
state is run R25.

.. image:: img/r24_praia_quad_routed.png
   :width: 45%

.. image:: img/r24_praia_ll_routed.png
   :width: 100%

The pictures show the final partition and tile (``make -f flow/flow.mk
LEVEL=... picture`` on the filled stage of commit 938d070).

Partition setup
---------------

The release 2.0 partition's worst path at the slow corner ran from the ring
input ``ring_east_in[33]`` to ``u_ring_node.east_q[12]``::

   Fanout   Cap    Slew   Delay    Time   Description
                                  5.008 v input external delay
        2 0.042   0.124   0.092   5.100 v ring_east_in[33] (in)
        7 0.031   0.098   0.223   5.323 v input27698/X (sg13g2_buf_2)
        5 0.106   1.351   1.082   6.405 ^ _19007_/Y (sg13g2_nor2_1)
        6 0.030   0.165   0.676   7.081 ^ _19008_/X (sg13g2_and3_2)
        ...
                                  7.531   data arrival time
                                  0.124   slack (MET)

At the repair stage after the tree the same net read 85 fF and a 1.09 ns
edge on placement estimates, and the path +0.410 ns. Repair worked to a
setup margin of 0 ns and met the path, and no transition limit below the
kit's 2.5 ns asked for the net to be buffered. The 1,244 endpoints within
1.5 ns of failing lost 0.34 ns at the median between the repair stage and
sign-off, 0.42 ns at the 95th percentile and 0.56 ns at worst. *PRAIA-LL
timing constraints*, section Repair margins and transition limit, derives
the settings from those figures.

A first setting aimed repair at the 95th percentile, a setup margin of 0.72
ns, with a slew margin of 25%, 0.30 ns in the timing ECO and a transition
limit of 1.0 ns in the partition's SDC. The partition read +0.758 ns, but the
repair's buffering pass had rebuilt much of the logic (1,917 buffers
inserted, 1,351 removed, and 1,829 cells of rewritten logic), and the
partition grew from 30,957 to 32,423 cells. With the top, the tile came to
141,173 cells against its 140,000. Aimed at the median instead (0.64 ns),
sizing alone served, the partition kept 31,863 cells and read +0.523 ns,
and the ECO found nothing to repair.

With the 0.72 ns setting the same pair of pins read +1.082 ns::

        2 0.029   0.105   0.070   5.256 ^ ring_east_in[33] (in)
        1 0.011   0.054   0.166   5.422 ^ input30007/X (sg13g2_buf_2)
        6 0.083   0.124   0.117   5.540 v _18999_/Y (sg13g2_inv_4)
        8 0.046   0.170   0.211   5.750 ^ remap34435/Y (sg13g2_inv_2)
        ...
                                  6.736   data arrival time
                                  1.082   slack (MET)

With the 0.72 ns setting the ten worst ``core_clk`` endpoints were all
memory reads, the elastic buffer's ``B_DOUT`` into
``u_align_inserter.capture_data``, at +0.758 to +0.77 ns. The memory's
access takes 5.563 ns of the 6.666 ns period at the slow corner, so the
partition was limited by the memory read again, as in release 1.1 (+0.659
ns). With the 0.64 ns setting the ring inputs limit it again: the worst
endpoint is ``u_ring_node.east_q[2]`` at +0.523 ns, and the next ten are ring
input endpoints too (``east_q``, ``offer_slot``, ``offer_data``) at +0.56 to
+0.66 ns. The path from ``ring_east_in[33]`` to ``east_q[12]`` reads +0.609
ns.

Top core skew
-------------

The top's west tap drove 80 bank gates and a branch of its own for the 508
registers free of a gate. The tree stage added delay only to that free
branch, to bring it level with the gated registers. It came out 0.45 ns late
on estimates before any stage was added, so it took none, and flat timing
read the free registers at 4.293 to 4.348 ns against 3.848 to 4.103 ns
behind the gates. The free and the gated registers now have a branch each
below the tap. The tap's stages bring the later branch to the target, and
the earlier one takes stages until the two means meet. The clock target
check reports the top registers by branch in its new section ``branches``.
With the free and gated branches renamed in a copy of the top's netlist and
parasitics, it fails::

   clock targets slow: FAIL
   fail: no gated or no free branch found among the top registers

The target for the top's registers depends on the partition's insertion from
its centre pin to its registers, which the top's settings held at 1.50 to
1.72 ns from before the bank gates. Flat timing read 1.63 to 1.80 ns on the
release 2.0 partition, and 1.72 to 1.91 ns once the partition's gates stood
at the centre of their loads.

.. list-table:: Core clock at the slow corner, flat timing
   :header-rows: 1

   * - Layout
     - Top registers (ns)
     - Partition registers (ns)
     - Skew over every core sink (ns)
   * - release 2.0 (run R22)
     - 3.848 to 4.348
     - 3.953 to 4.153
     - 0.500
   * - branches, release 2.0 partition
     - 3.760 to 4.045
     - 3.821 to 4.003
     - 0.285
   * - new partition, insertion held at 1.63 to 1.80 ns
     - 3.709 to 4.022
     - 3.918 to 4.129
     - 0.420
   * - new partition, insertion 1.72 to 1.91 ns
     - 3.836 to 4.072
     - 3.942 to 4.141
     - 0.305
   * - partition at 0.64 ns, same top
     - 3.814 to 4.254
     - 3.951 to 4.149
     - 0.440
   * - each bank gate delayed to the latest (commit 938d070)
     - 3.910 to 4.138
     - 3.945 to 4.143
     - 0.232

The partition at 0.64 ns changed the top's layout as well, and 94 registers
of one arbiter bank (``opn_req_addr`` and ``opn_req_rate``) came out at
4.25 ns, 0.2 ns after the other banks, because their gate's subtree is one
level deeper. The tree stage now measures each bank gate's mean below the
west tap and puts sg13g2_buf_4 stages ahead of the early gates' clock pins
until they come level with the latest (174 stages). At the fast corner the
final layout reads 1.632 to 1.825 ns, a skew of 0.193 ns. The port
registers stay inside 4.0 +/- 0.5 ns.

.. list-table:: Final layouts (commit 938d070) against release 2.0 (run R22)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Commit 938d070
   * - partition setup, hold (ECO check, every mode and corner)
     - +0.124 ns, +0.089 ns
     - +0.523 ns, +0.094 ns
   * - top setup, hold (ECO check)
     - +0.340 ns, +0.119 ns
     - +0.331 ns, +0.127 ns
   * - flat func setup, hold
     - +0.309 ns, +0.120 ns
     - +0.306 ns, +0.096 ns
   * - flat shift setup, hold
     - +13.693 ns, +0.094 ns
     - +13.582 ns, +0.096 ns
   * - core skew over every core sink, slow
     - 0.500 ns
     - 0.232 ns
   * - gated pulse, slow and fast
     - 45.11%, 47.08%
     - 45.60%, 47.28%
   * - placed cells, partition and top
     - 30,957 and 11,808
     - 31,863 and 11,979
   * - placed cells of the tile
     - 135,636
     - 139,431
   * - scan repair cells, partition and top
     - 416 and 232
     - 343 and 495
   * - utilization, floorplan check
     - 53.0% and 54.0%
     - 53.0% and 54.1%

The cells are counted from the final DEFs, less fill, taps, antenna diodes
and macros, with the release's own count of diodes added. The tile keeps 569
cells below its limit. The top's hold repair inserted 587 buffers, of which
480 sg13g2_buf_1 sit on scan data paths, so the top's scan repair cells rose
although the half-cycle crossing is gone (run R23).

Their cause was traced afterwards on the final top, in shift at the fast
corner. Of the 373 scan data pins with repair cells in front of them, 350 (465
of the 495 cells) take their data from a register behind another bank gate.
Once the common clock path is removed, the capturing register's clock comes
after the launching one's, by 0.071 ns at the median and 0.087 ns at the 90th
percentile, and the 0.05 ns clock uncertainty is added to that. Release 2.0's
top (R22), read the same way, had 120 such pins with 168 cells, at a median of
0.049 ns. The per-gate delay stages spread the banks' arrivals in steps, and
the repair after the tree pads every hold path to the top's 0.1 ns hold
margin, so a short hop from an earlier bank into a later one takes one or two
hold cells, nearly all sg13g2_buf_1. For example::

   Startpoint: u_ahb_regs.rdata_core[31]$_DFF_PP0_      (rdata gate)
   Endpoint: u_ahb_regs.reg_addr[7]$_DFF_PP0_           (request gate)
      1.550    1.550   clock network delay (propagated)
      0.085    1.765 ^ hold25748/X (sg13g2_dlygate4sd1_1)
      1.778    1.778   clock network delay (propagated)
     -0.126    1.702   clock reconvergence pessimism
            0.162   slack (MET)

Stitching each chain in the order of its banks' delay stages, latest first,
would leave most of these hops without repair. It was not tried, because the
stages are set by the tree script after the chains are stitched.

Partition sign-off
------------------

The whole sign-off of the final partition ran once with ``--record``, which
renews ``runs/signoff.csv``, from the working checkout at commit 938d070's
layouts (2,211 s)::

   SIGNOFF PASS praia_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read setup +0.523 ns, hold +0.094 ns, 31,863 placed cells, 701,021 um2 of
cells, 73.93 mW, an IR drop of 0.088%, mutants 100% (96.7% by the project's
testbench alone), lines 99.8% and branches 99.4%. Since it recorded its own
figures, its ``record`` check is not applicable, so it is no release run.

Not checked
-----------

- Each figure comes from one placement seed.
- The top has no transition limit below the kit's, and no setup margin.
- The skew still rests on placement estimates for the delay stages.
- The top's whole sign-off, and power and IR drop of the tile, were not run
  on the final layouts. The top's ``drc`` is recorded in *R25*.
