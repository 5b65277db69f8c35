R22: clean release 2.0 run
==========================

The release run of *R21* failed one own check, the gated pulse, on the
check's own assumption. Once the check was corrected (commit acc125e), release
2.0 was run again by one ``make signoff`` in a new clone of commit c9d48e0,
with an empty ``build/`` and ``THREADS=8``, from 05:08 to 06:49 (102
minutes). The sign-off command was 1.6d, as in R21.

Result
------

.. code-block:: text

   sign-off summary, commit c9d48e0
   layout_praia_quad      PASS  189 s
   layout_praia_ll        PASS  262 s
   signoff_praia_quad     PASS  SIGNOFF PASS praia_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults (2058 s)
   signoff_praia_ll       OPEN  SIGNOFF OPEN praia_ll (not signed off): 29 passed; open: parasitics, electrical; not applicable: frozen, rebuilt, faults (3362 s)
   floorplan_praia_quad   PASS  1 s
   floorplan_praia_ll     PASS  2 s
   scan_shift_praia_quad  PASS  0 s
   scan_shift_praia_ll    PASS  18 s
   xprop_praia_ll         PASS  1 s
   xprop_praia_quad       PASS  1 s
   flat_timing            PASS  45 s
   clock_targets          PASS  8 s
   gated_pulse            PASS  2 s
   liberty_vs_flat        PASS  44 s
   bench_seeds            PASS  55 of 55 passed, 11 runs over seeds 1 2 3 4 5, 112 s
   0 failed

Every own check passes. praia_quad is signed off. praia_ll is open on
exactly its two pending items, which the command still reads as before
(port_buffers, 2,464 ports; parasitics, 2,480 nets a corner). The partition's
scan shift check took under a second, as it did at the release 1.1 run; its
log shows all eight chains shifted (1,851 shifts, no unknown bit).

Both layouts are those of R21: the final DEF of each level, less its date
lines, has the same checksum in both runs. Every layout figure of R21 stands
(cells, timing, clock targets, power, IR drop, outline). The gated pulse
check now gives, from this run's log::

   gated pulse slow: sinks 2279, shortest high 45.11%, shortest low 45.76% (limit 45%), gates 284, gating setup 0.528 hold 0.597 ns: PASS
   gated pulse fast: sinks 2279, shortest high 47.08%, shortest low 47.32% (limit 45%), gates 284, gating setup 4.226 hold 0.205 ns: PASS

The mutant check of the top now runs the register bench (``tests/regs``) as
well. It caught 26 of 30 mutants and 18 of 20 in control logic, against 16 of
20 in R21; the control draw's survivors 100 and 110 are caught by it. At a
release only the project's testbench binds, and by it alone the command
reports 86.7% and 80.0%. The top's coverage is 99.7% of lines and 99.1% of
branches (98.9% by the testbench alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (05d04fe)
     - R22 (c9d48e0)
   * - gated pulse, own check
     - failed on the check's assumption
     - 45.11% slow, 47.08% fast
   * - mutants, top, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 18 of 20
   * - coverage, top, lines and branches
     - 99.7% and 98.9%
     - 99.7% and 99.1%
   * - bench time, all runs together, partition and top sign-off
     - 306 s and 307 s
     - 416 s and 386 s
   * - run time of ``make signoff``
     - 93 minutes
     - 102 minutes

Bench and run times depend on the machine's load, and other simulations ran
beside this run.

The partition's setup margin
----------------------------

The partition's worst setup path (+0.124 ns, slow corner, func) starts at the
ring's eastbound input ``ring_east_in[33]``, whose budget is half a cycle,
and ends at ``u_ring_node.east_q[12]``::

   3.3330    5.0084 v input external delay
   0.2182    5.3232 v input27698/X (sg13g2_buf_2)
   1.0828    6.4061 ^ _19007_/Y (sg13g2_nor2_1)      fanout 5, 105.6 fF, slew 1.345 ns
   0.6748    7.0808 ^ _19008_/X (sg13g2_and3_2)
   ...
   0.1238   slack (MET)

Of the 2.52 ns from the pin, 1.08 ns is one NOR2 of the smallest drive
(``_19007_``), which decodes the slot kind and drives five loads, and its
slow edge costs the next gate another 0.67 ns. The partition's setup repair
works to a margin of 0 ns (``setup_margin`` in its settings), so it stops
once a path meets, and it left this gate at its size. The margin is therefore
what the repair target leaves, not a limit of the slot decode; the release
1.1 layout was not compared with it gate by gate.

Antennas across the partition edge
-----------------------------------

The top reads each partition through an abstract without antenna figures,
so a net that crosses the partition's edge is judged by neither level's
antenna check. Each partition input has a diode beside its pin. To see
whether any such net still breaks the rule, the tile's final GDS of this run
(the partitions' own included, 62.7 million shapes) was run through a copy of
the kit's antenna deck, by hand, in which a gate counts as protected only by
a diode on its own net and not by a driver that a higher metal joins later.
It took 13 minutes and reported no item in any of its 31 rules (Ant.a to
Ant.i on every layer). That copy was not run on a bad input, so its zero is
a reading rather than a check.

Not run
-------

The survivors' bench (``tests/survivors``) was added after this run and is
not part of it; its mutant runs are recorded in *Mutant tests*. No capture
mode is constrained and no test patterns exist. Power was read at the typical
corner only.
