R21: release 2.0 run of both levels
===================================

Release 2.0 was signed off by one ``make signoff`` in a clean checkout with
an empty ``build/`` and ``THREADS=8``, at commit 05d04fe, from 02:00 to
03:33 (93 minutes). It built both levels to GDS through the timing ECO stage, ran the
partition's whole sign-off, then the top's, then the project's own checks on
the routed layouts and ``bench_seeds``. A first run at the freeze commit
963f6b3 failed and is recorded below with its fixes.

First run, at 963f6b3
---------------------

The partition's sign-off ended SIGNOFF FAIL (20 passed). Every netlist reader
stopped on the routed netlist::

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

The scan stitch named each buffer of the scan enable tree and its output net
alike. In release 1.1 the placer's rebuffering renamed them before routing,
but with placement no longer keeping its own buffers (*R16*) they reached the
netlist, and gatesim, equiv, rtl, structure, crossings, power, ir and the
parasitics check (1,024 nets unread) failed with it. DRC found 12 M2.b
(Metal2 space or notch 0.21 um) faults at the east edge of a partition
memory, where shared tie wires joined neighbouring memory pins along the
memory's edge; the router's own checker had passed them. The top's netlist
runs from a random start failed in every run::

   BENCH FAIL phy 3: event 3 on rtr_rx_event with none received

A gated event pointer kept its random start value: the bench holds the reset
low from time zero, which gives a flop no reset edge, and its closed gate gave
it no clock edge, so it took its reset only at its first load.

Fixes, each in its own commit before the second run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
     - Commit
   * - one name for a cell and a net
     - the scan enable tree's nets take the suffix ``_out``
     - 50d1f49
   * - M2.b at a memory's pin edge
     - every memory pin keeps a tie cell of its own; other loads still share
     - 50d1f49
   * - gated registers without a reset edge in simulation
     - a bank gate whose registers have a reset takes ``scan_en`` or the
       inverted reset at its test enable, so it is open while the reset is
       asserted; gates of registers without reset are unchanged (a first
       version that opened every gate failed the resets run: the AHB transfer
       registers loaded while the reset was held)
     - 50d1f49
   * - figures moved by the release, record check
     - ``signoff run ... --record`` on the fixed layouts; the top's power
       figure counts each partition at its own run's 74.04 mW
     - 05d04fe

Result
------

.. code-block:: text

   layout_praia_quad      PASS  151 s
   layout_praia_ll        PASS  220 s
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (1963 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (3022 s)
   floorplan_praia_quad   PASS  1 s
   floorplan_praia_ll     PASS  1 s
   scan_shift_praia_quad  PASS  2 s
   scan_shift_praia_ll    PASS  24 s
   xprop_praia_ll         PASS  1 s
   xprop_praia_quad       PASS  1 s
   flat_timing            PASS  47 s
   clock_targets          PASS  8 s
   gated_pulse            FAIL  exit 2 after 1 s
   liberty_vs_flat        PASS  40 s
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5, 123 s

praia_quad passes all 30 checks. praia_ll ends SIGNOFF OPEN on exactly the two pending items, each marked as a fault of the
command (port_buffers, 2,464 ports; parasitics, 2,480 nets a corner). The
gated pulse check failed on its own assumption, not on the layout::

   fail: rx_clk_0 reaches no memory clock pin behind g_phy[0].u_phy.u_elastic_buffer.g_error[0].u_clock_gate.u_cell

It took every clock gate on a recovered clock for an rx gate, and the bank
gates behind each phy's rx gate reach registers only. The check now takes the
one gate of each recovered clock that no other gate feeds and follows its
pulse through the bank gates (commit acc125e). Run again on the layouts of
the same commit (``make -f tools/checks.mk gated_pulse``; the layouts of the
working build are byte for byte those of the release run)::

   rx_clk_0   1 rx gate, 32 bank gates behind it
   gated pulse slow: sinks 2279, shortest high 45.11%, shortest low 45.76% (limit 45%), gates 284, gating setup 0.528 hold 0.597 ns: PASS
   gated pulse fast: sinks 2279, shortest high 47.08%, shortest low 47.32% (limit 45%), gates 284, gating setup 4.226 hold 0.205 ns: PASS

The shortest high phase is now at an event word behind a bank gate, 45.11%
against 45.44% in release 1.1. The release has therefore not had one clean
run with every own check passing; the next release run gives it.

Other figures of the own checks: flat func setup +0.309 ns and hold +0.120 ns,
shift +13.693 and +0.094 ns; core_clk over every core sink 3.848 to 4.348 ns
(skew 0.500), the partitions' registers 3.953 to 4.153 ns, rx_clk at most
1.851 ns with skew at most 0.245 ns, hclk 0.742 to 0.905 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R15)
     - Release 2.0
   * - placed cells, partition and top, after clock tree and repair
     - 39,138 and 15,892
     - 30,957 and 11,808
   * - tile cells, four partitions and the top
     - 172,444
     - 135,636
   * - synthesized cells, partition and top
     - 30,624 and 13,446
     - 22,391 and 8,575
   * - partition setup and hold (sign-off)
     - +0.659 and +0.102 ns
     - +0.124 and +0.089 ns
   * - top setup and hold (sign-off)
     - +0.341 and +0.091 ns
     - +0.340 and +0.119 ns
   * - power, partition and tile
     - 104.6 and 445.8 mW
     - 74.0 and 305.6 mW
   * - IR drop, partition and top
     - 0.122% and 0.792%
     - 0.084% and 0.586%
   * - outline, partition and die
     - 1,496.64 x 1,315.44 and 6,574.08 x 1,315.44 um
     - 1,467.36 x 1,285.20 and 6,413.76 x 1,285.20 um
   * - utilization, partition and west end
     - 53.7% and 54.5%
     - 53.0% and 54.0%
   * - mutants, partition and top (all; control)
     - 28/30, 29/30; 20/20, 18/20
     - 29/30, 26/30; 19/20, 16/20
   * - coverage, lines and branches (partition)
     - 99.7% and 98.8%
     - 99.8% and 99.1%
   * - bench over seeds 1 to 5
     - 55 of 55 (at 0f9e6ac)
     - 55 of 55

The partition's setup margin shrank to +0.124 ns. Its worst path runs from
the ring's eastbound input pin (``ring_east_in``, half a cycle of budget)
through the ring node's slot decode into ``east_q``; in release 1.1 the worst
path was a memory's read data at +0.658 ns. The cause of the shift was not
analysed further. The hold margin shrank from +0.102 to +0.089 ns at the fast
corner in shift.

Not run
-------

The extra register bench (``tests/regs``) was added after this run and is
not part of it. No capture mode or test patterns exist. Power was read at the
typical corner only.
