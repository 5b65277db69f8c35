Run R24: partition setup margin and the top's clock branches
============================================================

Release 2.0 met its targets with thin margins at three places: the
partition's setup slack (+0.124 ns), the tile's core clock skew (0.500 ns)
and the gated recovered-clock pulse (45.11%). This record covers the first
two. The pulse is in *Gated recovered-clock pulse*, section Release 2.1, and
the scan chains in run R23. Every layout here was made from the frozen RTL,
at 8 threads, and timed by the flow's ECO check (the sign-off's timing at
every mode and corner) and by the flat checks of ``tools/checks.mk``. The
release run that follows is run R25.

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
the settings from those figures: a setup margin of 0.72 ns after the tree
with a slew margin of 25%, 0.30 ns in the timing ECO, and a transition limit
of 1.0 ns in the partition's SDC.

With them the same pair of pins reads +1.082 ns::

        2 0.029   0.105   0.070   5.256 ^ ring_east_in[33] (in)
        1 0.011   0.054   0.166   5.422 ^ input30007/X (sg13g2_buf_2)
        6 0.083   0.124   0.117   5.540 v _18999_/Y (sg13g2_inv_4)
        8 0.046   0.170   0.211   5.750 ^ remap34435/Y (sg13g2_inv_2)
        ...
                                  6.736   data arrival time
                                  1.082   slack (MET)

The ten worst ``core_clk`` endpoints are now all memory reads, the elastic
buffer's ``B_DOUT`` into ``u_align_inserter.capture_data``, at +0.758 to
+0.77 ns. The memory's access takes 5.563 ns of the 6.666 ns period at the
slow corner, so the partition is limited by the memory read again, as in
release 1.1 (+0.659 ns). The ring inputs come next, ``east_q[12]`` at
+0.95 ns. The worst recovered-clock paths are the CRC registers of
``u_rx_decoder`` at +1.37 ns and more.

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
   * - new partition, insertion 1.72 to 1.91 ns (release 2.1)
     - 3.836 to 4.072
     - 3.942 to 4.141
     - 0.305

At the fast corner the last layout reads 1.552 to 1.815 ns, a skew of 0.263
ns. The port registers stay inside 4.0 +/- 0.5 ns.

Not checked
-----------

- Each figure comes from one placement seed.
- The top has no transition limit below the kit's, and no setup margin.
- The skew still rests on placement estimates for the delay stages. The
  top's registers came out about 0.08 ns earlier in flat timing than on the
  estimates in every layout here.
