R28: whole sign-off run with the top's scan order
=================================================

One ``make signoff`` ran in a fresh clone of commit 4714831, the merge of the
top's scan order by clock arrival (run R27), with an empty ``build/`` and
``THREADS=8``, from 04:33 to 06:01 UTC (88 minutes) on sign-off command 1.6d.
It checks that the committed files rebuild both layouts and that every
verdict stands on them. It is no release: release 2.1 stays commit fc7b7d8
(run R26).

Both layouts came out as before. Less their date lines, the partition's
final DEF has the checksum of run R26's and the top's that of run R27's.

.. code-block:: text

   sign-off summary, commit 4714831
   layout_praia_quad      PASS  147 s
   layout_praia_ll        PASS  222 s
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (1712 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (2935 s)
   floorplan_praia_quad   PASS
   floorplan_praia_ll     PASS
   scan_repair_praia_quad PASS  (343 cells)
   scan_repair_praia_ll   PASS  (247 cells)
   scan_shift_praia_quad  PASS
   scan_shift_praia_ll    PASS
   xprop_praia_ll         PASS
   xprop_praia_ll_routed  PASS
   xprop_praia_quad       PASS
   flat_timing            PASS
   clock_targets          PASS
   gated_pulse            PASS
   liberty_vs_flat        PASS
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5
   0 failed

The top is open on exactly its two tool rows, with the counts of run R26
(2,464 ports, 2,480 nets a corner). The ``record`` check passed at both
levels against ``runs/signoff.csv``, whose top rows run R27 wrote.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, hold, sign-off (ns)
     - +0.523, +0.094
     - +0.329, +0.120
   * - placed cells
     - 31,863
     - 11,777 (tile 139,229)
   * - power (mW)
     - 73.9
     - 306.5
   * - IR drop
     - 0.088%
     - 0.585%
   * - mutants, all modules and control
     - 100% and 100%
     - 100% and 90%
   * - scan repair cells
     - 343
     - 247

Flat timing read func +0.305/+0.096 ns and shift +13.540/+0.096 ns at the
slow and fast corners. The gated pulse read 45.60% slow and 47.28% fast.

Not run: the review bench's new ``nak_last`` and the proof of top 109 were
already in this commit, and the run's coverage and mutant checks ran the
review bench, but ``make proofs`` is not part of ``make signoff`` and was not
run here.
