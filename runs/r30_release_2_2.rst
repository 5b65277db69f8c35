R30: release 2.2 run
====================

One ``make signoff`` ran in a fresh clone of commit a1896b5, release 2.2,
with an empty ``build/`` and ``THREADS=8``, from 10:52 to 12:30 UTC (97
minutes) on sign-off command 1.6d. It rebuilt the frozen layouts from the
committed flow, applied the functional ECO at both levels (*R29: functional
ECO of the test-mode resets*), ran the whole sign-off of both ECO
configurations and every own check on the ECO's layouts. The frozen
configurations were not signed off in this run (``SIGNOFF_FROZEN`` unset);
their last whole runs are those of R28, on the same frozen layouts.

The frozen layouts came out as in run R28, and the ECO'd layouts as in the
working build of run R29, each final DEF line for line.

.. code-block:: text

   sign-off summary, commit a1896b5
   eco_tree               PASS  0 s
   layout_praia_quad      PASS  188 s
   layout_praia_ll        PASS  238 s
   eco_synth_praia_quad   PASS  4 s
   eco_praia_quad         PASS  72 s
   eco_abstract           PASS  2 s
   eco_synth_praia_ll     PASS  3 s
   eco_praia_ll           PASS  149 s
   signoff_praia_quad_eco PASS  SIGNOFF PASS praia_quad_eco: 31 passed; not applicable: rebuilt, levels, faults (2037 s)
   signoff_praia_ll_eco   OPEN  SIGNOFF OPEN praia_ll_eco (not signed off): 30 passed; open: parasitics, electrical; not applicable: rebuilt, faults (2781 s)
   floorplan_praia_quad   PASS
   floorplan_praia_ll     PASS
   scan_repair_praia_quad PASS  (343 cells)
   scan_repair_praia_ll   PASS  (247 cells)
   eco_equiv              PASS  20 s
   scan_shift_praia_quad  PASS
   scan_shift_praia_ll    PASS
   xprop_praia_ll         PASS
   xprop_praia_ll_routed  PASS
   xprop_praia_quad       PASS
   eco_reset_rtl          PASS
   eco_reset_routed       PASS
   xprop_test_mode_rtl    PASS
   xprop_test_mode_routed PASS
   eco_frozen_tree        PASS
   eco_reset_frozen       PASS  fails as expected
   xprop_test_mode_frozen PASS  fails as expected
   flat_timing            PASS
   clock_targets          PASS
   gated_pulse            PASS
   liberty_vs_flat        PASS
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5
   0 failed

The top is open on exactly its two tool rows, now keyed to
``praia_ll_eco``, with the counts of run R26 (2,464 ports, 2,480 nets a
corner). ``record`` passed at both levels against ``runs/signoff.csv``. The
ECO stage took 72 s at the partition, from the routed database to its GDS
and views with its timing check, 2 s for the check of its abstract and 149 s
at the top, 223 s in all against the limit of 20 minutes.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - sign-off verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF OPEN on the two tool rows, 30 passed
   * - ``[frozen]``
     - 7 of 7: ports, pins, pin order, outline, clock tree, placement; 8
       added, 8 removed, 0 moved, 62 nets rerouted
     - 7 of 7: netlist, placement, clock tree, ports, pins, pin order,
       outline; 0 added, removed or moved
   * - setup, hold, sign-off (ns)
     - +0.523, +0.092
     - +0.329, +0.120
   * - new reset endpoints, shift, recovery (sign-off)
     - +7.892 slow, +11.067 fast
     - seen through the func views only
   * - new reset endpoints, shift, removal (the stage's check)
     - +14.940 slow, +14.245 fast
     -
   * - placed cells
     - 31,863
     - 11,777 (tile 139,229)
   * - power (mW)
     - 73.9
     - 306.5
   * - IR drop
     - 0.088%
     - 0.585% VDD, 0.495% VSS
   * - mutants, all modules and control
     - 100% and 100%
     - 100% and 90%
   * - coverage, lines and branches
     - 99.8% and 99.4%
     - 99.7% and 99.3%

Flat timing read func +0.305/+0.094 ns and shift +12.333/+0.094 ns, the worst
of slow, typical and fast. The shift setup figure is the recovery of a new
endpoint, ``pin_data[19]`` of partition 3's phy 2, and the worst flat
recovery at the fast corner is another, +15.247 ns. The worst flat removal
is +14.33 ns (slow) and +16.41 ns (fast) on the top's restart-sequencer
synchronizer, so every new endpoint has at least that. Clock targets read a
core skew of 0.223 ns at the slow corner with the last register at 4.142 ns,
the partitions' registers at 3.942 to 4.142 ns, rx 1.558 and 0.197 ns and
hclk 0.988 and 0.143 ns, and the gated pulse 45.60% slow and 47.28% fast,
each as in run R28.

The ECO reset bench and the test-mode four-state check passed at RTL and on
the routed tile, and both failed on the frozen RTL with their expected lines
("with RUN at 0 after the core reset" and "still unknown after a core reset
in test mode"). ``make eco_equiv`` proved the routed partition equal to the
frozen one in functional mode, found it different with ``test_mode`` free,
proved it equal again with the eight reset nets cut, and proved it equal to
the patched RTL in test mode.

Not run: ``make proofs``, ``make test`` and the frozen configurations'
sign-off. The ECO'd levels' hand-off views were written by this run into
``build/eco/LEVEL/views``.
