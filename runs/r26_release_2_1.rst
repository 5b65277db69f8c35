R26: release 2.1 run
====================

Release 2.1 was run by one ``make signoff`` in a new clone of commit fc7b7d8,
with an empty ``build/`` and ``THREADS=8``, from 21:16 to 22:57 UTC on
2026-12-24 (101 minutes). The sign-off command was 1.6d.

Result
------

.. code-block:: text

   sign-off summary, commit fc7b7d8
   layout_praia_quad      PASS  173 s
   layout_praia_ll        PASS  243 s
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (1865 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (3458 s)
   floorplan_praia_quad   PASS  1 s
   floorplan_praia_ll     PASS  2 s
   scan_repair_praia_quad PASS  2 s
   scan_repair_praia_ll   PASS  2 s
   scan_shift_praia_quad  PASS  1 s
   scan_shift_praia_ll    PASS  27 s
   xprop_praia_ll         PASS  0 s
   xprop_praia_ll_routed  PASS  2 s
   xprop_praia_quad       PASS  1 s
   flat_timing            PASS  82 s
   clock_targets          PASS  11 s
   gated_pulse            PASS  1 s
   liberty_vs_flat        PASS  53 s
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5, 133 s
   0 failed

praia_quad is signed off, with ``lock`` and ``record`` among its 30 passed
checks. praia_ll is open on exactly its two pending items, which the command
reads as before (port_buffers, 2,464 ports; parasitics, 2,480 nets a
corner), and its ``drc`` passes. Every own check passes. The locked testbench
is unchanged and passes at both levels, in the bench, gate-level and mutant
checks. The excerpts are in ``runs/signoff_praia_quad.txt`` and
``runs/signoff_praia_ll.txt``.

Both layouts equal those of the working build that the records of R24 and
the top's M5.e repair were taken from: the final DEF of each level, less its
date line, has the same checksum.

The top's Metal5 spacing
------------------------

The stopped run R25 had failed the top's ``drc`` on two M5.e spacings, and
the top's whole sign-off of commit 938d070's layout, run with ``--record``,
failed on one::

   fail rule/M5.e: 1 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is wider than
   0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (5349.81, 614.15) in praia_ll
   edge-pair: (5349.7,615.557;5349.7,612.743)/(5349.915,612.85;5349.915,615.45)

The first edge is the top's ``street_scan_en_pin_3_out``, a 0.20 um wire on
Metal5 over partition 3. The second is a 1.73 um wide Metal5 shape of that
partition's power grid, which its abstract gives as an obstruction. The
spacing table asks 0.24 um from a 0.39 um wide shape at a parallel run of
1 um, and the router had kept 0.215 um, because it spaces an obstruction as
a wire of minimum width. Global routing of the top now covers each of the
partitions' Metal5 obstructions that is 0.39 um wide or more (73,096 shapes)
with an obstruction of the top 0.03 um larger on each side
(``flow/global_route.tcl``). Before the change, 129 places of the top's
Metal5 wires stood less than 0.24 um from such a shape over a parallel run of
more than 1 um, counted from the DEF and the partition's LEF by a throw-away
script; after it, none. The top's ``--only drc`` run then passed, and so did
the ``drc`` of this run. The partition's layout did not change, and the
top's wire length, as the command measures it, moved from 822,602 to 822,621
um.

Figures against release 2.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R22, c9d48e0)
     - Release 2.1 (R26, fc7b7d8)
   * - partition setup and hold
     - +0.124 ns, +0.089 ns
     - +0.523 ns, +0.094 ns
   * - top setup and hold
     - +0.340 ns, +0.119 ns
     - +0.329 ns, +0.127 ns
   * - flat setup and hold, func
     - +0.309 ns, +0.120 ns
     - +0.305 ns, +0.096 ns
   * - flat setup and hold, shift
     - +13.693 ns, +0.094 ns
     - +13.582 ns, +0.096 ns
   * - core_clk over every core sink, slow
     - 3.848 to 4.348 ns, skew 0.500 ns
     - 3.910 to 4.143 ns, skew 0.232 ns
   * - core_clk over every core sink, fast
     - 1.605 to 1.834 ns, skew 0.229 ns
     - 1.632 to 1.825 ns, skew 0.193 ns
   * - core_clk at the partitions' registers, slow
     - 3.953 to 4.153 ns
     - 3.943 to 4.143 ns
   * - rx_clk, slow: latest arrival, largest skew
     - 1.851 ns, 0.245 ns
     - 1.558 ns, 0.197 ns
   * - hclk, slow
     - 0.742 to 0.905 ns
     - 0.845 to 0.991 ns
   * - gated recovered-clock pulse, slow and fast
     - 45.11%, 47.08%
     - 45.60%, 47.28%
   * - scan repair cells, partition and top
     - 416 and 232
     - 343 and 495
   * - placed cells, partition x 4 + top
     - 135,636 (30,957 and 11,808)
     - 139,431 (31,863 and 11,979)
   * - power, partition and tile
     - 74.0 mW, 305.6 mW
     - 73.9 mW, 306.5 mW
   * - static IR drop, partition and top
     - 0.084%, 0.586%
     - 0.088%, 0.585%
   * - utilization, floorplan check
     - 53.0% and 54.0%
     - 53.0% and 54.1%
   * - mutants, partition (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 20 of 20 (96.7% and 95.0% by the testbench alone)
   * - mutants, top (all, control)
     - 26 of 30, 18 of 20
     - 30 of 30, 18 of 20 (86.7% and 75.0% by the testbench alone)
   * - coverage, lines and branches, partition and top
     - 99.8% and 99.1%, 99.7% and 99.1%
     - 99.8% and 99.4%, 99.7% and 99.2%
   * - DRC and LVS
     - clean
     - clean
   * - run time of ``make signoff``
     - 102 minutes
     - 101 minutes

Flat hold in func at the fast corner fell from +0.120 to +0.096 ns, the top's
setup from +0.340 to +0.329 ns, and the hclk arrival rose by 0.09 ns. These
were not traced path by path. The top's clock branches and per-gate delay
stages of R24 moved the top's registers' clock by up to 0.1 ns and are the
likely cause. Every figure stays inside its limit. The top's mutant survivors
are 96, proved equivalent by ``make proofs``, and 109, argued equivalent
(*Mutant tests*). The survivors' and review benches count in the mutant and
coverage checks but not at a release.

First start
-----------

The same run was first started in a clone of commit 07f45be outside the
project's folder. There the command found no lock to compare and read
``lock`` as not applicable, so that run was stopped in the top's sign-off. Its
partition had given SIGNOFF PASS on 29 checks, and its layouts were the same
as this run's.

Not run
-------

No capture mode is constrained and no test patterns exist. Flat timing has
no crosstalk. The gated pulse is not measured at 3 Gb/s on the layout.
