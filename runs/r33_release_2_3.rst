R33: release 2.3 run
====================

One ``make signoff`` ran in a fresh clone of commit 081d55f with an empty
``build/`` and ``THREADS=8`` on sign-off command 1.6d, from 02:58 to 04:13
UTC (75 minutes). It built both levels from the RTL, signed off each level
whole, ran every own check on the routed layouts and the bench over five
seeds. Both final DEFs and the partition's synthesized netlist came out
byte for byte as in the working build of R32's settings on the same RTL.

.. code-block:: text

   sign-off summary, commit 081d55f
   layout_praia_quad      PASS  181 s
   layout_praia_ll        PASS  269 s
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (2224 s)
   signoff_praia_ll       FAIL  SIGNOFF FAIL praia_ll (not signed off): 26 passed; failed: mutants, record;
                                open: parasitics, slack, electrical; not applicable: frozen, rebuilt, faults (1102 s)
   floorplan_praia_quad   PASS
   floorplan_praia_ll     PASS
   scan_repair_praia_quad PASS  (169 cells)
   scan_repair_praia_ll   PASS  (14 cells)
   scan_shift_praia_quad  PASS
   scan_shift_praia_ll    PASS
   xprop_praia_ll         PASS
   xprop_praia_ll_routed  PASS
   xprop_praia_quad       PASS
   reset_paths_praia_quad PASS
   reset_paths_praia_ll   PASS
   reset_test_mode_rtl    PASS
   reset_test_mode_routed PASS
   xprop_test_mode_rtl    PASS
   xprop_test_mode_routed PASS
   flat_timing            PASS
   clock_targets          PASS
   gated_pulse            PASS
   liberty_vs_flat        PASS
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5
   1 failed

The top failed two checks that the layout does not decide:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 1098 s
           error run: the bench does not build: %Error: tests/regs/praia_regs_tb.sv:316:19: Can't find
           definition of 'u_ahb_regs' in dotted scope/variable: 'dut.u_ahb_regs'
   FAIL  record       26 of 27 items passed, 0 s
           fail power_mw: 310.03, recorded as 10.164 (within 0.203)

The register bench's late alive cases (review row U1) force a register
inside the tile, which the mutant runs' netlist does not have. They are now
built only against the RTL, with ``REGS_LATE_ALIVE`` defined, by the own
check ``regs_late_alive``, which fails on the RTL before U1's repair (8
writes ending ERROR carried out after the reset) and passes after. The
partial run that renewed ``runs/signoff.csv`` before this run had not run
the partitions' sign-off in the same build, so it recorded the top's own
10.16 mW as the tile's power. A partial run with ``--record`` of ``power``
in this build recorded 310.03 mW.

Second part
-----------

The top's whole sign-off ran again in the same clone at commit e4a4065,
whose layouts are those above (both final DEFs checked equal by checksum,
and ``make route`` found nothing to do), followed by ``regs_late_alive``.
The partition's configuration, benches and recorded figures did not change
between the two commits, so its SIGNOFF PASS stands.

.. code-block:: text

   signoff run signoff/praia_ll.toml, commit e4a4065 (2,823 s, beside a clean CI run)
   OPEN  parasitics   0 of 3 items passed
   OPEN  electrical   18 of 19 items passed
   OPEN  slack        46 of 48 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF OPEN praia_ll (not signed off): 28 passed; open: parasitics, slack, electrical;
                not applicable: frozen, rebuilt, faults
   regs_late_alive: late alive: 320 writes with the shortest core reset checked, BENCH PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - placed cells
     - 32,063
     - 11,728 (tile 139,980)
   * - setup, hold, sign-off (ns)
     - +0.620, +0.078
     - +0.043 (fast, router response inputs), +0.028; core outputs -1.499
       (typical) and -2.329 (fast), open
   * - power, typical corner, workload (mW)
     - 74.97
     - 310.03 for the tile
   * - IR drop
     - 0.082%
     - 0.591% VDD, 0.500% VSS
   * - utilization, floorplan check
     - 53.1%
     - 54.8%
   * - coverage, lines and branches
     - 99.8%, 99.4%
     - 99.7%, 99.3%
   * - mutants (all, control)
     - 30 of 30, 20 of 20 (29 and 19 by the project's testbench alone)
     - 30 of 30, 17 of 20 (26 and 16 by the project's testbench alone)

Flat timing, open core outputs reported apart:

.. code-block:: text

   func   slow  setup   0.451 hold   0.032 boundary setup   1.629 hold   0.205 PASS
   func   typ   setup   0.432 hold   0.167 boundary setup   0.838 hold   0.260 PASS
   func   fast  setup   0.040 hold   0.078 boundary setup   0.317 hold   0.111 PASS
   shift  slow  setup  15.037 hold   0.202 boundary setup  15.037 hold   0.589 PASS
   shift  fast  setup  16.192 hold   0.046 boundary setup  16.192 hold   0.111 PASS
   open: hold open at 1311 core outputs, worst -1.499 (typical), -2.335 (fast)

Clock targets at the slow corner: core insertion 3.903 to 4.165 ns over
21,339 sinks (skew 0.262 ns), port registers 3.924 to 4.135 ns, rx clocks at
most 1.719 ns with at most 0.244 ns of skew, hclk 0.808 to 0.929 ns. The
shortest gated recovered-clock pulse is 45.21% at the slow corner and 47.18%
at the fast one, against 45%. Release 2.1 had aimed at 45.5% and reached
45.60%; this layout does not keep that margin, and the cause was not traced.

The three open items are the two tool rows (2,464 ports, 2,480 nets a
corner, as in R26) and the core outputs' hold at the typical and fast
corners (-1.499 and -2.329 ns at 1,311 outputs), each on
``signoff/pending``. The top's control mutants left three survivors:

.. code-block:: text

   survivor 97 (control): rtl/praia_conn_fsm.sv:56: ...g_phy[3].u_phy.u_conn_fsm.open_sequence stuck at 1 in '~open_sequence'
   survivor 101 (control): rtl/praia_rx_clock_ctrl.sv:212: ... stuck at 0, in the logic of ... restart_pending
   survivor 103 (control): rtl/praia_ahb_regs.sv:118: bit 1 of the value after 'ready_count <= '0;' stuck at 1

Mutant 97 is phy 15's sequence bit, which the late-answer bench exercised
on phy 12 only. Its early case now runs on phy 15 as well; on a copy of the
RTL with the bit stuck it fails three times and on the release RTL it
passes. The sign-off's mutant check has not run with it. Mutant 101 is the
forced stop's mutation that ``make proofs`` proves equivalent, on this RTL
too once the proofs' line numbers and the ring head reader's two new
response ports were brought up to it. Mutant 103
starts the AHB side's ready count at 2, which shortens the wait after a
core reset that the interface bounds only from above, and is argued
equivalent at the ports.

Not run: the release 2.2 ECO's configurations, which are outside the build
since this release; capture mode and test patterns, which do not exist.
